Release 1.3: the whole run and the release bars (runs P15 and T17)
===================================================================

Release 1.3 is commit b4adf4f: the read-and-clear overflow aliases, built in
the metal and via layers of release 1.2's partition. Its whole run was made
once from a clean clone of that commit, beside the project's locked limits,
with an empty build folder: ``make signoff THREADS=8``, started at 18:46 and
ended after 107 minutes. It rebuilt release 1.2's base of both levels,
checked each against its base digest, built the patch on the partition's
base (run P15) and signed off the partition and then the top with the
patched partition inside (run T17, whose own layout is the 1.2 base of run
T16). The figures below are copied from that run's logs and ``report.json``
files, and from ``make release`` on the same build folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - P15
     - ``signoff run signoff/rds_part_eco.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - T17
     - ``signoff run signoff/rds_top_eco.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_top_eco: 31 passed; not applicable: rebuilt, faults, record``
   * - P15
     - ``signoff run signoff/rds_part_eco.toml --release`` (``make release``)
     - ``SIGNOFF PASS rds_part_eco: 31 passed; not applicable: rebuilt, levels, faults``
   * - T17
     - ``signoff run signoff/rds_top_eco.toml --release`` (``make release``)
     - ``SIGNOFF PASS rds_top_eco: 32 passed; not applicable: rebuilt, faults``

The lock check passed at both levels. The frozen check passed with the 1.2
base as its start: at the partition ports, pins, pin order, outline,
placement, base layers and clock tree unchanged and TopVia1 to TopMetal2
unchanged (11 of 11 items), and at the top all of these and every metal and
via layer of the top's own layout unchanged (21 of 21 items). Equivalence
proves the partition's ECO netlist against the patched RTL resynthesised
with the release's script (6 of 6 items, 4,778 registers), and the top's
netlist against its own resynthesis, which is byte for byte the 1.2 top's.
The levels check at the top read P15's PASS on the same GDS and RTL. The
``make signoff`` target took 107 minutes (the top's DRC 3,636 s of it, the
partition's 830 s) and ended with make's error status from one project
check alone, the partition's spare report (below); every other check of
``make eco-checks`` passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (P14, T16)
     - Release 1.3 (P15, T17)
   * - Base digest, partition
     - ``ec1f2dace392c2fb05a2052de365a24bd4583417514991ef4c09bdd55c696093``
     - the same (``scripts/base_digest.py`` on the patched DEF)
   * - Base digest, top
     - ``b662a73e14a2c1e56eb11c7fdc07ee3ad4ddeec219e471c0ea69b589fb7233f3``
     - the same (the top's database is the base's)
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off's frozen figures)
   * - Fill added, removed, resized, moved
     -
     - 0, 0, 0, 0 of 50,913 (``scripts/repair_reach.py``)
   * - Pins moved, nets changed by the patch
     -
     - 112, 77 (26 new)
   * - Nets rerouted
     -
     - 81: the patch's 77 and 4 neighbours that the router moved (goal at most 81)
   * - Layers with a changed shape
     -
     - Metal1 (Via1 enclosures only), Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5. No Metal1 wire, no layer below Metal1, nothing from TopVia1 up
   * - Setup WNS, partition, sign-off (ns)
     - +1.010
     - +0.744, on a path through the new decode
   * - Hold WNS, partition, sign-off (ns)
     - +0.051
     - +0.051
   * - Setup and hold WNS, top, sign-off (ns)
     - +0.350 and +0.092
     - +0.350 and +0.092
   * - Flat timing over both levels, slow setup and fast hold (ns)
     - +0.363 and +0.051
     - +0.363 and +0.051 (``scripts/flat_timing.py``, both modes pass)
   * - Flat skew and insertion delay, slow corner (ns)
     - 0.317 and 3.781
     - 0.317 and 3.781 (``scripts/clock_skew.py``; 0.239 to 0.241 inside each partition, 0.287 between the top's branches)
   * - Power, partition and top (mW)
     - 15.82 and 125.22
     - 15.82 and 125.22
   * - Static IR drop, partition
     - 0.111%
     - 0.111%

The picture (``make eco-picture``, from P15's DEF) shows the 81 rerouted
nets in red over the partition's cells, with the spare islands in green:
the counter block and islands 0 and 3 in the north-west, island 1 south of
them beside the chain's registers, and the address and write bits that run
again along the south edge to the chain's output registers at the east
edge.

.. image:: pictures/rds_part_eco.png

New paths
---------

The stage times the worst path through each of the 77 changed nets at
sign-off's capacitance (1.12 times nominal at the slow corner, 0.88 at the
fast one), in ``build/eco/rds_part/metal_eco_paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - slow
     - +0.744
     - +0.632
   * - fast
     - +4.849
     - +0.169

The worst setup runs from an address register through the decode gate
that island 1's ``mux2`` now feeds, and equals the partition's sign-off WNS.
No delay cell was needed for hold, and the router needed no antenna diode
(0 violations).

Spares used
-----------

Release 1.3 uses 26 spares; island 0's spare flop only moves its scan
enable from one tie net to another and stays free. No type ran out in the
islands used, though islands 0 and 3 have no NAND-forming gate left.

.. list-table::
   :header-rows: 1

   * - Island
     - nand2
     - nor2
     - a21oi
     - o21ai
     - mux2
     - xor2
     - inv_2
     - buf_2
   * - 0
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 2
     - 1
   * - 1
     - 2
     - 1
     -
     -
     - 1
     -
     -
     - 1
   * - 3
     - 2
     - 2
     - 1
     - 1
     - 1
     -
     - 2
     - 1

Every data gate stands within 500 um (between cell centres) of the register
that it reads. Bit 13's gate in island 1 stands 499.6 um from its data
register and 505.6 um from the farthest cell that it drives, 1% beyond the
islands' 500 um reach, since islands 0 and 3 had no NAND-forming gate left;
its path meets timing with the margins above. The constants come from
tie-high nets of the base within 70 um of each island. After the patch the
spare report finds the partition's west edge 831 to 939 um from the nearest
free ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``inv_2`` and
``buf_2``, and 596 um from a free ``xor2``, so ``make eco-checks`` fails its
spare report, which stands in ``signoff/pending``.

The test
--------

The ``overflow_clear`` run clears all 48 aliases of the four partitions in
mid-traffic. In the release run's bench it resolved 54 clears and saw an increment in
the cycle before the clear 24 times, in the clearing cycle 30 times and in
the cycle after 25 times. It passes
in sign-off's bench on the patched RTL and in gatesim on the partition's
synthesised and ECO netlists from three random starts and from all ones
(24 of 24 items at each level). On release 1.2's RTL it fails:

::

    signoff run eco/rds_top_base_rtl.toml --only design,bench --out build/signoff/eco_on_base
    FAIL  bench        ...
        fail run/test=overflow_clear: BENCH FAIL, after: ERROR: read of partition 0 OVERFLOW_CLR_1_1 answered with status 4

``make test-eco-on-base`` (in CI) passes only on that failure, and was seen
to fail when given the patched RTL.

Project checks
--------------

``make eco-checks`` ran the project's own checks on release 1.3's netlists
and sign-off's extraction: the patched partition's base digest equals 1.2's,
``scripts/repair_reach.py`` finds no cell or fill changed, the scan shift
passes on every chain of both levels, the four-state check passes on the
final and synthesised netlists of both levels, the flat clock and timing
checks pass (figures above), the partition area and channels pass, the top's
spare report passes, and the hand-off timing matches sign-off within 0.3 ps
at every mode and corner. The partition's spare report fails as described
under Spares used. The stage margins and the capacitance fit judge the
stages of a build, which the patch has none of; they stand with the base's
checks in release 1.2's record.

DRC time
--------

The top's DRC took 3,636 s inside ``make signoff`` and 588 s under
``--release`` in this run, as it took 6,509 s and 880 s in release 1.2's. The
logs of release 1.2's run stayed on a machine that has since been replaced,
so the cause is read from release 1.3's two logs, whose runs follow the same
configuration. Both runs checked the same GDS, ``build/eco/rds_top/final.gds``,
which did not change between them, and ran the same three table decks of the
kit (front end, back end, wells) with the same command lines, in 154 to 183 s
each. The difference is the kit's extra rules: the whole run ran them as six
more KLayout sessions, flat and on one thread each, of which two took 3,331 s
and 2,202 s, while the ``--release`` run left them out and said so:

::

    PASS  drc          3 of 3 items passed, 3636 s       (make signoff: "ran 862 KLayout rules")
    PASS  drc          3 of 3 items passed, 588 s        (--release: "ran 590 KLayout rules")
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

So the two verdicts rest on different deck sets, and only the whole run's
covers the extra rules; both found no marker. The two runs' checked copies
of the GDS have the same size and differ in 318 bytes from byte 18 on, where
a GDS file keeps its dates; they were not compared further. The partition's
``--release`` DRC also left the extra rules out.

The patch as built
------------------

This is the description of the change that the specification carried for
release 1.3. Release 1.4 builds the aliases from the RTL, and the patch runs
at commit 2ed0fae only.

Release 1.3 gives each partition node's twelve overflow counters a second
address, OVERFLOW_CLR_j_r at 0x30 + 4j + r, at which a read returns the count
and clears the counter in the same cycle (see the interface specification,
Registers). It is built on the 1.2 base of the partition in the metal and via
layers alone. The 1.2 RTL, flow and base stay as they are: ``make rds_part
rds_top`` still rebuilds the 1.2 base, and the change is a set of patches in
``eco/`` that ``make`` applies to copies of the RTL, the testbench and the
model (``make eco-sources``, in ``build/eco/src``).

Function
^^^^^^^^

The RTL patch adds the aliases to the node's decode. A counter is loaded when
the node claims a write to 0x10 + c or 0x30 + c, which loads the write data,
or a read of 0x30 + c, which loads zero. As for a write, the load wins over an
increment in the same cycle, and the counter's clock gate opens for it. A
write to an alias therefore loads the value, which the spares build without
any extra gate, and the interface specification states it.

The base netlist gives this change four places to act on:

- The counters' decode compares address bits 7 to 5 with zero in one gate
  (``_14933_``) whose inverted output, ORed with bit 4, selects the counter
  group. Feeding the group's gate (``_14935_``) with bits 7 and 6 alone makes
  every counter select, the claim and the read multiplexer answer at
  0x30 + c too, while the boundary group keeps the full compare.
- Eleven counters' write strobes share one claim-and-write net (``_01884_``),
  built from the write bit inverted (``_01828_``). Feeding that gate with not
  (write or bit 5) makes the strobe claim and (write or bit 5), so a claimed
  alias read loads the counter. Each counter's strobe also opens its clock
  gate.
- Synthesis also built a second claim term that holds bits 7 to 5 at zero
  (``_02024_``), for the chain's read select (``_15140_``), counter 5's strobe
  (``_15897_``) and the boundary writes. The read select now takes the full
  claim, inverted from the base's, and counter 5's strobe takes the shared
  strobe net, so an alias read is answered and counter 5 is cleared too. The
  boundary writes keep the old term.
- Each data bit reaches the counters' D gates inverted, from one inverter per
  bit (``_15092_`` for bit 0 and so on) that also drives the chain's output
  multiplexer. A spare gate now drives the counters' side with not (data and
  write), so a read loads zero, and the inverter keeps only the chain's side,
  so an access that passes the node keeps its data.

Spares
^^^^^^

The patch (``eco/rds_part.eco``) names each pin that it moves, with the net
that the pin leaves and the net that it joins. It moves 112 pins and changes
77 nets, of which 26 are new, and adds, removes, moves or resizes no cell.
It takes 26 spares of three islands. Islands 0 and 3 stand in the node's
counter block, island 1 south of it beside the chain's write register.

.. list-table:: Spares used
   :header-rows: 1

   * - Island
     - Cells
     - Use
   * - 1
     - ``mux2``
     - bit 6 or bit 7 for the counter group's decode
   * - 1
     - ``nor2``, ``buf_2``
     - not (write or bit 5) for the strobe, and a copy of the write bit
   * - 1
     - 2 ``nand2``
     - load data, bits 7 and 13
   * - 0
     - ``xor2``
     - the claim for the read select, inverted from the base's
   * - 0
     - 2 ``nand2``, ``a21oi``, ``o21ai``, ``mux2``
     - load data, bits 2, 11, 9, 12 and 15
   * - 0
     - 2 ``nor2`` and 2 ``inv_2``
     - load data, bits 10 and 14, from the inverted data and write bits
   * - 0
     - ``buf_2``
     - a copy of the write bit
   * - 3
     - 2 ``nand2``, ``a21oi``, ``o21ai``, ``mux2``
     - load data, bits 0, 1, 6, 3 and 4
   * - 3
     - 2 ``nor2`` and 2 ``inv_2``, ``buf_2``
     - load data, bits 5 and 8, and a copy of the write bit

Every gate that can form not (a and b) in one cell is used in islands 0 and
3, and each island's two ``nor2`` gates make two more bits with its
inverters. Sixteen data bits need more than two islands give, so two bits and
the decode and strobe gates are taken from island 1. Each data gate stands
within 500 um of its data register but bit 13's, whose ``nand2`` in island 1
stands 507 um from it and 506 um from the farthest cell that it drives. The
decode and strobe gates read address registers about 200 um away, and their
outputs run about 400 um north to the counter block. The nets that they
join are rerouted whole, so the address bits 5 to 7 and the buffered write
bit, which already ran to the chain's output registers at the east edge,
are routed again along their full length (about 1,500 um).

A ``a21oi`` keeps ``B1`` low and an ``o21ai`` keeps ``A2`` low. Each
``o21ai`` moves ``A2`` to its island's first tie-off, and island 0's spare
flop moves its scan enable to the third, which would otherwise lose their
last loads, so no tie-off is left without a load and no gate of the base is
left unused. The inverters of bits 10 and 14 drove only the counters' side,
and now feed their bits' ``nor2``. Constant 1 inputs come from tie-high
cells of the base within 70 um of each island, and the islands' own
``tiehi`` cells stay free: sign-off's count of added cells reads a cell
with no connection in the base as absent, and counted the three used in a
development run as added.

After the patch islands 0 and 3 have no gate left that forms a NAND, island 1
keeps one ``nor2``, its ``a21oi``, ``o21ai``, inverters and ``xor2``, and the
islands 2 and 4 to 7 keep their whole mix. The spare report then finds the
partition's west edge 830 to 940 um from the nearest free ``nand2``,
``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``inv_2``, ``buf_2`` and ``xor2``
(596 um), beyond the 500 um of a new base, so the next change in the west of
the partition has longer wires or needs new cells.

Layers
^^^^^^

The stage ``flow/metal_eco.tcl`` reads the 1.2 base after its digest is
checked, moves the pins, routes only the changed nets with every other net
held as in the routed repair, and leaves the fill in place. A held net with a
shape over a patched cell is left to the router so that it can clear a pin;
of about 900 such nets the router takes up only those that it must move, 4
in the development run. The layers change as follows:

.. list-table:: Layers of the change
   :header-rows: 1

   * - Layers
     - Reason
   * - Metal1, Via1
     - the Via1 cuts that reach the spares' and the base cells' Metal1 pins, with their Metal1 enclosures
   * - Metal2, Via2, Metal3
     - local wiring of the changed nets, the kit's lower routing layers
   * - Via3, Metal4, Via4, Metal5
     - the longer changed nets: the decode and strobe nets from island 1, the address and write bits, the data bits between the west-edge registers and islands 1 and 3

No Metal1 wire and no layer below Metal1 changes, nor TopVia1 and the
layers above it. The frozen check of the ECO's sign-off names the layers
that must stay exactly as in the base, so it lists TopVia1, TopMetal1,
TopVia2 and TopMetal2, and its base layers item holds the cells, their
places and the fill.
