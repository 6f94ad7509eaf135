Top: the clock as roots balanced on routed wires
================================================

Run T7 balanced the top's clock by rules of thumb: chains sized from the
placement estimate, late gates fed by taps from earlier nets, and a routed
pass that edited leaves and measured them on stale routes. Its skew went from
0.574 ns after the tree to 0.943 ns at global route, and 1.024 ns over both
levels in sign-off. Run T8 tried the new structure of the specification's
Clock distribution section on T7's placement, and run T9 is the first whole
``make signoff`` from a clean checkout with it.

Run T8 (T7's placement, fbc7da2 to d6e56a6)
-------------------------------------------

The clock-tree stage now builds the trunk with buffers at computed points,
hangs each region on a root at its branch's end, clones the 15 clock gates
whose registers spread over regions, and balances the groups at their roots
only: twice at the placement estimate and three times on global routes,
rerouting the changed nets incrementally after each pass. The first trial
counted a chain buffer at 0.10 ns. It came out at 0.15 ns, so the chains
overshot by up to 0.79 ns, and the routed passes then swung from -0.92 ns to
+0.38 ns before settling. At 0.15 ns they converged::

  clock: core_clk roots balanced to 4.708 ns, largest gap 3.316 ns, 325 buffers
  clock: core_clk roots balanced to 4.704 ns, largest gap 0.559 ns, 155 buffers
  clock: routed pass 1, largest gap 0.131 ns
  clock: routed pass 2, largest gap 0.102 ns
  clock: routed pass 3, largest gap 0.087 ns

.. list-table::
   :header-rows: 1

   * - Figure at global route, slow corner
     - T7
     - T8
   * - Top's groups, earliest to latest mean
     - not tabled
     - 4.486 to 4.686 ns
   * - Target (partitions' pins plus their insertion)
     - 4.840 ns
     - 4.601 ns
   * - Top's skew in the stage report
     - 1.098 ns
     - 0.202 ns
   * - Hold, global route to detailed route
     - +0.148 to -0.248 ns
     - +0.131 to -0.077 ns
   * - Hold at sign-off's extraction before repair
     - -0.152 ns
     - +0.048 ns

The clock cells grew from 2,239 to 2,288, and setup at global route was
+0.194 ns. The hold repair on the routed database found one endpoint under
its 0.05 ns margin and added one buffer.

That repair first routed only the nets it changed and the 2,738 nets on the
banks', partitions' and ports' pins. DRT-1010 came from those pins: the
router writes its wrong-way jog to an off-grid pin with a zero extension and
cannot read it back, and in T7's routed database every one of the 2,739 nets
with such a point was on one of those pins. With them taken up, the router
met no DRT-1010, but it left 3,092 of the nets that it ripped up on the way
broken::

  [ERROR DRT-0206] checkConnectivity error.
  eco: routing the changed nets stopped (DRT-0206), routing every signal net again

A second routing of every net in the same session then ended with 10,205
markers, so the stage now routes every signal net on its guides whenever the
repair changes anything, as in T7, and routes nothing when it changes
nothing. Routing only the changed nets stays open.

Run P8 (d6e56a6)
----------------

The first whole ``make signoff`` from a clean checkout rebuilt the partition
with the RC table regenerated from P7 by its committed script. The table
moved Metal4's capacitance by 8% and the clock's Steiner resistance by 6%,
and the tree builder then made a different tree: the partition's insertion
delay fell from 2.295 ns to 2.044 ns at the slow corner and its skew grew
from 0.304 ns to 0.353 ns. Sign-off then failed the partition on clock
slew::

  fail slew/func/typ_1p20V_25C: 150.46 ps (at most 150), u_scheduler.data[95]$_DFF_P_/CLK; 3 of 4778 pins over

The leaf buffer of those registers stood at the banks' west edge, at
x = 798 um, and its registers in the channel between two banks at x = 1,459
to 1,503 um. The pass that keeps the tree's branches off the banks had moved
it there, because its input came from another bank region. The same 103
registers in the channels, on 15 leaves, were the partition's latest, up to
0.25 ns after the median. A leaf buffer now counts only its registers and
stays with them (7ccd0fb), which moved 36 buffers instead of 81 in a trial.

A second trial balanced the partition's tree at its branches of at most 150
registers on routed wires, as the top balances its roots. Each pass raised
the early branches towards the latest, but the latest rose with them, from
2.348 ns to 2.441 ns in three passes, and the leaf pass after it then spread
the leaves from 1.992 ns to 2.596 ns with 1,048 buffers. It was not kept.
