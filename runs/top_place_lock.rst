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

T2 placed commit ebf302e. The lock path left the worst paths, and the next
one was local to the top registers::

  Startpoint: u_top_regs.report_valid[8]$_DFFE_PN0P_
  Endpoint: u_top_regs.update_value[0]$_DFF_P_
     8.366   data arrival time
    -1.496   slack (VIOLATED)

The error counter walk decided its turn in the cycle, from an OR of the held
drops and the chain valid, and that decision fanned out to the select of the
96:1 counter multiplexer ahead of the increment. The held causes now shift
so that the current one comes from a register (70ac7ac), and the top node
registers each access at its input and decides the walk's turn a cycle
ahead (8997ef6). T3 placed the result. Its worst paths are inside the timer,
from the noted event number through the lock compare to the apply state::

  Startpoint: u_timer.event_number[8]$_DFFE_PN0P_
  Endpoint: apply_pending$_DFF_PN0_
     7.118   data arrival time
    -0.242   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cell area (um2)
     - Cells placed
   * - T1
     - before 1818516
     - -3.005
     - -132.801
     - 374,432
     - 18,482
   * - T2
     - ebf302e
     - -1.496
     - -16.988
     - 450,728
     - 20,854
   * - T3
     - 8997ef6
     - -0.242
     - -1.054
     - 449,140
     - 20,903

T3 is within 5% of the period (0.37 ns). The remaining paths are local to
the timer and are left for the clock tree and routing passes. Hold was not
checked in these runs. The cell area includes the four top banks.
