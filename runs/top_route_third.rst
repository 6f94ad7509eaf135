Top: sign-off's corners in the flow, the timer path and a hold repair stage
=========================================================================

Runs T6 and T7 carried ``rds_top`` to GDS with the views of the partition of
run P7, and T7's routed database went through the new hold repair stage.

Run T6 (1e4d7ec)
----------------

The flow now scales the wire capacitance as sign-off does (1.12 times at the
slow corner, 0.88 times at the fast one), builds the top's tree on Metal3's
wire figures and ends the clock-tree stage with a routed pass that delays
early leaves. The clock-gate enable path of run T5 closed. Sign-off found::

  fail setup/func/slow_1p08V_125C: -0.17043 ns (at least 0), u_timer.sighting_valid[10]$_DFF_PN0_/Q to u_timer.event_number[10]$_DFFE_PN0P_/D; 6 of 9915 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.12496 ns (at least 0), u_top_regs.errors[182]$_DFF_PN0_/Q to u_top_regs.errors[233]$_DFF_PN0_/SCD; 40 of 9871 endpoints miss
  fail rule/M4.d: 25 of 'Min. Metal4 area (µm²) = 0.144' at (3205.92, 0.28) in rds_top ...
  fail rule/NW.b1: 80 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (4031.20, 142.34) in rds_top ...

The setup path runs through the timer's lowest-link select and a 12-bit
increment. The RTL now forms each link's next event number beside its
sighting register, which took the data from 3.67 ns to 2.35 ns without wires
(d9d369b). The DRC markers are the two rules that the partition met in run
P4, now cleared in the top's floorplan (bf98d90). The four-state check found
``scan_out`` unknown after reset, and the return registers now hold 0 outside
scan mode (a2e20cd). Clocks, LVS, crossings, rtl and equiv passed. The run
took 62 minutes, DRC for all but 5 of them.

Run T7 (bf98d90, hold repair at 24656f3)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Skew slow / fast (ns)
     - Cells, cell area (um2)
   * - placement
     - -0.470 (ideal clocks)
     - -0.642
     -
     - 21,780, 457,049
   * - clock tree
     - -0.184
     - -0.040
     - 1.122 / 0.449
     - 26,822, 612,690
   * - global route
     - +0.081
     - +0.148
     - 1.098 / 0.669
     - 28,028, 626,320
   * - detailed route
     - +0.001
     - -0.248
     -
     - 28,074, 626,570
   * - hold repair, sign-off's extraction
     - +0.102
     - +0.051
     -
     - 28,170, 628,018
   * - extracted, nominal
     - +0.344
     - +0.011
     - 0.943 / 0.768
     - 28,170, 628,018

Sign-off of the routed database without the hold repair found setup met and
hold 0.152 ns short at the fast corner on 25 scan hops, the same figure that
the repair stage read at its start::

  eco: routed, setup 0.102 ns, hold -0.152 ns
  [INFO RSZ-0046] Found 76 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 17 hold buffers.

The repair stage first routed only the nets that it touched, and the
detailed router stopped on the old wires' off-grid jogs at the banks' pins::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4369.825, 142.72) end=(4369.92, 143.22), layer Metal2 on net net721

It now routes every signal net again on its guides, which gave 0 markers and
0 antenna violations.

A whole sign-off run of the repaired database with ``--record`` took 66
minutes, most of them in DRC, and ended::

  SIGNOFF OPEN rds_top (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

Setup is +0.074 ns and hold +0.038 ns, the DRC deck finds no marker, LVS
passes, and the static IR drop is 0.609% of VDD. The project's checks ran on
the same databases: scan shift, four-state, partition area and flat timing
pass, and clock skew and the RC fit fail with the figures in
``signoff/pending``.

What stays open
---------------

The top's skew grew from T6's 0.574 ns to 0.943 ns at the slow corner: the
routed pass of the clock-tree stage measures the nets that it changes on
stale routes, and the late groups lost only 14 chain buffers in all. The
report registers' gated tree has a leaf that drives registers 2.2 mm apart in
the north band, 403.8 ps of clock slew against 150 at the typical corner.
