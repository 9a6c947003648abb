"""Self-checks of the reference model (pytest, or plain python3)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import egid_model as model
from egid_model import Crossing, Cycle, Event, Settings, DEFAULTS


def empty_rows(value=0):
    return [[value] * model.COLUMNS for _ in range(model.ROWS)]


def footprint_offsets(rows):
    return {(drow, dcol) for drow in rows for dcol in (-2, -1)}


def clusters_of(rows, settings=DEFAULTS, ring=True, tracks=(), rho=0):
    words, plain, stats, detail = model.process_crossing(rows, list(tracks), settings, rho, ring)
    return words, stats, detail


# seeds and claims

def test_seed_pair_one_row_apart():
    rows = empty_rows(1)
    rows[10][2] = 100
    rows[11][5] = 90
    _, _, detail = clusters_of(rows)
    assert detail["seeds"] == [(10, 2), (11, 5)]
    taken = detail["sums"][(11, 5)][2]
    assert taken == footprint_offsets(range(-2, 2))
    assert detail["sums"][(10, 2)][2] == set()
    assert detail["sums"][(10, 2)][0] == 100 + 24
    assert detail["sums"][(11, 5)][0] == 90 + 24 - 8


def test_seed_pair_same_row():
    rows = empty_rows(1)
    rows[10][2] = 100
    rows[10][5] = 90
    _, _, detail = clusters_of(rows)
    assert detail["seeds"] == [(10, 2), (10, 5)]
    assert detail["sums"][(10, 5)][2] == footprint_offsets(range(-2, 3))
    assert detail["sums"][(10, 5)][0] == 90 + 24 - 10


def test_claimed_local_maximum_is_no_seed():
    rows = empty_rows(0)
    rows[10][20] = 100
    rows[12][21] = 80
    _, _, detail = clusters_of(rows)
    assert detail["maxima"] == [(10, 20), (12, 21)]
    assert detail["seeds"] == [(10, 20)]


def test_local_maximum_tie_goes_west_and_north():
    rows = empty_rows(0)
    rows[10][30] = 50
    rows[10][31] = 50
    rows[14][30] = 60
    rows[15][30] = 60
    rows[18][40] = 70
    rows[19][39] = 70
    _, _, detail = clusters_of(rows)
    assert detail["seeds"] == [(10, 30), (14, 30), (18, 40)]


def test_seed_pair_across_copy_edge_in_ring():
    rows = empty_rows(1)
    rows[10][58] = 100
    rows[11][1] = 90
    _, _, detail = clusters_of(rows, ring=True)
    assert sorted(detail["seeds"]) == [(10, 58), (11, 1)]
    assert detail["sums"][(11, 1)][2] == footprint_offsets(range(-2, 2))
    rows = empty_rows(1)
    rows[10][58] = 100
    rows[10][1] = 90
    _, _, detail = clusters_of(rows, ring=True)
    assert detail["sums"][(10, 1)][2] == footprint_offsets(range(-2, 3))
    assert detail["sums"][(10, 58)][2] == set()


def test_open_edge_reads_zero():
    rows = empty_rows(0)
    rows[10][0] = 100
    rows[10][58] = 5
    rows[10][59] = 5
    _, _, detail = clusters_of(rows, ring=False)
    assert detail["sums"][(10, 0)][0] == 100
    _, _, detail = clusters_of(rows, ring=True)
    assert detail["sums"][(10, 0)][0] == 110


def owner_by_order(detail, ring):
    crossing = Crossing(empty_rows(), ring)
    owner = {}
    order = sorted(detail["seeds"], key=lambda seed: seed[0])
    for seed in detail["seeds"]:
        for drow in range(-2, 3):
            for dcol in range(-2, 3):
                key = crossing.crystal(seed[0] + drow, seed[1] + dcol)
                if key is None:
                    continue
                holders = [other for other in order
                           if crossing.in_footprint(key[0], key[1], other)]
                first = holders[0]
                for other in holders[1:]:
                    if crossing.earlier(other, first):
                        first = other
                owner.setdefault(key, first)
    return owner


def test_no_crystal_in_two_clusters_random():
    generator = random.Random(7)
    for trial in range(60):
        ring = trial % 2 == 0
        rows = [[generator.randrange(0, 7) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]
        for _ in range(generator.randrange(10, 40)):
            row = generator.randrange(0, model.ROWS)
            column = generator.randrange(0, model.COLUMNS)
            rows[row][column] = generator.randrange(17, 400)
        settings = DEFAULTS._replace(seed_thr=generator.randrange(6, 40))
        words, stats, detail = clusters_of(rows, settings, ring)
        owner = owner_by_order(detail, ring)
        seen = {}
        for seed in detail["seeds"]:
            taken = detail["sums"][seed][2]
            for drow in range(-2, 3):
                for dcol in range(-2, 3):
                    key = Crossing(rows, ring).crystal(seed[0] + drow, seed[1] + dcol)
                    if key is None or (drow, dcol) in taken:
                        continue
                    assert key not in seen
                    seen[key] = seed
                    assert owner[key] == seed


# sums and shape

def test_saturation_and_shape():
    rows = empty_rows(0)
    for row in range(8, 13):
        for column in range(20, 25):
            rows[row][column] = 1000 - 10 * (abs(row - 10) + abs(column - 22))
    words, stats, detail = clusters_of(rows)
    assert detail["seeds"] == [(10, 22)]
    e5x5, e2x5, _ = detail["sums"][(10, 22)]
    assert e5x5 == 16383
    assert e2x5 == 4940 + 4890
    assert stats["saturated_e5x5"] == 1
    assert model.decode_word(words[0])["et"] == 16383


def test_shape_compare_is_exact():
    rows = empty_rows(0)
    rows[10][30] = 64
    rows[11][30] = 64
    rows[8][30] = 64
    rows[12][30] = 64
    # E2x5 = 128, E5x5 = 256: passes at k = 128, fails at k = 129
    words, _, _ = clusters_of(rows, DEFAULTS._replace(shape_k=128))
    assert model.decode_word(words[0])["shape"] == 1
    words, _, _ = clusters_of(rows, DEFAULTS._replace(shape_k=129))
    assert model.decode_word(words[0])["shape"] == 0


# brem

def test_brem_examples_on_sums():
    offset = Crossing(empty_rows(), False).offset
    merged, joins, _ = model.brem_merge({2: 40, 7: 10, 12: 30}, offset)
    assert joins == {7: 2}
    assert merged[2] == (50, True, True)
    assert merged[12] == (30, False, True)
    assert not merged[7][2]
    merged, joins, _ = model.brem_merge({2: 10, 7: 20, 12: 30}, offset)
    assert joins == {7: 12}
    assert merged[12] == (50, True, True)
    assert merged[2] == (10, False, True)


def brem_row(energies, columns, ring=True, row=10):
    rows = empty_rows(0)
    for column, energy in zip(columns, energies):
        rows[row][column % model.COLUMNS] = energy
    words, _, _ = clusters_of(rows, DEFAULTS._replace(seed_thr=5), ring)
    return [model.decode_word(word) for word in words if word]


def test_brem_examples_in_crossings():
    for base in (0, 3, 26, 55):
        columns = [base + 2, base + 7, base + 12]
        out = brem_row([40, 10, 30], columns)
        assert [(c["et"], c["phi"], c["brem"]) for c in out] == [
            (50, (base + 2) % 60, 1), (30, (base + 12) % 60, 0)]
        out = brem_row([10, 20, 30], columns)
        assert [(c["et"], c["phi"], c["brem"]) for c in out] == [
            (50, (base + 12) % 60, 1), (10, (base + 2) % 60, 0)]


def test_brem_stops_at_open_edge():
    out = brem_row([40, 10], [57, 2], ring=False)
    assert [(c["et"], c["phi"]) for c in out] == [(40, 57), (10, 2)]
    out = brem_row([40, 10], [57, 2], ring=True)
    assert [(c["et"], c["phi"], c["brem"]) for c in out] == [(50, 57, 1)]


def test_brem_chain_of_four():
    out = brem_row([10, 40, 20, 30], [2, 7, 12, 17])
    # 7 and 17 are primaries, 12 joins 7 (larger of the two), 2 joins 7
    assert [(c["et"], c["phi"]) for c in out] == [(70, 7), (30, 17)]


# towers, rho and tracks

def test_tower_isolation_and_rho():
    rows = empty_rows(0)
    rows[10][32] = 100
    for row in range(7, 12):
        for column in range(25, 30):
            rows[row][column] = 10
    words, _, _ = clusters_of(rows, rho=20)
    word = model.decode_word(words[0])
    assert word["tower_iso"] == 250 - 160
    words, _, _ = clusters_of(rows, rho=40)
    word = model.decode_word(words[0])
    assert word["tower_iso"] == 0 and word["tower_pass"] == 1


def test_track_windows_and_quality():
    rows = empty_rows(0)
    rows[12][20] = 100
    tracks = [
        model.track_word(50, 10 + 2, 20 + 3, 1),
        model.track_word(50, 10 - 2, 20 - 3, 1),
        model.track_word(60, 10 + 3, 20, 1),
        model.track_word(70, 10 + 6, 20 - 8, 1),
        model.track_word(80, 10 + 7, 20, 1),
        model.track_word(90, 10, 20, 0),
    ]
    words, stats, _ = clusters_of(rows, tracks=tracks)
    word = model.decode_word(words[0])
    assert word["nmatch"] == 2 and word["matched"] == 1
    assert word["trk_iso"] == 0
    tracks = tracks[:3] + [model.track_word(20, 10 + 6, 20 - 8, 1)]
    words, stats, _ = clusters_of(rows, tracks=tracks)
    assert model.decode_word(words[0])["trk_iso"] == 1


def test_ordering_ties():
    rows = empty_rows(0)
    for row, column in ((12, 40), (12, 10), (6, 50), (18, 3)):
        rows[row][column] = 77
    words, _, _ = clusters_of(rows)
    keys = [(model.decode_word(w)["eta"], model.decode_word(w)["phi"]) for w in words if w]
    assert keys == [(4, 50), (10, 10), (10, 40), (16, 3)]
    assert words[4] == 0 and words[5] == 0


def test_ring_shift_by_a_tile():
    generator = random.Random(3)
    rows = [[generator.randrange(0, 7) for _ in range(60)] for _ in range(24)]
    for _ in range(20):
        rows[generator.randrange(2, 22)][generator.randrange(60)] = generator.randrange(40, 900)
    shifted = [row[-5:] + row[:-5] for row in rows]
    first, _, detail_a = clusters_of(rows)
    second, _, detail_b = clusters_of(shifted)
    key = lambda word: (model.decode_word(word)["et"], model.decode_word(word)["eta"],
                        (model.decode_word(word)["phi"] + 5) % 60, word >> 25)
    shift = sorted(key(word) for word in detail_a["candidates"])
    plain = sorted((model.decode_word(word)["et"], model.decode_word(word)["eta"],
                    model.decode_word(word)["phi"], word >> 25) for word in detail_b["candidates"])
    assert shift == plain


# settings, timing and counters

def test_registers_round_trip():
    assert model.TRACK_SLOTS == model.read_track_slots()
    assert model.ID_VALUE & 0xFF == model.TRACK_SLOTS
    assert DEFAULTS.registers() == (0x00CD0010, 0x00018632, 0x00C80050)
    settings = Settings(300, 17, 1, 2, 3, 4, 5, 600, 700)
    assert Settings.from_registers(*settings.registers()) == settings


def shower_row():
    row = [0] * 60
    row[12] = 200
    return row


def crossing_cycles(stim, start, rows=None):
    for index in range(24):
        row = rows[index] if rows else (shower_row() if index == 10 else None)
        stim[start + index] = Cycle(valid=1, start=int(index == 0), row=row)


def test_ready_window_and_spacing():
    stim = [Cycle() for _ in range(400)]
    stim[63] = Cycle(valid=1, start=1)
    crossing_cycles(stim, 64)
    crossing_cycles(stim, 89)
    stim[89].start = 1
    crossing_cycles(stim, 115)
    stim[150] = Cycle(valid=0, start=1)
    events = [Event(350, model.OP_READ, addr, None) for addr in model.COUNTER_NAMES] + [Event(399, model.OP_END)]
    result = model.run(stim, events, model.HALO_RING)
    assert [start for start, _ in result.crossings] == [64, 115]
    # 63: rejected with a stray row; 89: rejected, and its 24 rows are stray
    assert result.counters == {"crossings": 2, "tracks_dropped": 0, "rejected": 2, "row_errors": 25}
    assert [event.data for event in events[:4]] == [2, 0, 2, 25]


def test_track_slots_and_windows():
    stim = [Cycle() for _ in range(400)]
    crossing_cycles(stim, 100)
    stim[99].trk_valid = 1
    for offset in range(model.TRACK_SLOTS + 2):
        stim[100 + offset].trk_valid = 1
        stim[100 + offset].trk_data = model.track_word(5, 8, 12, 1)
    stim[125].trk_valid = 1
    stim[126].trk_valid = 1
    result = model.run(stim, [Event(399, model.OP_END)], model.HALO_RING)
    assert result.counters["tracks_dropped"] == 1 + 2 + 1 + 1
    assert len(result.accepted[0]["tracks"]) == model.TRACK_SLOTS


def commit_events(cycle, seed_thr):
    return [
        Event(cycle, model.OP_WRITE, model.ADDR_SEED, seed_thr | (205 << 16)),
        Event(cycle, model.OP_WRITE, model.ADDR_CTRL, 1),
    ]


def test_settings_apply_rules():
    stim = [Cycle() for _ in range(800)]
    for start in range(300, 600, 26):
        crossing_cycles(stim, start)
    # commit before traffic, then one that lands while the first is loading
    for cycle in range(240, 300):
        events = commit_events(0, 100) + commit_events(cycle, 300) + [Event(799, model.OP_END)]
        try:
            result = model.run(stim, events, model.HALO_RING)
        except model.GuardError:
            continue
        if 300 < result.transfers[-1]["arrival"] < 326:
            break
    else:
        raise AssertionError("no commit time lands inside the load window")
    thresholds = [record["settings"].seed_thr for record in result.accepted]
    assert thresholds[:4] == [100, 100, 300, 300]
    assert [len([w for w in words if w]) for _, words in result.crossings][:4] == [1, 1, 0, 0]


def test_core_reset_uses_last_commit():
    stim = [Cycle() for _ in range(1000)]
    for start in (250, 276, 330):
        crossing_cycles(stim, start)
    crossing_cycles(stim, 360 + 8 + 64)
    stim[360 + 8 + 63] = Cycle(valid=1, start=1)
    events = commit_events(20, 150) + [Event(360, model.OP_CORE_RESET, 0, 8), Event(999, model.OP_END)]
    result = model.run(stim, events, model.HALO_RING)
    assert [start for start, _ in result.crossings] == [250, 276, 432]
    assert result.killed == [330]
    assert result.accepted[-1]["settings"].seed_thr == 150
    assert result.accepted[-1]["rho"] == 0
    assert result.counters == {"crossings": 1, "tracks_dropped": 0, "rejected": 1, "row_errors": 1}


def test_start_waits_for_a_delayed_request():
    # the commit holds the handshake, so the request after the reset comes late
    stim = [Cycle() for _ in range(900)]
    events = commit_events(300, 90)
    result = model.run([Cycle() for _ in range(900)], events + [Event(899, model.OP_END)], model.HALO_RING)
    made = model.Clocks().core_at_or_after(result.transfers[-1]["made"])
    release = made + 2 + 8
    for start, raises in ((release + 64, True), (release + 140, False)):
        stim = [Cycle() for _ in range(900)]
        crossing_cycles(stim, start)
        events = commit_events(300, 90) + [Event(made + 2, model.OP_CORE_RESET, 0, 8), Event(899, model.OP_END)]
        try:
            outcome = model.run(stim, events, model.HALO_RING)
        except model.GuardError:
            assert raises
            continue
        assert not raises
        assert outcome.accepted[0]["settings"].seed_thr == 90


def test_guard_band_is_enforced():
    stim = [Cycle() for _ in range(600)]
    for start in range(200, 500, 26):
        crossing_cycles(stim, start)
    for cycle in range(190, 230):
        try:
            model.run(stim, commit_events(cycle, 40) + [Event(599, model.OP_END)], model.HALO_RING)
        except model.GuardError:
            continue
    raised = 0
    for cycle in range(300, 340):
        try:
            model.run(stim, commit_events(cycle, 40) + [Event(599, model.OP_END)], model.HALO_RING)
        except model.GuardError:
            raised += 1
    assert 0 < raised < 40


def test_stray_inputs_and_reads_of_either_value():
    stim = [Cycle() for _ in range(900)]
    events = [Event(100, model.OP_STRAY_INPUTS, 0, 300)]
    for addr in (model.ADDR_TRACKS_DROPPED, model.ADDR_ROW_ERRORS):
        events += [Event(600, model.OP_READ_EITHER, addr, 300), Event(600, model.OP_OR_VALUE, 0, 0)]
    events.append(Event(899, model.OP_END))
    result = model.run(stim, events, model.HALO_RING)
    assert result.counters == {"crossings": 0, "tracks_dropped": 300, "rejected": 0, "row_errors": 300}

    # a pair that holds neither count fails
    events[1].data = 299
    try:
        model.run(stim, events, model.HALO_RING)
    except model.GuardError as error:
        assert "neither" in str(error)
    else:
        raise AssertionError("a read of either value with a wrong pair passed")


def main():
    names = sorted(name for name in globals() if name.startswith("test_"))
    passed = 0
    failed = 0
    for name in names:
        try:
            globals()[name]()
            passed += 1
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
