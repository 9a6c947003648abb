"""Bit-exact reference model of one EGID copy."""

import os
import re
import sys
from collections import namedtuple

ROWS = 24
COLUMNS = 60
TILES = 12
TILE_COLUMNS = 5
SUM_MAX = 16383
WORD_MASK = (1 << 48) - 1
COUNTER_MASK = 0xFFFFFFFF

CROSSING_INTERVAL = 26
TRACK_WINDOW = 26
READY_CYCLES = 64
CFG_HOLD_CYCLES = 48

# a reset asserted this soon after a start kills the crossing; later than the
# second figure it is done; in between the outcome is left to the pipeline
KILL_BEFORE = 55
DONE_AFTER = 82

# pclk cycles that one settings transfer holds the handshake, an upper bound
TRANSFER_PCLK = 10

# core cycle 0 of a case is core rising edge 40; times are in half picoseconds
FIRST_EDGE = 40
PCLK_HALF = 20000
PCLK_FIRST = 10000

HALO_OPEN = 0
HALO_RING = 1

OP_WRITE = 1
OP_READ = 2
OP_CORE_RESET = 3
OP_APB_RESET = 4
OP_READ_ERROR = 5
OP_WRITE_ERROR = 6
OP_END = 7
OP_STRAY_INPUTS = 8
OP_READ_EITHER = 9
OP_OR_VALUE = 10

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_SEED = 0x008
ADDR_MATCH = 0x00C
ADDR_ISO = 0x010
ADDR_CROSSINGS = 0x020
ADDR_TRACKS_DROPPED = 0x024
ADDR_REJECTED = 0x028
ADDR_ROW_ERRORS = 0x02C
COUNTER_NAMES = {
    ADDR_CROSSINGS: "crossings",
    ADDR_TRACKS_DROPPED: "tracks_dropped",
    ADDR_REJECTED: "rejected",
    ADDR_ROW_ERRORS: "row_errors",
}


def read_track_slots(path=None):
    if path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        path = os.path.join(here, "..", "rtl", "egid_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+TRACK_SLOTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("TRACK_SLOTS not found in " + path)
    return int(match.group(1))


TRACK_SLOTS = read_track_slots()
ID_VALUE = 0xE61D0100 | TRACK_SLOTS


def saturate(value):
    return SUM_MAX if value > SUM_MAX else value


def signed8(value):
    return value - 256 if value & 0x80 else value


# settings

_Settings = namedtuple(
    "Settings",
    "seed_thr shape_k match_deta match_dphi cone_deta cone_dphi trk_qual trk_iso tower_iso",
)


class Settings(_Settings):
    __slots__ = ()

    @classmethod
    def from_registers(cls, seed, match, iso):
        return cls(
            seed_thr=seed & 0x3FF,
            shape_k=(seed >> 16) & 0xFF,
            match_deta=match & 0xF,
            match_dphi=(match >> 4) & 0xF,
            cone_deta=(match >> 8) & 0xF,
            cone_dphi=(match >> 12) & 0xF,
            trk_qual=(match >> 16) & 0xF,
            trk_iso=iso & 0x3FFF,
            tower_iso=(iso >> 16) & 0x3FFF,
        )

    def registers(self):
        seed = self.seed_thr | (self.shape_k << 16)
        match = (
            self.match_deta
            | (self.match_dphi << 4)
            | (self.cone_deta << 8)
            | (self.cone_dphi << 12)
            | (self.trk_qual << 16)
        )
        iso = self.trk_iso | (self.tower_iso << 16)
        return seed, match, iso


DEFAULTS = Settings(16, 205, 2, 3, 6, 8, 1, 80, 200)
REGISTER_MASKS = {ADDR_SEED: 0x00FF03FF, ADDR_MATCH: 0x000FFFFF, ADDR_ISO: 0x3FFF3FFF}


# track words

def track_word(pt, eta, phi, qual):
    return (pt & 0xFFF) | ((eta & 0xFF) << 12) | ((phi & 0xFF) << 20) | ((qual & 0xF) << 28)


def track_fields(word):
    return word & 0xFFF, signed8((word >> 12) & 0xFF), signed8((word >> 20) & 0xFF), (word >> 28) & 0xF


# candidate words

def candidate_word(et, eta, phi, tower_iso, shape, brem, matched, trk_iso, tower_pass, nmatch):
    return (
        et
        | (eta << 14)
        | (phi << 19)
        | (tower_iso << 25)
        | (1 << 39)
        | (int(shape) << 40)
        | (int(brem) << 41)
        | (int(matched) << 42)
        | (int(trk_iso) << 43)
        | (int(tower_pass) << 44)
        | (nmatch << 45)
    )


def decode_word(word):
    return {
        "et": word & 0x3FFF,
        "eta": (word >> 14) & 0x1F,
        "phi": (word >> 19) & 0x3F,
        "tower_iso": (word >> 25) & 0x3FFF,
        "valid": (word >> 39) & 1,
        "shape": (word >> 40) & 1,
        "brem": (word >> 41) & 1,
        "matched": (word >> 42) & 1,
        "trk_iso": (word >> 43) & 1,
        "tower_pass": (word >> 44) & 1,
        "nmatch": (word >> 45) & 7,
    }


# one crossing

class Crossing:
    """Clusters of one crossing. rows is 24 lists of 60 ET values."""

    def __init__(self, rows, ring):
        self.rows = rows
        self.ring = ring

    def energy(self, row, column):
        if row < 0 or row >= ROWS:
            return 0
        if self.ring:
            column %= COLUMNS
        elif column < 0 or column >= COLUMNS:
            return 0
        return self.rows[row][column]

    def offset(self, column, origin):
        delta = column - origin
        if self.ring:
            delta = (delta + COLUMNS // 2) % COLUMNS - COLUMNS // 2
        return delta

    def crystal(self, row, column):
        if self.ring:
            return row, column % COLUMNS
        if column < 0 or column >= COLUMNS:
            return None
        return row, column

    def local_maximum(self, row, column, threshold):
        center = self.energy(row, column)
        if center <= threshold:
            return False
        for drow in (-1, 0, 1):
            for dcol in (-2, -1, 0, 1, 2):
                if drow == 0 and dcol == 0:
                    continue
                other = self.energy(row + drow, column + dcol)
                first = drow < 0 or (drow == 0 and dcol < 0)
                if first and not center > other:
                    return False
                if not first and not center >= other:
                    return False
        return True

    def find_seeds(self, threshold):
        seeds = []
        maxima = []
        for row in range(2, 22):
            for column in range(COLUMNS):
                if not self.local_maximum(row, column, threshold):
                    continue
                maxima.append((row, column))
                claimed = False
                for seed_row, seed_column in seeds:
                    if seed_row in (row - 1, row - 2) and abs(self.offset(column, seed_column)) <= 2:
                        claimed = True
                        break
                if not claimed:
                    seeds.append((row, column))
        self.maxima = maxima
        return seeds

    def earlier(self, first, second):
        if first[0] != second[0]:
            return first[0] < second[0]
        return self.offset(first[1], second[1]) < 0

    def in_footprint(self, row, column, seed):
        return abs(row - seed[0]) <= 2 and abs(self.offset(column, seed[1])) <= 2

    def taken(self, seed, seeds):
        """Crystals of the footprint of seed that an earlier seed owns."""
        result = set()
        rivals = [
            other for other in seeds
            if other != seed
            and abs(other[0] - seed[0]) <= 4
            and abs(self.offset(other[1], seed[1])) <= 4
            and self.earlier(other, seed)
        ]
        for drow in range(-2, 3):
            for dcol in range(-2, 3):
                row = seed[0] + drow
                column = seed[1] + dcol
                for other in rivals:
                    if self.in_footprint(row, column, other):
                        result.add((drow, dcol))
                        break
        return result


def brem_merge(row_clusters, offset):
    """row_clusters: {column: e5x5} of one row. Returns {column: (et, brem, kept)}."""

    def larger(a, b):
        ea = row_clusters[a]
        eb = row_clusters[b]
        return ea > eb or (ea == eb and offset(a, b) < 0)

    neighbors = {}
    for column in row_clusters:
        neighbors[column] = [
            other for other in row_clusters
            if other != column and abs(offset(other, column)) <= 5
        ]
    primary = {}
    for column in row_clusters:
        primary[column] = not any(larger(other, column) for other in neighbors[column])
    joins = {}
    for column in row_clusters:
        if primary[column]:
            continue
        candidates = [other for other in neighbors[column] if primary[other]]
        if not candidates:
            continue
        best = candidates[0]
        for other in candidates[1:]:
            if larger(other, best):
                best = other
        joins[column] = best
    result = {}
    saturated = 0
    for column, energy in row_clusters.items():
        if column in joins:
            result[column] = (0, False, False)
            continue
        joined = [sat for sat, target in joins.items() if target == column]
        raw = energy + sum(row_clusters[sat] for sat in joined)
        if raw > SUM_MAX:
            saturated += 1
        result[column] = (saturate(raw), bool(joined), True)
    return result, joins, saturated


def process_crossing(rows, tracks, settings, rho, ring, check=True):
    """Six candidate words, the plain 48-tower sum and statistics of one crossing."""
    crossing = Crossing(rows, ring)
    seeds = crossing.find_seeds(settings.seed_thr)
    stats = {
        "clusters": len(seeds),
        "satellites_joined": 0,
        "saturated_e5x5": 0,
        "saturated_e2x5": 0,
        "saturated_et": 0,
        "saturated_tower": 0,
        "saturated_annulus": 0,
        "saturated_cone": 0,
        "matched_tracks": 0,
        "shape_pass": 0,
        "tower_iso_clamped": 0,
    }

    # sums with taken crystals left out
    owner = {}
    sums = {}
    for seed in seeds:
        taken = crossing.taken(seed, seeds)
        total = 0
        upper = 0
        lower = 0
        for drow in range(-2, 3):
            for dcol in range(-2, 3):
                if (drow, dcol) in taken:
                    continue
                row = seed[0] + drow
                column = seed[1] + dcol
                key = crossing.crystal(row, column)
                if key is not None:
                    if check and key in owner:
                        raise AssertionError(
                            "crystal %r in clusters %r and %r" % (key, owner[key], seed))
                    owner[key] = seed
                value = crossing.energy(row, column)
                total += value
                if drow in (-1, 0):
                    upper += value
                if drow in (0, 1):
                    lower += value
        if total > SUM_MAX:
            stats["saturated_e5x5"] += 1
        if upper > SUM_MAX or lower > SUM_MAX:
            stats["saturated_e2x5"] += 1
        e5x5 = saturate(total)
        e2x5 = max(saturate(upper), saturate(lower))
        sums[seed] = (e5x5, e2x5, taken)

    # brem
    clusters = {}
    by_row = {}
    for seed in seeds:
        by_row.setdefault(seed[0], {})[seed[1]] = sums[seed][0]
    for row, row_clusters in by_row.items():
        merged, joins, saturated = brem_merge(row_clusters, crossing.offset)
        stats["satellites_joined"] += len(joins)
        stats["saturated_et"] += saturated
        for column, (et, brem, kept) in merged.items():
            if kept:
                clusters[(row, column)] = (et, brem)

    # towers and rho
    towers = [[0] * TILES for _ in range(4)]
    plain = 0
    for band in range(4):
        for tile in range(TILES):
            raw = 0
            for row in range(2 + 5 * band, 7 + 5 * band):
                for column in range(TILE_COLUMNS * tile, TILE_COLUMNS * tile + TILE_COLUMNS):
                    raw += rows[row][column]
            if raw > SUM_MAX:
                stats["saturated_tower"] += 1
            towers[band][tile] = saturate(raw)
            plain += towers[band][tile]

    def tower(band, tile):
        if band < 0 or band > 3:
            return 0
        if ring:
            tile %= TILES
        elif tile < 0 or tile >= TILES:
            return 0
        return towers[band][tile]

    # tracks
    parsed = [track_fields(word) for word in tracks[:TRACK_SLOTS]]
    usable = [fields for fields in parsed if fields[3] >= settings.trk_qual]

    candidates = []
    for (row, column), (et, brem) in clusters.items():
        eta = row - 2
        band = eta // 5
        tile = column // TILE_COLUMNS
        annulus_raw = 0
        for dband in (-1, 0, 1):
            for dtile in (-1, 0, 1):
                if dband == 0 and dtile == 0:
                    continue
                annulus_raw += tower(band + dband, tile + dtile)
        if annulus_raw > SUM_MAX:
            stats["saturated_annulus"] += 1
        annulus = saturate(annulus_raw)
        tower_iso = annulus - 8 * rho
        if tower_iso < 0:
            tower_iso = 0
            stats["tower_iso_clamped"] += 1

        nmatch = 0
        cone_raw = 0
        for pt, track_eta, track_phi, _ in usable:
            deta = track_eta - eta
            dphi = track_phi - column
            if abs(deta) <= settings.match_deta and abs(dphi) <= settings.match_dphi:
                nmatch += 1
            elif abs(deta) <= settings.cone_deta and abs(dphi) <= settings.cone_dphi:
                cone_raw += pt
        stats["matched_tracks"] += nmatch
        if cone_raw > SUM_MAX:
            stats["saturated_cone"] += 1
        cone = saturate(cone_raw)

        e5x5, e2x5, _ = sums[(row, column)]
        shape = 256 * e2x5 >= settings.shape_k * e5x5
        stats["shape_pass"] += int(shape)
        word = candidate_word(
            et, eta, column, tower_iso, shape, brem, nmatch > 0,
            cone <= settings.trk_iso, tower_iso <= settings.tower_iso, min(nmatch, 7),
        )
        candidates.append(((-et, eta, column), word))

    candidates.sort()
    words = [word for _, word in candidates[:6]]
    while len(words) < 6:
        words.append(0)
    detail = {
        "maxima": crossing.maxima,
        "seeds": seeds,
        "sums": sums,
        "clusters": clusters,
        "towers": towers,
        "candidates": [word for _, word in candidates],
    }
    return words, plain, stats, detail


# clocks

class Clocks:
    def __init__(self, period_ps=943):
        self.period = period_ps

    def core_time(self, cycle):
        return (2 * (FIRST_EDGE + cycle) + 1) * self.period

    def core_at_or_after(self, time):
        base = (2 * FIRST_EDGE + 1) * self.period
        return -((base - time) // (2 * self.period))

    def pclk_time(self, edge):
        return PCLK_FIRST + PCLK_HALF * edge

    def pclk_at_or_after(self, time):
        return -((PCLK_FIRST - time) // PCLK_HALF)


# stimulus

class Cycle:
    __slots__ = ("valid", "start", "trk_valid", "trk_data", "row")

    def __init__(self, valid=0, start=0, trk_valid=0, trk_data=0, row=None):
        self.valid = valid
        self.start = start
        self.trk_valid = trk_valid
        self.trk_data = trk_data
        self.row = row

    def encode(self):
        value = 0
        if self.row is not None:
            for column, energy in enumerate(self.row):
                value |= (energy & 0x3FF) << (10 * column)
        value |= (self.trk_data & 0xFFFFFFFF) << 600
        value |= (self.trk_valid & 1) << 632
        value |= (self.start & 1) << 633
        value |= (self.valid & 1) << 634
        return value

    @classmethod
    def decode(cls, value):
        row = [(value >> (10 * column)) & 0x3FF for column in range(COLUMNS)]
        if not any(row):
            row = None
        return cls(
            valid=(value >> 634) & 1,
            start=(value >> 633) & 1,
            trk_valid=(value >> 632) & 1,
            trk_data=(value >> 600) & 0xFFFFFFFF,
            row=row,
        )


class Event:
    __slots__ = ("cycle", "op", "addr", "data", "complete_edge")

    def __init__(self, cycle, op, addr=0, data=0):
        self.cycle = cycle
        self.op = op
        self.addr = addr
        self.data = data
        self.complete_edge = None

    def encode(self):
        data = 0 if self.data is None else self.data
        return (self.cycle << 48) | (self.op << 44) | ((self.addr & 0xFFF) << 32) | (data & 0xFFFFFFFF)

    @classmethod
    def decode(cls, value):
        return cls((value >> 48) & 0xFFFFFFFF, (value >> 44) & 0xF, (value >> 32) & 0xFFF, value & 0xFFFFFFFF)


class GuardError(Exception):
    pass


class Result:
    def __init__(self):
        self.crossings = []
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.stats = {}
        self.accepted = []
        self.transfers = []
        self.apb_done_cycle = 0


APB_OPS = (OP_WRITE, OP_READ, OP_READ_ERROR, OP_WRITE_ERROR, OP_READ_EITHER)
READABLE = (ADDR_ID, ADDR_CTRL, ADDR_SEED, ADDR_MATCH, ADDR_ISO) + tuple(COUNTER_NAMES)
WRITABLE = (ADDR_CTRL, ADDR_SEED, ADDR_MATCH, ADDR_ISO)


def run(stim, events, halo_mode, period_ps=943, strict=True, fill_reads=True):
    """Expected crossings and counters of a case.

    stim is a list of Cycle, events a list of Event sorted by cycle. Reads
    with data None get their expected data filled in.
    """
    clocks = Clocks(period_ps)
    ring = halo_mode == HALO_RING
    result = Result()
    problems = []

    # rows and tracks outside every crossing, given as a count of cycles
    stim = list(stim)
    for event in events:
        if event.op != OP_STRAY_INPUTS:
            continue
        for cycle in range(event.cycle, event.cycle + event.data):
            line = stim[cycle]
            stim[cycle] = Cycle(1, line.start, 1, line.trk_data, line.row)

    # reads that may return the snapshot before or after a core reset
    either_values = {}
    for index, event in enumerate(events):
        if event.op == OP_READ_EITHER:
            if index + 1 >= len(events) or events[index + 1].op != OP_OR_VALUE:
                problems.append("read of either value at %d without its second value" % event.cycle)
                continue
            either_values[id(event)] = (event.data, events[index + 1].data)

    core_resets = [(event.cycle, event.cycle + event.data) for event in events if event.op == OP_CORE_RESET]
    apb_resets = []
    for event in events:
        if event.op == OP_APB_RESET:
            first = clocks.pclk_at_or_after(clocks.core_time(event.cycle))
            apb_resets.append((first, first + event.data))

    def pready(edge):
        for first, release in apb_resets:
            if first + 1 <= edge <= release + 2:
                return False
        return True

    # APB schedule
    previous = None
    for event in events:
        if event.op not in APB_OPS:
            continue
        start = clocks.pclk_at_or_after(clocks.core_time(event.cycle))
        if previous is not None and previous > start:
            start = previous
        edge = start + 2
        while not pready(edge):
            edge += 1
        event.complete_edge = edge
        previous = edge
    if previous is not None:
        result.apb_done_cycle = clocks.core_at_or_after(clocks.pclk_time(previous))

    # pclk side in time order
    timeline = []
    for order, event in enumerate(events):
        if event.op in APB_OPS:
            timeline.append((clocks.pclk_time(event.complete_edge), 1, order, event))
    for first, release in [(-2, 2)] + apb_resets:
        if first >= 0:
            timeline.append((clocks.pclk_time(first + 1), 0, -1, ("reset", first, release)))
        timeline.append((clocks.pclk_time(release), 2, -1, ("release", first, release)))
    for release in [0] + [release for _, release in core_resets]:
        request = clocks.core_time(release + 4) + 2 * PCLK_HALF
        timeline.append((request, 3, -1, ("request", release, release)))
    timeline.sort(key=lambda item: (item[0], item[1], item[2]))

    staging = dict(zip((ADDR_SEED, ADDR_MATCH, ADDR_ISO), DEFAULTS.registers()))
    committed = DEFAULTS
    committed_history = [(0, DEFAULTS)]
    transfers = []
    channel_free = 0
    waiting = None
    staging_writes = []

    def send(time, value, kind, made):
        arrival = time + PCLK_HALF + 8 * clocks.period
        transfers.append({
            "kind": kind,
            "made": made,
            "arrival_time": arrival,
            "arrival": clocks.core_at_or_after(arrival),
            "value": value,
        })
        return time + TRANSFER_PCLK * PCLK_HALF

    counter_reads = []
    either_reads = []
    for time, _, _, item in timeline:
        if waiting is not None and channel_free <= time:
            kind, made = waiting
            channel_free = send(channel_free, committed, kind, made)
            waiting = None
        if isinstance(item, tuple):
            kind, first, release = item
            if kind == "reset":
                staging = dict(zip((ADDR_SEED, ADDR_MATCH, ADDR_ISO), DEFAULTS.registers()))
                committed = DEFAULTS
                committed_history.append((time, DEFAULTS))
                waiting = None
                channel_free = 0
            elif kind == "release":
                channel_free = send(time + PCLK_HALF, DEFAULTS, "presetn defaults", time)
            elif channel_free > time:
                if waiting is None:
                    waiting = ("core request", time)
            else:
                channel_free = send(time, committed, "core request", time)
            continue
        event = item
        if event.op in (OP_WRITE, OP_WRITE_ERROR):
            legal = event.addr in WRITABLE
            if legal != (event.op == OP_WRITE):
                problems.append("write to 0x%03x with op %d" % (event.addr, event.op))
            if legal and event.addr in REGISTER_MASKS:
                staging[event.addr] = event.data & REGISTER_MASKS[event.addr]
                staging_writes.append(time)
            if legal and event.addr == ADDR_CTRL and event.data & 1:
                committed = Settings.from_registers(staging[ADDR_SEED], staging[ADDR_MATCH], staging[ADDR_ISO])
                committed_history.append((time, committed))
                if channel_free > time:
                    if waiting is None:
                        waiting = ("queued commit", time)
                else:
                    channel_free = send(time, committed, "commit", time)
            continue
        legal = event.addr in READABLE
        if legal != (event.op in (OP_READ, OP_READ_EITHER)):
            problems.append("read of 0x%03x with op %d" % (event.addr, event.op))
        if event.op == OP_READ_EITHER:
            either_reads.append(event)
        if event.op != OP_READ:
            continue
        if event.addr == ADDR_ID:
            value = ID_VALUE
        elif event.addr == ADDR_CTRL:
            if channel_free > time or waiting is not None:
                problems.append("CTRL read while a transfer is in flight")
            value = 0
        elif event.addr in REGISTER_MASKS:
            value = staging[event.addr]
        else:
            value = None
            counter_reads.append((time, event))
        if value is not None:
            if event.data is None or fill_reads:
                event.data = value
            elif event.data != value:
                problems.append("read of 0x%03x expects 0x%x, model 0x%x" % (event.addr, event.data, value))
    if waiting is not None:
        kind, made = waiting
        send(channel_free, committed, kind, made)
    transfers.sort(key=lambda item: item["arrival_time"])

    # staging values must not move under a queued commit
    for transfer in transfers:
        if transfer["kind"] == "queued commit":
            for written in staging_writes:
                if transfer["made"] < written < transfer["arrival_time"]:
                    problems.append("staging write under a queued commit")

    def committed_at(time):
        value = DEFAULTS
        for changed, settings in committed_history:
            if changed <= time:
                value = settings
        return value

    # core side
    length = len(stim)
    reset_at = {assert_cycle: release for assert_cycle, release in core_resets}
    in_reset_until = None
    ready_at = READY_CYCLES
    applied = DEFAULTS
    pending = None
    assumed = False
    reset_exit = 4
    last_apply = None
    last_accepted = None
    previous_sum = None
    current = None
    crossings = []
    counters = {"crossings": 0, "tracks_dropped": 0, "rejected": 0, "row_errors": 0}
    last_counted = -1
    arrival_index = 0

    def count(name, cycle):
        nonlocal last_counted
        counters[name] = (counters[name] + 1) & COUNTER_MASK
        last_counted = cycle

    def finish(record):
        nonlocal previous_sum
        words, plain, stats, detail = process_crossing(
            record["rows"], record["tracks"], record["settings"], record["rho"], ring)
        record["words"] = words
        record["stats"] = stats
        record["tower_sum"] = plain
        record["detail"] = detail
        previous_sum = plain

    # counters as a read finds them, read when it completes
    read_cycles = {}
    for time, event in counter_reads:
        read_cycles.setdefault(clocks.core_at_or_after(time), []).append(event)
    counted_at_read = {}

    # The count when a read of either value completes must be one of them.
    for event in either_reads:
        if event.addr not in COUNTER_NAMES:
            problems.append("read of either value of 0x%03x, which is no counter" % event.addr)
            continue
        cycle = clocks.core_at_or_after(clocks.pclk_time(event.complete_edge))
        read_cycles.setdefault(cycle, []).append(event)

    for cycle in range(length):
        for event in read_cycles.get(cycle, ()):
            counted_at_read[id(event)] = (counters[COUNTER_NAMES[event.addr]], last_counted)
            if id(event) in either_values and counters[COUNTER_NAMES[event.addr]] not in either_values[id(event)]:
                problems.append("read of either value at %d: the count %d is neither of %r"
                                % (cycle, counters[COUNTER_NAMES[event.addr]], either_values[id(event)]))
        if cycle in reset_at:
            release = reset_at[cycle]
            for record in crossings:
                age = cycle - record["start"]
                if record.get("killed") or age < 0:
                    continue
                if age < KILL_BEFORE:
                    record["killed"] = True
                elif age <= DONE_AFTER:
                    problems.append("core reset at %d, %d cycles after start %d" % (cycle, age, record["start"]))
            if current is not None and not current.get("done"):
                current["done"] = True
            current = None
            in_reset_until = release + 4
            for counter in counters:
                counters[counter] = 0
        if in_reset_until is not None:
            while arrival_index < len(transfers) and transfers[arrival_index]["arrival"] <= cycle:
                arrival_index += 1
            if cycle < in_reset_until:
                continue
            ready_at = in_reset_until - 4 + READY_CYCLES
            reset_exit = cycle
            applied = DEFAULTS
            # the set that the core asks for, taken as pending before it arrives
            pending = committed_at(clocks.core_time(cycle))
            if pending == DEFAULTS:
                pending = None
            assumed = pending is not None
            last_apply = None
            last_accepted = None
            previous_sum = None
            in_reset_until = None

        while arrival_index < len(transfers) and transfers[arrival_index]["arrival"] <= cycle:
            transfer = transfers[arrival_index]
            if clocks.core_at_or_after(transfer["made"]) < reset_exit:
                # sent before the core left reset, so it may have been lost
                transfer["dropped"] = True
                arrival_index += 1
                continue
            effective = applied if pending is None else pending
            transfer["duplicate"] = transfer["value"] == effective and not assumed
            pending = transfer["value"]
            assumed = False
            arrival_index += 1

        line = stim[cycle]
        valid = line.valid
        if valid and line.start:
            if cycle >= ready_at and (last_accepted is None or cycle - last_accepted >= CROSSING_INTERVAL):
                if current is not None and not current.get("done"):
                    finish(current)
                    current["done"] = True
                if pending is not None and (last_apply is None or cycle - last_apply >= CFG_HOLD_CYCLES):
                    applied = pending
                    pending = None
                    assumed = False
                    last_apply = cycle
                rho = 0 if previous_sum is None else previous_sum // 48
                current = {
                    "start": cycle,
                    "rows": [[0] * COLUMNS for _ in range(ROWS)],
                    "tracks": [],
                    "settings": applied,
                    "rho": rho,
                }
                crossings.append(current)
                last_accepted = cycle
                count("crossings", cycle)
            else:
                count("rejected", cycle)

        inside = current is not None and current["start"] <= cycle <= current["start"] + ROWS - 1
        if inside:
            if valid:
                if line.row is not None:
                    current["rows"][cycle - current["start"]] = list(line.row)
            else:
                count("row_errors", cycle)
        elif valid:
            count("row_errors", cycle)

        if line.trk_valid:
            if current is not None and cycle <= current["start"] + TRACK_WINDOW - 1:
                if len(current["tracks"]) < TRACK_SLOTS:
                    current["tracks"].append(line.trk_data)
                    last_counted = max(last_counted, cycle)
                else:
                    count("tracks_dropped", cycle)
            else:
                count("tracks_dropped", cycle)

        # matching uses every stored track, so the crossing closes with its track window
        if current is not None and not current.get("done") and cycle == current["start"] + TRACK_WINDOW - 1:
            finish(current)
            current["done"] = True

    if current is not None and not current.get("done"):
        problems.append("crossing at %d runs past the stimulus" % current["start"])

    # guard bands: no accepted start where the set in effect is not exact
    starts = [record["start"] for record in crossings]
    for transfer in transfers:
        made = clocks.core_at_or_after(transfer["made"]) - 1
        end = transfer["arrival"] + 1
        if transfer["kind"] == "presetn defaults":
            made += 1
            end = max(end, made + 40)
        if transfer["kind"] == "core request":
            made = clocks.core_at_or_after(transfer["made"] - 2 * PCLK_HALF)
        transfer["guard"] = (made, end)
        inside = [start for start in starts if made <= start <= end]
        # after a core reset the tiles hold the defaults until the requested set lands
        relaxed = transfer["kind"] == "presetn defaults" or transfer["value"] == DEFAULTS
        if transfer.get("duplicate") and transfer["kind"] != "commit" and relaxed:
            # a repeat of the set in effect can only move the 48-cycle hold
            if inside:
                later = [start for start in starts if start > end]
                limit = (later[0] if later else end) + CFG_HOLD_CYCLES
                for other in transfers:
                    if other["value"] != transfer["value"] and made <= other["arrival"] <= limit:
                        problems.append("a %s lands next to a repeated set" % other["kind"])
            continue
        for start in starts:
            if made <= start <= end:
                problems.append("start %d inside the guard %r of a %s" % (start, (made, end), transfer["kind"]))
    for first, release in apb_resets:
        low = clocks.core_at_or_after(clocks.pclk_time(first)) - 10
        for settings_time, _ in committed_history:
            changed = clocks.core_at_or_after(settings_time)
            if low - 150 <= changed < low:
                problems.append("commit just before presetn")
    for assert_cycle, release in core_resets:
        for cycle in range(max(0, release - 4), min(length, release + 8)):
            line = stim[cycle]
            if line.valid or line.trk_valid:
                problems.append("input activity at %d next to the core reset release %d" % (cycle, release))
                break

    # counters and their reads
    for time, event in counter_reads:
        cycle = clocks.core_at_or_after(time)
        # a read after the last cycle of the stimulus finds the final counts
        value, counted = counted_at_read.get(id(event), (counters[COUNTER_NAMES[event.addr]], last_counted))
        if cycle < counted + 150:
            problems.append("counter read at %d too close to the last event at %d" % (cycle, counted))
        if any(assert_cycle <= cycle and release + 4 > cycle - 150 for assert_cycle, release in core_resets):
            problems.append("counter read too close to a core reset")
        if event.data is None or fill_reads:
            event.data = value
        elif event.data != value:
            problems.append("counter read 0x%03x expects %d, model %d" % (event.addr, event.data, value))

    if strict and problems:
        raise GuardError("; ".join(problems))

    total = {}
    for record in crossings:
        if record.get("killed"):
            continue
        result.crossings.append((record["start"], record["words"]))
        result.accepted.append(record)
        for key, value in record["stats"].items():
            total[key] = total.get(key, 0) + value
    result.killed = [record["start"] for record in crossings if record.get("killed")]
    result.stats = total
    result.counters = counters
    result.transfers = transfers
    result.problems = problems
    return result


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def load_case(folder):
    params = read_hex(os.path.join(folder, "params.hex"))
    stim = [Cycle.decode(value) for value in read_hex(os.path.join(folder, "stim.hex"))]
    events = [Event.decode(value) for value in read_hex(os.path.join(folder, "events.hex"))]
    expect = []
    for value in read_hex(os.path.join(folder, "expect.hex")):
        words = [(value >> (48 * (5 - index))) & WORD_MASK for index in range(6)]
        expect.append(((value >> 288) & 0xFFFFFFFF, words))
    return params, stim, events, expect


def check_case(folder):
    params, stim, events, expect = load_case(folder)
    if params[1] != len(stim) or params[2] != len(events) or params[3] != len(expect):
        raise AssertionError("%s: counts in params.hex do not match the files" % folder)
    end = max(event.cycle for event in events if event.op == OP_END)
    stim = stim + [Cycle() for _ in range(end + 1 - len(stim))]
    result = run(stim, events, params[0], fill_reads=False)
    if result.crossings != expect:
        raise AssertionError("%s: model disagrees with expect.hex" % folder)
    return result


if __name__ == "__main__":
    failures = 0
    for folder in sys.argv[1:]:
        try:
            outcome = check_case(folder)
            print("%s: %d crossings agree" % (folder, len(outcome.crossings)))
        except (AssertionError, GuardError) as error:
            failures += 1
            print("%s: %s" % (folder, error))
    sys.exit(1 if failures else 0)
