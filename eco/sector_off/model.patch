--- a/model/track_model.py
+++ b/model/track_model.py
@@ -22,6 +22,10 @@
 MIN_SEEDS = 16
 MAX_SEEDS = 48
 
+ID_DESIGN = 0x5443
+ID_REVISION = 0x02
+MIN_LAYERS_RESET = 8
+
 ROAD_MASK = (1 << (LAYERS * ROAD_WIDTH)) - 1
 
 
@@ -69,6 +73,29 @@
     )
 
 
+# registers
+
+def id_value(seeds):
+    return (ID_DESIGN << 16) | (ID_REVISION << 8) | seeds
+
+
+@dataclass
+class Control:
+    """CONTROL as stored. RESYNC (bit 1) acts on the write and reads 0."""
+    enable: bool = False
+    active_set: int = 0
+    min_layers: int = MIN_LAYERS_RESET
+    sector_off: int = 0
+
+    @classmethod
+    def from_write(cls, value):
+        return cls(bool(value & 1), (value >> 2) & 0x3F, (value >> 8) & 0xF, (value >> 12) & 0xF)
+
+    @property
+    def value(self):
+        return int(self.enable) | (self.active_set << 2) | (self.min_layers << 8) | (self.sector_off << 12)
+
+
 # hit and link layout
 
 def hit_bit(sector, layer, cell):
@@ -274,6 +301,7 @@
 class CrossingResult:
     cycles: list
     sectors: list = field(default_factory=list)
+    sector_off: int = 0
 
     @property
     def tracks(self):
@@ -286,7 +314,9 @@
 
     @property
     def overflow_count(self):
-        return sum(1 for sector in self.sectors if sector.overflow)
+        """Sectors counted in OVERFLOWS, from the words of output cycle 0."""
+        return sum(1 for index, sector in enumerate(self.sectors)
+                   if sector.overflow and not self.sector_off >> index & 1)
 
 
 class TrackModel:
@@ -298,6 +328,10 @@
         self.seeds = seeds
         self.history = [[[0] * LAYERS for _ in range(DEPTH)] for _ in range(SECTORS)]
 
+    @property
+    def id_value(self):
+        return id_value(self.seeds)
+
     def hit_map(self, sector):
         """OR of the four stored windows, per layer."""
         layers = [0] * LAYERS
@@ -323,10 +357,16 @@
 
     def crossing(self, quarters, valid=(True,) * QUARTERS, west_rx=(0,) * QUARTERS,
                  east_rx=(0,) * QUARTERS, masks=None, active_set=0, min_layers=8,
-                 win_first=False):
+                 win_first=False, sector_off=0):
+        """sector_off is SECTOR_OFF for the whole crossing, or a list of the
+        value that each output cycle takes when a write lands during the
+        output cycles. OVERFLOWS counts from output cycle 0."""
         if len(quarters) != QUARTERS or len(valid) != QUARTERS:
             raise ValueError("a crossing has four quarters")
-        if not 0 <= active_set < SETS or not 0 <= min_layers < 16:
+        cycle_off = [sector_off] * CANDIDATES if isinstance(sector_off, int) else list(sector_off)
+        if len(cycle_off) != CANDIDATES:
+            raise ValueError("SECTOR_OFF is one value or one per output cycle")
+        if not 0 <= active_set < SETS or not 0 <= min_layers < 16 or not all(0 <= off < 16 for off in cycle_off):
             raise ValueError("CONTROL field out of range")
         memory = MaskMemory() if masks is None else MaskMemory.coerce(masks)
         roads = memory.roads(active_set)
@@ -342,14 +382,16 @@
 
         sectors = [self.evaluate_sector(sector, roads, min_layers) for sector in range(SECTORS)]
 
-        # merger
+        # merger, without the sectors switched off
         cycles = []
         for index in range(CANDIDATES):
             lane = 0
             data = 0
-            for result in sectors:
+            for sector, result in enumerate(sectors):
+                if cycle_off[index] >> sector & 1:
+                    continue
                 if index < len(result.offered):
                     data |= result.offered[index].word << (16 * lane)
                     lane += 1
             cycles.append(OutputCycle((1 << lane) - 1, data, int(index == 0)))
-        return CrossingResult(cycles, sectors)
+        return CrossingResult(cycles, sectors, cycle_off[0])
--- a/model/test_track_model.py
+++ b/model/test_track_model.py
@@ -4,11 +4,13 @@
 
 from track_model import (
     LAYERS,
+    Control,
     MaskMemory,
     TrackModel,
     decode_track,
     encode_track,
     hit_bit,
+    id_value,
     link_words,
     mask_register_address,
     road_from_offsets,
@@ -221,3 +223,118 @@
     for layer in range(LAYERS):
         assert road_start(seeds, layer, seeds) == 32 + road_start(0, layer, seeds)
         assert road_start(-1, layer, seeds) == road_start(seeds - 1, layer, seeds) - 32
+
+
+# sector switch-off
+
+STRAIGHT_ROAD = road_from_offsets([[7, 8]] * LAYERS)
+
+# one, five, two and six tracks in sectors 0 to 3, so sectors 1 and 3 overflow
+MIXED_CELLS = [[16], [2, 8, 14, 20, 26], [6, 22], [2, 7, 12, 17, 22, 27]]
+
+
+def mixed_crossing(sector_off, seeds=40):
+    hits = [hit for sector, cells in enumerate(MIXED_CELLS) for cell in cells
+            for hit in straight_track(sector, cell)]
+    model = TrackModel(seeds=seeds)
+    return model.crossing(quarters_with_hits(hits), masks=single_road(STRAIGHT_ROAD), win_first=True,
+                          sector_off=sector_off)
+
+
+def lanes(cycle):
+    return [decode_track(cycle.trk_data >> (16 * lane) & 0xFFFF)
+            for lane in range(4) if cycle.trk_valid >> lane & 1]
+
+
+def test_sector_off_example():
+    result = mixed_crossing(0b0010)
+    assert [cycle.trk_valid for cycle in result.cycles] == [0b0111, 0b0011, 0b0001, 0b0001]
+    assert [[track.sector for track in lanes(cycle)] for cycle in result.cycles] == [[0, 2, 3], [2, 3], [3], [3]]
+    assert [cycle.trk_start for cycle in result.cycles] == [1, 0, 0, 0]
+    assert result.overflow_count == 1
+
+    result = mixed_crossing(0b1111)
+    assert [cycle.trk_valid for cycle in result.cycles] == [0, 0, 0, 0]
+    assert [cycle.trk_data for cycle in result.cycles] == [0, 0, 0, 0]
+    assert result.overflow_count == 0
+    assert result.sectors[3].overflow
+
+
+@pytest.mark.parametrize("sector_off", range(16))
+def test_sector_off_drops_words_and_repacks(sector_off):
+    everything = mixed_crossing(0)
+    result = mixed_crossing(sector_off)
+    for index, cycle in enumerate(result.cycles):
+        kept = [track for track in lanes(everything.cycles[index]) if not sector_off >> track.sector & 1]
+        assert lanes(cycle) == kept
+        assert cycle.trk_valid == (1 << len(kept)) - 1
+        assert cycle.trk_data >> (16 * len(kept)) == 0
+    counted = sum(1 for sector in (1, 3) if not sector_off >> sector & 1)
+    assert result.overflow_count == counted
+    assert [sector.offered for sector in result.sectors] == [sector.offered for sector in everything.sectors]
+
+
+def test_sector_off_zero_leaves_the_crossing_unchanged():
+    everything = mixed_crossing(0)
+    assert [cycle.trk_valid for cycle in everything.cycles] == [0b1111, 0b0111, 0b0011, 0b0011]
+    assert everything.overflow_count == 2
+    default = TrackModel(seeds=40)
+    hits = [hit for sector, cells in enumerate(MIXED_CELLS) for cell in cells for hit in straight_track(sector, cell)]
+    result = default.crossing(quarters_with_hits(hits), masks=single_road(STRAIGHT_ROAD), win_first=True)
+    assert result.cycles == everything.cycles
+
+
+def test_silenced_sector_keeps_its_history():
+    road = road_from_offsets([[8]] * LAYERS)
+    masks = single_road(road)
+    model = TrackModel(seeds=32)
+    silenced = model.crossing(quarters_with_hits(straight_track(1, 16, layers=range(4))), masks=masks,
+                              min_layers=4, win_first=True, sector_off=0b0010)
+    assert silenced.tracks == []
+    assert [track.sector for track in silenced.sectors[1].offered] == [1]
+    late = quarters_with_hits(straight_track(1, 16, layers=range(4, 8)))
+    assert [(track.sector, track.count) for track in model.crossing(late, masks=masks).tracks] == [(1, 8)]
+
+
+def test_sector_off_range():
+    with pytest.raises(ValueError):
+        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=16)
+    with pytest.raises(ValueError):
+        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=[0, 0, 16, 0])
+    with pytest.raises(ValueError):
+        TrackModel(seeds=32).crossing([0, 0, 0, 0], sector_off=[0, 0, 0])
+
+
+@pytest.mark.parametrize("switch", range(5))
+def test_write_during_output_splits_the_crossing(switch):
+    values = [0b0000] * switch + [0b1010] * (4 - switch)
+    result = mixed_crossing(values)
+    for index, cycle in enumerate(result.cycles):
+        assert cycle == mixed_crossing(values[index]).cycles[index]
+    assert result.overflow_count == mixed_crossing(values[0]).overflow_count
+
+
+def test_overflow_counted_from_output_cycle_0():
+    # sectors 1 and 3 overflow, and are not counted when switched on after cycle 0
+    result = mixed_crossing([0b1010, 0, 0, 0])
+    assert result.overflow_count == 0
+    assert [[track.sector for track in lanes(cycle)] for cycle in result.cycles] == [[0, 2], [1, 2, 3], [1, 3], [1, 3]]
+
+    # switched off after cycle 0 they are
+    result = mixed_crossing([0, 0b1010, 0b1010, 0b1010])
+    assert result.overflow_count == 2
+    assert [[track.sector for track in lanes(cycle)] for cycle in result.cycles] == [[0, 1, 2, 3], [2], [], []]
+
+
+def test_control_read_back():
+    assert Control().value == 0x0000_0800
+    assert Control.from_write(0xFFFF_FFFF).value == 0x0000_FFFD
+    control = Control.from_write(0x0000_A5F7)
+    assert (control.enable, control.active_set, control.min_layers, control.sector_off) == (True, 0x3D, 5, 0xA)
+    assert control.value == 0x0000_A5F5
+
+
+def test_id_reads_revision_2():
+    assert id_value(40) == 0x5443_0228
+    assert TrackModel(seeds=40).id_value == 0x5443_0228
+    assert TrackModel(seeds=32).id_value == 0x5443_0220
