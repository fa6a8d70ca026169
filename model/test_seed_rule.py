import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfe_events as ev  # noqa: E402
import cfe_model as m  # noqa: E402
import gen_cases as gen  # noqa: E402
from test_model import NEIGHBORS, cell, compare_with_flat, put, sector_at  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


SEED_CASES = ("seed_grown", "seed_negative", "seed_edge")


def slice_run(energies, recips=None, edges=None, positive_seeds=True):
    recips = recips or [41] * m.CELLS
    edges = edges or [0] * m.CELLS
    return m.run_slice(energies, recips, edges, NEIGHBORS, positive_seeds=positive_seeds)


def sector_event(energies, recips, positive_seeds=True):
    results = [m.run_slice(ev.slice_values(energies, k), ev.slice_values(recips, k),
                           m.edge_flags(k), NEIGHBORS, positive_seeds=positive_seeds)
               for k in range(m.SLICES)]
    return m.process_event(0, results)


def sector_blank():
    size = m.SECTOR_ROWS * m.SECTOR_COLS
    return [0] * size, [41] * size


# classification

@pytest.mark.parametrize("energy, absolute, positive", [
    (1000, m.SEED, m.SEED),
    (400, m.SEED, m.SEED),
    (-400, m.SEED, m.GROWTH),
    (-1000, m.SEED, m.GROWTH),
    (-32768, m.SEED, m.GROWTH),
    (-300, m.GROWTH, m.GROWTH),
    (-100, m.BOUNDARY, m.BOUNDARY),
    (0, m.EMPTY, m.EMPTY),
])
def test_classify_seed_rule(energy, absolute, positive):
    assert m.classify(energy, 41) == positive
    assert m.classify(energy, 41, positive_seeds=False) == absolute


# slice

def test_negative_cell_is_grown_not_seeded():
    # (12,8) negative, its seed (13,8) after the isolated seed (12,20)
    energies = [0] * m.CELLS
    energies[cell(12, 8)] = -1000
    energies[cell(13, 8)] = 1000
    energies[cell(11, 8)] = 300
    energies[cell(12, 20)] = 1000
    absolute = slice_run(energies, positive_seeds=False)
    result = slice_run(energies)
    assert absolute.cell_root[cell(12, 8)] == 0 and absolute.cell_root[cell(12, 20)] == 1
    assert result.cell_root[cell(12, 20)] == 0
    assert result.cell_root[cell(12, 8)] == result.cell_root[cell(13, 8)] == 1
    assert result.cell_root[cell(11, 8)] == 1
    assert result.classes[cell(12, 8)] == m.GROWTH
    assert [r.energy for r in result.records] == [1000, 300]
    assert [r.provisional for r in result.records] == [0, 0]


def test_negative_cells_push_no_seed():
    energies = [0] * m.CELLS
    spots = [(r, c) for r in range(2, 30, 2) for c in range(2, 30, 2)][:70]
    for n, (r, c) in enumerate(spots):
        energies[cell(r, c)] = -1000 if n % 7 == 3 else 1000
    absolute = slice_run(energies, positive_seeds=False)
    result = slice_run(energies)
    assert absolute.flags == m.SEED_OVERFLOW and absolute.labels_used == 64
    assert result.flags == 0 and result.labels_used == 60
    assert all(record.energy == 1000 for record in result.records)


def test_negative_growth_cell_takes_part_in_a_merge():
    # seed 0 claims the negative cell 3; seed 5 meets it owned and merges
    energies = [0] * m.CELLS
    energies[0] = 1000
    energies[3] = -1000
    energies[5] = 1000
    table = [[] for _ in range(m.CELLS)]
    table[0] = [3]
    table[5] = [3]
    result = m.run_slice(energies, [41] * m.CELLS, [0] * m.CELLS, table)
    assert result.classes[3] == m.GROWTH
    assert result.labels_used == 2
    assert [(r.label, r.energy) for r in result.records] == [(0, 1000)]


def test_negative_edge_cell_opens_provisional_cluster():
    energies = [0] * m.CELLS
    energies[cell(10, 31)] = -1000
    energies[cell(11, 31)] = 100
    result = slice_run(energies, edges=m.edge_flags(0))
    assert [(b.cell, b.cls, b.provisional) for b in result.boundary] == [
        (cell(10, 31), m.GROWTH, 1), (cell(11, 31), m.BOUNDARY, 1)]
    assert result.records[0].provisional == 1


# boundary merge

def test_negative_only_event_has_no_cluster():
    energies, recips = sector_blank()
    put(energies, 0, 10, 10, -1000)
    put(energies, 0, 10, 11, 300)
    put(energies, 0, 11, 10, -100)
    put(energies, 2, 5, 31, -1000)
    put(energies, 3, 5, 0, -1000)
    assert len(sector_event(energies, recips, positive_seeds=False).merged.clusters) == 2
    event = sector_event(energies, recips)
    assert event.merged.clusters == []
    assert event.words == [(0, 1)]


def test_negative_edge_cell_alone_is_dropped():
    energies, recips = sector_blank()
    put(energies, 0, 10, 31, -1000)
    put(energies, 0, 10, 30, 100)
    assert sector_event(energies, recips).merged.clusters == []


def test_negative_edge_cell_joins_seeded_group():
    energies, recips = sector_blank()
    put(energies, 0, 10, 31, -1000)
    put(energies, 0, 11, 5, 1000)
    put(energies, 1, 10, 0, 300)
    put(energies, 1, 10, 1, 1000)
    event = sector_event(energies, recips)
    by_key = {c.key: c for c in event.merged.clusters}
    assert sorted(by_key) == [(0, 0), (0, 1)]
    assert by_key[(0, 1)].nodes == [(0, 1), (1, 0)]
    assert by_key[(0, 1)].energy == 300


def test_negative_edge_cell_drops_its_boundary_cell():
    energies, recips = sector_blank()
    put(energies, 0, 10, 31, -1000)
    put(energies, 0, 11, 31, 100)
    put(energies, 1, 11, 0, 300)
    put(energies, 1, 11, 1, 1000)
    event = sector_event(energies, recips)
    assert [c.energy for c in event.merged.clusters] == [1300]
    flat = m.flat_clusters(energies, recips)
    assert flat == [frozenset({sector_at(0, 11, 31), sector_at(1, 11, 0), sector_at(1, 11, 1)})]


def test_attach_through_negative_growth_cell():
    energies, recips = sector_blank()
    put(energies, 0, 10, 31, -1000)
    put(energies, 0, 11, 30, 1000)
    put(energies, 0, 11, 5, 1000)
    put(energies, 1, 10, 0, 100)
    event = sector_event(energies, recips)
    by_key = {c.key: c for c in event.merged.clusters}
    assert by_key[(0, 1)].nodes == [(0, 1), (1, 0)]
    assert by_key[(0, 1)].energy == 100


def test_negative_cells_across_edge_without_seed_are_dropped():
    energies, recips = sector_blank()
    put(energies, 1, 31, 10, -1000)
    put(energies, 5, 0, 10, -1000)
    event = sector_event(energies, recips)
    assert event.merged.clusters == []
    assert len(sector_event(energies, recips, positive_seeds=False).merged.clusters) == 1


def negative_events(seed, count):
    rng = random.Random(seed)
    recips = ev.noise_recips(rng)
    events = []
    for _ in range(count):
        energies = ev.realistic_event(rng)
        filled = [index for index, energy in enumerate(energies) if energy]
        for index in rng.sample(filled, 60):
            energies[index] = -rng.randint(5, 12) * 4096 // max(1, recips[index])
        events.append(energies)
    return recips, events


def flat_problems(recips, events, sector_rule, flat_rule):
    sector = m.Sector(positive_seeds=sector_rule)
    sector.write_tables(ev.table_writes(recips, NEIGHBORS))
    sector.run(ev.link_streams(events))
    compared = 0
    problems = []
    for event, energies in zip(sector.events, events):
        status = event.words[-1][0]
        if (status >> 20) & 0xFF or (status >> 31) & 3:
            continue
        compared += 1
        found, _ = compare_with_flat(event, energies, recips, positive_seeds=flat_rule)
        problems.extend("event %d: %s" % (event.tag, p) for p in found)
    return compared, problems


@pytest.mark.parametrize("positive_seeds", [True, False])
def test_hierarchy_matches_flat_clustering_with_negative_cells(positive_seeds):
    recips, events = negative_events(2025, 60)
    compared, problems = flat_problems(recips, events, positive_seeds, positive_seeds)
    assert compared >= 40, compared
    assert not problems, problems


def test_flat_comparison_sees_the_other_rule():
    # a sector of one rule against a flat clustering of the other must differ
    recips, events = negative_events(2025, 10)
    _, problems = flat_problems(recips, events, False, True)
    assert problems


# cases of the seed rule

def rule_sectors(name):
    spec = gen.CASES[name]()
    sectors = []
    for rule in (False, True):
        sector = m.Sector(positive_seeds=rule)
        for writes, streams in spec["phases"]:
            sector.write_tables(writes)
            sector.run(streams)
        sectors.append(sector)
    return sectors


def found(event):
    return (event.words[-1][0] >> 9) & 0x7FF


@pytest.mark.parametrize("name", SEED_CASES)
def test_seed_case_differs_from_absolute_rule_in_every_event(name):
    absolute, positive = rule_sectors(name)
    assert len(absolute.events) == len(positive.events)
    for before, after in zip(absolute.events, positive.events):
        assert before.words != after.words, (name, after.tag)


def test_seed_cases_do_what_they_say():
    _, grown = rule_sectors("seed_grown")
    assert [found(e) for e in grown.events] == [2, 2, 60]
    assert all(result.flags == 0 for result in grown.events[2].slices)
    assert grown.events[0].slices[2].cell_root[cell(12, 8)] == 1
    _, negative = rule_sectors("seed_negative")
    assert [e.words for e in negative.events] == [[(0, 1)], [(1, 1)]]
    _, edge = rule_sectors("seed_edge")
    assert [found(e) for e in edge.events] == [0, 2, 1, 2, 0]
    assert sorted(edge.events[3].merged.node_cluster.items())[1:] == [((0, 1), (0, 1)),
                                                                      ((1, 0), (0, 1))]

