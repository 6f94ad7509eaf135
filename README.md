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
commit ae4beeb from a clean checkout at eight threads (runs P10 and T12).
Both levels are signed off: the partition's and the top's sign-off runs end
SIGNOFF PASS, and so do their `--release` runs. Two of the project's own
targets stay open, the skew's shares at the slow corner and the pre-route
capacitance correlation (see Status).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates, scan flops,
clock gates and 0.25 ns of uncertainty, and hold at every corner. The RTL is
frozen from commit a2e20cd, and the die with it. Every figure is from runs P10
and T12 of commit ae4beeb unless a row names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 133.6 MHz (7.485 ns) | setup +1.016 ns, met in both modes at every corner | sign-off, P10 |
| Core clock, top | 133.6 MHz (7.485 ns) | setup +0.083 ns, met in both modes at every corner; +0.085 ns in flat timing | sign-off and `scripts/flat_timing.py`, T12 |
| Ring clock | 20 MHz, 1.0 ns setup uncertainty | met in sign-off | sign-off, T12 |
| Scan shift | 20 MHz | setup +3.803 ns (partition) and +2.569 ns (top) at the slow corner; every chain shifts | sign-off and `scripts/scan_shift.py`, P10 and T12 |
| Hold | no negative slack, 50 ps uncertainty | partition +0.034 ns, top +0.125 ns, at the fast corner; +0.034 ns in flat timing | sign-off and `scripts/flat_timing.py` |
| Port budgets | input 3.3 ns, output 3.8 ns, ring ports 22 ns | in both modes' constraints; sign-off's sdc and constrained checks pass | sign-off, P10 and T12 |
| Modes | functional and scan shift, full scan, clock gating | every one of 23,585 flops on one of nine chains; clock gates with a test enable | `scripts/scan_shift.py`, T12 |
| Throughput | one event per 60 cycles | 60 cycles (`bench_event_cycles`) | bench workload, sign-off of T12 |
| Latency, first input word to first output word | 170 cycles | 162 cycles (`bench_latency_cycles`) | bench workload, sign-off of T12 |
| Placed cells, SRAMs | about 76,000, 16 SRAMs | 71,092 at synthesis (13,978 a partition, 15,180 the top's own), 118,554 placed and routed (22,940 a partition, 26,794 the top's own); 16 SRAMs | sign-off, P10 and T12 |
| Partition utilisation | 52% | 52.19% at the floorplan, 60.04% routed | `scripts/partition_area.py`, sign-off of P10 |
| Channels between partitions | 30 um at most | 30.00 um | `scripts/partition_area.py`, T12 |
| Die | 1,280 um high, 5:1, fixed at RTL freeze | 6,413.36 by 1,280 um (8,209,101 um2), the locked goal | sign-off's goals, T12 |
| Skew, flat over both levels | 0.6 ns (0.3 partition, 0.3 top) | 0.541 ns slow, 0.218 ns fast; shares at the slow corner 0.303 ns inside a partition and 0.434 ns between the top's branches (open) | `scripts/clock_skew.py`, T12 with P10 |
| Insertion delay, flat | 5.1 ns | 4.221 ns slow, 1.807 ns fast | `scripts/clock_skew.py`, T12 with P10 |
| Static IR drop | 2.5% per rail, 1.5% partition, 1.0% top | partition 0.111% (1.34 mV), top 0.203% (2.43 mV) | sign-off, P10 and T12 |
| Max transition | 1.5 ns data, 0.6 ns clock; 150 ps clock at the typical corner in sign-off | met; clock slew 109.4 ps (partition) and 98.0 ps (top) at the typical corner | sign-off, P10 and T12 |
| DRC and LVS | no marker | 0 markers, LVS passes, at both levels | sign-off, P10 and T12 |
| Stage margins | every endpoint that meets a stage's written setup margin meets setup once routed | no miss at placement (2.45 ns), clock tree (0.55 ns) or global route (0.7 ns), both modes, both levels | `scripts/stage_margins.py`, P10 and T12 |
| Pre-route against extracted capacitance | within 10% on 90% of nets over 200 um | 52.5% at placement on P10 (open); 64.0% at global route with a density model on P7, 48.9% on the held-out top T7 | `scripts/rc_fit.py` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (100%) at the top | sign-off, T12 |
| Coverage | 90% lines and branches | 99.04% lines, 97.97% branches | sign-off, T12 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's directed checks, `signoff run` with
`--only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the partition, the top node's unit bench and
its test (`make test-units`), the partition's flow through placement with its
constraint, macro, supply and floorplan checks, the flow checks' own tests,
and `signoff run --early` on both levels. On a clean clone with an empty home
it took 7.4 minutes at four threads (commit ae4beeb).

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

Figures and verdicts below come from commit ae4beeb and runs P10 and T12.
Both levels are signed off, and two of the project's own targets are open.

Closed:
- Specification, interface specification, integration guide and design
  review table, with every review case covered by a named run. Reference
  model and ten generated cases, twelve testbench runs passing on the RTL of
  both levels, the top node's unit bench, coverage and mutants in CI.
- RTL freeze at a2e20cd (see the specification, Budgets, RTL freeze), with
  the die fixed at 6,413.36 by 1,280 um, 8,209,101 um2, the locked goal at
  both levels.
- One whole `make signoff` from a clean checkout (runs P10 and T12): every
  level from RTL to GDS, both levels' sign-off with their figures recorded in
  `runs/signoff.csv`, the hand-off views and the project's checks. The
  partition ends SIGNOFF PASS (29 checks) and the top SIGNOFF PASS (30
  checks), and both end SIGNOFF PASS with `--release` (the partition's on
  P9, whose final DEF P10 repeats byte for byte). The whole run took 150
  minutes and ended with make's error status for the two open checks below;
  it wrote the hand-off views of both levels.
- The top's clock is built as the specification's Clock distribution section
  gives it: a trunk of placed buffers with double width and spacing, a root
  for each region at its branch's end, clock gates cloned by region, and
  delay chains balanced at the roots only, on global routes redone after each
  change. Over both levels the flat skew is 0.541 ns at the slow corner and
  the insertion delay 4.221 ns, against 1.024 ns and 5.388 ns in run T7.
- Hold no longer collapses after routing: the top went from +0.149 ns at
  global route to +0.122 ns at sign-off's extraction, where T7 went from
  +0.148 ns to -0.152 ns.
- The routed top's last violations are repaired by a scripted stage
  (`flow/eco.tcl`): clock pins over the slew limit get a buffer beside their
  register, then setup and hold are repaired at sign-off's extraction.
- Setup and hold pass in sign-off at every corner and in both modes at both
  levels, and flat timing across the hierarchy passes in both modes at the
  slow and fast corners.
- The stage margins for placement, clock tree and global route are derived
  from every endpoint's slack in the specification (Budgets, Stage margins),
  and `make stage-margins` passes on the final run at both levels.
- Scan shift, the four-state check and the partition area and channels pass
  on the final run, and each of the project's checks has a test that feeds it
  broken inputs (`make test-checks`).

Open, the first two with their figures in `signoff/pending`:
- The specification's shares of the skew miss at the slow corner, though the
  0.6 ns total is met: 0.303 ns inside each partition against 0.3 ns, and
  0.434 ns between the top's branches against 0.3 ns (`clock_skew`). The
  top's registers spread 0.350 ns and sit 0.27 ns after the partitions'
  registers. The partition's slow view counts the SDC's driving cell on
  `core_clk` (2.072 ns of insertion against 1.87 ns in context), because
  `flow/views.tcl` sets only an input transition, and the trunk reaches the
  partitions' pins 0.38 ns sooner on routed wires than at global route, where
  the top is balanced. Clearing the driving cell in the views, as
  `flow/handoff.tcl` does, is the next step; it was found during the final
  run and changes every top stage. The partition's latest registers stand in
  the channels between its banks. Balancing the partition's branches on
  routed wires was tried and not kept (run record, the clock as roots).
- The pre-route capacitance estimate is within 10% of extraction on 52.5%
  of the long nets against 90% (`rc_fit`). Four estimates were tried: a
  median scale, a least-squares Steiner figure, the global-route estimate
  and a model whose coupling scales with the global route's track use (64.0%
  on the partition, 48.9% on the held-out top). Coupling is about half of a
  long net's capacitance and depends on the neighbouring tracks.
- The routed repair routes every signal net again whenever it changes
  anything. Routing only the changed nets and those on the off-grid pins of
  the banks, partitions and ports clears DRT-1010, but the router then left
  3,092 ripped-up nets broken (DRT-0206, run T8).
- The banks are clocked 0.37 to 0.54 ns ahead of the registers, not 0.6 ns:
  each hangs on the free-running net nearest its target at the placement
  estimate, and the routed passes do not include them. Their paths meet
  timing in sign-off.
- The partition's timing views and the hand-off's partition models carry
  the driving cell's effect on `core_clk` (see the first item).
- Two mutants survive: `new_valid` of a sort chain and `lnk_valid` of a
  receiver without their reset. Each reloads from reset registers in the
  clock edges that the reset synchronisers guarantee, so no test within the
  specification can show them.
- The top node's unit bench has one listed miss (`tests/unit_misses`): a
  boundary write in the cycle after an apply request is passed on unrefused,
  because the pending flag rises only in the third cycle after the node takes
  the request. The chain carries one access at a time, so no access on the
  chip can follow that closely, and the `ring` run checks the specified
  outcome at the specified ring clock.
- The final run's clone was brought forward three times while it ran, each
  time before the changed file was read (run record, the clock as roots).
- No locked limit was found to misstate the requirements.
