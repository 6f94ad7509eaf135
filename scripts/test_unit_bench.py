#!/usr/bin/env python3
# Unit benches on broken copies of the RTL
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import unit_bench  # noqa: E402

SCRIPT = Path(__file__).parent / "unit_bench.py"
OUT = Path("build/units/test")
REFUSE = "assign refuse = unclaimed && access_write && apply_held"
HELD = "assign apply_held = apply_pending || apply_request || apply_request_delayed;"

# Each break edits the top node's copy and names a case that must then fail.
BREAKS = {
    "refuse_never": (REFUSE, "assign refuse = 1'b0 && unclaimed && access_write && apply_held",
                     "boundary write to node 1 while the apply is pending"),
    "refuse_always": (REFUSE, "assign refuse = unclaimed && access_write",
                      "boundary write with no apply pending"),
    "held_by_timer_only": (HELD, "assign apply_held = apply_pending;",
                           "boundary write in the cycle after an apply request"),
}


def say(text):
    print(f"test_unit_bench: {text}", flush=True)


def bench(rtl_dir, out):
    """Run the top node's bench. Returns the exit code and each case's verdict."""
    result = subprocess.run([sys.executable, str(SCRIPT), "top_regs", "--rtl-dir", str(rtl_dir), "--out", str(out)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdicts = dict(re.findall(r"^unit_bench: top_regs: case (.+?): (pass|FAIL)", result.stdout, re.M))
    return result.returncode, verdicts


def broken_copy(name, edit):
    """A copy of the bench's RTL with one edit, or with the top node left out."""
    folder = OUT / name / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file in unit_bench.BENCHES["top_regs"]["rtl"]:
        shutil.copy(Path("rtl") / file, folder / file)
    target = folder / "rds_top_regs.sv"
    if edit is None:
        target.unlink()
        return folder
    old, new = edit
    text = target.read_text()
    if text.count(old) != 1:
        raise LookupError(f"'{old}' is not in rtl/rds_top_regs.sv once")
    target.write_text(text.replace(old, new))
    return folder


def main():
    results = []

    # judge on outputs that must fail
    good = "case a: pass (done)\ncase b: FAIL, got x\n2 checks, 1 failed\nBENCH FAIL\n"
    listed = {"b": "a known reason"}
    for label, text, misses in [
            ("empty output", "", {}),
            ("no BENCH PASS", "case a: pass (done)\n1 checks, 0 failed\n", {}),
            ("failed case", "case a: FAIL, got x\n1 checks, 0 failed\nBENCH PASS\n", {}),
            ("error line", "case a: pass (done)\n%Error: rtl/x.sv:1: assertion\n1 checks, 0 failed\nBENCH PASS\n", {}),
            ("no tally", "case a: pass (done)\nBENCH PASS\n", {}),
            ("unlisted failed case", good, {}),
            ("listed miss that passes", good.replace("case b: FAIL, got x", "case b: pass (done)"), listed),
            ("listed miss never run", good, {"b": "a known reason", "c": "another reason"}),
            ("tally short of the failures", good.replace("1 failed", "0 failed"), listed)]:
        failed, missed, faults = unit_bench.judge(text, misses)
        results.append((f"judge fails on {label}", bool(failed or faults)))
    failed, missed, faults = unit_bench.judge("case a: pass (done)\n1 checks, 0 failed\nBENCH PASS\n- Verilator: $finish\n")
    results.append(("judge passes a clean output", not failed and not missed and not faults))
    failed, missed, faults = unit_bench.judge(good, listed)
    results.append(("judge passes a listed miss", not failed and len(missed) == 1 and not faults))

    # the intact RTL, whose verdicts the breaks are held against
    say("running the bench on rtl/")
    code, intact = bench(Path("rtl"), OUT / "intact")
    results.append(("intact RTL reports its cases", bool(intact)))
    for case, verdict in sorted(intact.items()):
        say(f"intact: {verdict} {case}")

    # each break must fail the bench and the case that it names
    for name, (old, new, case) in BREAKS.items():
        say(f"running the bench on a copy with {name}")
        code, verdicts = bench(broken_copy(name, (old, new)), OUT / name)
        caught = code != 0 and intact.get(case) == "pass" and verdicts.get(case) == "FAIL"
        say(f"{name}: exit code {code}, case '{case}' {verdicts.get(case, 'not reported')}")
        results.append((name, caught))

    # a missing unit must fail, never pass
    say("running the bench with rds_top_regs.sv missing")
    code, verdicts = bench(broken_copy("missing_unit", None), OUT / "missing_unit")
    results.append(("missing_unit", code != 0 and not verdicts))

    passed = failed = 0
    for name, good in results:
        say(f"{'ok' if good else 'FAIL'} {name}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
