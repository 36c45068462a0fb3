# Kasama-GMT reference model

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

LANES = 5
PARTITIONS = 4
ROWS = 28
COLUMNS = 36
MAP_BEATS = 16
SLOTS = 16
PHI_RANGE = 576
LATENCY = 31
PLACES = 8
PORT_SKEW = 2
EVENT_INTERVAL = 16
ALL_PORTS = (1 << PARTITIONS) - 1

# Read scheduler: need_valid 4 cycles after a partition's last beat, a window of 2 cycles, a sweep of 14 slots
# from cycle 5 of an event and its word 26 cycles after the sweep start
NEED_DELAY = 4
WINDOW_AGE = 2
SWEEP_START = 5
SWEEP_SLOTS = 14
SWEEP_TO_OUTPUT = LATENCY - SWEEP_START
SWEEP_SPACING = 16

# Map banks, the local words of an event in each, and the scheduler's store of slot masks
BANKS = 12
BANK_WORDS = 14
STORE_ENTRIES = 3

# Status bits in bit 63 of places 0 to 6: the enable value, suspect, map miss and port miss
STATUS_SUSPECT = 4
STATUS_MAP_MISS = 5
STATUS_PORT_MISS = 6

# Port enable switch: four cycles without a beat on the watched links, or 32 cycles after the write
QUIET_CYCLES = 4
SWITCH_LIMIT = 32

# A write that a case starts in stimulus line n is taken on the core side in one of cycles n to
# n + CASE_WRITE_WINDOW. Each case is built so that its outputs are the same for all of them.
CASE_WRITE_WINDOW = 24

# Rising edges of clk with rst_n high up to the one at which the core takes beats again: two in the
# reset synchronizer, one in the region's own reset stage, and the fourth takes the first beat.
CORE_RELEASE_EDGES = 4

TOP_ID = 0x4B470005


def set_lanes(lanes):
    """Set the lane count of a partition, 5 as released or 2 for the derivative, and with it the ID register."""
    global LANES, TOP_ID
    if not 1 <= lanes <= 6:
        raise ValueError(f"{lanes} lanes, the design takes 1 to 6")
    LANES = lanes
    TOP_ID = 0x4B470000 | lanes


class InterfaceError(Exception):
    """The stimulus leaves the interface, so no outcome is defined."""


class AccessError(Exception):
    """A register access that the bus answers with ERROR."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Port values of one cycle

@dataclass
class Cycle:
    reset: bool = False
    calo_valid: bool = False
    calo_first: bool = False
    calo_data: int = 0
    mu_valid: list = field(default_factory=lambda: [False] * PARTITIONS)
    mu_data: list = field(default_factory=lambda: [0] * PARTITIONS)
    write: bool = False


def encode_cycle(cycle):
    value = int(cycle.write) << 583 | int(cycle.reset) << 582
    value |= int(cycle.calo_valid) << 581 | int(cycle.calo_first) << 580
    value |= cycle.calo_data << 260
    for port in range(PARTITIONS):
        value |= (int(cycle.mu_valid[port]) << 64 | cycle.mu_data[port]) << (65 * port)
    return f"{value:0148x}"


def decode_cycle(text):
    value = int(text, 16)
    cycle = Cycle()
    cycle.write = bool(value >> 583 & 1)
    cycle.reset = bool(value >> 582 & 1)
    cycle.calo_valid = bool(value >> 581 & 1)
    cycle.calo_first = bool(value >> 580 & 1)
    cycle.calo_data = value >> 260 & ((1 << 320) - 1)
    for port in range(PARTITIONS):
        lane = value >> (65 * port)
        cycle.mu_valid[port] = bool(lane >> 64 & 1)
        cycle.mu_data[port] = lane & ((1 << 64) - 1)
    return cycle


# Muon word

@dataclass(frozen=True)
class Muon:
    pt: int
    eta: int
    phi: int
    charge_sign: int
    charge_valid: int
    quality: int

    @property
    def fields(self):
        return (self.pt | (self.eta & 0x1FF) << 9 | self.phi << 18
                | self.charge_sign << 28 | self.charge_valid << 29 | self.quality << 30)

    @property
    def strength(self):
        return self.quality << 9 | self.pt


def decode_muon(word):
    phi = word >> 18 & 0x3FF
    if phi >= PHI_RANGE:
        phi -= PHI_RANGE
    return Muon(pt=word & 0x1FF, eta=signed(word >> 9, 9), phi=phi,
                charge_sign=word >> 28 & 1, charge_valid=word >> 29 & 1,
                quality=word >> 30 & 0xF)


def encode_muon(pt=0, eta=0, phi=0, charge_sign=0, charge_valid=0, quality=0, address=0):
    return (pt & 0x1FF | (eta & 0x1FF) << 9 | (phi & 0x3FF) << 18 | (charge_sign & 1) << 28
            | (charge_valid & 1) << 29 | (quality & 0xF) << 30 | (address & (1 << 30) - 1) << 34)


# Registers

PHI_TABLE = 0x000
ETA_TABLE = 0x100
ABS_THRESHOLD = 0x120
REL_WEIGHT = 0x124
QUIET_THRESHOLD = 0x128
BONUS = 0x12C
DROPPED_BEATS = 0x130

ID = 0x000
RING_DELAY = 0x004
MAP_MISSES = 0x008
CALO_ERRORS = 0x00C
PORT_MISSES = 0x010
EVENTS = 0x014
PORT_ENABLE = 0x018

WRITE_ALIAS = 0xA00
COUNTERS = {MAP_MISSES: "map_misses", CALO_ERRORS: "calo_errors",
            PORT_MISSES: "port_misses", EVENTS: "events"}


def partition_base(partition):
    return 0x200 * (partition + 1)


class PartitionRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phi_table = [0] * 64
        self.eta_table = [0] * 8
        self.abs_threshold = 0x3FF
        self.rel_weight = 0xFF
        self.quiet_threshold = 0x1FF
        self.bonus_iso = 0
        self.bonus_quiet = 0
        self.dropped_beats = 0

    def write(self, offset, data):
        if offset < ETA_TABLE:
            self.phi_table[offset // 4] = data & 0xFF
        elif offset < ABS_THRESHOLD:
            self.eta_table[(offset - ETA_TABLE) // 4] = data & 0xFF
        elif offset == ABS_THRESHOLD:
            self.abs_threshold = data & 0x3FF
        elif offset == REL_WEIGHT:
            self.rel_weight = data & 0xFF
        elif offset == QUIET_THRESHOLD:
            self.quiet_threshold = data & 0x1FF
        elif offset == BONUS:
            self.bonus_iso = data & 0xFF
            self.bonus_quiet = data >> 8 & 0xFF
        elif offset == DROPPED_BEATS:
            self.dropped_beats = 0
        else:
            raise AccessError(f"partition offset {offset:#x}")

    def read(self, offset):
        if offset < ETA_TABLE:
            return self.phi_table[offset // 4]
        if offset < ABS_THRESHOLD:
            return self.eta_table[(offset - ETA_TABLE) // 4]
        values = {ABS_THRESHOLD: self.abs_threshold, REL_WEIGHT: self.rel_weight,
                  QUIET_THRESHOLD: self.quiet_threshold,
                  BONUS: self.bonus_quiet << 8 | self.bonus_iso,
                  DROPPED_BEATS: self.dropped_beats}
        if offset not in values:
            raise AccessError(f"partition offset {offset:#x}")
        return values[offset]

    def count_dropped(self):
        self.dropped_beats = min(self.dropped_beats + 1, 0xFFFF)


class Registers:
    def __init__(self):
        self.partitions = [PartitionRegisters() for _ in range(PARTITIONS)]
        self.reset()

    def reset(self):
        self.ring_delay = 0
        self.map_misses = 0
        self.calo_errors = 0
        self.port_misses = 0
        self.events = 0
        self.port_enable = ALL_PORTS
        for partition in self.partitions:
            partition.reset()

    def check(self, address):
        if address & 3 or not 0 <= address <= 0xFFF:
            raise AccessError(f"address {address:#x}")

    def write(self, address, data):
        self.check(address)
        if address == RING_DELAY:
            self.ring_delay = data & 0x1FF
        elif address == PORT_ENABLE:
            self.port_enable = data & ALL_PORTS
        elif address in COUNTERS:
            setattr(self, COUNTERS[address], 0)
        elif WRITE_ALIAS <= address < WRITE_ALIAS + 0x134:
            for partition in self.partitions:
                partition.write(address - WRITE_ALIAS, data)
        elif 0x200 <= address < WRITE_ALIAS and address % 0x200 < 0x134:
            self.partitions[address // 0x200 - 1].write(address % 0x200, data)
        else:
            raise AccessError(f"write to {address:#x}")

    def read(self, address):
        self.check(address)
        if address == ID:
            return TOP_ID
        if address == RING_DELAY:
            return self.ring_delay
        if address == PORT_ENABLE:
            return self.port_enable
        if address in COUNTERS:
            return getattr(self, COUNTERS[address])
        if 0x200 <= address < WRITE_ALIAS and address % 0x200 < 0x134:
            return self.partitions[address // 0x200 - 1].read(address % 0x200)
        raise AccessError(f"read of {address:#x}")

    def count(self, name):
        limit = 0xFFFF
        if name == "events":
            self.events = (self.events + 1) & limit
        else:
            setattr(self, name, min(getattr(self, name) + 1, limit))


# Extrapolation

def pt_bin(pt):
    return 0 if pt < 4 else pt.bit_length() - 2


def eta_bin(eta):
    return min(abs(eta) // 32, 7)


def extrapolate(muon, registers):
    """Return the window centre (row, column) of a muon."""
    index = eta_bin(muon.eta)
    deflection = signed(registers.phi_table[8 * index + pt_bin(muon.pt)], 8)
    sign = 0 if not muon.charge_valid else (-1 if muon.charge_sign else 1)
    phi_calo = (muon.phi + sign * deflection) % PHI_RANGE

    offset = signed(registers.eta_table[index], 8)
    eta_calo = muon.eta + offset if muon.eta >= 0 else muon.eta - offset
    eta_calo = max(-224, min(223, eta_calo))
    return (eta_calo + 224) // 16, phi_calo // 16


# Map layout and window

def word_location(row, word):
    """Return (bank, local word) of map word (row, phi word)."""
    return 3 * (row % 4) + word % 3, 2 * (row // 4) + word // 3


def needed_words(row, column):
    first = ((column - 2) % COLUMNS) // 6
    rows = [r for r in range(row - 2, row + 3) if 0 <= r < ROWS]
    return {word_location(r, w) for r in rows for w in (first, (first + 1) % 6)}


def need_slots(words, registers):
    """Return the need mask of a burst for each local word, bit b for bank b, from its muons of quality above 0."""
    slots = [0] * BANK_WORDS
    for word in words:
        muon = decode_muon(word)
        if muon.quality:
            for bank, local in needed_words(*extrapolate(muon, registers)):
                slots[local] |= 1 << bank
    return slots


def window_sums(sums, row, column):
    """Return (S, Q) of the window centred on (row, column)."""
    total = inner = 0
    for dr in range(-2, 3):
        r = row + dr
        if not 0 <= r < ROWS:
            continue
        for dc in range(-2, 3):
            value = sums[COLUMNS * r + (column + dc) % COLUMNS]
            total += value
            if abs(dr) <= 1 and abs(dc) <= 1:
                inner += value
    return total, inner


def pack_map(sums, spare=0):
    """Cut 1008 sums into 16 beats, with spare in the unread top of beat 15."""
    beats = []
    for beat in range(MAP_BEATS):
        value = 0
        for k in range(64):
            index = 64 * beat + k
            if index < ROWS * COLUMNS:
                value |= (sums[index] & 31) << (5 * k)
        beats.append(value)
    beats[-1] |= (spare & ((1 << 80) - 1)) << 240
    return beats


def unpack_map(beats):
    return [beats[i // 64] >> (5 * (i % 64)) & 31 for i in range(ROWS * COLUMNS)]


# Isolation, cancel and sort

@dataclass
class Entry:
    partition: int
    lane: int
    muon: Muon
    window_sum: int = 0
    iso_abs: int = 0
    iso_rel: int = 0
    quiet: int = 0
    map_valid: int = 0
    rank: int = 0

    @property
    def word(self):
        return (self.muon.fields | self.iso_abs << 34 | self.iso_rel << 35 | self.quiet << 36
                | self.map_valid << 37 | self.window_sum << 38 | self.partition << 48
                | self.lane << 50 | self.rank << 53)

    @property
    def key(self):
        return 1 << 15 | self.rank << 5 | (3 - self.partition) << 3 | (7 - self.lane)


def isolate(entry, registers, sums):
    """Fill in the isolation fields, with sums None when the map is not good."""
    muon = entry.muon
    if sums is None:
        entry.rank = muon.pt
        return entry
    row, column = extrapolate(muon, registers)
    total, inner = window_sums(sums, row, column)
    entry.window_sum = total
    entry.iso_abs = int(total <= registers.abs_threshold)
    entry.iso_rel = int(16 * total <= muon.pt * registers.rel_weight)
    entry.quiet = int(inner <= registers.quiet_threshold)
    entry.map_valid = 1
    entry.rank = (muon.pt + (registers.bonus_iso if entry.iso_abs and entry.iso_rel else 0)
                  + (registers.bonus_quiet if entry.quiet else 0))
    return entry


def is_duplicate(a, b):
    distance = abs(a.phi - b.phi)
    return abs(a.eta - b.eta) <= 8 and min(distance, PHI_RANGE - distance) <= 8


def cancelled(muons):
    """Return the (partition, lane) pairs cancelled, where muons[p] lists the muons of partition p."""
    result = set()
    for p in range(PARTITIONS):
        for lane, a in enumerate(muons[p]):
            if a.quality == 0:
                continue
            for q in ((p - 1) % PARTITIONS, (p + 1) % PARTITIONS):
                for b in muons[q]:
                    if b.quality == 0 or not is_duplicate(a, b):
                        continue
                    if b.strength > a.strength or (b.strength == a.strength and q < p):
                        result.add((p, lane))
    return result


def sort_entries(entries):
    return sorted(entries, key=lambda entry: entry.key, reverse=True)


def pack_output(entries):
    data = 0
    for place, entry in enumerate(sort_entries(entries)[:PLACES]):
        data |= entry.word << (64 * place)
    return data


# Map writer

@dataclass
class CaloMap:
    start: int
    slot: int
    beats: list
    complete: int = None

    def sums(self):
        return unpack_map(self.beats)


class MapWriter:
    def __init__(self, registers):
        self.registers = registers
        self.maps = []
        self.open = None

    def beat(self, cycle, first, data):
        if first:
            if self.open is not None:
                self.registers.count("calo_errors")
            self.open = CaloMap(cycle, len(self.maps) % SLOTS, [])
            self.maps.append(self.open)
        elif self.open is None:
            self.registers.count("calo_errors")
            return
        self.open.beats.append(data)
        if len(self.open.beats) == MAP_BEATS:
            self.open.complete = cycle + 4
            self.open = None

    def paired(self, cycle0, ring_delay):
        """Return the good map of the event with this cycle 0, or None."""
        return self.paired_at(cycle0 + SWEEP_START, ring_delay, cycle0 + SWEEP_START + SWEEP_SLOTS)

    def paired_at(self, start, ring_delay, until):
        """Return the good map of a sweep that starts in this cycle, with no new map in its slot up to until."""
        cycle0 = start - SWEEP_START
        for candidate in self.maps:
            if not cycle0 - ring_delay - 7 <= candidate.start <= cycle0 - ring_delay:
                continue
            if candidate.complete is None or candidate.complete > start:
                continue
            if any(other.slot == candidate.slot and candidate.start < other.start <= until
                   for other in self.maps):
                continue
            return candidate
        return None


# Port gates

class PortGate:
    """The value in use, the open flag of each port and the last beat on each link."""

    def __init__(self, value, last_beat=-QUIET_CYCLES):
        self.in_use = value
        self.written = value
        self.open = value
        self.pending_since = None
        self.last_beat = [last_beat] * PARTITIONS

    def write(self, cycle, value):
        """Take a write that the core side took in this cycle."""
        self.written = value & ALL_PORTS
        if self.written == self.in_use:
            self.pending_since = None
        elif self.pending_since is None:
            self.pending_since = cycle

    def step(self, cycle, link):
        """Return the beats that pass the gates, and the new value if the switch falls in this cycle."""
        links = sum(int(valid) << port for port, valid in enumerate(link))
        taken = links & self.open
        for port in range(PARTITIONS):
            if links >> port & 1:
                self.last_beat[port] = cycle

        # switch once every link enabled in either value is quiet, or at the limit
        watched = self.in_use | self.written
        quiet = all(cycle - self.last_beat[port] >= QUIET_CYCLES
                    for port in range(PARTITIONS) if watched >> port & 1)
        switched = None
        if self.pending_since is not None and (quiet or cycle == self.pending_since + SWITCH_LIMIT):
            switched = self.written
            self.in_use = self.written
            self.pending_since = None

        # A port opens only after a cycle without a beat on its link, so a burst in flight is dropped whole.
        self.open = self.in_use & (self.open | ~links & ALL_PORTS)
        return [bool(taken >> port & 1) for port in range(PARTITIONS)], switched


# Muon bursts and events

class BurstFramer:
    def __init__(self):
        self.previous = False
        self.words = None

    def step(self, cycle, valid, data):
        """Return the burst that ended, as (last beat cycle, words), and whether the beat was dropped."""
        burst = None
        dropped = False
        if valid:
            if not self.previous:
                self.words = [data]
            elif self.words is not None:
                self.words.append(data)
            else:
                dropped = True
            if self.words is not None and len(self.words) == LANES:
                burst = (cycle, self.words)
                self.words = None
        elif self.words is not None:
            burst = (cycle - 1, self.words)
            self.words = None
        self.previous = valid
        return burst, dropped


@dataclass
class Event:
    cycle0: int
    bursts: dict
    missed_port: bool
    enabled: int = ALL_PORTS
    map_start: int = None
    data: int = 0
    entries: list = field(default_factory=list)

    @property
    def map_good(self):
        return self.map_start is not None


class EventCollector:
    """Group burst ends into events. Outside the interface (strict off) it goes on where it would refuse,
    so that the scheduler's sweeps can still be followed."""

    def __init__(self, strict=True):
        self.strict = strict
        self.ends = []
        self.last_cycle0 = None

    def add(self, end, port, words):
        self.ends.append((end, port, words))

    def collect(self, cycle, in_use):
        """Return the events whose collection window has closed by this cycle, with in_use[c] the
        port enable value in use in cycle c."""
        events = []
        while self.ends:
            first = min(end for end, _, _ in self.ends)
            if cycle < first + PORT_SKEW + 1:
                break
            group = [item for item in self.ends if item[0] <= first + PORT_SKEW]
            self.ends = [item for item in self.ends if item[0] > first + PORT_SKEW]
            ports = [port for _, port, _ in group]
            if len(set(ports)) != len(ports):
                if self.strict:
                    raise InterfaceError(f"two bursts on one port near cycle {first}")
                later = [item for n, item in enumerate(group) if item[1] in ports[:n]]
                group = [item for item in group if item not in later]
                self.ends += later
                ports = [port for _, port, _ in group]

            # Every event uses one port enable value on every port.
            earliest = min(end - len(words) + 1 for end, _, words in group)
            last = max(end for end, _, _ in group)
            enabled = in_use[earliest]
            if self.strict and any(in_use[c] != enabled for c in range(earliest, last + 1)):
                raise InterfaceError(f"a port enable switch inside the event of cycles {earliest} to {last}")

            # cycle 0 counts from the enabled ports only
            missing = enabled & ~sum(1 << port for port in ports)
            cycle0 = first + PORT_SKEW if missing else last
            if self.strict and self.last_cycle0 is not None and cycle0 - self.last_cycle0 < EVENT_INTERVAL:
                raise InterfaceError(f"events at cycles {self.last_cycle0} and {cycle0}")
            self.last_cycle0 = cycle0
            bursts = {port: words for _, port, words in group}
            events.append(Event(cycle0, bursts, bool(missing), enabled))
        return events


# Read scheduler sweeps and output words

@dataclass
class Sweep:
    start: int
    epoch: int
    enabled: int
    port_miss: bool
    reads: list = field(default_factory=list)
    ring_slot: int = None

    @property
    def read_mask(self):
        return sum(mask << BANKS * local for local, mask in enumerate(self.reads))


@dataclass
class Word:
    cycle: int
    start: int
    status: int
    data: int = 0
    compare: bool = False

    @property
    def suspect(self):
        return bool(self.status >> STATUS_SUSPECT & 1)


def with_status(data, status):
    """Return an output word with the status bits in bit 63 of places 0 to 6."""
    for place in range(PLACES - 1):
        data = data & ~(1 << 64 * place + 63) | (status >> place & 1) << 64 * place + 63
    return data


def scheduler_sweeps(need, wait_of, resets, cycles):
    """Replay the scheduler's window cycle by cycle and return its sweeps. need maps a cycle to the
    partitions with need_valid in it, wait_of gives the wait value of a cycle, and resets holds the core
    reset lines, each of which clears the scheduler."""
    sweeps = []
    epoch = 0
    window_open, age, arrived = False, 0, 0
    for cycle in range(cycles):
        if cycle in resets:
            epoch += cycle - 1 not in resets
            window_open, age, arrived = False, 0, 0
            continue
        absent = ~wait_of(cycle) & ALL_PORTS
        incoming = need.get(cycle, 0)
        start = window_open and (arrived == ALL_PORTS or age == WINDOW_AGE)
        if start:
            sweeps.append(Sweep(cycle, epoch, wait_of(cycle), arrived != ALL_PORTS))
        if start or not window_open:
            window_open, age, arrived = bool(incoming), 0, incoming | absent
        else:
            age, arrived = age + 1, arrived | incoming | absent
    return sweeps


def sweep_reads(streams, sweeps, resets, cycles):
    """Replay the scheduler's slot store and give each sweep the banks that it reads in each slot it issues.

    streams holds (need_valid cycle, partition, need mask of each local word). A partition's stream writes local
    word k into store entry k mod 3 in the k-th cycle after its need_valid, and a sweep issues slot k in the k-th
    cycle after its start from entry k mod 3, which it clears in the same edge. The SRAM takes each read two edges
    after its issue, so a core reset in the line after the issue loses it, and the reset clears store and streams."""
    starts = {sweep.start: sweep for sweep in sweeps}
    arriving = {}
    for cycle, port, slots in streams:
        arriving.setdefault(cycle, []).append((port, slots))
    active = {}
    store = [0] * STORE_ENTRIES
    issuing = None
    for cycle in range(cycles):
        if cycle in resets:
            active, store, issuing = {}, [0] * STORE_ENTRIES, None
            continue

        # issue the slot of this cycle
        if cycle in starts:
            issuing = starts[cycle]
        if issuing is not None:
            local = len(issuing.reads)
            entry = local % STORE_ENTRIES
            if cycle + 1 in resets:
                issuing = None
            else:
                issuing.reads.append(store[entry])
                if len(issuing.reads) == SWEEP_SLOTS:
                    issuing = None
            store[entry] = 0

        # write the streams' masks
        for port, slots in arriving.get(cycle, []):
            active[port] = (cycle, slots)
        for port, (first, slots) in list(active.items()):
            local = cycle - first
            if local >= BANK_WORDS:
                del active[port]
            else:
                store[local % STORE_ENTRIES] |= slots[local]


def sweep_words(sweeps, resets, map_good):
    """Return the words of the sweeps as (sweep, cycle, status). A sweep that another starts within
    its 14 slots is cut and makes none, and a core reset before its word is out loses it. map_good(x, until)
    tells whether the sweep that starts in cycle x has a good map with no new map in its slot up to until."""
    words = []
    for n, sweep in enumerate(sweeps):
        same = [other.start for other in sweeps if other.epoch == sweep.epoch]
        after = [start for start in same if start > sweep.start]
        before = [start for start in same if start < sweep.start]
        if after and after[0] - sweep.start < SWEEP_SLOTS:
            continue
        if any(sweep.start <= line <= sweep.start + SWEEP_TO_OUTPUT for line in resets):
            continue
        suspect = (before and sweep.start - before[-1] < SWEEP_SPACING) or \
            (after and after[0] - sweep.start < SWEEP_SPACING)

        # The map miss is taken two cycles after slot 13, from the sweep that started last by then
        last = max(start for start in same if sweep.start <= start <= sweep.start + SWEEP_SLOTS + 1)
        good = map_good(last, sweep.start + SWEEP_SLOTS)
        status = sweep.enabled | bool(suspect) << STATUS_SUSPECT | (not good) << STATUS_MAP_MISS
        status |= sweep.port_miss << STATUS_PORT_MISS
        words.append((sweep, sweep.start + SWEEP_TO_OUTPUT, status))
    return words


# Top level

class Model:
    """The top level, fed one stimulus line a cycle. Writes made before the stimulus come in config;
    writes made during it come in writes as (core-side cycle, address, data), PORT_ENABLE only.
    With strict off it follows a stimulus outside the interface too, for the scheduler's words."""

    def __init__(self, config=(), writes=(), strict=True):
        self.strict = strict
        self.registers = Registers()
        for address, data in config:
            self.registers.write(address, data)
        self.writes = sorted(writes)
        for _, address, _ in self.writes:
            if address != PORT_ENABLE:
                raise ValueError(f"the model times writes to PORT_ENABLE only, not to {address:#x}")
        self.outputs = []
        self.events = []
        self.in_use = []
        self.switches = []
        self.need = []
        self.streams = []
        self.burst_slots = {}
        self.resets = []
        self.delays = []
        self.writers = []
        self.sweeps = []
        self.words = []
        self.clear(0)

    def clear(self, accept_from, last_beat=-QUIET_CYCLES):
        self.writer = MapWriter(self.registers)
        if self.resets and self.resets[-1] - 1 in self.resets:
            self.writers[-1] = self.writer
        else:
            self.writers.append(self.writer)
        self.framers = [BurstFramer() for _ in range(PARTITIONS)]
        self.collector = EventCollector(self.strict)
        self.gate = PortGate(self.registers.port_enable, last_beat)
        self.pending = []
        self.accept_from = accept_from

    def core_reset(self, cycle):
        # Line cycle + n is sampled at the n-th rising edge with rst_n high. Until the core takes
        # beats again the gates see every cycle as one with a beat.
        self.registers.reset()
        self.resets.append(cycle)
        self.need = [(need, port) for need, port in self.need if need < cycle]
        self.streams = [stream for stream in self.streams if stream[0] < cycle]
        accept_from = cycle + CORE_RELEASE_EDGES
        self.clear(accept_from, accept_from - 1)

    def step(self, cycle, line):
        if line.reset:
            self.core_reset(cycle)
        else:
            self.emit(cycle)
        self.in_use.append(self.gate.in_use)
        self.delays.append(self.registers.ring_delay)
        if line.reset or cycle < self.accept_from:
            if self.writes and self.writes[0][0] <= cycle:
                raise InterfaceError(f"a write in cycle {self.writes[0][0]}, while the core is in reset")
            return

        # take calorimeter and muon beats
        if line.calo_valid:
            self.writer.beat(cycle, line.calo_first, line.calo_data)
        taken, switched = self.gate.step(cycle, line.mu_valid)
        if switched is not None:
            self.switches.append((cycle, switched))
        for port, framer in enumerate(self.framers):
            burst, dropped = framer.step(cycle, taken[port], line.mu_data[port])
            if dropped:
                self.registers.partitions[port].count_dropped()
            if burst:
                self.collector.add(burst[0], port, burst[1])
                self.need.append((burst[0] + NEED_DELAY, port))
                slots = need_slots(burst[1], self.registers.partitions[port])
                self.streams.append((burst[0] + NEED_DELAY, port, slots))
                self.burst_slots[id(burst[1])] = slots
        self.pending += self.collector.collect(cycle, self.in_use)

        # writes that the core side takes in this cycle
        while self.writes and self.writes[0][0] == cycle:
            _, address, data = self.writes.pop(0)
            self.registers.write(address, data)
            self.gate.write(cycle, self.registers.port_enable)

    def emit(self, cycle):
        for event in [e for e in self.pending if e.cycle0 + LATENCY == cycle]:
            self.pending.remove(event)
            self.finish_event(event)
            self.outputs.append((cycle, event.data))
            self.events.append(event)

    def finish_event(self, event):
        registers = self.registers
        found = self.writer.paired(event.cycle0, registers.ring_delay)
        sums = found.sums() if found else None
        event.map_start = found.start if found else None

        # cancel, isolate and sort
        muons = [[decode_muon(word) for word in event.bursts.get(p, [])] for p in range(PARTITIONS)]
        dropped = cancelled(muons)
        for p in range(PARTITIONS):
            for lane, muon in enumerate(muons[p]):
                if muon.quality and (p, lane) not in dropped:
                    entry = Entry(p, lane, muon)
                    event.entries.append(isolate(entry, registers.partitions[p], sums))
        event.data = pack_output(event.entries)

        # count the event
        if event.missed_port:
            registers.count("port_misses")
        if not found:
            registers.count("map_misses")
        registers.count("events")

    def finish(self, cycles):
        busy = any(f.words is not None for f in self.framers)
        if self.pending or self.collector.ends or busy:
            raise InterfaceError(f"events still in flight after cycle {cycles - 1}")
        if self.writes:
            raise InterfaceError(f"a write in cycle {self.writes[0][0]}, after the stimulus")
        self.schedule(cycles)

    def wait_value(self, cycle):
        """The scheduler waits for the ports that the gates held three cycles before, all after a reset."""
        if any(cycle - 3 <= line <= cycle for line in self.resets):
            return ALL_PORTS
        return self.in_use[max(0, min(cycle - 3, len(self.in_use) - 1))]

    def epoch_of(self, cycle):
        return sum(1 for line in self.resets if line <= cycle and line - 1 not in self.resets)

    def schedule(self, cycles):
        """Follow the scheduler's sweeps and give each output word its status and, where it is good
        and not suspect, the data of its event."""
        need = {}
        for cycle, port in self.need:
            need[cycle] = need.get(cycle, 0) | 1 << port
        resets = set(self.resets)
        self.sweeps = scheduler_sweeps(need, self.wait_value, resets, cycles)
        sweep_reads(self.streams, self.sweeps, resets, cycles)

        def paired(start, until):
            delay = self.delays[max(0, min(start - 3, len(self.delays) - 1))]
            return self.writers[self.epoch_of(start)].paired_at(start, delay, until)

        def map_good(start, until):
            return paired(start, until) is not None

        # The scheduler reads the slot of the map that pairs at the sweep start, or slot 0 where none does
        for sweep in self.sweeps:
            found = paired(sweep.start, sweep.start)
            sweep.ring_slot = found.slot if found else None

        events = {event.cycle0 + LATENCY: event for event in self.events}
        self.words = []
        for sweep, cycle, status in sweep_words(self.sweeps, resets, map_good):
            word = Word(cycle, sweep.start, status)
            event = events.get(cycle)
            if event is not None and not word.suspect:
                word.data = event.data
                word.compare = True
            self.words.append(word)
        if self.strict:
            self.check_words()
        else:
            self.count_sweeps()

    def check_words(self):
        """Within the interface every event makes one good word, with the status that the event gives."""
        events = {event.cycle0 + LATENCY: event for event in self.events}
        if [word.cycle for word in self.words] != [cycle for cycle, _ in self.outputs]:
            raise AssertionError(f"sweeps give words in cycles {[w.cycle for w in self.words]}, "
                                 f"events in {[c for c, _ in self.outputs]}")
        for word in self.words:
            event = events[word.cycle]
            want = event.enabled | (not event.map_good) << STATUS_MAP_MISS | event.missed_port << STATUS_PORT_MISS
            if word.status != want or not word.compare:
                raise AssertionError(f"word of cycle {word.cycle}: status {word.status:#04x}, the event gives {want:#04x}")
        self.check_reads()
        counts = self.sweep_counts()
        registers = self.registers
        if counts != (registers.events, registers.map_misses, registers.port_misses):
            raise AssertionError(f"sweeps count {counts}, events {registers.events, registers.map_misses, registers.port_misses}")

    def check_reads(self):
        """Within the interface each sweep issues all 14 slots, unless a core reset cuts it, and reads in them
        the words that its event's lanes need. A core reset before the word is out takes the event away."""
        starts = {event.cycle0 + SWEEP_START: event for event in self.events}
        for sweep in self.sweeps:
            issued = len(sweep.reads)
            cut = any(sweep.start < line <= sweep.start + SWEEP_SLOTS for line in self.resets)
            if issued > SWEEP_SLOTS or (issued < SWEEP_SLOTS and not cut):
                raise AssertionError(f"the sweep of cycle {sweep.start} issues {issued} slots")
            event = starts.get(sweep.start)
            if event is None:
                if not any(sweep.start < line <= sweep.start + SWEEP_TO_OUTPUT for line in self.resets):
                    raise AssertionError(f"no event has the sweep of cycle {sweep.start}")
                continue
            want = [0] * BANK_WORDS
            for words in event.bursts.values():
                for local, mask in enumerate(self.burst_slots[id(words)]):
                    want[local] |= mask
            if sweep.reads != want[:issued]:
                raise AssertionError(f"the sweep of cycle {sweep.start} reads other words than its event needs")

    def sweep_counts(self):
        """EVENTS, MAP_MISSES and PORT_MISSES since the last core reset, by the sweeps."""
        epoch = self.epoch_of(len(self.in_use))
        words = [word for word in self.words if self.epoch_of(word.start) == epoch]
        events = len(words) & 0xFFFF
        map_misses = min(0xFFFF, sum(word.status >> STATUS_MAP_MISS & 1 for word in words))
        port_misses = min(0xFFFF, sum(s.port_miss for s in self.sweeps if s.epoch == epoch))
        return events, map_misses, port_misses

    def count_sweeps(self):
        registers = self.registers
        registers.events, registers.map_misses, registers.port_misses = self.sweep_counts()


def run(stimulus, config=(), writes=(), strict=True):
    """Return (outputs, registers, model) for a list of Cycle, the writes before it as (address, data)
    and the writes during it as (core-side cycle, address, data)."""
    model = Model(config, writes, strict)
    for cycle, line in enumerate(stimulus):
        model.step(cycle, line)
    model.finish(len(stimulus))
    return model.outputs, model.registers, model


# Case files

def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("//")]


def read_accesses(path):
    return [(int(line, 16) >> 32, int(line, 16) & 0xFFFFFFFF) for line in read_hex(path)]


# A config.hex line whose top digit is 1 holds a write made during the stimulus. The bench starts
# such writes in order, each in the next stimulus line whose write bit (583) is set.
TIMED_WRITE = 1 << 12


def split_config(config, stimulus):
    """Return the writes before the stimulus, and those during it as (line, address, data)."""
    before = [(address, data) for address, data in config if not address & TIMED_WRITE]
    during = [(address & ~TIMED_WRITE, data) for address, data in config if address & TIMED_WRITE]
    lines = [n for n, line in enumerate(stimulus) if line.write]
    if len(lines) != len(during):
        raise InterfaceError(f"{len(during)} writes during the stimulus and {len(lines)} lines that start one")
    return before, [(line, address, data) for line, (address, data) in zip(lines, during)]


def run_case(stimulus, config, delay, strict=True):
    """Run a case's stimulus with each write during it taken delay cycles after its line."""
    before, during = split_config(config, stimulus)
    return run(stimulus, before, [(line + delay, address, data) for line, address, data in during], strict)


# A status.hex line holds a word's out_valid cycle in 8 digits, then 2 digits: bit 7 set where the whole
# word is compared with its expect.hex line, bits 6:0 its status bits for places 6 to 0.
STATUS_COMPARE = 7


def status_line(word):
    return f"{word.cycle:08x}{word.compare << STATUS_COMPARE | word.status:02x}"


# A need.hex line holds a sweep's start cycle in 8 digits, the number of slots it issues in 1, then 2 digits
# with bit 4 set where the ring slot that it reads is known and that slot in bits 3:0, then 42 digits with
# the banks it reads in each slot, bit 12k + b for bank b in slot k.
RING_SLOT_KNOWN = 4


def need_line(sweep):
    slot = 0 if sweep.ring_slot is None else 1 << RING_SLOT_KNOWN | sweep.ring_slot
    return f"{sweep.start:08x}{len(sweep.reads):x}{slot:02x}{sweep.read_mask:042x}"


def check_case(directory):
    """Run the model on a case's files and return a list of mismatches."""
    directory = Path(directory)
    meta = [int(line, 16) for line in read_hex(directory / "meta.hex")]
    stimulus = [decode_cycle(line) for line in read_hex(directory / "stim.hex")]
    config = read_accesses(directory / "config.hex")
    expect = [(int(line[:8], 16), int(line[8:], 16)) for line in read_hex(directory / "expect.hex")]
    final = read_accesses(directory / "final.hex")
    status = read_hex(directory / "status.hex") if (directory / "status.hex").exists() else None
    need = read_hex(directory / "need.hex") if (directory / "need.hex").exists() else None

    problems = []
    if meta != [len(stimulus), len(expect), len(config), len(final)]:
        problems.append(f"meta.hex {meta} does not match the files")
    if status is None:
        problems.append("no status.hex")
    if need is None:
        problems.append("no need.hex")

    # Check writes during the stimulus at both ends of the window in which the bench takes them.
    delays = (0, CASE_WRITE_WINDOW) if any(line.write for line in stimulus) else (0,)
    for delay in delays:
        when = f" with writes {delay} cycles after their lines" if len(delays) > 1 else ""
        try:
            outputs, registers, model = run_case(stimulus, config, delay)
        except InterfaceError:
            outputs, registers, model = run_case(stimulus, config, delay, strict=False)
            outputs = [(word.cycle, word.data) for word in model.words if word.compare]
        if status is not None and [status_line(word) for word in model.words] != status:
            problems.append(f"status.hex differs from the model's {len(model.words)} words{when}")
        if need is not None and [need_line(sweep) for sweep in model.sweeps] != need:
            problems.append(f"need.hex differs from the model's {len(model.sweeps)} sweeps{when}")
        if outputs != expect:
            problems.append(f"{len(outputs)} outputs from the model{when}, {len(expect)} expected")
            for got, want in zip(outputs, expect):
                if got != want:
                    problems.append(f"first difference at cycle {want[0]}")
                    break
        for address, value in final:
            if registers.read(address) != value:
                problems.append(f"register {address:#05x} reads {registers.read(address):#x}{when}, not {value:#x}")
    return problems


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check case folders against the model.")
    parser.add_argument("--lanes", type=int, default=LANES, help="lanes a partition (default 5)")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    set_lanes(arguments.lanes)
    failed = 0
    for name in arguments.cases:
        problems = check_case(name)
        print(f"{name}: {'ok' if not problems else 'FAILED'}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    sys.exit(1 if failed else 0)
