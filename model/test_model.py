import filecmp
import os
import random
import sys
import warnings

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfe_events as ev  # noqa: E402
import cfe_model as m  # noqa: E402
import gen_cases as gen  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NEIGHBORS = m.standard_neighbors()


def cell(row, col):
    return row * m.SIDE + col


def blank(recip=41):
    return [0] * m.CELLS, [recip] * m.CELLS, [0] * m.CELLS


def isolated():
    return [[] for _ in range(m.CELLS)]


def run(energies, recips, edges, neighbors=NEIGHBORS):
    return m.run_slice(energies, recips, edges, neighbors)


def status_fields(word):
    return {"records": word & 0xFF, "labels": (word >> 8) & 0xFF,
            "flags": (word >> 16) & 0x1F}


def record_fields(word):
    return {"energy": word & 0x3FFFF, "weight": (word >> 18) & 0x7FF,
            "saturated": (word >> 29) & 1, "col": (word >> 30) & 0xFF,
            "row": (word >> 38) & 0xFF, "label": (word >> 46) & 0x7F,
            "provisional": (word >> 53) & 1}


def output_fields(word):
    return {"energy": m.to_signed(word, 20), "weight": (word >> 20) & 0x3FFF,
            "col": (word >> 34) & 0x3FF, "row": (word >> 44) & 0x1FF,
            "saturated": (word >> 53) & 1, "slice": (word >> 54) & 7,
            "label": (word >> 57) & 0x7F}


def sector_blank(recip=41):
    size = m.SECTOR_ROWS * m.SECTOR_COLS
    return [0] * size, [recip] * size


def sector_event(energies, recips):
    results = []
    for k in range(m.SLICES):
        results.append(m.run_slice(ev.slice_values(energies, k),
                                   ev.slice_values(recips, k), m.edge_flags(k),
                                   NEIGHBORS))
    return m.process_event(0, results)


def put(energies, k, row, col, value):
    energies[m.sector_index(k, cell(row, col))] = value


def sector_at(k, row, col):
    return m.sector_index(k, cell(row, col))


# geometry

def test_standard_neighbors_and_edges():
    assert sorted(NEIGHBORS[cell(10, 5)]) == sorted(
        [cell(9, 4), cell(9, 5), cell(10, 4), cell(10, 6), cell(11, 4), cell(11, 5)])
    assert sorted(NEIGHBORS[cell(11, 5)]) == sorted(
        [cell(10, 5), cell(10, 6), cell(11, 4), cell(11, 6), cell(12, 5), cell(12, 6)])
    assert NEIGHBORS[0] == [1, 32]
    assert sum(m.edge_flags(0)) == 63
    assert sum(m.edge_flags(1)) == 94
    assert sum(m.edge_flags(5)) == 94
    assert m.edge_flags(1)[cell(10, 0)] and not m.edge_flags(1)[cell(10, 1)]


def test_at_most_two_neighbors_in_a_bank():
    for index, entries in enumerate(NEIGHBORS):
        banks = [m.bank_of(n) for n in entries]
        assert max(banks.count(b) for b in range(4)) <= 2, index


def test_corner_cell_touches_three_slices():
    row, col = m.sector_position(1, cell(31, 31))
    slices = {m.locate(r, c)[0] for r, c in m.sector_neighbors(row, col)} - {1}
    assert slices == {2, 5, 6}


# classification

@pytest.mark.parametrize("energy, recip, expected", [
    (4, 4096, m.GROWTH),
    (4, 4097, m.SEED),
    (-4, 4097, m.GROWTH),
    (2, 4096, m.BOUNDARY),
    (2, 4097, m.GROWTH),
    (1, 1, m.BOUNDARY),
    (0, 32767, m.EMPTY),
    (5000, 0, m.EMPTY),
    (-32768, 1, m.GROWTH),
    (32767, 1, m.SEED),
    (16384, 1, m.GROWTH),
    (8192, 1, m.BOUNDARY),
])
def test_classification_thresholds(energy, recip, expected):
    assert m.classify(energy, recip) == expected


def test_raw_energy_is_twos_complement():
    energies, recips, edges = blank(1)
    # the rule of release 1.0 seeds this lone negative cell, which then makes a record
    energies[cell(5, 5)] = 0x8000
    _, records = m.slice_event(energies, recips, edges, NEIGHBORS, positive_seeds=False)
    fields = record_fields(records[0])
    assert fields["energy"] == (-32768) & 0x3FFFF
    assert fields["weight"] == 513


def test_isolated_growth_cell_opens_nothing():
    energies, recips, edges = blank(4097)
    energies[cell(5, 5)] = 3
    energies[cell(20, 20)] = 5
    bnd, records = m.slice_event(energies, recips, edges, NEIGHBORS)
    assert status_fields(records[-1]) == {"records": 1, "labels": 1, "flags": 0}
    assert bnd == [0]


# clustering in a slice

def test_seed_claims_boundary_and_growth():
    energies, recips, edges = blank(4097)
    energies[cell(10, 10)] = 5
    energies[cell(10, 11)] = 3
    energies[cell(10, 12)] = 1
    energies[cell(10, 13)] = 1
    result = run(energies, recips, edges)
    assert result.cell_root[cell(10, 11)] == 0
    assert result.cell_root[cell(10, 12)] == 0
    # a boundary cell does not grow
    assert result.cell_root[cell(10, 13)] == -1
    assert result.records[0].energy == 9
    assert result.records[0].weight == 3


def test_merge_roots_take_lowest_label():
    energies, recips, edges = blank(4097)
    neighbors = isolated()
    a, b, c, d = 10, 20, 30, 40
    for index in (a, b, c, d):
        energies[index] = 5
    neighbors[c] = [b]
    neighbors[d] = [a, c]
    result = run(energies, recips, edges, neighbors)
    assert result.labels_used == 4
    assert len(result.records) == 1
    assert result.records[0].label == 0
    assert result.records[0].energy == 20
    assert {result.cell_root[x] for x in (a, b, c, d)} == {0}


def test_merge_needs_growth_class():
    energies, recips, edges = blank(4097)
    neighbors = isolated()
    energies[10] = 5
    energies[11] = 1
    energies[20] = 5
    neighbors[10] = [11]
    neighbors[20] = [11]
    result = run(energies, recips, edges, neighbors)
    assert [r.label for r in result.records] == [0, 1]


def test_neighbor_word_count_reads_as_six():
    word = m.pack_neighbor_word([1, 2, 3, 4, 5, 6]) | (7 << 60)
    assert m.unpack_neighbor_word(word) == [1, 2, 3, 4, 5, 6]


def tree(children_of, size=m.CELLS):
    neighbors = [[] for _ in range(size)]
    for parent, children in children_of.items():
        neighbors[parent] = list(children)
    return neighbors


def frontier_tree(last_children):
    children = {i: range(6 * i + 1, 6 * i + 7) for i in range(12)}
    children[12] = range(73, 73 + last_children)
    children[72 + last_children] = [77]
    return tree(children)


def test_frontier_counts_the_pop_in_flight():
    # Pops 0 to 11 leave 61 entries waiting. Pop 12 then holds one entry in
    # flight, so only three of its four pushes fit, and cell 77 behind the
    # dropped cell 76 stays unclaimed.
    energies, recips, edges = blank(10000)
    for index in range(78):
        energies[index] = 1
    energies[0] = 2
    result = run(energies, recips, edges, frontier_tree(4))
    assert result.flags == m.FRONTIER_OVERFLOW
    assert result.cell_root[76] == 0 and result.cell_root[77] == -1
    assert result.records[0].weight == 77


def test_frontier_without_overflow():
    energies, recips, edges = blank(10000)
    for index in range(78):
        energies[index] = 1
    energies[0] = 2
    neighbors = frontier_tree(3)
    result = run(energies, recips, edges, neighbors)
    assert result.flags == 0
    assert result.cell_root[77] == 0
    assert result.records[0].weight == 77


def test_frontier_overflow_full_slice():
    energies, recips, edges = blank(41)
    energies = [300] * m.CELLS
    energies[cell(16, 16)] = 1000
    result = run(energies, recips, edges)
    assert result.flags & m.FRONTIER_OVERFLOW
    assert result.dropped
    # dropped cells keep their label, and the rest of the front claims
    # their neighbors
    assert len(result.records) == 1
    assert result.records[0].saturated == 1
    assert all(root == 0 for root in result.cell_root)


def test_frontier_drop_leads_to_merge():
    # a seed in a pocket that opens only onto a dropped cell grows a label of
    # its own, which then merges with the first cluster
    recips, edges = [41] * m.CELLS, [0] * m.CELLS
    energies = [300] * m.CELLS
    energies[cell(16, 16)] = 1000
    dropped = run(energies, recips, edges).dropped
    for gate in dropped:
        for pocket in NEIGHBORS[gate]:
            trial = list(energies)
            trial[pocket] = 1000
            for other in NEIGHBORS[pocket]:
                if other != gate:
                    trial[other] = 0
            result = run(trial, recips, edges)
            if result.labels_used == 2:
                assert len(result.records) == 1
                assert result.cell_root[pocket] == 0
                assert result.records[0].label == 0
                return
    pytest.fail("no pocket behind a dropped cell")


def test_seed_overflow():
    energies, recips, edges = blank(4097)
    seeds = list(range(0, 2 * 65, 2))
    for index in seeds:
        energies[index] = 5
    result = run(energies, recips, edges, isolated())
    assert result.flags == m.SEED_OVERFLOW
    assert result.labels_used == 64
    assert result.cell_root[seeds[-1]] == -1


def test_seed_overflow_dropped_seed_still_claimed():
    energies, recips, edges = blank(4097)
    neighbors = isolated()
    seeds = list(range(0, 2 * 65, 2))
    for index in seeds:
        energies[index] = 5
    neighbors[seeds[0]] = [seeds[-1]]
    result = run(energies, recips, edges, neighbors)
    assert result.flags == m.SEED_OVERFLOW
    assert result.cell_root[seeds[-1]] == 0
    assert result.records[0].energy == 10


def test_edge_list_overflow():
    energies, recips, edges = blank(41)
    for index in range(130):
        energies[index] = 50
        edges[index] = 1
    result = run(energies, recips, edges, isolated())
    assert result.flags == m.EDGE_OVERFLOW
    assert len(result.boundary) == 128
    assert result.labels_used == 128
    assert result.cell_root[128] == -1 and result.cell_root[129] == -1
    assert result.boundary_words()[-1] == 128 | m.EDGE_OVERFLOW << 8


def test_label_overflow():
    energies, recips, edges = blank(4097)
    for index in range(64):
        energies[index] = 5
    for index in range(100, 165):
        energies[index] = 1
        edges[index] = 1
    result = run(energies, recips, edges, isolated())
    assert result.flags == m.LABEL_OVERFLOW
    assert result.labels_used == 128
    assert result.cell_root[164] == -1
    assert len(result.boundary) == 64
    assert status_fields(result.record_words()[-1]) == {
        "records": 128, "labels": 128, "flags": m.LABEL_OVERFLOW >> 0}


def test_provisional_growth_pass_before_boundary_pass():
    # slice 0 (10,31) boundary with (11,31) growth below it: the growth pass
    # claims (10,31), so it does not become a cluster of its own
    energies, recips, edges = blank(4097)
    edges = m.edge_flags(0)
    energies[cell(10, 31)] = 1
    energies[cell(11, 31)] = 3
    result = run(energies, recips, edges)
    assert result.labels_used == 1
    assert [(b.cell, b.cls, b.label, b.provisional) for b in result.boundary] == [
        (cell(10, 31), m.BOUNDARY, 0, 1), (cell(11, 31), m.GROWTH, 0, 1)]
    assert result.records[0].provisional == 1


def test_boundary_pass_gives_single_cells():
    energies, recips, edges = blank(4097)
    edges = m.edge_flags(0)
    energies[cell(10, 31)] = 1
    energies[cell(11, 31)] = 1
    result = run(energies, recips, edges)
    assert result.labels_used == 2
    assert [r.weight for r in result.records] == [1, 1]


def test_boundary_labels_carry_root():
    energies, recips, edges = blank(4097)
    edges = [1] * m.CELLS
    neighbors = isolated()
    energies[10] = 5
    energies[20] = 5
    neighbors[20] = [10]
    result = run(energies, recips, edges, neighbors)
    assert [(b.cell, b.label) for b in result.boundary] == [(10, 0), (20, 0)]
    words = result.boundary_words()
    assert words[1] == 20 | 3 << 10 | 0 << 12
    assert words[-1] == 2


# accumulator

def weight_row(tail_energy):
    # four seeds of weight 511 and one boundary cell in row 5, recip 1
    energies, recips, edges = blank(1)
    for col in range(10, 14):
        energies[cell(5, col)] = 32640
    energies[cell(5, 14)] = tail_energy
    return run(energies, recips, edges).records[0]


def test_weight_2047_is_exact():
    record = weight_row(128)
    assert record.weight == 2047 and record.saturated == 0
    assert record.energy == 4 * 32640 + 128
    x = 511 * (10 + 11 + 12 + 13) + 3 * 14
    assert record.col == 8 * x // 2047
    assert record.row == 40


def test_weight_2048_saturates():
    record = weight_row(192)
    assert record.weight == 2047 and record.saturated == 1
    assert record.energy == (1 << 17) - 1


def test_saturated_record_reads_largest_energy():
    energies, recips, edges = blank(1)
    for col in range(5, 11):
        energies[cell(8, col)] = 32767
    record = run(energies, recips, edges).records[0]
    # the word's sum wraps modulo 2^18; the record does not
    assert record.energy == (1 << 17) - 1
    assert record.saturated == 1
    assert record.weight == 2047
    acc = m.Accumulator()
    for col in range(5, 11):
        acc.add_cell(32767, 8, col)
    assert acc.energy == (6 * 32767) % (1 << 18)


def test_moments_saturate():
    energies, recips, edges = blank(1)
    for row in range(20, 26):
        for col in range(26, 30):
            energies[cell(row, col)] = 32767
    record = run(energies, recips, edges).records[0]
    # a saturated moment over W = 2047 gives 256, clamped to the field
    assert record.weight == 2047 and record.saturated == 1
    assert record.col == 255 and record.row == 255


def test_position_clamped_to_field():
    acc = m.Accumulator()
    for _ in range(5):
        acc.add_cell(32767, 31, 31)
    assert acc.x == 65535 and acc.weight == 2047
    assert m.mean_position(acc.x, acc.weight) == 255


def test_fold_equals_single_label():
    rng = random.Random(5)
    for _ in range(200):
        cells = [(rng.randint(-32768, 32767), rng.randrange(32), rng.randrange(32))
                 for _ in range(rng.randint(1, 12))]
        whole = m.Accumulator()
        for energy, row, col in cells:
            whole.add_cell(energy, row, col)
        split = rng.randint(0, len(cells))
        first, second = m.Accumulator(), m.Accumulator()
        for energy, row, col in cells[:split]:
            first.add_cell(energy, row, col)
        for energy, row, col in cells[split:]:
            second.add_cell(energy, row, col)
        second.fold(first)
        assert second.word() == whole.word()


# boundary merge

def test_seed_joins_provisional_growth_across_edge():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 1000)
    for col in (0, 1, 2):
        put(energies, 1, 10, col, 300)
    event = sector_event(energies, recips)
    assert len(event.merged.clusters) == 1
    cluster = event.merged.clusters[0]
    assert cluster.energy == 1900
    assert cluster.key == (0, 0)
    assert cluster.nodes == [(0, 0), (1, 0)]
    weights = [16, 5, 5, 5]
    cols = [31 * 8, 256 + 0, 256 + 8, 256 + 16]
    assert cluster.col == sum(w * c for w, c in zip(weights, cols)) // sum(weights)


def test_boundary_contact_keeps_clusters_apart():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 29, 1000)
    put(energies, 0, 10, 30, 300)
    put(energies, 0, 10, 31, 100)
    put(energies, 1, 10, 0, 100)
    put(energies, 1, 10, 1, 300)
    put(energies, 1, 10, 2, 1000)
    event = sector_event(energies, recips)
    assert sorted(c.key for c in event.merged.clusters) == [(0, 0), (1, 0)]


def test_provisional_edge_cells_join_seed():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 100)
    put(energies, 0, 11, 31, 300)
    put(energies, 1, 11, 0, 1000)
    event = sector_event(energies, recips)
    assert len(event.merged.clusters) == 1
    assert event.merged.clusters[0].energy == 1400


def test_provisional_edge_cells_swapped_classes():
    # (10,31) growth touches only the empty (10,0) of slice 1, so its
    # provisional cluster, which holds the boundary cell (11,31), is dropped
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 300)
    put(energies, 0, 11, 31, 100)
    put(energies, 1, 11, 0, 1000)
    event = sector_event(energies, recips)
    assert [c.energy for c in event.merged.clusters] == [1000]
    assert [len(c) for c in m.flat_clusters(energies, recips)] == [2]


def test_boundary_cell_touching_only_boundary_is_dropped():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 30, 1000)
    put(energies, 0, 10, 31, 100)
    put(energies, 1, 10, 0, 100)
    event = sector_event(energies, recips)
    assert [c.energy for c in event.merged.clusters] == [1100]
    clusters = m.hierarchical_clusters(event)
    assert sector_at(1, 10, 0) not in clusters[(0, 0)]


def attach_setup():
    # B is slice 1 (31,0); it touches slice 0 (31,31) and slice 5 (0,0), (0,1)
    energies, recips = sector_blank(41)
    put(energies, 1, 31, 0, 100)
    return energies, recips


def test_attach_to_seeded_group_not_seedless():
    energies, recips = attach_setup()
    put(energies, 0, 31, 31, 300)
    put(energies, 0, 31, 30, 300)
    put(energies, 5, 0, 1, 300)
    put(energies, 5, 1, 1, 1000)
    event = sector_event(energies, recips)
    assert len(event.merged.clusters) == 1
    cluster = event.merged.clusters[0]
    assert cluster.energy == 1400
    assert cluster.key == (1, 0)
    assert (0, 0) not in cluster.nodes


def test_attach_picks_lowest_sector_index():
    energies, recips = attach_setup()
    put(energies, 0, 31, 31, 300)
    put(energies, 0, 31, 30, 1000)
    put(energies, 5, 0, 1, 300)
    put(energies, 5, 1, 1, 1000)
    event = sector_event(energies, recips)
    by_key = {c.key: c for c in event.merged.clusters}
    assert sorted(by_key) == [(0, 0), (5, 0)]
    assert by_key[(0, 0)].energy == 1400
    assert by_key[(0, 0)].nodes == [(0, 0), (1, 0)]


def test_attach_uses_growth_cells_only():
    energies, recips = attach_setup()
    put(energies, 0, 31, 31, 100)
    put(energies, 0, 31, 30, 1000)
    event = sector_event(energies, recips)
    assert [c.energy for c in event.merged.clusters] == [1100]


def test_boundary_cell_of_dropped_provisional_cluster_differs_from_flat():
    # Slice 0 (11,31) is boundary and is claimed by the seedless provisional
    # cluster of (10,31), which is dropped. The flat clustering gives
    # (11,31) to the seeded cluster of slice 1 through (11,32).
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 300)
    put(energies, 0, 11, 31, 100)
    put(energies, 1, 11, 0, 300)
    put(energies, 1, 11, 1, 1000)
    event = sector_event(energies, recips)
    assert [c.energy for c in event.merged.clusters] == [1300]
    flat = m.flat_clusters(energies, recips)
    assert sector_at(0, 11, 31) in flat[0]
    assert sector_at(0, 11, 31) not in m.hierarchical_clusters(event)[(1, 0)]


def test_cluster_across_four_slices():
    energies, recips = sector_blank(41)
    for k, row, col in ((1, 31, 31), (2, 31, 0), (5, 0, 31), (6, 0, 0)):
        put(energies, k, row, col, 300)
    put(energies, 2, 30, 0, 1000)
    event = sector_event(energies, recips)
    assert len(event.merged.clusters) == 1
    assert event.merged.clusters[0].nodes == [(1, 0), (2, 0), (5, 0), (6, 0)]
    assert event.merged.clusters[0].key == (1, 0)


def pair_event(pairs_left, pairs_right):
    energies, recips = sector_blank(41)
    for n in range(pairs_left):
        put(energies, 0, 2 * n, 31, 1000)
        put(energies, 1, 2 * n, 0, 300)
    for n in range(pairs_right):
        put(energies, 2, 2 * n, 31, 1000)
        put(energies, 3, 2 * n, 0, 300)
    return sector_event(energies, recips)


def test_group_slots():
    event = pair_event(9, 7)
    assert not event.merged.group_overflow
    assert len(event.merged.clusters) == 16


def test_group_overflow():
    event = pair_event(9, 8)
    merged = event.merged
    assert merged.group_overflow
    assert len(merged.clusters) == 17
    # the last group of slice 2 passes on alone and loses its slice 3 part
    alone = [c for c in merged.clusters if c.key == (2, 7)][0]
    assert alone.nodes == [(2, 7)]
    assert alone.energy == 1000
    assert all(c.energy == 1300 for c in merged.clusters if c.key != (2, 7))
    status = event.words[-1][0]
    assert (status >> 32) & 1 and not (status >> 31) & 1


def test_boundary_overflow():
    energies, recips = sector_blank(41)
    for row in range(32):
        put(energies, 1, row, 0, 50)
    put(energies, 1, 31, 31, 300)
    put(energies, 2, 31, 0, 1000)
    event = sector_event(energies, recips)
    assert event.merged.boundary_overflow
    # the 33rd label of slice 1 is lost, so its cell does not join
    assert [c.energy for c in event.merged.clusters] == [1000]
    status = event.words[-1][0]
    assert (status >> 31) & 1


# sorter and output

def test_sorter_tie_order_and_cut():
    energies, recips = sector_blank(41)
    for k in (3, 1):
        for n in range(5):
            put(energies, k, 4 * n + 4, 10, 1000)
    for n in range(8):
        put(energies, 0, 4 * n + 2, 20, 2000 if n == 7 else 1000)
    put(energies, 6, 10, 10, 400)
    put(energies, 6, 10, 11, -1000)
    event = sector_event(energies, recips)
    words = [w for w, last in event.words if not last]
    keys = [(output_fields(w)["slice"], output_fields(w)["label"]) for w in words]
    assert keys[0] == (0, 7)
    assert keys[1:] == sorted(keys[1:])
    assert len(words) == 16
    status = event.words[-1][0]
    assert (status >> 4) & 0x1F == 16
    assert (status >> 9) & 0x7FF == 19
    assert keys[1:] == [(0, n) for n in range(7)] + [(1, n) for n in range(5)] + [
        (3, n) for n in range(3)]
    assert all(output_fields(w)["energy"] > 0 for w in words)


def synthetic(records, boundary=()):
    result = m.SliceResult()
    for label, energy, weight, col, row, provisional in records:
        record = m.SliceRecord()
        record.label = label
        record.energy = energy & m.ENERGY_MASK
        record.weight = weight
        record.saturated = 0
        record.col = col
        record.row = row
        record.provisional = provisional
        result.records.append(record)
    result.boundary = [m.BoundaryLabel(*entry) for entry in boundary]
    return result


def test_twenty_bit_energy_clamp():
    results = [synthetic([]) for _ in range(m.SLICES)]
    results[1] = synthetic([(0, 128000, 2000, 248, 248, 0), (1, 128000, 2000, 248, 232, 0)],
                           [(cell(29, 31), m.GROWTH, 1, 0), (cell(31, 31), m.GROWTH, 0, 0)])
    results[2] = synthetic([(0, 128000, 2000, 0, 240, 1)],
                           [(cell(29, 0), m.GROWTH, 0, 1), (cell(31, 0), m.GROWTH, 0, 1)])
    results[5] = synthetic([(0, 128000, 2000, 248, 0, 1)], [(cell(0, 31), m.GROWTH, 0, 1)])
    results[6] = synthetic([(0, 128000, 2000, 0, 0, 1)], [(cell(0, 0), m.GROWTH, 0, 1)])
    results[7] = synthetic([(0, -131072, 1, 0, 0, 0)])
    event = m.process_event(9, results)
    fields = [output_fields(w) for w, last in event.words if not last]
    # the five parts are clamped to the largest 20-bit energy and sort first
    assert [(f["slice"], f["label"]) for f in fields] == [(1, 0), (7, 0)]
    assert fields[0]["energy"] == (1 << 19) - 1
    assert fields[0]["saturated"] == 1
    assert fields[0]["weight"] == 10000
    assert fields[1]["energy"] == -131072
    assert fields[1]["saturated"] == 0


def test_saturated_cluster_ranks_first():
    results = [synthetic([]) for _ in range(m.SLICES)]
    results[1] = synthetic([(0, 100000, 1600, 248, 120, 0)], [(cell(12, 31), m.GROWTH, 0, 0)])
    results[2] = synthetic([(0, 100000, 1600, 0, 120, 0)], [(cell(12, 0), m.GROWTH, 0, 0)])
    results[4] = synthetic([(0, (1 << 17) - 1, 2047, 100, 100, 0)])
    results[4].records[0].saturated = 1
    event = m.process_event(3, results)
    fields = [output_fields(w) for w, last in event.words if not last]
    # an unknown energy reads as the largest, above the exact 200,000 of the joined pair
    assert [(f["slice"], f["label"]) for f in fields] == [(4, 0), (1, 0)]
    assert fields[0]["energy"] == (1 << 19) - 1 and fields[0]["saturated"] == 1
    assert fields[1]["energy"] == 200000 and fields[1]["saturated"] == 0


def test_negative_energy_clamp():
    results = [synthetic([]) for _ in range(m.SLICES)]
    results[1] = synthetic([(0, -131072, 2000, 248, 248, 0), (1, -131072, 2000, 248, 232, 0)],
                           [(cell(29, 31), m.GROWTH, 1, 0), (cell(31, 31), m.GROWTH, 0, 0)])
    results[2] = synthetic([(0, -131072, 2000, 0, 240, 1)],
                           [(cell(29, 0), m.GROWTH, 0, 1), (cell(31, 0), m.GROWTH, 0, 1)])
    results[5] = synthetic([(0, -131072, 2000, 248, 0, 1)], [(cell(0, 31), m.GROWTH, 0, 1)])
    results[6] = synthetic([(0, -131072, 2000, 0, 0, 1)], [(cell(0, 0), m.GROWTH, 0, 1)])
    results[7] = synthetic([(0, 5, 1, 0, 0, 0)])
    event = m.process_event(9, results)
    fields = [output_fields(w) for w, last in event.words if not last]
    # 5 * -131072 is below the field and is clamped to its lowest value
    assert [(f["slice"], f["label"]) for f in fields] == [(7, 0), (1, 0)]
    assert fields[1]["energy"] == -(1 << 19)
    assert fields[1]["saturated"] == 1


def test_empty_event_status():
    energies, recips = sector_blank(41)
    event = sector_event(energies, recips)
    assert event.words == [(0, 1)]


# ingress and tags

def link_words(tag, count, last_at=None):
    words = []
    for n in range(count):
        words.append((n + 1, int(last_at is not None and n == last_at), tag))
    return words


def event_words(tag, energies_by_cell=None):
    energies = [0] * m.CELLS
    for index, value in (energies_by_cell or {}).items():
        energies[index] = value
    words = m.pack_input_words(energies)
    return [(word, int(n == m.WORDS - 1), tag) for n, word in enumerate(words)]


def quiet_tables():
    return ev.table_writes([41] * (m.SECTOR_ROWS * m.SECTOR_COLS), NEIGHBORS)


def test_framing_short_and_long():
    framer = m.LinkFramer()
    closed = [framer.push(*w) for w in link_words(3, 10, last_at=9)]
    event = closed[-1]
    assert event.short and not event.long and event.tag == 3
    assert event.words[:10] == list(range(1, 11)) and event.words[10:] == [0] * 246
    closed = [framer.push(*w) for w in link_words(4, 300, last_at=299)]
    events = [e for e in closed if e]
    assert len(events) == 1 and events[0].long and not events[0].short
    assert closed[255] is events[0]
    closed = [framer.push(*w) for w in link_words(5, 256, last_at=255)]
    assert closed[-1].tag == 5 and not closed[-1].short and not closed[-1].long


def test_lost_last_flag_realigns():
    streams = [[] for _ in range(m.SLICES)]
    for tag in range(4):
        for k in range(m.SLICES):
            words = event_words(tag, {cell(5, 5): 1000 + tag})
            if k == 3 and tag == 1:
                words[-1] = (words[-1][0], 0, tag)
            streams[k].extend(words)
    out = m.sector_run(quiet_tables(), streams)
    statuses = [w for w, last in out if last]
    assert [s & 0xF for s in statuses] == [0, 1, 3]
    assert [(s >> 29) & 1 for s in statuses] == [0, 1, 0]
    assert [(s >> 30) & 1 for s in statuses] == [0, 0, 1]


def test_newest_tag_wraps():
    assert m.newest_tag([15, 0, 15]) == 0
    assert m.older(14, 2)
    with pytest.raises(ValueError):
        m.newest_tag([0, 8])


def test_table_writes():
    tables = m.SliceTables()
    tables.write(0x100, 0xFFFF)
    assert tables.recips[0] == 0
    tables.write(2, 0x8029)
    assert tables.recips[8] == 41 and tables.edges[8] == 1
    sector = m.Sector()
    sector.write_tables([(9, 0x400 | 7, m.pack_neighbor_word([1, 2]))])
    assert all(t.neighbors[7] == [1, 2] for t in sector.tables)


# hierarchy against the flat clustering

def known_difference(event, index, flat_owner):
    """A boundary-class edge cell that its own slice gave to a provisional
    cluster whose group was dropped, while the flat clustering gives it to a
    seeded cluster across the edge."""
    k, local = m.locate(*divmod(index, m.SECTOR_COLS))
    root = event.slices[k].cell_root[local]
    if root < 0 or (k, root) in event.merged.node_cluster:
        return False
    provisional = {r.label: r.provisional for r in event.slices[k].records}
    return provisional[root] == 1 and index in flat_owner


def compare_with_flat(event, energies, recips, positive_seeds=True):
    classes = [m.classify(energies[i], recips[i], positive_seeds) for i in range(len(energies))]

    def core(cells):
        return frozenset(c for c in cells if classes[c] >= m.GROWTH)

    flat = {core(cells): cells for cells in m.flat_clusters(energies, recips, positive_seeds)}
    hierarchy = {core(cells): cells for cells in m.hierarchical_clusters(event).values()}
    problems = []
    if set(flat) != set(hierarchy):
        problems.append("growth cells differ: %d flat clusters missing, %d extra" % (
            len(set(flat) - set(hierarchy)), len(set(hierarchy) - set(flat))))
    flat_owner = {c: key for key, cells in flat.items() for c in cells}
    hier_owner = {c: key for key, cells in hierarchy.items() for c in cells}
    known = 0
    for index, cls in enumerate(classes):
        if cls != m.BOUNDARY:
            continue
        row, col = divmod(index, m.SECTOR_COLS)
        touched = {flat_owner[m.SECTOR_COLS * r + c] for r, c in m.sector_neighbors(row, col)
                   if classes[m.SECTOR_COLS * r + c] >= m.GROWTH
                   and m.SECTOR_COLS * r + c in flat_owner}
        if len(touched) > 1 or flat_owner.get(index) == hier_owner.get(index):
            continue
        if known_difference(event, index, flat_owner):
            known += 1
        else:
            problems.append("boundary cell %s owned differently" % ((row, col),))
    return problems, known


def test_hierarchy_matches_flat_clustering():
    rng = random.Random(2024)
    recips = ev.noise_recips(rng)
    sector = m.Sector()
    sector.write_tables(ev.table_writes(recips, NEIGHBORS))
    events = [ev.realistic_event(rng, occupancy=rng.choice([0.05, 0.1]))
              for _ in range(240)]
    sector.run(ev.link_streams(events))
    compared = 0
    known = 0
    problems = []
    for event, energies in zip(sector.events, events):
        status = event.words[-1][0]
        if (status >> 20) & 0xFF or (status >> 31) & 3:
            continue
        compared += 1
        found, differences = compare_with_flat(event, energies, recips)
        known += differences
        problems.extend("event %d: %s" % (event.tag, p) for p in found)
    assert compared >= 120, compared
    assert not problems, problems
    if known:
        warnings.warn("%d boundary cells in %d events differ from the flat clustering "
                      "as the boundary merge defines them (boundary cell of a dropped "
                      "provisional cluster)" % (known, compared))


# case generator

def test_cases_are_current(tmp_path):
    for name in gen.CASES:
        folder = gen.generate(name, str(tmp_path))
        stored = os.path.join(ROOT, "tests", "cases", name)
        files = sorted(os.listdir(folder))
        assert files == sorted(os.listdir(stored)), name
        match, mismatch, errors = filecmp.cmpfiles(stored, folder, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def case_sector(name):
    spec = gen.CASES[name]()
    sector = m.Sector()
    for writes, streams in spec["phases"]:
        sector.write_tables(writes)
        sector.run(streams)
    return spec, sector


def tree_table(lists):
    return [lists.get(cell, NEIGHBORS[cell]) for cell in range(m.CELLS)]


def test_tree_lists_levels_and_banks():
    lists = gen.tree_lists([1, 4, 16, 48, 96, 96], 248)
    assert len(lists) == 261
    assert sum(len(entries) for entries in lists.values()) == 260
    for entries in lists.values():
        assert len(entries) <= 4
        banks = [m.bank_of(cell) for cell in entries]
        assert all(banks.count(b) <= 2 for b in range(4))


@pytest.mark.parametrize("levels, peak, overflow", [
    ([1, 4, 16, 63, 63], 63, False),
    ([1, 4, 16, 64], 64, True),
    ([1, 4, 16, 48, 96, 96], 64, True),
])
def test_frontier_peak_agrees_with_model(levels, peak, overflow):
    recips = [41] * m.CELLS
    energies, lists = gen.tree_slice(recips, levels)
    classes = [m.classify(e, r) for e, r in zip(energies, recips)]
    assert gen.frontier_peak(lists, classes, gen.TREE_SPOTS[0]) == peak
    result = run(energies, recips, [0] * m.CELLS, tree_table(lists))
    assert bool(result.flags & m.FRONTIER_OVERFLOW) == overflow
    assert len(result.records) == 1


@pytest.mark.parametrize("k, target", [(4, 91), (5, 115)])
def test_relabel_slice_opens_target_label(k, target):
    recips = [41] * m.CELLS
    energies, lists, spot = gen.relabel_slice(k, recips, target)
    result = run(energies, recips, m.edge_flags(k), tree_table(lists))
    # the edge cell opens the last label and merges it into the tree's label 0
    assert result.labels_used == target + 1
    assert len(result.records) == target
    assert result.cell_root[spot] == 0
    assert result.flags & m.FRONTIER_OVERFLOW


def test_accum_heavy_event_sets_top_remainder_bit():
    _, sector = case_sector("accum")
    for result in sector.events[5].slices:
        assert len(result.records) == 2
        for record in result.records:
            assert record.saturated == 0
            moment = max(record.col, record.row) * record.weight // 8
            assert moment >= 32768


def test_growth_merges_in_slices_4_and_5():
    spec, sector = case_sector("growth")
    for k in (4, 5):
        result = sector.events[3].slices[k]
        assert result.labels_used >= 9 and len(result.records) == 1
    for event in sector.events[4:7]:
        assert len(event.slices[4].records) == 14
        assert len(event.words) == 15
    writes = spec["phases"][1][0]
    assert {select for select, _, _ in writes} == {4, 5}
    assert all(address & 0x400 for _, address, _ in writes)
    assert sector.events[8].slices[5].flags == 0
    assert sector.events[9].slices[5].flags == m.FRONTIER_OVERFLOW


def test_bmerge_limits_last_stored_label_of_slice_6_joins():
    _, sector = case_sector("bmerge_limits")
    for n, partner in ((3, 5), (4, 7)):
        event = sector.events[n]
        stored = event.slices[6].boundary[:m.BOUNDARY_STORE]
        assert len(stored) == m.BOUNDARY_STORE
        assert stored[-1].cls == m.GROWTH and stored[-1].provisional
        assert len(event.merged.clusters) == 1
        assert sorted(k for k, _ in event.merged.clusters[0].nodes) == sorted([6, partner])


def test_energy_range_big_clusters_first():
    _, sector = case_sector("energy_range")
    saturated = [(k, r.weight) for k, result in enumerate(sector.events[0].slices)
                 for r in result.records if r.saturated]
    assert saturated == [(2, m.WEIGHT_LIMIT)]
    columns = [r for result in sector.events[1].slices for r in result.records if r.weight > 1000]
    assert [(m.to_signed(r.energy, 18), r.weight, r.saturated) for r in columns] == [(118301, 1849, 0)] * 5
    limit = (1 << 19) - 1
    for event, key, weight in ((sector.events[0], (2, 2), 2047), (sector.events[1], (0, 3), 9373)):
        first = output_fields(event.words[0][0])
        assert (first["slice"], first["label"], first["weight"]) == (key[0], key[1], weight)
        assert first["energy"] == limit and first["saturated"] == 1
        status = event.words[-1][0]
        assert event.words[-1][1] == 1 and (status >> 4) & 0x1F == 16 and (status >> 9) & 0x7FF == 21
    group = [c for c in sector.events[1].merged.clusters if c.key == (0, 3)][0]
    assert len(group.nodes) == 9


def test_group_weight_beyond_128_records():
    _, sector = case_sector("group_weight")
    first, second = sector.events
    for event, nodes in ((first, 136), (second, 110)):
        records = [(k, r) for k, result in enumerate(event.slices) for r in result.records]
        assert len(records) == nodes
        assert all((r.weight, r.saturated) == (m.WEIGHT_LIMIT, 1) for _, r in records)
        assert all(result.flags == 0 and len(result.boundary) <= m.BOUNDARY_STORE
                   for result in event.slices)
        assert len(event.merged.clusters) == 1 and len(event.merged.clusters[0].nodes) == nodes
        assert [last for _, last in event.words] == [0, 1]
        assert event.words[1][0] == 0x210 | event.tag
    assert first.merged.clusters[0].weight == 278392
    assert first.words[0][0] == 0x00305837FFF7FFFF

    # positions of the exact sum, which the 14-bit weight field does not hold
    records = [(k, r) for k, result in enumerate(second.slices) for r in result.records]
    total = sum(r.weight for _, r in records)
    col = sum(r.weight * (256 * (k % 4) + r.col) for k, r in records) // total
    row = sum(r.weight * (256 * (k // 4) + r.row) for k, r in records) // total
    assert total == 225170 and (col, row) == (465, 260)
    fields = output_fields(second.words[0][0])
    assert (fields["weight"], fields["saturated"]) == (m.OUT_WEIGHT_LIMIT, 1)
    assert (fields["col"], fields["row"]) == (col, row)
    assert (fields["slice"], fields["label"]) == (0, 0)


def fold_runs(roots):
    runs = [[]]
    for label, root in enumerate(roots):
        if root != label:
            runs[-1].append(label)
        elif runs[-1]:
            runs.append([])
    return [run for run in runs if run]


def test_fold_roots_beyond_label_0():
    _, sector = case_sector("fold_roots")
    assert len(sector.events) == len(gen.FOLD_ROOTS) == 4
    before = {}
    longest = []
    shorter = []
    for event, design in zip(sector.events, gen.FOLD_ROOTS):
        clusters = {}
        for k, result in enumerate(event.slices):
            # every lit cell is a seed that opens its own label, in cell order
            seeds = [cell for cell in range(m.CELLS) if result.classes[cell] == m.SEED]
            assert result.labels_used == len(seeds) and result.flags == 0
            assert not result.boundary and not result.dropped
            roots = [result.cell_root[cell] for cell in seeds]
            assert roots == design.get(k, [])
            folded = [label for label, root in enumerate(roots) if root != label]
            assert folded or k not in design
            targets = [roots[label] for label in folded]
            assert 0 not in targets and len(set(targets)) == len(targets)
            assert roots.count(0) == (1 if roots else 0)
            assert [record.label for record in result.records] == sorted(set(roots))

            # a root left from the slice's previous event would be wrong for every label
            for label in folded:
                assert before.get((k, label)) != roots[label]
            before = {key: root for key, root in before.items() if key[0] != k}
            before.update(((k, label), roots[label]) for label in folded)

            for run in fold_runs(roots):
                if len(run) >= 12:
                    longest.append((event.tag, k, [roots[label] for label in run]))
                else:
                    shorter.append(len(run))
            for record in result.records:
                clusters[(k, record.label)] = (m.to_signed(record.energy, 18), record.weight,
                                               256 * (k % 4) + record.col,
                                               256 * (k // 4) + record.row)

        # every record is a cluster of its own and is sent unchanged
        energies = [fields[0] for fields in clusters.values()]
        assert len(set(energies)) == len(energies)
        words = [data for data, last in event.words if not last]
        assert len(words) == len(clusters) <= m.OUTPUT_CLUSTERS
        for word in words:
            fields = output_fields(word)
            assert (fields["energy"], fields["weight"], fields["col"], fields["row"]) == \
                clusters.pop((fields["slice"], fields["label"]))
            assert fields["saturated"] == 0
        assert not clusters
        status, last = event.words[-1]
        assert last == 1
        assert status == event.tag | len(words) << 4 | len(words) << 9

    # two runs of 12 folds in a row, each root once and out of order
    assert [(tag, k) for tag, k, _ in longest] == [(0, 1), (1, 6)]
    for _, _, targets in longest:
        assert len(targets) == len(set(targets)) == 12
        assert targets != sorted(targets)
    assert min(shorter) == 1 and max(shorter) < 12
