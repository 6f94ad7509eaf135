Partition clock tree and routing: first pass
============================================

Run P4 carried ``rds_part`` from placement to GDS at commit 1706b62. Three
problems decided its flow on the way. The figures of the run that went to
sign-off are at the end.

Banks on the clock tree
-----------------------

The stock tree builder put the three banks on a macro tree of their own::

  CTS-0011 Clock net "core_clk" for macros has 131 sinks

and placed 17 delay buffers ahead of the banks' clock pins. The worst hold
then was -1.006 ns at ``g_link[2].u_bank.u_macro/A_DIN[17]``, where the
bank's hold time is 0.883 ns at the slow corner, and repair added 1,330 hold
buffers and grew the area from 435,000 to 525,000 um2. The banks are now
taken off the tree and clocked 0.6 ns ahead through their own buffer, with
tree buffers every 200 um and drive-8 leaves. Skew went from 0.386 to
0.259 ns at the slow corner and the hold buffers from 1,330 to 915.

Overflow between the banks
--------------------------

The first global route overflowed::

  GRT-0116 ... total overflow 1582 (Metal2 517, Metal4 826)

81 nets (scheduler data and bank write data) crossed the banks upright
through gcells of no capacity, because the placer had put logic into the
channels between the banks. Placement blockages now cover those channels,
except a 22.68 um strip under each bank's pins. The overflow fell to 0.

Skew around the banks
---------------------

With hard blockages the skew was 0.703 ns, with soft ones 0.53 ns. With the
tree builder's obstruction awareness off it read 0.242 ns after the tree and
0.756 ns at global route, since the branches detoured round the banks. Every
clock buffer whose pins spanned two bank regions is now moved to the banks'
west edge (70 moved) and early leaves are delayed after global route. Skew
read 0.287 ns at global route and 0.342 ns after extraction, against the
partition's 0.3 ns share, which stays open.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Skew slow / fast (ns)
     - Overflow, DRC
   * - placement
     - 20,119
     - 436,095
     - +0.966
     - ideal clocks
     -
     -
   * - clock tree
     - 22,267
     - 498,713
     - +0.047
     - +0.057
     - 0.324 / 0.252
     -
   * - global route
     - 22,390
     - 502,081
     - +0.510
     - +0.037
     - 0.286 / 0.190
     - overflow 0
   * - extracted
     - 22,414
     - 502,211
     - +0.125
     - -0.013
     - 0.342 / 0.127
     - 0 router markers, 0 antenna

The sign-off run of this database ended SIGNOFF FAIL. It passed lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. It failed on
two DRC rules (M4.d at two south-edge pins, NW.b1 in 58 places beside bank
``g_link[0]``), setup of -0.355 ns into a clock gate's enable whose net runs
594 um with a 2.73 ns slew, hold of -0.016 ns on 11 scan paths, 34 slew
violations on the same enable nets and 63 ports without a buffer. Each stands
in the pending list with its figure.
