Arjuno-RDS design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show, each with its
failing case. A second review of the plan added cases 8 to 13. The clock
distribution was redesigned as roots balanced on routed wires, and a third
review of that section, with the requirements, added cases 14 to 20. For
release 1.2 a fresh review of the requirements, the Spare cells section and
the plan for the routed repair added cases 21 to 29. For release 1.3 a fresh
review of the requirements, the change request and the plan of the
metal-only change (the specification's release 1.3 section, the RTL and
logical patches, the stage and the sign-off configuration) added cases 30 to
34. That review read the plan after a development run had built the patch
and proved it equivalent, and the patch was changed for case 30 before
release 1.3's run. Case 35 is a fault of release 1.3 found after its
release. For release 1.4 a fresh review of the requirements and of the
specification with the timer's hold (Event timing) added cases 36 to 38; it
read the plan after the RTL change had been written. Every fix is in the
specification or the reference model, and no requirement was eased.

The runs named below are runs of the top-level testbench (``+test=NAME``),
unless a unit bench or a script is named.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Partition 0 sends slice 3 in its last quarter, at unload cycle 3N + k, and the output read of {slot, 0, k} fell in the same cycle. Top bank 3 had no conflict handling, so the first N words of slice 3 on ``tx1`` were stale in every event.
     - high
     - Output reading starts 3N + 1 cycles after the first unload write. The bank wrapper asserts that its ports never meet on one word. Two ``res_`` pipeline stages are counted in the latency table.
     - ``order`` (distinct objects in partition 0's slice 3, checked word by word), and the wrapper assertion in every run
   * - 2
     - Committed counts were kept once per link and region. An empty frame of event E+1 committed zero while event E was still being read, and a silent or masked link gave no verdict, so objects of an older event were read again.
     - high
     - Counts are committed per slot. Every receiver gives a verdict in every window, a window with no word is the MISSING cause, and a masked link commits zero.
     - ``links`` (changing counts, a silent link, a masked link)
   * - 3
     - The timer locked to the first header after reset. With reset released inside the header spread it locked to a late link, and the early links were dropped in every event.
     - high
     - The timer notes the first header's event number and locks to the first header of the next event number. The ring can request a re-lock.
     - ``lock``
   * - 4
     - A toggle handshake with ends cleared by different resets ran a cleared packet after a ring reset alone, and ran a stale access after a core reset alone.
     - high
     - Four-phase level handshake, idle low at reset on both sides, each side waiting for the other's line low after its own reset. The core reset state is carried into the ring domain and the bridge answers with a reset status.
     - ``ring_reset``, ``core_reset``
   * - 5
     - Boundaries took effect one register at a time, so one event could see a mix of old and new boundaries, and partitions could differ.
     - medium
     - Shadow registers, applied together in all partitions at the next window start after a write to the apply request.
     - ``boundaries``
   * - 6
     - Receivers clocked from the top trunk were at least 1.6 ns early against the partitions' registers, beyond the 0.6 ns skew target.
     - high
     - Each receiver group is clocked from its partition's branch through a delay matched to the partition's insertion delay. Skew is shared as 0.3 ns inside a partition and 0.3 ns between the top's branches.
     - ``scripts/clock_skew.py``, flat over both levels on runs T21 and P19: 0.277 ns at the slow corner and 0.167 ns at the fast one, within 0.6 ns, 0.227 ns inside each partition and 0.188 ns between the top's branches, within their 0.3 ns shares
   * - 7
     - Partition 3's east edge was the die edge, with no room to turn, repeat or hold-fix the register chain and scan returns.
     - medium
     - A 60 um east end is reserved in the die length. The return register counts in the ring latency.
     - ``scripts/check_floorplan.py`` (east end beyond the last partition), and sign-off's timing of run T14, which meets setup and hold on the return nets in both modes (the register chain and the ``scan_out`` returns)
   * - 8
     - A link running one event late passed every listed check, so its objects were merged into the wrong event without a flag.
     - high
     - The timer keeps the full event number of each window. A header whose event number or link number differs is dropped with the IDENTITY cause and flagged.
     - ``identity``, ``errors``
   * - 9
     - A masked link sending early could still set the timer's lock, after which every good link's header fell outside its window.
     - high
     - The timer uses only the headers of unmasked links, both for the number it notes and for the header it locks to.
     - ``identity``
   * - 10
     - A core reset shorter than a ``ring_clk`` period was never seen by the ring side, which kept its request high while the core side waited for it to fall, so the bridge deadlocked.
     - high
     - Each ``core_rst_n`` assertion sets a flag on the ring side asynchronously, held until the ring side has dropped its request and answered with the reset status.
     - ``core_reset`` (a 20 ns core reset during a held access)
   * - 11
     - An answer leaving the bridge and a packet passing through it needed ``ring_out`` in the same cycles, and the ring has no back-pressure.
     - high
     - A bypass FIFO one packet long. An answer starts only between packets, arriving words wait in the FIFO, and no new access is taken until it has drained.
     - ``ring``
   * - 12
     - A ring reset cleared the held packet while the core side was about to capture it, so the core could run an access with a wrong address or data.
     - high
     - The held request and answer data registers have no reset and load only while their handshake is idle. Each reset clears control flops only.
     - ``ring_reset``
   * - 13
     - An apply requested while the timer was unlocked stayed pending. When the links started, partitions copied a set that software was still writing.
     - medium
     - An apply is carried out at once while the timer is unlocked. Shadow boundary writes are refused while an apply is pending. At the specified ring clock the next access reaches the core after the window start that carries a pending apply out, so a boundary write sent right after an apply is run.
     - ``ring`` (boundary writes right after an apply at eight phases around a window start, each run with status OK and changing only the shadow register, passes), and the unit bench ``top_regs`` (``make test-units``) of the top node with the event timer. It reaches the refused status for writes while the apply is pending and for a write in the cycle after the apply request. That last case failed on the frozen RTL, whose node read the pending flag from the timer, where it rises only in the third cycle after the request; the node now holds the apply as pending from the cycle after its request (RTL freeze in the specification), the case passes, and a copy of the node without that cover fails it (``make test-units``)
   * - 14
     - Chains step in whole buffers of 0.15 ns, so a group can land up to 0.075 ns from its target, and the 0.05 ns window of the balancing loop cannot always be met.
     - medium
     - The window is 0.08 ns, half a buffer, and the budget carries it. The loop reports the largest gap of each pass.
     - Run T14's root table at global route: every group within 0.078 ns of the target after two passes (6 groups moved, then none). Run T12 missed the window by 0.009 ns after three passes, and the loop reported it
   * - 15
     - A clock gate of drive 1 driving a full leaf of eight registers and 100 to 200 um of wire reaches 0.17 to 0.25 ns of transition at the typical corner, over sign-off's 150 ps clock limit.
     - medium
     - Gates stand at their registers' centre, cloned by region, with leaves of at most eight sinks within 60 um.
     - Sign-off's clock check of run T14 passes (clock slew 81.6 ps in the partition and 102.9 ps at the top, against 150 ps). In run T10 one report register 0.5 mm from its leaf's others read 154.27 ps, and the routed repair now buffers such pins
   * - 16
     - A gate's chain at the root would reach a gate up to 760 um away through one net from a buffer of drive 4, about 0.27 ns of transition and wire delay in the group.
     - medium
     - The section was unclear: a gate's chain stands beside the gate, and the gates' inputs are reached by a tree of their own from the root.
     - Sign-off's clock check of run T14 passes at every clock pin, slew included
   * - 17
     - The insertion budget of 2.5 + 2.3 + 0.3 ns leaves nothing over, and derated by 5% it is 5.355 ns. A partition's internal 0.305 ns with the top's 0.3 ns share gives 0.605 ns.
     - medium
     - Insertion and skew are judged on the trees' own delays without derates, as the flat clock check measures them, and the trunk's measured 2.30 ns is in the budget. The partition's own share stays a separate item.
     - ``scripts/clock_skew.py`` on T21 with P19: insertion 3.734 ns at the slow corner, skew 0.277 ns and the partition's own 0.227 ns pass
   * - 18
     - A fixed partition insertion delay (2.295 ns) as the top's target goes stale when the partition is rebuilt, and the pin's real transition differs from the view's.
     - medium
     - The target is read from the current partition's slow view in each run, and the flat clock check compares each top group with each partition's mean on the routed top.
     - ``scripts/clock_skew.py`` on T21 with P19: the top's registers' mean (3.548 ns) lies 0.012 ns before the partitions' (3.560 ns). The view is written without the SDC's driving cell and at the slow corner's capacitance (1.900 ns), and the routed repair follows the trunk's extracted delay
   * - 19
     - Nothing in the loop gives the banks their 0.6 ns advance, so a bank could arrive with its registers and lose 0.6 ns of its read path.
     - medium
     - Each bank has a buffer of its own, fed from the free-running net nearest 0.6 ns ahead of the registers' mean, and the root table lists each bank's arrival against that target.
     - ``scripts/clock_skew.py`` on T21 with P19: the top's banks stand 0.58 to 0.61 ns ahead of the top's registers' mean, and sign-off's setup and hold on the banks' paths pass
   * - 20
     - Groups below the partitions' mean, and chains that scale differently from wire between corners, can miss hold at the partitions' inputs and on scan hops at the fast corner.
     - low
     - The flow repairs hold at the top in both modes at global route and on the routed database, and flat timing judges both levels together at the fast corner.
     - ``scripts/flat_timing.py`` on T14 with P12: hold +0.050 ns at the fast corner in both modes, and setup and hold met in both modes at both corners
   * - 21
     - A free spare flop is a scan flop on no chain, with its scan enable tied low. The project's scan checks counted every such flop as a register on no chain (eight in the first placement with spares), so the partition's scan check failed.
     - high
     - A free spare flop stays off the chains while its data, scan and reset pins are on its island's tie nets, and both scan checks pass it only then. A used spare joins the nearest chain (Spare cells).
     - ``scripts/check_scan.py`` and ``scripts/scan_shift.py`` pass on runs P13 and T15 with 8 and 11 free spare flops off the chains, and both checks' tests fail a copy with a used spare flop on no chain
   * - 22
     - A long new net to a spare breaks the antenna rule, and a diode would be a new cell, so the change is no longer metal-only. At the top, a partition output wired to a spare has no diode beside the spare at all.
     - high
     - Each island holds two diodes with open pins, and a long new net gets a jumper to a higher metal or one of these diodes (Spare cells).
     - ``scripts/spare_report.py`` counts 16 diodes in P13 and 22 in T15. A metal-only ECO is not yet run
   * - 23
     - A build folder made with other threads or tools has equal stage keys, so a rebuild of the release base reuses it, and an ECO draws metal for a base that differs from the released one.
     - high
     - Every stage key holds the thread count and the versions of OpenROAD and Yosys. The release record gives each level's base digest, and an ECO checks the rebuilt base against it (Release base).
     - ``scripts/base_digest.py`` fails on a copy of a final DEF with one cell moved
   * - 24
     - A cell resized in place keeps its pins' ids and its origin, but its pin shapes move. The routed repair found changed nets by pins and origins only, so under the new routing such a cell's nets would keep wires that end on the old pin shapes.
     - high
     - The routed repair also routes every net of a cell whose master changed (Routed repair).
     - the routed repair of run P13b, with sign-off's routing, DRC and LVS passing. No cell was resized in P13's repair, so the case itself is not yet exercised
   * - 25
     - Held wires over the room that a new cell takes can cover its pin access, and the router may not move them.
     - medium
     - The routed repair also routes the held nets with a shape over a new or resized cell (Routed repair).
     - sign-off's routing and DRC checks of run P13b pass. Run P13 showed a like fault at a held net's patch (see Routed repair)
   * - 26
     - Islands placed by the logic's mean left the partition's north-east and the top's east end far from any spare: 44 partition cells beyond 400 um, and about 1,100 um at the top's south band.
     - medium
     - Islands follow the middle of each cluster's Manhattan extent after the mean, the top's east end has an island of its own, and the limits are 500 um in the partition and 1,000 um at the top.
     - ``scripts/spare_report.py`` on runs P13 and T15: 478 um and 869 um at most
   * - 27
     - A spare flop put into a chain makes a new scan hop with no delay, and scan hops already need hold buffers.
     - medium
     - Each island holds a delay cell for that hop, and the ECO's sign-off times the new paths at both corners.
     - ``scripts/spare_report.py`` counts 8 delay cells in P13 and 11 in T15. A metal-only ECO is not yet run
   * - 28
     - The spare report failed once any spare was used, since it asked for the full count free.
     - low
     - The report asks that free and used spares add up to the count placed, and that each type keeps at least one free.
     - ``scripts/test_spare_report.py`` (case ``no_free_spare``)
   * - 29
     - Every top spare flop was on ``core_clk``, so a change in the ring side would need a clock change.
     - low
     - One west-end island's flop is on ``ring_clk``.
     - the flat clock check of run T15 counts 157 ``ring_clk`` sinks, the ring chain's 156 registers and the spare flop

   * - 30
     - Release 1.3's first spare plan put bits 11 and 13 on island 1's ``nand2`` gates, 513 and 507 um from their data registers and up to 594 um from the cells they drive, and bit 2 on island 3's ``a21oi``, 517 um away, beyond the 500 um reach of the islands.
     - medium
     - Bit 7 moves to island 1 (459 um), bits 2 and 11 to island 0, bit 6 to island 3. Bit 13 stays on island 1 at 507 um, the one gate beyond 500 um, since islands 0 and 3 have no NAND left.
     - the distance table and the changed nets' timing and antenna figures in release 1.3's run record
   * - 31
     - The plan's counts were stale, and it left out the change of the chain's read select and counter 5's strobe, which took a claim term with address bits 7 to 5 zero. Without it an alias read is not answered and counter 5's alias does not clear.
     - low
     - The specification gives the four places the patch acts on, the ``xor2`` that inverts the claim, and the counts of the released patch.
     - sign-off's equiv check of release 1.3, which failed on 29 registers in the first development run, before this change
   * - 32
     - Every changed net is rerouted whole, so the address bits 5 to 7 and the buffered write bit run again to the chain's output registers at the east edge (about 1,500 um), and the decode path through island 1 became the partition's worst path.
     - low
     - The specification states it. The worst setup slack through a changed net is given at both corners.
     - ``build/eco/rds_part/metal_eco_paths.rpt`` and sign-off's slack check of release 1.3
   * - 33
     - The plan said that Metal1 does not change, but the frozen check listed only TopVia1 and above, so nothing checked it, and the plan read the check's layer list as the layers allowed to change.
     - low
     - The frozen check names the layers that must stay exactly as in the base. A development run with Metal1 in that list failed on the new Via1 cuts' Metal1 enclosures, so the specification now says that Metal1 changes by those enclosures and no Metal1 wire changes.
     - sign-off's frozen check of release 1.3 (TopVia1 to TopMetal2 unchanged, base layers unchanged) and ``scripts/repair_reach.py`` (no Metal1 wire changed)
   * - 34
     - The stage leaves about 900 held nets over the patched cells to the router, and the plan did not say why only a few of them were expected to be rerouted.
     - low
     - The router takes up only the nets that it must move to clear a pin, and the goal for rerouted nets is the patch's 77 nets plus the 4 that the development run took up.
     - sign-off's goal ``nets_rerouted`` of release 1.3
   * - 35
     - Event E (474, slot 2) closes with 48 objects on every link, a re-lock request is claimed early in the window of E + 1, link 0 sends a header with 477 in E's window cycle 92 and links 1 to 11 send 478 (slot 2 again) with objects in cycle 93. The timer noted and locked at once, so the new window wrote slot 2's bank words during E's reads and its record replaced E's before the framers took it. E came out with event number 478 and 28 of 96 data words wrong.
     - high
     - After each window end the timer notes no header for 60 cycles, so a new lock's first window starts in the last closed event's window cycle 121 or later, after that event's last bank read (113), record take (161) and top bank read (207).
     - ``lock``, whose second part runs the case for four events and the edges of the hold (a note in cycle 119 ignored, one in 120 taken), and fails on release 1.3's timer
   * - 36
     - The specification cleared a partition's running counts only at the verdict, and a window abandoned by a re-lock has none. Read as written, 8 objects of an abandoned window would carry into the next lock's window, which would write only 4 of its own 10 objects of that region and read 8 entries left by an earlier event.
     - medium
     - The specification and the ``evt_window`` row say that the running counts are also cleared at every window start. The RTL already did so.
     - ``lock``, whose second part abandons a window that carries 8 objects and checks the next lock's 10 objects of that region
   * - 37
     - The hold reads as applying after any window end, while the first strobe after a core reset may come five cycles after the release.
     - low
     - The specification says that a core reset ends the hold, since it clears every event in flight.
     - the model's ``relock_slot`` check (a core reset clears the hold); no bench run was checked for a lock within 60 cycles of a window end across a core reset
   * - 38
     - The reference model carried out a ring write before the window end of its cycle, so a re-lock claimed in window cycle 59 or 60 abandoned the event where the interface specification (a re-lock in the last cycle of a window) and the RTL let it finish. The hold's anchor then differed as well.
     - medium
     - The model closes a window in its cycle 59, after that cycle's words, and carries out a re-lock at the end of its cycle.
     - the model's ``relock_last_cycle`` check (claims in cycles 58 to 61) and ``lock``, whose second part claims re-locks in cycles 58, 59 and 60

Notes that are not faults were also raised. The arrival order at a chain
follows the phases, so the specification lists it per region. A link with 52
objects always loses at least four, since each link and region keeps at most
12. The port budgets count from the mean clock arrival at the port registers,
so they do not limit the insertion delay.
