#!/usr/bin/env python3
"""Boundary cells that the boundary merge loses against a flat clustering of
the sector, with the seedless provisional clusters that the top drops."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfe_events as ev  # noqa: E402
import cfe_model as m  # noqa: E402
import gen_cases as gen  # noqa: E402

SAMPLE_SEED = 1101
SAMPLE_EVENTS = 1000


def sector_recips(sector):
    return ev.sector_values([tables.recips for tables in sector.tables])


def stream_events(streams):
    """Sector energies of every event of link streams framed to 256 words."""
    count = len(streams[0]) // m.WORDS
    events = []
    for n in range(count):
        per_slice = []
        for k in range(m.SLICES):
            words = [data for data, _, _ in streams[k][n * m.WORDS:(n + 1) * m.WORDS]]
            per_slice.append(m.unpack_input_words(words))
        events.append(ev.sector_values(per_slice))
    return events


def lost_cells(event, energies, recips, positive_seeds=True):
    """Cells of seeded flat clusters that no cluster of the design holds, split
    into boundary cells of a dropped provisional cluster and all others."""
    held = set()
    for cells in m.hierarchical_clusters(event).values():
        held |= cells
    dropped = []
    others = []
    for cells in m.flat_clusters(energies, recips, positive_seeds):
        for index in sorted(cells - held):
            k, local = m.locate(*divmod(index, m.SECTOR_COLS))
            result = event.slices[k]
            root = result.cell_root[local]
            provisional = {record.label: record.provisional for record in result.records}
            if (result.classes[local] == m.BOUNDARY and root >= 0 and provisional[root]
                    and (k, root) not in event.merged.node_cluster):
                dropped.append(index)
            else:
                others.append(index)
    return dropped, others


def clustered_energy(event):
    return sum(m.to_signed(cluster.energy, 20) for cluster in event.merged.clusters)


def flagged(event):
    """Queue, label and merge limits, which the flat clustering does not have."""
    status = event.words[-1][0]
    return bool((status >> 20) & 0xFF or (status >> 31) & 3)


class Figures:
    def __init__(self, name):
        self.name = name
        self.events = 0
        self.flagged = 0
        self.affected = []
        self.others = 0

    def add(self, event, energies, recips, positive_seeds=True):
        if flagged(event):
            self.flagged += 1
            return
        dropped, others = lost_cells(event, energies, recips, positive_seeds)
        self.events += 1
        self.others += len(others)
        if dropped:
            energy = sum(energies[index] for index in dropped)
            self.affected.append((len(dropped), energy, clustered_energy(event)))

    def lost_cells(self):
        return sum(cells for cells, _, _ in self.affected)

    def lost_energy(self):
        return sum(energy for _, energy, _ in self.affected)

    def worst(self):
        return max(self.affected, key=lambda item: abs(item[1]), default=(0, 0, 1))

    def lines(self):
        lines = ["%s: %d events without flags (%d flagged left out), %d with lost "
                 "boundary cells, %d cells lost" % (self.name, self.events, self.flagged,
                                                    len(self.affected), self.lost_cells())]
        if self.affected:
            cells, energy, total = self.worst()
            lines.append("  cells per affected event: mean %.2f, most %d"
                         % (self.lost_cells() / len(self.affected),
                            max(cells for cells, _, _ in self.affected)))
            lines.append("  energy lost per event: mean %.2f over all events, %.1f over "
                         "affected events, worst %d" % (
                             self.lost_energy() / self.events,
                             self.lost_energy() / len(self.affected), energy))
            shares = [100.0 * lost / clustered for _, lost, clustered in self.affected]
            lines.append("  share of the event's clustered energy: mean %.4f%% over "
                         "affected events, worst event %.4f%% (%d of %d)" % (
                             sum(shares) / len(shares), 100.0 * energy / total, energy, total))
        lines.append("  other cells of flat clusters missing: %d" % self.others)
        return lines


def measure(name, writes, events, positive_seeds=True):
    sector = m.Sector(positive_seeds)
    sector.write_tables(writes)
    sector.run(ev.link_streams(events))
    recips = sector_recips(sector)
    figures = Figures(name)
    for event, energies in zip(sector.events, events):
        figures.add(event, energies, recips, positive_seeds)
    return figures


def workload(positive_seeds=True):
    writes, streams = gen.workload()["phases"][0]
    return measure("case workload", writes, stream_events(streams), positive_seeds)


def sample(count=SAMPLE_EVENTS, seed=SAMPLE_SEED, positive_seeds=True):
    """Events from the workload's generator at 10% occupancy, on its tables."""
    writes, _ = gen.workload()["phases"][0]
    rng = random.Random(seed)
    events = [ev.realistic_event(rng) for _ in range(count)]
    return measure("sample of %d events (seed %d)" % (count, seed), writes, events,
                   positive_seeds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", type=int, default=SAMPLE_EVENTS)
    parser.add_argument("--seed", type=int, default=SAMPLE_SEED)
    parser.add_argument("--absolute-seeds", action="store_true",
                        help="seed rule of release 1.0, on the absolute energy")
    args = parser.parse_args()
    positive_seeds = not args.absolute_seeds
    for figures in (workload(positive_seeds),
                    sample(args.events, args.seed, positive_seeds)):
        print("\n".join(figures.lines()))


if __name__ == "__main__":
    main()
