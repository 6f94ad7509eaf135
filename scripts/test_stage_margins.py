#!/usr/bin/env python3
# Stage margins check on broken copies of the endpoint dumps
import argparse
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).parent / "stage_margins.py"
LEVELS = ["rds_part", "rds_top"]
STAGES = ["4_place", "5_cts", "6_groute", "final"]
MODES = ["func", "shift"]


def say(text):
    print(f"test_stage_margins: {text}", flush=True)


def dump_names():
    return [f"{level}/endpoints_{stage}_{mode}.csv" for level in LEVELS for stage in STAGES for mode in MODES]


def copy_dumps(source, target):
    if target.exists():
        shutil.rmtree(target)
    for name in dump_names():
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source / name, target / name)


def fail_after_routing(folder, margins):
    """Take the top's func endpoint with the least global-route slack at or above its margin and make it fail once
    routed. Return the endpoint's name."""
    margin = margins["6_groute"]
    groute = (folder / "rds_top/endpoints_6_groute_func.csv").read_text().splitlines()
    routed_path = folder / "rds_top/endpoints_final_func.csv"
    routed = routed_path.read_text().splitlines()
    routed_names = {line.rsplit(",", 1)[0] for line in routed[1:]}
    candidates = [line.rsplit(",", 1) for line in groute[1:]]
    candidates = [(float(slack), name) for name, slack in candidates if float(slack) >= margin and name in routed_names]
    slack, name = min(candidates)
    routed = [f"{name},-0.0100" if line.rsplit(",", 1)[0] == name else line for line in routed]
    routed_path.write_text("\n".join(routed) + "\n")
    return name


def remove_dump(folder, margins):
    (folder / "rds_top/endpoints_6_groute_shift.csv").unlink()
    return "endpoints_6_groute_shift.csv"


def garble_line(folder, margins):
    path = folder / "rds_part/endpoints_final_func.csv"
    lines = path.read_text().splitlines()
    lines.insert(len(lines) // 2, "u_result_buffer.entry_pt[0]$_DFF_P_/D 0.8574")
    path.write_text("\n".join(lines) + "\n")
    return "endpoints_final_func.csv"


def empty_dump(folder, margins):
    path = folder / "rds_part/endpoints_5_cts_shift.csv"
    path.write_text("endpoint,slack_ns\n")
    return "endpoints_5_cts_shift.csv"


def bad_slack(folder, margins):
    path = folder / "rds_top/endpoints_4_place_func.csv"
    lines = path.read_text().splitlines()
    name = lines[1].rsplit(",", 1)[0]
    lines[1] = f"{name},n/a"
    path.write_text("\n".join(lines) + "\n")
    return "endpoints_4_place_func.csv"


# damage: its description, its edit of the copies and the line the check must print
DAMAGE = {
    "routed_miss": ("An endpoint that meets the global-route margin fails once routed.", fail_after_routing,
                    "MISS rds_top func 6_groute: {}"),
    "missing_dump": ("The top's global-route shift dump is missing.", remove_dump, "FAIL missing dump .*{}"),
    "garbled_line": ("A line of the partition's routed func dump has no comma.", garble_line,
                     "FAIL .*{}:[0-9]+: unparsed line"),
    "empty_dump": ("The partition's clock-tree shift dump has its header only.", empty_dump, "FAIL .*{}: no endpoint"),
    "bad_slack": ("A slack of the top's placement func dump is not a number.", bad_slack,
                  "FAIL .*{}:[0-9]+: unparsed slack"),
}


def run_check(build, margins, log):
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), "--margins", str(margins)],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith(("stage_margins: PASS", "stage_margins: FAIL ("))]
    return result.returncode, output, verdicts[-1].removeprefix("stage_margins: ") if verdicts else "no verdict line"


def main():
    parser = argparse.ArgumentParser(description="Break copies of the endpoint dumps and see stage_margins.py fail on "
                                     "each, and pass on the unbroken copies.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--margins", type=Path, default=Path("flow/stage_margins.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_stage_margins"))
    args = parser.parse_args()

    # inputs
    missing = [name for name in dump_names() if not (args.build / name).is_file()]
    if not args.margins.is_file():
        missing.append(str(args.margins))
    for name in missing:
        say(f"missing input {name}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    margins = tomllib.loads(args.margins.read_text())["setup_ns"]
    args.out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Expect a pass on the unbroken copies.
    say(f"unbroken: copies of the {len(dump_names())} dumps in {args.build}")
    folder = args.out / "unbroken"
    copy_dumps(args.build, folder)
    code, output, verdict = run_check(folder, args.margins, args.out / "unbroken.log")
    good = code == 0 and verdict.startswith("PASS")
    say(f"{'ok' if good else 'FAIL'} unbroken: exit {code}, {verdict}")
    if not good:
        for line in output.splitlines():
            if "MISS" in line or "FAIL" in line:
                say(f"  {line}")
    passed += good
    failed += not good

    # Break each copy and expect a failure with its finding.
    for name, (description, edit, finding) in DAMAGE.items():
        say(f"{name}: {description.rstrip('.')}")
        folder = args.out / name
        copy_dumps(args.build, folder)
        detail = edit(folder, margins)
        code, output, verdict = run_check(folder, args.margins, args.out / f"{name}.log")
        pattern = finding.format(re.escape(detail))
        hits = [line for line in output.splitlines() if re.search(pattern, line)]
        caught = code == 1 and verdict.startswith("FAIL") and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: exit {code}, {verdict}")
        for line in hits[:2]:
            say(f"  {line}")
        if not caught:
            say(f"  expected a line like /{pattern}/, see {args.out / (name + '.log')}")
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
