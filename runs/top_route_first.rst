Top clock tree and routing: first pass
======================================

Run T4 carried ``rds_top`` to GDS at commit 1706b62, with the views of the
routed partition (insertion 2.097 ns at the slow corner).

The stock tree builder gave 1.8 ns of skew and 7.0 ns of latency. The tree is
now the planned trunk in the north band with two equal splits to the four
partitions' clock pins (26 buf_16 cells, pins reached at 3.05 ns) and seven
region trees, each delayed to the pin arrival plus the partition's insertion.
The median register arrival is 5.19 ns against 5.14. A first version moved
late clock gates to earlier tree nets without a bound and gave a 2.9 ns
clock edge, so the move is now limited to 150 um.

The gated trees inside each region are not balanced, and the result is far
from the 0.3 ns share between the top's branches:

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
     - 21,669
     - 458,530
     - -1.217
     - ideal clocks
     -
     -
   * - clock tree
     - 24,986
     - 548,150
     - -1.048
     - -0.044
     - 4.43 / 2.57
     -
   * - global route
     - 26,695
     - 591,917
     - -2.171
     - +0.023
     - 2.85 / 1.93
     - overflow 0
   * - extracted
     - 26,735
     - 592,135
     - -1.925
     - -0.034
     - 2.49 / 1.41
     - 0 router markers, 0 antenna

The worst setup paths start at ``u_rx3.header_count[0]``, whose clock gate
the tree step hung 2.2 ns early, after which hold repair stacked delay cells
on its paths. In the func mode the paths from partition 3 to ``scan_out``
miss the 3.8 ns output budget by up to 1.2 ns over the 6 mm return to the
west edge. The scan check also found that chain 7 of this build ran from a
synchroniser's first stage (``u_request_sync.first``) into
``acknowledge_line``, because synthesis named some second stages after their
output signal. The stitcher and ``scripts/check_scan.py`` now pair each first
stage with the register it drives, but this database still has the old
chain.

The top's sign-off run was stopped in its DRC check. Up to then it had failed
crossings (the bridge's handshakes have no entries yet), electrical, slack
(-2.055 ns), clocks, equiv and rtl. The rtl check found 594 registers
(``u_rx*.cause``) and ``tx1_data[64]`` whose next state differs from the RTL,
while equiv found the final netlist equal to the synthesised one, so the
synthesised top itself differs from the RTL and needs a look on the RTL side.
