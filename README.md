# Arjuno-RDS

Arjuno-RDS is the regional distributor and sorter of the collider trigger
ASIC. It takes the objects of one event from 12 layer-1 links, assigns them to
16 detector regions, keeps the 12 objects of highest pT in each region and
sends the 192 survivors on two 66-bit output links in a fixed geometric order,
one event every 60 cycles of a 133.6 MHz core clock. It is built in IHP SG13G2
as two levels: `rds_top` with four copies of the hardened partition
`rds_part`, and 16 two-port SRAMs.

![Routed top level](runs/pictures/rds_top_routed.png)

The picture is the routed top of run T21, release 1.4's top, with the four
partitions as blocks, the receivers in the north band and the reorder banks
in the south band. The clock's trunk, roots and chains as the clock-tree
stage built them are in `runs/pictures/rds_top_clock.png`, and the routed
partition of run P19 in `runs/pictures/rds_part_routed.png`.

**Release 1.4** (commit 213a07c, runs P19 and T21) is the signed-off
layout. Both levels are laid out anew from the RTL, which holds the
read-and-clear overflow aliases and an event timer that notes no header for
60 cycles after each window end, so that a lock soon after a re-lock never
takes the slot of an event that is still being read. The partition's timing
views are written at sign-off's capacitance for each corner, and the top's
clock trim and sign-off read them. Its whole run from a clean clone gives SIGNOFF PASS on both
levels with the lock check run, and both levels' `signoff run --release` pass. Every figure
below is release 1.4's, from commit 213a07c and its whole run, unless a row
names another run.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% derates, scan flops,
clock gates and 0.25 ns of uncertainty, and hold at every corner. The RTL is
frozen from commit a2e20cd, and the die with it. Three changes followed: one
for a failing unit-bench case (release 1.1), release 1.3's read-and-clear
registers, and the timer's hold for a failing directed case (release 1.4). Every figure is
from runs P19 and T21 of commit 213a07c (release 1.4) unless a row names
another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 133.6 MHz (7.485 ns) | setup +1.015 ns, met in both modes at every corner | sign-off, P19 |
| Core clock, top | 133.6 MHz (7.485 ns) | setup +0.248 ns, met in both modes at every corner; +0.250 ns in flat timing | sign-off and `scripts/flat_timing.py`, T21 with P19 |
| Ring clock | 20 MHz at most, 1.0 ns setup uncertainty | met in sign-off | sign-off, T21 |
| Scan shift | 20 MHz | setup +4.112 ns (partition) and +2.767 ns (top) at the slow corner; every chain shifts | sign-off and `scripts/scan_shift.py`, P19 and T21 |
| Hold | no negative slack, 50 ps uncertainty | partition +0.051 ns, top +0.078 ns, at the fast corner; +0.056 ns in flat timing | sign-off and `scripts/flat_timing.py`, P19 and T21 |
| Port budgets | input 3.3 ns, output 3.8 ns, ring ports 22 ns | in both modes' constraints; sign-off's sdc and constrained checks pass | sign-off, P19 and T21 |
| Modes | functional and scan shift, full scan, clock gating | every one of 23,592 flops on one of nine chains; clock gates with a test enable | `scripts/scan_shift.py`, T21 with P19 |
| Throughput | one event per 60 cycles | 60 cycles (`bench_event_cycles`) | bench workload, sign-off of T21 |
| Latency, first input word to first output word | 170 cycles | 162 cycles (`bench_latency_cycles`) | bench workload, sign-off of T21 |
| Placed cells, SRAMs | about 76,000, 16 SRAMs | 71,028 at synthesis (13,964 a partition, 15,172 the top's own), 117,598 placed and routed (22,813 a partition, 26,346 the top's own); 16 SRAMs | sign-off, P19 and T21 |
| Partition utilisation | 52% | 52.19% at the floorplan, 59.21% routed | `scripts/partition_area.py`, sign-off of P19 |
| Channels between partitions | 30 um at most | 30.00 um | `scripts/partition_area.py`, T21 |
| Die | 1,280 um high, 5:1, fixed at RTL freeze | 6,413.36 by 1,280 um (8,209,101 um2), the locked goal | sign-off's goals, T21 |
| Skew, flat over both levels | 0.6 ns (0.3 partition, 0.3 top) | 0.277 ns slow; 0.227 ns inside a partition; 0.188 ns between the top's branches at the slow corner | `scripts/clock_skew.py`, T21 with P19 |
| Insertion delay, flat | 5.1 ns | 3.734 ns slow | `scripts/clock_skew.py`, T21 with P19 |
| Static IR drop | 2.5% per rail, 1.5% partition, 1.0% top | partition 0.129% (1.54 mV), top 0.216% (2.60 mV) | sign-off, P19 and T21 |
| Max transition | 1.5 ns data, 0.6 ns clock; 150 ps clock at the typical corner in sign-off | met; clock slew 94.0 ps (partition) and 54.4 ps (top) at the typical corner | sign-off, P19 and T21 |
| DRC and LVS | no marker | 0 markers, LVS passes, at both levels | sign-off, P19 and T21 |
| Stage margins | every endpoint that meets a stage's written setup margin meets setup once routed | no miss at placement (2.45 ns), clock tree (0.55 ns) or global route (0.7 ns), both modes, both levels | `scripts/stage_margins.py`, P19 and T21 |
| Pre-route against extracted capacitance | within 10% on 90% of nets over 200 um | 51.5% at placement on P19 (open); 65.3% at global route with a density model on P19, 47.2% on the held-out top T21 | `scripts/rc_fit.py` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (100%) at the top; 29 of 30 (96.7%), 19 of 20 (95%) in the partition's draw | sign-off, T21 and P19 |
| Coverage | 90% lines and branches | 99.06% lines, 98.0% branches | sign-off, T21 |

## Releases

| Release | Commit | Runs | What changed | Verdict |
|---|---|---|---|---|
| 1.0 | ae4beeb | P10, T12 | First layout of both levels signed off: the top's clock as roots balanced on routed wires, the slow clock pins buffered after the incremental global route | SIGNOFF PASS on both levels; the branch share of the skew (0.434 ns) and the capacitance correlation open |
| 1.1 | 607bf2b | P12, T14 | The top node refuses a boundary write in the cycle after an apply request (an RTL change for a failing unit-bench case), the partition's views written without the driving cell, the top's roots balanced again on the extracted wires | SIGNOFF PASS on both levels, with the lock check not applicable in that clone; branch share 0.350 ns and the capacitance correlation open; no `--release` run |
| 1.4 | 213a07c | P19, T21 | Both levels laid out anew from the RTL, which holds release 1.3's aliases and the event timer's 60-cycle hold after each window end (a lock soon after a re-lock overwrote an event still being read); the partition's views timed at each corner's capacitance; bank input pins buffered for slew and gates upsized for antennas in the flow | SIGNOFF PASS on both levels in the whole run from a clean clone (101 minutes at eight threads), with the lock check run; both levels' `signoff run --release` pass; the capacitance correlation open |
| 1.3 | b4adf4f | P15, T17 on T16's base | Read-and-clear aliases OVERFLOW_CLR_j_r of the partition's overflow counters, as a metal-only change on the 1.2 partition: 26 spares reconnected by 112 pin moves, 77 nets changed and 81 rerouted; masks Metal1 to Metal5 and Via1 to Via4 of the partition, the top's own layout unchanged | SIGNOFF PASS on both levels in the whole run from a clean clone (107 minutes at eight threads), with the lock check run; both levels' `signoff run --release` pass; the partition's spare reach after the change and the capacitance correlation open |
| 1.2 | 7f97213 | P14, T16 | Spare cell islands in both levels, a routed repair that reroutes only the nets it changes, the hand-off SDC with the clock reference as numbers, buffers at both clock pins, the top's tree nets clustered before the tree builder, the top node on one root, the top's banks trimmed to 0.6 ns | SIGNOFF PASS on both levels in the whole run from a clean clone (202 minutes at eight threads), with the lock check run; `--release` SIGNOFF PASS on both levels; the capacitance correlation open |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's directed checks, `signoff run` with
`--only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the partition, the top node's unit bench and
its test (`make test-units`), the partition's flow through placement with
its constraint, macro, supply and floorplan checks, the flow checks' own
tests, and `signoff run --early` on both levels. On a clean clone with an
empty home it took 5.8 minutes at four threads at commit 213a07c.

`make rds_part` and `make rds_top` carry each level from the RTL to GDS,
each through a last clock, setup and hold repair on its routed database
(`flow/eco.tcl`) that routes only the nets it changes. `make signoff` builds
both levels, runs `signoff` with `--record` on the partition while the top is
built and then on the top, writes the hand-off views (`make handoff`) and runs
the project's own checks on what sign-off extracted (`make checks`). All go
ahead, and the target fails if any does. `make release` then runs
`signoff run --release` on both levels side by side. `make test-checks` feeds
each of the project's checks broken copies of real inputs and expects it to
fail. Stages rerun when their inputs' content changes; `THREADS` (default 8)
sets OpenROAD's threads, and a run repeats exactly only at the same count.

Release 1.3's metal-only change on release 1.2's partition stays in `eco/`
(its make rules, patches, logical patch and sign-off configurations, with
the stage `flow/metal_eco.tcl` and the picture script `flow/eco_picture.py`),
outside the build and CI. It runs at commit 2ed0fae, where `make signoff`
rebuilds release 1.2's base and applies it. At this commit its patches no
longer apply, since the RTL holds the change.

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
| `tests/` | Test cases generated by the model (`cases/`), and the unit benches' and checks' listed misses |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Technology set-up, synthesis, floorplan, power grid, placement, scan, clock tree, routing, routed repair, views and pictures |
| `scripts/` | The project's own checks and their tests |
| `signoff/` | Sign-off configuration of each level, with the locked limits, and the pending list |
| `eco/` | Release 1.3's metal-only change, outside the build (runs at commit 2ed0fae) |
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
| Abstract | `LEVEL.lef` | partition: copy of the views in `build/rds_part`, which the top is signed off with; top: `flow/handoff.tcl` |
| Timing models | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | as the abstract, one corner an OpenROAD session |
| Netlist | `LEVEL.v` | copy of `build/LEVEL/final.v` |
| Parasitics | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | `build/LEVEL/final.spef` with capacitance times 1.12, 1.0 and 0.88 (`flow/scale_spef.py`) |
| Constraints | `LEVEL_MODE_CORNER.sdc` (`func` and `shift` at `slow`, `typ` and `fast`) | `constraints/` with the port budgets' clock reference as numbers, one mode and corner an OpenROAD session (`flow/handoff_sdc.tcl`) |
| Insertion delay | `rds_top_slow.clock`, `_typ.clock`, `_fast.clock` | `flow/handoff.tcl` |

The SPEF files scale the final extraction instead of copying sign-off's, so
that the target needs no sign-off run. On run T7 the final extraction matched
sign-off's typical-corner SPEF apart from its date line, and sign-off's slow
and fast files carry the same extraction with a capacitance unit of 1.12 and
0.88 pF. The models of both levels are written one corner a session, with the
SDC's driving cell removed from the clock ports, and each corner's models
time the wires at that corner's capacitance, as its SPEF does. The
partition's models measure `core_clk` with the trunk's 0.08 ns slew at the
pin (1.900 ns mean insertion at the slow corner, run P19).
`make handoff` wrote both levels' views at the end of the release run.

The SDC in `constraints/` counts the port budgets from the register nearest
the mean clock arrival, which `at_mean_arrival` of the sign-off command's
installed Tcl finds in each timing session. Chip integration has no such
Tcl, so the hand-off SDC gives that register's arrival as numbers in the
port delays, one file for each mode and corner (integration guide, Port
budgets). `make handoff-timing` (`scripts/handoff_timing.py`) times each
level from the hand-off netlist, SPEF and SDC in a fresh `sta` session for
every mode and corner, the top with the partition's models, and fails where
the worst setup or hold, or any endpoint's slack, differs from sign-off's by
more than 5 ps. On release 1.4's views the largest difference was
0.2 ps.

## Status

Figures and verdicts of release 1.4 come from commit 213a07c and its whole
run from a clean clone, runs P19 and T21 (`runs/release_1_4.rst`):
`SIGNOFF PASS rds_part: 30 passed` and `SIGNOFF PASS rds_top: 31 passed`, with the lock check run, and `signoff run --release` SIGNOFF PASS on both levels (31 and 32 passed). The records of earlier releases are in `runs/`
(`release_1_2.rst`, `release_1_3.rst` and the records that the table of runs
names).

Closed:
- Both levels are laid out from the RTL, which holds the read-and-clear
  overflow aliases OVERFLOW_CLR_j_r (interface specification, Registers) and
  the event timer's hold: after each window end the timer notes no header
  for 60 cycles, so a lock soon after a re-lock cannot open a window in the
  slot of an event that is still being read (specification, Event timing).
  The bench's `lock` run ends with the case that showed the fault, for four
  events, and with the hold's edges, re-locks in window cycles 58 to 60 and
  a window abandoned with objects in it; it fails on release 1.3's timer
  (`ERROR: cycle 246 tx0: expected 21e1da0c000000000, seen
  21e1de0c000000000`) and passes on release 1.4's RTL and in gatesim.
  The reference model takes the hold and closes a window in its cycle 59
  before a re-lock of that cycle; its checks `relock_slot` and
  `relock_last_cycle` fail on a model without them. Design review cases 35
  to 38 hold the fault and the review of the mend.
- The partition's timing views are written from the final extraction at
  sign-off's capacitance for their corner (1.12, 1.0 and 0.88 times
  nominal), as every stage from the clock tree on and the hand-off SPEF
  time it. The top's clock trim aims at the slow view's 1.900 ns of
  partition insertion (1.872 ns on the nominal extraction of the same
  partition), and the top's sign-off and the hand-off models read these
  views.
- The routed repair buffers any bank input pin whose extracted slew is over
  0.5 ns at the slow corner, and the route stage checks every antenna
  round's routing and upsizes a gate that its diode cannot relieve, then
  routes again from the guides (specification, Routed repair; the
  development runs P16 and T18 and the stopped release runs T19 and T20 in the run
  record).
- Sign-off of release 1.4 at both levels: setup +1.015 ns (partition) and
  +0.248 ns (top), hold +0.051 ns and +0.078 ns, in both modes at every
  corner; flat timing +0.250 / +0.056 ns; flat skew 0.277 ns with 0.227 ns
  inside a partition and 0.188 ns between the top's branches, insertion
  3.734 ns; scan shift, the four-state check, partition area and channels,
  the stage margins (12 comparisons, no miss), both spare reports and the
  hand-off timing (within 0.2 ps) pass.
- Spare cells (specification, Spare cells): 8 islands in the partition and
  11 at the top; `make spare-report` passes on both levels of release 1.4.
- The routed repair routes only the nets it changes; sign-off's frozen check
  against the detailed route's database passes at both levels.
- The hand-off SDC gives the port budgets' clock reference as numbers, and
  `make handoff-timing` matches a fresh `sta` session with sign-off's
  figures on release 1.4's views.
- Specification and interface specification, with the first strobe after a
  core reset corrected (five cycles) and nine cases stated that were open:
  the bridge's decision on word 0 against a leaving answer, the order and
  timing of passing words, a link unmasked in a window, the window that
  carries out an apply pending at a re-lock, a fault in window cycle 59
  against TRUNCATED, a request answered in place when cut short, the ring
  clock as a maximum, the core cycle of a register access seen from the
  ring, and a re-lock in the cycle of the locking header.
- The integration guide gives release 1.4's figures (runs T21 and P19).

Open:
- The pre-route capacitance estimate is within 10% of extraction on 51.5%
  of the partition's 2,018 long nets against 90% (run P19; `rc_fit`, in
  `signoff/pending`). The density model on the global routes reaches 65.3%
  on P19 and 47.2% on the held-out top T21. Coupling is 47% of a long net's
  capacitance and depends on the neighbouring tracks. `make signoff` ends
  with make's error status from this check alone.
- The routed repair still takes out all fill and places it again, and a pin
  without access (DRT-1231) is not handled; it did not occur.
- The test of the shift check has one failing case (`stuck_enable`, listed
  in `tests/check_misses` with its cause).
- Mutants that survive: `new_valid` of a sort chain and `lnk_valid` of a
  receiver without their reset at the top; `rds_mapper.sv:116` and
  `new_valid` in the partition's draw. Each bar passes. The reason that no
  bench can catch `rds_mapper.sv:116` (the scheduler reads only the slot
  just committed, before the next verdict) was shown in release 1.3 by a
  simulation and a proof made outside the repository; the hold only moves
  verdicts further apart.
- The reference model applies a LINK_MASK write in its own cycle, where the
  interface specification says from the cycle after, and after the step
  order change an object in a re-lock's own cycle can count as an overflow
  in the model. No case writes the mask or sends objects in those cycles, so
  neither is compared with the RTL.
- The `lock` run's round with objects in an abandoned window was shown to
  fail on a model that keeps the running counts, not on a broken RTL. No
  bench run checks a lock within 60 cycles of a window end across a core
  reset.
- The `lock` run stretches one `ring_clk` low phase by up to 50 ns before
  each timed write, so sign-off reads that run's mean ring period as
  50.017 ns; it is never shorter than 50 ns.
- Sign-off's cell count read connected spare `tiehi` cells as added in
  release 1.3's development. This is not confirmed as a fault of the
  command, so there is no 'tool:' row.
- No locked limit was found to misstate the requirements.
