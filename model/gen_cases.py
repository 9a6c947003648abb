#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model.

Run as `python3 model/gen_cases.py` from any folder; the output is the same on every run.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import egid_model as model
from egid_model import Cycle, Event, Settings, DEFAULTS

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
PERIOD = 943
RING = model.HALO_RING
OPEN = model.HALO_OPEN
FIRST_START = 150
PACE = model.CROSSING_INTERVAL
TILE_WIDTH = model.TILE_COLUMNS


# crystal patterns

def noise(rng, level):
    return [[rng.randrange(level + 1) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]


def blank():
    return [[0] * model.COLUMNS for _ in range(model.ROWS)]


def place(rows, row, column, energy, ring=True):
    if row < 0 or row >= model.ROWS:
        return
    if ring:
        column %= model.COLUMNS
    elif column < 0 or column >= model.COLUMNS:
        return
    rows[row][column] = max(rows[row][column], min(energy, 1023))


def shower(rows, rng, row, column, energy, spread, ring=True, floor=0.7):
    """A seed crystal with its energy spread over the 5x5 around it."""
    for drow in range(-2, 3):
        for dcol in range(-2, 3):
            if drow == 0 and dcol == 0:
                continue
            distance = max(abs(drow), abs(dcol))
            fraction = spread if distance == 1 else spread * spread
            value = int(energy * fraction * rng.uniform(floor, 1.0))
            place(rows, row + drow, column + dcol, min(value, energy - 1), ring)
    place(rows, row, column, energy, ring)


def saturating(rows, rng, row, column, ring=True):
    shower(rows, rng, row, column, rng.randrange(860, 1001), 0.985, ring, floor=0.97)


def exact_cluster(rows, row, column, energy):
    """A seed whose 5x5 adds up to energy, with every other crystal below it."""
    seed = min(energy, 1023)
    place(rows, row, column, seed)
    left = energy - seed
    inner = [(drow, dcol) for drow in (-1, 0, 1) for dcol in (-1, 0, 1) if (drow, dcol) != (0, 0)]
    outer = [(drow, dcol) for drow in range(-2, 3) for dcol in range(-2, 3) if max(abs(drow), abs(dcol)) == 2]
    for ring, cap in ((inner, seed - 1), (outer, seed - 2)):
        for drow, dcol in ring:
            value = min(left, cap)
            place(rows, row + drow, column + dcol, value)
            left -= value
    if left:
        raise ValueError("no 5x5 adds up to %d" % energy)


def random_rows(rng, ring, showers, level=6, satellites=0.15, heavy=0.08, top=901):
    rows = noise(rng, level)
    spots = []
    for _ in range(showers):
        row = rng.randrange(0, model.ROWS)
        column = rng.randrange(model.COLUMNS)
        choice = rng.random()
        if choice < heavy:
            saturating(rows, rng, row, column, ring)
        else:
            shower(rows, rng, row, column, rng.randrange(40, top), rng.uniform(0.05, 0.6), ring)
        spots.append((row, column))
        if rng.random() < satellites:
            side = rng.choice((-5, -4, -3, 3, 4, 5))
            shower(rows, rng, row, column + side, rng.randrange(20, 300), rng.uniform(0.05, 0.4), ring)
            spots.append((row, column + side))
    return rows, spots


# one tile at a time

def tile_layout(rng, tile, count):
    """Seed places in one tile, two rows apart from row 2, that never claim each other."""
    places = []
    column = rng.choice((0, 1, 3, 4))
    for index in range(count):
        places.append((2 + 2 * index, TILE_WIDTH * tile + column))
        column = rng.choice([other for other in (0, 1, 3, 4) if abs(other - column) >= 3])
    return places


def single_crystals(places, energies):
    rows = blank()
    for (row, column), energy in zip(places, energies):
        place(rows, row, column, energy)
    return rows


def sweep_energies(rng, count, last_smallest):
    energies = rng.sample(range(100, 1000), count)
    if last_smallest:
        smallest = min(energies)
        energies.remove(smallest)
        energies.append(smallest)
    return energies


def in_window(delta, limit):
    return abs(delta) <= limit


def cone_sum(cluster, words, settings):
    """Cone pT of one cluster (row, column) at these settings, unsaturated."""
    total = 0
    for word in words:
        pt, eta, phi, qual = model.track_fields(word)
        if qual < settings.trk_qual:
            continue
        deta = eta - (cluster[0] - 2)
        dphi = phi - cluster[1]
        if in_window(deta, settings.match_deta) and in_window(dphi, settings.match_dphi):
            continue
        if in_window(deta, settings.cone_deta) and in_window(dphi, settings.cone_dphi):
            total += pt
    return total


def random_track(rng, spots, qual_low=0):
    if spots and rng.random() < 0.8:
        row, column = rng.choice(spots)
        eta = row - 2 + rng.randrange(-4, 5)
        phi = column + rng.randrange(-10, 11)
    else:
        eta = rng.randrange(-6, 26)
        phi = rng.randrange(-12, 72)
    pt = rng.randrange(1, 80) if rng.random() < 0.75 else rng.randrange(80, 4096)
    return model.track_word(pt, eta, phi, rng.randrange(qual_low, 16))


def random_settings(rng):
    match_deta = rng.randrange(0, 5)
    match_dphi = rng.randrange(0, 6)
    return Settings(
        seed_thr=rng.randrange(10, 70),
        shape_k=rng.randrange(110, 250),
        match_deta=match_deta,
        match_dphi=match_dphi,
        cone_deta=rng.randrange(match_deta, 12),
        cone_dphi=rng.randrange(match_dphi, 14),
        trk_qual=rng.randrange(0, 5),
        trk_iso=rng.randrange(10, 600),
        tower_iso=rng.randrange(0, 1500),
    )


# case builder

class Case:
    def __init__(self, name, halo=RING, workload=False, seed=1, period=PERIOD):
        self.name = name
        self.clocks = model.Clocks(period)
        self.halo = halo
        self.ring = halo == RING
        self.workload = workload
        self.rng = random.Random(seed)
        self.lines = {}
        self.events = []
        self.starts = []
        self.staging = DEFAULTS
        self.apb_edge = 0
        self.channel_free = 0
        self.commits = 0
        self.checks = []
        self.notes = []
        self.probes = []

    def at(self, cycle):
        line = self.lines.get(cycle)
        if line is None:
            line = Cycle()
            self.lines[cycle] = line
        return line

    def feed(self, start, rows, tracks=(), missing=(), rows_sent=model.ROWS, flag=True):
        for index in range(rows_sent):
            if index in missing:
                continue
            line = self.at(start + index)
            line.valid = 1
            line.row = rows[index] if index < model.ROWS else rows[index % model.ROWS]
        if flag:
            self.at(start).start = 1
            self.at(start).valid = 1
            self.starts.append(start)
        for offset, word in tracks:
            self.track(start + offset, word)

    def track(self, cycle, word):
        line = self.at(cycle)
        if line.trk_valid:
            raise ValueError("two tracks in cycle %d" % cycle)
        line.trk_valid = 1
        line.trk_data = word

    def random_tracks(self, start, spots, count, offsets=26):
        cycles = self.rng.sample(range(offsets), min(count, offsets))
        return [(offset, random_track(self.rng, spots)) for offset in sorted(cycles)]

    def apb(self, cycle, op, addr, data=None):
        self.events.append(Event(cycle, op, addr, data))
        first = self.clocks.pclk_at_or_after(self.clocks.core_time(cycle))
        self.apb_edge = max(first, self.apb_edge) + 2
        return self.apb_edge

    def apb_idle(self):
        return self.clocks.core_at_or_after(self.clocks.pclk_time(self.apb_edge)) + 1

    def commit_plan(self, cycle, settings):
        """Registers to write and the guard band of a commit issued at cycle."""
        writes = []
        for addr, old, new in zip((model.ADDR_SEED, model.ADDR_MATCH, model.ADDR_ISO),
                                  self.staging.registers(), settings.registers()):
            if old != new:
                writes.append((addr, new))
        first = self.clocks.pclk_at_or_after(self.clocks.core_time(cycle))
        edge = max(first, self.apb_edge) + 2 * (len(writes) + 1)
        written = self.clocks.pclk_time(edge)
        send = max(written, self.channel_free)
        arrival = self.clocks.core_at_or_after(send + model.PCLK_HALF + 8 * self.clocks.period)
        made = self.clocks.core_at_or_after(written)
        return writes, edge, made, arrival, send

    def commit(self, cycle, settings, search=True, limit=600, queue=False):
        """Issue a commit at cycle or the first later cycle whose guard band holds no start."""
        if self.events:
            cycle = max(cycle, self.events[-1].cycle)
        for attempt in range(limit if search else 1):
            writes, edge, made, arrival, send = self.commit_plan(cycle + attempt, settings)
            queued = send > self.clocks.pclk_time(edge)
            if queued and not queue and search:
                continue
            if not any(made - 2 <= start <= arrival + 2 for start in self.starts):
                break
        else:
            raise RuntimeError("%s: no room for a commit after %d" % (self.name, cycle))
        cycle += attempt
        for addr, data in writes:
            self.apb(cycle, model.OP_WRITE, addr, data)
        self.apb(cycle, model.OP_WRITE, model.ADDR_CTRL, 1)
        self.channel_free = send + model.TRANSFER_PCLK * model.PCLK_HALF
        self.staging = settings
        self.commits += 1
        return made, arrival

    def stage(self, cycle, settings):
        """Staging writes without a commit."""
        for addr, old, new in zip((model.ADDR_SEED, model.ADDR_MATCH, model.ADDR_ISO),
                                  self.staging.registers(), settings.registers()):
            if old != new:
                self.apb(cycle, model.OP_WRITE, addr, new)
        self.staging = settings

    def core_reset(self, cycle, length=8):
        self.events.append(Event(cycle, model.OP_CORE_RESET, 0, length))
        return cycle + length

    def stray_inputs(self, cycle, length):
        self.events.append(Event(cycle, model.OP_STRAY_INPUTS, 0, length))
        return cycle + length

    def apb_reset(self, cycle, length=4):
        self.events.append(Event(cycle, model.OP_APB_RESET, 0, length))
        first = self.clocks.pclk_at_or_after(self.clocks.core_time(cycle))
        self.channel_free = 0
        self.staging = DEFAULTS
        return first, first + length

    def request_arrival(self, release):
        """Latest arrival of the set that the core asks for when it leaves reset."""
        asked = self.clocks.core_time(release + 4) + 2 * model.PCLK_HALF
        send = max(asked, self.channel_free)
        self.channel_free = send + model.TRANSFER_PCLK * model.PCLK_HALF
        return self.clocks.core_at_or_after(send + model.PCLK_HALF + 8 * self.clocks.period)

    def last_activity(self):
        lines = max(cycle for cycle, line in self.lines.items() if line.valid or line.trk_valid or line.start)
        others = [event.cycle + event.data for event in self.events
                  if event.op in (model.OP_STRAY_INPUTS, model.OP_CORE_RESET)]
        return max([lines] + others)

    def finish(self, out=CASES):
        reads_at = max(self.last_activity() + 250, self.apb_idle() + 20, self.starts[-1] + 100)
        for addr in (model.ADDR_CROSSINGS, model.ADDR_TRACKS_DROPPED, model.ADDR_REJECTED,
                     model.ADDR_ROW_ERRORS, model.ADDR_ID, model.ADDR_CTRL, model.ADDR_SEED,
                     model.ADDR_MATCH, model.ADDR_ISO):
            self.apb(reads_at, model.OP_READ, addr)
        end = max(self.apb_idle() + 20, self.starts[-1] + 120)
        self.events.append(Event(end, model.OP_END))
        self.events.sort(key=lambda event: event.cycle)

        stim = [self.lines.get(cycle) or Cycle() for cycle in range(end + 1)]
        result = model.run(stim, self.events, self.halo, period_ps=self.clocks.period)
        # the bench drives quiet inputs after the last line
        length = max(self.lines) + 1
        if result.apb_done_cycle >= end:
            raise RuntimeError("%s: APB still busy at the end" % self.name)
        for check in self.checks:
            self.notes += check(result)

        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        params = [self.halo, length, len(self.events), len(result.crossings), int(self.workload), self.clocks.period]
        files = {
            "params.hex": ["%08x" % value for value in params],
            "stim.hex": ["%0159x" % line.encode() for line in stim[:length]],
            "events.hex": ["%020x" % event.encode() for event in self.events],
            "expect.hex": [],
        }
        for start, words in result.crossings:
            value = start
            for word in words:
                value = (value << 48) | word
            files["expect.hex"].append("%080x" % value)
        files["README.txt"] = ["Generated by model/gen_cases.py with the reference model model/egid_model.py; do not edit."]
        sizes = {}
        for name, lines in files.items():
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
            sizes[name] = os.path.getsize(path)
        return summarize(self, result, sizes, end + 1)


def summarize(case, result, sizes, length):
    words = [word for _, crossing_words in result.crossings for word in crossing_words]
    fields = [model.decode_word(word) for word in words if word]
    stats = result.stats
    return {
        "name": case.name,
        "halo": "ring" if case.ring else "open",
        "cycles": length,
        "events": len(case.events),
        "crossings": len(result.crossings),
        "killed": len(result.killed),
        "bytes": sum(sizes.values()),
        "stim_bytes": sizes["stim.hex"],
        "clusters": stats.get("clusters", 0),
        "joined": stats.get("satellites_joined", 0),
        "saturated": sum(stats.get(key, 0) for key in stats if key.startswith("saturated")),
        "saturated_detail": {key[10:]: stats.get(key, 0) for key in sorted(stats) if key.startswith("saturated")},
        "matched": stats.get("matched_tracks", 0),
        "words": len(fields),
        "brem_words": sum(field["brem"] for field in fields),
        "matched_words": sum(field["matched"] for field in fields),
        "saturated_words": sum(field["et"] == model.SUM_MAX for field in fields),
        "counters": result.counters,
        "commits": case.commits,
        "notes": case.notes,
    }


# runs

def workload():
    case = Case("workload", workload=True, seed=101)
    rng = case.rng
    for index in range(110):
        start = FIRST_START + PACE * index
        rows, spots = random_rows(rng, True, rng.randrange(2, 14), level=rng.randrange(0, 7))
        tracks = case.random_tracks(start, spots, rng.randrange(0, 11))
        case.feed(start, rows, tracks)
    for cycle in range(420, case.starts[-1] - 200, 370):
        case.commit(cycle, random_settings(rng))
    return case


def pack(groups, limit=6):
    """Groups of clusters into crossings of at most limit candidates each."""
    crossings = [[]]
    used = 0
    for group in groups:
        size = len(group)
        if used + size > limit:
            crossings.append([])
            used = 0
        crossings[-1].append(group)
        used += size
    return crossings


def seeds():
    case = Case("seeds", seed=202)
    rng = case.rng
    pairs = [
        # one and two rows apart, three and four columns apart, inside a tile
        [(6, 0, 300), (7, 3, 280)], [(12, 5, 260), (13, 9, 250)], [(6, 11, 400), (8, 14, 350)],
        [(14, 15, 220), (16, 19, 240)], [(10, 20, 300), (10, 23, 290)], [(18, 25, 500), (18, 29, 480)],
        [(4, 31, 150), (5, 34, 140)], [(9, 36, 200), (11, 39, 210)],
        # across tile edges
        [(10, 3, 300), (11, 6, 290)], [(10, 8, 260), (11, 12, 270)], [(6, 13, 400), (8, 16, 380)],
        [(6, 18, 330), (8, 22, 340)], [(14, 23, 250), (14, 26, 240)], [(14, 28, 600), (14, 32, 590)],
        [(18, 33, 300), (19, 36, 310)], [(18, 38, 280), (20, 41, 300)], [(3, 44, 200), (4, 47, 210)],
        [(3, 49, 200), (5, 52, 190)],
        # across the copy edge
        [(10, 58, 300), (11, 1, 320)], [(6, 57, 400), (8, 0, 380)], [(14, 59, 250), (14, 2, 260)],
        [(18, 56, 500), (19, 0, 520)], [(3, 58, 210), (5, 2, 230)], [(21, 59, 150), (21, 3, 150)],
        # claimed local maxima two rows below a seed, and the first and last core rows
        [(8, 30, 300), (10, 31, 290)], [(8, 45, 300), (10, 43, 320)], [(2, 5, 200), (21, 10, 210)],
        [(2, 20, 300), (3, 23, 290)], [(20, 50, 260), (21, 53, 270)],
        # consecutive rows with overlapping footprints
        [(4, 10, 300), (5, 13, 300), (6, 16, 300), (7, 19, 300), (8, 22, 300)],
        [(12, 40, 500), (13, 43, 450), (14, 40, 400), (15, 43, 350), (16, 40, 300), (17, 43, 250)],
    ]
    start = FIRST_START
    for spread in ((0.2, 0.45), (0.5, 0.7)):
        for groups in pack(pairs):
            rows = noise(rng, 2)
            for group in groups:
                for row, column, energy in group:
                    shower(rows, rng, row, column, energy, rng.uniform(*spread))
            case.feed(start, rows)
            start += PACE

    # halo rows hold no seed, but they can stop one
    rows = noise(rng, 2)
    for column, energy in ((5, 500), (25, 700)):
        shower(rows, rng, 0, column, energy, 0.3)
        shower(rows, rng, 1, column + 5, energy, 0.3)
        shower(rows, rng, 22, column, energy, 0.3)
        shower(rows, rng, 23, column + 5, energy, 0.3)
    shower(rows, rng, 2, 40, 300, 0.3)
    place(rows, 1, 40, 400)
    shower(rows, rng, 21, 45, 300, 0.3)
    place(rows, 22, 46, 300)
    shower(rows, rng, 2, 52, 300, 0.3)
    place(rows, 0, 52, 900)
    case.feed(start, rows)
    start += PACE

    # ties: east, south, south-west, three-way, across a tile edge and the copy edge
    ties = [
        [((10, 5), (10, 6)), 300], [((14, 10), (15, 10)), 250], [((6, 20), (7, 19)), 200],
        [((18, 25), (18, 26), (19, 25)), 180], [((10, 49), (10, 50)), 220], [((12, 59), (12, 0)), 240],
        [((4, 34), (4, 35), (4, 36), (3, 35)), 170],
    ]
    for level in (0, 3):
        for groups in pack([[tie] for tie in ties], 4):
            rows = noise(rng, level)
            for ((crystals, energy),) in groups:
                for row, column in crystals:
                    place(rows, row, column, energy)
            case.feed(start, rows)
            start += PACE

    # dense random fields
    for _ in range(4):
        rows, spots = random_rows(rng, True, rng.randrange(25, 45), level=3)
        case.feed(start, rows)
        start += PACE
    return case


def brem_rows(case, groups, level=0, spread=0.0):
    rows = noise(case.rng, level)
    for row, base, energies in groups:
        for index, energy in enumerate(energies):
            if energy:
                if spread:
                    shower(rows, case.rng, row, base + 5 * index, energy, spread, case.ring)
                else:
                    place(rows, row, base + 5 * index, energy)
    return rows


def brem():
    case = Case("brem", seed=303)
    rng = case.rng
    example_a = [400, 100, 300]
    example_b = [100, 200, 300]
    chains = [
        [100, 400, 200, 300], [400, 300, 200, 100], [100, 200, 300, 400], [200, 200, 200, 200],
        [300, 100, 300, 100], [100, 300, 100, 300], [250, 250, 100, 400], [500, 100, 100, 500],
    ]
    start = FIRST_START
    # the two worked examples at several places, three to a crossing so that
    # both candidates of each example show
    bases = (0, 3, 8, 53, 55, 57, 58, 2, 4)
    for spread, level in ((0.0, 0), (0.3, 4)):
        for first in range(0, len(bases), 3):
            groups = []
            for index, base in enumerate(bases[first:first + 3]):
                example = example_a if index % 2 == 0 else example_b
                groups.append((4 + 7 * index, base, example))
            case.feed(start, brem_rows(case, groups, level, spread))
            start += PACE
        groups = [(4, 50, example_b), (11, 55, example_a), (18, 57, example_b)]
        case.feed(start, brem_rows(case, groups, level, spread))
        start += PACE
    # chains of four clusters five apart, two to a crossing
    for spread, level in ((0.0, 0), (0.35, 3)):
        for first in range(0, len(chains), 2):
            groups = [(5, (3, 52, 28, 57)[first // 2], chains[first]),
                      (15, (28, 57, 3, 50)[first // 2], chains[first + 1])]
            case.feed(start, brem_rows(case, groups, level, spread))
            start += PACE
    # three and four apart, and neighbors that stay apart at six
    rows = noise(rng, 2)
    for row, first, second, energies in ((4, 10, 13, (300, 200)), (9, 30, 34, (200, 250)),
                                         (14, 40, 46, (300, 100)), (19, 58, 1, (300, 310))):
        shower(rows, rng, row, first, energies[0], 0.3)
        shower(rows, rng, row, second, energies[1], 0.3)
    case.feed(start, rows)
    start += PACE
    # saturated brem sums
    for _ in range(2):
        rows = noise(rng, 3)
        for row, column in ((5, 12), (12, 33), (18, 58)):
            saturating(rows, rng, row, column)
            shower(rows, rng, row, column + rng.choice((-5, -4, 4, 5)), rng.randrange(600, 850), 0.7, floor=0.9)
        case.feed(start, rows)
        start += PACE
    # random rows full of close clusters
    for _ in range(4):
        rows = noise(rng, 3)
        for row in (3, 13):
            column = rng.randrange(60)
            for _ in range(rng.randrange(3, 7)):
                shower(rows, rng, row, column, rng.randrange(40, 700), rng.uniform(0.05, 0.4))
                column += rng.randrange(3, 7)
        case.feed(start, rows)
        start += PACE
    # one compare tree node a pair, three pairs a crossing
    pairs = [compare_pair(rng, upper, lower) for upper, lower in COMPARE_NODES]
    for first in range(0, len(pairs), 3):
        rows = blank()
        for index, (smaller, larger) in enumerate(pairs[first:first + 3]):
            tile = (first + 4 * index) % (model.TILES - 1)
            exact_cluster(rows, 4 + 7 * index, TILE_WIDTH * tile + 4, smaller)
            exact_cluster(rows, 4 + 7 * index, TILE_WIDTH * tile + 9, larger)
        case.feed(start, rows)
        start += PACE
    return case


# Top bits of the upper and lower half of each node of the 14-bit compare
# tree. Nodes whose upper half holds only the padding bits are left out.
COMPARE_NODES = [
    (1, 0), (3, 2), (5, 4), (7, 6), (9, 8), (11, 10), (13, 12),
    (3, 1), (7, 5), (11, 9),
    (7, 3), (13, 11),
    (13, 7),
]


def compare_pair(rng, upper, lower):
    """Two 5x5 energies that differ only at upper, set in the larger, and at
    lower, set in the smaller. A node that skipped its upper half would rank
    the smaller one first."""
    width = model.SUM_MAX.bit_length()
    same = rng.randrange(1 << width) & ~((1 << upper) | (1 << lower))
    if upper < width - 1:
        same |= 1 << rng.randrange(upper + 1, width)
    return same | (1 << lower), same | (1 << upper)


def lists():
    case = Case("lists", seed=404)
    rng = case.rng
    for index in range(24):
        start = FIRST_START + PACE * index
        kind = index % 4
        if kind == 3:
            # equal ET ties at several places, no noise
            rows = blank()
            energy = rng.randrange(100, 400)
            places = rng.sample([(row, column) for row in range(5, 22, 3) for column in range(1, 55, 6)], 9)
            for row, column in places:
                place(rows, row, column, energy)
            place(rows, 2, 57, energy)
        else:
            rows, spots = random_rows(rng, True, rng.randrange(3, 8), level=rng.randrange(0, 7),
                                      heavy=0, top=300)
            top = rng.randrange(700, 1000)
            shower(rows, rng, 2, rng.choice((55, 56, 57, 58, 59)), top, rng.uniform(0.3, 0.6))
            if kind == 1:
                # ten clusters in tile 11, zig-zag so that no seed claims another
                for row in range(4, 22, 2):
                    column = 58 if (row // 2) % 2 == 0 else 55
                    shower(rows, rng, row, column, top - 10 * row, rng.uniform(0.05, 0.3))
            if kind == 2:
                for column in (5, 15, 25):
                    shower(rows, rng, 2, column, rng.randrange(200, 600), 0.3)
        tracks = case.random_tracks(start, [(2, 57), (10, 57)], rng.randrange(0, 6))
        case.feed(start, rows, tracks)
    return case


def settings():
    case = Case("settings", seed=505)
    rng = case.rng

    def crossing(start):
        rows = noise(rng, rng.randrange(0, 5))
        spots = []
        for _ in range(rng.randrange(8, 16)):
            row = rng.randrange(2, 22)
            column = rng.randrange(60)
            shower(rows, rng, row, column, rng.randrange(17, 160), rng.uniform(0.05, 0.7))
            spots.append((row, column))
        tracks = case.random_tracks(start, spots, rng.randrange(3, 9))
        case.feed(start, rows, tracks)

    sets = [random_settings(rng) for _ in range(9)]
    # a commit before traffic starts
    case.commit(0, sets[0], search=False)
    starts = [250 + PACE * index for index in range(12)]
    for start in starts:
        crossing(start)
    # commits in back-to-back traffic
    case.commit(285, sets[1])
    case.commit(430, sets[2])
    # two commits in a beam gap, the later one wins
    gap_end = 1000
    case.commit(600, sets[3], search=False)
    case.commit(case.apb_idle() + 2, sets[4], search=False, queue=True)
    # the second start is one cycle short of the 48-cycle hold
    block = [gap_end] + [gap_end + 47 + PACE * index for index in range(17)]
    for start in block:
        crossing(start)
    # a set that lands while the one before is still loading
    loading = None
    for cycle in range(gap_end - 60, gap_end + 20):
        writes, edge, made, arrival, send = case.commit_plan(cycle, sets[5])
        if gap_end + 2 < made - 2 and arrival + 2 < gap_end + 47:
            loading = cycle
            break
    if loading is None:
        raise RuntimeError("settings: no commit lands inside the load window")
    case.commit(loading, sets[5], search=False)
    case.commit(gap_end + 140, sets[6])
    # a staging write while the set is in flight counts at the next commit
    changed = sets[7]._replace(seed_thr=sets[6].seed_thr + 7)
    case.stage(case.apb_idle(), changed)
    case.commit(gap_end + 270, sets[7]._replace(seed_thr=changed.seed_thr, shape_k=changed.shape_k))
    # a commit that waits for the one in flight, then the crossings that show it
    final = sets[8]
    made, _ = case.commit(case.starts[-1] + 60, final._replace(trk_iso=case.staging.trk_iso, tower_iso=case.staging.tower_iso))
    _, arrival = case.commit(made, final, search=False, queue=True)
    for index in range(3):
        crossing(arrival + 20 + PACE * index)
    return case


# towers and rho

# Only a probe crystal lies above this seed threshold, so the background sets
# every tower freely and each probe is a candidate of its own.
PROBE_THRESHOLD = 700


def band_of(row):
    return (row - 2) // 5


def tower_crystals(band, tile):
    return [(row, column) for row in range(2 + 5 * band, 7 + 5 * band)
            for column in range(TILE_WIDTH * tile, TILE_WIDTH * tile + TILE_WIDTH)]


def annulus_towers(band, tile):
    """The towers around (band, tile) on a ring of copies."""
    return [(band + dband, (tile + dtile) % model.TILES)
            for dband in (-1, 0, 1) for dtile in (-1, 0, 1)
            if (dband, dtile) != (0, 0) and 0 <= band + dband <= 3]


def split(rng, total, limits):
    """Integers, each at most its limit, that add up to total; None if they cannot."""
    if total < 0 or total > sum(limits):
        return None
    if total == 0:
        return [0] * len(limits)
    weights = [rng.uniform(0.3, 1.0) if limit else 0.0 for limit in limits]
    scale = total / sum(weights)
    values = [min(limit, int(weight * scale)) for weight, limit in zip(weights, limits)]
    left = total - sum(values)
    while left:
        room = [index for index, value in enumerate(values) if value < limits[index]]
        index = rng.choice(room)
        step = min(left, limits[index] - values[index], max(1, left // len(room)))
        values[index] += step
        left -= step
    return values


def probe_rows(rng, tiles, total, annulus=None, span=(2, 22)):
    """Rows with one probe crystal in each of tiles and 48 towers that add up
    to total. With annulus, the towers around probe i add up to annulus[i].
    Returns the rows and the probes, or None when total cannot be met."""
    probes = []
    for tile in tiles:
        probes.append((rng.randrange(*span), TILE_WIDTH * tile + rng.randrange(TILE_WIDTH),
                       rng.randrange(PROBE_THRESHOLD + 1, 1024)))
    floors = {(band_of(row), column // TILE_WIDTH): energy for row, column, energy in probes}

    # towers that one probe's annulus holds alone, and those two probes share
    alone = {}
    shared = {}
    if annulus is not None:
        for index, tile in enumerate(tiles):
            if (tile + 1) % model.TILES in tiles:
                raise ValueError("probes in neighboring tiles %d and %d" % (tile, tile + 1))
            band = band_of(probes[index][0])
            for tower in annulus_towers(band, tile):
                if tower[1] == tile:
                    alone.setdefault(index, []).append(tower)
                else:
                    shared.setdefault(tower, []).append(index)
    around = {index: [tower for tower, users in shared.items() if index in users] for index in alone}
    jitter = {tower: rng.uniform(0.8, 1.0) for tower in shared}

    # The share of each annulus carried by the towers that two probes count
    # sets how low the total can go, so try shares until the total fits.
    shares = [step / 20 for step in range(21)]
    rng.shuffle(shares)
    for share in shares:
        towers = {}
        for tower, users in shared.items():
            towers[tower] = int(share * jitter[tower] * min(annulus[index] / len(around[index]) for index in users))
        for index, own in alone.items():
            rest = annulus[index] - sum(towers[tower] for tower in around[index])
            towers.update(zip(own, split(rng, rest, [model.SUM_MAX] * len(own))))
        free = [(band, tile) for band in range(4) for tile in range(model.TILES) if (band, tile) not in towers]
        lowest = [floors.get(tower, 0) for tower in free]
        extra = split(rng, total - sum(towers.values()) - sum(lowest), [model.SUM_MAX - low for low in lowest])
        if extra is not None:
            towers.update((tower, low + value) for tower, low, value in zip(free, lowest, extra))
            break
    else:
        return None

    # crystals, halo rows included, all at or below the threshold but the probes
    rows = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    for row in (0, 1, 22, 23):
        rows[row] = [rng.randrange(PROBE_THRESHOLD // 2) for _ in range(model.COLUMNS)]
    for row, column, energy in probes:
        rows[row][column] = energy
    for (band, tile), value in towers.items():
        low = floors.get((band, tile), 0)
        crystals = [(row, column) for row, column in tower_crystals(band, tile) if rows[row][column] <= PROBE_THRESHOLD]
        raw = value
        if value == model.SUM_MAX and rng.random() < 0.5:
            # a full tower is filled past saturation now and then
            raw = rng.randrange(value, low + PROBE_THRESHOLD * len(crystals) + 1)
        for (row, column), energy in zip(crystals, split(rng, raw - low, [PROBE_THRESHOLD] * len(crystals))):
            rows[row][column] = energy
    return rows, probes


def probe_crossing(case, start, tiles, rho, total, alternatives, group, tower_iso, span=(2, 22)):
    """A crossing whose six candidates lie in tiles and pass or fail the tower
    isolation by less than one step of rho. A probe fails by 1 to 8 where
    the alternatives are above rho, and passes by 0 to 7 where they are below.
    Returns False when the towers cannot add up to total."""
    rng = case.rng
    higher = all(alternative > rho for alternative in alternatives)
    lower = all(alternative < rho for alternative in alternatives)
    if higher == lower:
        raise ValueError("alternatives %r on both sides of rho %d" % (alternatives, rho))
    margins = [rng.randrange(1, 9) if higher else rng.randrange(-7, 1) for _ in tiles]
    annulus = [8 * rho + tower_iso + margin for margin in margins]
    built = probe_rows(rng, tiles, total, annulus, span)
    if built is None:
        return False
    crystals, probes = built
    if tower_sum(crystals) != total:
        raise RuntimeError("%s: towers of the crossing at %d add up to %d, not %d" % (
            case.name, start, tower_sum(crystals), total))
    spots = [(row, column) for row, column, _ in probes]
    case.feed(start, crystals, case.random_tracks(start, spots, rng.randrange(0, 5)))
    case.probes.append({"start": start, "tiles": list(tiles), "rho": rho, "alternatives": alternatives,
                        "group": group, "side": "above" if higher else "below"})
    return True


def tower_sum(rows):
    return model.process_crossing(rows, [], DEFAULTS._replace(seed_thr=1023), 0, True)[1]


def parity_tiles(parity):
    return list(range(parity, model.TILES, 2))


def check_probes(case):
    """The model's rho for every probe crossing, and the tiles whose tower_pass
    bit flips when rho is replaced by each alternative."""

    def check(result):
        records = {record["start"]: record for record in result.accepted}
        groups = {}
        for probe in case.probes:
            record = records.get(probe["start"])
            if record is None:
                raise RuntimeError("%s: no output for the probe crossing at %d" % (case.name, probe["start"]))
            if record["rho"] != probe["rho"]:
                raise RuntimeError("%s: crossing at %d has rho %d, planned %d" % (
                    case.name, probe["start"], record["rho"], probe["rho"]))
            words = record["words"]
            tiles = sorted(model.decode_word(word)["phi"] // TILE_WIDTH for word in words if word)
            if tiles != probe["tiles"]:
                raise RuntimeError("%s: crossing at %d has candidates in tiles %r" % (case.name, probe["start"], tiles))
            group = groups.setdefault(probe["group"], {"crossings": 0, "rho": [], "others": [], "sides": set(),
                                                       "above": set(), "below": set()})
            group["crossings"] += 1
            group["rho"].append(record["rho"])
            group["others"] += probe["alternatives"]
            group["sides"].add(probe["side"])
            for alternative in probe["alternatives"]:
                other = model.process_crossing(record["rows"], record["tracks"], record["settings"], alternative, True)[0]
                flipped = sorted(model.decode_word(word)["phi"] // TILE_WIDTH
                                 for word, changed in zip(words, other) if (word ^ changed) >> 44 & 1)
                if flipped != tiles:
                    raise RuntimeError("%s: crossing at %d with rho %d instead of %d flips tower_pass in tiles %r only" % (
                        case.name, probe["start"], alternative, record["rho"], flipped))
                group[probe["side"]].update(flipped)

        # every tile in each group, on each side that the group plans
        notes = []
        for name, group in groups.items():
            for side in group["sides"]:
                if len(group[side]) != model.TILES:
                    raise RuntimeError("%s: %s shows a rho %s the right one in tiles %r only" % (
                        case.name, name, side, sorted(group[side])))
            notes.append("%s: %d probe crossings on rho %d to %d, tried with %d to %d; "
                         "tower_pass flips in %d tiles at a higher rho and in %d at a lower one" % (
                             name, group["crossings"], min(group["rho"]), max(group["rho"]), min(group["others"]),
                             max(group["others"]), len(group["above"]), len(group["below"])))
        return notes

    return check


def rho_sweep(case):
    """Probe crossings at several spacings. rho alternates between low and
    high, so that the previous crossing's rho and the next one lie on the
    same side of each crossing's own. The tiles go even, odd, odd, even, so
    that both halves see a wrong rho above and below the right one."""
    rng = case.rng
    settings = DEFAULTS._replace(seed_thr=PROBE_THRESHOLD, tower_iso=200)
    _, arrival = case.commit(case.starts[-1] + 40, settings)
    ceiling = (model.SUM_MAX - settings.tower_iso - 8) // 8 - 20

    # two crossings lead in with a high rho and then a low one
    start = arrival + 20
    stale, rho = rng.randrange(1500, ceiling), rng.randrange(300, 600)
    for target in (stale, rho):
        rows, _ = probe_rows(rng, parity_tiles(rng.randrange(2)), 48 * target + rng.randrange(48))
        case.feed(start, rows)
        start += PACE
    start -= PACE

    for index, spacing in enumerate(RHO_SPACINGS):
        start += spacing
        group = "spacing %d" % spacing if spacing <= 100 else "long gaps"
        tiles = parity_tiles((0, 1, 1, 0)[index % 4])
        if index % 2 == 0:
            targets = [rho + 1 + int((ceiling - rho) * rng.uniform(0.1, 1.0)) for _ in range(20)]
            span = (2, 22)
            nearby = rho + 1
        else:
            # A low total needs probes in the middle bands, whose annuli overlap the most.
            targets = [int(rho * (0.45 + 0.05 * step)) for step in range(11)]
            span = (7, 17)
            nearby = rho - 1
        for target in targets:
            alternatives = [stale, target, nearby]
            if probe_crossing(case, start, tiles, rho, 48 * target + rng.randrange(48), alternatives, group,
                              settings.tower_iso, span):
                break
        else:
            raise RuntimeError("rho: no towers for the crossing at %d" % start)
        stale, rho = rho, target

    # Past 11 bits, 8 * rho exceeds every annulus and the isolation is 0. A
    # rho that lost a high bit would leave it far above TOWER_ISO instead.
    levels = [8192, 8192, 4096, 4096, 2048, 2048]
    rho = levels[0] + rng.randrange(100)
    start += PACE
    rows, _ = probe_rows(rng, parity_tiles(1), 48 * rho + rng.randrange(48))
    case.feed(start, rows)
    for index, level in enumerate(levels):
        start += PACE
        tiles = parity_tiles(index % 2)
        for _ in range(40):
            target = levels[index + 1] + rng.randrange(100) if index + 1 < len(levels) else rng.randrange(300, 1500)
            total = 48 * target + rng.randrange(48)
            annulus = [rng.randrange(12000, model.SUM_MAX + 1) for _ in tiles]
            # probes in the first band leave the most towers free for a large total
            built = probe_rows(rng, tiles, total, annulus, (2, 7))
            if built is not None:
                break
        else:
            raise RuntimeError("rho: no towers for the crossing at %d" % start)
        crystals, probes = built
        if tower_sum(crystals) != total:
            raise RuntimeError("rho: towers of the crossing at %d add up to %d, not %d" % (start, tower_sum(crystals), total))
        case.feed(start, crystals, case.random_tracks(start, [(row, column) for row, column, _ in probes], 3))
        truncated = sorted({rho & mask for mask in (0x7FF, 0xFFF, 0x1FFF)} - {rho})
        case.probes.append({"start": start, "tiles": tiles, "rho": rho, "alternatives": truncated,
                            "group": "rho of 2048 and above", "side": "below"})
        rho = target


RHO_SPACINGS = [26] * 4 + [27] * 4 + [40] * 4 + [100] * 4 + [250, 600, 1500, 400]


def reset_sweep(case, cycle):
    """A core reset in each of cycles 36 to 46 of a crossing with heavy
    towers, twice, so that the first crossing after the release shows rho 0
    in the even tiles once and in the odd tiles once."""
    rng = case.rng
    settings = DEFAULTS._replace(seed_thr=PROBE_THRESHOLD, tower_iso=150)
    _, arrival = case.commit(cycle, settings)
    ceiling = (model.SUM_MAX - settings.tower_iso - 8) // 8 - 20

    start = arrival + 20
    rows, _ = probe_rows(rng, parity_tiles(0), 48 * rng.randrange(1500, 4000))
    case.feed(start, rows)
    before = tower_sum(rows) // 48
    for offset in range(36, 47):
        for parity in (0, 1):
            # One slot stays empty, so that the crossing before is done when the reset comes.
            killed = start + 2 * PACE
            if rng.random() < 0.3:
                total = 48 * model.SUM_MAX
            else:
                total = 48 * rng.randrange(1500, 12000)
            rows, _ = probe_rows(rng, [], total)
            case.feed(killed, rows)
            published = tower_sum(rows) // 48
            release = case.core_reset(killed + offset, 8)
            quiet_before(case, release)
            case.request_arrival(release)
            case.apb(release, model.OP_READ, (model.ADDR_SEED, model.ADDR_ISO)[parity])

            # first crossing after the release, on rho 0
            start = release + model.READY_CYCLES
            for _ in range(40):
                rho = rng.randrange(1200, ceiling)
                if probe_crossing(case, start, parity_tiles(parity), 0, 48 * rho + rng.randrange(48),
                                  [1, before, published, rho], "reset at cycle %d" % offset, settings.tower_iso):
                    break
            else:
                raise RuntimeError("core_reset: no towers for the crossing at %d" % start)

            # the next one on the first one's rho, with towers for a large rho before the next reset
            start += PACE
            for step in range(7):
                before = int(rho * (0.6 + 0.05 * step))
                if probe_crossing(case, start, parity_tiles(1 - parity), rho, 48 * before + rng.randrange(48),
                                  [0, rho - 1, before], "second crossing after a reset", settings.tower_iso,
                                  (7, 17)):
                    break
            else:
                raise RuntimeError("core_reset: no towers for the crossing at %d" % start)


# The first snapshot request after presetn rises about 40 ns after the pclk
# edge that ends presetn, and the next one 60 ns later.
SNAPSHOT_FIRST_PS = 34000
SNAPSHOT_LAST_PS = 98000
SNAPSHOT_STEP_PS = 320


def snapshot_sweep(case, cycle):
    """Core resets of the minimum length at every phase of one status
    snapshot handshake. presetn starts the handshake afresh at a known pclk
    edge, and the core reset follows that edge by an offset that grows in
    steps of a fraction of a core period. Both counters that we read hold two
    non-zero bytes before the reset and 0 after it, and every read must
    return one or the other whole."""
    # counters at 0 to begin with
    cycle = case.core_reset(cycle, 8) + 20
    trials = 0
    for offset in range(SNAPSHOT_FIRST_PS, SNAPSHOT_LAST_PS, SNAPSHOT_STEP_PS):
        count = 0x101 + (37 * trials) % 0x7F
        trials += 1
        stray_end = case.stray_inputs(cycle, count)
        _, release = case.apb_reset(stray_end - 65, 4)
        anchor = case.clocks.pclk_time(release)
        reset_at = case.clocks.core_at_or_after(anchor + 2 * offset)
        if reset_at < stray_end + 4:
            raise RuntimeError("core_reset: snapshot reset at %d inside the stray inputs" % reset_at)
        reset_end = case.core_reset(reset_at, 8)

        # reads back to back from the end of presetn to well after the new snapshot
        reads_from = case.clocks.core_at_or_after(anchor)
        last_edge = case.clocks.pclk_at_or_after(case.clocks.core_time(reset_end + 70))
        edge = release + 3
        reads = 0
        while edge <= last_edge:
            address = (model.ADDR_TRACKS_DROPPED, model.ADDR_ROW_ERRORS)[reads % 2]
            case.events.append(Event(reads_from, model.OP_READ_EITHER, address, count))
            case.events.append(Event(reads_from, model.OP_OR_VALUE, 0, 0))
            edge += 2
            reads += 1
        cycle = max(case.clocks.core_at_or_after(case.clocks.pclk_time(edge)) + 4, reset_end + 10)
    case.apb_edge = edge
    case.notes.append("snapshot sweep: %d core resets, %d to %d ps after the pclk edge that ends presetn, in steps of %d ps"
                      % (trials, SNAPSHOT_FIRST_PS, SNAPSHOT_LAST_PS - SNAPSHOT_STEP_PS, SNAPSHOT_STEP_PS))
    return cycle


# Core resets around the carries out of the counters' segments. An offset
# counts core cycles from the first stray input to the cycle in which
# rst_core_n falls; the stray inputs count one a cycle in TRACKS_DROPPED and
# ROW_ERRORS from 0. At offset 254 the reset reaches both counters in the one
# cycle in which the carry out of segment 0 is up (after the 256th input), and
# at 65535 in the one cycle of the carry out of segment 1 (after the 65536th
# input), as the RTL's pipeline stands; the first range is kept wide so that
# it still holds that cycle if the pipeline moves. The carry out of segment 2
# comes after 2**24 inputs, which is out of reach of a short run.
CARRY_SWEEP = [("segment 0", range(238, 271)), ("segment 1", range(65535, 65536))]


def carry_sweep(case, cycle):
    """Core resets of the minimum length at every cycle around the one in
    which segment 0 of TRACKS_DROPPED and ROW_ERRORS carries into segment 1,
    and in the one in which segment 1 carries into segment 2. Each carry is a
    register of its own, up for one cycle; the reset must clear it with the
    rest, so both counters read 0 after the reset, whichever cycle it came
    in."""
    # counters at 0 to begin with
    cycle = case.core_reset(cycle, 8) + 20
    trials = 0
    for _, offsets in CARRY_SWEEP:
        for offset in offsets:
            trials += 1
            # the inputs end before the release, as the specification asks
            case.stray_inputs(cycle, offset + 4)
            release = case.core_reset(cycle + offset, 8)
            reads_at = release + 160
            case.apb(reads_at, model.OP_READ, model.ADDR_TRACKS_DROPPED)
            case.apb(reads_at, model.OP_READ, model.ADDR_ROW_ERRORS)
            cycle = case.apb_idle() + 10
    case.notes.append("carry sweep: %d core resets, %s" % (
        trials, "; ".join("%s at offsets %d to %d" % (name, offsets[0], offsets[-1]) for name, offsets in CARRY_SWEEP)))
    return cycle


def rho():
    case = Case("rho", seed=606)
    rng = case.rng
    for index in range(30):
        start = FIRST_START + PACE * index
        rows = noise(rng, (index * 3) % 7)
        spots = []
        for _ in range(rng.randrange(4, 11)):
            row = rng.randrange(2, 22)
            column = rng.randrange(60)
            shower(rows, rng, row, column, rng.randrange(40, 350), rng.uniform(0.1, 0.45))
            spots.append((row, column))
        if index % 6 == 5:
            for _ in range(2):
                saturating(rows, rng, rng.randrange(2, 22), rng.randrange(60))
        if index % 6 == 2:
            # a crowded tile row lifts its neighbors' annulus
            band = rng.randrange(4)
            for tile in range(rng.randrange(12)):
                shower(rows, rng, 4 + 5 * band, 5 * tile + 2, rng.randrange(100, 500), 0.4)
        tracks = case.random_tracks(start, spots, rng.randrange(0, 4))
        case.feed(start, rows, tracks)
    case.commit(FIRST_START + PACE * 12, DEFAULTS._replace(tower_iso=60))
    case.commit(FIRST_START + PACE * 21, DEFAULTS._replace(tower_iso=700))
    rho_sweep(case)
    case.checks.append(check_probes(case))
    return case


def tracks():
    case = Case("tracks", seed=707)
    rng = case.rng
    clusters = [(10, 20), (15, 40), (5, 57), (19, 2)]

    def cluster_rows():
        rows = noise(rng, 3)
        for row, column in clusters:
            shower(rows, rng, row, column, rng.randrange(100, 400), 0.2)
        return rows

    def near(index, deta, dphi, pt=20, qual=8):
        row, column = clusters[index]
        return model.track_word(pt, row - 2 + deta, column + dphi, qual)

    # tracks outside every window before the first start
    case.track(FIRST_START - 40, near(0, 0, 0))
    case.track(FIRST_START - 1, near(0, 0, 0))
    start = FIRST_START
    # more tracks than slots, the later ones would all match
    words = [near(0, 5, 9) for _ in range(model.TRACK_SLOTS)] + [near(0, 0, 0, 4095) for _ in range(4)]
    case.feed(start, cluster_rows(), list(enumerate(words)))
    start += 60
    # tracks in the start cycle, at s+25, and at s+26 with no new start
    case.feed(start, cluster_rows(), [(0, near(1, 0, 0)), (25, near(2, 1, -1)), (26, near(3, 0, 0))])
    start += 60
    # s+26 that is the next start
    case.feed(start, cluster_rows(), [(0, near(0, 1, 1)), (25, near(1, -1, 2))])
    case.feed(start + PACE, cluster_rows(), [(0, near(2, 0, 0)), (25, near(3, 2, 3))])
    start += 90
    # window edges at the default settings
    for index in range(2):
        edges = []
        limits = DEFAULTS
        for deta, dphi in ((limits.match_deta, limits.match_dphi), (-limits.match_deta, -limits.match_dphi),
                           (limits.match_deta + 1, 0), (0, limits.match_dphi + 1),
                           (-limits.match_deta - 1, 0), (0, -limits.match_dphi - 1),
                           (limits.cone_deta, limits.cone_dphi), (-limits.cone_deta, limits.cone_dphi + 1)):
            edges.append(near(index * 2, deta, dphi, rng.randrange(10, 60)))
        case.feed(start, cluster_rows(), list(zip(range(0, 24, 3), edges)))
        start += 60
    # quality cut at the default TRK_QUAL of 1
    words = [near(1, 0, 0, 30, 0), near(1, 1, 1, 30, 1), near(2, 0, 0, 500, 0), near(2, 4, 4, 500, 0),
             near(3, 0, 0, 30, 15), near(3, 5, 7, 100, 1)]
    case.feed(start, cluster_rows(), list(zip(range(1, 25, 4), words)))
    start += 60
    # nmatch saturation and a saturated cone sum
    words = [near(0, rng.randrange(-2, 3), rng.randrange(-3, 4)) for _ in range(model.TRACK_SLOTS)]
    case.feed(start, cluster_rows(), list(zip(range(2, 26, 3), words)))
    start += 60
    words = [near(1, 5, 8, 4095) for _ in range(5)] + [near(1, -6, -8, 4095) for _ in range(3)]
    case.feed(start, cluster_rows(), list(zip(range(0, 24, 3), words)))
    start += 60
    # extreme track coordinates
    words = [model.track_word(99, -128, -128, 15), model.track_word(99, 127, 127, 15),
             model.track_word(99, -1, 0, 15), model.track_word(99, 0, -1, 15), model.track_word(99, 20, 60, 15)]
    case.feed(start, cluster_rows(), list(zip(range(0, 25, 5), words)))
    start += 60
    # tracks in a gap belong to no crossing
    case.track(start - 20, near(0, 0, 0))
    case.track(start - 2, near(0, 0, 0))

    # new windows and quality, then window edges again
    wide = Settings(16, 205, 4, 6, 9, 12, 3, 150, 200)
    case.commit(start, wide)
    start += 140
    for index in range(3):
        edges = []
        for deta, dphi in ((wide.match_deta, wide.match_dphi), (wide.match_deta + 1, wide.match_dphi),
                           (-wide.cone_deta, -wide.cone_dphi), (-wide.cone_deta - 1, 0),
                           (0, wide.cone_dphi + 1), (1, 1)):
            edges.append(near(index, deta, dphi, rng.randrange(10, 90), rng.choice((2, 3, 4))))
        case.feed(start, cluster_rows(), list(zip(range(0, 24, 4), edges)))
        start += 40
    narrow = Settings(16, 205, 0, 0, 15, 15, 15, 16383, 200)
    case.commit(start, narrow)
    start += 140
    for index in range(3):
        words = [near(index, 0, 0, 50, 15), near(index, 0, 0, 50, 14), near(index, 15, -15, 60, 15),
                 near(index, 16, 0, 70, 15), near(index, 1, 0, 80, 15)]
        case.feed(start, cluster_rows(), list(zip(range(0, 25, 5), words)))
        start += 40
    # random tracks at 26-cycle spacing
    for index in range(6):
        case.feed(start, cluster_rows(), case.random_tracks(start, clusters, rng.randrange(0, 14)))
        start += PACE

    # every list entry of every tile against every slot
    _, arrival = case.commit(start + 60, MATCH_ALL)
    start = match_sweep(case, arrival + 20)
    _, arrival = case.commit(start + 60, CONE_ALL)
    start = cone_sweep(case, arrival + 20)
    _, arrival = case.commit(start + 60, CONE_EDGE)
    cone_edge(case, arrival + 20)
    return case


# Windows of 15 match every track of a sweep with every cluster of its tile.
MATCH_ALL = Settings(16, 205, 15, 15, 15, 15, 0, 100, 200)

# Only the cone is open, and the six cone tracks of a sweep add up to the limit
# or one above it, so that every pT bit of every slot moves the isolation flag.
CONE_ALL = Settings(16, 205, 0, 0, 15, 15, 0, 16382, 200)
CONE_PT = {
    "above": [4095, 4095, 4095, 4095, 2, 1],
    "at": [2730, 1365, 4095, 4095, 4095, 2],
}


def match_sweep(case, start):
    """Per tile: seven clusters, tracks in each quadrant around them, then
    crossings with few tracks whose empty slots still hold the old ones."""
    rng = case.rng
    for tile in range(model.TILES):
        places = tile_layout(rng, tile, 7)
        base = TILE_WIDTH * tile
        for index, (eta_side, phi_side) in enumerate(((1, 1), (1, -1), (-1, 1), (-1, -1))):
            words = []
            for _ in range(model.TRACK_SLOTS):
                eta = rng.randrange(13, 17) if eta_side > 0 else rng.randrange(-4, 0)
                phi = base + rng.randrange(5, 11) if phi_side > 0 else base - rng.randrange(1, 11)
                words.append(model.track_word(rng.randrange(1, 4096), eta, phi, rng.randrange(16)))
            offsets = sorted(rng.sample(range(model.TRACK_WINDOW), len(words)))
            rows = single_crystals(places, sweep_energies(rng, 7, index % 2 == 1))
            case.feed(start, rows, list(zip(offsets, words)))
            start += PACE
        # Tracks after the window are dropped, and the next start leaves room
        # for them. Every cycle without trk_valid carries a word that would match.
        for count in (0, 0, (tile + 5) % 6, tile % 6):
            words = [model.track_word(rng.randrange(1, 4096), rng.randrange(-2, 15),
                                      base + rng.randrange(-6, 11), rng.randrange(16)) for _ in range(count)]
            offsets = sorted(rng.sample(range(model.TRACK_WINDOW), count))
            late = model.track_word(rng.randrange(1, 4096), rng.randrange(-2, 15), base + rng.randrange(-6, 11), 15)
            words += [late] * 13
            offsets += list(range(model.TRACK_WINDOW + 1, model.TRACK_WINDOW + 14))
            rows = single_crystals(places, sweep_energies(rng, 7, rng.random() < 0.5))
            case.feed(start, rows, list(zip(offsets, words)))
            unqualified = model.track_word(rng.randrange(1, 4096), rng.randrange(-2, 15), base + rng.randrange(-6, 11), 15)
            for cycle in range(start, start + 40):
                line = case.at(cycle)
                if not line.trk_valid:
                    line.trk_data = unqualified
            start += 40
    return start


def cone_sweep(case, start):
    rng = case.rng
    for tile in range(model.TILES):
        places = tile_layout(rng, tile, 7)
        base = TILE_WIDTH * tile
        for pattern in ("above", "at"):
            for turn in (0, 3):
                pts = CONE_PT[pattern][turn:] + CONE_PT[pattern][:turn]
                # odd eta never meets a cluster row, so no track matches
                words = [model.track_word(pt, rng.randrange(-1, 14, 2), base + rng.randrange(-6, 11), rng.randrange(16))
                         for pt in pts]
                offsets = sorted(rng.sample(range(model.TRACK_WINDOW), len(words)))
                rows = single_crystals(places, sweep_energies(rng, 7, turn == 3))
                case.feed(start, rows, list(zip(offsets, words)))
                start += PACE
    return start


# At a cone of 15 every bit of the phi magnitude decides that a track 16
# columns to the west stays out.
CONE_EDGE = Settings(16, 205, 0, 0, 15, 15, 0, 9000, 200)


def cone_edge(case, start):
    """Seven clusters in one column, tracks of the cone adding up to the
    limit, and one slot a crossing just past the cone's western edge."""
    rng = case.rng
    for slot in range(model.TRACK_SLOTS):
        tile = (1 + 2 * slot) % model.TILES
        column = TILE_WIDTH * tile + rng.choice((0, 1, 3, 4))
        places = [(row, column) for row in range(2, 22, 3)]
        rows = single_crystals(places, sweep_energies(rng, 7, True))
        pts = split(rng, CONE_EDGE.trk_iso, [4095] * (model.TRACK_SLOTS - 1))
        words = [model.track_word(pt, rng.randrange(4, 15), column + rng.choice((-1, 1)) * rng.randrange(1, 16), 15)
                 for pt in pts]
        words.insert(slot, model.track_word(rng.randrange(1, 4096), rng.randrange(4, 15), column - 16, 15))
        offsets = sorted(rng.sample(range(model.TRACK_WINDOW), len(words)))
        case.feed(start, rows, list(zip(offsets, words)))
        start += PACE
    return start


def protocol():
    # The core runs at a third of its rate here, so that the settings and
    # snapshot handshakes also meet a clock ratio other than the nominal one.
    # A handshake that leans on the nominal ratio can stall there for good.
    case = Case("protocol", seed=808, period=3 * PERIOD)
    rng = case.rng

    def rows():
        return random_rows(rng, True, rng.randrange(3, 9), level=3)[0]

    start = FIRST_START
    # a stray row and a start without valid before any crossing
    case.at(start - 30).valid = 1
    case.at(start - 30).row = rows()[5]
    case.at(start - 20).start = 1
    case.feed(start, rows())
    # a start 25 cycles later is rejected, and so are its rows
    case.feed(start + 25, rows(), flag=False)
    case.at(start + 25).start = 1
    start += 25 + PACE
    case.feed(start, rows())
    # starts in mid-crossing are rejected, their rows stay data
    data = rows()
    case.feed(start + PACE, data)
    case.at(start + PACE + 10).start = 1
    case.at(start + PACE + 23).start = 1
    start += 2 * PACE
    # missing rows
    case.feed(start, rows(), missing=(1, 5, 12, 22, 23))
    start += PACE
    case.feed(start, rows(), missing=(2, 3, 4, 5, 6, 7, 8, 9))
    start += PACE
    # too many rows
    case.feed(start, rows(), rows_sent=30)
    start += 40
    # xtal_start without xtal_valid, inside a crossing and in a gap
    case.feed(start, rows(), missing=(7,))
    case.at(start + 7).start = 1
    case.at(start + 40).start = 1
    start += 60
    # 24 rows with no start at all
    case.feed(start, rows(), flag=False)
    start += 40
    # back to back, with tracks, then a start at s+26 after a rejected one at s+24
    for index in range(4):
        case.feed(start, rows(), case.random_tracks(start, [(10, 30)], rng.randrange(0, 6)))
        start += PACE
    case.at(start - 2).start = 1
    case.at(start - 2).valid = 1
    case.feed(start, rows())
    start += PACE
    # register errors and a CTRL write that commits nothing
    case.apb(start + 100, model.OP_READ_ERROR, 0x014)
    case.apb(start + 100, model.OP_READ_ERROR, 0xFFC)
    case.apb(start + 100, model.OP_WRITE_ERROR, model.ADDR_ID, 0x12345678)
    case.apb(start + 100, model.OP_WRITE_ERROR, model.ADDR_CROSSINGS, 0xFFFFFFFF)
    case.apb(start + 100, model.OP_WRITE_ERROR, 0x030, 1)
    case.apb(start + 100, model.OP_WRITE, model.ADDR_CTRL, 2)
    case.apb(start + 100, model.OP_READ, model.ADDR_CTRL)
    case.apb(start + 100, model.OP_READ, model.ADDR_ID)
    start += 400
    case.feed(start, rows())
    start += 100
    # Stray rows and tracks carry ROW_ERRORS and TRACKS_DROPPED past their
    # first segment. The gaps let a count rest at 255 for a while.
    stray = rows()
    for offset in range(600):
        if offset % 3 != 1:
            line = case.at(start + offset)
            line.valid = 1
            line.row = stray[offset % model.ROWS]
        if offset % 2 == 0:
            case.track(start + offset, model.track_word(offset, offset % 24, offset % 60, offset % 16))
    start += 640
    # a start in every cycle, one in 26 accepted, carries REJECTED past 255
    for index in range(12):
        case.feed(start + PACE * index, rows())
    for cycle in range(start, start + PACE * 12):
        line = case.at(cycle)
        line.valid = 1
        line.start = 1
    start += PACE * 12 + 40
    case.feed(start, rows())
    return case


def quiet_before(case, release):
    for cycle in range(release - 4, release + 8):
        line = case.lines.get(cycle)
        if line is not None:
            del case.lines[cycle]


def traffic(case, first, count, level=4, thresholds=None):
    rng = case.rng
    for index in range(count):
        start = first + PACE * index
        if thresholds and index == 0:
            rows = threshold_rows(case, thresholds)
            case.feed(start, rows, case.random_tracks(start, [(10, 30)], rng.randrange(0, 4)))
            continue
        rows, spots = random_rows(rng, case.ring, rng.randrange(4, 12), level=rng.randrange(0, level + 1))
        for _ in range(6):
            row = rng.randrange(2, 22)
            column = rng.randrange(60)
            shower(rows, rng, row, column, rng.randrange(17, 80), rng.uniform(0.05, 0.6), case.ring)
            spots.append((row, column))
        case.feed(start, rows, case.random_tracks(start, spots, rng.randrange(0, 7)))
    return first + PACE * count


def threshold_rows(case, thresholds):
    """Few clusters just at and above each threshold, so that every set shows."""
    rng = case.rng
    rows = noise(rng, 1)
    energies = sorted({energy for threshold in thresholds for energy in (threshold, threshold + 1, threshold + 3)})
    places = [(row, column) for row in (4, 10, 16) for column in range(3, 60, 8)]
    for (row, column), energy in zip(rng.sample(places, len(energies)), energies):
        shower(rows, rng, row, column, max(energy, 2), rng.uniform(0.0, 0.5))
    return rows


def core_reset():
    case = Case("core_reset", seed=909)
    rng = case.rng
    end = traffic(case, FIRST_START, 12)
    case.commit(FIRST_START + 60, random_settings(rng)._replace(seed_thr=25))
    for commits in (1, 2):
        # reset in mid-traffic: one slot is left out so that no crossing is
        # half way out, and the two crossings after it are lost
        killed = traffic(case, end + PACE, 2)
        assert_at = killed - PACE + 20
        rows, _ = random_rows(rng, True, 6)
        case.feed(assert_at + 2, rows, flag=False)
        case.at(assert_at + 2).start = 1
        release = case.core_reset(assert_at, 8)
        quiet_before(case, release)
        case.request_arrival(release)
        # an access in the first pclk cycle after the release
        case.apb(release, model.OP_READ, model.ADDR_SEED)
        # a stray row, an early start, and the last start before the core is ready
        case.at(release + 30).valid = 1
        case.at(release + 40).valid = 1
        case.at(release + 40).start = 1
        case.at(release + 63).valid = 1
        case.at(release + 63).start = 1
        end = traffic(case, release + 64, 10, thresholds=(16, case.staging.seed_thr))
        if commits == 1:
            case.commit(release + 120, random_settings(rng)._replace(seed_thr=40))
    reset_sweep(case, end + 40)

    # the counters before the snapshot sweep clears them
    reads_at = case.last_activity() + 250
    for addr in (model.ADDR_CROSSINGS, model.ADDR_TRACKS_DROPPED, model.ADDR_REJECTED, model.ADDR_ROW_ERRORS):
        case.apb(reads_at, model.OP_READ, addr)
    cycle = snapshot_sweep(case, case.apb_idle() + 100)
    carry_sweep(case, max(cycle, case.apb_idle() + 20))
    case.checks.append(check_probes(case))
    return case


def apb_reset():
    case = Case("apb_reset", seed=1010)
    rng = case.rng
    end = traffic(case, FIRST_START, 14)
    case.commit(FIRST_START + 20, random_settings(rng)._replace(seed_thr=45, shape_k=240, tower_iso=40))
    end = traffic(case, end, 1)
    # presetn in mid-traffic; the first read is held through the reset
    assert_at = end - PACE + 5
    first, release = case.apb_reset(assert_at, 4)
    read_at = case.clocks.core_at_or_after(case.clocks.pclk_time(first + 1)) + 1
    # the queue estimate knows nothing of apb_pready, so it is set by hand here
    case.apb_edge = 0
    case.apb(read_at, model.OP_READ, model.ADDR_SEED)
    case.apb_edge = release + 3
    case.apb(read_at, model.OP_READ, model.ADDR_MATCH)
    case.apb(read_at, model.OP_READ, model.ADDR_ISO)
    case.apb(read_at, model.OP_READ, model.ADDR_ID)
    release_cycle = case.clocks.core_at_or_after(case.clocks.pclk_time(release))
    later = release_cycle + 45
    traffic(case, later, 12, thresholds=(16, 45))
    case.commit(later + 5 * PACE, random_settings(rng))
    return case


def both_resets():
    case = Case("both_resets", seed=1111)
    rng = case.rng
    end = traffic(case, FIRST_START, 10)
    case.commit(FIRST_START + 10, random_settings(rng)._replace(seed_thr=50))
    # both resets together at their minimum lengths, in mid-traffic
    killed = traffic(case, end + PACE, 2)
    assert_at = killed - PACE + 20
    release = case.core_reset(assert_at, 8)
    first, apb_release = case.apb_reset(assert_at, 4)
    quiet_before(case, release)
    case.starts = [start for start in case.starts if start < release]
    apb_release_cycle = case.clocks.core_at_or_after(case.clocks.pclk_time(apb_release))
    arrival = case.request_arrival(release)
    end = traffic(case, max(release + 64, apb_release_cycle + 45, arrival + 3), 4, thresholds=(16, 50))
    # a core reset in each cycle of a settings transfer
    cycle = end + 60
    for offset in range(16):
        settings = case.staging._replace(seed_thr=20 + 15 * offset, shape_k=120 + 8 * offset)
        made, _ = case.commit(cycle, settings, search=False)
        release = case.core_reset(made + offset, 8)
        arrival = case.request_arrival(release)
        start = max(release + 64, arrival + 3)
        thresholds = (16, settings.seed_thr - 15, settings.seed_thr)
        case.feed(start, threshold_rows(case, thresholds), case.random_tracks(start, [(10, 20)], rng.randrange(0, 5)))
        cycle = start + 50

    # presetn first, then a core reset inside it: crossings that start before
    # presetn ends use the tiles' reset values, not the set committed before
    _, arrival = case.commit(cycle + 40, HELD_SET)
    end = traffic(case, arrival + 10, 2)
    apb_assert = end + 160
    first, apb_release = case.apb_reset(apb_assert, 50)
    release = case.core_reset(apb_assert + 60, 8)
    quiet_before(case, release)
    start = release + model.READY_CYCLES
    for tile in range(model.TILES):
        rows, tracks = default_crossing(rng, tile)
        case.feed(start, rows, tracks)
        start += PACE
    apb_release_cycle = case.clocks.core_at_or_after(case.clocks.pclk_time(apb_release))
    if start + 40 > apb_release_cycle:
        raise RuntimeError("both_resets: presetn ends inside the crossings on reset values")
    end = traffic(case, apb_release_cycle + 45, 2)

    # both resets together at their minimum lengths, and the first crossing at
    # the first cycle that accepts one: it must run on the defaults too
    _, arrival = case.commit(end + 40, HELD_SET)
    end = traffic(case, arrival + 10, 2)
    assert_at = end + 160
    release = case.core_reset(assert_at, 8)
    case.apb_reset(assert_at, 4)
    quiet_before(case, release)
    start = release + model.READY_CYCLES
    rows, tracks = default_crossing(rng, 0)
    case.feed(start, rows, tracks)
    traffic(case, start + 150, 2)
    return case


HELD_SET = Settings(50, 150, 4, 5, 9, 12, 3, 300, 900)


def default_crossing(rng, tile):
    """Four clusters, one just above the default threshold and a crystal at it,
    and tracks that put the cone of one cluster at the default TRK_ISO and
    another one above."""
    settings = DEFAULTS
    places = tile_layout(rng, tile, 6)
    energies = rng.sample(range(60, 900), 4) + [settings.seed_thr + 1]
    rng.shuffle(energies)
    rows = single_crystals(places, energies + [settings.seed_thr])
    base = TILE_WIDTH * tile
    words = []
    for _ in range(rng.randrange(2, 5)):
        words.append(model.track_word(rng.randrange(5, 40), rng.randrange(1, 8), base + rng.randrange(-4, 9),
                                      rng.choice((0, 1, 2, 15))))
    # the first and the fifth cluster each get a track that only their cone holds
    first, last = places[0], places[4]
    while cone_sum(first, words, settings) >= settings.trk_iso or cone_sum(last, words, settings) >= settings.trk_iso:
        words.pop()
    limits = [settings.trk_iso, settings.trk_iso + 1]
    rng.shuffle(limits)
    for cluster, eta, limit in ((first, -settings.cone_deta, limits[0]), (last, 8 + settings.cone_deta, limits[1])):
        pt = limit - cone_sum(cluster, words, settings)
        words.append(model.track_word(pt, eta, cluster[1] + rng.randrange(-settings.cone_dphi, settings.cone_dphi + 1), 1))
    rng.shuffle(words)
    offsets = sorted(rng.sample(range(model.TRACK_WINDOW), len(words)))
    return rows, list(zip(offsets, words))


def open_edges():
    case = Case("open_edges", halo=OPEN, seed=1212)
    rng = case.rng
    start = FIRST_START
    for index in range(14):
        rows = noise(rng, rng.randrange(0, 5))
        spots = []
        for row in range(2 + index % 3, 22, 7 if index % 2 == 0 else 10):
            for column in (rng.randrange(0, 3), rng.randrange(57, 60)):
                if rng.random() < 0.15:
                    saturating(rows, rng, row, column, ring=False)
                else:
                    shower(rows, rng, row, column, rng.randrange(40, 700), rng.uniform(0.1, 0.6), ring=False)
                spots.append((row, column))
            if index % 2:
                shower(rows, rng, row, rng.choice((4, 5, 6, 53, 54, 55)), rng.randrange(30, 300), 0.3, ring=False)
        for row in (0, 1, 22, 23):
            place(rows, row, rng.choice((0, 1, 58, 59)), rng.randrange(100, 900), ring=False)
        words = []
        for _ in range(rng.randrange(0, 9)):
            row, column = rng.choice(spots)
            words.append(model.track_word(rng.randrange(1, 200), row - 2 + rng.randrange(-2, 3),
                                          column + rng.randrange(-4, 5), rng.randrange(1, 16)))
        case.feed(start, rows, list(zip(sorted(rng.sample(range(26), len(words))), words)))
        start += PACE if index % 3 else 40
    return case


RUNS = [workload, seeds, brem, lists, settings, rho, tracks, protocol,
        core_reset, apb_reset, both_resets, open_edges]


def main():
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "README.txt"), "w") as handle:
        handle.write("Generated by model/gen_cases.py; do not edit.\n")
    total = 0
    print("%-12s %5s %6s %6s %5s %4s %8s %8s %6s %5s %7s" % (
        "run", "halo", "cycles", "events", "cross", "kill", "bytes", "clusters", "joined", "sat", "matched"))
    for build in RUNS:
        summary = build().finish()
        total += summary["bytes"]
        print("%-12s %5s %6d %6d %5d %4d %8d %8d %6d %5d %7d" % (
            summary["name"], summary["halo"], summary["cycles"], summary["events"], summary["crossings"],
            summary["killed"], summary["bytes"], summary["clusters"], summary["joined"],
            summary["saturated"], summary["matched"]))
        print("    words %d, brem %d, matched %d, saturated ET %d; saturated %s; counters %s" % (
            summary["words"], summary["brem_words"], summary["matched_words"], summary["saturated_words"],
            summary["saturated_detail"], summary["counters"]))
        for note in summary["notes"]:
            print("    " + note)
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
