# Arjuno-RDS reference model
"""Cycle model of the Arjuno-RDS event path, from the rx pins to the tx pins.

Import it and call simulate(), or step an RdsModel one core_clk cycle at a
time. Cycles are counted at the pins: the word of cycle t is the word at the
rx pins in cycle t, and an output word of cycle t is at the tx pins in cycle t.
"""

from dataclasses import dataclass

N = 12
LINKS = 12
PARTITIONS = 4
LINKS_PER_PARTITION = 3
REGIONS = 4
WINDOW_CYCLES = 60
LAST_HEADER_CYCLE = 3
MAX_OBJECTS = 52
BANK_ENTRIES = 12
OUTPUT_LATENCY = 162
RESET_IGNORE_CYCLES = 2
FIRST_NOTE_CYCLE = 120
EVENT_MODULO = 4096

CODE_OBJECT = 0b00
CODE_TRAILER = 0b01
CODE_HEADER = 0b10
CODE_UNUSED = 0b11
OUTPUT_CONTROL = 0b10
OUTPUT_DATA = 0b01

CRC = 0
COUNT = 1
LONG = 2
LATE = 3
TRUNCATED = 4
MISSING = 5
IDENTITY = 6
FORMAT = 7
CAUSE_NAMES = ("CRC", "COUNT", "LONG", "LATE", "TRUNCATED", "MISSING", "IDENTITY", "FORMAT")

DEFAULT_BOUNDARIES = (-128, 0, 128)
ERROR_COUNTER_MAX = 0xFF
OVERFLOW_COUNTER_MAX = 0xFFFF

STATUS_OK = 0
STATUS_REFUSED = 3
STATUS_ADDRESS = 4

TOP_NODE = 0
REG_STATUS = 0x00
REG_COMMAND = 0x01
REG_LINK_MASK = 0x02
REG_RANKS = 0x03
REG_ERRORS = 0x40
REG_BOUNDARY = 0x00
REG_ACTIVE = 0x03
REG_OVERFLOW = 0x10
REG_OVERFLOW_CLEAR = 0x30
COMMAND_RELOCK = 0x1
COMMAND_APPLY = 0x2


@dataclass(frozen=True)
class Rules:
    """Points where a second reading of the specification is easy to make.

    The defaults are the reference behaviour, as the specification states it. The test cases are generated so
    that no expected value depends on them, which the generator checks by
    running every case once with each rule inverted.
    """

    # an object of an open frame in window cycle 59 goes to the partition
    last_cycle_object_passed: bool = False
    # the 53rd object, which makes the LONG fault, goes to the partition
    long_object_passed: bool = False
    # a header in cycle 4 or later that also fails the identity check is LATE
    late_before_identity: bool = True
    # while unlocked, a header of another number does not replace the noted one
    first_header_noted_once: bool = True


REFERENCE_RULES = Rules()


# Word fields

def crc16(values, width, crc=0xFFFF):
    for value in values:
        for bit in range(width - 1, -1, -1):
            feedback = ((crc >> 15) ^ (value >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def to_signed9(value):
    value &= 0x1FF
    return value - 0x200 if value & 0x100 else value


def header_word(event, link, count, spare=0):
    payload = ((event % EVENT_MODULO) << 20) | ((link & 0xF) << 16) | ((spare & 0x3FF) << 6) | (count & 0x3F)
    return (CODE_HEADER << 32) | payload


def object_payload(pt, eta, phi, kind):
    return ((pt & 0x3FF) << 22) | ((eta & 0x1FF) << 13) | ((phi & 0x1FF) << 4) | (kind & 0xF)


def object_word(payload):
    return (CODE_OBJECT << 32) | payload


def trailer_word(crc, spare=0):
    return (CODE_TRAILER << 32) | ((spare & 0xFFFF) << 16) | (crc & 0xFFFF)


def object_pt(payload):
    return (payload >> 22) & 0x3FF


def object_eta(payload):
    return to_signed9(payload >> 13)


def region_of(eta, boundaries):
    return sum(1 for boundary in boundaries if eta >= boundary)


def arrival_links(region):
    """Links of a partition in the order in which their reads reach a region."""
    order = []
    for phase in range(4):
        link = (region - phase) % 4
        if link < LINKS_PER_PARTITION:
            order.append(link)
    return order


def insertion_sort(objects):
    entries = []
    for payload in objects:
        position = len(entries)
        for index, entry in enumerate(entries):
            if object_pt(entry) < object_pt(payload):
                position = index
                break
        entries.insert(position, payload)
        del entries[N:]
    return entries + [0] * (N - len(entries))


def output_words(event, link, flags, lower, upper):
    """Header, 4N data words and trailer of one output link."""
    header = (OUTPUT_CONTROL << 64) | (0x1E << 56) | ((event % EVENT_MODULO) << 44) | (link << 40) | (N << 36)
    payloads = [(upper[word] << 32) | lower[word] for word in range(4 * N)]
    crc = crc16(payloads, 64)
    trailer = (OUTPUT_CONTROL << 64) | (0xE1 << 56) | ((event % EVENT_MODULO) << 44) | ((flags & 0xFFF) << 32) | crc
    return [header] + [(OUTPUT_DATA << 64) | payload for payload in payloads] + [trailer]


# Receiver

class Receiver:
    def __init__(self, link, rules):
        self.link = link
        self.rules = rules
        self.open()

    def open(self):
        self.any_word = False
        self.header_seen = False
        self.closed = False
        self.cause = None
        self.detail = ""
        self.expected = 0
        self.received = 0
        self.crc = 0xFFFF

    def fault(self, cause, detail):
        self.cause = cause
        self.detail = detail
        self.closed = True

    def take(self, cycle, event, word):
        """Checks one word of window cycle cycle and returns an object payload to pass on, or None."""
        self.any_word = True
        if self.closed:
            return None
        code = (word >> 32) & 0x3
        payload = word & 0xFFFFFFFF

        # first word of the window
        if not self.header_seen:
            if code != CODE_HEADER:
                self.fault(FORMAT, "unused code" if code == CODE_UNUSED else "word before the header")
                return None
            late = cycle > LAST_HEADER_CYCLE
            wrong_event = (payload >> 20) != event % EVENT_MODULO
            wrong_link = ((payload >> 16) & 0xF) != self.link
            if late and (self.rules.late_before_identity or not (wrong_event or wrong_link)):
                self.fault(LATE, "header in cycle %d" % cycle)
            elif wrong_event:
                self.fault(IDENTITY, "event number")
            elif wrong_link:
                self.fault(IDENTITY, "link number")
            elif late:
                self.fault(LATE, "header in cycle %d" % cycle)
            else:
                self.header_seen = True
                self.expected = payload & 0x3F
                self.crc = crc16([payload], 32, self.crc)
            return None

        # words of an open frame
        if code == CODE_UNUSED:
            self.fault(FORMAT, "unused code")
            return None
        if code == CODE_HEADER:
            self.fault(FORMAT, "second header")
            return None
        if code == CODE_OBJECT:
            self.received += 1
            if self.received > MAX_OBJECTS:
                self.fault(LONG, "object 53")
                return payload if self.rules.long_object_passed else None
            self.crc = crc16([payload], 32, self.crc)
            if cycle == WINDOW_CYCLES - 1 and not self.rules.last_cycle_object_passed:
                return None
            return payload

        # trailer: LONG, then COUNT, then CRC
        self.closed = True
        if self.expected > MAX_OBJECTS:
            self.fault(LONG, "count over 52")
        elif self.received != self.expected:
            self.fault(COUNT, "%d objects for %d" % (self.received, self.expected))
        elif (payload & 0xFFFF) != self.crc:
            self.fault(CRC, "trailer %04x for %04x" % (payload & 0xFFFF, self.crc))
        return None

    def verdict(self):
        """Cause of the drop at the end of the window, or None to commit."""
        if self.cause is not None:
            return self.cause
        if self.header_seen and not self.closed:
            self.fault(TRUNCATED, "no trailer")
            return TRUNCATED
        if not self.any_word:
            self.fault(MISSING, "no word")
            return MISSING
        return None


# Partition

class Partition:
    def __init__(self):
        self.shadow = list(DEFAULT_BOUNDARIES)
        self.active = list(DEFAULT_BOUNDARIES)
        self.overflow = [[0] * REGIONS for _ in range(LINKS_PER_PARTITION)]
        self.running = [[[] for _ in range(REGIONS)] for _ in range(LINKS_PER_PARTITION)]
        self.committed = [[[] for _ in range(REGIONS)] for _ in range(LINKS_PER_PARTITION)]

    def abandon(self):
        self.running = [[[] for _ in range(REGIONS)] for _ in range(LINKS_PER_PARTITION)]

    def arrive(self, link, payload):
        region = region_of(object_eta(payload), self.active)
        if len(self.running[link][region]) < BANK_ENTRIES:
            self.running[link][region].append(payload)
        else:
            self.overflow[link][region] = min(OVERFLOW_COUNTER_MAX, self.overflow[link][region] + 1)

    def verdict(self, link, commit):
        if commit:
            self.committed[link] = self.running[link]
        else:
            self.committed[link] = [[] for _ in range(REGIONS)]
        self.running[link] = [[] for _ in range(REGIONS)]

    def arrivals(self, region):
        objects = []
        for link in arrival_links(region):
            objects.extend(self.committed[link][region])
        return objects

    def results(self):
        return [insertion_sort(self.arrivals(region)) for region in range(REGIONS)]


@dataclass
class Event:
    number: int
    start: int
    flags: int
    causes: dict
    arrivals: list
    results: list


# Chip

class RdsModel:
    def __init__(self, rules=REFERENCE_RULES):
        self.rules = rules
        self.tx = [{}, {}]
        self.events = []
        self.verdicts = []
        self.locks = []
        self.in_reset = False
        self.ignore_until = 0
        self.clear_core()

    def clear_core(self):
        self.locked = False
        self.noted = None
        self.note_from = 0
        self.window_start = None
        self.event = None
        self.mask = 0
        self.apply_pending = False
        self.relock_due = False
        self.errors = [[0] * 8 for _ in range(LINKS)]
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.receivers = [Receiver(link, self.rules) for link in range(LINKS)]

    def masked(self, link):
        return (self.mask >> link) & 1

    # Registers

    def apply(self):
        for partition in self.partitions:
            partition.active = list(partition.shadow)
        self.apply_pending = False

    def write(self, node, register, data):
        data &= 0xFFFF
        if node == TOP_NODE:
            if register == REG_COMMAND:
                if data & COMMAND_RELOCK:
                    self.relock()
                if data & COMMAND_APPLY:
                    self.apply_pending = True
                    if not self.locked or self.relock_due:
                        self.apply()
                return STATUS_OK
            if register == REG_LINK_MASK:
                self.mask = data & 0xFFF
                return STATUS_OK
            if register in (REG_STATUS, REG_RANKS):
                return STATUS_OK
            if REG_ERRORS <= register < REG_ERRORS + 8 * LINKS:
                offset = register - REG_ERRORS
                self.errors[offset // 8][offset % 8] = data & 0xFF
                return STATUS_OK
            return STATUS_ADDRESS
        if 1 <= node <= PARTITIONS:
            partition = self.partitions[node - 1]
            if REG_BOUNDARY <= register < REG_BOUNDARY + 3:
                if self.apply_pending:
                    return STATUS_REFUSED
                partition.shadow[register - REG_BOUNDARY] = to_signed9(data)
                return STATUS_OK
            if REG_ACTIVE <= register < REG_ACTIVE + 3:
                return STATUS_OK
            for base in (REG_OVERFLOW, REG_OVERFLOW_CLEAR):
                if base <= register < base + 4 * LINKS_PER_PARTITION:
                    offset = register - base
                    partition.overflow[offset // 4][offset % 4] = data
                    return STATUS_OK
        return STATUS_ADDRESS

    def read(self, node, register):
        if node == TOP_NODE:
            if register == REG_STATUS:
                return int(self.locked) | (int(self.apply_pending) << 1)
            if register == REG_COMMAND:
                return 0
            if register == REG_LINK_MASK:
                return self.mask
            if register == REG_RANKS:
                return N
            if REG_ERRORS <= register < REG_ERRORS + 8 * LINKS:
                offset = register - REG_ERRORS
                return self.errors[offset // 8][offset % 8]
        elif 1 <= node <= PARTITIONS:
            partition = self.partitions[node - 1]
            if REG_BOUNDARY <= register < REG_BOUNDARY + 3:
                return partition.shadow[register - REG_BOUNDARY] & 0x1FF
            if REG_ACTIVE <= register < REG_ACTIVE + 3:
                return partition.active[register - REG_ACTIVE] & 0x1FF
            if REG_OVERFLOW <= register < REG_OVERFLOW + 4 * LINKS_PER_PARTITION:
                offset = register - REG_OVERFLOW
                return partition.overflow[offset // 4][offset % 4]

            # A read of the alias clears the counter, from release 1.3 on.
            if REG_OVERFLOW_CLEAR <= register < REG_OVERFLOW_CLEAR + 4 * LINKS_PER_PARTITION:
                offset = register - REG_OVERFLOW_CLEAR
                value = partition.overflow[offset // 4][offset % 4]
                partition.overflow[offset // 4][offset % 4] = 0
                return value
        raise KeyError("no register %d:%02x" % (node, register))

    # Timer

    def relock(self):
        self.locked = False
        self.noted = None
        self.window_start = None
        for receiver in self.receivers:
            receiver.open()
        for partition in self.partitions:
            partition.abandon()

    def watch(self, cycle, words):
        headers = [link for link in range(LINKS)
                   if not self.masked(link) and words[link] >> 34 and (words[link] >> 32) & 0x3 == CODE_HEADER]
        if not headers:
            return
        link = headers[0]
        number = (words[link] >> 20) & 0xFFF
        if self.noted is None:
            self.noted = number
        elif number == (self.noted + 1) % EVENT_MODULO:
            self.locked = True
            self.locks.append((cycle, link, number))
            self.open_window(cycle, number)
        elif not self.rules.first_header_noted_once:
            self.noted = number

    def open_window(self, cycle, number):
        self.window_start = cycle
        self.event = number % EVENT_MODULO
        for receiver in self.receivers:
            receiver.open()
        if self.apply_pending:
            self.apply()

    def close_window(self):
        flags = 0
        causes = {}
        for link, receiver in enumerate(self.receivers):
            partition = self.partitions[link // LINKS_PER_PARTITION]
            if self.masked(link):
                partition.verdict(link % LINKS_PER_PARTITION, False)
                continue
            cause = receiver.verdict()
            if cause is None:
                partition.verdict(link % LINKS_PER_PARTITION, True)
                continue
            partition.verdict(link % LINKS_PER_PARTITION, False)
            flags |= 1 << link
            causes[link] = (cause, receiver.detail)
            self.errors[link][cause] = min(ERROR_COUNTER_MAX, self.errors[link][cause] + 1)
            self.verdicts.append((self.event, self.window_start, link, cause, receiver.detail))

        # sort and frame
        arrivals = [[partition.arrivals(region) for region in range(REGIONS)] for partition in self.partitions]
        results = [partition.results() for partition in self.partitions]
        slices = [[results[part][region][rank] for part in range(PARTITIONS) for rank in range(N)]
                  for region in range(REGIONS)]
        for link in range(2):
            words = output_words(self.event, link, flags, slices[2 * link], slices[2 * link + 1])
            for offset, word in enumerate(words):
                self.tx[link][self.window_start + OUTPUT_LATENCY + offset] = word
        self.events.append(Event(self.event, self.window_start, flags, causes, arrivals, results))

        # Ignore headers before this event's window cycle 120, so that a new
        # lock never takes the slot while the event still uses it.
        self.note_from = self.window_start + FIRST_NOTE_CYCLE

    # One core_clk cycle

    def step(self, cycle, words, reset_low=False, writes=()):
        """Runs cycle with words[j] = {valid, data[33:0]} at the pins of link j."""
        if reset_low:
            if not self.in_reset:
                for link in range(2):
                    self.tx[link] = {when: word for when, word in self.tx[link].items() if when < cycle}
                self.clear_core()
                self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.ignore_until = cycle + RESET_IGNORE_CYCLES

        # A re-lock takes effect at the end of its cycle, after a window end in
        # that cycle, so a re-lock in a window's last cycle lets the window close.
        # It still stops a note, a lock or a window start in its own cycle.
        self.relock_due = any(node == TOP_NODE and register == REG_COMMAND and data & COMMAND_RELOCK
                              for node, register, data in writes)
        for node, register, data in writes:
            if node == TOP_NODE and register == REG_COMMAND:
                data &= ~COMMAND_RELOCK
            self.write(node, register, data)

        # window start
        if self.locked and cycle - self.window_start == WINDOW_CYCLES and not self.relock_due:
            self.open_window(cycle, self.event + 1)

        # lock
        if not self.locked and not self.relock_due and cycle >= self.ignore_until and cycle >= self.note_from:
            self.watch(cycle, words)

        # receivers and mappers
        if self.locked and cycle - self.window_start < WINDOW_CYCLES:
            window_cycle = cycle - self.window_start
            for link in range(LINKS):
                if self.masked(link) or not words[link] >> 34:
                    continue
                payload = self.receivers[link].take(window_cycle, self.event, words[link] & ((1 << 34) - 1))
                if payload is not None:
                    self.partitions[link // LINKS_PER_PARTITION].arrive(link % LINKS_PER_PARTITION, payload)

            # window end
            if window_cycle == WINDOW_CYCLES - 1:
                self.close_window()

        if self.relock_due:
            self.relock()
            self.relock_due = False

    def tx_words(self, link, cycles):
        return sorted((when, word) for when, word in self.tx[link].items() if when < cycles)


def simulate(rx, cycles, config=(), resets=(), writes=None, rules=REFERENCE_RULES):
    """Runs a case.

    rx[t] lists the twelve {valid, data} words of cycle t (idle past its end),
    config the ring writes (node, register, data) made before cycle 0, resets
    the (low, high) cycle pairs of core_rst_n and writes a dictionary of ring
    writes by the cycle in which their node claims them, counted at the rx pins.
    """
    model = RdsModel(rules)
    for node, register, data in config:
        model.write(node, register, data)
    idle = [0] * LINKS
    for cycle in range(cycles):
        reset_low = any(low <= cycle < high for low, high in resets)
        words = rx[cycle] if cycle < len(rx) else idle
        model.step(cycle, words, reset_low, (writes or {}).get(cycle, ()))
    return model
