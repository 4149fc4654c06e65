"""Directed cases for the reference model."""

import pytest

from track_model import (
    LAYERS,
    Control,
    MaskMemory,
    TrackModel,
    control_at_tokens,
    decode_track,
    encode_track,
    first_crossing_with_write,
    hit_bit,
    id_value,
    link_words,
    mask_register_address,
    road_from_offsets,
    road_start,
)


def quarters_with_hits(hits):
    """Quarters from (sector, layer, cell) triples."""
    quarters = [0, 0, 0, 0]
    for sector, layer, cell in hits:
        quarters[layer // 2] |= 1 << hit_bit(sector, layer, cell)
    return quarters


def straight_track(sector, cell, layers=range(LAYERS)):
    return [(sector, layer, cell) for layer in layers]


def single_road(road, mask_set=0):
    return MaskMemory.from_sets({mask_set: [road] + [0] * 7})


# road of the stepped-slope case: layers 0..6 take offsets 5..7, layer 7 only offset 7
STEPPED_ROAD = road_from_offsets([range(5, 8)] * 7 + [[7]])


def test_stepped_slope_gives_one_word():
    model = TrackModel(seeds=32)
    quarters = quarters_with_hits(straight_track(1, 12))
    result = model.crossing(quarters, masks=single_road(STEPPED_ROAD), min_layers=6, win_first=True)

    assert result.sectors[1].values[1 + 12:1 + 17] == [0, 8, 7, 7, 0]
    assert [(track.sector, track.seed, track.count) for track in result.tracks] == [(1, 13, 8)]


def test_boundary_track_between_sectors_1_and_2_gives_one_word():
    # straight track through cell 31 of sector 1, accepted at offsets 7 and 8
    model = TrackModel(seeds=32)
    road = road_from_offsets([[7, 8]] * LAYERS)
    quarters = quarters_with_hits(straight_track(1, 31))
    result = model.crossing(quarters, masks=single_road(road), win_first=True)
    assert [(track.sector, track.seed, track.count) for track in result.tracks] == [(2, 0, 8)]

    # stepped slope whose peak is sector 1's last seed
    model = TrackModel(seeds=32)
    quarters = quarters_with_hits(straight_track(1, 30))
    result = model.crossing(quarters, masks=single_road(STEPPED_ROAD), min_layers=6, win_first=True)
    assert result.sectors[2].values[:3] == [8, 7, 7]
    assert [(track.sector, track.seed, track.count) for track in result.tracks] == [(1, 31, 8)]


def test_chip_edge_track_over_links_gives_one_word():
    road = road_from_offsets([[7, 8]] * LAYERS)
    masks = single_road(road)
    west_chip = TrackModel(seeds=32)
    east_chip = TrackModel(seeds=32)
    west_quarters = quarters_with_hits(straight_track(3, 31))
    east_quarters = [0, 0, 0, 0]
    west_to_east = link_words(west_quarters)[1]
    east_to_west = link_words(east_quarters)[0]

    west_result = west_chip.crossing(west_quarters, east_rx=east_to_west, masks=masks, win_first=True)
    east_result = east_chip.crossing(east_quarters, west_rx=west_to_east, masks=masks, win_first=True)

    assert west_result.tracks == []
    assert [(track.sector, track.seed) for track in east_result.tracks] == [(0, 0)]

    # even layers only, so a swapped layer pair in the link word loses the track
    even = range(0, LAYERS, 2)
    road = road_from_offsets([[7, 8] if layer % 2 == 0 else [] for layer in range(LAYERS)])
    masks = single_road(road)
    west_chip = TrackModel(seeds=32)
    east_chip = TrackModel(seeds=32)
    west_quarters = quarters_with_hits(straight_track(3, 31, layers=even))
    west_to_east = link_words(west_quarters)[1]
    west_result = west_chip.crossing(west_quarters, east_rx=east_to_west, masks=masks, min_layers=4,
                                     win_first=True)
    east_result = east_chip.crossing(east_quarters, west_rx=west_to_east, masks=masks, min_layers=4,
                                     win_first=True)
    assert west_result.tracks == []
    assert [(track.sector, track.seed, track.count) for track in east_result.tracks] == [(0, 0, 4)]


def test_plateau_gives_one_word_at_east_end():
    model = TrackModel(seeds=32)
    road = road_from_offsets([[6, 7, 8]] * LAYERS)
    quarters = quarters_with_hits(straight_track(2, 15))
    result = model.crossing(quarters, masks=single_road(road), win_first=True)

    assert result.sectors[2].values[1 + 14:1 + 19] == [0, 8, 8, 8, 0]
    assert [(track.sector, track.seed) for track in result.tracks] == [(2, 17)]


def test_residual_duplicate_at_west_guard():
    # peak at sector 1 seed 30 with equal counts running on into sector 2
    model = TrackModel(seeds=32)
    quarters = quarters_with_hits(straight_track(1, 29))
    result = model.crossing(quarters, masks=single_road(STEPPED_ROAD), min_layers=6, win_first=True)

    assert result.sectors[2].values[:3] == [7, 7, 0]
    words = [(track.sector, track.seed, track.count) for track in result.tracks]
    assert words == [(1, 30, 8), (2, 0, 7)]


def test_more_than_four_candidates_set_overflow():
    road = road_from_offsets([[8]] * LAYERS)
    cells = [2, 8, 14, 20, 26]
    hits = [hit for cell in cells for hit in straight_track(0, cell)] + straight_track(2, 10)

    model = TrackModel(seeds=32)
    result = model.crossing(quarters_with_hits(hits), masks=single_road(road), win_first=True)
    assert result.sectors[0].peaks == cells
    assert result.overflow_count == 1
    assert [cycle.trk_valid for cycle in result.cycles] == [0b11, 0b1, 0b1, 0b1]
    assert [cycle.trk_start for cycle in result.cycles] == [1, 0, 0, 0]
    lane0 = [decode_track(cycle.trk_data & 0xFFFF) for cycle in result.cycles]
    assert [(track.sector, track.seed, track.overflow) for track in lane0] == [
        (0, 2, True), (0, 8, True), (0, 14, True), (0, 20, True)]
    lane1 = decode_track(result.cycles[0].trk_data >> 16)
    assert (lane1.sector, lane1.seed, lane1.overflow) == (2, 10, False)

    # four candidates exactly: no overflow
    hits = [hit for cell in cells[:4] for hit in straight_track(0, cell)]
    model = TrackModel(seeds=32)
    result = model.crossing(quarters_with_hits(hits), masks=single_road(road), win_first=True)
    assert result.overflow_count == 0
    assert [track.overflow for track in result.tracks] == [False] * 4


def test_win_first_clears_old_hits():
    road = road_from_offsets([[8]] * LAYERS)
    masks = single_road(road)
    first = quarters_with_hits(straight_track(1, 16, layers=range(4)))
    second = quarters_with_hits(straight_track(1, 16, layers=range(4, 8)))

    carried = TrackModel(seeds=32)
    carried.crossing(first, masks=masks, win_first=True)
    assert [track.count for track in carried.crossing(second, masks=masks).tracks] == [8]

    cleared = TrackModel(seeds=32)
    cleared.crossing(first, masks=masks, win_first=True)
    assert cleared.crossing(second, masks=masks, win_first=True).tracks == []
    assert cleared.hit_map(1)[0] == 0


def test_history_spans_four_crossings():
    road = road_from_offsets([[8]] * LAYERS)
    masks = single_road(road)
    model = TrackModel(seeds=32)
    model.crossing(quarters_with_hits(straight_track(1, 16, layers=range(4))), masks=masks, win_first=True)
    model.crossing([0, 0, 0, 0], masks=masks)
    model.crossing([0, 0, 0, 0], masks=masks)
    late = quarters_with_hits(straight_track(1, 16, layers=range(4, 8)))
    assert [track.count for track in model.crossing(late, masks=masks).tracks] == [8]
    assert model.crossing(late, masks=masks).tracks == []


def test_track_word_encoding():
    assert encode_track(2, 17, 5, 7, False) == 0x91AE

    # road 5 of set 3 counts 7 layers at seed 17 of sector 2, road 4 only 6
    roads = [0] * 8
    roads[4] = road_from_offsets([[8]] * 6)
    roads[5] = road_from_offsets([[8]] * 7)
    masks = MaskMemory.from_sets({3: roads})
    model = TrackModel(seeds=32)
    quarters = quarters_with_hits(straight_track(2, 17))
    result = model.crossing(quarters, masks=masks, active_set=3, min_layers=6, win_first=True)

    assert result.cycles[0].trk_valid == 0b1
    assert result.cycles[0].trk_data == 0x91AE
    assert result.cycles[0].trk_start == 1
    assert decode_track(0x91AE).road == 5


def test_mask_register_layout():
    # set 3, row 2, road 5, layer 2, offset 5: row bit 165, SRAM 5 at address 14, word bit 5
    roads = [0] * 8
    roads[5] = 1 << (16 * 2 + 5)
    masks = MaskMemory.from_sets({3: roads})
    address = mask_register_address(3, 2, 5)
    assert address == 0x1075
    assert masks.words[5][4 * 3 + 2] == 0x20
    assert masks.read_register(address) == 0x20

    masks.write_register(address, 0)
    masks.write_register(mask_register_address(3, 2, 0), 1)
    assert masks.roads(3)[4] == 1
    assert masks.roads(3)[5] == 0


def test_road_selection():
    # roads 2 and 6 both count 7 at seed 16 of sector 0, road 3 counts 6
    roads = [0] * 8
    roads[2] = road_from_offsets([[8]] * 7)
    roads[3] = road_from_offsets([[8]] * 6)
    roads[6] = road_from_offsets([[8]] * 7)
    quarters = quarters_with_hits(straight_track(0, 16))

    result = TrackModel(seeds=32).crossing(quarters, masks={0: roads}, min_layers=7, win_first=True)
    assert [(track.seed, track.road, track.count) for track in result.tracks] == [(16, 2, 7)]

    result = TrackModel(seeds=32).crossing(quarters, masks={0: roads}, min_layers=8, win_first=True)
    assert result.tracks == []


@pytest.mark.parametrize("seeds", [16, 24, 32, 40, 48])
def test_guards_match_neighbour_seeds(seeds):
    for layer in range(LAYERS):
        assert road_start(seeds, layer, seeds) == 32 + road_start(0, layer, seeds)
        assert road_start(-1, layer, seeds) == road_start(seeds - 1, layer, seeds) - 32


# sector switch-off

STRAIGHT_ROAD = road_from_offsets([[7, 8]] * LAYERS)

# one, five, two and six tracks in sectors 0 to 3, so sectors 1 and 3 overflow
MIXED_CELLS = [[16], [2, 8, 14, 20, 26], [6, 22], [2, 7, 12, 17, 22, 27]]


def mixed_crossing(sector_off, seeds=40):
    hits = [hit for sector, cells in enumerate(MIXED_CELLS) for cell in cells
            for hit in straight_track(sector, cell)]
    model = TrackModel(seeds=seeds)
    return model.crossing(quarters_with_hits(hits), masks=single_road(STRAIGHT_ROAD), win_first=True,
                          sector_off=sector_off)


def lanes(cycle):
    return [decode_track(cycle.trk_data >> (16 * lane) & 0xFFFF)
            for lane in range(4) if cycle.trk_valid >> lane & 1]


def test_sector_off_example():
    result = mixed_crossing(0b0010)
    assert [cycle.trk_valid for cycle in result.cycles] == [0b0111, 0b0011, 0b0001, 0b0001]
    assert [[track.sector for track in lanes(cycle)] for cycle in result.cycles] == [[0, 2, 3], [2, 3], [3], [3]]
    assert [cycle.trk_start for cycle in result.cycles] == [1, 0, 0, 0]
    assert result.overflow_count == 1

    result = mixed_crossing(0b1111)
    assert [cycle.trk_valid for cycle in result.cycles] == [0, 0, 0, 0]
    assert [cycle.trk_data for cycle in result.cycles] == [0, 0, 0, 0]
    assert result.overflow_count == 0
    assert result.sectors[3].overflow


@pytest.mark.parametrize("sector_off", range(16))
def test_sector_off_drops_words_and_repacks(sector_off):
    everything = mixed_crossing(0)
    result = mixed_crossing(sector_off)
    for index, cycle in enumerate(result.cycles):
        kept = [track for track in lanes(everything.cycles[index]) if not sector_off >> track.sector & 1]
        assert lanes(cycle) == kept
        assert cycle.trk_valid == (1 << len(kept)) - 1
        assert cycle.trk_data >> (16 * len(kept)) == 0
    counted = sum(1 for sector in (1, 3) if not sector_off >> sector & 1)
    assert result.overflow_count == counted
    assert [sector.offered for sector in result.sectors] == [sector.offered for sector in everything.sectors]


def test_sector_off_zero_leaves_the_crossing_unchanged():
    everything = mixed_crossing(0)
    assert [cycle.trk_valid for cycle in everything.cycles] == [0b1111, 0b0111, 0b0011, 0b0011]
    assert everything.overflow_count == 2
    default = TrackModel(seeds=40)
    hits = [hit for sector, cells in enumerate(MIXED_CELLS) for cell in cells for hit in straight_track(sector, cell)]
    result = default.crossing(quarters_with_hits(hits), masks=single_road(STRAIGHT_ROAD), win_first=True)
    assert result.cycles == everything.cycles


def test_silenced_sector_keeps_its_history():
    road = road_from_offsets([[8]] * LAYERS)
    masks = single_road(road)
    model = TrackModel(seeds=32)
    silenced = model.crossing(quarters_with_hits(straight_track(1, 16, layers=range(4))), masks=masks,
                              min_layers=4, win_first=True, sector_off=0b0010)
    assert silenced.tracks == []
    assert [track.sector for track in silenced.sectors[1].offered] == [1]
    late = quarters_with_hits(straight_track(1, 16, layers=range(4, 8)))
    assert [(track.sector, track.count) for track in model.crossing(late, masks=masks).tracks] == [(1, 8)]


def test_sector_off_range():
    with pytest.raises(ValueError):
        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=16)
    with pytest.raises(ValueError):
        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=-1)


def test_sector_off_is_one_value_per_crossing():
    with pytest.raises(ValueError):
        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=[0, 0, 0b1010, 0b1010])


# Landing-edge table of the interface: crossing c has its token at edge 8,
# the crossings before and after it follow every four edges
TOKENS = [0, 4, 8, 12, 16, 20, 24, 28]
CROSSING = 2
E0 = TOKENS[CROSSING]
LANDINGS = {
    -3: 0, -2: 0, -1: 0,
    0: 1, 1: 1, 2: 1, 3: 1,
    4: 2,
    12: 4, 13: 4, 14: 4, 15: 4,
}


@pytest.mark.parametrize("offset", sorted(LANDINGS))
def test_first_crossing_with_the_new_value(offset):
    first = first_crossing_with_write(TOKENS, E0 + offset)
    assert first - CROSSING == LANDINGS[offset]
    taken = control_at_tokens(TOKENS, [(E0 + offset, 0b1010)], 0)
    assert taken == [0] * first + [0b1010] * (len(TOKENS) - first)


@pytest.mark.parametrize("offset", sorted(LANDINGS))
def test_crossing_never_split(offset):
    # all four output cycles and OVERFLOWS of every crossing around the write
    # take one value, the old or the new one
    old = mixed_crossing(0b0000)
    new = mixed_crossing(0b1010)
    assert old.overflow_count == 2 and new.overflow_count == 0
    taken = control_at_tokens(TOKENS, [(E0 + offset, 0b1010)], 0b0000)
    for index, value in enumerate(taken):
        result = mixed_crossing(value)
        expected = new if index - CROSSING >= LANDINGS[offset] else old
        assert result.cycles == expected.cycles
        assert result.overflow_count == expected.overflow_count


def test_write_at_token_edge_is_taken_by_next_crossing():
    assert control_at_tokens([8], [(8, 0b0001)], 0) == [0]
    assert control_at_tokens([8], [(7, 0b0001)], 0) == [0b0001]
    assert control_at_tokens([8, 12], [(5, 0b0001), (9, 0b0011)], 0) == [0b0001, 0b0011]
    assert first_crossing_with_write([0, 4], 4) is None


def test_control_read_back():
    assert Control().value == 0x0000_0800
    assert Control.from_write(0xFFFF_FFFF).value == 0x0000_FFFD
    control = Control.from_write(0x0000_A5F7)
    assert (control.enable, control.active_set, control.min_layers, control.sector_off) == (True, 0x3D, 5, 0xA)
    assert control.value == 0x0000_A5F5


def test_id_reads_revision_3():
    assert id_value(40) == 0x5443_0328
    assert TrackModel(seeds=40).id_value == 0x5443_0328
    assert TrackModel(seeds=32).id_value == 0x5443_0320
