"""Synthetic sector events and tables for the model tests and the cases."""

import math

import cfe_model as m

SECTOR_CELLS = m.SECTOR_ROWS * m.SECTOR_COLS


def noise_recips(rng, mean_noise=100.0, spread=0.18):
    """Reciprocal noise per sector cell (Q3.12), noise around mean_noise.
    Every slice gets the same pattern, so the tables load mostly by broadcast."""
    pattern = []
    for _ in range(m.CELLS):
        noise = max(40.0, rng.gauss(mean_noise, spread * mean_noise))
        pattern.append(min(0x7FFF, round(4096 / noise)))
    return sector_values([pattern] * m.SLICES)


def slice_values(sector_values, k):
    values = []
    for cell in range(m.CELLS):
        values.append(sector_values[m.sector_index(k, cell)])
    return values


def sector_values(slice_lists):
    values = [0] * SECTOR_CELLS
    for k in range(m.SLICES):
        for cell in range(m.CELLS):
            values[m.sector_index(k, cell)] = slice_lists[k][cell]
    return values


def table_writes(recips, neighbors=None):
    """The neighbor table broadcast, then noise words, each broadcast with the
    value that most slices share and then written to the slices that differ."""
    per_slice = [m.pack_noise_words(slice_values(recips, k), m.edge_flags(k))
                 for k in range(m.SLICES)]
    common = []
    for address in range(m.WORDS):
        words = [per_slice[k][address] for k in range(m.SLICES)]
        common.append(max(words, key=words.count))
    writes = []
    if neighbors is not None:
        for cell, entries in enumerate(neighbors):
            writes.append((8, 0x400 | cell, m.pack_neighbor_word(entries)))
    writes.extend((8, address, word) for address, word in enumerate(common))
    for address in range(m.WORDS):
        for k in range(m.SLICES):
            if per_slice[k][address] != common[address]:
                writes.append((k, address, per_slice[k][address]))
    return writes


def hex_distance(a, b):
    def cube(position):
        row, col = position
        x = col - (row - (row & 1)) // 2
        return x, row, -x - row
    ax, ay, az = cube(a)
    bx, by, bz = cube(b)
    return max(abs(ax - bx), abs(ay - by), abs(az - bz))


def clamp16(value):
    return max(-32768, min(32767, int(value)))


def add_shower(energies, rng, row, col, peak, radius=2, falloff=1.3):
    """Compact cluster around (row, col); cells already set are added to."""
    for r in range(row - radius, row + radius + 1):
        for c in range(col - radius - 1, col + radius + 2):
            if not (0 <= r < m.SECTOR_ROWS and 0 <= c < m.SECTOR_COLS):
                continue
            distance = hex_distance((row, col), (r, c))
            if distance > radius:
                continue
            value = peak * math.exp(-falloff * distance) + rng.gauss(0, 40)
            value = round(value) or 1
            index = m.SECTOR_COLS * r + c
            energies[index] = clamp16(energies[index] + value)


def realistic_event(rng, occupancy=0.10, showers_per_slice=(2, 4), noise_sigma=100):
    """Showers with seeds, some across slice edges, and isolated noise cells
    up to the given fraction of nonzero cells."""
    energies = [0] * SECTOR_CELLS
    for k in range(m.SLICES):
        for _ in range(rng.randint(*showers_per_slice)):
            base_row, base_col = m.sector_position(k, 0)
            if rng.random() < 0.3:
                # near a slice edge so that it crosses
                local_row = rng.choice([rng.randint(0, 31), rng.choice([0, 1, 30, 31])])
                local_col = rng.choice([0, 1, 30, 31])
                if rng.random() < 0.5:
                    local_row, local_col = local_col, local_row
            else:
                local_row, local_col = rng.randint(2, 29), rng.randint(2, 29)
            peak = rng.choice([rng.uniform(600, 3000), rng.uniform(3000, 12000)])
            add_shower(energies, rng, base_row + local_row, base_col + local_col,
                       peak, radius=rng.choice([1, 2, 2, 3]))
    target = int(occupancy * SECTOR_CELLS)
    filled = sum(1 for e in energies if e)
    while filled < target:
        index = rng.randrange(SECTOR_CELLS)
        if energies[index]:
            continue
        energies[index] = clamp16(round(rng.gauss(0, noise_sigma)) or 1)
        filled += 1
    return energies


def link_streams(events, first_tag=0):
    """Link word streams for sector events sent in step, tags counting up."""
    streams = [[] for _ in range(m.SLICES)]
    for n, energies in enumerate(events):
        tag = (first_tag + n) & 0xF
        for k in range(m.SLICES):
            words = m.pack_input_words(slice_values(energies, k))
            for w, word in enumerate(words):
                streams[k].append((word, int(w == m.WORDS - 1), tag))
    return streams
