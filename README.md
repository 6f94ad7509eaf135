# Arjuno-RDS

Arjuno-RDS is the regional distributor and sorter of the collider trigger
ASIC. It takes the objects of one event from 12 layer-1 links, assigns them to
16 detector regions, keeps the 12 objects of highest pT in each region and
sends the 192 survivors on two 66-bit output links in a fixed geometric order,
one event every 60 cycles of a 133.6 MHz core clock. It is built in IHP SG13G2
as two levels: `rds_top` with four copies of the hardened partition
`rds_part`, and 16 two-port SRAMs.

![Routed top level](runs/pictures/rds_top_routed.png)

The picture is the routed top of run T16, which is release 1.3's top as
well, with the four
partitions as blocks, the receivers in the north band and the reorder banks
in the south band. The clock's trunk, roots and chains as the clock-tree
stage built them are in `runs/pictures/rds_top_clock.png`, and release
1.3's rerouted nets over the partition in `runs/pictures/rds_part_eco.png`.

**Release 1.3** (commit b4adf4f, runs P15 and T17) is the signed-off
layout. It gives each partition's overflow counters read-and-clear aliases,
built in the metal and via layers of release 1.2's partition: 26 spares
reconnected, no cell added, removed, moved or resized, the fill and every
layer below Metal1 unchanged, 81 nets rerouted. The top's own layout is
release 1.2's. Its whole run from a clean clone gives SIGNOFF PASS on both
levels with the lock check run, and both levels' `signoff run --release` pass (see Releases, Status and
`runs/release_1_3.rst`). The figures below are release 1.3's unless a row
names another run; where the patch changes nothing they equal release
1.2's.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates, scan flops,
clock gates and 0.25 ns of uncertainty, and hold at every corner. The RTL is
frozen from commit a2e20cd, and the die with it, with one change since for a
failing test; release 1.3's change is a patch on copies (`eco/`). Every
figure is from runs P15 and T17 of commit b4adf4f (release 1.3) unless a row
names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 133.6 MHz (7.485 ns) | setup +0.744 ns (+1.010 ns in release 1.2), met in both modes at every corner | sign-off, P15 |
| Core clock, top | 133.6 MHz (7.485 ns) | setup +0.350 ns, met in both modes at every corner; +0.363 ns in flat timing | sign-off and `scripts/flat_timing.py`, T17 with P15 |
| Ring clock | 20 MHz, 1.0 ns setup uncertainty | met in sign-off | sign-off, T16 |
| Scan shift | 20 MHz | setup +3.805 ns (partition) and +2.514 ns (top) at the slow corner; every chain shifts | sign-off and `scripts/scan_shift.py`, P12 and T14 |
| Hold | no negative slack, 50 ps uncertainty | partition +0.051 ns, top +0.092 ns, at the fast corner; +0.051 ns in flat timing | sign-off and `scripts/flat_timing.py`, P15 and T17 |
| Port budgets | input 3.3 ns, output 3.8 ns, ring ports 22 ns | in both modes' constraints; sign-off's sdc and constrained checks pass | sign-off, P12 and T14 |
| Modes | functional and scan shift, full scan, clock gating | every one of 23,586 flops on one of nine chains; clock gates with a test enable | `scripts/scan_shift.py`, T14 |
| Throughput | one event per 60 cycles | 60 cycles (`bench_event_cycles`) | bench workload, sign-off of T14 |
| Latency, first input word to first output word | 170 cycles | 162 cycles (`bench_latency_cycles`) | bench workload, sign-off of T14 |
| Placed cells, SRAMs | about 76,000, 16 SRAMs | 71,095 at synthesis (13,978 a partition, 15,183 the top's own), 118,070 placed and routed (22,995 a partition, 26,090 the top's own); 16 SRAMs | sign-off, P12 and T14 |
| Partition utilisation | 52% | 52.19% at the floorplan, 60.14% routed | `scripts/partition_area.py`, sign-off of P12 |
| Channels between partitions | 30 um at most | 30.00 um | `scripts/partition_area.py`, T14 |
| Die | 1,280 um high, 5:1, fixed at RTL freeze | 6,413.36 by 1,280 um (8,209,101 um2), the locked goal | sign-off's goals, T14 |
| Skew, flat over both levels | 0.6 ns (0.3 partition, 0.3 top) | 0.317 ns slow; 0.241 ns inside a partition; 0.287 ns between the top's branches at the slow corner | `scripts/clock_skew.py`, T17 with P15 |
| Insertion delay, flat | 5.1 ns | 3.781 ns slow | `scripts/clock_skew.py`, T17 with P15 |
| Static IR drop | 2.5% per rail, 1.5% partition, 1.0% top | partition 0.111% (1.33 mV), top 0.177% (2.13 mV) | sign-off, P15 and T17 |
| Max transition | 1.5 ns data, 0.6 ns clock; 150 ps clock at the typical corner in sign-off | met; clock slew 81.6 ps (partition) and 102.9 ps (top) at the typical corner | sign-off, P12 and T14 |
| DRC and LVS | no marker | 0 markers, LVS passes, at both levels | sign-off, P15 and T17 |
| Stage margins | every endpoint that meets a stage's written setup margin meets setup once routed | no miss at placement (2.45 ns), clock tree (0.55 ns) or global route (0.7 ns), both modes, both levels | `scripts/stage_margins.py`, P14 and T16 |
| Pre-route against extracted capacitance | within 10% on 90% of nets over 200 um | 51.8% at placement on P14 (open); 61.6% at global route with a density model on P12, 47.9% on the held-out top T14 | `scripts/rc_fit.py` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (100%) at the top; 29 of 30, 19 of 20 in the partition's draw | sign-off, T17 and P15 |
| Coverage | 90% lines and branches | 99.05% lines, 97.97% branches | sign-off, T17 |
| Metal-only change (release 1.3) | no cell added, removed, resized or moved; fill and base layers unchanged | 0, 0, 0, 0; fill and base layers unchanged; 81 nets rerouted (goal 81) on Metal1 to Metal5 | sign-off's frozen check and `scripts/repair_reach.py`, P15 |

## Releases

| Release | Commit | Runs | What changed | Verdict |
|---|---|---|---|---|
| 1.0 | ae4beeb | P10, T12 | First layout of both levels signed off: the top's clock as roots balanced on routed wires, the slow clock pins buffered after the incremental global route | SIGNOFF PASS on both levels; the branch share of the skew (0.434 ns) and the capacitance correlation open |
| 1.1 | 607bf2b | P12, T14 | The top node refuses a boundary write in the cycle after an apply request (an RTL change for a failing unit-bench case), the partition's views written without the driving cell, the top's roots balanced again on the extracted wires | SIGNOFF PASS on both levels, with the lock check not applicable in that clone; branch share 0.350 ns and the capacitance correlation open; no `--release` run |
| 1.3 | b4adf4f | P15, T17 on T16's base | Read-and-clear aliases OVERFLOW_CLR_j_r of the partition's overflow counters, as a metal-only change on the 1.2 partition: 26 spares reconnected by 112 pin moves, 77 nets changed and 81 rerouted; masks Metal1 to Metal5 and Via1 to Via4 of the partition, the top's own layout unchanged | SIGNOFF PASS on both levels in the whole run from a clean clone (107 minutes at eight threads), with the lock check run; both levels' `signoff run --release` pass; the partition's spare reach after the change and the capacitance correlation open |
| 1.2 | 7f97213 | P14, T16 | Spare cell islands in both levels, a routed repair that reroutes only the nets it changes, the hand-off SDC with the clock reference as numbers, buffers at both clock pins, the top's tree nets clustered before the tree builder, the top node on one root, the top's banks trimmed to 0.6 ns | SIGNOFF PASS on both levels in the whole run from a clean clone (202 minutes at eight threads), with the lock check run; `--release` SIGNOFF PASS on both levels; the capacitance correlation open |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's directed checks, `signoff run` with
`--only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the partition, the top node's unit bench and
its test (`make test-units`), then the same for release 1.3 on the patched
copies (`make verify-eco`: the patched model's checks, both levels' release
1.3 configurations, and `make test-eco-on-base`, which passes only if the
`overflow_clear` run fails on release 1.2's RTL), the partition's flow
through placement with its constraint, macro, supply and floorplan checks,
the flow checks' own tests, and `signoff run --early` on both levels. On a
clean clone with an empty home it took 8.0 minutes at four threads at
commit 7118546 (10.4 minutes at 8c67b71).

`make rds_part` and `make rds_top` carry each level to GDS, each through a
last clock, setup and hold repair on its routed database (`flow/eco.tcl`)
that routes only the nets it changes. They build release 1.2, the frozen
base, exactly. Release 1.3 is a metal-only change on that base, kept in
`eco/` (`eco/eco.mk`): patches to copies of the RTL, testbench and model
(`make eco-sources`, into `build/eco/src`), the partition's logical patch
`eco/rds_part.eco`, and the stage `flow/metal_eco.tcl` that applies it to
the base after checking the base's digest. `make signoff` builds the base of
both levels and release 1.3, runs `signoff` with `--record` on the patched
partition (`signoff/rds_part_eco.toml`) while the top's base is built and
then on the top with the patched partition inside
(`signoff/rds_top_eco.toml`), writes release 1.3's hand-off views
(`make handoff`) and runs the project's own checks on its netlists
(`make eco-checks`). `make release` then runs `signoff run --release` on both
release 1.3 configurations side by side. The base's own sign-off and release
bars are `make signoff-base` and `make release-base`, whose verdicts stand
in release 1.2's record. `make test-checks` feeds each of those checks broken copies
of real inputs and expects it to fail. Stages rerun when their inputs' content
changes; `THREADS` (default 8) sets OpenROAD's threads, and a run repeats
exactly only at the same count.

Tools that the project needs: the `signoff` command (the project's sign-off,
on the machine's PATH), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make,
and the `ihp-sg13g2` kit in `$PDK_ROOT`. `python3 model/gen_cases.py`
regenerates the test cases from the reference model.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, design review table, integration guide |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench (twelve runs), the top node's unit bench, scan-shift and four-state benches |
| `model/` | Reference model, case generator and the model's own checks |
| `tests/` | Test cases generated by the model (`cases/`), and the unit benches' listed misses |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Technology set-up, synthesis, floorplan, power grid, placement, scan, clock tree, routing, hold repair, views and pictures |
| `scripts/` | The project's own checks and their tests |
| `signoff/` | Sign-off configuration of each level and of release 1.3's levels, with the locked limits, and the pending list |
| `eco/` | Release 1.3: patches to the RTL, testbench and model, the partition's logical patch, design files and make rules |
| `runs/` | The table of runs, one record for each run that decided something, pictures, recorded sign-off figures |

## Hand-off

What chip integration needs to place, connect and time `rds_top` is in the
integration guide. What goes with it:

- The set-up scripts in `flow/`: the kit's views by corner (`flow/kit.tcl`),
  the flow's procedures (`flow/lib.tcl`), the routing tracks
  (`flow/tracks.tcl`) and each level's settings
  (`flow/rds_part/settings.tcl`, `flow/rds_top/settings.tcl`).
- The cell lists, built by `flow/kit_cells.py` (`make kit`) from the
  installed kit's slow Liberty into `build/flow/kit/`. It writes `cells.tcl`,
  which every stage sources, with the lists `kit_approved`, `kit_dont_use`,
  `kit_hold` (the delay cells, freed only for hold repair), `kit_clock` (the
  clock gates and the buffers and inverters of drive 4 and up),
  `kit_clock_buffers` and `kit_clock_inverters`, and one text file a list.
  The script fails when a cell that its rules expect is not where they put
  it.
- The layer ranges, which no script builds: each level's settings set its
  signal layers (Metal2 to Metal5 in the partition, Metal2 to TopMetal1 at
  the top), its grid layers and its pin layers.
- The wire RC table `flow/layer_rc.tcl`, generated by `scripts/rc_fit.py`
  from the routed partition's extraction (`make rc-fit`; `make rc-check`
  judges the committed table).
- The stage margins, derived in the specification (Budgets, Stage margins).
  The written margins are in `flow/stage_margins.toml`, which
  `make stage-margins` reads, and the flow's repair margins are set in each
  level's settings.
- The views of release 1.3 that `make handoff` writes into
  `build/handoff/LEVEL` for both levels, none of them committed.
  `make signoff` runs it after sign-off.

| View | Files | Made from |
|---|---|---|
| Layout | `LEVEL.gds` | copy of `build/eco/LEVEL/final.gds` (the top's own layout is the base's, with the patched partition inside) |
| Abstract | `LEVEL.lef` | partition: copy of release 1.3's views in `build/eco/rds_part`, which the top is signed off with; top: `flow/handoff.tcl` |
| Timing models | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | as the abstract, one corner an OpenROAD session |
| Netlist | `LEVEL.v` | copy of `build/eco/rds_part/final.v` and of the top's base `build/rds_top/final.v` |
| Parasitics | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | the same folders' `final.spef` with capacitance times 1.12, 1.0 and 0.88 (`flow/scale_spef.py`) |
| Constraints | `LEVEL_MODE_CORNER.sdc` (`func` and `shift` at `slow`, `typ` and `fast`) | `constraints/` with the port budgets' clock reference as numbers, one mode and corner an OpenROAD session (`flow/handoff_sdc.tcl`) |
| Insertion delay | `rds_top_slow.clock`, `_typ.clock`, `_fast.clock` | `flow/handoff.tcl` |

The SPEF files scale the final extraction instead of copying sign-off's, so
that the target needs no sign-off run. On run T7 the final extraction matched
sign-off's typical-corner SPEF apart from its date line, and sign-off's slow
and fast files carry the same extraction with a capacitance unit of 1.12 and
0.88 pF. The models of both levels are written one corner a session, with the
SDC's driving cell removed from the clock ports. The partition's models
measure `core_clk` with the trunk's 0.08 ns slew at the pin (1.860 ns mean
insertion at the slow corner, run P12). `make handoff` wrote both levels'
views at the end of the release run.

The SDC in `constraints/` counts the port budgets from the register nearest
the mean clock arrival, which `at_mean_arrival` of the sign-off command's
installed Tcl finds in each timing session. Chip integration has no such
Tcl, so the hand-off SDC gives that register's arrival as numbers in the
port delays, one file for each mode and corner (integration guide, Port
budgets). `make handoff-timing` (`scripts/handoff_timing.py`) times each
level from the hand-off netlist, SPEF and SDC in a fresh `sta` session for
every mode and corner, the top with the partition's models, and fails where
the worst setup or hold, or any endpoint's slack, differs from sign-off's by
more than 5 ps. On the views of runs P12 and T14 the largest difference was
0.2 ps.

## Status

Figures and verdicts of release 1.3 come from commit b4adf4f and its whole
run from a clean clone, runs P15 and T17 (`runs/release_1_3.rst`): SIGNOFF
PASS on both levels with the lock check run, and `signoff run --release`
SIGNOFF PASS on both levels. Its development runs E1 to E4 are in
`runs/eco_1_3_development.rst`.

Release 1.3, closed:
- The read-and-clear aliases OVERFLOW_CLR_j_r are specified in the
  interface specification (register table with a Release column, and the
  requests that meet an alias), in the reference model and in the bench's
  `overflow_clear` run, which clears all 48 aliases mid-traffic and saw an
  increment in the cycle before, in and after the clear (24, 30 and 25
  times). It fails on release 1.2's RTL (status ADDRESS), which
  `make test-eco-on-base` checks in CI, and passes on the patched RTL and in
  gatesim on the partition's synthesised and ECO netlists and on the top's
  netlists, where the partitions are simulated as their patched RTL.
- The patch is metal-only: sign-off's frozen check passes at both levels
  with the 1.2 base as its start (placement, base layers, clock tree, pins
  and outline unchanged; TopVia1 and above unchanged in the partition, every
  layer of the top's own layout unchanged), cells added, removed, resized and
  moved are 0, the fill is unchanged and the partition's base digest equals
  1.2's. Equivalence proves the ECO netlist against the resynthesised
  patched RTL. The changed masks are Metal1 (Via1 enclosures only) to Metal5
  and Via1 to Via4 of the partition. 81 nets are rerouted, the patch's 77
  and 4 neighbours; no antenna diode or delay cell was needed. The worst new
  path has +0.744 ns of setup at the slow corner and +0.169 ns of hold at the
  fast one.
- Flat timing, flat skew, scan shift, the four-state check, partition area,
  the top's spare report and the hand-off timing pass on release 1.3's
  netlists (`make eco-checks`); `make handoff` writes release 1.3's views.
- The top's DRC time: the whole run runs the kit's extra rules (six flat,
  single-threaded KLayout sessions, 3,636 s in all) and `--release` leaves
  them out for a design of over 10,000 cells (588 s), on the same GDS with
  the same table decks. Release 1.2's two logs were not kept.

Release 1.3, open:
- The partition's spare reach after the change (`spare_report`, in
  `signoff/pending`): islands 0, 1 and 3 gave their gates, so the west edge
  lies 831 to 939 um from the nearest free gate of seven types, against the
  500 um of the base. `make signoff` ends with make's error status from this
  check alone.
- Bit 13's load-data gate in island 1 stands 499.6 um from the register it
  reads and 505.6 um from the farthest cell it drives, 1% beyond the islands'
  500 um reach; its path meets timing.
- The partition's own mutant draw, now with all twelve runs, leaves
  `rds_mapper.sv:116` (`frame_slot == 2` stuck at 1 in a commit enable) alive
  besides `new_valid`. Its bar passes (29 of 30, 19 of 20). The mutant writes
  a verdict's counts into all four slots of link 0's committed counts, but the
  scheduler reads only the slot just written, from the cycle after its commit
  and before the next verdict 60 cycles later. A simulation of the twelve runs
  with a correct copy of the counts beside the mutant's saw no read differ,
  and a SymbiYosys proof on `rds_event_timer` showed verdicts at least 60
  cycles apart with each read following its own slot's commit. Both were
  made outside the repository and are not committed. No bench change can
  catch it, so it stays a survivor.
- Sign-off's cell count reads a cell with no connection in the base as absent,
  so connecting an island's `tiehi` counted as an added cell in run E2. The
  patch takes its constants from the base's tie-high nets beside the
  islands instead; the islands' `tiehi` cells stay free.

Figures and verdicts of release 1.2 come from commit 7f97213 and its whole
run from a clean clone, runs P14 and T16 (`runs/release_1_2.rst`): SIGNOFF
PASS on both levels with the lock check run, and `signoff run --release`
SIGNOFF PASS on both levels. In that run the routed repair added 43 cells
and rerouted 78 nets in the partition, and added 37 cells, resized 3 and
rerouted 93 nets at the top, with no clock net made, on Metal2 to Metal5
and Via1 to Via4 (and TopMetal1 and TopVia1 on one top net); every other
net kept its wires. The stage margins held (12 comparisons, no miss), both
spare reports pass, the top's branch share is 0.287 ns and the hand-off
timing matches sign-off within 0.3 ps. The base digests are in the run
record. Earlier development runs of these changes (P13, P13b, P13c and T15)
are in `runs/spares_and_repair.rst`.

Release 1.2, closed (figures of the development runs P13 and T15 where so named):
- Spare cells (specification, Spare cells): 8 islands in the partition and
  11 at the top, 136 and 187 spares with 32 and 44 tie-offs, 0.14% of the
  partition's core. `make spare-report` passes on P13 and T15: every logic
  cell lies within 478 um (partition, limit 500 um) and 869 um (top, limit
  1,000 um) of a free spare of each type. Sign-off's structure, equivalence,
  rtl, grid, IR and LVS checks and the project's scan, shift and four-state
  checks pass with the spares in.
- The routed repair routes only the nets it changes (specification, Routed
  repair). On P12's and T14's routed databases it rerouted 35 and 311 nets
  where the old stage rerouted 8,157 and about 8,300, with the same repairs.
  On T15 it changed 82 nets and held 25,862, and made no clock net.
  `make repair-reach` counts 92 nets with changed wiring on T15 (78 on P13),
  on Metal2 to Metal5 and Via1 to Via4 and one net on TopMetal1, and every
  other net kept exactly; the fill is still placed anew.
  Sign-off's frozen check against the detailed route's database passes at
  both levels. The stage margins check passes on P13 and T15 (12
  comparisons, no miss).
- The hand-off SDC gives the port budgets' clock reference as numbers, one
  file for each mode and corner, and `make handoff-timing` compares a fresh
  `sta` session with sign-off's figures.
- The top's clock: a buffer beside each clock pin (`core_clk` now presents
  one buffer's input), every tree net clustered into leaves before the tree
  builder, the top node on the root of south_0, and the banks trimmed to
  0.6 ns ahead of the target. In the flat check of T15 with P13 the share
  between the top's branches is 0.287 ns at the slow corner, within 0.3 ns,
  the skew 0.317 ns and the insertion delay 3.781 ns, and the top's banks
  stand 0.53 to 0.56 ns ahead of the top registers' mean.
- Every stage key holds the thread count and the tool versions, and
  `scripts/base_digest.py` gives each level's base digest for the next
  metal-only change.

Release 1.1, closed:
- Specification, interface specification, integration guide and design
  review table, with every review case covered by a named run. Reference
  model and ten generated cases, twelve testbench runs passing on the RTL of
  both levels, the top node's unit bench, coverage and mutants in CI.
- RTL freeze at a2e20cd (see the specification, Budgets, RTL freeze), with
  the die fixed at 6,413.36 by 1,280 um, 8,209,101 um2, the locked goal at
  both levels. One change followed for a failing test: the top node holds an
  apply as pending from the cycle after its request, so a boundary write in
  the next cycle is refused as the Configuration ring section requires. The
  unit bench's case passes and has no listed miss.
- One whole `make signoff` from a clean checkout (runs P12 and T14): every
  level from RTL to GDS, both levels' sign-off with their figures recorded in
  `runs/signoff.csv`, the hand-off views and the project's checks. The
  partition ends `SIGNOFF PASS rds_part: 28 passed` and the top
  `SIGNOFF PASS rds_top: 29 passed`. The lock check reads not applicable in
  that run, because its clone had no locked limits beside it; the files in
  `signoff/` were compared with the locked ones byte for byte before the
  run, and `signoff run --only lock` passes on both levels at 607bf2b's
  limits. The run took 297 minutes, 161 minutes of it
  in the top's DRC, and ended with make's error status for the two open
  checks below.
- The top's clock is built as the specification's Clock distribution section
  gives it: a trunk of placed buffers with double width and spacing, a root
  for each region at its branch's end, clock gates cloned by location, and
  delay chains balanced at the roots only, on global routes redone after each
  change and again on the extracted wires in the routed repair. Over both
  levels the flat skew is 0.350 ns at the slow corner and the insertion delay
  4.161 ns, against 1.024 ns and 5.388 ns in run T7, and each partition's own
  skew is 0.241 ns, within its 0.3 ns share.
- The partition's timing views are written one corner a session, without the
  SDC's driving cell on `core_clk` and with the trunk's 0.08 ns slew at the
  pin, so the top balances to 1.860 ns of partition insertion, against
  2.072 ns with the driving cell in run P10.
- The routed repair (`flow/eco.tcl`) is small: on T14 it trimmed 122 groups
  by one buffer to follow the extracted trunk, buffered one clock net for
  slew, and repaired setup by one resize and one pin swap and hold by one
  buffer.
- Setup and hold pass in sign-off at every corner and in both modes at both
  levels, and flat timing across the hierarchy passes in both modes at the
  slow and fast corners.
- Scan shift, the four-state check and the partition area and channels pass
  on the final run, and each of the project's checks has a test that feeds it
  broken inputs (`make test-checks`). One case of the shift check's test
  fails on P12's netlist as on P13's; it is listed under Open.
- The stage margins for placement, clock tree and global route are derived
  from every endpoint's slack in the specification (Budgets, Stage margins),
  and `make stage-margins` passes on the final run at both levels.

Open:
- The pre-route capacitance estimate is within 10% of extraction on 51.8%
  of the long nets against 90% (run P14; 52.0% on P12) (`rc_fit`, in `signoff/pending`). Four
  estimates were tried: a median scale, a least-squares Steiner figure, the
  global-route estimate and a model whose coupling scales with the global
  route's track use (61.6% on P12's partition, 47.9% on the held-out top
  T14). Coupling is about half of a long net's capacitance and depends on
  the neighbouring tracks. The clock net that the routed repair made in T14
  (`clk_eco_0`), which the check counted, is gone: T15's repair made none.
- The routed repair still takes out all fill and places it again. In run
  P14 the new fill differs from the routed database's at 88 added, 198
  removed and 21 resized fill cells of 50,913, all within 51 um of a new
  cell, and at the top at 37, 65 and 13; no held net's wire changes. Release 1.3's metal-only stage (`flow/metal_eco.tcl`) keeps the fill
  exactly. A pin without access (DRT-1231) is still not handled in either
  stage; it occurred in neither.
- The test of the shift check has one failing case (`stuck_enable`, listed
  in `tests/check_misses` with its cause): the register it holds in capture
  loads the same bit in capture as in shift, so the damage cannot show.
- Two mutants survive: `new_valid` of a sort chain and `lnk_valid` of a
  receiver without their reset. Each reloads from reset registers in the
  clock edges that the reset synchronisers guarantee, so no test within the
  specification can show them.
- No `signoff run --release` was made of 607bf2b (release 1.1); release 1.2 has both.
- No locked limit was found to misstate the requirements.
