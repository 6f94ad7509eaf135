Top placement: the lock decision
================================

Run T1 placed ``rds_top`` with the partitions as hardened blocks (views of
the placed partition) and missed setup by about 3 ns::

  stage 4_place
  cells 18482
  cell_area_um2 374432
  utilisation_pct 76.4
  setup_wns_ns -3.005
  setup_tns_ns -132.801

Every failing path had the same shape, for example from the flow's report::

  Startpoint: u_rx9.masked$_DFF_PN0_
  Endpoint: u_rx6.window_event[11]$_DFF_PN0_
     9.711   data arrival time
    -2.848   slack (VIOLATED)

The path started at a receiver's input register, compared the header's event
number with the timer's window number, ran through the timer's priority
select over all 12 links, the 12-bit increment of the noted number and the
lock decision, and ended in the window timing registers beside another
receiver group. The receivers span 6 mm of the north band, so the path
crossed the die twice in one cycle with about 30 gates on it. No placement
setting fixes that.

Two register stages were added (commit 47e7645 in the documents, the RTL in
the following commit): the sightings are registered at the timer, the lock is
decided there from registered inputs and sent to the receiver groups through
registered copies, and each receiver checks the word two stages after its
input register. The latency grows from 160 to 162 cycles, within the limit
of 170.
