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

Run T9 (d6e56a6, with P8's views)
---------------------------------

The top of the same whole run balanced its groups to within 0.081 ns at
global route. At sign-off's extraction its routed database then read
-0.325 ns of setup on a 3 mm path from the timer in the north band above
partition 2 to the apply flag above partition 0, which had +0.218 ns at
global route. The hold repair stage repaired hold only, so the run was
stopped there. The stage now repairs setup first (91e8bb9), and on T9's
routed database it resized six cells and reached +0.119 ns before routing.

Runs P9 and T10 (7ccd0fb, repair stage at 91e8bb9)
--------------------------------------------------

The second whole ``make signoff`` from a clean checkout. The clone was
brought forward to 91e8bb9 while the top was in detailed routing, before the
hold repair stage ran; only ``flow/eco.tcl`` and documents differ, and no
earlier stage reads them.

The partition kept its leaf buffers beside the banks with their registers:
insertion 2.072 ns, skew 0.297 ns in the flow's final report, clock slew
109.4 ps at the typical corner in sign-off, and a whole sign-off run ended
``SIGNOFF PASS rds_part: 29 passed``, and 30 with ``--release``.

.. list-table::
   :header-rows: 1

   * - T10, slow corner
     - Setup (ns)
     - Hold (ns)
     - Top skew (ns)
   * - global route
     - +0.073
     - +0.149
     - 0.314 (groups 4.192 to 4.486, target 4.373)
   * - routed, sign-off's extraction
     - -0.060
     - +0.122
     -
   * - after the repair, before routing
     - +0.050
     - +0.122
     -
   * - sign-off
     - -0.010 (one endpoint)
     - +0.126 (fast corner)
     - 0.328

Hold no longer collapses between global route and routing: +0.149 ns
became +0.122 ns, where T7 went from +0.148 ns to -0.152 ns. The flat clock
check over both levels, on sign-off's extraction, reads::

  group          registers     min     max    mean    skew
  top                 4317   3.876   4.222   4.057   0.346
  rds_part           19112   3.675   3.993   3.788   0.317
  overall            23429   3.675   4.222   3.838   0.547
  clock_skew: pass slow core_clk skew 0.547 ns within 0.6 ns
  clock_skew: pass slow core_clk insertion 4.222 ns within 5.1 ns
  clock_skew: FAIL slow core_clk skew inside u_part0 0.303 ns within 0.3 ns
  clock_skew: FAIL slow core_clk skew between the top's branches 0.440 ns within 0.3 ns

At the fast corner every item passes (0.210 ns overall, 0.153 ns inside a
partition, 0.159 ns between the branches). The top's groups came 0.27 ns
after the partitions' registers at the slow corner for two reasons found on
the routed database. The partitions' pins see the clock at 1.92 ns with
sign-off's extraction against 2.30 ns at global route, and the partition's
slow view gives 2.072 ns of insertion where its registers sit 1.87 ns after
the pin in the flat timing: the view is written with the SDC's driving cell
on ``core_clk``, which ``set_input_transition`` does not remove.

Sign-off of T10 failed on two small items::

  fail setup/func/slow_1p08V_125C: -0.010332 ns (at least 0), u_rx10.drop_valid$_DFF_PN0_/Q to u_top_regs.report_cause[7]$_DFF_P_/D; 1 of 9920 endpoints miss
  fail slew/func/typ_1p20V_25C: 154.27 ps (at most 150), u_top_regs.report_cause[12]$_DFF_P_/CLK; 1 of 4473 pins over

The routing after the repair had taken 0.06 ns from the repaired +0.050 ns,
and the register with the slow edge stood 0.5 mm from its leaf's other six
(0.202 ns against 0.152 ns at the slow corner). The repair stage now keeps
0.15 ns of setup margin and buffers every clock pin over 0.17 ns at the slow
corner beside its register (8745027). DRC, LVS, equivalence with the cloned
gates, crossings, IR drop (0.204%) and the levels check passed, and DRC took
9 minutes of the run, against 62 for T7.

Run T11 (T10's routed database, repair stage 8745027)
-----------------------------------------------------

The repair stage ran again on T10's routed database with the new margin and
the slew buffering. It buffered one clock pin and repaired setup from
-0.060 ns to +0.110 ns, and sign-off's setup and clock checks then passed.
The new buffer's net had been made before the incremental global route
started, so it had no guides and stayed open::

  fail opens: 1 of 26923 signal nets open: clk_eco_0 (clkbuf_eco_0/X on Metal1 at 1727.930 1191.610 um does not reach u_top_regs.report_cause[12]$_DFF_P_/CLK)

The buffers are now made after the incremental route starts (c74d663).

Runs P10 and T12 (8745027, brought forward to ae4beeb)
------------------------------------------------------

The third whole ``make signoff`` from a clean checkout, at eight threads. The
clone was brought forward while it ran, each time before the changed file was
read: the repair stage (c74d663) while the top was in the clock-tree stage,
the pending list (c74d663) before the top's sign-off, and the design checks'
make target (ae4beeb) before the checks. The partition's final DEF and the
top's stage reports through detailed routing are byte for byte those of P9
and T10, as a fixed thread count should give.

The clock-tree stage's table of group roots at global route (target
4.373 ns, slow corner)::

  north_0   groups   8 registers   572 mean 4.321 to 4.424
  north_1   groups   8 registers   645 mean 4.308 to 4.398
  north_2   groups   8 registers   654 mean 4.317 to 4.443
  north_3   groups   8 registers   582 mean 4.342 to 4.438
  south_0   groups  99 registers   842 mean 4.288 to 4.450
  south_1   groups  11 registers   418 mean 4.302 to 4.436
  south_2   groups  13 registers   441 mean 4.308 to 4.443
  west      groups   5 registers   163 mean 4.340 to 4.440
  bank      groups   4 registers     4 mean 3.233 to 3.399

The repair stage buffered one clock pin and repaired setup from -0.060 ns to
+0.110 ns, and routed every signal net again with 0 markers and, after three
rounds, 0 antenna violations. The stage-margins check read every endpoint
of both levels (loss is the stage's slack less the routed one, in ns; near
counts the endpoints under 1.0 ns)::

  level     mode   stage     margin  matched  median     p99  near   worst misses
  rds_part  func   6_groute    0.70    10621  -0.031  +0.055    22  -0.229      0
  rds_top   func   4_place     2.45    11305  +0.112  +1.715   108  +1.019      0
  rds_top   func   5_cts       0.55    11319  -0.004  +0.648   221  +0.492      0
  rds_top   func   6_groute    0.70    11323  -0.029  +0.215   145  +0.614      0
  stage_margins: PASS (12 stage and mode comparisons, no miss)

The endpoint dumps give the movement of the
final run's top from global route to sign-off's extraction: setup +0.073 ns
to +0.083 ns in sign-off, hold +0.149 ns to +0.125 ns. The stage-margins check passed
on every stage and mode at both levels. Flat timing over both levels passed
in both modes at both corners (setup +0.085 ns, hold +0.034 ns), and the flat
clock check read::

  top                 4317   3.871   4.221   4.059   0.350
  rds_part           19112   3.681   3.991   3.790   0.310
  overall            23429   3.681   4.221   3.840   0.541
  clock_skew: pass slow core_clk skew 0.541 ns within 0.6 ns
  clock_skew: pass slow core_clk insertion 4.221 ns within 5.1 ns
  clock_skew: FAIL slow core_clk skew inside u_part0 0.303 ns within 0.3 ns
  clock_skew: FAIL slow core_clk skew between the top's branches 0.434 ns within 0.3 ns

Sign-off of T12 passed every check that the design answers, with setup
+0.083 ns, hold +0.125 ns at the fast corner, clock slew 98.0 ps at the
typical corner, IR drop 0.203%, 0 DRC markers and LVS clean. Its first
``--release`` run failed only on ``record``, because the figures of run T7
were still the recorded ones::

  fail power_mw: 129.84, recorded as 167.7 (within 3.35)
  SIGNOFF FAIL rds_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The whole run then recorded T12's figures, ``SIGNOFF PASS rds_top: 30
passed``, and a second ``--release`` run ended::

  SIGNOFF PASS rds_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's sign-off in the whole run took 68 minutes, 67 of them in DRC with
the decks split one thread each, against 9 minutes in the ``--release`` runs,
where the decks ran tiled on two threads. The whole run took 150 minutes and
ended with make's error status for the two open checks, the skew's shares and
the RC correlation, after writing the hand-off views of both levels.

What stays open is in the README's Status: the skew's shares at the slow
corner, and the two causes found for the top's offset from the partitions,
the partition's view with the SDC's driving cell and the trunk's routed delay
under its estimate. Neither was changed in this run, since each changes
every top stage.

Trials on the databases of P10 and T12 (329f6ad)
------------------------------------------------

Before the fourth whole run, each change was tried on the last run's
databases in a scratch folder, with the stages of the checkout and the flat
clock check (``scripts/clock_skew.py --corners slow``) on the flow's final
extraction at 1.12 times nominal. These are trials, not runs: nothing of them
is recorded or signed off.

Partition: the view with the driving cell cleared read 1.823 ns of insertion
with a sharp clock edge and 1.867 ns with the trunk's 0.08 ns slew at the pin,
against 1.885 ns in context; the views now use the latter. The routed repair
on P10's routed database delayed 92 leaves by one buffer each (registers from
2.015 to 2.316 ns at its extraction), and the partition's own skew fell to
0.258 ns in the final report. In context the share inside each partition read
0.266 ns (0.303 ns in P10).

Top, first trial: the routed repair on T12's routed database trimmed 106
groups to 3.896 ns. The top's registers then spread 0.350 ns and stood
0.12 ns after the partitions' mean. The target had counted the partitions'
pins at their late arrival (2.029 ns) with the 5% late derate, where the
registers' latencies and the views sit midway between early and late (the
flat session, which takes the derates off, read 1.905 ns at the first buffer
inside the partition).

Top, second trial, with the pins taken midway: target 3.807 ns, 155 groups
moved, and the top's registers stood 0.06 ns after the partitions' mean, with
the bulk from 3.748 to 3.974 ns (0.226 ns). Two single registers set the
spread of 0.420 ns:

- ``u_rx9.cause[0]`` at 3.680 ns hung on a net among three leaf buffers, one
  stage short of its neighbours. Each register on such a net now gets a leaf
  buffer of its own (``unmix_clock_nets``; 2 at the top, 21 in the
  partition).
- ``u_top_regs.report_cause[12]`` at 4.101 ns stood 9 um inside region
  north_0, 880 um from the nearest other register of its gate clone and
  73 um from one of the north_1 clone, and its leaf needed the repair's slew
  buffer.
  A gate's clones now take their registers by location
  (``cluster_by_location``).

Top, third trial: the clock-tree and global-route stages on T12's placement
with every change. The routed passes now move only the groups more than
0.08 ns off the target: pass 1 moved 4 groups and pass 2 none, with 314 delay
buffers of drive 4 in the tree, against 604 in the same trial with the old
passes and 1,002 in T12, whose passes each took a buffer off every region's
common chain and put one back on each of its groups. At global route every group stood within 0.070 ns of the target
(4.044 ns), the top's registers spread 0.149 ns, and setup was +0.154 ns
(T12: +0.073 ns).

The off-grid pins of the routed repair
--------------------------------------

Routing only the nets that the routed repair changes stays open (see run T8
above). The DRT-1010 jogs sit at pins whose centres are off the 0.48 um
Metal2 tracks. For the banks that is the kit's macro: the 372 signal pins of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` stand 0.51 um and more apart, and for
any placement offset at most 9 of them fall on a 0.48 um track (a count over
the macro's LEF, made for this record). No placement of the banks puts their
pins on the grid, and the cell rows fix the track pitch.

Runs P11 and T13 (329f6ad)
--------------------------

The fourth whole ``make signoff`` from a clean checkout, at eight threads,
with the changes above. The partition's routed repair delayed 18 leaves by
one buffer each (registers from 2.010 to 2.278 ns at its extraction); its
final report read 0.223 ns of skew at the slow corner, and its slow view
1.860 ns of insertion, from 1.793 to 2.008 ns. The partition's sign-off
ended ``SIGNOFF PASS rds_part: 29 passed`` with setup +1.006 ns and hold
+0.050 ns at the fast corner.

The top's tree stage gave two registers a leaf buffer of their own, and its
routed passes moved 5 groups, then none (314 delay buffers). Its table of
group roots at global route (target 4.030 ns, slow corner)::

  north_0   groups   8 registers   571 mean 3.975 to 4.042
  north_1   groups   8 registers   646 mean 3.963 to 4.096
  north_2   groups   8 registers   654 mean 3.958 to 4.029
  north_3   groups   8 registers   582 mean 3.953 to 4.075
  south_0   groups  99 registers   830 mean 3.978 to 4.058
  south_1   groups  16 registers   452 mean 3.958 to 4.090
  south_2   groups   8 registers   419 mean 3.964 to 4.090
  west      groups   5 registers   163 mean 4.010 to 4.076
  bank      groups   4 registers     4 mean 3.344 to 3.535

At global route setup was +0.206 ns, hold +0.150 ns and the top's registers
spread 0.167 ns. On the routed database the repair read the partitions' pins
at 1.965 ns (2.170 ns at global route), trimmed 122 groups by one buffer to
3.825 ns, buffered no clock pin for slew, and repaired setup from -0.010 ns
to +0.169 ns with its margin of 0.15 ns. The flat clock check on the flow's
final extraction at 1.12 times nominal (not sign-off's, since the run was
stopped before the checks) read::

  top                 4317   3.642   3.893   3.774   0.251
  rds_part           19112   3.693   3.949   3.778   0.256
  overall            23429   3.642   3.949   3.777   0.307
  skew inside each partition 0.241 ns, between the top's branches 0.251 ns

The top's sign-off passed every check up to LVS but ``slack``::

  fail setup/func/slow_1p08V_125C: -0.042374 ns (at least 0), u_timer.event_number[10]$_DFFE_PN0P_/Q to apply_pending$_DFF_PN0_/D; 1 of 9920 endpoints miss, by 0.04237 ns in all

The path runs 3 mm from the timer in region north_2 to the apply flag in
north_0; the two clocks part at the fourth trunk buffer, so the 5% derates
on 3.7 ns of insertion cost it about 0.25 ns after pessimism removal. The
repair had left it at +0.169 ns or more, and the rerouting after the repair
took 0.21 ns. The run was stopped during the top's DRC, 118 minutes in.

The repair stage at 685bb3b, with a setup margin of 0.3 ns, was then run on
T13's routed database. It repaired setup to +0.262 ns, and its sign-off
passed ``slack`` and every other check up to LVS, but the machine was shut
down during DRC and that build was lost, so the run has no row of its own.

Runs P12 and T14 (607bf2b)
--------------------------

The fifth whole ``make signoff`` from a clean checkout, at eight threads, with
the routed repair's setup margin of 0.3 ns and one RTL change at the top (the
top node holds an apply as pending from the cycle after its request, see
the specification's RTL freeze). The partition's flow is unchanged, and P12
repeated P11: the same 18 leaves lifted, the same slow view (1.860 ns of
insertion), and a sign-off that passed with the same figures.

The top's tree stage balanced the roots to 4.171 ns at the placement
estimate, then trimmed them to the partitions' pins (2.178 ns at global
route, 1.860 ns inside) in two routed passes: 6 groups moved, then none. Its
table of group roots at global route (target 4.038 ns, slow corner)::

  north_0   groups   8 registers   568 mean 3.967 to 4.067
  north_1   groups   8 registers   659 mean 3.970 to 4.086
  north_2   groups   8 registers   644 mean 3.966 to 4.047
  north_3   groups   8 registers   584 mean 3.980 to 4.045
  south_0   groups  99 registers   830 mean 3.960 to 4.113
  south_1   groups  12 registers   400 mean 3.978 to 4.108
  south_2   groups  12 registers   472 mean 3.982 to 4.104
  west      groups   5 registers   161 mean 4.018 to 4.094
  bank      groups   4 registers     4 mean 3.473 to 3.618

At global route setup was +0.133 ns, hold +0.148 ns, and the top's registers
spread 0.201 ns. The routed repair on sign-off's extraction::

  eco: routed, setup 0.112 ns, hold 0.048 ns
  clock: partitions' pins at 2.070 ns, 1.860 ns inside
  clock: core_clk groups trimmed to 3.930 ns: 122 groups moved, 136 buffers added or bypassed
  eco: 1 clock nets buffered for slew
  eco: repaired, setup 0.297 ns, hold 0.086 ns
  eco: 268 nets changed or moved
  eco: round 1, 4 antenna violations
  eco: round 2, 0 antenna violations

The trunk again came about 0.1 ns faster routed than at global route, and
trimming one buffer from 122 groups followed it. Timing repair after the
trim took one resize and one pin swap for setup (five endpoints from
+0.225 ns to +0.297 ns, against the margin of 0.3 ns) and one hold buffer.

Both levels signed off in the run::

  SIGNOFF PASS rds_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rds_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check reads not applicable because the run's clone had no locked
limits beside it. The top's sign-off gave setup +0.379 ns at the slow corner
and hold +0.085 ns at the fast one, clock slew 102.9 ps at the typical
corner and IR drop 0.189%. Its DRC took 9,679 s of the 297 minutes of the
whole run. The flat checks on sign-off's extraction::

  top                 4318   3.811   4.161   3.896   0.350
  u_part0             4778   3.832   4.072   3.909   0.241
  rds_part           19112   3.832   4.086   3.916   0.255
  overall            23430   3.811   4.161   3.912   0.350
  clock_skew: FAIL slow core_clk skew between the top's branches 0.350 ns within 0.3 ns
  flat_timing: pass func slow setup WNS 0.379 ns TNS 0.000 ns
  flat_timing: pass func fast hold WNS 0.050 ns TNS 0.000 ns
  stage_margins: PASS (12 stage and mode comparisons, no miss)

.. list-table:: The top's clock before and after (slow corner, flat check)
   :header-rows: 1

   * - Figure
     - T12
     - T14
   * - Skew over both levels
     - 0.541 ns
     - 0.350 ns
   * - Inside a partition
     - 0.303 ns
     - 0.241 ns
   * - Between the top's branches
     - 0.434 ns
     - 0.350 ns
   * - Insertion delay
     - 4.221 ns
     - 4.161 ns
   * - Setup, sign-off
     - +0.083 ns
     - +0.379 ns
   * - Hold, sign-off
     - +0.125 ns
     - +0.085 ns

The branch share is set by two registers, ``relock`` and
``u_reorder.first_valid[0]`` at 4.16 ns, while every other register of both
levels lies at or below 4.086 ns. The routed repair moves whole groups by a
buffer and cannot pull single registers in, so the share stays open with
this figure. Not done: a ``--release`` run of this commit, and a look at why
those two registers sit late.
