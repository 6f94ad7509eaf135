#!/usr/bin/env python3
# Arjuno-RDS reference model checks
"""Directed checks of the model: python3 model/test_model.py

With --bad every check is given a deliberately wrong input instead, and
every check must then fail.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rds_model import (  # noqa: E402
    COMMAND_APPLY, COMMAND_RELOCK, COUNT, CRC, FORMAT, IDENTITY, LATE, LONG, MISSING, N, REG_ACTIVE, REG_BOUNDARY,
    REG_COMMAND, REG_ERRORS, REG_LINK_MASK, REG_OVERFLOW, REG_OVERFLOW_CLEAR, STATUS_ADDRESS, STATUS_OK, TOP_NODE,
    TRUNCATED, RdsModel, arrival_links, crc16, header_word, object_eta, object_payload, object_word, region_of,
    simulate, trailer_word,
)

CHECKS = []
VALID = 1 << 34
FIRST_START = 70
WINDOW = 60


def check(function):
    CHECKS.append(function)
    return function


def long_division_crc(bits):
    """CRC-16 0x1021 with initial 0xFFFF as the remainder of a GF(2) long division."""
    length = len(bits)
    message = int("".join(str(bit) for bit in bits), 2)
    message ^= 0xFFFF << (length - 16)
    dividend = message << 16
    divisor = 0x11021
    for position in range(length + 15, 15, -1):
        if dividend >> position & 1:
            dividend ^= divisor << (position - 16)
    return dividend


def bits_of(values, width):
    return [(value >> bit) & 1 for value in values for bit in range(width - 1, -1, -1)]


def frame_words(event, link, objects, count=None, crc_flip=0, link_field=None):
    count = len(objects) if count is None else count
    header = header_word(event, link if link_field is None else link_field, count)
    crc = crc16([header & 0xFFFFFFFF] + list(objects), 32) ^ crc_flip
    return [header] + [object_word(payload) for payload in objects] + [trailer_word(crc)]


class Scenario:
    """Traffic with a noting header in cycle 10 and windows from cycle 70 on."""

    def __init__(self, event=0x2A5, windows=2):
        self.event = event
        self.windows = windows
        self.words = {}
        self.silent = set()
        self.send(0, 10, header_word(event - 1, 0, 0))

    def start(self, window):
        return FIRST_START + WINDOW * window

    def send(self, link, cycle, word):
        assert (cycle, link) not in self.words, "two words of link %d in cycle %d" % (link, cycle)
        self.words[(cycle, link)] = word

    def sequence(self, link, cycle, words):
        for offset, word in enumerate(words):
            self.send(link, cycle + offset, word)

    def frame(self, link, window, objects, offset=1, **options):
        self.sequence(link, self.start(window) + offset, frame_words(self.event + window, link, objects, **options))

    def run(self, config=(), resets=(), writes=None, cycles=None):
        cycles = cycles or self.start(self.windows) + 280
        return simulate(self.lanes(cycles), cycles, config, resets, writes)

    def lanes(self, cycles):
        # empty frames on the links that a window leaves idle
        for window in range(self.windows):
            start = self.start(window)
            for link in range(12):
                idle = all((cycle, link) not in self.words for cycle in range(start, start + WINDOW))
                if idle and (link, window) not in self.silent:
                    self.sequence(link, start, frame_words(self.event + window, link, []))
        rx = [[0] * 12 for _ in range(cycles)]
        for (cycle, link), word in self.words.items():
            rx[cycle][link] = VALID | word
        return rx


def output_frame(model, window, link):
    start = FIRST_START + WINDOW * window + 162
    return [model.tx[link].get(cycle) for cycle in range(start, start + 4 * N + 2)]


def locate(model, window, payload):
    """Partition, slice and rank of an object in the output frame of a window."""
    found = []
    for link in range(2):
        words = output_frame(model, window, link)
        for word_index, word in enumerate(words[1:-1]):
            for half in range(2):
                if word is not None and (word >> (32 * half)) & 0xFFFFFFFF == payload:
                    found.append((word_index // N, 2 * link + half, word_index % N))
    return found[0] if len(found) == 1 else found


def obj(pt, eta, phi=0, kind=0):
    return object_payload(pt, eta, phi, kind)


def causes(model, window):
    event = model.events[window]
    return {link: cause for link, (cause, _) in event.causes.items()}


def show(value):
    if isinstance(value, int) and value > 0xFFFF:
        return "0x%X" % value
    if isinstance(value, (list, tuple)):
        return "[%s]" % ", ".join(show(item) for item in value)
    return str(value)


def compare(name, got, expected):
    return [] if got == expected else ["%s: got %s, expected %s" % (name, show(got), show(expected))]


# Checks

@check
def crc_long_division(bad):
    header = header_word(0x123, 5, 3) & 0xFFFFFFFF
    objects = [obj(512, -100, 17, 3), obj(1023, 255, 511, 15), obj(0, -256, 0, 0)]
    payloads = [header] + objects
    divided = [payload ^ (1 << 7 if bad and index == 2 else 0) for index, payload in enumerate(payloads)]
    problems = compare("frame CRC", crc16(payloads, 32), long_division_crc(bits_of(divided, 32)))
    text = b"123456789"
    problems += compare("check value", crc16(text, 8), 0x29B1)
    problems += compare("check value by division", long_division_crc(bits_of(text, 8)), 0x29B1)
    output = [0x0123456789ABCDEF, 0xFFFFFFFF00000000, 0]
    problems += compare("64-bit words", crc16(output, 64), long_division_crc(bits_of(output, 64)))
    return problems


@check
def crc_in_frame(bad):
    scenario = Scenario()
    objects = [obj(300, 10, 1, 1), obj(200, -10, 2, 2)]
    header = header_word(scenario.event, 3, 2)
    crc = long_division_crc(bits_of([header & 0xFFFFFFFF] + objects, 32))
    scenario.sequence(3, scenario.start(0) + 2, [header] + [object_word(payload) for payload in objects]
                      + [trailer_word(crc ^ (1 if bad else 0))])
    model = scenario.run()
    problems = compare("causes", causes(model, 0).get(3), None)
    problems += compare("object", locate(model, 0, objects[0]), (1, 2, 0))
    return problems


@check
def region_rule(bad):
    cases = [
        ((-128, 0, 128), [(-256, 0), (-129, 0), (-128, 1), (-127, 1), (-1, 1), (0, 2), (127, 2), (128, 3), (255, 3)]),
        ((-256, -1, 255), [(-256, 1), (-2, 1), (-1, 2), (0, 2), (254, 2), (255, 3)]),
        ((100, -100, 100), [(-101, 0), (-100, 1), (99, 1), (100, 3)]),
    ]
    problems = []
    for boundaries, pairs in cases:
        for eta, region in pairs:
            problems += compare("eta %d in %s" % (eta, boundaries), region_of(eta - int(bad), boundaries), region)

    # through the model with the reset boundaries, 0x180 read as -128
    scenario = Scenario()
    pairs = cases[0][1]
    objects = [obj(1000 - index, eta - int(bad), index, 5) for index, (eta, _) in enumerate(pairs)]
    scenario.frame(4, 0, objects)
    model = scenario.run()
    for payload, (eta, region) in zip(objects, pairs):
        place = locate(model, 0, payload)
        problems += compare("eta %d at the chip" % eta, place[1] if isinstance(place, tuple) else place, region)
    return problems


@check
def arrival_table(bad):
    table = {
        0: [0, None, 2, 1],
        1: [1, 0, None, 2],
        2: [2, 1, 0, None],
        3: [None, 2, 1, 0],
    }
    if bad:
        table[2] = [1, 2, 0, None]
    problems = []
    for region, phases in table.items():
        problems += compare("region %d" % region, arrival_links(region), [link for link in phases if link is not None])
    return problems


@check
def tie_order(bad):
    scenario = Scenario()
    etas = [-200, -50, 50, 200]
    frames = {link: [] for link in range(3)}
    objects = {}
    for region, eta in enumerate(etas):
        for link in range(3):
            pt = 400 + (1 if bad and link == 2 else 0)
            objects[(region, link, 0)] = obj(pt, eta, 10 * region + link, link)
            frames[link].append(objects[(region, link, 0)])
        objects[(region, 1, 1)] = obj(400, eta, 100 + region, 9)
        frames[1].append(objects[(region, 1, 1)])
    for link in range(3):
        scenario.frame(3 + link, 0, frames[link])
    model = scenario.run()

    # region r: links by the table, then link 1's second object after its first
    expected = {
        0: [(0, 0), (2, 0), (1, 0), (1, 1)],
        1: [(1, 0), (1, 1), (0, 0), (2, 0)],
        2: [(2, 0), (1, 0), (1, 1), (0, 0)],
        3: [(2, 0), (1, 0), (1, 1), (0, 0)],
    }
    problems = []
    for region, order in expected.items():
        ranks = []
        for link, which in order:
            place = locate(model, 0, objects[(region, link, which)])
            ranks.append(place[2] if isinstance(place, tuple) else None)
        problems += compare("region %d ranks" % region, ranks, [0, 1, 2, 3])
    return problems


@check
def top_n(bad):
    scenario = Scenario()
    pts = [5, 900, 17, 300, 300, 1023, 0, 64, 65, 2, 511, 512, 100]
    if bad:
        pts[6] = 1000
    objects = [obj(pt, -200, index, 1) for index, pt in enumerate(pts)]

    # two links, since one link's bank holds twelve objects of a region
    scenario.frame(6, 0, objects[:7])
    scenario.frame(8, 0, objects[7:])
    model = scenario.run()
    words = output_frame(model, 0, 0)[1 + 2 * N:1 + 3 * N]
    ranked = [word & 0xFFFFFFFF for word in words]
    expected = [objects[index] for index in (5, 1, 11, 10, 3, 4, 12, 8, 7, 2, 0, 9)]
    return compare("partition 2 slice 0", ranked, expected)


@check
def drop_causes(bad):
    scenario = Scenario()
    few = [obj(100 + index, 0, index, 0) for index in range(5)]
    unused = 0b11 << 32

    def words(window, link, objects=few, **options):
        return frame_words(scenario.event + window, link, objects, **options)

    # window, link, first cycle, words, cause
    plan = [
        (0, 1, 1, words(0, 1, crc_flip=0x0040), CRC),
        (0, 2, 1, words(0, 2, count=6), COUNT),
        (0, 3, 1, words(0, 3, few * 10 + few[:2], count=53), LONG),
        (0, 4, 1, words(0, 4, few * 10 + few[:3], count=52), LONG),
        (0, 5, 4, words(0, 5), LATE),
        (0, 6, 1, words(0, 6)[:-1], TRUNCATED),
        (0, 7, 0, [], MISSING),
        (0, 8, 1, words(0, 8, link_field=9), IDENTITY),
        (0, 9, 3, words(1, 9), IDENTITY),
        (0, 10, 0, [object_word(few[0])] + words(0, 10), FORMAT),
        (0, 11, 2, words(0, 11)[:2] + [unused] + words(0, 11)[2:], FORMAT),
        (1, 1, 0, [trailer_word(0)] + words(1, 1), FORMAT),
        (1, 2, 0, words(1, 2)[:2] + [header_word(scenario.event + 1, 2, 5)] + words(1, 2)[2:], FORMAT),
        (1, 3, 1, words(1, 3, count=60, crc_flip=1), LONG),
        (1, 4, 1, words(1, 4, count=4, crc_flip=1), COUNT),
        (1, 5, 0, [unused] + words(1, 5, count=9), FORMAT),
        (1, 6, 0, [], MISSING),
        (1, 7, 3, words(1, 7) + [unused, header_word(scenario.event, 7, 0)], None),
        (1, 8, 4, words(1, 8, link_field=0), LATE),
    ]
    for window, link, offset, sequence, _ in plan:
        if bad:
            scenario.frame(link, window, few, offset=2)
        elif sequence:
            scenario.sequence(link, scenario.start(window) + offset, sequence)
        else:
            scenario.silent.add((link, window))
    model = scenario.run()
    problems = []
    for window, link, _, _, cause in plan:
        problems += compare("window %d link %d" % (window, link), causes(model, window).get(link), cause)
    return problems


@check
def truncated_spill(bad):
    scenario = Scenario(windows=3)
    event = scenario.event
    objects = [obj(700 + index, 20, index, 2) for index in range(40)]
    words = frame_words(event, 7, objects)
    last = scenario.start(1) - 1

    # 37 words by cycle 37, objects in cycles 57 to 59, the rest after the window
    cycles = list(range(scenario.start(0) + 1, scenario.start(0) + 38)) + [last - 2, last - 1, last, last + 1, last + 2]
    if bad:
        cycles = cycles[:-2] + [last - 4, last - 3]
        cycles.sort()
    for cycle, word in zip(cycles, words):
        scenario.send(7, cycle, word)
    scenario.frame(7, 2, objects[:3], offset=0)
    model = scenario.run()
    got = [causes(model, window).get(7) for window in range(3)]
    problems = compare("verdicts", got, [TRUNCATED, FORMAT, None])
    problems += compare("window 2 object", locate(model, 2, objects[0]), (2, 2, 2))
    return problems


@check
def masked_link(bad):
    scenario = Scenario()
    objects = [obj(900, 60, 3, 3)]
    scenario.send(6, scenario.start(0) - 30, header_word(scenario.event, 6, 0))
    scenario.sequence(6, scenario.start(0) + 2, [(0b11 << 32)] + frame_words(scenario.event, 6, objects))
    scenario.frame(5, 0, [obj(100, 60, 1, 1)])
    mask = [] if bad else [(TOP_NODE, REG_LINK_MASK, 1 << 6)]
    model = scenario.run(config=mask)
    problems = compare("lock", [cycle for cycle, _, _ in model.locks], [scenario.start(0)])
    problems += compare("flags", model.events[0].flags & (1 << 6), 0)
    problems += compare("FORMAT count", model.read(TOP_NODE, REG_ERRORS + 8 * 6 + FORMAT), 0)
    problems += compare("object", locate(model, 0, objects[0]), [])
    return problems


@check
def output_layout(bad):
    scenario = Scenario(event=0x2A5)
    lower = obj(777, 50, 33, 7)
    upper = obj(555, -50, 44, 2)
    link = 4 if bad else 7
    scenario.frame(link, 0, [lower, upper])
    scenario.frame(11, 0, [], offset=0, crc_flip=1)
    model = scenario.run()
    tx0 = output_frame(model, 0, 0)
    tx1 = output_frame(model, 0, 1)
    problems = compare("tx0 header", tx0[0], 0x2_1E2A50C000000000)
    problems += compare("tx1 header", tx1[0], 0x2_1E2A51C000000000)

    # partition 2: slice 2 rank 0 is word 24 of tx1 low, slice 1 rank 0 word 24 of tx0 high
    problems += compare("tx1 word 24", tx1[1 + 24], (0b01 << 64) | lower)
    problems += compare("tx0 word 24", tx0[1 + 24], (0b01 << 64) | (upper << 32))
    for name, words in (("tx0", tx0), ("tx1", tx1)):
        used = [index for index, word in enumerate(words[1:-1]) if word != 0b01 << 64]
        problems += compare(name + " words in use", used, [24])
    for name, words in (("tx0", tx0), ("tx1", tx1)):
        payloads = [word & ((1 << 64) - 1) for word in words[1:-1]]
        crc = long_division_crc(bits_of(payloads, 64))
        trailer = (0b10 << 64) | (0xE1 << 56) | (0x2A5 << 44) | (0x800 << 32) | crc
        problems += compare(name + " trailer", words[-1], trailer)

    # valid only in cycles 162 to 211 of the window
    start = FIRST_START
    used = sorted(cycle for cycle in model.tx[0] if cycle < start + 220)
    problems += compare("tx0 cycles", (used[0] - start, used[-1] - start, len(used)), (162, 211, 50))
    return problems


@check
def lock_rules(bad):
    words = {}

    def header(link, cycle, event):
        words[(cycle, link)] = VALID | header_word(event, link, 0)

    # noted 4094, 4094 and 5 ignored, ties to the lowest link, masked link 1 ignored
    header(3, 20, 4094)
    header(2, 30, 5)
    header(4, 40, 4094)
    header(6, 50, 4095)
    header(4, 50, 7)
    header(1, 60, 4095)
    header(9, 70 + (1 if bad else 0), 4095)
    header(10, 70, 4093)
    header(0, 130, 0)
    rx = [[words.get((cycle, link), 0) for link in range(12)] for cycle in range(400)]
    model = simulate(rx, 400, [(TOP_NODE, REG_LINK_MASK, 1 << 1)])
    problems = compare("locks", model.locks, [(70, 9, 4095)])
    problems += compare("events", [event.number for event in model.events[:2]], [4095, 0])
    return problems


@check
def reset_release(bad):
    words = {}

    def header(link, cycle, event):
        words[(cycle, link)] = VALID | header_word(event, link, 0)

    release = 100
    header(0, release, 10)
    header(1, release + 1, 10)
    header(2, release + (1 if bad else 2), 20)
    header(2, release + 62, 11)
    header(0, release + 122, 21)
    rx = [[words.get((cycle, link), 0) for link in range(12)] for cycle in range(500)]
    model = simulate(rx, 500, resets=[(0, release)])
    problems = compare("locks", [cycle for cycle, _, _ in model.locks], [release + 122])

    # output words before the reset stand, none from it on
    scenario = Scenario()
    scenario.frame(3, 0, [obj(10, 10, 10, 10)])
    low = scenario.start(0) + 162 + (0 if bad else 20)
    model = scenario.run(resets=[(low, low + 5)])
    cycles = sorted(model.tx[0])
    kept = (cycles[0], cycles[-1]) if cycles else None
    problems += compare("words kept", kept, (scenario.start(0) + 162, low - 1))
    problems += compare("lock after the reset", len(model.locks), 1)
    return problems


@check
def relock_slot(bad):
    scenario = Scenario(event=474, windows=1)
    event = scenario.event
    start = scenario.start(0)
    etas = (-200, -60, 60, 200)

    def objects(link, serial):
        return [obj(1000 - 12 * region - index - 48 * serial, etas[region], link, region)
                for region in range(4) for index in range(12)]

    # full frames in the window, the next window silent
    own = {link: objects(link, 0) for link in range(12)}
    for link in range(12):
        scenario.frame(link, 0, own[link], offset=0)

    # a header of E + 3, then frames of E + 4 in the slot of E
    late = {link: objects(link, 1) for link in range(1, 12)}
    scenario.send(0, start + 92, header_word(event + 3, 0, 0))
    for link in range(1, 12):
        scenario.sequence(link, start + 93, frame_words(event + 4, link, late[link]))

    # headers of window cycles 119 to 121 on link 0
    lock = event + 8
    first = [obj(900 - index, etas[index % 4], 0, 5) for index in range(8)]
    scenario.send(0, start + (120 if bad else 119), header_word(event + 2000, 0, 0))
    scenario.send(0, start + (119 if bad else 120), header_word(lock - 1, 0, 0))
    scenario.sequence(0, start + 121, frame_words(lock, 0, first))
    model = scenario.run(writes={start + 74: [(TOP_NODE, REG_COMMAND, COMMAND_RELOCK)]}, cycles=start + 500)
    problems = compare("locks", model.locks, [(start, 0, event), (start + 121, 0, lock)])
    problems += compare("events", [item.number for item in model.events[:3]], [event, lock, lock + 1])

    # E's frames hold E's own objects alone
    tx0 = output_frame(model, 0, 0)
    problems += compare("tx0 header", tx0[0], 0x2_1E1DA0C000000000)
    kept = set()
    for link in range(2):
        for word in output_frame(model, 0, link)[1:-1]:
            kept |= {(word >> (32 * half)) & 0xFFFFFFFF for half in range(2)} if word else {None}
    wanted = {payload for link in own for payload in own[link]}
    problems += compare("words of E", (len(kept), kept <= wanted), (4 * 4 * N, True))

    # the first window of the new lock comes out on time
    words = [model.tx[0].get(cycle) for cycle in range(start + 121 + 162, start + 121 + 162 + 4 * N + 2)]
    problems += compare("new lock header", words[0], (0b10 << 64) | (0x1E << 56) | (lock << 44) | (N << 36))
    halves = {(word >> (32 * half)) & 0xFFFFFFFF for word in words[1:-1] if word for half in range(2)}
    problems += compare("new lock objects on tx0", sorted(halves - {0}),
                        sorted(payload for payload in first if object_eta(payload) < 0))

    # a core reset clears the hold
    model = RdsModel()
    rx = scenario.lanes(start + 500)
    release = start + 80
    for cycle in range(start + 500):
        if cycle == start + 86:
            rx[cycle][5] = VALID | header_word(700, 5, 0)
        if cycle == start + 87:
            rx[cycle][5] = VALID | header_word(701, 5, 0)
        model.step(cycle, rx[cycle], start + 70 <= cycle < release)
    problems += compare("lock after a core reset", model.locks[-1], (start + 87, 5, 701))
    return problems


@check
def relock_last_cycle(bad):
    problems = []
    for cycle in (58, 59, 60, 61):
        scenario = Scenario(windows=3)
        start = scenario.start(1)
        for window in range(3):
            scenario.frame(4, window, [obj(300 + window, 10 * window)])

        # re-lock in window cycle 58 to 61 of window 1, a cycle early if bad
        written = start + cycle - (1 if bad else 0)
        model = scenario.run(writes={written: [(TOP_NODE, REG_COMMAND, COMMAND_RELOCK)]})
        closed = [0, 1] if cycle >= 59 else [0]
        anchor = scenario.start(closed[-1])
        problems += compare("re-lock in cycle %d: windows closed" % cycle,
                            [item.start for item in model.events], [scenario.start(window) for window in closed])
        problems += compare("re-lock in cycle %d: first note" % cycle, model.note_from, anchor + 120)
        problems += compare("re-lock in cycle %d: window 1 header" % cycle, output_frame(model, 1, 0)[0] is not None,
                            cycle >= 59)
        problems += compare("re-lock in cycle %d: locked" % cycle, model.locked, False)
    return problems


@check
def overflow_counters(bad):
    scenario = Scenario()
    count = 12 if bad else 15
    objects = [obj(50 + index, 100, index, 0) for index in range(count)]
    scenario.frame(9, 0, objects)
    scenario.frame(10, 0, [obj(60, -200, index, 1) for index in range(14)], crc_flip=0x10)
    config = [(4, REG_OVERFLOW + 4 * 1 + 0, 0xFFFE)]
    model = scenario.run(config=config)
    problems = compare("link 0 region 2", model.read(4, REG_OVERFLOW + 4 * 0 + 2), 3)
    problems += compare("link 1 region 0 saturated", model.read(4, REG_OVERFLOW + 4 * 1 + 0), 0xFFFF)
    kept = [locate(model, 0, payload) for payload in objects]
    problems += compare("kept", [place[2] for place in kept[:12]], list(range(11, -1, -1)))
    problems += compare("lost", kept[12:], [[]] * (count - 12))
    return problems


@check
def overflow_clear(bad):
    scenario = Scenario()
    for window, count in ((0, 15), (1, 14)):
        scenario.frame(9, window, [obj(50 + index, 100, index, 0) for index in range(count)])
        scenario.frame(10, window, [obj(60 + index, -200, index, 1) for index in range(14)])
    cycles = scenario.start(2) + 280
    rx = scenario.lanes(cycles)
    model = RdsModel()
    clear = REG_OVERFLOW if bad else REG_OVERFLOW_CLEAR
    problems = compare("alias write", model.write(4, REG_OVERFLOW_CLEAR + 4 * 1 + 0, 0xFFFE), STATUS_OK)
    problems += compare("unused alias", model.write(4, REG_OVERFLOW_CLEAR + 12, 0x1234), STATUS_ADDRESS)
    problems += compare("loaded", model.read(4, REG_OVERFLOW + 4 * 1 + 0), 0xFFFE)

    # read both counters between the windows, each through both addresses
    reads = []
    for cycle in range(cycles):
        if cycle == scenario.start(1):
            reads.append(model.read(4, REG_OVERFLOW + 4 * 0 + 2))
            reads.append(model.read(4, clear + 4 * 0 + 2))
            reads.append(model.read(4, REG_OVERFLOW + 4 * 0 + 2))
            reads.append(model.read(4, clear + 4 * 1 + 0))
        model.step(cycle, rx[cycle])
    problems += compare("reads between the windows", reads, [3, 3, 0, 0xFFFF])
    problems += compare("link 0 region 2 after window 1", model.read(4, REG_OVERFLOW + 4 * 0 + 2), 2)
    problems += compare("link 1 region 0 after window 1", model.read(4, REG_OVERFLOW + 4 * 1 + 0), 2)
    return problems


@check
def error_counters(bad):
    scenario = Scenario(windows=3)
    for window in range(3):
        scenario.frame(2, window, [obj(1, 1, 1, 1)], crc_flip=0x8000)
    preload = 250 if bad else 254
    config = [(TOP_NODE, REG_ERRORS + 8 * 2 + CRC, preload), (TOP_NODE, REG_ERRORS + 8 * 3 + CRC, 7)]
    model = scenario.run(config=config)
    problems = compare("saturated", model.read(TOP_NODE, REG_ERRORS + 8 * 2 + CRC), 255)
    problems += compare("loaded", model.read(TOP_NODE, REG_ERRORS + 8 * 3 + CRC), 7)
    problems += compare("flags", [event.flags & 0x4 for event in model.events[:3]], [4, 4, 4])
    return problems


@check
def boundary_apply(bad):
    scenario = Scenario(windows=3)
    eta = 30 if bad else 50
    objects = [obj(400 + window, eta, window, 0) for window in range(3)]
    for window in range(3):
        scenario.frame(3, window, [objects[window]])

    # apply in the middle of window 0, then a shadow write while it is pending
    middle = scenario.start(0) + 30
    writes = {
        middle: [(2, REG_BOUNDARY + 2, 40), (TOP_NODE, REG_COMMAND, COMMAND_APPLY)],
        middle + 1: [(2, REG_BOUNDARY + 0, 0x1F0)],
    }
    model = scenario.run(writes=writes)
    places = [locate(model, window, objects[window]) for window in range(3)]
    problems = compare("slices", [place[1] if isinstance(place, tuple) else None for place in places], [2, 3, 3])
    problems += compare("refused write", model.read(2, REG_BOUNDARY + 0), 0x180)
    problems += compare("active", [model.read(2, REG_ACTIVE + index) for index in range(3)], [0x180, 0, 40])
    return problems


def main():
    bad = "--bad" in sys.argv[1:]
    passed = failed = 0
    for function in CHECKS:
        try:
            problems = function(bad)
        except Exception as error:
            problems = ["crashed: %r" % error]
        if problems:
            failed += 1
            print("FAIL %s" % function.__name__)
            for problem in problems:
                print("     %s" % problem)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
