# Reference model self-checks

import argparse
import filecmp
import re
import shutil
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kasama_model as km

ROOT = Path(__file__).resolve().parent.parent

# Lane counts of the released design and of the derivative; the checks run at each in turn
LANE_COUNTS = (5, 2)
CASES = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "model" / "regenerated"


def use_lanes(lanes):
    global CASES, SCRATCH
    import gen_cases
    gen_cases.set_lanes(lanes)
    CASES = gen_cases.case_folder(lanes)
    SCRATCH = ROOT / "build" / "model" / f"regenerated_l{lanes}"

parser = argparse.ArgumentParser()
parser.add_argument("--expect-window-sum", type=int, default=31,
                    help="expected S of the hot-tower window; give a wrong value to see a failure")
options = parser.parse_args()

checks = []


def check(function):
    checks.append(function)
    return function


def muon(pt=20, eta=0, phi=100, charge_sign=0, charge_valid=0, quality=5):
    return km.Muon(pt, eta, phi, charge_sign, charge_valid, quality)


def expect(got, want, what=""):
    assert got == want, f"{what} got {got!r}, expected {want!r}"


# Extrapolation

@check
def pt_and_eta_bins():
    for pt, index in ((0, 0), (3, 0), (4, 1), (7, 1), (8, 2), (255, 6), (256, 7), (511, 7)):
        expect(km.pt_bin(pt), index, f"pt_bin({pt})")
    for eta, index in ((0, 0), (31, 0), (-31, 0), (32, 1), (-63, 1), (224, 7), (255, 7), (-256, 7)):
        expect(km.eta_bin(eta), index, f"eta_bin({eta})")


@check
def phi_reduced_on_arrival():
    for phi, reduced in ((0, 0), (575, 575), (576, 0), (600, 24), (1023, 447)):
        expect(km.decode_muon(km.encode_muon(phi=phi, quality=1)).phi, reduced, f"phi {phi}")
    word = km.encode_muon(pt=9, eta=-5, phi=1000, charge_sign=1, charge_valid=1, quality=3, address=0x3FFFFFFF)
    expect(km.decode_muon(word).fields, word & ((1 << 34) - 1) & ~(0x3FF << 18) | 424 << 18)


@check
def extrapolation_wraps_and_clamps():
    registers = km.PartitionRegisters()
    registers.phi_table[8 * 1 + 2] = 20
    registers.eta_table[1] = 0xFB
    registers.eta_table[7] = 40
    expect(km.extrapolate(muon(pt=10, eta=40, phi=5, charge_sign=1, charge_valid=1), registers), (16, 35))
    expect(km.extrapolate(muon(pt=10, eta=40, phi=570, charge_valid=1), registers), (16, 0))
    expect(km.extrapolate(muon(pt=10, eta=40, phi=5, charge_sign=1), registers), (16, 0))
    expect(km.extrapolate(muon(pt=10, eta=-40, phi=300), registers), (11, 18))
    expect(km.extrapolate(muon(eta=250), registers), (27, 6))
    expect(km.extrapolate(muon(eta=-256), registers), (0, 6))


# Map and window

@check
def map_packing():
    sums = [0] * 1007 + [31]
    beats = km.pack_map(sums, spare=(1 << 80) - 1)
    expect(beats[15] & ((1 << 240) - 1), 31 << 235, "sum 1007")
    expect(km.unpack_map(beats), sums)
    sums = [(5 * i + 3) % 32 for i in range(1008)]
    expect(km.unpack_map(km.pack_map(sums)), sums)
    expect(km.pack_map(sums)[1] & 31, 3, "sum 64")


@check
def bank_layout():
    locations = [km.word_location(r, w) for r in range(km.ROWS) for w in range(6)]
    expect(len(set(locations)), 168)
    for bank in range(12):
        expect(sorted(local for b, local in locations if b == bank), list(range(14)), f"bank {bank}")
    expect(km.word_location(27, 5), (11, 13))
    for row in range(km.ROWS):
        for column in range(km.COLUMNS):
            words = km.needed_words(row, column)
            expect(len(words), 2 * len([r for r in range(row - 2, row + 3) if 0 <= r < km.ROWS]))
            banks = [bank for bank, _ in words]
            assert max(banks.count(b) for b in banks) <= 2


@check
def window_sum_of_hand_made_maps():
    hot = [0] * 1008
    hot[35] = 31
    hot[36 * 27] = 17
    expect(km.window_sums(hot, 1, 0)[0], options.expect_window_sum, "S at row 1, column 0")
    expect(km.window_sums(hot, 1, 0)[1], 31, "Q at row 1, column 0")
    expect(km.window_sums(hot, 1, 2), (0, 0))
    expect(km.window_sums(hot, 26, 34), (17, 0))
    expect(km.window_sums(hot, 27, 35), (17, 17))

    rows = [r for r in range(km.ROWS) for c in range(km.COLUMNS)]
    expect(km.window_sums(rows, 13, 20), (325, 117))
    expect(km.window_sums(rows, 1, 7), (30, 9))
    expect(km.window_sums(rows, 27, 7), (390, 159))
    columns = [c % 32 for r in range(km.ROWS) for c in range(km.COLUMNS)]
    expect(km.window_sums(columns, 10, 0), (40, 12))
    expect(km.window_sums([1] * 1008, 0, 35), (15, 6))


@check
def directed_windows_are_exact():
    import random
    import gen_cases
    rng = random.Random(5)
    windows = [(2, 2, 0, 0), (7, 32, 775, 279), (22, 17, 400, 100), (12, 7, 496, 0), (17, 27, 279, 279)]
    sums = gen_cases.window_map(rng, windows)
    for row, column, total, inner in windows:
        expect(km.window_sums(sums, row, column), (total, inner), f"window at row {row}, column {column}")
    expect(all(0 <= value <= 31 for value in sums), True, "sums in range")


@check
def window_through_the_banks():
    # Build the twelve banks from the beats and align the ten captured words,
    # as the lanes do, to check the direct window sum against the storage.
    import random
    rng = random.Random(5)
    sums = [rng.randint(0, 31) for _ in range(1008)]
    flat = km.unpack_map(km.pack_map(sums))
    banks = {}
    for g in range(168):
        word = sum(flat[6 * g + k] << (5 * k) for k in range(6))
        banks[km.word_location(g // 6, g % 6)] = word
    for row in range(km.ROWS):
        for column in range(km.COLUMNS):
            first = ((column - 2) % km.COLUMNS) // 6
            start = ((column - 2) % km.COLUMNS) % 6
            window = []
            for r in range(row - 2, row + 3):
                if not 0 <= r < km.ROWS:
                    window.append([0] * 5)
                    continue
                pair = banks[km.word_location(r, first)] | banks[km.word_location(r, (first + 1) % 6)] << 30
                window.append([pair >> (5 * (start + k)) & 31 for k in range(5)])
            total = sum(map(sum, window))
            inner = sum(sum(line[1:4]) for line in window[1:4])
            expect(km.window_sums(sums, row, column), (total, inner), f"window at ({row}, {column})")


@check
def isolation_and_rank():
    registers = km.PartitionRegisters()
    registers.abs_threshold = 25
    registers.rel_weight = 20
    registers.quiet_threshold = 8
    registers.bonus_iso = 100
    registers.bonus_quiet = 7
    ones = [1] * 1008
    entry = km.isolate(km.Entry(1, 2, muon(pt=20, eta=0, phi=300)), registers, ones)
    expect((entry.window_sum, entry.iso_abs, entry.iso_rel, entry.quiet, entry.rank), (25, 1, 1, 0, 120))
    registers.rel_weight = 19
    registers.quiet_threshold = 9
    entry = km.isolate(km.Entry(1, 2, muon(pt=20, eta=0, phi=300)), registers, ones)
    expect((entry.iso_abs, entry.iso_rel, entry.quiet, entry.rank), (1, 0, 1, 27))
    entry = km.isolate(km.Entry(1, 2, muon(pt=20)), registers, None)
    expect((entry.window_sum, entry.iso_abs, entry.iso_rel, entry.quiet, entry.map_valid, entry.rank),
           (0, 0, 0, 0, 0, 20))


# Cancel and sort

def cancel_of(placed):
    # The cancel rule does not depend on the lane count, so five lanes serve both
    muons = [[muon(quality=0)] * 5 for _ in range(4)]
    for partition, lane, item in placed:
        muons[partition][lane] = item
    return km.cancelled(muons)


@check
def cancel_tie_break():
    a = muon(pt=50, eta=10, phi=200, quality=7)
    expect(cancel_of([(0, 1, a), (1, 3, a)]), {(1, 3)}, "0/1 tie")
    expect(cancel_of([(3, 0, a), (0, 4, a)]), {(3, 0)}, "3/0 tie")
    expect(cancel_of([(0, 0, a), (1, 0, a), (2, 0, a), (3, 0, a)]), {(1, 0), (2, 0), (3, 0)}, "four equal copies")
    expect(cancel_of([(2, 0, a), (3, 0, a)]), {(3, 0)}, "2/3 tie")
    expect(cancel_of([(0, 0, a), (2, 0, a)]), set(), "partitions two apart")
    expect(cancel_of([(1, 0, a), (1, 1, a)]), set(), "one partition")
    stronger = muon(pt=49, eta=10, phi=200, quality=8)
    expect(cancel_of([(1, 0, stronger), (2, 0, a)]), {(2, 0)}, "quality first")
    expect(cancel_of([(1, 0, muon(pt=51, eta=10, phi=200, quality=7)), (0, 0, a)]), {(0, 0)}, "pt next")
    expect(cancel_of([(0, 0, a), (1, 0, muon(pt=50, eta=10, phi=200, quality=0))]), set(), "quality 0")


@check
def cancel_near_misses():
    a = muon(eta=100, phi=572)
    expect(cancel_of([(0, 0, a), (1, 0, muon(eta=108, phi=572))]), {(1, 0)}, "eta 8")
    expect(cancel_of([(0, 0, a), (1, 0, muon(eta=109, phi=572))]), set(), "eta 9")
    expect(cancel_of([(0, 0, a), (1, 0, muon(eta=100, phi=4))]), {(1, 0)}, "phi 8 over the wrap")
    expect(cancel_of([(0, 0, a), (1, 0, muon(eta=100, phi=5))]), set(), "phi 9 over the wrap")
    expect(cancel_of([(0, 0, muon(eta=-4)), (1, 0, muon(eta=4))]), {(1, 0)}, "eta across zero")


@check
def cancel_chain_of_three():
    chain = [muon(eta=0), muon(eta=8), muon(eta=16)]
    expect(cancel_of([(0, 0, chain[0]), (1, 0, chain[1]), (2, 0, chain[2])]), {(1, 0), (2, 0)})
    expect(cancel_of([(3, 0, chain[0]), (0, 0, chain[1]), (1, 0, chain[2])]), {(3, 0), (1, 0)})
    rising = [muon(eta=0, pt=10), muon(eta=8, pt=20), muon(eta=16, pt=30)]
    expect(cancel_of([(0, 0, rising[0]), (1, 0, rising[1]), (2, 0, rising[2])]), {(0, 0), (1, 0)})


@check
def sort_order_and_output_word():
    entries = [km.Entry(p, lane, muon(pt=30 + (p + lane) % 2, quality=1), rank=30 + (p + lane) % 2)
               for p in range(4) for lane in range(km.LANES)]
    order = [(e.partition, e.lane) for e in km.sort_entries(entries)]
    if km.LANES == 5:
        expect(order[:6], [(0, 1), (0, 3), (1, 0), (1, 2), (1, 4), (2, 1)])
        expect(order[-1], (3, 3))
    else:
        expect(order, [(0, 1), (1, 0), (2, 1), (3, 0), (0, 0), (1, 1), (2, 0), (3, 1)])

    entry = km.Entry(2, 4, muon(pt=0x1AB, eta=-3, phi=575, charge_sign=1, charge_valid=1, quality=9),
                     window_sum=0x2CD, iso_abs=1, iso_rel=0, quiet=1, map_valid=1, rank=0x3EF)
    expect(entry.word, 0x1AB | 0x1FD << 9 | 575 << 18 | 1 << 28 | 1 << 29 | 9 << 30
           | 1 << 34 | 1 << 36 | 1 << 37 | 0x2CD << 38 | 2 << 48 | 4 << 50 | 0x3EF << 53)
    expect(entry.key, 1 << 15 | 0x3EF << 5 | 1 << 3 | 3)
    expect(km.pack_output([entry]) >> 64, 0, "empty places")
    place_7 = entries[3 * 5 + 0] if km.LANES == 5 else entries[3 * 2 + 1]
    expect(km.pack_output(entries) >> 448 & 0xFFFF_FFFF_FFFF_FFFF, place_7.word, "place 7")


@check
def merge_of_all_entries():
    # Every lane of every partition holds a muon, and one of them is cancelled by its stronger copy next door
    lines = stimulus(90)
    ports = [[km.encode_muon(pt=20 + 4 * lane + port, eta=-200 + 50 * lane + 5 * port, phi=30 + 140 * port,
                             quality=3) for lane in range(km.LANES)] for port in range(4)]
    ports[1][0] = km.encode_muon(pt=60, eta=-200, phi=30, quality=2)
    for port in range(4):
        drive(lines, port, 41 - km.LANES, ports[port])
    outputs, _, model = km.run(lines)
    entries = model.events[0].entries
    expect(len(entries), 4 * km.LANES - 1, "entries with one cancelled")
    placed = [outputs[0][1] >> 64 * place & (1 << 64) - 1 for place in range(km.PLACES)]
    expect(sum(word != 0 for word in placed), min(km.PLACES, 4 * km.LANES - 1), "places filled")
    expect([word >> 48 & 3 for word in placed if word][:2], [3, 2], "best first")
    assert (1, 0) not in {(e.partition, e.lane) for e in entries}, "the cancelled muon reached an entry"


# Pairing

def writer_with(starts, gaps=()):
    writer = km.MapWriter(km.Registers())
    for start in starts:
        cycle = start
        for beat in range(16):
            writer.beat(cycle, beat == 0, 0)
            cycle += 2 if beat in gaps else 1
    return writer


@check
def pairing_window_edges():
    for start, good in ((-20, True), (-27, True), (-19, False), (-28, False)):
        expect(writer_with([1000 + start]).paired(1000, 20) is not None, good, f"start {start}")
    expect(writer_with([986]).paired(1000, 14) is not None, True, "delay 14, just complete")
    expect(writer_with([987]).paired(1000, 13) is not None, False, "delay 13, just not complete")
    expect(writer_with([986]).paired(1000, 13) is not None, True, "delay 13, start -14")
    expect(writer_with([986], gaps=(3,)).paired(1000, 13) is not None, False, "one idle cycle")


@check
def pairing_overwrite_rule():
    for cycle, good in ((3, False), (4, False), (19, False), (20, True)):
        writer = writer_with([750] + [766 + 15 * i for i in range(15)] + [1000 + cycle])
        expect(writer.maps[16].slot, 0)
        expect(writer.paired(1000, 245) is not None, good, f"overwrite in cycle {cycle}")


@check
def abandon_and_orphan_beats():
    registers = km.Registers()
    writer = km.MapWriter(registers)
    for cycle in range(5):
        writer.beat(cycle, cycle == 0, 0)
    for cycle in range(5, 21):
        writer.beat(cycle, cycle == 5, 0)
    writer.beat(21, False, 0)
    expect(registers.calo_errors, 2)
    expect([(m.slot, m.complete) for m in writer.maps], [(0, None), (1, 24)])
    expect(writer.paired(40, 38), None, "abandoned map")
    expect(writer.paired(40, 35).start, 5, "map after the abandon")


# Whole model on small stimuli

def stimulus(length):
    return [km.Cycle() for _ in range(length)]


def drive(lines, port, first, words):
    for index, word in enumerate(words):
        lines[first + index].mu_valid[port] = True
        lines[first + index].mu_data[port] = word


def words(count, base=10):
    return [km.encode_muon(pt=base + i, eta=-200 + 80 * i, phi=(7 * i + 3 * base) % 576, quality=1 + i)
            for i in range(count)]


@check
def bursts_skew_and_dropped_beats():
    # Port 0 sends two beats past a full burst, port 3 ends last; lengths and starts for each lane count
    plan = {5: ((10, 7), (11, 5), (12, 3), (14, 2)), 2: ((10, 4), (11, 2), (12, 1), (12, 2))}[km.LANES]
    lines = stimulus(80)
    for port, (first, count) in enumerate(plan):
        drive(lines, port, first, words(count, (10, 40, 60, 80)[port]))
    outputs, registers, model = km.run(lines)
    last = max(first + min(count, km.LANES) - 1 for first, count in plan)
    expect([cycle for cycle, _ in outputs], [last + km.LATENCY])
    expect(registers.partitions[0].dropped_beats, 2)
    expect(sorted((e.partition, e.lane) for e in model.events[0].entries),
           [(port, lane) for port, (_, count) in enumerate(plan) for lane in range(min(count, km.LANES))])
    expect((registers.port_misses, registers.map_misses, registers.events), (0, 1, 1))


@check
def silent_port_starts_two_cycles_late():
    lines = stimulus(80)
    for port in range(3):
        drive(lines, port, 10, words(km.LANES))
    outputs, registers, _ = km.run(lines)
    expect([cycle for cycle, _ in outputs], [10 + km.LANES + 1 + km.LATENCY])
    expect(registers.port_misses, 1)


@check
def late_burst_is_refused():
    lines = stimulus(80)
    for port in range(3):
        drive(lines, port, 10, words(km.LANES))
    drive(lines, 3, 13, words(km.LANES))
    try:
        km.run(lines)
    except km.InterfaceError:
        return
    raise AssertionError("a burst three cycles late was accepted")


@check
def core_reset_drops_beats_and_configuration():
    config = [(km.RING_DELAY, 30), (km.WRITE_ALIAS + km.BONUS, 0x1234), (km.partition_base(1) + km.REL_WEIGHT, 9)]
    lines = stimulus(130)
    for port in range(4):
        drive(lines, port, 10, words(5, 10 + 10 * port))
    lines[46].reset = lines[47].reset = True
    for port in range(4):
        drive(lines, port, 48, words(5, 100 + 10 * port))
    for cycle in range(48, 53):
        lines[cycle].calo_valid = True
    outputs, registers, model = km.run(lines, config)
    expect([cycle for cycle, _ in outputs], [10 + km.LANES - 1 + km.LATENCY, 52 + km.LATENCY])

    # Line 51 is the first taken: its beats meet the fourth rising edge with rst_n high.
    expect(sorted(e.muon.pt for e in model.events[1].entries),
           [100 + 10 * port + beat for port in range(4) for beat in (3, 4)])
    expect((registers.ring_delay, registers.partitions[1].rel_weight, registers.read(0x32C)), (0, 0xFF, 0))
    expect((registers.calo_errors, registers.events, registers.map_misses), (2, 1, 1))


@check
def register_map():
    registers = km.Registers()
    registers.write(km.WRITE_ALIAS + km.PHI_TABLE + 4 * 63, 0xFFFFFF85)
    registers.write(km.partition_base(2) + km.PHI_TABLE + 4 * 63, 0x17)
    registers.write(km.RING_DELAY, 0xFFFF)
    expect([registers.read(km.partition_base(p) + 0xFC) for p in range(4)], [0x85, 0x85, 0x17, 0x85])
    expect(registers.read(km.RING_DELAY), 0x1FF)
    expect(registers.read(km.ID), {5: 0x4B470005, 2: 0x4B470002}[km.LANES])
    expect(registers.read(0x600 + km.ABS_THRESHOLD), 0x3FF)
    registers.partitions[3].dropped_beats = 5
    registers.write(0x800 + km.DROPPED_BEATS, 1)
    expect(registers.read(0x800 + km.DROPPED_BEATS), 0)
    expect(registers.read(km.PORT_ENABLE), 0xF, "PORT_ENABLE after reset")
    registers.write(km.PORT_ENABLE, 0x5A5A_A0A5)
    expect(registers.read(km.PORT_ENABLE), 0x5, "PORT_ENABLE bits 3:0")
    for address, write in ((0xA00, False), (km.ID, True), (0x01C, False), (0x01C, True), (0x334, False),
                           (0xC00, True), (0x202, False)):
        try:
            registers.write(address, 0) if write else registers.read(address)
        except km.AccessError:
            continue
        raise AssertionError(f"access to {address:#x} was taken")


# Port enable

def event_lines(lines, cycle0, ports, skew=(0, 0, 0, 0), count=None, base=10):
    """Drive bursts of count words, L by default, on the ports given, ending skew[p] cycles before cycle0."""
    count = count or km.LANES
    for port in ports:
        drive(lines, port, cycle0 - skew[port] - count + 1, words(count, base + 20 * port))


def run_with(lines, value=None, writes=()):
    config = [] if value is None else [(km.PORT_ENABLE, value)]
    return km.run(lines, config, [(cycle, km.PORT_ENABLE, data) for cycle, data in writes])


@check
def disabled_port_gives_empty_entries():
    # Port 3 sends stronger copies of port 0's muons and leads the other ports by 2
    lines = stimulus(90)
    event_lines(lines, 40, range(3), skew=(2, 2, 2, 0))
    drive(lines, 3, 41 - km.LANES, words(km.LANES, 11))
    outputs, registers, model = run_with(lines, 0x7)
    event = model.events[0]
    expect((event.cycle0, outputs[0][0]), (38, 38 + km.LATENCY), "cycle 0 and output of the enabled ports")
    expect(sorted({entry.partition for entry in event.entries}), [0, 1, 2], "partitions with entries")
    expect(len(event.entries), 3 * km.LANES, "entries, none cancelled")
    expect((registers.port_misses, registers.events), (0, 1))

    outputs, registers, model = run_with(lines)
    event = model.events[0]
    expect((event.cycle0, outputs[0][0]), (40, 40 + km.LATENCY), "all ports enabled")
    expect(sorted({entry.partition for entry in event.entries}), [1, 2, 3], "port 0 cancelled by port 3")


@check
def enabled_port_without_burst_is_a_port_miss():
    lines = stimulus(90)
    event_lines(lines, 40, (0, 2))
    outputs, registers, model = run_with(lines, 0x7)
    expect((model.events[0].cycle0, registers.port_misses), (42, 1), "port 1 silent")
    outputs, registers, model = run_with(lines, 0x5)
    expect((model.events[0].cycle0, registers.port_misses), (40, 0), "port 1 disabled")


@check
def all_ports_disabled():
    lines = stimulus(100)
    event_lines(lines, 40, range(4))
    for cycle in range(20, 36):
        lines[cycle].calo_valid = True
        lines[cycle].calo_first = cycle == 20
    lines[50].calo_valid = True
    outputs, registers, model = run_with(lines, 0x0)
    expect(outputs, [], "outputs")
    expect((registers.map_misses, registers.port_misses, registers.events, registers.calo_errors), (0, 0, 0, 1))
    expect(len(model.writer.maps), 1, "maps stored")


@check
def disabled_port_counts_no_dropped_beats():
    lines = stimulus(100)
    drive(lines, 2, 10, words(12))
    event_lines(lines, 40, range(4), count=km.LANES)
    drive(lines, 1, 41, words(2))
    outputs, registers, _ = run_with(lines, 0xB)
    expect([p.dropped_beats for p in registers.partitions], [0, 2, 0, 0])


@check
def pairing_window_follows_cycle_0():
    # Port 3 ends 2 cycles after the others in cycle 60, and RING_DELAY is 20
    def paired(map_start, value):
        lines = stimulus(120)
        for cycle in range(map_start, map_start + km.MAP_BEATS):
            lines[cycle].calo_valid = True
            lines[cycle].calo_first = cycle == map_start
        event_lines(lines, 60, range(4), skew=(2, 2, 2, 0))
        _, _, model = km.run(lines, [(km.RING_DELAY, 20), (km.PORT_ENABLE, value)])
        return model.events[0].map_good

    expect(paired(40, 0xF), True, "late edge, every port enabled")
    expect(paired(40, 0x7), False, "late edge, port 3 disabled")
    expect(paired(31, 0xF), False, "two cycles before the early edge, every port enabled")
    expect(paired(31, 0x7), True, "early edge, port 3 disabled")


@check
def switch_with_idle_links():
    lines = stimulus(120)
    event_lines(lines, 60, range(4))
    _, _, model = run_with(lines, writes=[(20, 0x6)])
    expect(model.switches, [(21, 0x6)], "switch in the cycle after the write")
    expect(sorted(model.events[0].bursts), [1, 2])

    # A write in the cycle of a beat waits until the beat is four cycles old
    _, _, model = run_with(lines, writes=[(60 - min(2, km.LANES - 1), 0x6)])
    expect(model.switches, [(64, 0x6)], "switch once the last beat is four cycles old")
    expect((model.events[0].enabled, sorted(model.events[0].bursts)), (0xF, [0, 1, 2, 3]), "event at the write")


@check
def switch_between_events():
    # Events every 16 cycles: each write lands in the next gap and never cuts an event
    for write in range(40, 72):
        lines = stimulus(200)
        for n in range(6):
            event_lines(lines, 40 + 16 * n, range(4), skew=(1, 2, 0, 2), base=10 + n)
        outputs, registers, model = run_with(lines, writes=[(write, 0x5)])
        cycle, _ = model.switches[0]
        gap = [c for c in range(cycle - 3, cycle + 1) if any(lines[c].mu_valid)]
        expect(gap, [], f"beats before the switch in cycle {cycle}")
        assert cycle - write <= 12, f"switch {cycle - write} cycles after the write"
        for event in model.events:
            first = event.cycle0 - km.LANES - 1
            expect(event.enabled, 0xF if first <= cycle else 0x5, f"event {event.cycle0}, write {write}")
        expect(registers.port_misses, 0, "port misses")


@check
def switch_waits_for_the_links_being_enabled():
    # Port 2 is enabled while its link sends, so the switch waits for its gap and drops the burst
    lines = stimulus(120)
    drive(lines, 2, 20, words(5))
    _, _, model = run_with(lines, 0xB, writes=[(21, 0xF)])
    expect((model.switches, model.events), ([(28, 0xF)], []), "switch four cycles after port 2's last beat")
    _, _, model = run_with(lines, 0xB, writes=[(21, 0x3)])
    expect(model.switches, [(22, 0x3)], "port 2 disabled in both values")

    # A link disabled in both values holds off nothing
    lines = stimulus(120)
    drive(lines, 2, 10, words(40))
    _, registers, model = run_with(lines, 0xB, writes=[(15, 0x3)])
    expect(model.switches, [(16, 0x3)], "port 2 disabled in both values")
    expect(registers.partitions[2].dropped_beats, 0)


@check
def switch_at_the_limit():
    # Port 1's link never pauses, so the switch comes at the end of cycle W+32 and the port opens
    # only after its link has a cycle without a beat
    lines = stimulus(200)
    drive(lines, 1, 5, words(60))
    drive(lines, 1, 70, words(min(3, km.LANES), 90))
    for port in (0, 2, 3):
        drive(lines, port, 70, words(min(3, km.LANES), 90 + port))
    _, registers, model = run_with(lines, 0xD, writes=[(10, 0xF)])
    expect(model.switches, [(42, 0xF)], "switch at the limit")
    expect(sorted(model.events[0].bursts), [0, 1, 2, 3], "event after the run")
    expect(registers.partitions[1].dropped_beats, 0, "the run is dropped whole")


@check
def last_of_several_writes_is_taken():
    lines = stimulus(200)
    drive(lines, 0, 5, words(100))
    _, registers, model = run_with(lines, writes=[(10, 0x7), (20, 0x3), (30, 0xF), (40, 0x5)])
    expect(model.switches, [(72, 0x5)], "one switch, 32 cycles after the write of 0x5")
    expect(registers.port_enable, 0x5)
    _, _, model = run_with(lines, writes=[(10, 0x7), (20, 0x3)])
    expect(model.switches, [(42, 0x3)], "the wait runs from the first write that differs")


@check
def core_reset_enables_every_port():
    lines = stimulus(130)
    lines[30].reset = lines[31].reset = True
    event_lines(lines, 60, range(4))
    outputs, registers, model = run_with(lines, 0x1)
    expect((registers.port_enable, model.events[0].enabled, len(model.events[0].bursts)), (0xF, 0xF, 4))
    try:
        run_with(lines, 0x1, writes=[(31, 0x3)])
    except km.InterfaceError:
        return
    raise AssertionError("a write during a core reset was taken")


@check
def switch_inside_an_event_is_refused():
    lines = stimulus(120)
    drive(lines, 0, 10, words(60))
    event_lines(lines, min(44, 41 + km.LANES), (1, 2, 3))
    try:
        run_with(lines, writes=[(10, 0x7)])
    except km.InterfaceError:
        return
    raise AssertionError("an event that met a switch was accepted")


@check
def timed_writes_in_case_files():
    lines = stimulus(40)
    lines[12].write = True
    expect(km.decode_cycle(km.encode_cycle(lines[12])).write, True, "write bit")
    expect(km.encode_cycle(lines[11]), "0" * 148, "a line without the bit")
    before, during = km.split_config([(km.RING_DELAY, 9), (km.TIMED_WRITE | km.PORT_ENABLE, 0x3)], lines)
    expect((before, during), ([(km.RING_DELAY, 9)], [(12, km.PORT_ENABLE, 0x3)]))
    try:
        km.split_config([], lines)
    except km.InterfaceError:
        return
    raise AssertionError("a write line without its config.hex line was accepted")


# Read scheduler sweeps and status bits

def sweep_run(lines, config=(), writes=()):
    return km.run(lines, config, writes, strict=False)[2]


def word_list(model):
    return [(word.cycle, word.status) for word in model.words]


@check
def one_sweep_per_event_within_the_interface():
    lines = stimulus(140)
    event_lines(lines, 40, range(4), skew=(2, 1, 0, 2))
    event_lines(lines, 56, range(4), skew=(0, 2, 2, 1))
    model = sweep_run(lines)
    expect([s.start for s in model.sweeps], [45, 61])
    expect(word_list(model), [(71, 0x2F), (87, 0x2F)])
    expect(model.words[0].compare and model.words[1].compare, True, "words compared whole")


@check
def late_burst_cuts_or_adds_a_sweep():
    for late, starts, words in ((3, [47, 50], [(76, 0x7F)]), (13, [47, 60], [(86, 0x7F)]),
                                (14, [47, 61], [(73, 0x7F), (87, 0x7F)]), (16, [47, 63], [(73, 0x6F), (89, 0x6F)])):
        lines = stimulus(140)
        event_lines(lines, 40, range(3))
        event_lines(lines, 40 + late, (3,))
        model = sweep_run(lines)
        expect([s.start for s in model.sweeps], starts, f"sweeps with port 3 {late} cycles late")
        expect(word_list(model), words, f"words with port 3 {late} cycles late")
        expect(model.registers.port_misses, 2, f"port misses with port 3 {late} cycles late")


@check
def silent_port_and_the_next_event():
    for after, suspect in ((16, True), (17, True), (18, False)):
        lines = stimulus(140)
        event_lines(lines, 40, (0, 2, 3))
        event_lines(lines, 40 + after, range(4))
        model = sweep_run(lines)
        expect([word.suspect for word in model.words], [suspect, suspect], f"next event {after} cycles after")
        expect([word.compare for word in model.words], [not suspect, not suspect])


@check
def latest_port_disabled_in_traffic():
    lines = stimulus(160)
    for cycle0 in (40, 56, 72, 88):
        event_lines(lines, cycle0, range(4), skew=(2, 2, 2, 0))
    model = sweep_run(lines, writes=[(62, km.PORT_ENABLE, 0x7)])
    expect(model.switches, [(63, 0x7)])
    expect([s.start for s in model.sweeps], [45, 61, 75, 91])
    expect(word_list(model), [(71, 0x2F), (87, 0x3F), (101, 0x37), (117, 0x27)])


@check
def core_reset_forgets_the_sweeps_before():
    lines = stimulus(160)
    event_lines(lines, 40, range(4))
    lines[50].reset = lines[51].reset = True
    event_lines(lines, 55, range(4), count=1)
    event_lines(lines, 80, range(4))
    model = sweep_run(lines)
    expect([s.start for s in model.sweeps], [45, 60, 85])
    expect(word_list(model), [(86, 0x2F), (111, 0x2F)])
    expect(model.words, km.run(lines)[2].words, "strict and lenient runs")


@check
def map_miss_of_a_word_follows_the_sweep_14_cycles_later():
    # The map of the sweep in cycle 45 is good, and a sweep 14 cycles later replaces it before the word's
    # map miss is taken
    config = [(km.RING_DELAY, 20)]
    lines = stimulus(160)
    for cycle in range(17, 33):
        lines[cycle].calo_valid = True
        lines[cycle].calo_first = cycle == 17
    event_lines(lines, 40, range(4))
    model = sweep_run(lines, config)
    expect(word_list(model), [(71, 0x0F)])
    event_lines(lines, 54, range(4))
    model = sweep_run(lines, config)
    expect(word_list(model), [(71, 0x3F), (85, 0x3F)])
    expect(model.registers.map_misses, 2)


@check
def status_line_format():
    word = km.Word(0x1234, 0x1234 - km.SWEEP_TO_OUTPUT, 0x5B, compare=True)
    expect(km.status_line(word), "00001234db")
    data = km.with_status((1 << 512) - 1, 0x05)
    expect([data >> (64 * place + 63) & 1 for place in range(8)], [1, 0, 1, 0, 0, 0, 0, 1])


@check
def status_file_difference_is_found():
    case = SCRATCH.parent / "status_fault" / "late_burst"
    shutil.rmtree(case.parent, ignore_errors=True)
    shutil.copytree(CASES / "late_burst", case)
    lines = (case / "status.hex").read_text().splitlines()
    lines[2] = lines[2][:8] + f"{int(lines[2][8:], 16) ^ 1 << km.STATUS_SUSPECT:02x}"
    (case / "status.hex").write_text("\n".join(lines) + "\n")
    expect(km.check_case(case), ["status.hex differs from the model's 11 words"])


# Read scheduler reads

def read_model(lines, config=()):
    return km.run(lines, config, strict=False)[2]


@check
def need_slots_of_a_window():
    registers = km.PartitionRegisters()
    word = km.encode_muon(pt=20, eta=-224 + 16 * 9, phi=16 * 20, quality=4)
    expect(km.extrapolate(km.decode_muon(word), registers), (9, 20))
    slots = km.need_slots([word, km.encode_muon(pt=90, eta=100, phi=7, quality=0)], registers)

    # rows 7 to 11 and phi words 3 and 4: banks 3*(row % 4) + word % 3 in local 2*(row // 4) + word // 3
    want = [0] * 14
    for row in range(7, 12):
        for phi_word in (3, 4):
            want[2 * (row // 4) + 1] |= 1 << 3 * (row % 4) + phi_word % 3
    expect(slots, want)


@check
def sweep_reads_the_words_of_its_event():
    lines = stimulus(140)
    event_lines(lines, 40, range(4), skew=(2, 1, 0, 2))
    event_lines(lines, 56, range(4), skew=(0, 2, 2, 1))
    model = read_model(lines)
    expect([len(s.reads) for s in model.sweeps], [14, 14])
    for sweep, event in zip(model.sweeps, model.events):
        want = [0] * 14
        for port, burst in event.bursts.items():
            for local, mask in enumerate(km.need_slots(burst, model.registers.partitions[port])):
                want[local] |= mask
        expect(sweep.reads, want, f"reads of the sweep of cycle {sweep.start}")
        assert any(sweep.reads), "a sweep that reads nothing"


@check
def cut_sweep_issues_the_slots_before_the_next():
    # Port 3 ends 8 cycles late: its stream starts a second sweep 8 cycles after the first, which stops after slot 7.
    # Port 3's local words 0 and 1 reach their store entries while the first sweep still issues slots 6 and 7 from
    # them, so the first sweep reads them there.
    lines = stimulus(140)
    event_lines(lines, 40, range(3))
    event_lines(lines, 48, (3,), base=90)
    model = read_model(lines)
    expect([(s.start, len(s.reads)) for s in model.sweeps], [(47, 8), (55, 14)])
    slots = {port: stream for _, port, stream in model.streams}
    want = [slots[0][local] | slots[1][local] | slots[2][local] for local in range(8)]
    want[6] |= slots[3][0]
    want[7] |= slots[3][1]
    expect(model.sweeps[0].reads, want, "reads of the cut sweep")


@check
def reset_after_an_issue_loses_the_read():
    lines = stimulus(140)
    event_lines(lines, 40, range(4))
    lines[50].reset = lines[51].reset = True
    model = read_model(lines)
    expect([len(s.reads) for s in model.sweeps], [4], "slots read before the reset in line 50")


@check
def next_burst_in_cycle_13_meets_the_last_slot():
    # Port 0 ends in cycle 40 and again 14 cycles later, so its second stream's first slot comes in the cycle after
    # the first stream's last, and each sweep reads its own event's words alone
    lines = stimulus(160)
    event_lines(lines, 40, range(4), count=2, base=30)
    event_lines(lines, 56, range(4), skew=(2, 0, 0, 0), count=2, base=60)
    model = read_model(lines)
    starts = sorted(cycle for cycle, port, _ in model.streams if port == 0)
    expect(starts[1] - starts[0], 14, "cycles between port 0's streams")
    expect([(s.start, len(s.reads)) for s in model.sweeps], [(45, 14), (61, 14)])
    for sweep, event in zip(model.sweeps, model.events):
        want = [0] * 14
        for burst in event.bursts.values():
            for local, mask in enumerate(model.burst_slots[id(burst)]):
                want[local] |= mask
        expect(sweep.reads, want, f"reads of the sweep of cycle {sweep.start}")


@check
def need_line_format():
    sweep = km.Sweep(0x1234, 0, 0xF, False, [0x801] + [0] * 12 + [0x3], 9)
    expect(km.need_line(sweep), "00001234e19" + f"{3 << 156 | 0x801:042x}")
    sweep.reads, sweep.ring_slot = sweep.reads[:5], None
    expect(km.need_line(sweep)[8:11], "500")


@check
def need_file_difference_is_found():
    case = SCRATCH.parent / "need_fault" / "workload"
    shutil.rmtree(case.parent, ignore_errors=True)
    shutil.copytree(CASES / "workload", case)
    lines = (case / "need.hex").read_text().splitlines()
    lines[5] = lines[5][:-1] + f"{int(lines[5][-1], 16) ^ 1:x}"
    (case / "need.hex").write_text("\n".join(lines) + "\n")
    expect(km.check_case(case), ["need.hex differs from the model's 160 sweeps"])


# Constants that the testbench keeps in its own package

@check
def bench_constants_match_the_model():
    # The derivative's copy of the package sets its own LANES, so the one in tb/ holds the released count
    text = (ROOT / "tb" / "kasama_tb_pkg.sv").read_text()
    found = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    for name, value in (("LANES", 5), ("LATENCY", km.LATENCY), ("CORE_RELEASE_EDGES", km.CORE_RELEASE_EDGES)):
        expect(int(found.get(name, -1)), value, f"{name} in the testbench package")
    bench = dict(re.findall(r"localparam int (\w+) = (\d+);", (ROOT / "tb" / "kasama_tb.sv").read_text()))
    expect(int(bench.get("CASE_WRITE_WINDOW", -1)), km.CASE_WRITE_WINDOW, "CASE_WRITE_WINDOW in the testbench")


# Generated cases

@check
def case_files_match_the_model():
    directories = sorted(p for p in CASES.iterdir() if p.is_dir()) if CASES.is_dir() else []
    assert directories, f"no cases in {CASES}"
    for directory in directories:
        problems = km.check_case(directory)
        assert not problems, f"{directory.name}: {problems}"
        print(f"  {directory.name} ok")


@check
def cases_regenerate_identically():
    import gen_cases
    shutil.rmtree(SCRATCH, ignore_errors=True)
    cases = gen_cases.cases_of(km.LANES)
    for name, generate in cases.items():
        generate(SCRATCH)
    expect(sorted(p.name for p in CASES.iterdir() if p.is_dir()), sorted(cases), f"cases in {CASES}")
    for name in cases:
        compare = filecmp.dircmp(SCRATCH / name, CASES / name)
        assert not (compare.diff_files or compare.left_only or compare.right_only), \
            f"{name}: {compare.diff_files + compare.left_only + compare.right_only}"


def main():
    passed = failed = 0
    for lanes in LANE_COUNTS:
        use_lanes(lanes)
        print(f"checks at L = {lanes}, cases in {CASES.relative_to(ROOT)}")
        for function in checks:
            try:
                function()
            except Exception as error:
                failed += 1
                print(f"FAIL {function.__name__} (L = {lanes}): {error}")
                if not isinstance(error, AssertionError):
                    traceback.print_exc()
            else:
                passed += 1
                print(f"PASS {function.__name__} (L = {lanes})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
