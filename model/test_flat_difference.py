import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_difference as fd  # noqa: E402
from test_model import put, sector_at, sector_blank, sector_event  # noqa: E402


def test_boundary_cell_of_dropped_provisional_cluster_is_counted():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 300)
    put(energies, 0, 11, 31, 100)
    put(energies, 1, 11, 0, 300)
    put(energies, 1, 11, 1, 1000)
    event = sector_event(energies, recips)
    assert fd.lost_cells(event, energies, recips) == ([sector_at(0, 11, 31)], [])
    figures = fd.Figures("directed")
    figures.add(event, energies, recips)
    assert figures.affected == [(1, 100, 1300)]


def test_no_loss_where_the_boundary_cell_joins():
    energies, recips = sector_blank(41)
    put(energies, 0, 10, 31, 100)
    put(energies, 0, 11, 31, 300)
    put(energies, 1, 11, 0, 1000)
    event = sector_event(energies, recips)
    assert fd.lost_cells(event, energies, recips) == ([], [])


def test_workload_case():
    figures = fd.workload()
    assert (figures.events, figures.flagged, figures.affected, figures.others) == (40, 0, [], 0)


# figures of the specification for the seed rule of record and that of release 1.0
@pytest.mark.parametrize("positive_seeds, affected, cells, energy, worst", [
    (True, 9, 10, 1039, 211),
    (False, 8, 9, 913, 211),
])
def test_sample_figures(positive_seeds, affected, cells, energy, worst):
    figures = fd.sample(positive_seeds=positive_seeds)
    assert (figures.events, figures.flagged, figures.others) == (979, 21, 0)
    assert len(figures.affected) == affected
    assert figures.lost_cells() == cells
    assert figures.lost_energy() == energy
    assert figures.worst()[1] == worst
