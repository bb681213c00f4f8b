import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import binner_model as model  # noqa: E402
import gen_cases  # noqa: E402

PIXEL = 256
ONE = 0x8000
END = 0xFFFFFFFF


def hull(x0, y0, x1, y1, inverse_w=ONE):
    """Three points spanning a box given in whole pixels."""
    return [(x0 * PIXEL, y0 * PIXEL, inverse_w), (x1 * PIXEL, y0 * PIXEL, inverse_w),
            (x0 * PIXEL, y1 * PIXEL, inverse_w)]


def in_tile(tx, ty):
    return hull(32 * tx + 4, 32 * ty + 4, 32 * tx + 20, 32 * ty + 20)


def small_config(**changes):
    settings = dict(width=8, height=4, chunk_log2=3, list_base=0x1000,
                    record_base=0x80_0000_0000, pool_end=4096)
    settings.update(changes)
    return model.Config(**settings)


def run(config, *packets):
    beats = [beat for packet in packets for beat in packet] + [model.end_of_pass_beat()]
    return model.run_pass(config, beats)


# MARGIN

class MarginTest(unittest.TestCase):
    def test_normal_values(self):
        # 1.5 * 512 * 1.0 = 768 pixels
        self.assertEqual(model.margin(0x3E00, 0x6000, ONE), 768 * 256)

        # 2.0 * 512 * 1/128 = 8 pixels, with a flipped viewport
        self.assertEqual(model.margin(0x4000, 0xE000, 0x0100), 8 * 256)
        self.assertEqual(model.margin(0xC000, 0xE000, 0x0100), 8 * 256)

    def test_round_up(self):
        # (1 + 2^-10)^2 * 32767/32768 = 1.00192 pixels, 256.49 in 1/256
        self.assertEqual(model.margin(0x3C01, 0x3C01, 0x7FFF), 257)

    def test_subnormal_and_zero(self):
        # 2^-24 * 65504 * 65535/32768 = 0.0078 pixels, 1.999 in 1/256
        self.assertEqual(model.margin(0x0001, 0x7BFF, 0xFFFF), 2)
        self.assertEqual(model.margin(0x0000, 0x7BFF, 0xFFFF), 0)
        self.assertEqual(model.margin(0x8000, 0x7BFF, 0xFFFF), 0)
        self.assertEqual(model.margin(0x3C00, 0x3C00, 0), 0)

    def test_whole_pass(self):
        self.assertIsNone(model.margin(0x7C00, 0x0000, 0))
        self.assertIsNone(model.margin(0x0000, 0xFC00, ONE))
        self.assertIsNone(model.margin(0x7E00, 0x3C00, ONE))
        self.assertIsNone(model.margin(0x3C00, 0xFE01, ONE))

        # 2048 * 16 * 1.0 is exactly 2^15 pixels, one step of 1/w less is not
        self.assertIsNone(model.margin(0x6800, 0x4C00, ONE))
        self.assertEqual(model.margin(0x6800, 0x4C00, 0x7FFF), 32767 * 256)


# FOOTPRINT AND RECORD

class FootprintTest(unittest.TestCase):
    def test_floor_outward(self):
        config = small_config()
        points = [(100 * PIXEL, 40 * PIXEL, ONE), (130 * PIXEL, 90 * PIXEL, ONE),
                  (110 * PIXEL, 60 * PIXEL, ONE)]
        box = model.footprint(points, 0x3C01, 0x3C01, config)
        self.assertEqual((box.rx0, box.rx1, box.ry0, box.ry1), (98, 131, 38, 91))
        self.assertEqual((box.tx0, box.tx1, box.ty0, box.ty1), (3, 4, 1, 2))

    def test_cull_at_the_edge(self):
        config = small_config()
        points = hull(-10, 5, -1, 8)

        # Half a pixel reaches -0.5, which floors to -1
        half = model.fp16_bits(0.5)
        self.assertIsNone(model.footprint(points, half, 0x3C00, config))

        box = model.footprint(points, 0x3C00, 0x3C00, config)
        self.assertEqual((box.rx0, box.rx1, box.tx0, box.tx1), (0, 0, 0, 0))

    def test_clamp_with_origin(self):
        config = small_config(origin_x=-2, origin_y=3, width=5, height=3)
        points = hull(-100, 90, 500, 200)
        box = model.footprint(points, 0, 0, config)
        self.assertEqual((box.rx0, box.rx1, box.ry0, box.ry1), (0, 159, 0, 95))
        self.assertEqual((box.tx0, box.tx1, box.ty0, box.ty1), (0, 4, 0, 2))

    def test_whole_pass_is_never_culled(self):
        config = small_config()
        points = hull(-30000, -30000, -29990, -29990)
        self.assertIsNone(model.footprint(points, 0x3C00, 0x3C00, config))
        box = model.footprint(points, 0x7C00, 0x3C00, config)
        self.assertEqual(vars(box), dict(tx0=0, tx1=7, ty0=0, ty1=3,
                                         rx0=0, rx1=255, ry0=0, ry1=127))

    def test_growth_does_not_wrap(self):
        # 32767 pixels plus 2 would wrap to -32767 in 16.8
        config = small_config(origin_x=-1024, width=8)
        points = [(0x7FFF00, 50 * PIXEL, ONE)] * 3
        self.assertIsNone(model.footprint(points, model.fp16_bits(2.0), 0x3C00, config))

    def test_record_fields(self):
        config = small_config()
        result = run(config, model.patch_beats(0x1234, hull(33, 70, 100, 90), 0, 0))
        record = result.records[0]
        expected = (0x1234 | 0 << 32 | 1 << 64 | 3 << 70 | 2 << 76 | 2 << 81
                    | 33 << 86 | 100 << 97 | 70 << 108 | 90 << 118)
        self.assertEqual(record.data, expected)
        self.assertEqual(result.image[0x80_0000_0000], expected)

    def test_culled_patch(self):
        config = small_config()
        result = run(config, model.patch_beats(7, hull(-40, 5, -35, 8), 0x4000, 0x3C00))
        self.assertEqual((result.patch_count, result.cull_count, result.record_count), (1, 1, 0))
        self.assertEqual(len(result.image), 32)
        self.assertTrue(all(data == (1 << 128) - 1 for data in result.image.values()))


# TILE LISTS

def granule(*entries):
    return sum(entry << (32 * slot) for slot, entry in enumerate(entries))


class ListTest(unittest.TestCase):
    def test_link_across_a_chunk(self):
        # Tile (1, 0) starts at chunk 1, granule 8. Seven data granules fill
        # granules 8 to 14, granule 15 links to pool chunk 2048 (granule 16384).
        config = small_config()
        ids = list(range(100, 130))
        result = run(config, *[model.patch_beats(i, in_tile(1, 0), 0, 0) for i in ids])
        base = config.list_base

        for index in range(7):
            chunk = ids[4 * index:4 * index + 4]
            self.assertEqual(result.image[base + 16 * (8 + index)], granule(*chunk))
        self.assertEqual(result.image[base + 16 * 15], granule(0xFFFFFFFE, 16384))
        self.assertEqual(result.image[base + 16 * 16384], granule(128, 129, END, END))
        self.assertEqual(result.pool_next, 2049)

        # Every other tile of the pass gets one end granule at its head
        last_tile = 64 * 3 + 7
        self.assertEqual(result.image[base + 16 * (last_tile << 3)], granule(END, END, END, END))
        self.assertEqual(len(result.image), 30 + 7 + 1 + 1 + 31)

    def test_empty_pass(self):
        config = small_config(width=2, height=1, chunk_log2=6)
        result = model.run_pass(config, [model.end_of_pass_beat()])
        self.assertEqual(sorted(result.image), [0x1000, 0x1000 + 16 * 64])
        self.assertEqual(result.events, {model.PASS_DONE})

    def test_lane_order_in_a_group(self):
        # 28 appends to tiles 0..2 x 0..1, lanes 0, 1, 2, 4, 5, 6
        config = small_config()
        result = run(config, *[model.patch_beats(i, hull(4, 4, 90, 60), 0, 0) for i in range(28)])
        links = {g.tile: g.data >> 32 for g in result.granules if g.kind == "link"}
        expected = {(0, 0): 2048, (1, 0): 2049, (2, 0): 2050, (0, 1): 2051, (1, 1): 2052, (2, 1): 2053}
        self.assertEqual(links, {tile: chunk << 3 for tile, chunk in expected.items()})

    def test_group_order_before_lane_order(self):
        # Tiles 1..5 x 0: the group at tx 1 holds tiles 4, 1, 2 and 3 in lanes
        # 0 to 3, and tile 5 (lane 1) follows in the group at tx 5
        config = small_config()
        result = run(config, *[model.patch_beats(i, hull(36, 4, 180, 20), 0, 0) for i in range(28)])
        links = {g.tile: g.data >> 32 for g in result.granules if g.kind == "link"}
        expected = {(4, 0): 2048, (1, 0): 2049, (2, 0): 2050, (3, 0): 2051, (5, 0): 2052}
        self.assertEqual(links, {tile: chunk << 3 for tile, chunk in expected.items()})

        # Tiles 0 x 1..3: the group at ty 1 holds tile (0, 2) in lane 0 and
        # (0, 1) in lane 4, and tile (0, 3) follows in the group at ty 3
        result = run(config, *[model.patch_beats(i, hull(4, 40, 20, 110), 0, 0) for i in range(28)])
        links = {g.tile: g.data >> 32 for g in result.granules if g.kind == "link"}
        self.assertEqual(links, {(0, 2): 2048 << 3, (0, 1): 2049 << 3, (0, 3): 2050 << 3})

    def test_groups_start_at_the_footprint(self):
        # A 3x4 footprint off the grid, tiles 2..4 x 1..4, is two groups
        config = small_config(height=8)
        packet = model.patch_beats(9, hull(2 * 32 + 5, 32 + 5, 4 * 32 + 20, 4 * 32 + 20), 0, 0)
        result = run(config, packet)
        self.assertEqual([(g.column, g.row) for g in result.groups], [(2, 1), (2, 3)])
        self.assertEqual(result.groups[0].tiles,
                         [(0, 4, 2), (2, 2, 2), (3, 3, 2), (4, 4, 1), (6, 2, 1), (7, 3, 1)])
        for group in result.groups:
            for lane, tx, ty in group.tiles:
                self.assertEqual(model.tile_place(tx, ty)[0], lane)

    def test_pool_headroom(self):
        config = small_config()
        result = run(config, *[model.patch_beats(i, in_tile(1, 0), 0, 0) for i in range(60)])
        starts = [group.pool_next for group in result.groups]
        self.assertEqual(starts[-1], 2050)
        self.assertEqual(result.pool_end_safe, 2082)
        self.assertTrue(result.stalls(2081))
        self.assertFalse(result.stalls(2082))


# DECODER

def points(count):
    return model.point_beats([(PIXEL * (4 + i), PIXEL * 4, ONE) for i in range(count)])


class DecoderTest(unittest.TestCase):
    def check(self, beats, kinds, errors):
        result = run(small_config(), beats)
        self.assertEqual([packet.kind for packet in result.packets], kinds + ["end"])
        self.assertEqual(result.error_count, errors)
        self.assertEqual(model.DECODE_ERR in result.events, errors > 0)
        return result

    def test_good_patch(self):
        self.check([model.header_beat(5, 9, 0, 0)] + points(9), ["patch"], 0)

    def test_count_out_of_range(self):
        for count in (0, 2, 17, 31):
            beats = [model.header_beat(5, count, 0, 0)] + points(4)
            self.check(beats, ["malformed"], 1)

    def test_reserved_ids(self):
        for patch_id in (0xFFFFFFFF, 0xFFFFFFFE):
            self.check([model.header_beat(patch_id, 4, 0, 0)] + points(4), ["malformed"], 1)

    def test_two_faults_count_once(self):
        self.check([model.header_beat(0xFFFFFFFF, 2, 0, 0)] + points(4), ["malformed"], 1)

    def test_end_flag_without_tlast(self):
        beats = [model.header_beat(5, 4, 0, 0, end_flag=True)] + points(4)
        self.check(beats, ["malformed"], 1)

    def test_tlast_on_header(self):
        # The packet ends at the header, so the next beat is a header
        beats = [model.header_beat(5, 4, 0, 0, last=True), model.header_beat(6, 4, 0, 0)] + points(4)
        self.check(beats, ["malformed", "patch"], 1)

    def test_early_tlast(self):
        early = points(12)
        early[0] = (early[0][0], True)
        beats = [model.header_beat(5, 12, 0, 0), early[0], model.header_beat(6, 3, 0, 0)] + points(3)
        result = self.check(beats, ["malformed", "patch"], 1)
        self.assertEqual(result.records[0].patch_id, 6)

    def test_missing_tlast_discards_the_next_packet(self):
        late = points(5)
        late[-1] = (late[-1][0], False)
        beats = [model.header_beat(5, 5, 0, 0)] + late
        beats += [model.header_beat(6, 3, 0, 0)] + points(3)
        beats += [model.header_beat(7, 3, 0, 0)] + points(3)
        result = self.check(beats, ["malformed", "patch"], 1)
        self.assertEqual([record.patch_id for record in result.records], [7])

    def test_end_of_pass_inside_a_discard(self):
        beats = [model.header_beat(5, 1, 0, 0), model.end_of_pass_beat()]
        beats += [model.header_beat(6, 3, 0, 0)] + points(3)
        result = self.check(beats, ["malformed", "patch"], 1)
        self.assertEqual(result.beats_used, 5)

    def test_end_of_pass_ignores_fields(self):
        beat = model.header_beat(0xFFFFFFFF, 31, 0x7C00, 0x7C00, end_flag=True, last=True)
        result = model.run_pass(small_config(), [beat])
        self.assertEqual([packet.kind for packet in result.packets], ["end"])
        self.assertEqual(result.error_count, 0)

    def test_unused_slots_ignored(self):
        data, last = points(5)[1]
        data |= model.point_slot(-0x7FFFFF, -0x7FFFFF, 0xFFFF) << 64
        beats = [model.header_beat(5, 5, 0, 0), points(5)[0], (data, last)]
        result = self.check(beats, ["patch"], 0)
        self.assertEqual(result.records[0].box.rx0, 4)


# REGISTERS

class RegisterTest(unittest.TestCase):
    def test_fields(self):
        writes = [(0x014, 0x07FE0003), (0x018, 0x0002003F), (0x01C, 7),
                  (0x020, 0x1234567F), (0x024, 0x1AB), (0x030, 0x1000800), (0x100, 5)]
        config = model.Config.from_register_writes(writes)
        self.assertEqual((config.origin_x, config.origin_y), (3, -2))
        self.assertEqual((config.width, config.height), (64, 3))
        self.assertEqual(config.chunk_log2, 6)
        self.assertEqual(config.list_base, 0xAB_1234_5670)
        self.assertEqual(config.pool_end, 0x000800)
        self.assertEqual(model.Config.from_register_writes([(0x01C, 2)]).chunk_log2, 3)

    def test_round_trip(self):
        config = model.Config(origin_x=-3, origin_y=-2, width=5, height=3, chunk_log2=6,
                              list_base=0xA5_0000_1230, record_base=0x3C_0000_0000, pool_end=3000)
        self.assertEqual(model.Config.from_register_writes(config.register_writes()), config)


# CASES

class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            for name in gen_cases.CASES:
                config, beats, result = gen_cases.build(name)
                gen_cases.write_case(Path(scratch) / name, config, beats, result)
                for file in ("config.hex", "stream.hex", "image.hex", "sizes.hex"):
                    fresh = (Path(scratch) / name / file).read_text()
                    self.assertEqual(fresh, (committed / name / file).read_text(), f"{name}/{file}")


if __name__ == "__main__":
    unittest.main()
