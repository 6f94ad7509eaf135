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
