Release 1.4: the whole run and the release bars (runs P19 and T21)
===================================================================

Release 1.4 is commit 213a07c. It mends three faults of release 1.3 and lays
both levels out anew from the RTL, which now holds release 1.3's
read-and-clear overflow aliases as well. Its whole run was made from a clean
clone of that commit, beside the project's locked limits, with an empty
build folder: ``make signoff THREADS=8``, started at 07:56 and ended after
101 minutes, then ``make release THREADS=8`` on the same
build folder (8 minutes). The partition is run P19 and the
top, built on P19's views, is run T21. Three earlier release runs of the
same kind, from commits b6ad120, c17b9c9 and cfc8532, found three more
faults of the route and repair stages and were stopped (below). The figures below are copied from
that run's logs, reports and ``report.json`` files; ``runs/signoff.csv``
holds the figures that the run recorded with ``--record``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - P19
     - ``signoff run signoff/rds_part.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_part: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - T21
     - ``signoff run signoff/rds_top.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_top: 31 passed; not applicable: rebuilt, faults, record``
   * - P19
     - ``signoff run signoff/rds_part.toml --release`` (``make release``)
     - ``SIGNOFF PASS rds_part: 31 passed; not applicable: rebuilt, levels, faults``
   * - T21
     - ``signoff run signoff/rds_top.toml --release`` (``make release``)
     - ``SIGNOFF PASS rds_top: 32 passed; not applicable: rebuilt, faults``

The lock check passed at both levels, and the levels check at the top read
P19's PASS. The top's DRC took 3,212 s in the whole run and 492 s with
``--release``, the partition's 813 s. ``make signoff`` ended with make's
error status from one project check, ``rc_fit`` (below), the one row of
``signoff/pending``; every other project check passed.

The faults and their mends
--------------------------

A re-lock soon followed by a lock overwrote an event that was still being
read. The timer noted and locked in any cycle after a re-lock request, so the
first window of the new lock could open while the last closed event still
read its partition banks (to window cycle 113), while the framers had yet to
take its record (cycle 161) and while its output read the top banks (to cycle
207). Where the new window had the same slot, its mapper writes, its record
and, for a lock early enough, its top bank words replaced that event's. The
timer now notes no header for 60 cycles after each window end, so the first
window of a new lock starts in the last closed event's window cycle 121 or
later. The bench's ``lock`` run now ends with the case of the report and the
edges of the hold (tests/cases/relock_slot, nine rounds). On release 1.3's
timer, in a scratch copy of the tree, that run fails at its first round::

   fail run/test=lock: BENCH FAIL, after: ERROR: cycle 246 tx0: expected 21e1da0c000000000, seen 21e1de0c000000000

A review of the mend (design review cases 36 to 38) found no case in which
the hold is too short. It found that the specification cleared a partition's
running counts only at a verdict, while the RTL also clears them at every
window start, and that the reference model carried out a re-lock of a
window's last cycle before that window's end. Both documents and the model
were mended, and the ``lock`` run covers both cases.

The partition's timing views read the nominal extraction at every corner.
``flow/views.tcl`` read ``final.spef`` as it was, while every stage from the
clock tree on, the routed repair and the hand-off SPEF scale the capacitance
by 1.12 at the slow corner and 0.88 at the fast one. The top's sign-off, its
clock trim and the hand-off models therefore timed the partition's own wires
lighter than the slow corner and heavier than the fast one. The views are now
written from the scaled extraction of their corner. On P19's routed
partition the two give:

.. list-table:: Partition clock insertion in the views, P19
   :header-rows: 1

   * - Corner
     - Nominal extraction, mean / latest (ns)
     - Corner's extraction, mean / latest (ns)
   * - slow
     - 1.872 / 2.009
     - 1.900 / 2.046
   * - typ
     - 1.229 / 1.321
     - 1.229 / 1.321
   * - fast
     - 0.867 / 0.934
     - 0.854 / 0.915

The nominal figures were read with release 1.3's ``flow/views.tcl`` on P19's
database, in a scratch folder. The top's clock trim now aims at 1.900 ns of
partition insertion at the slow corner.

The integration guide and the design review table still described release
1.1. Both now give release 1.4's figures from this run.

Development and stopped release runs
------------------------------------

Two development builds in the working tree and three release runs found
four faults of the flow before the release run. Each is mended in the flow.

In run P16, the partition with release 1.4's RTL and views, sign-off's
electrical check failed on one pin::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_link[2].u_bank.u_macro/A_DIN[17] 0.6065 ns (at most 0.5952)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst g_link[2].u_bank.u_macro/A_DIN[17] 0.3824 ns (at most 0.38)

The router had taken the data net from its buffer round the bank to the pin
on the bank's far edge, 1,544 um of wire between pins 394 um apart, and the
global route's estimate with its 40% margin had passed it. ``repair_design``
in the routed repair does not see the extracted wires (EST-0027, wire load
models) and left the net alone. The routed repair now puts a buffer just
outside the bank's edge beside any bank input pin whose slew is over 0.5 ns
at the slow corner. In P19 it buffered that one pin, and the partition's
electrical check passes.

In run T18, the top on P16's views, sign-off's antenna check failed on one
net::

   fail nets: 1 nets break an antenna rule: net11447 on Metal2 at fanout11415/A (ratio 253.47, at most 200.00)

The detailed route's three antenna rounds took 22 violations to 3 and then 1,
and the last round's routing went unchecked into the routed repair. The net
runs 500 um on Metal2 along the west edge, and the diode that the repair put
beside the buffer was joined on Metal3, so it counts for nothing on Metal2.
The route stage now checks every round's routing and upsizes a gate that the
diodes leave over its limit to the smallest cell of its kind whose input gate
brings the ratio within 30% of the limit.

The first release run (b6ad120, runs P17 and T19) upsized three
``sg13g2_buf_2`` of that net to ``sg13g2_buf_8`` and routed in place. P17
signed off (``SIGNOFF PASS rds_part: 30 passed``), but T19's sign-off failed
on 7 nets left open at the moved pins of the upsized cells and of the
neighbours that the legaliser had pushed aside::

   fail opens: 7 of 26326 signal nets open: net11414 (fanout11415/X on Metal1 at 13.850 962.990 um does not reach u_bridge.in_data[11]$_DFF_P_/SCE), ...

The second release run (c17b9c9) locked every other cell and rerouted the
upsized cells' nets in place, and was stopped once a scratch repeat of
T19's routing from its global route showed 4 of those nets still open. With
the stale access points cleared in place, the clock trunks opened instead.
The route stage now upsizes, then takes up every wire and routes the whole
level again from its guides, in at most three passes of up to three diode
rounds. The third release run (cfc8532, runs P18 and T20) had P18 signed off
again when a scratch repeat of its route stage, on T19's global route, read
10, 2 and then 0 violations in its second pass and then found one net open
after the routed repair::

   fail opens: 1 of 26318 signal nets open: clk_pin_core_clk (clkbuf_trunk_0/A on Metal1 at 1172.930 1226.815 um does not reach clkbuf_pin_core_clk/X)

That 1.2 mm net from the clock pin's buffer to the trunk lay over a trunk
buffer that the repair had trimmed, so the repair left it to the router with
its wires, and the router's rip-up left it in two pieces. T20 was stopped
in its detailed route. The routed repair now takes up the whole wire of each net that it
leaves to the router, which then routes it whole from its guides, and the
release run is the fourth.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (P15, T17)
     - Release 1.4 (P19, T21)
   * - Setup WNS, partition / top (ns)
     - +0.744 / +0.350
     - +1.015 / +0.248
   * - Hold WNS, partition / top (ns)
     - +0.051 / +0.092
     - +0.051 / +0.078
   * - Flat timing, setup / hold (ns)
     - +0.363 / +0.051
     - +0.250 / +0.056
   * - Flat skew, slow (ns)
     - 0.317
     - 0.277
   * - Skew inside a partition / between the top's branches, slow (ns)
     - 0.241 / 0.287
     - 0.227 / 0.188
   * - Flat insertion, slow (ns)
     - 3.781
     - 3.734
   * - Partition insertion in the slow view (ns)
     - nominal extraction
     - 1.900
   * - Top banks ahead of the top registers' mean, slow (ns)
     - not remeasured
     - 0.58 to 0.61
   * - Spare reach, partition
     - 831 to 939 um at the west edge (open)
     - passes (``make spare-report``)
   * - Cells placed, partition / top
     - as release 1.2
     - 22,813 / 26,346
   * - Power, top at the typical corner (mW)
     - not copied here
     - 126.01
   * - Static IR drop, partition / top
     - 0.111% / 0.177%
     - 0.129% (1.54 mV) / 0.216% (2.60 mV)

The routed repair changed 7 nets and added 4 cells in the partition
(``make repair-reach``), and 234 nets with 33 cells added, 4 removed, 1
resized and 1 moved at the top, on Metal2 to TopMetal1 and Via1 to TopVia1.
The hand-off timing matched sign-off within 0.2 ps.

Base digests
------------

``make checks`` gave, from ``build/LEVEL/final.def``:

- partition: ``8ae4df21d0f8d38fd07ab397c3386261ea197094950b8fc9e426b5fe1eb638de``
- top: ``bdde17d8d02e660e9e9f755796d7fa21fd22db1b1e2d84333deed402399e4a6d``

Not run or not met
------------------

- ``rc_fit`` fails as in earlier releases: 51.5% of the partition's 2,018
  long nets within 10% at placement, against 90%.
- The figures of the stopped runs T19 and T20 were not kept, apart from the
  lines quoted above; their build folders were emptied by the next run.
- T18 and the scratch repeats were signed off only in part (no bench, no
  DRC), to find the faults above.
- The nominal views of the table above were written in a scratch folder and
  timed nothing else.
