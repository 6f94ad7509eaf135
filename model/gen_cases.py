#!/usr/bin/env python3
# Arjuno-RDS test case generator
"""Rebuilds every test case in tests/cases/: python3 model/gen_cases.py"""

import os
import random
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rds_model import (  # noqa: E402
    BANK_ENTRIES, CAUSE_NAMES, COMMAND_APPLY, COMMAND_RELOCK, COUNT, CRC, DEFAULT_BOUNDARIES, FORMAT, IDENTITY,
    LATE, LINKS, LINKS_PER_PARTITION, LONG, MISSING, N, OUTPUT_LATENCY, PARTITIONS, REFERENCE_RULES, REG_ACTIVE,
    REG_BOUNDARY, REG_COMMAND, REG_ERRORS, REG_LINK_MASK, REG_OVERFLOW, REG_RANKS, REG_STATUS, REGIONS,
    TOP_NODE, TRUNCATED, WINDOW_CYCLES, Partition, Rules, crc16, header_word, object_payload, object_pt, object_word,
    region_of, simulate, trailer_word,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

FIRST_EVENT_CYCLE = 24
FRAME_WORDS = 4 * N + 2
TAIL_CYCLES = 2 * WINDOW_CYCLES + OUTPUT_LATENCY + FRAME_WORDS + 5
VALID = 1 << 34


class CaseError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseError(message)


# Stimulus

class Stimulus:
    def __init__(self):
        self.words = {}

    def send(self, link, cycle, word):
        expect(cycle >= 0, "link %d word before cycle 0" % link)
        expect((cycle, link) not in self.words, "link %d has two words in cycle %d" % (link, cycle))
        self.words[(cycle, link)] = word

    def place(self, rng, link, first_cycle, words, last_cycle):
        """Sends words from first_cycle on, with random gaps that end them by last_cycle."""
        slack = last_cycle - (first_cycle + len(words) - 1)
        expect(slack >= 0, "link %d: %d words do not fit in cycles %d to %d"
               % (link, len(words), first_cycle, last_cycle))
        gaps = sorted(rng.randint(1, len(words) - 1) for _ in range(rng.randint(0, slack)))
        cycle = first_cycle
        for index, word in enumerate(words):
            while gaps and gaps[0] == index:
                cycle += 1
                gaps.pop(0)
            self.send(link, cycle, word)
            cycle += 1

    def place_at(self, link, cycles, words):
        for cycle, word in zip(cycles, words):
            self.send(link, cycle, word)

    def lanes(self, cycles):
        rx = [[0] * LINKS for _ in range(cycles)]
        for (cycle, link), word in self.words.items():
            expect(cycle < cycles, "word in cycle %d after the end of the case" % cycle)
            rx[cycle][link] = VALID | word
        return rx


def frame(event, link, objects, count=None, crc_flip=0, link_field=None, header_spare=0, trailer_spare=0):
    count = len(objects) if count is None else count
    header = header_word(event, link if link_field is None else link_field, count, header_spare)
    crc = crc16([header & 0xFFFFFFFF] + list(objects), 32) ^ crc_flip
    return [header] + [object_word(payload) for payload in objects] + [trailer_word(crc, trailer_spare)]


# Objects

ETA_CACHE = {}


def region_etas(boundaries):
    key = tuple(boundaries)
    if key not in ETA_CACHE:
        etas = range(-256, 256)
        ETA_CACHE[key] = [[eta for eta in etas if region_of(eta, key) == region] for region in range(REGIONS)]
    return ETA_CACHE[key]


def random_object(rng, region=None, boundaries=DEFAULT_BOUNDARIES, pt=None, eta=None):
    if eta is None:
        eta = rng.randint(-256, 255) if region is None else rng.choice(region_etas(boundaries)[region])
    pt = rng.randint(0, 1023) if pt is None else pt
    return object_payload(pt, eta, rng.randint(0, 511), rng.randint(0, 15))


def random_objects(rng, count, boundaries=DEFAULT_BOUNDARIES):
    return [random_object(rng, boundaries=boundaries) for _ in range(count)]


# Configuration

def boundary_writes(sets):
    writes = []
    for partition, boundaries in enumerate(sets):
        for index, boundary in enumerate(boundaries):
            writes.append((1 + partition, REG_BOUNDARY + index, boundary & 0x1FF))
    writes.append((TOP_NODE, REG_COMMAND, COMMAND_APPLY))
    return writes


def errors_register(link, cause):
    return (TOP_NODE, REG_ERRORS + 8 * link + cause)


def below_carry(width, bit, steps):
    """A counter start that carries into bit on its steps-th increment, with every other bit set."""
    expect(1 <= steps <= 1 << bit, "%d steps do not fit below bit %d" % (steps, bit))
    return (((1 << width) - 1) ^ (1 << bit)) - (steps - 1)


def overflow_registers():
    return [(1 + partition, REG_OVERFLOW + 4 * link + region)
            for partition in range(PARTITIONS) for link in range(LINKS_PER_PARTITION) for region in range(REGIONS)]


def boundary_registers():
    return [(1 + partition, base + index)
            for partition in range(PARTITIONS) for base in (REG_BOUNDARY, REG_ACTIVE) for index in range(3)]


def error_registers(model, samples_per_link=1):
    """Every non-zero error counter that no longer changes, and the first zero ones of each link."""
    registers = []
    for link in range(LINKS):
        zeros = 0
        for cause in range(8):
            if cause == MISSING and not model.masked(link):
                continue
            if model.errors[link][cause]:
                registers.append(errors_register(link, cause))
            elif zeros < samples_per_link:
                registers.append(errors_register(link, cause))
                zeros += 1
    return registers


# Case

@dataclass
class Case:
    name: str
    events: int
    stimulus: Stimulus
    last_start: int
    config: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    counters: object = None
    config_b: list = None
    check: object = None
    check_b: object = None
    writes: dict = None

    @property
    def cycles(self):
        return self.last_start + TAIL_CYCLES


def event_start(index):
    return FIRST_EVENT_CYCLE + WINDOW_CYCLES * index


def run(case, rules=REFERENCE_RULES, config=None):
    rx = case.stimulus.lanes(case.cycles)
    return simulate(rx, case.cycles, case.config if config is None else config, case.resets, case.writes, rules)


def observed(case, model):
    registers = case.counters(model) if callable(case.counters) else case.counters
    counters = [(node, register, model.read(node, register)) for node, register in registers]
    return model.tx_words(0, case.cycles), model.tx_words(1, case.cycles), counters


def check_case(case, model, results):
    cycles = case.cycles
    tx0, tx1, counters = results

    # complete frames only
    for event in model.events:
        expect(event.start + OUTPUT_LATENCY + FRAME_WORDS <= cycles or event.start + OUTPUT_LATENCY >= cycles,
               "event %d is cut by the end of the case" % event.number)
    traffic_events = [event for event in model.events if event.start <= case.last_start]
    expect(len(traffic_events) >= case.events, "%d events output, %d planned" % (len(traffic_events), case.events))
    last_traffic_word = max(event.start for event in traffic_events) + OUTPUT_LATENCY + FRAME_WORDS - 1
    expect(last_traffic_word + 80 < cycles, "fewer than 80 cycles after the last event")

    # counters that stand still
    for node, register, _ in counters:
        if node == TOP_NODE and REG_ERRORS <= register < REG_ERRORS + 8 * LINKS:
            link, cause = divmod(register - REG_ERRORS, 8)
            expect(not (cause == MISSING and not model.masked(link)),
                   "MISSING counter of unmasked link %d is listed" % link)

    # independence from the open readings
    for name in Rules.__dataclass_fields__:
        rules = replace(REFERENCE_RULES, **{name: not getattr(REFERENCE_RULES, name)})
        other = observed(case, run(case, rules))
        expect(other == results, "the case depends on the reading %s" % name)

    if case.check:
        case.check(model)


# Files

def hex_lines(path, title, lines):
    case = os.path.basename(os.path.dirname(path))
    text = "// Generated by %s, case %s: %s\n" % (GENERATOR, case, title) + "".join(line + "\n" for line in lines)
    with open(path, "w") as handle:
        handle.write(text)
    print("  wrote %s (%d lines)" % (os.path.relpath(path, ROOT), len(lines)))


def register_lines(entries):
    lines = ["%08X" % ((node << 28) | (register << 16) | (value & 0xFFFF)) for node, register, value in entries]
    return lines + ["FFFFFFFF"]


def tx_lines(words):
    return ["%024X" % ((cycle << 66) | word) for cycle, word in words] + ["F" * 24]


def write_case(case, results, model_b=None):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    cycles = case.cycles
    tx0, tx1, counters = results
    rx = case.stimulus.lanes(cycles)
    rx_values = []
    for words in rx:
        value = 0
        for link, word in enumerate(words):
            value |= word << (35 * link)
        rx_values.append("%0105X" % value)
    hex_lines(os.path.join(folder, "rx.hex"), "rx words of links 11 to 0, one cycle a line", rx_values)
    hex_lines(os.path.join(folder, "tx0.hex"), "tx0 words, {cycle, word}", tx_lines(tx0))
    hex_lines(os.path.join(folder, "tx1.hex"), "tx1 words, {cycle, word}", tx_lines(tx1))
    hex_lines(os.path.join(folder, "config.hex"), "ring writes before cycle 0",
              register_lines(case.config))
    hex_lines(os.path.join(folder, "counters.hex"), "registers read after the traffic", register_lines(counters))
    resets = ["%08X" % cycle for pair in case.resets for cycle in pair] + ["FFFFFFFF"]
    hex_lines(os.path.join(folder, "control.hex"), "core reset low and high cycles", resets)
    hex_lines(os.path.join(folder, "cycles.hex"), "cycles to run and check", ["%08X" % cycles])
    if case.writes:
        lines = ["%08X%s" % (cycle, line) for cycle, entries in sorted(case.writes.items())
                 for line in register_lines(entries)[:-1]]
        hex_lines(os.path.join(folder, "writes.hex"), "ring writes during the traffic, {cycle, node, register, data}",
                  lines + ["F" * 16])
    if model_b is not None:
        hex_lines(os.path.join(folder, "config_b.hex"), "ring writes of boundary set B",
                  register_lines(case.config_b))
        hex_lines(os.path.join(folder, "tx0_b.hex"), "tx0 words under boundary set B",
                  tx_lines(model_b.tx_words(0, cycles)))
        hex_lines(os.path.join(folder, "tx1_b.hex"), "tx1 words under boundary set B",
                  tx_lines(model_b.tx_words(1, cycles)))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_back(case):
    """Runs the model again from the written files and compares it with them."""
    folder = os.path.join(CASES, case.name)
    cycles = read_hex(os.path.join(folder, "cycles.hex"))[0]
    rx = [[(value >> (35 * link)) & ((1 << 35) - 1) for link in range(LINKS)]
          for value in read_hex(os.path.join(folder, "rx.hex"))]
    expect(len(rx) == cycles, "rx.hex has %d lines for %d cycles" % (len(rx), cycles))

    def registers(name):
        values = read_hex(os.path.join(folder, name))
        expect(values[-1] == 0xFFFFFFFF, "%s has no end line" % name)
        return [(value >> 28, (value >> 16) & 0xFF, value & 0xFFFF) for value in values[:-1]]

    control = read_hex(os.path.join(folder, "control.hex"))
    expect(control[-1] == 0xFFFFFFFF and len(control) % 2 == 1, "control.hex is not in pairs")
    resets = list(zip(control[0:-1:2], control[1:-1:2]))
    writes = {}
    if os.path.exists(os.path.join(folder, "writes.hex")):
        values = read_hex(os.path.join(folder, "writes.hex"))
        expect(values[-1] == (1 << 64) - 1, "writes.hex has no end line")
        for value in values[:-1]:
            writes.setdefault(value >> 32, []).append((value >> 28 & 0xF, (value >> 16) & 0xFF, value & 0xFFFF))
    model = simulate(rx, cycles, registers("config.hex"), resets, writes)
    for link in range(2):
        values = read_hex(os.path.join(folder, "tx%d.hex" % link))
        expect(values[-1] == (1 << 96) - 1, "tx%d.hex has no end line" % link)
        words = [(value >> 66, value & ((1 << 66) - 1)) for value in values[:-1]]
        expect(words == model.tx_words(link, cycles), "tx%d.hex differs from the model" % link)
    for node, register, value in registers("counters.hex"):
        expect(model.read(node, register) == value, "counter %d:%02X differs" % (node, register))


def build(case):
    print("case %s" % case.name)
    model = run(case)
    results = observed(case, model)
    check_case(case, model, results)
    model_b = None
    if case.config_b is not None:
        model_b = run(case, config=case.config_b)
        case.check_b(model, model_b)
    write_case(case, results, model_b)
    read_back(case)
    events = [event for event in model.events if event.start <= case.last_start]
    dropped = sum(len(event.causes) for event in events)
    print("  %d events from cycle %d, %d cycles, %d frames dropped with a cause"
          % (len(events), events[0].start, case.cycles, dropped))


# Cases

def case_workload():
    rng = random.Random(101)
    stimulus = Stimulus()
    events = 24
    first = 4080
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            words = frame(first + index, link, random_objects(rng, 52))
            stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    counters = [(TOP_NODE, REG_STATUS), (TOP_NODE, REG_RANKS), (TOP_NODE, REG_LINK_MASK)]
    counters += overflow_registers()
    counters += [errors_register(link, cause) for link in range(LINKS) for cause in (link % 5, 6 + link % 2)]

    def check(model):
        expect(model.locks == [(event_start(1), 0, (first + 1) % 4096)], "lock at %s" % model.locks)
        expect(any(event.number == 0 for event in model.events), "the event number does not wrap")
        expect(not any(event.flags for event in model.events[:events]), "a workload frame is dropped")
        expect(any(any(row) for partition in model.partitions for row in partition.overflow), "no overflow")

    return Case("workload", events, stimulus, event_start(events), counters=counters, check=check)


def case_overflow():
    rng = random.Random(202)
    stimulus = Stimulus()
    events = 8
    first = 1000
    full = {}
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            partition, local = divmod(link, LINKS_PER_PARTITION)
            if local == index % 3:
                region = (partition + index) % 4
                full[(index, link)] = region
                objects = [random_object(rng, region) for _ in range(52)]
            else:
                objects = random_objects(rng, 52)
            crc_flip = 0x0100 if (index, link) == (3, 4) else 0
            words = frame(first + index, link, objects, crc_flip=crc_flip)
            stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    saturating = (1, REG_OVERFLOW + 4 * 1 + 1)
    counters = [(TOP_NODE, REG_STATUS), errors_register(4, CRC)] + overflow_registers()
    case = Case("overflow", events, stimulus, event_start(events), config=[saturating + (0xFFFF - 25,)],
                counters=counters)

    # Start the other counters a few increments short of the carry into one
    # of bits 8 to 15, so that the counts cross the carry and go on.
    unloaded = run(case)
    starts = {}
    for index, register in enumerate(overflow_registers()):
        if register != saturating:
            bit = 8 + index % 8
            starts[register] = (bit, below_carry(16, bit, 1 + index // 8))
    config = case.config + [register + (start,) for register, (_, start) in starts.items()]

    def check(model):
        expect(model.partitions[0].overflow[1][1] == 0xFFFF, "the preloaded counter does not saturate")
        covered = {(link // 3, region) for (index, link), region in full.items() if index >= 1}
        expect(len(covered) == 16, "regions without a full link: %d covered" % len(covered))
        expect(model.errors[4][CRC] == 1, "the CRC drop is missing")
        values = [value for _, _, value in config]
        expect(len(set(values)) == len(values), "two counters start alike")
        for register, (bit, start) in starts.items():
            carry = (start | (1 << bit) - 1) + 1
            value = model.read(*register)
            expect(value == start + unloaded.read(*register), "counter %d:%02X saturates" % register)
            expect(value > carry, "counter %d:%02X stops at %04X, not past its carry" % (register + (value,)))

    return replace(case, config=config, check=check)


ERROR_PLAN = {
    (1, 1): "crc",
    (2, 2): "count",
    (3, 3): "long_count",
    (3, 5): "junk_after_trailer",
    (4, 4): "long_object",
    (5, 6): "crc",
    (5, 7): "late",
    (6, 8): "truncated_spill",
    (7, 9): "missing",
    (7, 10): "count",
    (8, 4): "identity_event",
    (8, 10): "identity_link",
    (9, 11): "long_count",
    (9, 6): "stray_object",
    (10, 0): "long_object",
    (10, 3): "unused_code",
    (11, 0): "second_header",
    (11, 3): "late",
    (12, 5): "truncated",
    (12, 9): "trailer_first",
    (12, 4): "long_count",
    (13, 2): "missing",
    (13, 11): "long_count_crc",
    (14, 6): "identity_event",
    (14, 1): "identity_link",
    (15, 7): "unused_first",
    (15, 10): "count_crc",
    (16, 8): "crc",
    (1, 2): "late_edge",
    (2, 5): "late",
    (4, 9): "late_edge",
    (5, 0): "late",
    (6, 11): "late",
    (8, 1): "late_edge",
    (9, 10): "late",
    (10, 8): "late",
    (13, 6): "late_edge",
    (14, 4): "late",
}


def send_fault(stimulus, rng, kind, event, link, start, offset):
    """Sends link's frame of event with the fault kind. Returns the cycles it uses in the next window."""
    last = start + WINDOW_CYCLES - 1
    count = rng.randint(10, 40)
    objects = random_objects(rng, count)
    if kind == "crc":
        stimulus.place(rng, link, start + offset, frame(event, link, objects, crc_flip=1 << rng.randint(0, 15)), last)
    elif kind == "count":
        stimulus.place(rng, link, start + offset, frame(event, link, objects, count=count + 1), last)
    elif kind == "count_crc":
        stimulus.place(rng, link, start + offset, frame(event, link, objects, count=count - 1, crc_flip=0x8000), last)
    elif kind == "long_count":
        words = frame(event, link, random_objects(rng, 52 if count % 2 else 40), count=53 + count % 11)
        stimulus.place(rng, link, start + offset, words, last)
    elif kind == "long_count_crc":
        stimulus.place(rng, link, start + offset, frame(event, link, objects, count=60, crc_flip=0x0001), last)
    elif kind == "long_object":
        objects = random_objects(rng, 53)
        stimulus.place(rng, link, start + offset, frame(event, link, objects, count=52 + offset % 2), last)
    elif kind == "late":
        stimulus.place(rng, link, start + 4 + 5 * offset, frame(event, link, objects[:30]), last)
    elif kind == "late_edge":
        stimulus.place(rng, link, start + 4, frame(event, link, objects[:30]), last)
    elif kind == "identity_event":
        shift = 1 if event % 2 else -1
        stimulus.place(rng, link, start + offset, frame(event + shift, link, objects), last)
    elif kind == "identity_link":
        stimulus.place(rng, link, start + offset, frame(event, link, objects, link_field=link ^ 0x3), last)
    elif kind == "unused_code":
        words = frame(event, link, objects)
        words[count // 2] = (0b11 << 32) | (words[count // 2] & 0xFFFFFFFF)
        stimulus.place(rng, link, start + offset, words, last)
    elif kind == "unused_first":
        words = [(0b11 << 32) | rng.getrandbits(32)] + frame(event, link, objects)
        stimulus.place(rng, link, start, words, last)
    elif kind == "second_header":
        words = frame(event, link, objects)
        words.insert(count // 2, header_word(event, link, count))
        stimulus.place(rng, link, start + offset, words, last)
    elif kind == "stray_object":
        stimulus.send(link, start, object_word(random_object(rng)))
        stimulus.place(rng, link, start + 2, frame(event, link, objects), last)
    elif kind == "trailer_first":
        stimulus.send(link, start + 1, trailer_word(rng.getrandbits(16)))
        stimulus.place(rng, link, start + 3, frame(event, link, objects), last)
    elif kind == "junk_after_trailer":
        words = frame(event, link, objects) + [(0b11 << 32) | rng.getrandbits(32), header_word(event, link, 3)]
        stimulus.place(rng, link, start + offset, words, last)
    elif kind == "truncated":
        objects = random_objects(rng, 41)
        words = frame(event, link, objects)[:-1]
        stimulus.place_at(link, [start + cycle for cycle in range(0, 41)] + [last], words)
    elif kind == "truncated_spill":
        words = frame(event, link, random_objects(rng, 52))
        cycles = [start + 2 + cycle for cycle in range(49)] + [last - 2, last - 1, last, last + 1, last + 2]
        stimulus.place_at(link, cycles, words)
        return 3
    elif kind != "missing":
        raise CaseError("unknown fault %s" % kind)
    return 0


def case_errors():
    rng = random.Random(303)
    stimulus = Stimulus()
    events = 16
    first = 2040
    spill = {}
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            event = first + index
            offset = 0 if link == 0 else rng.randint(0, 3)
            offset = max(offset, spill.pop(link, 0))
            kind = ERROR_PLAN.get((index, link))
            if kind:
                used = send_fault(stimulus, rng, kind, event, link, start, offset)
                if used:
                    spill[link] = used
                continue
            count = rng.choice([0, 1, 12, 52] + [rng.randint(2, 51)] * 4)
            words = frame(event, link, random_objects(rng, count), header_spare=rng.getrandbits(10),
                          trailer_spare=rng.getrandbits(16))
            stimulus.place(rng, link, start + offset, words, start + WINDOW_CYCLES - 1)
    saturating = errors_register(4, LONG)

    # Give every error counter that stands still after the traffic its own
    # start, below the carry into bit 5, 6 or 7.
    standing = [errors_register(link, cause) for link in range(LINKS) for cause in range(8) if cause != MISSING]
    starts = [register for register in standing if register != saturating]
    config = [saturating + (254,)]
    config += [register + (below_carry(8, 7 - index % 3, 1 + index // 3),) for index, register in enumerate(starts)]

    def counters(model):
        return [(TOP_NODE, REG_STATUS)] + error_registers(model)

    expected = {
        CRC: {1, 6, 8}, COUNT: {2, 10}, LONG: {0, 3, 4, 11}, LATE: set(range(LINKS)), TRUNCATED: {5, 8},
        MISSING: {2, 9}, IDENTITY: {1, 4, 6, 10}, FORMAT: {0, 3, 6, 7, 8, 9},
    }
    details = {
        (LONG, "count over 52"), (LONG, "object 53"), (IDENTITY, "event number"), (IDENTITY, "link number"),
        (FORMAT, "word before the header"), (FORMAT, "unused code"), (FORMAT, "second header"),
        (LATE, "header in cycle 4"),
    }

    def check(model):
        expect(model.locks == [(event_start(1), 0, first + 1)], "lock at %s" % model.locks)
        values = [value for _, _, value in config]
        expect(len(set(values)) == len(values), "two error counters start alike")
        expect(set(counters(model)[1:]) == set(standing), "an error counter is not read back")
        late_in_lock = [link for number, _, link, verdict, _ in model.verdicts
                        if number == first + 1 and verdict == LATE]
        expect(late_in_lock == [2], "no LATE drop in the window of the lock")
        traffic = [verdict for verdict in model.verdicts if (verdict[0] - first) % 4096 <= events]
        for cause, links in expected.items():
            seen = {link for _, _, link, verdict, _ in traffic if verdict == cause and link in links}
            counted = {link for link in range(LINKS) if model.errors[link][cause]}
            expect(seen == links and links <= counted, "%s on links %s, planned %s"
                   % (CAUSE_NAMES[cause], sorted(seen), sorted(links)))
        found = {(verdict, detail) for _, _, _, verdict, detail in traffic}
        for cause, detail in details:
            expect((cause, detail) in found, "no %s drop by %s" % (CAUSE_NAMES[cause], detail))
        spilled = [verdict for number, _, link, verdict, detail in traffic
                   if link == 8 and number == first + 7]
        expect(spilled == [FORMAT], "the spilled words of link 8 are not a FORMAT drop")
        expect(model.errors[4][LONG] == 255, "ERRORS_4_2 does not saturate")
        planned = set(ERROR_PLAN) | {(7, 8)}
        for number, _, link, _, _ in traffic:
            expect((number - first, link) in planned, "unplanned drop of link %d in event %d" % (link, number))
        committed = [event for event in model.events if event.number == first + 3 and 5 not in event.causes]
        expect(committed, "words after the trailer spoil the frame")

    return Case("errors", events, stimulus, event_start(events), config=config, counters=counters,
                check=check)


def case_links():
    rng = random.Random(404)
    stimulus = Stimulus()
    events = 12
    first = 77
    silent = 4
    masked = 10
    counts = {}
    for link in range(LINKS):
        forced = {1 + link % events: 0, 1 + (link + 6) % events: 52}
        previous = None
        for index in range(events + 1):
            if index in forced:
                count = forced[index]
            else:
                following = forced.get(index + 1)
                count = rng.choice([value for value in range(53) if value not in (previous, following)])
            counts[(index, link)] = count
            previous = count
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            if link == silent:
                continue
            offset = 0 if link == 0 else rng.randint(0, 3)
            words = frame(first + index, link, random_objects(rng, counts[(index, link)]))
            stimulus.place(rng, link, start + offset, words, start + WINDOW_CYCLES - 1)
    config = [(TOP_NODE, REG_LINK_MASK, 1 << masked)]

    def counters(model):
        registers = [(TOP_NODE, REG_STATUS), (TOP_NODE, REG_LINK_MASK)]
        registers += [errors_register(masked, cause) for cause in range(8)]
        registers += [register for register in error_registers(model) if register not in registers]
        return registers + overflow_registers()

    def check(model):
        traffic = [event for event in model.events if event.number < first + events + 1]
        expect(len(traffic) == events, "%d events" % len(traffic))
        for event in traffic:
            expect(event.flags == 1 << silent, "event %d flags %03x" % (event.number, event.flags))
        for index in range(1, events + 1):
            for link in range(LINKS):
                if link != silent:
                    expect(counts[(index, link)] != counts[(index - 1, link)], "count repeats")
        expect(not any(model.errors[masked]), "the masked link counts")

    return Case("links", events, stimulus, event_start(events), config=config, counters=counters,
                check=check)


def case_lock():
    rng = random.Random(505)
    stimulus = Stimulus()
    partial = 2
    events = 10
    first = 4093
    release = event_start(partial) + 1
    for index in range(partial + events + 1):
        start = event_start(index)
        for link in range(LINKS):
            event = first + index
            if index == partial and link == 7:
                event += 1
            words = frame(event, link, random_objects(rng, rng.randint(20, 52)))
            stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    resets = [(0, release)]
    counters = [(TOP_NODE, REG_STATUS)] + [errors_register(link, link % 5) for link in range(LINKS)]
    counters += overflow_registers()

    def check(model):
        lock = event_start(partial + 1)
        expect(model.locks == [(lock, 0, 0)], "lock at %s, planned cycle %d" % (model.locks, lock))
        headers = [event_start(partial) + link % 4 for link in range(LINKS)]
        expect(min(headers) < release and max(headers) >= release + 2, "the release is not inside the headers")
        expect(len(model.events) >= events, "%d events" % len(model.events))

    return Case("lock", events, stimulus, event_start(partial + events), resets=resets,
                counters=counters, check=check)


def case_identity():
    rng = random.Random(606)
    stimulus = Stimulus()
    events = 10
    first = 3000
    masked = 7
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            event = first + index
            objects = random_objects(rng, rng.randint(20, 52) if link != masked else 30)
            if link == masked:
                stimulus.place(rng, link, start - 20, frame(event, link, objects), start - 20 + 40)
                continue
            if link == 5:
                words = frame(event - 1, link, objects)
                stimulus.place(rng, link, start, words, start + WINDOW_CYCLES - 1)
                continue
            link_field = 13 if link == 9 else None
            words = frame(event, link, objects, link_field=link_field)
            stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    config = [(TOP_NODE, REG_LINK_MASK, 1 << masked)]

    def counters(model):
        registers = [(TOP_NODE, REG_STATUS), (TOP_NODE, REG_LINK_MASK)]
        registers += [errors_register(masked, cause) for cause in range(8)]
        return registers + [register for register in error_registers(model) if register not in registers]

    def check(model):
        expect(model.locks == [(event_start(1), 0, first + 1)], "lock at %s" % model.locks)
        traffic = model.events[:events]
        for event in traffic:
            expect(event.flags == (1 << 5) | (1 << 9), "event %d flags %03x" % (event.number, event.flags))
        expect(model.errors[5][IDENTITY] == events and model.errors[9][IDENTITY] == events, "IDENTITY counts")

    return Case("identity", events, stimulus, event_start(events), config=config, counters=counters,
                check=check)


SET_A = [(-200, -20, 60), (-256, 0, 255), (-100, 50, 200), (-64, -64, 100)]
SET_B = [(-150, 10, 90), (-255, 1, 254), (-30, 100, 170), (80, -120, 200)]


def case_boundaries():
    rng = random.Random(707)
    stimulus = Stimulus()
    events = 28
    first = 512
    for index in range(events + 1):
        start = event_start(index)
        for partition in range(PARTITIONS):
            near = []
            for boundaries in (SET_A[partition], SET_B[partition]):
                for boundary in boundaries:
                    for eta in (boundary - 1, boundary, boundary + 1):
                        if -256 <= eta <= 255:
                            near.append(random_object(rng, eta=eta))
            rng.shuffle(near)
            for local in range(LINKS_PER_PARTITION):
                link = 3 * partition + local
                objects = near[local::3] + random_objects(rng, rng.randint(4, 20))
                rng.shuffle(objects)
                offset = 0 if link == 0 else rng.randint(0, 3)
                words = frame(first + index, link, objects)
                stimulus.place(rng, link, start + offset, words, start + WINDOW_CYCLES - 1)
    counters = [(TOP_NODE, REG_STATUS)] + boundary_registers()
    case = Case("boundaries", events, stimulus, event_start(events), config=boundary_writes(SET_A),
                counters=counters, config_b=boundary_writes(SET_B))

    def check_b(model_a, model_b):
        expect([event.flags for event in model_a.events] == [event.flags for event in model_b.events],
               "the sets change the verdicts")
        for link in range(2):
            words_a = dict(model_a.tx_words(link, case.cycles))
            words_b = dict(model_b.tx_words(link, case.cycles))
            expect(words_a.keys() == words_b.keys(), "the sets change the output timing")
            for event in model_a.events[:events]:
                cycles = range(event.start + OUTPUT_LATENCY, event.start + OUTPUT_LATENCY + FRAME_WORDS)
                expect(any(words_a[cycle] != words_b[cycle] for cycle in cycles),
                       "event %d is the same under both sets on tx%d" % (event.number, link))
        for event_a, event_b in zip(model_a.events[:events], model_b.events[:events]):
            for partition in range(PARTITIONS):
                expect(event_a.results[partition] != event_b.results[partition],
                       "partition %d sorts event %d alike under both sets" % (partition, event_a.number))
        for partition in range(PARTITIONS):
            expect(model_b.partitions[partition].active == list(SET_B[partition]), "set B is not active")

    return replace(case, check_b=check_b)


def case_order():
    rng = random.Random(808)
    stimulus = Stimulus()
    events = 8
    first = 640
    cut_ties = 0
    for index in range(events + 1):
        start = event_start(index)
        per_link = [[] for _ in range(LINKS)]
        for partition in range(PARTITIONS):
            for region in range(REGIONS):
                total = 12 if (partition, region) == (0, 3) else rng.randint(9, 15)
                pool = rng.sample(range(1, 1024), 5)
                owners = [rng.randrange(3) for _ in range(total)]
                pts = [rng.choice(pool) for _ in range(total)]

                # force one tie across links and one within a link
                owners[0], owners[1], owners[2], owners[3] = 0, 1 + index % 2, 2, 2
                pts[1] = pts[0]
                pts[3] = pts[2]
                for local in range(3):
                    while owners.count(local) > 12:
                        owners[owners.index(local)] = (local + 1) % 3
                expect(owners[0] != owners[1] and owners[2] == owners[3], "the forced ties are lost")
                words = set()
                for owner, pt in zip(owners, pts):
                    payload = random_object(rng, region, pt=pt)
                    while payload in words:
                        payload = random_object(rng, region, pt=pt)
                    words.add(payload)
                    per_link[3 * partition + owner].append(payload)
                ranked = sorted(pts, reverse=True)
                if total > 12 and ranked[11] == ranked[12] and index >= 1:
                    cut_ties += 1
        for link in range(LINKS):
            objects = per_link[link]
            rng.shuffle(objects)
            offset = 0 if link == 0 else rng.randint(0, 3)
            stimulus.place(rng, link, start + offset, frame(first + index, link, objects),
                           start + WINDOW_CYCLES - 1)
    counters = [(TOP_NODE, REG_STATUS)] + overflow_registers()

    def check(model):
        expect(cut_ties > 0, "no tie at the cut of rank 12")
        for event in model.events[:events]:
            expect(not event.flags, "event %d drops a frame" % event.number)
            slice3 = event.results[0][3]
            expect(len(set(slice3)) == 12 and 0 not in slice3, "partition 0 slice 3 is not 12 distinct objects")
            for partition in range(PARTITIONS):
                for region in range(REGIONS):
                    pts = [object_pt(payload) for payload in event.arrivals[partition][region]]
                    expect(len(pts) != len(set(pts)), "no tie in region %d.%d" % (partition, region))

    return Case("order", events, stimulus, event_start(events), counters=counters, check=check)


def case_core_reset():
    rng = random.Random(909)
    stimulus = Stimulus()
    restart = 7
    events = 16
    first = 222
    masked = 11
    sent = set()
    low = event_start(restart - 1) + 10
    high = event_start(restart)
    for index in range(events + 1):
        start = event_start(index)
        for link in range(LINKS):
            if index == restart:
                offset = link % 2
            else:
                offset = 0 if link == 0 else rng.randint(0, 3)
            crc_flip = 0x0004 if (index, link) == (4, 2) else 0
            objects = random_objects(rng, rng.randint(30, 52))
            if link == masked and index > restart:
                sent.update(objects)
            words = frame(first + index, link, objects, crc_flip=crc_flip)
            if index == restart - 1:
                stimulus.place_at(link, range(start + offset, start + offset + len(words)), words)
            else:
                stimulus.place(rng, link, start + offset, words, start + WINDOW_CYCLES - 1)
    config = [(TOP_NODE, REG_LINK_MASK, 1 << masked)] + boundary_writes([DEFAULT_BOUNDARIES, DEFAULT_BOUNDARIES,
                                                                        (-50, 20, 90), DEFAULT_BOUNDARIES])
    resets = [(low, high)]

    def counters(model):
        registers = [(TOP_NODE, REG_STATUS), (TOP_NODE, REG_LINK_MASK)]
        registers += error_registers(model, samples_per_link=8)
        return registers + boundary_registers() + overflow_registers()

    def check(model):
        locks = [cycle for cycle, _, _ in model.locks]
        expect(locks == [event_start(1), event_start(restart + 2)], "locks at %s" % locks)
        cut = [event for event in model.events if event.start + OUTPUT_LATENCY < low <=
               event.start + OUTPUT_LATENCY + FRAME_WORDS - 1]
        expect(len(cut) == 1, "no output frame is cut by the reset")
        expect(model.errors[2][CRC] == 0, "the reset does not clear the counters")
        output = {payload for event in model.events for region in event.results[3] for payload in region}
        expect(sent & output, "link 11 is not unmasked by the reset")
        mid_frame = [link for link in range(LINKS)
                     if (low - 1, link) in stimulus.words and (low, link) in stimulus.words]
        expect(len(mid_frame) == LINKS, "the reset does not fall in the middle of the frames")
        expect((high, 0) in stimulus.words and (high + 1, 1) in stimulus.words, "no header after the release")

    output_events = (restart - 2) + (events - restart - 1)
    return Case("core_reset", output_events, stimulus, event_start(events), config=config, resets=resets,
                counters=counters, check=check)


# Each round: the event, the window cycle of the re-lock write, the window
# cycle of the stray note header, the form of the headers around the first
# cycle that the timer may note, and whether the abandoned window carries
# objects. A re-lock in window cycle 59 or later lets the event close, so the
# hold runs to its window cycle 120. One in cycle 58 abandons it, and the
# hold runs to cycle 120 of the event before, which is cycle 60 of this one.
RELOCK_ROUNDS = [
    (474, 74, 92, "far", False),
    (1478, 74, 90, "run", False),
    (2511, 74, 93, "far", False),
    (3062, 74, 91, "run", False),
    (3067, 74, None, "full", False),
    (3072, 59, 92, "far", False),
    (3501, 60, 91, "run", False),
    (3998, 58, None, "far", False),
    (4094, 80, 93, "run", True),
]
ABANDONED_OBJECTS = 8
LOCK_OBJECTS = 10
OBJECT_REGION = 2


def first_note(relock):
    return 2 * WINDOW_CYCLES if relock >= WINDOW_CYCLES - 1 else WINDOW_CYCLES


def case_relock_slot():
    rng = random.Random(1111)
    stimulus = Stimulus()
    writes = {}
    starts = []
    expected_locks = []
    lock_objects = {}

    def full_frame(event, link, in_order=False):
        if in_order:
            regions = [(link % LINKS_PER_PARTITION + step) % REGIONS for step in range(REGIONS)]
            objects = [random_object(rng, region) for region in regions for _ in range(BANK_ENTRIES)]
        else:
            objects = [random_object(rng, region) for region in range(REGIONS) for _ in range(BANK_ENTRIES)]
            rng.shuffle(objects)
        return frame(event, link, objects)

    # note, then lock to the event before the first round
    start = event_start(0)
    first = RELOCK_ROUNDS[0][0]
    stimulus.send(0, start - 14, header_word(first - 2, 0, 0))
    for link in range(LINKS):
        words = frame(first - 1, link, random_objects(rng, rng.randint(0, 20)))
        stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    expected_locks.append((start, 0, first - 1))
    start += WINDOW_CYCLES

    for index, (event, relock, note, form, abandoned) in enumerate(RELOCK_ROUNDS):
        starts.append(start)
        anchor = first_note(relock)

        # the event in full from cycle 0, then a re-lock
        for link in range(LINKS):
            stimulus.place_at(link, range(start, start + 4 * BANK_ENTRIES + 2), full_frame(event, link))
        writes[start + relock] = [(TOP_NODE, REG_COMMAND, COMMAND_RELOCK)]

        # Send a frame of the next event on link 0 before the re-lock, so that
        # the abandoned window leaves written objects and running counts.
        if abandoned:
            objects = [random_object(rng, OBJECT_REGION) for _ in range(ABANDONED_OBJECTS)]
            stimulus.place_at(0, range(start + WINDOW_CYCLES, start + WINDOW_CYCLES + len(objects) + 2),
                              frame(event + 1, 0, objects))

        # A note of E + 3 and frames of E + 4, in the slot of E. The first
        # regions of each frame are those that its bank does not read in E's
        # last two phases, so that a timer that takes E + 4 shows in E's
        # output frame before any collision in the bank.
        if note is not None:
            stimulus.send(0, start + note, header_word(event + 3, 0, 0))
            for link in range(1, LINKS):
                words = full_frame(event + 4, link, in_order=True)
                stimulus.place_at(link, range(start + note + 1, start + note + 51), words)

        # Lock at the earliest cycle. A far note a cycle early stops the lock
        # if it is taken, and a run of numbers locks a cycle early.
        if index + 1 < len(RELOCK_ROUNDS):
            lock = RELOCK_ROUNDS[index + 1][0] - 1
        else:
            lock = event + 5 if abandoned else event + 4
        early = (lock + 2048) % 4096 if form != "run" else lock - 2
        stimulus.send(0, start + anchor - 1, header_word(early, 0, 0))
        stimulus.send(0, start + anchor, header_word(lock - 1, 0, 0))
        if form == "full":
            for link in range(LINKS):
                stimulus.place_at(link, range(start + anchor + 1, start + anchor + 51), full_frame(lock, link))
        elif abandoned:
            objects = [random_object(rng, OBJECT_REGION) for _ in range(LOCK_OBJECTS)]
            lock_objects[start + anchor + 1] = objects
            stimulus.place_at(0, range(start + anchor + 1, start + anchor + len(objects) + 3), frame(lock, 0, objects))
        else:
            stimulus.place_at(0, range(start + anchor + 1, start + anchor + 23), frame(lock, 0, random_objects(rng, 20)))
        expected_locks.append((start + anchor + 1, 0, lock % 4096))
        start += anchor + 1 + WINDOW_CYCLES

    # one more window after the last lock
    for link in range(LINKS):
        words = frame(lock + 1, link, random_objects(rng, rng.randint(20, 52)))
        stimulus.place(rng, link, start + link % 4, words, start + WINDOW_CYCLES - 1)
    last_start = start

    def counters(model):
        return [(TOP_NODE, REG_STATUS)] + error_registers(model)

    closed = sum(1 for _, relock, _, _, _ in RELOCK_ROUNDS if relock >= WINDOW_CYCLES - 1)
    case = Case("relock_slot", len(RELOCK_ROUNDS) + closed + 2, stimulus, last_start, counters=counters,
                writes=writes)

    def moved(cycles):
        return {begin + cycles.get(relock, relock): [(TOP_NODE, REG_COMMAND, COMMAND_RELOCK)]
                for (_, relock, _, _, _), begin in zip(RELOCK_ROUNDS, starts)}

    def check(model):
        expect(model.locks == expected_locks, "locks at %s, planned %s" % (model.locks, expected_locks))
        for (event, relock, _, _, _), begin in zip(RELOCK_ROUNDS, starts):
            found = [item for item in model.events if item.start == begin]
            if relock >= WINDOW_CYCLES - 1:
                expect(len(found) == 1 and found[0].number == event and not found[0].flags,
                       "event %d is not output whole" % event)
            else:
                expect(not found, "event %d is output after a re-lock in cycle %d" % (event, relock))
            expect(not any(item.start == begin + WINDOW_CYCLES for item in model.events),
                   "the window after event %d is not abandoned" % event)
        same = [(event, lock) for (event, _, _, _, _), (_, _, lock) in zip(RELOCK_ROUNDS, expected_locks[1:])
                if event % 4 == lock % 4]
        expect(len(same) >= 2, "fewer than two locks to the slot of the event before")

        # the lock after the abandoned objects holds its own objects alone
        for begin, objects in lock_objects.items():
            found = [item for item in model.events if item.start == begin]
            expect(len(found) == 1, "no event at cycle %d" % begin)
            kept = [payload for payload in found[0].results[0][OBJECT_REGION] if payload]
            expect(sorted(kept) == sorted(objects), "the event at cycle %d holds %d objects of region %d, sent %d"
                   % (begin, len(kept), OBJECT_REGION, len(objects)))

        # the same outputs for a re-lock anywhere between the window start and the note
        results = observed(case, model)
        latest = min(note for _, relock, note, _, _ in RELOCK_ROUNDS if note is not None and relock > WINDOW_CYCLES) - 1
        for cycle in range(WINDOW_CYCLES + 1, latest + 1):
            shifted = moved({relock: cycle for _, relock, _, _, _ in RELOCK_ROUNDS if relock > WINDOW_CYCLES})
            expect(observed(case, run(replace(case, writes=shifted))) == results,
                   "a re-lock in window cycle %d gives other outputs" % cycle)

        # other outputs for a re-lock a cycle off in the last cycles of a window
        for relock, other in ((58, 59), (59, 58), (59, 60)):
            differs = observed(case, run(replace(case, writes=moved({relock: other})))) != results
            expect(differs == (other < WINDOW_CYCLES - 1 or relock < WINDOW_CYCLES - 1),
                   "a re-lock in cycle %d instead of %d gives %s outputs" % (other, relock,
                                                                            "other" if differs else "the same"))

        # other outputs from a model that keeps running counts over an abandoned window
        keep = Partition.abandon
        Partition.abandon = lambda partition: None
        try:
            kept_counts = observed(case, run(case))
        finally:
            Partition.abandon = keep
        expect(kept_counts != results, "running counts kept over an abandoned window give the same outputs")

    return replace(case, check=check)


RANDOM_FAULTS = ["crc", "count", "long_count", "late", "identity_event", "identity_link", "unused_code",
                 "second_header", "missing", "stray_object", "count_crc"]


def case_random():
    rng = random.Random(1010)
    stimulus = Stimulus()
    events = 20
    first = rng.randrange(4096)
    sets = []
    for _ in range(PARTITIONS):
        sets.append(tuple(sorted(rng.sample(range(-200, 200), 3))))
    masked = rng.randrange(1, LINKS)
    config = [(TOP_NODE, REG_LINK_MASK, 1 << masked)] + boundary_writes(sets)
    faults = {}
    while len(faults) < 12:
        faults[(rng.randint(2, events), rng.randrange(LINKS))] = rng.choice(RANDOM_FAULTS)
    for index in range(events + 1):
        start = event_start(index)
        pool = rng.sample(range(1024), 6)
        for link in range(LINKS):
            event = first + index
            offset = 0 if link == 0 else rng.randint(0, 3)
            kind = faults.get((index, link))
            if kind:
                send_fault(stimulus, rng, kind, event, link, start, offset)
                continue
            count = rng.choice([0, 52, rng.randint(1, 51), rng.randint(1, 51), rng.randint(20, 52)])
            objects = [random_object(rng, pt=rng.choice(pool) if rng.random() < 0.4 else None)
                       for _ in range(count)]
            words = frame(event, link, objects, header_spare=rng.getrandbits(10), trailer_spare=rng.getrandbits(16))
            stimulus.place(rng, link, start + offset, words, start + WINDOW_CYCLES - 1)

    def counters(model):
        registers = [(TOP_NODE, REG_STATUS), (TOP_NODE, REG_LINK_MASK)] + error_registers(model)
        return registers + boundary_registers() + overflow_registers()

    def check(model):
        expect(len(model.verdicts) >= 10, "only %d drops" % len(model.verdicts))
        expect(model.locks == [(event_start(1), 0, (first + 1) % 4096)], "lock at %s" % model.locks)

    return Case("random", events, stimulus, event_start(events), config=config, counters=counters,
                check=check)


CASE_BUILDERS = [case_workload, case_overflow, case_errors, case_links, case_lock, case_identity,
                 case_boundaries, case_order, case_core_reset, case_random, case_relock_slot]


def main():
    failures = 0
    total = 0
    for builder in CASE_BUILDERS:
        try:
            case = builder()
            build(case)
        except CaseError as error:
            failures += 1
            print("  FAILED: %s" % error)
    for _, _, names in os.walk(CASES):
        total += len(names)
    size = sum(os.path.getsize(os.path.join(path, name)) for path, _, names in os.walk(CASES) for name in names)
    print("%d cases, %d files, %.2f MB, %d failed" % (len(CASE_BUILDERS), total, size / 1e6, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
