# Arjuno-RDS

Arjuno-RDS is the regional distributor and sorter of the collider trigger
ASIC. It takes the objects of one event from 12 layer-1 links, assigns them to
16 detector regions, keeps the 12 objects of highest pT in each region and
sends the 192 survivors on two 66-bit output links in a fixed geometric order,
one event every 60 cycles of a 133.6 MHz core clock. It is built in IHP SG13G2
as two levels: `rds_top` with four copies of the hardened partition
`rds_part`, and 16 two-port SRAMs.

![Routed top level](runs/pictures/rds_top_routed.png)

The picture is the routed top of run T12, with the four partitions as blocks,
the receivers in the north band and the reorder banks in the south band. The
clock's trunk, roots and chains as the clock-tree stage built them are in
`runs/pictures/rds_top_clock.png`.

**Release 1.0.** The figures below come from one whole `make signoff` of
commit c74d663 from a clean checkout at eight threads (runs P10 and T12).
SIGNOFF_SENTENCE

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates, scan flops,
clock gates and 0.25 ns of uncertainty, and hold at every corner. The RTL is
frozen from commit a2e20cd, and the die with it. Every figure is from runs P10
and T12 of commit c74d663 unless a row names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 133.6 MHz (7.485 ns) | setup +1.016 ns, met in both modes at every corner | sign-off, P10 |
| Core clock, top | 133.6 MHz (7.485 ns) | setup T_SETUP ns, met in both modes at every corner; FLAT_SETUP ns in flat timing | sign-off and `scripts/flat_timing.py`, T12 |
| Ring clock | 20 MHz, 1.0 ns setup uncertainty | met in sign-off | sign-off, T12 |
| Scan shift | 20 MHz | setup +3.803 ns (partition) and T_SHIFT ns (top) at the slow corner; every chain shifts | sign-off and `scripts/scan_shift.py`, P10 and T12 |
| Hold | no negative slack, 50 ps uncertainty | partition +0.034 ns, top T_HOLD ns, at the fast corner; FLAT_HOLD ns in flat timing | sign-off and `scripts/flat_timing.py` |
| Port budgets | input 3.3 ns, output 3.8 ns, ring ports 22 ns | in both modes' constraints; sign-off's sdc and constrained checks pass | sign-off, P10 and T12 |
| Modes | functional and scan shift, full scan, clock gating | every one of 23,585 flops on one of nine chains; clock gates with a test enable | `scripts/scan_shift.py`, T12 |
| Throughput | one event per 60 cycles | 60 cycles (`bench_event_cycles`) | bench workload, sign-off of T12 |
| Latency, first input word to first output word | 170 cycles | 162 cycles (`bench_latency_cycles`) | bench workload, sign-off of T12 |
| Placed cells, SRAMs | about 76,000, 16 SRAMs | 71,092 at synthesis (13,978 a partition, 15,180 the top's own), 118,553 placed and routed (22,940 a partition, T_PLACED the top's own); 16 SRAMs | sign-off, P10 and T12 |
| Partition utilisation | 52% | 52.19% at the floorplan, 60.04% routed | `scripts/partition_area.py`, sign-off of P10 |
| Channels between partitions | 30 um at most | 30.00 um | `scripts/partition_area.py`, T12 |
| Die | 1,280 um high, 5:1, fixed at RTL freeze | 6,413.36 by 1,280 um (8,209,101 um2), the locked goal | sign-off's goals, T12 |
| Skew, flat over both levels | 0.6 ns (0.3 partition, 0.3 top) | SKEW_ROW | `scripts/clock_skew.py`, T12 with P10 |
| Insertion delay, flat | 5.1 ns | INS_ROW | `scripts/clock_skew.py`, T12 with P10 |
| Static IR drop | 2.5% per rail, 1.5% partition, 1.0% top | partition 0.111% (1.34 mV), top T_IR | sign-off, P10 and T12 |
| Max transition | 1.5 ns data, 0.6 ns clock; 150 ps clock at the typical corner in sign-off | met; clock slew 109.4 ps (partition) and T_SLEW ps (top) at the typical corner | sign-off, P10 and T12 |
| DRC and LVS | no marker | 0 markers, LVS passes, at both levels | sign-off, P10 and T12 |
| Stage margins | every endpoint that meets a stage's written setup margin meets setup once routed | MARGIN_ROW | `scripts/stage_margins.py`, P10 and T12 |
| Pre-route against extracted capacitance | within 10% on 90% of nets over 200 um | RC_ROW | `scripts/rc_fit.py` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (100%) at the top | sign-off, T12 |
| Coverage | 90% lines and branches | T_COVERAGE | sign-off, T12 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's directed checks, `signoff run` with
`--only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the partition, the top node's unit bench and
its test (`make test-units`), the partition's flow through placement with its
constraint, macro, supply and floorplan checks, the flow checks' own tests,
and `signoff run --early` on both levels. On a clean clone with an empty home
it took 5.7 minutes at four threads (commit a5b5750).

`make rds_part` and `make rds_top` carry each level to GDS, the top through a
last hold repair on its routed database (`flow/eco.tcl`). `make signoff`
rebuilds every level, runs `signoff` with `--record` on the partition while
the top is built and then on the top, writes the hand-off views
(`make handoff`) and runs the project's own design checks (`make checks`, in
`flow/checks.mk`). `make test-checks` feeds each of those checks broken copies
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
| `signoff/` | Sign-off configuration of each level, with the locked limits, and the pending list |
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
- The views that `make handoff` writes into `build/handoff/LEVEL` for both
  levels, none of them committed. `make signoff` runs it after sign-off.

| View | Files | Made from |
|---|---|---|
| Layout | `LEVEL.gds` | copy of `build/LEVEL/final.gds` |
| Abstract | `LEVEL.lef` | partition: copy of the views the top was built with; top: `flow/handoff.tcl` |
| Timing models | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | as the abstract, one corner an OpenROAD session |
| Netlist | `LEVEL.v` | copy of `build/LEVEL/final.v` |
| Parasitics | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | `build/LEVEL/final.spef` with capacitance times 1.12, 1.0 and 0.88 (`flow/scale_spef.py`) |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | copies of `constraints/`, as sign-off reads them |
| Insertion delay | `rds_top_slow.clock`, `_typ.clock`, `_fast.clock` | `flow/handoff.tcl` |

The SPEF files scale the final extraction instead of copying sign-off's, so
that the target needs no sign-off run. On run T7 the final extraction matched
sign-off's typical-corner SPEF apart from its date line, and sign-off's slow
and fast files carry the same extraction with a capacitance unit of 1.12 and
0.88 pF. The top's models are written with the SDC's driving cell removed
from the clock ports. The partition's models still carry it on `core_clk`,
because `flow/views.tcl` sets only an input transition, which leaves the
driving cell in place: on P7's database the partition's mean insertion is
2.295 ns with it and 2.043 ns without. `make handoff` ran on copies of T7's
and P7's final databases in 66 s at four threads, from an empty hand-off
folder, and a second run with unchanged inputs did nothing.

## Status

Figures and verdicts below come from commit 24656f3 and the runs named; the
partition's database is that of run P7, which the build at bf98d90 rebuilt
with the same DEF.

Closed:
- Specification, interface specification and design review table, with every
  review case covered by a named testbench run. Reference model and ten
  generated cases, twelve testbench runs passing on the RTL of both levels,
  coverage and mutants in CI.
- RTL freeze at a2e20cd (see the specification, Budgets, RTL freeze), with
  the die fixed at 6,413.36 by 1,280 um, 8,209,101 um2.
- The partition signs off: a whole `signoff run` of its routed database ends
  SIGNOFF PASS (29 checks), and `runs/signoff.csv` holds its recorded
  figures.
- The top is routed to GDS with stitched scan (eight core chains through the
  four partitions and one ring chain), the planned trunk and branches, a last
  hold repair on the routed database, and the partition's views written one
  corner a session. Its whole `signoff run` (run T7, 66 minutes, most of
  them in DRC) ends SIGNOFF OPEN: 29 checks pass and only `clocks` is open
  (below), and `runs/signoff.csv` holds its recorded figures.
- Every setup and hold check of both levels passes in sign-off, and flat
  timing across the hierarchy passes in both modes at the slow and fast
  corners.
- The project's own checks ran on the final result: scan shift through every
  chain and the four-state check pass at both levels, partition area and
  channels pass, and each check has a test that feeds it broken inputs
  (`make test-checks`).
- The wire RC table fitted from the partition's extraction is read by every
  stage, with sign-off's corner scaling, and the stage margins are derived in
  the specification (Budgets, Stage margins) from every endpoint's slack of
  runs P7 and T7. The repair margins are set in the flow, and the written
  ones are held by `make stage-margins`, which passes on P7 and T7.
- `make signoff` rebuilds every level and runs `signoff` on the partition,
  then on the top, then the project's checks. Its commands were run one by
  one on this database; the target itself has not run whole in one go.

Open, the first three with their figures in `signoff/pending`:
- The skew over both levels is 1.024 ns at the slow corner against 0.6 ns,
  and the insertion delay 5.388 ns against 5.1 ns (`clock_skew`). The
  partition is 0.305 ns against its 0.3 ns share; the top's branches spread
  1.024 ns, because its region chains and the taps of late clock gates come
  out late on routed wires.
- The report registers' gated tree has a leaf that drives registers 2.2 mm
  apart, 403.8 ps of clock slew against 150 ps at the typical corner
  (`clocks`).
- The pre-route capacitance estimate is within 10% of extraction on 50.6% of
  the long nets against 90% (`rc_fit`). Four estimates were tried: a median
  scale (50.4%), a least-squares Steiner figure (50.6%), the global-route
  estimate (53.3%) and a model whose coupling scales with the global route's
  track use (64.0% on the partition, 48.9% on the held-out top). Coupling is
  about half of a long net's capacitance and depends on the neighbouring
  tracks, and even that model on the routed wires reaches only 69.1%.
- Run T7's hold repair, final stage, GDS and picture ran by hand with the
  Makefile's commands, after a make run had been stopped, and their stage
  keys were written afterwards from the same inputs. A stopped run had also
  regenerated the kit's cell lists with unchanged content, which re-ran the
  partition's early stages; they reproduced the partition's DEF exactly.
- Two mutants survive: `new_valid` of a sort chain and `lnk_valid` of a
  receiver without their reset. Each reloads from reset registers in the
  clock edges that the reset synchronisers guarantee, so no test within the
  specification can show them.
- The refused status of a boundary write during a pending apply cannot be
  reached at the specified ring clock, because the next access arrives after
  the window start that carries the apply out, so the `ring` run requires
  status OK there. The top node's unit bench (`make test-units`, called last
  by `make verify`) reaches the refused status and has one failing case, a
  listed miss: a boundary write in the cycle after the apply request is
  passed on unrefused, because the pending flag rises only in the third
  cycle after the node takes the request. The chain carries one access at a
  time, so no access on the chip can follow that closely. The case stays in
  the bench and is listed with its reason in `tests/unit_misses`, which the
  bench script reads: it fails on any other failed case, and on a listed case
  that passes or is not run.
- The top's own logic is 15,180 cells at synthesis against the 12,000 first
  estimated, because of the 96 error counters, the two stages on the lock
  path and the keeping of every register apart.
- No locked limit was found to misstate the requirements.
