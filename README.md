# Arjuno-RDS

Arjuno-RDS is the regional distributor and sorter of the collider trigger
ASIC. It takes the objects of one event from 12 layer-1 links, assigns them to
16 detector regions, keeps the 12 objects of highest pT in each region and
sends the 192 survivors on two 66-bit output links in a fixed geometric order,
one event every 60 cycles of a 133.6 MHz core clock. It is built in IHP SG13G2
as two levels: `rds_top` with four copies of the hardened partition
`rds_part`, and 16 two-port SRAMs.

![Routed top level](runs/pictures/rds_top_routed.png)

The picture is the routed top (run T7), with the four partitions as blocks,
the receivers in the north band and the reorder banks in the south band.

## Targets and results

Figures come from the runs named, on the commit given. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates, scan flops, clock gates and 0.25 ns
of uncertainty, and hold is met at every corner. The RTL is frozen from
commit a2e20cd, and the die length with it. The design is not signed off:
the partition's whole sign-off run ends SIGNOFF PASS, and the top's ends
SIGNOFF OPEN on one clock-slew item (see Status).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 133.6 MHz (7.485 ns) | setup +0.839 ns in sign-off, met in both modes at every corner | P7, 1e4d7ec |
| Core clock, top | 133.6 MHz (7.485 ns) | setup +0.074 ns in sign-off, met in both modes at every corner; +0.074 ns in flat timing | T7, bf98d90 and 24656f3 |
| Hold, partition | no negative slack | +0.050 ns at the fast corner in sign-off | P7, 1e4d7ec |
| Hold, top | no negative slack | +0.038 ns at the fast corner in sign-off; +0.038 ns in flat timing | T7, bf98d90 and 24656f3 |
| Throughput | one event per 60 cycles | 60 cycles (`bench_event_cycles`) | bench workload, a2e20cd |
| Latency, first input word to first output word | 170 cycles | 162 cycles (`bench_latency_cycles`) | bench workload, a2e20cd |
| Partition cells | 13,978 planned at N = 12 (first estimate 16,000) | 13,978 at synthesis, 20,304 placed, 23,265 routed | P7, 1e4d7ec |
| Top's own cells | 15,180 planned (first estimate 12,000) | 15,180 at synthesis, 21,780 placed, 28,170 routed | T7, bf98d90 and 24656f3 |
| Partition utilisation | 52% | 52.19% at the floorplan, 60.55% routed | `scripts/partition_area.py` on P7 and T7 |
| Channels between partitions | 30 um at most | 30.00 um | `scripts/partition_area.py` on T7 |
| Die | 1,280 um high, 5:1 | 6,413.36 by 1,280 um (8,209,101 um2), fixed at RTL freeze | a2e20cd |
| Skew, flat over both levels | 0.6 ns (0.3 partition, 0.3 top) | 1.024 ns slow, 0.673 ns fast; 0.305 ns inside a partition, 1.024 ns between the top's branches | `scripts/clock_skew.py` on T7 and P7 |
| Insertion delay, flat | 5.1 ns | 5.388 ns slow, 2.572 ns fast | `scripts/clock_skew.py` on T7 and P7 |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.137%, top 0.609% (7.31 mV) | sign-off, P7 and T7 |
| DRC and LVS | no marker | partition 0 markers, LVS passes; top 0 markers, LVS passes | sign-off, P7 and T7 |
| Scan shift through every chain | every chain shifts | passes at both levels | `scripts/scan_shift.py` on T7 and P7 |
| No control output unknown after reset | none | passes at both levels, synthesised and routed | `scripts/four_state.py` on T7 and P7 |
| Stage margins | every endpoint that meets a stage's written setup margin meets setup once routed | no miss at placement (2.45 ns), clock tree (0.55 ns) or global route (0.7 ns), both modes | `scripts/stage_margins.py` on P7 and T7 |
| Pre-route against extracted capacitance | within 10% on 90% of nets over 200 um | 50.6% at placement, 64.0% at global route with a density model (top held out: 48.9%) | `scripts/rc_fit.py` on P7 and T7 |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (100%) | signoff mutants, a2e20cd |
| Coverage | 90% lines and branches | 99.04% lines, 97.97% branches | signoff coverage, a2e20cd |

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
