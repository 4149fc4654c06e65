"""Reference model of the track-finding core, one crossing per call."""

from dataclasses import dataclass, field

SECTORS = 4
LAYERS = 8
CELLS = 32
EDGE_CELLS = 8
WINDOW = CELLS + 2 * EDGE_CELLS
ROAD_WIDTH = 16
ROADS = 8
DEPTH = 4
QUARTERS = 4
CANDIDATES = 4

SETS = 64
ROWS = 4
SRAMS = 8
SRAM_WORDS = 256
MASK_BASE = 0x1000

MIN_SEEDS = 16
MAX_SEEDS = 48

ID_DESIGN = 0x5443
ID_REVISION = 0x03
MIN_LAYERS_RESET = 8

ROAD_MASK = (1 << (LAYERS * ROAD_WIDTH)) - 1


# seed geometry

def seed_half_cell(seed, seeds=32):
    """Half-cell position h. Seed -1 is the west guard and seed `seeds` the east guard."""
    if seed >= seeds:
        return 2 * CELLS
    if seed < 0:
        return -(2 * CELLS) // seeds
    return (2 * CELLS * seed) // seeds


def road_start(seed, layer, seeds=32):
    return (seed_half_cell(seed, seeds) + layer % 2) >> 1


# track words

def encode_track(sector, seed, road, count, overflow):
    return (sector << 14) | (seed << 8) | (road << 5) | (count << 1) | int(overflow)


@dataclass(frozen=True)
class Track:
    sector: int
    seed: int
    road: int
    count: int
    overflow: bool

    @property
    def word(self):
        return encode_track(self.sector, self.seed, self.road, self.count, self.overflow)


def decode_track(word):
    return Track(
        sector=(word >> 14) & 0x3,
        seed=(word >> 8) & 0x3F,
        road=(word >> 5) & 0x7,
        count=(word >> 1) & 0xF,
        overflow=bool(word & 1),
    )


# registers

def id_value(seeds):
    return (ID_DESIGN << 16) | (ID_REVISION << 8) | seeds


@dataclass
class Control:
    """CONTROL as stored. RESYNC (bit 1) acts on the write and reads 0."""
    enable: bool = False
    active_set: int = 0
    min_layers: int = MIN_LAYERS_RESET
    sector_off: int = 0

    @classmethod
    def from_write(cls, value):
        return cls(bool(value & 1), (value >> 2) & 0x3F, (value >> 8) & 0xF, (value >> 12) & 0xF)

    @property
    def value(self):
        return int(self.enable) | (self.active_set << 2) | (self.min_layers << 8) | (self.sector_off << 12)


# hit and link layout

def hit_bit(sector, layer, cell):
    """Bit of hit_data in quarter layer // 2."""
    return 64 * sector + 32 * (layer % 2) + cell


def own_cells(quarters, valid, sector, layer):
    quarter = layer // 2
    if not valid[quarter]:
        return 0
    return (quarters[quarter] >> hit_bit(sector, layer, 0)) & 0xFFFFFFFF


def link_words(quarters, valid=(True,) * QUARTERS):
    """Words sent in phases 0..3 on west_tx_data and east_tx_data."""
    west = []
    east = []
    for quarter in range(QUARTERS):
        west_word = 0
        east_word = 0
        for half in range(2):
            layer = 2 * quarter + half
            west_word |= (own_cells(quarters, valid, 0, layer) & 0xFF) << (8 * half)
            east_word |= ((own_cells(quarters, valid, SECTORS - 1, layer) >> 24) & 0xFF) << (8 * half)
        west.append(west_word)
        east.append(east_word)
    return west, east


def build_windows(quarters, valid, west_rx, east_rx):
    """Per sector, eight 48-bit layer words with window cell w in bit w."""
    windows = []
    for sector in range(SECTORS):
        layers = []
        for layer in range(LAYERS):
            half = layer % 2
            link_shift = 8 * half
            if sector == 0:
                west = (west_rx[layer // 2] >> link_shift) & 0xFF
            else:
                west = (own_cells(quarters, valid, sector - 1, layer) >> 24) & 0xFF
            if sector == SECTORS - 1:
                east = (east_rx[layer // 2] >> link_shift) & 0xFF
            else:
                east = own_cells(quarters, valid, sector + 1, layer) & 0xFF
            own = own_cells(quarters, valid, sector, layer)
            layers.append(west | (own << EDGE_CELLS) | (east << (EDGE_CELLS + CELLS)))
        windows.append(layers)
    return windows


# mask memory

def mask_register_address(mask_set, row, sram):
    return MASK_BASE + (mask_set << 5) + (row << 3) + sram


def road_bit(layer, offset):
    return ROAD_WIDTH * layer + offset


class MaskMemory:
    """Eight SRAMs of 256 words, with row j of set s at SRAM address 4s + j."""

    def __init__(self, words=None):
        if words is None:
            words = [[0] * SRAM_WORDS for _ in range(SRAMS)]
        if len(words) != SRAMS or any(len(column) != SRAM_WORDS for column in words):
            raise ValueError("mask memory needs 8 x 256 words")
        self.words = [[value & 0xFFFFFFFF for value in column] for column in words]

    @classmethod
    def from_sets(cls, sets):
        """Sets as a mapping or list: set index -> eight 128-bit roads."""
        memory = cls()
        items = sets.items() if isinstance(sets, dict) else enumerate(sets)
        for mask_set, roads in items:
            memory.store_set(mask_set, roads)
        return memory

    @classmethod
    def coerce(cls, masks):
        if isinstance(masks, cls):
            return masks
        if isinstance(masks, dict):
            return cls.from_sets(masks)
        if len(masks) == SRAMS and all(len(column) == SRAM_WORDS for column in masks):
            return cls(masks)
        return cls.from_sets(masks)

    def row(self, mask_set, row):
        address = ROWS * mask_set + row
        value = 0
        for sram in range(SRAMS):
            value |= self.words[sram][address] << (32 * sram)
        return value

    def store_row(self, mask_set, row, value):
        address = ROWS * mask_set + row
        for sram in range(SRAMS):
            self.words[sram][address] = (value >> (32 * sram)) & 0xFFFFFFFF

    def roads(self, mask_set):
        roads = []
        for row in range(ROWS):
            value = self.row(mask_set, row)
            roads.append(value & ROAD_MASK)
            roads.append(value >> 128)
        return roads

    def store_set(self, mask_set, roads):
        if len(roads) != ROADS:
            raise ValueError("a mask set holds eight roads")
        for row in range(ROWS):
            low = roads[2 * row] & ROAD_MASK
            high = roads[2 * row + 1] & ROAD_MASK
            self.store_row(mask_set, row, low | (high << 128))

    def read_register(self, address):
        offset = address - MASK_BASE
        if not 0 <= offset < SETS * ROWS * SRAMS:
            raise ValueError("not a mask address")
        return self.words[offset & 0x7][ROWS * (offset >> 5) + ((offset >> 3) & 0x3)]

    def write_register(self, address, value):
        offset = address - MASK_BASE
        if not 0 <= offset < SETS * ROWS * SRAMS:
            raise ValueError("not a mask address")
        self.words[offset & 0x7][ROWS * (offset >> 5) + ((offset >> 3) & 0x3)] = value & 0xFFFFFFFF


def road_from_offsets(offsets_per_layer):
    """Road mask from one iterable of accepted offsets per layer."""
    value = 0
    for layer, offsets in enumerate(offsets_per_layer):
        for offset in offsets:
            value |= 1 << road_bit(layer, offset)
    return value


# sector evaluation

def layer_count(history, road, seed, seeds):
    count = 0
    for layer in range(LAYERS):
        start = road_start(seed, layer, seeds)
        lane = (road >> (ROAD_WIDTH * layer)) & 0xFFFF
        if start >= 0:
            cells = (history[layer] >> start) & 0xFFFF
        else:
            # west guard: offsets that fall west of window cell 0 are never hit
            cells = (history[layer] << -start) & 0xFFFF
        if cells & lane:
            count += 1
    return count


def best_road(history, roads, seed, seeds, min_layers):
    """(value, road) of one seed, with value 0 when no road passes."""
    best_count = 0
    best_index = 0
    for index, road in enumerate(roads):
        count = layer_count(history, road, seed, seeds)
        if count >= min_layers and count > best_count:
            best_count = count
            best_index = index
    return best_count, best_index


def peak_seeds(values):
    """Candidate seeds from the values of west guard, seeds 0..n-1 and east guard."""
    seeds = len(values) - 2
    candidates = []
    descending = False
    for seed in range(seeds):
        west = values[seed]
        own = values[seed + 1]
        east = values[seed + 2]
        descending = west > own or (west == own and descending)
        if own > 0 and own > east and not descending:
            candidates.append(seed)
    return candidates


@dataclass
class SectorResult:
    values: list
    roads: list
    peaks: list
    offered: list
    overflow: bool


@dataclass
class OutputCycle:
    trk_valid: int
    trk_data: int
    trk_start: int


@dataclass
class CrossingResult:
    cycles: list
    sectors: list = field(default_factory=list)
    sector_off: int = 0

    @property
    def tracks(self):
        found = []
        for cycle in self.cycles:
            for lane in range(SECTORS):
                if cycle.trk_valid >> lane & 1:
                    found.append(decode_track((cycle.trk_data >> (16 * lane)) & 0xFFFF))
        return found

    @property
    def overflow_count(self):
        """Sectors counted in OVERFLOWS, without those switched off for the crossing."""
        return sum(1 for index, sector in enumerate(self.sectors)
                   if sector.overflow and not self.sector_off >> index & 1)


class TrackModel:
    """Four sectors with their four-crossing history. Call crossing() once per token."""

    def __init__(self, seeds=32):
        if not MIN_SEEDS <= seeds <= MAX_SEEDS:
            raise ValueError("SEEDS must lie in 16..48")
        self.seeds = seeds
        self.history = [[[0] * LAYERS for _ in range(DEPTH)] for _ in range(SECTORS)]

    @property
    def id_value(self):
        return id_value(self.seeds)

    def hit_map(self, sector):
        """OR of the four stored windows, per layer."""
        layers = [0] * LAYERS
        for window in self.history[sector]:
            for layer in range(LAYERS):
                layers[layer] |= window[layer]
        return layers

    def evaluate_sector(self, sector, roads, min_layers):
        history = self.hit_map(sector)
        values = []
        road_indices = []
        for seed in range(-1, self.seeds + 1):
            value, road = best_road(history, roads, seed, self.seeds, min_layers)
            values.append(value)
            road_indices.append(road)
        peaks = peak_seeds(values)
        overflow = len(peaks) > CANDIDATES
        offered = []
        for seed in peaks[:CANDIDATES]:
            offered.append(Track(sector, seed, road_indices[seed + 1], values[seed + 1], overflow))
        return SectorResult(values, road_indices, peaks, offered, overflow)

    def crossing(self, quarters, valid=(True,) * QUARTERS, west_rx=(0,) * QUARTERS,
                 east_rx=(0,) * QUARTERS, masks=None, active_set=0, min_layers=8,
                 win_first=False, sector_off=0):
        """active_set, min_layers and sector_off are the CONTROL fields that the
        crossing took with its token, used for all four output cycles and for
        its count in OVERFLOWS."""
        if len(quarters) != QUARTERS or len(valid) != QUARTERS:
            raise ValueError("a crossing has four quarters")
        if not isinstance(sector_off, int):
            raise ValueError("SECTOR_OFF is one value for the whole crossing")
        if not 0 <= active_set < SETS or not 0 <= min_layers < 16 or not 0 <= sector_off < 16:
            raise ValueError("CONTROL field out of range")
        memory = MaskMemory() if masks is None else MaskMemory.coerce(masks)
        roads = memory.roads(active_set)

        # history load
        windows = build_windows(quarters, valid, west_rx, east_rx)
        for sector in range(SECTORS):
            if win_first:
                older = [[0] * LAYERS for _ in range(DEPTH - 1)]
            else:
                older = self.history[sector][:DEPTH - 1]
            self.history[sector] = [windows[sector]] + older

        sectors = [self.evaluate_sector(sector, roads, min_layers) for sector in range(SECTORS)]

        # merger, without the sectors switched off
        cycles = []
        for index in range(CANDIDATES):
            lane = 0
            data = 0
            for sector, result in enumerate(sectors):
                if sector_off >> sector & 1:
                    continue
                if index < len(result.offered):
                    data |= result.offered[index].word << (16 * lane)
                    lane += 1
            cycles.append(OutputCycle((1 << lane) - 1, data, int(index == 0)))
        return CrossingResult(cycles, sectors, sector_off)


# CONTROL against the tokens

def control_at_tokens(token_edges, writes, initial):
    """CONTROL value that each token takes: the value held just before its
    token edge. writes are (landing edge, value) pairs, and a write landing at
    a token edge is first taken by the next token."""
    taken = []
    for token in token_edges:
        value = initial
        for landing, written in sorted(writes, key=lambda write: write[0]):
            if landing < token:
                value = written
        taken.append(value)
    return taken


def first_crossing_with_write(token_edges, landing):
    """Index of the first crossing whose token edge comes after the landing
    edge, or None when no listed crossing takes the write."""
    for index, token in enumerate(token_edges):
        if token > landing:
            return index
    return None
