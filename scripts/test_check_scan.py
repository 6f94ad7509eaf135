#!/usr/bin/env python3
# Scan check on broken copies of the placed partition
import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import check_scan  # noqa: E402

DATABASE = Path("build/rds_part/4_place.odb")


def chain_order(facts, index):
    """The registers of one chain, in order."""
    network = check_scan.Network(facts)
    net = facts["ports"][f"scan_in[{index}]"]["net"]
    order = []
    while True:
        inst, pin, _ = network.scan_loads(net)[0]
        if inst == "port":
            return order
        order.append(inst)
        net = network.net(inst, "Q")


def connect(facts, inst, pin, net):
    facts["instances"][inst]["pins"][pin] = net


def open_scan_input(facts):
    inst = chain_order(facts, 3)[10]
    del facts["instances"][inst]["pins"]["SCD"]


def branch(facts):
    first, second = chain_order(facts, 2)[:2], chain_order(facts, 5)[4]
    connect(facts, second, "SCD", facts["instances"][first[0]]["pins"]["SCD"])


def other_clock(facts):
    inst = chain_order(facts, 1)[20]
    connect(facts, inst, "CLK", facts["ports"]["scan_mode"]["net"])


def swap_chain_ends(facts):
    facts["ports"]["scan_out[6]"]["net"], facts["ports"]["scan_out[7]"]["net"] = \
        facts["ports"]["scan_out[7]"]["net"], facts["ports"]["scan_out[6]"]["net"]


def free_enable(facts):
    inst = chain_order(facts, 0)[0]
    connect(facts, inst, "SCE", facts["ports"]["scan_mode"]["net"])


def split_synchroniser(facts):
    """Put a register between a synchroniser's two stages."""
    network = check_scan.Network(facts)
    seconds = check_scan.synchroniser_seconds(facts, network)
    first = sorted(seconds)[0]
    second = seconds[first]
    for index in range(8):
        order = chain_order(facts, index)
        if first in order:
            break
    position = order.index(first)
    after = order[position + 2]
    beyond = order[position + 3]
    pins = {name: facts["instances"][name]["pins"] for name in (first, second, after, beyond)}
    connect(facts, after, "SCD", pins[first]["Q"])
    connect(facts, second, "SCD", pins[after]["Q"])
    connect(facts, beyond, "SCD", pins[second]["Q"])


def invert(facts):
    """Turn the register that starts a chain into one fed by an inverter."""
    inst = chain_order(facts, 4)[0]
    facts["instances"]["inverter"] = {"master": "sg13g2_inv_2", "block": False, "x": 0.0, "y": 0.0,
                                      "pins": {"A": facts["ports"]["scan_in[4]"]["net"], "Y": "inverted"}}
    connect(facts, inst, "SCD", "inverted")


def end_without_reset(facts):
    """Hold the reset pin of a chain's last register with a tie cell."""
    network = check_scan.Network(facts)
    last = chain_order(facts, 6)[-1]
    tied = next(name for name, inst in facts["instances"].items()
                if "SCD" in inst["pins"] and not network.has_reset(name) and "RESET_B" in inst["pins"])
    connect(facts, last, "RESET_B", facts["instances"][tied]["pins"]["RESET_B"])


def used_spare_off_chain(facts):
    """Give a free spare flop a data net of the logic, leaving it off every chain."""
    spare = next(name for name, inst in sorted(facts["instances"].items())
                 if check_scan.free_spare_flop(name, inst))
    connect(facts, spare, "D", facts["instances"][chain_order(facts, 0)[0]]["pins"]["Q"])


BREAKS = [open_scan_input, branch, other_clock, swap_chain_ends, free_enable, split_synchroniser, invert,
          end_without_reset, used_spare_off_chain]


def main():
    print(f"test_check_scan: reading {DATABASE}")
    facts = check_scan.facts_of("rds_part", DATABASE)

    # The stitched partition passes, and every broken copy fails.
    results = [("intact", not check_scan.judge("rds_part", facts)[0])]
    for damage in BREAKS:
        broken = copy.deepcopy(facts)
        damage(broken)
        failures = check_scan.judge("rds_part", broken)[0]
        results.append((damage.__name__, bool(failures)))
        if failures:
            print(f"test_check_scan: {damage.__name__} gives: {failures[0]}")
    passed = failed = 0
    for name, good in results:
        print(f"test_check_scan: {'ok' if good else 'FAIL'} {name}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
