#!/usr/bin/env python3
# Four-state reset simulation of a level's netlist
import argparse
import re
import sys
from pathlib import Path

from scan_shift import CELL_MODELS, LIBERTY, SRAM_MODELS, Judge, NetlistError, add_netlist_arguments, delayed_copy, \
    level_inputs, netlist_files, read_liberty, read_netlist, run, say

TOOL = "four_state"

# outputs that each level's bench watches
WATCHED = {
    "rds_part": ["res_valid", "chain_out_valid", "scan_out"],
    "rds_top": ["tx0_valid", "tx1_valid", "ring_out_valid", "scan_out", "tx0_data", "tx1_data",
                "ring_out_data", "tx0_data zero while idle", "tx1_data zero while idle",
                "ring_out_data zero while idle"],
}


def main():
    parser = argparse.ArgumentParser(description="Reset a level's netlist with idle inputs in Icarus, with the kit's "
                                     "cell and memory models, and watch that no control output is unknown or "
                                     "floating and that the top's data outputs are zero while idle.")
    add_netlist_arguments(parser)
    parser.add_argument("--synthesised", action="store_true",
                        help="default to the synthesised netlists, build/LEVEL/synth.v, instead of the final ones")
    parser.add_argument("--cycles", type=int, default=100, help="core cycles watched after the release")
    parser.add_argument("--bench", type=Path, default=Path("tb/four_state_tb.sv"))
    parser.add_argument("--out", type=Path, help="default: build/checks/four_state/LEVEL")
    args = parser.parse_args()
    stage = "synth" if args.synthesised else "final"
    args.netlist = args.netlist or Path(f"build/{args.level}/{stage}.v")
    if args.synthesised and args.part_netlist == parser.get_default("part_netlist"):
        args.part_netlist = Path("build/rds_part/synth.v")
    args.out = args.out or Path(f"build/checks/four_state/{args.level}{'_synth' if args.synthesised else ''}")
    args.out.mkdir(parents=True, exist_ok=True)
    judge = Judge(TOOL)

    # inputs
    for label, path in [("bench", args.bench)] + [("models", path) for path in CELL_MODELS + SRAM_MODELS] + \
            [("Liberty", path) for path in LIBERTY]:
        if not path.is_file():
            say(TOOL, f"missing {label} {path}")
            say(TOOL, "FAIL (inputs missing)")
            sys.exit(1)
    files = netlist_files(TOOL, level_inputs(args), args.out, args.timeout)
    if files is None:
        say(TOOL, "FAIL (inputs missing)")
        sys.exit(1)

    # Check that the netlists hold the level, with the partition at the top.
    say(TOOL, f"reading {', '.join(map(str, files))}")
    cells = read_liberty(LIBERTY)
    try:
        modules = read_netlist(files)
    except NetlistError as error:
        judge.expect(False, "netlist read", str(error))
        judge.finish()
    judge.expect(args.level in modules, f"{args.level} in {files[0]}")
    if args.level == "rds_top":
        judge.expect("rds_part" in modules, f"rds_part in {files[1]}")
    unknown = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                      if cell not in cells and cell not in modules})
    judge.expect(not unknown, "every cell has a model", ", ".join(unknown[:5]))
    if judge.failures:
        judge.finish()

    # Simulate the copy whose flops change a moment after their clock edge.
    copy = args.out / "netlist_sim.v"
    delayed = delayed_copy(files, cells, copy)
    say(TOOL, f"simulating {args.level}: resets, release, then {args.cycles} core cycles watched "
        f"({delayed} flop outputs delayed)")
    binary = args.out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "four_state_tb"]
    command += ["-DTOP"] if args.level == "rds_top" else []
    command += [str(args.bench), str(copy)] + [str(path) for path in CELL_MODELS + SRAM_MODELS]
    text, error = run(command, args.out / "compile.log", args.timeout)
    if text is None:
        judge.expect(False, "bench compiles", f"{error}, see {args.out / 'compile.log'}")
        judge.finish()
    text, error = run(["vvp", "-n", str(binary), f"+cycles={args.cycles}"], args.out / "simulation.log", args.timeout)
    if text is None:
        judge.expect(False, "simulation", f"{error}, see {args.out / 'simulation.log'}")
        judge.finish()

    # judge
    results = {name: (int(samples), int(bad)) for name, samples, bad in
               re.findall(r"^OUTPUT (.+?) SAMPLES (\d+) BAD (\d+)$", text, re.M)}
    for name in WATCHED[args.level]:
        if name not in results:
            judge.expect(False, name, f"not reported, see {args.out / 'simulation.log'}")
            continue
        samples, bad = results[name]
        label = name if " " in name else f"{name} known"
        detail = f"{bad} bad samples" if samples else "never sampled"
        mask = re.search(r"^SCAN UNKNOWN ([01]+)$", text, re.M)
        if name == "scan_out" and mask:
            bits = [str(index) for index, value in enumerate(reversed(mask.group(1))) if value == "1"]
            detail += f", unknown on bits {', '.join(bits)}" if bits else ""
        judge.expect(samples > 0 and bad == 0, f"{label} in {samples} samples", detail)
    judge.finish()


if __name__ == "__main__":
    main()
