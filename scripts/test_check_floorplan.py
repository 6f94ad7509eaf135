#!/usr/bin/env python3
# Floorplan check on broken copies of the placed partition
import contextlib
import copy
import io
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import check_floorplan  # noqa: E402

FOLDER = Path("build/rds_part")


def flip_bank(floorplan, placed):
    placed["macros"][0]["orient"] = "MX"


def lower_bank(floorplan, placed):
    bank = max(placed["macros"], key=lambda macro: macro["box"][1])
    bank["box"] = [bank["box"][0], bank["box"][1] - 100.0, bank["box"][2], bank["box"][3] - 100.0]


def pin_to_wrong_side(floorplan, placed):
    pin = next(pin for pin in placed["pins"] if pin["name"].startswith("res_"))
    die = placed["die"]
    pin["box"] = [pin["box"][0], die[3] - 0.4, pin["box"][2], die[3]]


def pin_over_bank(floorplan, placed):
    bank = placed["macros"][0]
    pin = next(pin for pin in placed["pins"] if pin["name"].startswith("lnk_"))
    x = (bank["box"][0] + bank["box"][2]) / 2
    pin["box"] = [x - 0.1, pin["box"][1], x + 0.1, pin["box"][3]]


def uneven_chain(floorplan, placed):
    pin = next(pin for pin in placed["pins"] if pin["name"].startswith("chain_out_"))
    pin["box"] = [pin["box"][0], pin["box"][1] + 5.0, pin["box"][2], pin["box"][3] + 5.0]


def signal_on_top_metal(floorplan, placed):
    placed["settings"]["max_signal_layer"] = "TopMetal1"


def plain_register(floorplan, placed):
    placed["registers"]["sg13g2_dfrbpq_1"] = 1


def wider_die(floorplan, placed):
    placed["settings"]["die_width"] = str(float(placed["settings"]["die_width"]) + 100.0)


def low_utilisation(floorplan, placed):
    floorplan["utilisation"] -= 5.0


def no_keep_out(floorplan, placed):
    placed["blockages"] = []


BREAKS = [flip_bank, lower_bank, pin_to_wrong_side, pin_over_bank, uneven_chain, signal_on_top_metal,
          plain_register, wider_die, low_utilisation, no_keep_out]


def failures(floorplan, placed, limits):
    with contextlib.redirect_stdout(io.StringIO()):
        return check_floorplan.judge("rds_part", floorplan, placed, limits).failures


def main():
    limits = tomllib.loads(Path("signoff/rds_part.limits.toml").read_text())
    print(f"test_check_floorplan: reading {FOLDER}")
    floorplan = check_floorplan.facts_of("rds_part", FOLDER / "2_floorplan.odb")
    placed = check_floorplan.facts_of("rds_part", FOLDER / "4_place.odb")

    # The placed partition passes, and every broken copy fails.
    passed = failed = 0
    results = [("intact", failures(floorplan, placed, limits) == 0)]
    for damage in BREAKS:
        broken_floorplan, broken_placed = copy.deepcopy(floorplan), copy.deepcopy(placed)
        damage(broken_floorplan, broken_placed)
        results.append((damage.__name__, failures(broken_floorplan, broken_placed, limits) > 0))
    for name, good in results:
        print(f"test_check_floorplan: {'ok' if good else 'FAIL'} {name}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
