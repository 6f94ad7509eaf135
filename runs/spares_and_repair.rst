Spare cells and the routed repair (runs P13, P13b and T15)
==========================================================

These are the development runs of release 1.2's changes, each made once in a
build folder that kept earlier stages where their keys held. None is the
release's whole run from a clean clone, which is still to be made.

Routed repair on release 1.1's routed databases
-----------------------------------------------

The new routed repair was first tried on copies of the routed databases of
runs P12 and T14, with the same repairs and margins as before, at four
threads on a loaded machine. The wires were compared net by net and layer by
layer between the detailed route's database and the repaired one, and
sign-off's frozen check (start ``7_route.odb``, keeping ports, pins, outline
and logic) gave its own count.

.. list-table:: Routed repair, before and after, on P12's and T14's databases
   :header-rows: 1

   * - Figure
     - Partition, every net rerouted
     - Partition, changed nets only
     - Top, every net rerouted
     - Top, changed nets only
   * - Cells added
     - 31 (18 buf_16, 4 delay, 9 diodes)
     - 22 (18 buf_16, 4 delay)
     - 146
     - 142 (136 buf_4, 1 buf_8, 1 delay, 4 diodes)
   * - Cells resized and moved
     - 0 and 0
     - 0 and 0
     - 1 and 1
     - 1 and 1
   * - Nets with changed wires
     - 8,016 of 23,191
     - 35
     - 8,287 of 26,064
     - 311
   * - Layers with a changed shape
     - Metal2 to Metal5, Via1 to Via4
     - the same, on 35 nets
     - Metal2 to TopMetal1, every via
     - Metal2 to Metal5, Via1 to Via4
   * - DRC markers of the router
     - 0
     - 0
     - 0
     - 0
   * - Stage time
     - about 18 min at 8 threads
     - 8 min at 4 threads
     - about 24 min at 8 threads
     - 21 min at 4 threads

Setup and hold after the repair were the same as before (partition
+1.072 ns and +0.052 ns, top +0.297 ns and +0.086 ns at the flow's
extraction). Sign-off's ``nets_rerouted`` agreed with the own count on both
levels.

Five attempts led there. Routing the changed nets with the held nets' wires
as extracted met DRT-1010 on 21 nets. A net from a tie cell to a bank's BIST
pin read diagonally only after extraction, which orders each wire into
connected paths and leaves a turn into a zero-extension end at an off-grid
pin. With the router's own wires put back, both levels routed clean, but
the router still took up held nets (1 in the partition, 66 at the top).
Holding every other net as special wiring then stuck at 2 markers in the
partition and 222 at the top, where a new buffer sat under a held net, so
nets within 1 um of a new, moved or resized cell were left ordinary. The
router then crashed writing back the access points of special nets' pins,
and clearing them before each routing cured it. A run without a copy of each
held net's wire lost those wires when the router wrote its result.

Run P13: the partition with spares
----------------------------------

The partition was rebuilt from synthesis with 8 spare islands (136 spares
and 32 tie-offs, 1,901 um2 with the tie-offs, 0.14% of the core) and the
new routed repair. The repair changed 66 nets and held 22,643. The first
build left the spares without supply, because ``global_connect`` skips
dont_touch cells, and sign-off's grid and IR checks failed on 320 pins. The
supplies are now joined before dont_touch is set, and the second build's
sign-off gave::

  PASS  grid         7 of 7 items passed
  PASS  frozen       4 of 4 items passed
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal2: 1 ... clknet_0_g_region[3].u_chain.g_entry[10].u_entry_gate.gated_clk and net10863 at 565.440 485.285 um
  FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (565.44, 485.28) in rds_part
  SIGNOFF FAIL rds_part (not signed off): 29 passed; failed: routing, drc

Setup was +1.010 ns and hold +0.051 ns, and the frozen check counted 43
cells added and 78 nets rerouted. Structure, equivalence, rtl, scan-related
and LVS checks passed with the spares in. The spare report passed: every
logic cell lies within 478 um of a spare of each type (limit 500 um), and
the project's scan check passed 4,778 registers on their chains with 8 free
spare flops off them.

The one spacing error lay between a rerouted clock net and a patch of a held
net, a Metal2 rectangle below its via. The wire iterator that built the held
nets' special wiring leaves patches out, so the router did not see it. The
held nets now take their patches from a DEF of their wires.

Run P13b repaired P13's routed database again with that fix. The repair
changed 66 nets and held 22,643, with no router marker, and sign-off's
routing, antenna and frozen checks passed.

Run P13c repaired the same database once more after the stage was made to
give the held nets their guides back: P13's final database had lost them,
and the project's RC check stopped with EST-0005 on it. On P13c the check
reads the guides and reports only its listed miss (51.8% of 1,984 long
nets within 10%, against 90%), and sign-off's routing, antenna and frozen
checks pass.

The top's clock on T14's placement
----------------------------------

The two late registers of T14 (``relock`` and
``u_reorder.first_valid[0]`` at 4.16 ns) were the westmost free-running
registers of south_1. Their leaf buffer stood at x = 2,503 um and drove five
registers spread over 850 um. The tree builder clusters sinks only on nets
of more than 200 sinks (a constant in its source), and on the smaller region
nets it hangs H-tree leaves on long wires. The group balancing moves groups
by their mean, and south_1's mean was within its margin, so the two were
never corrected, and the routed repair buffered their leaf for slew
(``clk_eco_0``). One of the builder's own leaves on north_0 likewise took
registers 550 um apart. The flow now clusters every tree net into leaves of
at most eight registers within 60 um before the builder runs. Moving far
registers to other buffers after the tree was tried first and dropped: it
mended their slew but left them late and made others early.

.. list-table:: Tree-stage trials on T14's placement, at global route, slow corner
   :header-rows: 1

   * - Figure
     - T14
     - Clustered leaves, pin buffers, top node on one root, banks trimmed
   * - Top registers, earliest to latest
     - 3.962 to 4.163 ns (0.201 ns)
     - 3.662 to 3.869 ns (0.207 ns)
   * - Register clock pins over 0.12 ns of slew
     - 10, up to 0.140 ns
     - none, up to 0.059 ns
   * - Setup and hold
     - +0.133 and +0.148 ns
     - +0.116 and +0.148 ns
   * - ``core_clk`` pin
     - 0.343 pF, 0.553 ns
     - 0.020 pF, 0.057 ns
   * - Banks ahead of the target
     - 0.598 to 0.737 ns
     - 0.574 to 0.596 ns

The banks were off because the bank buffer's feed was chosen by its late
arrival, with the 5% derate in it, against a target built from midway
latencies. Their arrival is now set on midway latencies. The ``ring_clk`` pin
buffer is placed after the ring's tree, since the tree builder moved one
placed before it 370 um from the pin.

Run T15: the top with spares
----------------------------

The top was built from synthesis at commit fbc34f8 on P13's views, with the
routed repair of commit 11a5a80. The tree stage clustered 672 leaves and
read 0.322 ns of skew at the placement estimate. Global route gave setup
+0.215 ns and hold +0.148 ns with no overflow, and detailed routing ended
with no marker. The routed repair trimmed 36 groups by a buffer, buffered no
clock pin for slew, repaired setup from +0.004 to +0.350 ns at its
extraction, changed 82 nets and held 25,862, with no marker and no antenna
violation.

.. list-table:: Flat clock over T15 and P13, slow corner
   :header-rows: 1

   * - Figure
     - T14 with P12
     - T15 with P13
     - Limit
   * - Skew over both levels
     - 0.350 ns
     - 0.317 ns
     - 0.6 ns
   * - Share between the top's branches
     - 0.350 ns
     - 0.287 ns
     - 0.3 ns
   * - Inside a partition
     - 0.241 ns
     - 0.239 to 0.241 ns
     - 0.3 ns
   * - Insertion delay
     - 4.161 ns
     - 3.781 ns
     - 5.1 ns
   * - Top's banks ahead of the top registers' mean
     - 0.61 to 0.78 ns
     - 0.53 to 0.56 ns
     - 0.6 ns

The insertion fell by 0.38 ns because the pin buffer takes the 1.2 mm run
to the first trunk buffer off the port's driving cell. Flat timing over
both levels passes in both modes (setup +0.363 ns at the slow corner, hold
+0.051 ns at the fast one). The spare report passes (869 um at most, limit
1,000 um), as do the scan, shift, four-state, partition area and stage
margins checks.

``scripts/repair_reach.py`` compared each level's routed database before and
after the repair through their DEFs::

  rds_part (P13): cells: 43 added, 0 removed, 0 resized, 0 moved
                  fill: 88 added, 198 removed, 21 resized, 0 moved
                  nets: 78 with changed wiring, 23107 kept exactly
                  layers with a changed shape: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
  rds_top (T15):  cells: 37 added, 0 removed, 3 resized, 1 moved
                  fill: 37 added, 65 removed, 13 resized, 0 moved
                  nets: 92 with changed wiring, 26228 kept exactly
                  layers with a changed shape: Metal2 Metal3 Metal4 Metal5 TopMetal1 TopVia1 Via1 Via2 Via3 Via4

The partition's figures equal sign-off's frozen check (43 cells added, 78
nets rerouted). Fill is removed and placed again all over, as the Routed
repair section says, so a metal-only change still needs the fill kept.

Sign-off of T15 passed every check it had finished by the time of writing,
frozen, routing, IR, timing and clocks among them, but its LVS check stopped
on the partition: sign-off accepts a hardened block inside a top's LVS only
once the block itself is signed off, and P13's sign-off had failed on its
one spacing error. The top's DRC had not finished. Neither level is
therefore signed off in these runs.
