Release 1.2: the whole run and the release bars (runs P14 and T16)
===================================================================

Release 1.2 is commit 7f97213. Its whole run was made once from a clean
clone of that commit, placed beside the project's locked limits so that
sign-off's lock check runs, with an empty build folder on a newly set-up
machine: ``make signoff THREADS=8``, started at 11:31 and ended after
202 minutes. The partition is run P14 and the top, built on P14's views,
is run T16. The figures below are copied from that run's logs and
``report.json`` files; ``runs/signoff.csv`` holds the figures that the run
recorded with ``--record``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - P14
     - ``signoff run signoff/rds_part.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_part: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - T16
     - ``signoff run signoff/rds_top.toml --record`` (inside ``make signoff``)
     - ``SIGNOFF PASS rds_top: 31 passed; not applicable: rebuilt, faults, record``
   * - P14
     - ``signoff run signoff/rds_part.toml --release``, on the same build folder
     - ``SIGNOFF PASS rds_part: 31 passed; not applicable: rebuilt, levels, faults``
   * - T16
     - ``signoff run signoff/rds_top.toml --release``, on the same build folder
     - ``SIGNOFF PASS rds_top: 32 passed; not applicable: rebuilt, faults``

The lock check passed at both levels ("0 of 2 locked files are missing or
changed"). The top's DRC took 6,509 s and the partition's 1,481 s. The
``make signoff`` target ended with make's error status, from one failing
project check, ``rc_fit`` (below), which is the open row in
``signoff/pending``; every other project check passed.

Timing, clock and power
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - T16
   * - Setup WNS, sign-off (ns)
     - +1.010
     - +0.350
   * - Hold WNS, sign-off (ns)
     - +0.051
     - +0.092
   * - Setup and hold at global route (ns)
     - see ``build/rds_part/6_groute.rpt``
     - +0.215 and +0.148
   * - Setup and hold after detailed route, before the repair (ns)
     - +0.918 and -0.162
     - +0.314 and -0.265
   * - Flat timing, functional, slow setup / fast hold (ns)
     - (over both levels)
     - +0.363 / +0.051
   * - Flat skew, slow corner (ns)
     - 0.239 to 0.241 inside each partition
     - 0.317 over both levels, 0.287 between the top's branches
   * - Flat insertion delay, slow and fast (ns)
     -
     - 3.781 and 1.712
   * - Static IR drop, VDD
     - 0.111% (1.33 mV)
     - 0.177% (2.13 mV)
   * - Power, sign-off (mW)
     - 15.82
     - 125.22
   * - Cell area, sign-off (um2)
     - 520,854
     - 549,120

The hand-off check (``make handoff-timing``) timed each level's hand-off
netlist, SPEF and resolved SDC in a fresh ``sta`` session, in both modes at
every corner, and found every endpoint within 0.3 ps of sign-off's slack.

Spare cells
-----------

``scripts/spare_report.py`` on the final DEFs: the partition holds 8
islands, 136 spares and 32 tie-offs, and the top 11 islands, 187 spares and
44 tie-offs. No spare is missing from its island, and both pass their
distance limits (500 um in the partition, 1,000 um at the top). Spares and
tie-offs are 0.37% of the partition's logic area and 0.48% of the top's.

The routed repair's reach
-------------------------

Sign-off's frozen check compares each level's final layout with the
detailed route's database (``build/LEVEL/7_route.odb``), keeping ports,
pins, outline and logic; it passed at both levels with these figures.
``scripts/repair_reach.py`` compares the same two databases wire by wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - T16
   * - Cells added, removed, resized, moved (frozen)
     - 43, 0, 0, 0
     - 37, 0, 3, 1
   * - Nets rerouted (frozen)
     - 78
     - 93
   * - Nets with changed wiring, kept exactly (repair_reach)
     - 78, 23,107
     - 92, 26,228
   * - Layers with a changed shape
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4, and TopMetal1 and TopVia1 on one net
   * - Fill cells added, removed, resized
     - 88, 198, 21 of 50,913
     - 37, 65, 13
   * - Clock nets made by the repair
     - 0
     - 0

The repair held 22,643 partition nets and 25,862 top nets as they were
routed. On P14 every changed fill cell lies within 51 um of a cell that the
repair added (measured here with a scratch script on the two databases, not
committed); the top's fill was not measured so.

Stage margins
-------------

``scripts/stage_margins.py``: 12 stage and mode comparisons, no miss. Every
endpoint that met the global-route margin (0.70 ns) also met setup once
routed, at both levels and in both modes.

Base digests
------------

``scripts/base_digest.py`` on the final DEFs gives
``ec1f2dace392c2fb05a2052de365a24bd4583417514991ef4c09bdd55c696093`` for
the partition (73,898 components) and
``b662a73e14a2c1e56eb11c7fdc07ee3ad4ddeec219e471c0ea69b589fb7233f3`` for the
top (151,385 components). A rebuild of 7f97213 that gives other digests is
not this release's base.

Open in this run
----------------

- ``rc_fit``: the placement estimate of wire capacitance is within 10% of
  extraction on 51.8% of 1,984 partition nets longer than 200 um, against
  90%. This is the open row in ``signoff/pending``.
- The repair places the fill again after removing it; the result differs
  from the routed database's fill only near the new cells (above), but a
  metal-only change of function should not touch the fill at all.

The release bars
----------------

Both ``--release`` runs were made with ``signoff run ... --release --out
build/signoff/LEVEL.release`` in the same clone, the partition's while the
top was still being built, the top's after the whole run ended. The top's
DRC took 880 s in its ``--release`` run against 6,509 s in the whole run;
the cause of the difference was not looked into. Both pass:
nothing of sign-off's own is open. ``rc_fit`` is a project row, not a
sign-off check, so the release bars do not judge it; it stays open.
