Arjuno-RDS integration guide
============================

``rds_top`` is delivered as one hard block of 6,413.36 by 1,280 um
(8,209,101 um2) that you place in the chip as a macro. It contains four
copies of the partition ``rds_part`` and 16 two-port SRAMs, runs on
``core_clk`` at 133.6 MHz and on the configuration ring's ``ring_clk`` at
20 MHz, and is fed from two supply nets, ``VDD`` and ``VSS``. The function,
ports and registers are given in the specification and the interface
specification. This guide gives what you need to place, connect, clock and
test the block.

Figures come from release 1.4's whole run, runs T21 and P19 (commit
213a07c), and from the hand-off views that ``make handoff`` wrote at its end,
unless a row names another source.

Outline and placement
---------------------

The outline is a rectangle with its origin at the lower left, 6,413.36 um
from west to east and 1,280 um from south to north. It is fixed from RTL
freeze on. The link inputs are on the north edge, the output links in the
middle of the south edge, and the clocks, resets, ring and test pins on the
west edge. The east edge has no pins.

Inside, the top routes signals on Metal2 to TopMetal1 and its supply grid on
TopMetal1 and TopMetal2, so no chip wiring can cross the block. Route to its
pins from outside the outline.

Pins
----

The block has 612 signal pins and the two supply nets. Every signal pin sits
on the die edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pin shape
     - Pitch
   * - North
     - 420
     - Metal4
     - 0.2 by 0.8 um, at y = 1,279.2 to 1,280 um
     - about 14 um within a link
   * - South
     - 134
     - Metal4
     - 0.2 by 0.8 um, at y = 0 to 0.8 um
     - 1.44 um, 0.96 um at six steps
   * - West
     - 58
     - Metal3
     - 0.4 by 0.4 um, at x = 0 to 0.4 um
     - about 17 um
   * - East
     - 0
     -
     -
     -

North edge
~~~~~~~~~~

Each link has its valid pin at the west end of its group and its 34 data
pins west to east from bit 0 to bit 33. Every link's receiver sits under its
pins, above the partition that serves it (partition p serves links 3p to
3p+2).

.. list-table:: North pins, centres in um
   :header-rows: 1

   * - Link
     - ``rxJ_valid`` x
     - ``rxJ_data[0]`` to ``[33]`` x
   * - 0
     - 227.04
     - 240.96 to 705.12
   * - 1
     - 719.04
     - 732.96 to 1,196.64
   * - 2
     - 1,211.04
     - 1,224.96 to 1,688.64
   * - 3
     - 1,772.64
     - 1,787.04 to 2,250.72
   * - 4
     - 2,264.64
     - 2,279.04 to 2,742.72
   * - 5
     - 2,756.64
     - 2,771.04 to 3,234.72
   * - 6
     - 3,318.72
     - 3,332.64 to 3,796.80
   * - 7
     - 3,810.72
     - 3,824.64 to 4,288.32
   * - 8
     - 4,302.72
     - 4,316.64 to 4,780.32
   * - 9
     - 4,864.32
     - 4,878.72 to 5,342.40
   * - 10
     - 5,356.32
     - 5,370.72 to 5,834.40
   * - 11
     - 5,848.32
     - 5,862.72 to 6,326.40

South edge
~~~~~~~~~~

The output links sit in the 200 um gap between the top's banks at the die
centre, data bits west to east from bit 0 to bit 65.

.. list-table:: South pins, centres in um
   :header-rows: 1

   * - Pins
     - Count
     - x
   * - ``tx0_data[0]`` to ``[65]``
     - 66
     - 3,112.32 to 3,204.48
   * - ``tx0_valid``
     - 1
     - 3,205.92
   * - ``tx1_data[0]`` to ``[65]``
     - 66
     - 3,207.36 to 3,299.52
   * - ``tx1_valid``
     - 1
     - 3,300.96

West edge
~~~~~~~~~

Buses run south to north from bit 0.

.. list-table:: West pins, centres in um
   :header-rows: 1

   * - Pins
     - Count
     - Direction
     - y
   * - ``core_clk``
     - 1
     - in
     - 1,261.26
   * - ``core_rst_n``
     - 1
     - in
     - 1,244.46
   * - ``ring_clk``
     - 1
     - in
     - 1,227.24
   * - ``ring_rst_n``
     - 1
     - in
     - 1,210.44
   * - ``ring_in_valid``
     - 1
     - in
     - 1,193.22
   * - ``ring_in_data[0]`` to ``[15]``
     - 16
     - in
     - 920.22 to 1,176.00
   * - ``ring_out_valid``
     - 1
     - out
     - 903.00
   * - ``ring_out_data[0]`` to ``[15]``
     - 16
     - out
     - 630.00 to 885.78
   * - ``scan_mode``
     - 1
     - in
     - 612.78
   * - ``scan_en``
     - 1
     - in
     - 595.98
   * - ``scan_out[0]`` to ``[8]``
     - 9
     - out
     - 442.26 to 578.76
   * - ``scan_in[0]`` to ``[8]``
     - 9
     - in
     - 288.54 to 425.04

Power
-----

``VDD`` and ``VSS`` each have 17 pins on TopMetal2: horizontal straps 2.2 um
wide that run from x = 3.84 um to x = 6,409.44 um at a pitch of 75.6 um. The
``VDD`` straps are centred at y = 55.18 + 75.6k um and the ``VSS`` straps at
y = 17.38 + 75.6k um, for k = 0 to 16. Under them the top's TopMetal1
straps feed the standard-cell rails and, over Metal5 straps, the banks'
Metal4 supply pins. The partitions' TopMetal1 supply pins are joined straight
from the TopMetal2 straps.

Connect your grid to every strap of each net. Sign-off's static IR analysis
took all 17 straps of a net as ideal sources over their whole length, so its
figures hold only for a grid that keeps every strap at the supply along its
length. A connection at the strap ends alone was not analysed.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Share
     - Budget
     - Measured
   * - Per rail, in all
     - 2.5%
     -
   * - Partition
     - 1.5%
     - 0.129% (1.54 mV), the worse rail, run P19
   * - Top
     - 1.0%
     - 0.216% (2.60 mV), the worse rail, run T21

The specification shares the whole 2.5% between the partition and the top,
and leaves no share for the chip's grid, so any drop in your grid up to the
straps comes on top of these figures. Sign-off's power check gives
126.0 mW for run T21 at the typical corner on the bench's workload in the
functional mode.

Clocks
------

Both clocks enter on the west edge on Metal3, ``core_clk`` at y = 1,261.26 um
and ``ring_clk`` at y = 1,227.24 um. They are asynchronous to each other and
cross only in the ring bridge's handshake. ``core_clk`` runs as a buffered
trunk east in the north band to the die centre and splits twice to the
partitions' clock pins. The top's own registers hang on regional trees that
bring them to the partitions' pin arrival plus the partitions' insertion
delay.

.. list-table:: Clock pins in the hand-off models (run T21)
   :header-rows: 1

   * - Clock
     - Period, func / shift
     - Pin capacitance, slow / fast
     - Insertion at the top's registers, mean, slow / typ / fast
   * - ``core_clk``
     - 7.485 / 50 ns
     - 0.018 / 0.020 pF
     - 3.505 / 2.251 / 1.555 ns (4,334 registers)
   * - ``ring_clk``
     - 50 / 50 ns
     - 0.018 / 0.020 pF
     - 0.921 / 0.593 / 0.412 ns (157 registers)

Each clock pin drives a single buffer of drive 16 beside it, so the pin
presents one cell's input, and the wire on to the trunk is driven by that
buffer, not by your driver. At the slow corner each pin presents 0.018 pF
(0.016 pF of pin and 0.002 pF of wire), and with the SDC's driving cell the
transition at the buffer is 0.054 ns rising and 0.044 ns falling (run T21).

Drive each clock pin so that its transition stays within the SDC's 0.6 ns
clock limit, and as sharp as you can, since the models take a sharp edge. At
the slow corner the top's ``core_clk`` registers span 3.421 to 3.596 ns after
the pin with a sharp edge (run T21).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the flat clock check over both levels' final
netlists and sign-off's extraction, with the SDC's clock edge at the pin, so
they stand above the models' sharp-edge figures. Take the figures of the
views that you integrate.

.. list-table:: Clock targets and measured figures
   :header-rows: 1

   * - Figure
     - Target
     - Measured, slow / fast
     - Source
   * - Insertion delay over all registers of both levels
     - 5.1 ns
     - 3.734 / 1.675 ns
     - ``scripts/clock_skew.py`` on T21 and P19
   * - Skew over all registers of both levels
     - 0.6 ns
     - 0.277 / 0.167 ns
     - ``scripts/clock_skew.py`` on T21 and P19
   * - Skew inside a partition
     - 0.3 ns
     - 0.227 / 0.097 ns
     - ``scripts/clock_skew.py`` on T21 and P19
   * - Skew between the top's branches
     - 0.3 ns
     - 0.188 / 0.108 ns
     - ``scripts/clock_skew.py`` on T21 and P19
   * - Port registers from their mean arrival
     - 0.5 ns, sign-off's limit
     - 0.084 ns
     - sign-off's clock check, T21

Every figure meets its target. The skew inside the block does not limit the chip directly, because the port budgets count from the mean
clock arrival at the top's port registers. The insertion delay does: the
budgets assume that the flops of yours that drive the ``rx`` pins and
capture the ``tx`` pins see the clock edge when the top's port registers do
on average.
Balance your tree to the top's insertion delay (the models give it as the
clock-tree path of each clock pin), and take any remaining skew between your
flops and the top's port registers out of the port budgets below. The
specification sets no chip share of the skew.

Port budgets
------------

Every top input is registered at its first edge and every output comes from a
register. The SDC gives each port a budget outside the block, counted from
the mean clock arrival at the top's registers once the tree is built. Inputs
are driven by ``sg13g2_buf_4`` in the SDC and outputs load 20 fF.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - func, max / min
     - shift, max / min
   * - ``rxJ_valid``, ``rxJ_data``, ``scan_in[0]`` to ``[7]``
     - ``core_clk``
     - input 3.3 / 0 ns
     - input 20 / 0 ns
   * - ``txK_valid``, ``txK_data``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - output 3.8 / 0 ns
     - output 20 / 0 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 22 / 0 ns
     - input 20 / 0 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 22 / 0 ns
     - output 20 / 0 ns
   * - ``scan_in[8]``
     - ``ring_clk``
     - input 3.3 / 0 ns
     - input 20 / 0 ns
   * - ``scan_out[8]``
     - ``ring_clk``
     - output 3.8 / 0 ns
     - output 20 / 0 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - released within 7.485 ns at the registers, no hold check
     - as func
   * - ``scan_en``, ``scan_mode``
     - static
     - held by case analysis
     - held by case analysis

An input budget of 3.3 ns means that your launching flop's clock-to-output
and wire must deliver the data within 3.3 ns of the mean clock arrival at the
top's registers. The top keeps the rest of the 7.235 ns after the 0.25 ns
setup uncertainty. An output budget of 3.8 ns is what your wire and capture
flop's setup may take after the top's data leaves the pin. The minimum of
zero closes hold inside the block for input data that changes right at that
mean arrival, and on the outputs it assumes a capture flop with no hold time
and no wire.

The hand-off SDC gives these budgets as delays from the clock's edge at the
pin, one file for each mode and corner. The mean arrival is taken at the
register nearest it, the one that sign-off takes, and that register's
arrival is added to the input delays and subtracted from the output delays,
the late arrival in the ``-max`` delays and the early one in the ``-min``
delays. The registers and their arrivals are the same in both modes.

.. list-table:: Reference arrivals in the hand-off SDC (run T21)
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Early, late
   * - ``core_clk``
     - slow
     - ``u_reorder.g_part[3].first_word[27]``
     - 3.380, 3.736 ns
   * - ``core_clk``
     - typ
     - ``u_rx1.objects[2]``
     - 2.169, 2.397 ns
   * - ``core_clk``
     - fast
     - ``u_reorder.g_part[3].first_word[30]``
     - 1.496, 1.653 ns
   * - ``ring_clk``
     - slow
     - ``u_bridge.answer_status[1]``
     - 0.924, 1.021 ns
   * - ``ring_clk``
     - typ
     - ``u_bridge.g_entry[1].stored_data[14]``
     - 0.594, 0.657 ns
   * - ``ring_clk``
     - fast
     - ``u_bridge.answer_data[15]``
     - 0.410, 0.454 ns

At the slow corner in the functional mode, for example, the ``rx`` inputs
get 7.036 ns (3.3 + 3.736) after the ``core_clk`` edge for ``-max`` and
3.380 ns for ``-min``, and the ``tx`` outputs get 0.064 ns (3.8 - 3.736)
and -3.380 ns.

Inside the block the partitions have budgets of their own, 3.0 ns in and
3.0 ns out, counted the same way (see the specification, Budgets, Partition
port budgets). The chip does not see them.

Resets
------

Both resets are active low, asserted asynchronously and released through a
reset synchroniser after two edges of their own clock. Each partition
synchronises ``core_rst_n`` itself. You can assert each reset alone.

.. list-table:: Resets asserted alone
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - All core state is cleared, including the timer's lock, the configuration registers and the counters. The output links are idle (valid low, data zero). The ring keeps running: passing packets pass, a request for this chip is answered with the RESET status, and an access that the bridge holds is dropped and answered RESET.
     - Words at the ``rx`` pins in the first two ``core_clk`` cycles are ignored. The links are ignored until the timer has locked again, and the outputs stay idle until a whole event has passed through.
   * - ``ring_rst_n``
     - The ring side of the bridge is cleared and the access it holds is dropped. Words on ``ring_in`` are lost and ``ring_out`` is idle. The core registers and the data path are untouched. An access that has reached the core side completes there, and its answer is lost.
     - Words on ``ring_in`` in the first two ``ring_clk`` cycles are lost.

A ``core_rst_n`` pulse can be shorter than a ``ring_clk`` period, because the
ring side records every assertion in a flag. With ``scan_mode`` high the
reset synchronisers pass the reset pins straight through to the registers.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``core_clk``
     - ``ring_clk``
     - SDC
   * - func
     - 0
     - 0
     - 7.485 ns
     - 50 ns
     - ``rds_top_func_CORNER.sdc``
   * - shift
     - 1
     - 1
     - 50 ns
     - 50 ns
     - ``rds_top_shift_CORNER.sdc``

Tie or drive ``scan_en`` and ``scan_mode`` low in the chip's functional mode.
Both are static in each mode. Every flop is a scan flop, and the clock gates
take ``scan_en`` as their test enable. No capture mode (``scan_mode`` high,
``scan_en`` low) is constrained or signed off.

.. list-table:: Scan chains (placed databases of T21 and P19, ``scripts/check_scan.py``)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Path
     - Registers
   * - 0 to 7
     - ``scan_in[c]`` to ``scan_out[c]``
     - ``core_clk``
     - Head register at the west end, the top's segment (539 or 540 registers with the head), partitions 0 to 3 (597 or 598 each), return register at the west end
     - 2,928 to 2,933
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``ring_clk``
     - The ring side of the bridge
     - 156

Outside scan mode ``scan_out[0]`` to ``[7]`` hold 0, because the return
register takes its data input from partition 3 only while ``scan_mode`` is
high. No chain changes clock domain or ends on a synchroniser's first stage.
``scripts/scan_shift.py`` shifts every chain of both levels in simulation
(run T21 with P19).

Configuration ring
------------------

The ring enters on ``ring_in_valid`` and ``ring_in_data`` and leaves on
``ring_out_valid`` and ``ring_out_data``, all at the west end on
``ring_clk``. Connect ``ring_in`` to the previous node of the chip's ring and
``ring_out`` to the next. A packet is three valid words in consecutive
``ring_clk`` cycles. A request whose hop count is zero on arrival is for this
block, and any other is passed on with its hop count decreased by one, so the
block's place in the ring sets the hop count with which you address it. The
packet format, the timing of passing words and answers, the answer status and
the register map are in the interface specification.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``.
It runs at the end of ``make signoff``, and since it reads only the levels'
final databases and the partition's views, you can also run it alone. It
fails when any input is missing.

.. list-table:: Views of ``rds_top``
   :header-rows: 1

   * - File
     - Contents
   * - ``rds_top.gds``
     - The whole layout, with the kit's cells, the banks and the partitions merged in
   * - ``rds_top.lef``
     - Abstract: outline, signal and supply pins, obstructions
   * - ``rds_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``rds_top.v``
     - Final netlist
   * - ``rds_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the top's own nets at each corner
   * - ``rds_top_func_slow.sdc``, ``_typ.sdc``, ``_fast.sdc``, and the same for ``shift``
     - Constraints of each mode at each corner, with the port budgets counted from the clock's edge (see Port budgets)
   * - ``rds_top_slow.clock``, ``_typ.clock``, ``_fast.clock``
     - Insertion delay of each clock at the top's own registers

The partition's folder holds the same views of ``rds_part``, apart from the
insertion delay files. You need them only for a flat analysis, in which the
partition's SPEF is read once for each of ``u_part0`` to ``u_part3``.

Each SDC is written by ``flow/handoff_sdc.tcl`` from the level's SDC in
``constraints/`` in an OpenROAD session that reads the final database and
the hand-off SPEF of one corner as sign-off reads them. It needs no Tcl of
the sign-off command. It sets every clock propagated and the analysis to
on-chip variation, as sign-off does. ``make handoff-timing`` times each level
in a fresh OpenSTA session for every mode and corner from the netlist, the
SPEF, the SDC and, for the top, the partition's models. On the views of runs
T21 and P19 the worst setup and hold slack and the slack of every endpoint
were within 0.2 ps of sign-off's.

Each Liberty model is written in an OpenROAD session that loads only its own
corner, because with several corners loaded every model gets the slow
corner's clock-to-output, which hides hold misses at the fast corner. Each
SPEF is the level's final extraction with the capacitance scaled as sign-off
scales it: 1.12 times at the slow corner, 1.0 at the typical and 0.88 at the
fast one. For runs T21 and P19 each final extraction matches sign-off's
own typical-corner SPEF apart from its date line, and sign-off's slow and
fast files carry that extraction with a capacitance unit of 1.12 and
0.88 pF. The SPEF is written from the extraction, not copied from sign-off's output, so
that ``make handoff`` does not depend on a sign-off run.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The Liberty models are abstracted by ``write_timing_model``. They hold the
  boundary timing of the functional mode only, with ``scan_en`` and
  ``scan_mode`` held at 0. Output delays are indexed by load alone, and setup
  and hold figures are scalars, so they hold for input transitions near that
  of the SDC's ``sg13g2_buf_4`` driver. The models carry no power, no
  recovery or removal arcs and no pulse-width checks. The reset pins appear
  with setup arcs only, from the SDC's one-cycle bound on the reset paths.
  The partitions are timed inside the model through their own abstracted
  models.
- The shift mode has no model. Time it flat with the netlist, the SPEF and
  ``rds_top_shift_CORNER.sdc``.
- The clock pins of the top's models take a sharp edge. A slower edge at the
  pin adds delay that the models do not contain.
- The partition's models are those that the top was built and signed off
  with. Each is timed on the partition's final extraction scaled for its
  corner, as the hand-off SPEF is. They are written without the SDC's
  driving cell on ``core_clk``, with the trunk's 0.08 ns slew at the pin
  (mean insertion 1.900 ns at the slow corner, run P19). The top's models
  also have the driving cell removed.
- The abstract has one obstruction on every layer from Metal1 to TopMetal2
  over the layout's extent, which ends at x = 6,409.44 um. Treat the whole
  outline as blocked, including the 3.92 um strip at the east edge. The pins
  carry no antenna figures.
- The netlist has no supply pins. It instantiates ``rds_part``, whose netlist
  is in the partition's folder, the SRAM ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
  and the fill and antenna cells.
- Each SDC holds only at its own corner, because the reference arrival in
  its port delays differs by corner. Read it with the Liberty and SPEF of
  the same corner. The figures are those of the final layout, and a
  changed layout needs new SDC files from ``make handoff``.
- Sign-off also times recovery, removal and clock gating checks. OpenSTA
  does so by default (``sta_recovery_removal_checks_enabled`` and
  ``sta_gated_clock_checks_enabled``), and other timers may need them set.
- The SRAM's fast Liberty is characterised at -55 C, and the standard cells'
  at -40 C. The models take each as the kit gives it.

Status and open items
---------------------

Both levels sign off in release 1.4's whole run, with every timing check of
both modes passing at every corner, no DRC marker and LVS passing::

   SIGNOFF PASS rds_part: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rds_top: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` passes on both levels as well. One item stays
open, and it stands on the pending list.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure (run P19)
   * - Pre-route capacitance estimate
     - 51.5% of long partition nets within 10% of extraction, against 90%; a flow figure that does not change the views

The hand-off views of run T21 were written by ``make handoff`` at the end of
the release run. Their clock figures were read back for this guide. They
were not used in a chip-level timing or verification run.
