"""Bit-exact reference model of Chevrotain-CFE."""

import functools
from collections import deque

SLICES = 8
CELLS = 1024
WORDS = 256
SIDE = 32
SECTOR_ROWS = 64
SECTOR_COLS = 128

SEED_DEPTH = 64
FRONTIER_DEPTH = 64
EDGE_DEPTH = 128
LABELS = 128
BOUNDARY_STORE = 32
GROUP_SLOTS = 16
OUTPUT_CLUSTERS = 16

EMPTY, BOUNDARY, GROWTH, SEED = 0, 1, 2, 3

SEED_THRESHOLD = 16384
GROWTH_THRESHOLD = 8192

WEIGHT_LIMIT = 2047
MOMENT_LIMIT = 65535
ENERGY_MASK = (1 << 18) - 1
OUT_ENERGY_MASK = (1 << 20) - 1
OUT_WEIGHT_LIMIT = (1 << 14) - 1
POSITION_LIMIT = 255

# slice flag bits, as in both slice status words
SEED_OVERFLOW = 1
FRONTIER_OVERFLOW = 2
LABEL_OVERFLOW = 4
EDGE_OVERFLOW = 8
FRAMING = 16


# geometry

def sector_position(slice_index, cell):
    row, col = divmod(cell, SIDE)
    return SIDE * (slice_index // 4) + row, SIDE * (slice_index % 4) + col


def sector_index(slice_index, cell):
    row, col = sector_position(slice_index, cell)
    return SECTOR_COLS * row + col


def locate(row, col):
    """Slice and cell of sector position (row, col)."""
    return (row // SIDE) * 4 + col // SIDE, (row % SIDE) * SIDE + col % SIDE


def hex_neighbors(row, col, rows, cols):
    if row % 2 == 0:
        offsets = ((-1, -1), (-1, 0), (0, -1), (0, 1), (1, -1), (1, 0))
    else:
        offsets = ((-1, 0), (-1, 1), (0, -1), (0, 1), (1, 0), (1, 1))
    result = []
    for dr, dc in offsets:
        r, c = row + dr, col + dc
        if 0 <= r < rows and 0 <= c < cols:
            result.append((r, c))
    return result


def sector_neighbors(row, col):
    return hex_neighbors(row, col, SECTOR_ROWS, SECTOR_COLS)


def standard_neighbors():
    table = []
    for cell in range(CELLS):
        row, col = divmod(cell, SIDE)
        table.append([r * SIDE + c for r, c in hex_neighbors(row, col, SIDE, SIDE)])
    return table


def edge_flags(slice_index):
    flags = []
    for cell in range(CELLS):
        row, col = sector_position(slice_index, cell)
        flags.append(int(any(locate(r, c)[0] != slice_index
                             for r, c in sector_neighbors(row, col))))
    return flags


def bank_of(cell):
    row, col = divmod(cell, SIDE)
    return (row + col) % 4


# data formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def energy_value(raw):
    return to_signed(raw, 16)


# positive_seeds=False gives the seed rule of release 1.0, on the absolute energy
def classify(energy, recip, positive_seeds=True):
    product = abs(energy) * recip
    if product > SEED_THRESHOLD and (energy > 0 or not positive_seeds):
        return SEED
    if product > GROWTH_THRESHOLD:
        return GROWTH
    if product > 0:
        return BOUNDARY
    return EMPTY


def pack_input_words(energies):
    words = []
    for w in range(WORDS):
        word = 0
        for j in range(4):
            word |= (energies[4 * w + j] & 0xFFFF) << (16 * j)
        words.append(word)
    return words


def unpack_input_words(words):
    energies = []
    for word in words:
        for j in range(4):
            energies.append(energy_value(word >> (16 * j)))
    return energies


def pack_noise_words(recips, edges):
    words = []
    for w in range(WORDS):
        word = 0
        for j in range(4):
            cell = 4 * w + j
            word |= ((recips[cell] & 0x7FFF) | (edges[cell] & 1) << 15) << (16 * j)
        words.append(word)
    return words


def pack_neighbor_word(entries):
    entries = list(entries)[:6]
    word = len(entries) << 60
    for n, cell in enumerate(entries):
        word |= (cell & 0x3FF) << (10 * n)
    return word


def unpack_neighbor_word(word):
    count = min(6, (word >> 60) & 7)
    return [(word >> (10 * n)) & 0x3FF for n in range(count)]


# accumulator word

class Accumulator:
    __slots__ = ("energy", "weight", "x", "y", "saturated")

    def __init__(self):
        self.energy = 0
        self.weight = 0
        self.x = 0
        self.y = 0
        self.saturated = 0

    def add_cell(self, energy, row, col):
        weight = 1 + (abs(energy) >> 6)
        self.energy = (self.energy + energy) & ENERGY_MASK
        total = self.weight + weight
        if total > WEIGHT_LIMIT:
            self.saturated = 1
        self.weight = min(WEIGHT_LIMIT, total)
        self.x = min(MOMENT_LIMIT, self.x + weight * col)
        self.y = min(MOMENT_LIMIT, self.y + weight * row)

    def fold(self, other):
        self.energy = (self.energy + other.energy) & ENERGY_MASK
        total = self.weight + other.weight
        if total > WEIGHT_LIMIT or other.saturated:
            self.saturated = 1
        self.weight = min(WEIGHT_LIMIT, total)
        self.x = min(MOMENT_LIMIT, self.x + other.x)
        self.y = min(MOMENT_LIMIT, self.y + other.y)

    def word(self):
        return (self.energy | self.weight << 18 | self.x << 29 | self.y << 45
                | self.saturated << 61)


def mean_position(moment, weight):
    # Beyond the exact range the quotient can reach 256, which does not fit
    # the 8-bit field, so it is clamped at 255.
    return min(POSITION_LIMIT, (8 * moment) // weight)


# slice

class SliceRecord:
    __slots__ = ("label", "energy", "weight", "saturated", "col", "row",
                 "provisional")

    def word(self):
        return (self.energy | self.weight << 18 | self.saturated << 29
                | self.col << 30 | self.row << 38 | self.label << 46
                | self.provisional << 53)


class BoundaryLabel:
    __slots__ = ("cell", "cls", "label", "provisional")

    def __init__(self, cell, cls, label, provisional):
        self.cell = cell
        self.cls = cls
        self.label = label
        self.provisional = provisional

    def word(self):
        return (self.cell | self.cls << 10 | self.label << 12
                | self.provisional << 19)


class SliceResult:
    """Everything one slice event produces, before packing into words."""

    def __init__(self):
        self.classes = []
        self.cell_root = []
        self.boundary = []
        self.records = []
        self.labels_used = 0
        self.flags = 0
        self.dropped = []

    def boundary_words(self):
        words = [label.word() for label in self.boundary]
        words.append(len(self.boundary) | self.flags << 8)
        return words

    def record_words(self):
        words = [record.word() for record in self.records]
        words.append(len(self.records) | self.labels_used << 8 | self.flags << 16)
        return words


def run_slice(energies, recips, edges, neighbors, framing=False, positive_seeds=True):
    classes = [classify(energies[i], recips[i], positive_seeds) for i in range(CELLS)]
    label = [-1] * CELLS
    flags = FRAMING if framing else 0

    # significance
    seed_queue = []
    edge_list = []
    for cell in range(CELLS):
        cls = classes[cell]
        if cls == SEED:
            if len(seed_queue) < SEED_DEPTH:
                seed_queue.append(cell)
            else:
                flags |= SEED_OVERFLOW
        if edges[cell] and cls >= BOUNDARY:
            if len(edge_list) < EDGE_DEPTH:
                edge_list.append(cell)
            else:
                flags |= EDGE_OVERFLOW

    parent = []
    provisional = []
    accumulators = []
    dropped = []

    def find(node):
        while parent[node] != node:
            node = parent[node]
        return node

    def merge(a, b):
        root_a, root_b = find(a), find(b)
        if root_a != root_b:
            parent[max(root_a, root_b)] = min(root_a, root_b)

    def claim(cell, owner):
        label[cell] = owner
        row, col = divmod(cell, SIDE)
        accumulators[owner].add_cell(energies[cell], row, col)

    def open_cluster(cell, is_provisional):
        nonlocal flags
        if len(parent) == LABELS:
            flags |= LABEL_OVERFLOW
            return
        owner = len(parent)
        parent.append(owner)
        provisional.append(int(is_provisional))
        accumulators.append(Accumulator())
        claim(cell, owner)
        if classes[cell] >= GROWTH:
            grow(cell)

    def grow(start):
        nonlocal flags
        frontier = deque([start])
        while frontier:
            cell = frontier.popleft()
            owner = label[cell]
            for other in neighbors[cell][:6]:
                cls = classes[other]
                if label[other] < 0 and cls >= BOUNDARY:
                    claim(other, owner)
                    if cls >= GROWTH:
                        # the popped entry is held until its pop ends
                        if len(frontier) + 1 >= FRONTIER_DEPTH:
                            flags |= FRONTIER_OVERFLOW
                            dropped.append(other)
                        else:
                            frontier.append(other)
                elif label[other] >= 0 and label[other] != owner and cls >= GROWTH:
                    merge(owner, label[other])

    # seeds, then provisional clusters at growth and at boundary edge cells
    for cell in seed_queue:
        if label[cell] < 0:
            open_cluster(cell, False)
    for cell in edge_list:
        if label[cell] < 0 and classes[cell] >= GROWTH:
            open_cluster(cell, True)
    for cell in edge_list:
        if label[cell] < 0 and classes[cell] == BOUNDARY:
            open_cluster(cell, True)

    # fold
    roots = [find(n) for n in range(len(parent))]
    folded = {}
    for node, root in enumerate(roots):
        if root not in folded:
            folded[root] = Accumulator()
        folded[root].fold(accumulators[node])

    result = SliceResult()
    result.classes = classes
    result.labels_used = len(parent)
    result.flags = flags
    result.dropped = dropped
    result.cell_root = [roots[n] if n >= 0 else -1 for n in label]
    for cell in edge_list:
        if label[cell] >= 0:
            root = roots[label[cell]]
            result.boundary.append(
                BoundaryLabel(cell, classes[cell], root, provisional[root]))
    for root in sorted(folded):
        acc = folded[root]
        record = SliceRecord()
        record.label = root
        # a saturated word's energy sum may have wrapped, so the record reads the largest energy
        record.energy = ENERGY_MASK >> 1 if acc.saturated else acc.energy
        record.weight = acc.weight
        record.saturated = acc.saturated
        record.col = mean_position(acc.x, acc.weight)
        record.row = mean_position(acc.y, acc.weight)
        record.provisional = provisional[root]
        result.records.append(record)
    return result


def slice_event(energies, recips, edges, neighbors, positive_seeds=True):
    """One slice event: (boundary words, record words), status word last."""
    result = run_slice([energy_value(e) for e in energies], recips, edges, neighbors,
                       positive_seeds=positive_seeds)
    return result.boundary_words(), result.record_words()


# boundary merge, combination and sorter

class Cluster:
    __slots__ = ("energy", "weight", "col", "row", "saturated", "key", "nodes")

    def word(self):
        return ((self.energy & OUT_ENERGY_MASK) | min(OUT_WEIGHT_LIMIT, self.weight) << 20
                | self.col << 34 | self.row << 44 | self.saturated << 53
                | self.key[0] << 54 | self.key[1] << 57)

    def order(self):
        return (-to_signed(self.energy, 20), self.key[0], self.key[1])


class MergeResult:
    def __init__(self):
        self.clusters = []
        self.node_cluster = {}
        self.boundary_overflow = False
        self.group_overflow = False


class _UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            item = self.parent[item]
        return item

    def union(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[max(root_a, root_b)] = min(root_a, root_b)


def boundary_merge(slice_results):
    merged = MergeResult()

    # stored labels, keyed by sector index
    stored = {}
    for k, result in enumerate(slice_results):
        if len(result.boundary) > BOUNDARY_STORE:
            merged.boundary_overflow = True
        for label in result.boundary[:BOUNDARY_STORE]:
            stored[sector_index(k, label.cell)] = (k, label)

    provisional = {}
    for k, result in enumerate(slice_results):
        for record in result.records:
            provisional[(k, record.label)] = record.provisional

    def touching(index, k):
        row, col = divmod(index, SECTOR_COLS)
        for r, c in sector_neighbors(row, col):
            other = stored.get(SECTOR_COLS * r + c)
            if other is not None and other[0] != k:
                yield SECTOR_COLS * r + c, other

    # join
    groups = _UnionFind()
    growth_nodes = set()
    for index, (k, label) in stored.items():
        node = (k, label.label)
        groups.find(node)
        if label.cls >= GROWTH:
            growth_nodes.add(node)
            for _, (j, other) in touching(index, k):
                if other.cls >= GROWTH:
                    groups.union(node, (j, other.label))
    for node in provisional:
        groups.find(node)

    seeded = set()
    for node, is_provisional in provisional.items():
        if not is_provisional:
            seeded.add(groups.find(node))

    # attach single-cell provisional nodes, using the groups of the join only
    attached = {}
    for index in sorted(stored):
        k, label = stored[index]
        node = (k, label.label)
        if label.cls != BOUNDARY or not label.provisional or node in growth_nodes:
            continue
        for other_index, (j, other) in touching(index, k):
            if other.cls < GROWTH:
                continue
            group = groups.find((j, other.label))
            if group in seeded and (node not in attached
                                    or other_index < attached[node][0]):
                attached[node] = (other_index, group)

    final_group = {}
    for node in provisional:
        if node in attached:
            final_group[node] = attached[node][1]
        else:
            final_group[node] = groups.find(node)
    members = {}
    for node, group in final_group.items():
        members.setdefault(group, []).append(node)

    # records in slice order, group slots in order of first record
    slots = {}
    parts = []
    for k, result in enumerate(slice_results):
        for record in result.records:
            node = (k, record.label)
            group = final_group[node]
            if len(members[group]) > 1:
                if group not in slots:
                    if len(slots) < GROUP_SLOTS:
                        slots[group] = []
                        parts.append((group, slots[group]))
                    else:
                        merged.group_overflow = True
                if group in slots:
                    slots[group].append((k, record))
                    continue
            if not record.provisional:
                parts.append((None, [(k, record)]))

    for group, records in parts:
        if group is not None and group not in seeded:
            continue
        cluster = Cluster()
        cluster.energy = 0
        cluster.weight = 0
        cluster.saturated = 0
        col_moment = 0
        row_moment = 0
        energy = 0
        for k, record in records:
            energy += to_signed(record.energy, 18)
            cluster.weight += record.weight
            cluster.saturated |= record.saturated
            col_moment += record.weight * (256 * (k % 4) + record.col)
            row_moment += record.weight * (256 * (k // 4) + record.row)
        # a saturated part leaves the energy unknown, and it reads as the largest; an exact sum
        # beyond the 20-bit field is clamped and marked saturated
        limit = (OUT_ENERGY_MASK + 1) // 2
        if cluster.saturated:
            energy = limit - 1
        elif energy >= limit or energy < -limit:
            cluster.saturated = 1
            energy = limit - 1 if energy > 0 else -limit
        cluster.energy = energy & OUT_ENERGY_MASK
        cluster.col = col_moment // cluster.weight
        cluster.row = row_moment // cluster.weight
        if group is None:
            cluster.nodes = [(records[0][0], records[0][1].label)]
        else:
            cluster.nodes = sorted(members[group])
        cluster.key = cluster.nodes[0]
        merged.clusters.append(cluster)
        for node in cluster.nodes:
            merged.node_cluster[node] = cluster.key
    return merged


def sort_clusters(clusters):
    return sorted(clusters, key=Cluster.order)[:OUTPUT_CLUSTERS]


def status_word(tag, sent, found, slice_flags, short, long, mismatch,
                boundary_overflow, group_overflow):
    return (tag | sent << 4 | found << 9 | slice_flags << 20 | int(short) << 28
            | int(long) << 29 | int(mismatch) << 30 | int(boundary_overflow) << 31
            | int(group_overflow) << 32)


class EventResult:
    """One processed event: slice results, merge result and output words."""

    def __init__(self, tag, slices, merged, words):
        self.tag = tag
        self.slices = slices
        self.merged = merged
        self.words = words


def process_event(tag, slice_results, short=False, long=False, mismatch=False):
    merged = boundary_merge(slice_results)
    chosen = sort_clusters(merged.clusters)
    slice_flags = 0
    for k, result in enumerate(slice_results):
        if result.flags:
            slice_flags |= 1 << k
    words = [(cluster.word(), 0) for cluster in chosen]
    words.append((status_word(tag, len(chosen), len(merged.clusters), slice_flags,
                              short, long, mismatch, merged.boundary_overflow,
                              merged.group_overflow), 1))
    return EventResult(tag, slice_results, merged, words)


# tables and ingress

class SliceTables:
    def __init__(self):
        self.recips = [0] * CELLS
        self.edges = [0] * CELLS
        self.neighbors = [[] for _ in range(CELLS)]

    def write(self, address, data):
        if address & 0x400:
            self.neighbors[address & 0x3FF] = unpack_neighbor_word(data)
        elif address & 0x300 == 0:
            for j in range(4):
                field = (data >> (16 * j)) & 0xFFFF
                self.recips[4 * address + j] = field & 0x7FFF
                self.edges[4 * address + j] = field >> 15


class FramedEvent:
    __slots__ = ("tag", "short", "long", "words")

    def __init__(self, tag, short, long, words):
        self.tag = tag
        self.short = short
        self.long = long
        self.words = words


class LinkFramer:
    def __init__(self):
        self.words = []
        self.tag = 0
        self.dropping = False

    def push(self, data, last, tag):
        """Take one link word; return the event it closes, if any."""
        if self.dropping:
            if last:
                self.dropping = False
            return None
        if not self.words:
            self.tag = tag & 0xF
        self.words.append(data)
        if last or len(self.words) == WORDS:
            short = len(self.words) < WORDS
            long = not last
            words = self.words + [0] * (WORDS - len(self.words))
            self.words = []
            self.dropping = long
            return FramedEvent(self.tag, short, long, words)
        return None


def older(a, b):
    return 1 <= (b - a) % 16 <= 7


def newest_tag(tags):
    for candidate in tags:
        if all(t == candidate or older(t, candidate) for t in tags):
            return candidate
    raise ValueError("event tags more than seven apart: %s" % (tags,))


class Sector:
    """The top level with its state kept across calls (tables, links, flags)."""

    def __init__(self, positive_seeds=True):
        self.positive_seeds = positive_seeds
        self.tables = [SliceTables() for _ in range(SLICES)]
        self.framers = [LinkFramer() for _ in range(SLICES)]
        self.pending = [deque() for _ in range(SLICES)]
        self.mismatch = False
        self.events = []

    def write_tables(self, writes):
        for select, address, data in writes:
            targets = range(SLICES) if select & 8 else [select]
            for k in targets:
                self.tables[k].write(address, data)

    def slice_run(self, k, framed):
        tables = self.tables[k]
        return run_slice(unpack_input_words(framed.words), tables.recips,
                         tables.edges, tables.neighbors, positive_seeds=self.positive_seeds)

    def run(self, link_streams):
        for k, stream in enumerate(link_streams):
            for data, last, tag in stream:
                framed = self.framers[k].push(data, last, tag)
                if framed is not None:
                    self.pending[k].append((framed, self.slice_run(k, framed)))
        out = []
        while all(self.pending):
            tags = [queue[0][0].tag for queue in self.pending]
            newest = newest_tag(tags)
            if any(t != newest for t in tags):
                for k, t in enumerate(tags):
                    if t != newest:
                        self.pending[k].popleft()
                self.mismatch = True
                continue
            heads = [queue.popleft() for queue in self.pending]
            event = process_event(newest, [result for _, result in heads],
                                  short=any(f.short for f, _ in heads),
                                  long=any(f.long for f, _ in heads),
                                  mismatch=self.mismatch)
            self.mismatch = False
            self.events.append(event)
            out.extend(event.words)
        return out


def sector_run(tables, link_streams, positive_seeds=True):
    """Table writes (select, address, data) and eight link streams of
    (data, last, tag) to the output stream of (data, last)."""
    sector = Sector(positive_seeds)
    sector.write_tables(tables)
    return sector.run(link_streams)


# flat clustering of the whole sector

@functools.lru_cache(maxsize=1)
def sector_adjacency():
    adjacency = []
    for index in range(SECTOR_ROWS * SECTOR_COLS):
        row, col = divmod(index, SECTOR_COLS)
        adjacency.append(tuple(SECTOR_COLS * r + c for r, c in sector_neighbors(row, col)))
    return tuple(adjacency)


def flat_clusters(energies, recips, positive_seeds=True):
    """Seeded clusters of the sector, as sets of sector indexes.

    energies and recips are indexed by sector index. There are no queue or
    label limits, and seeds are taken in sector index order.
    """
    size = SECTOR_ROWS * SECTOR_COLS
    classes = [classify(energies[i], recips[i], positive_seeds) for i in range(size)]
    label = [-1] * size
    parent = []

    def find(node):
        while parent[node] != node:
            node = parent[node]
        return node

    adjacency = sector_adjacency()

    for start in range(size):
        if classes[start] != SEED or label[start] >= 0:
            continue
        owner = len(parent)
        parent.append(owner)
        label[start] = owner
        frontier = deque([start])
        while frontier:
            cell = frontier.popleft()
            for other in adjacency[cell]:
                cls = classes[other]
                if label[other] < 0 and cls >= BOUNDARY:
                    label[other] = owner
                    if cls >= GROWTH:
                        frontier.append(other)
                elif label[other] >= 0 and label[other] != owner and cls >= GROWTH:
                    a, b = find(owner), find(label[other])
                    if a != b:
                        parent[max(a, b)] = min(a, b)

    clusters = {}
    for index in range(size):
        if label[index] >= 0:
            clusters.setdefault(find(label[index]), set()).add(index)
    return [frozenset(clusters[root]) for root in sorted(clusters)]


def hierarchical_clusters(event):
    """Cells of every cluster found by the slices and the boundary merge,
    before the top-16 cut, keyed by cluster key."""
    cells = {}
    for k, result in enumerate(event.slices):
        for cell, root in enumerate(result.cell_root):
            if root < 0:
                continue
            key = event.merged.node_cluster.get((k, root))
            if key is not None:
                cells.setdefault(key, set()).add(sector_index(k, cell))
    return cells
