import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import binner_model as model  # noqa: E402
import gen_cases  # noqa: E402

PIXEL = 256
ONE = 0x8000
END = 0xFFFFFFFF
LINK = 0xFFFFFFFE


def hull(x0, y0, x1, y1):
    """Three points spanning a box given in whole pixels."""
    return [(x0 * PIXEL, y0 * PIXEL, ONE), (x1 * PIXEL, y0 * PIXEL, ONE), (x0 * PIXEL, y1 * PIXEL, ONE)]


def granule(*entries):
    return sum(entry << (32 * slot) for slot, entry in enumerate(entries))


def small_config(**changes):
    settings = dict(width=8, height=4, chunk_log2=3, list_base=0x1000,
                    record_base=0x80_0000_0000, pool_end=4096)
    settings.update(changes)
    return model.Config(**settings)


def run(config, lanes, *packets):
    beats = [beat for packet in packets for beat in packet] + [model.end_of_pass_beat()]
    return model.run_pass(config, beats, lanes)


def links(result):
    return {g.tile: g.data >> 32 >> 3 for g in result.granules if g.kind == "link"}


def list_image(config, lists, chunks):
    """List granules of a pass with chunks of eight, at most one link a tile."""
    image = {}
    for ty in range(config.height):
        for tx in range(config.width):
            ids = lists.get((tx, ty), [])
            pointer = (64 * ty + tx) << 3
            while len(ids) >= 4:
                image[config.list_base + 16 * pointer] = granule(*ids[:4])
                ids = ids[4:]
                pointer += 1
                if pointer & 7 == 7:
                    image[config.list_base + 16 * pointer] = granule(LINK, chunks[tx, ty] << 3)
                    pointer = chunks[tx, ty] << 3
            image[config.list_base + 16 * pointer] = granule(*ids + [END] * (4 - len(ids)))
    return image


# PLACEMENT AND ID

class PlacementTest(unittest.TestCase):
    def test_worked_tiles(self):
        self.assertEqual(model.tile_place(0, 0, 4), (0, 0, 0))
        self.assertEqual(model.tile_place(6, 3, 4), (2, 1, 17))
        self.assertEqual(model.tile_place(6, 3, 8), (6, 0, 17))
        self.assertEqual(model.tile_place(63, 31, 4), (3, 1, 255))

    def test_banks_hold_the_eight_lane_banks(self):
        # Each four-lane bank must hold exactly one eight-lane bank, at the same addresses
        places = set()
        pairing = {}
        for ty in range(32):
            for tx in range(64):
                lane, bank, address = model.tile_place(tx, ty, 4)
                wide_lane, _, wide_address = model.tile_place(tx, ty, 8)
                self.assertEqual(address, wide_address)
                self.assertEqual(pairing.setdefault(wide_lane, (lane, bank)), (lane, bank))
                places.add((lane, bank, address))
        self.assertEqual(len(places), 2048)
        self.assertEqual(len(set(pairing.values())), 8)

    def test_other_lane_counts_refused(self):
        with self.assertRaises(ValueError):
            model.tile_place(0, 0, 6)
        with self.assertRaises(ValueError):
            model.run_pass(small_config(), [model.end_of_pass_beat()], lanes=2)

    def test_id(self):
        self.assertEqual(model.id_value(8, 1), 0x424E0001)
        self.assertEqual(model.id_value(8, 2), 0x424E0002)
        self.assertEqual(model.id_value(4, 2), 0x424E0402)
        with self.assertRaises(ValueError):
            model.id_value(4, 1)


# GROUPS AND CHUNKS

class GroupTest(unittest.TestCase):
    def test_rated_footprint(self):
        # Tiles 4..6 x 2..5: two groups at eight lanes, four at four lanes
        # with the banks alternating
        config = small_config(height=8)
        packet = model.patch_beats(9, hull(4 * 32 + 5, 2 * 32 + 5, 6 * 32 + 20, 5 * 32 + 20), 0, 0)

        result = run(config, 4, packet)
        self.assertEqual([(g.row, g.column, g.bank) for g in result.groups],
                         [(2, 2, 0), (2, 3, 1), (4, 2, 0), (4, 3, 1)])
        self.assertEqual(result.groups[0].tiles, [(0, 4, 2), (1, 5, 2), (2, 4, 3), (3, 5, 3)])
        self.assertEqual(result.groups[1].tiles, [(0, 6, 2), (2, 6, 3)])
        self.assertEqual(result.groups[3].tiles, [(0, 6, 4), (2, 6, 5)])

        result = run(config, 8, packet)
        self.assertEqual([(g.row, g.column, g.bank) for g in result.groups], [(2, 4, 0), (4, 4, 0)])

    def test_footprint_off_the_grid(self):
        # Tiles 2..4 x 1..4: group rows start at row 1, so four groups at four
        # lanes, where the fixed grid would take six, and two at eight lanes
        config = small_config(height=8)
        packet = model.patch_beats(9, hull(2 * 32 + 5, 1 * 32 + 5, 4 * 32 + 20, 4 * 32 + 20), 0, 0)

        result = run(config, 4, packet)
        self.assertEqual([(g.row, g.column, g.bank) for g in result.groups],
                         [(1, 1, 1), (1, 2, 0), (3, 1, 1), (3, 2, 0)])
        self.assertEqual(result.groups[0].tiles, [(0, 2, 2), (1, 3, 2), (2, 2, 1), (3, 3, 1)])
        self.assertEqual(result.groups[1].tiles, [(0, 4, 2), (2, 4, 1)])
        self.assertEqual(result.groups[3].tiles, [(0, 4, 4), (2, 4, 3)])

        result = run(config, 8, packet)
        self.assertEqual([(g.row, g.column, g.bank) for g in result.groups], [(1, 2, 0), (3, 2, 0)])

    def test_chunk_order(self):
        # 28 appends to tiles 0..2 x 0..1. At four lanes the first group
        # (column 0) takes four chunks in lane order, then column 1 takes two.
        config = small_config()
        packets = [model.patch_beats(i, hull(4, 4, 90, 60), 0, 0) for i in range(28)]

        result = run(config, 4, *packets)
        self.assertEqual(links(result), {(0, 0): 2048, (1, 0): 2049, (0, 1): 2050, (1, 1): 2051,
                                         (2, 0): 2052, (2, 1): 2053})
        self.assertEqual([g.chunks for g in result.groups[-2:]], [[2048, 2049, 2050, 2051], [2052, 2053]])

        result = run(config, 8, *packets)
        self.assertEqual(links(result), {(0, 0): 2048, (1, 0): 2049, (2, 0): 2050, (0, 1): 2051,
                                         (1, 1): 2052, (2, 1): 2053})

    def test_image_of_a_small_stream(self):
        # 29 patches on tiles 0..2 x 0..1: seven data granules and a link in
        # each head chunk, then patch 128 and three end markers in the pool chunk
        config = small_config()
        ids = list(range(100, 129))
        result = run(config, 4, *[model.patch_beats(i, hull(4, 4, 90, 60), 0, 0) for i in ids])
        base = config.list_base
        chunks = {(0, 0): 2048, (1, 0): 2049, (0, 1): 2050, (1, 1): 2051, (2, 0): 2052, (2, 1): 2053}

        expected = {}
        for sequence in range(29):
            expected[config.record_base + 16 * sequence] = result.records[sequence].data
        for ty in range(4):
            for tx in range(8):
                head = (64 * ty + tx) << 3
                if (tx, ty) not in chunks:
                    expected[base + 16 * head] = granule(END, END, END, END)
                    continue
                for index in range(7):
                    expected[base + 16 * (head + index)] = granule(*ids[4 * index:4 * index + 4])
                expected[base + 16 * (head + 7)] = granule(LINK, chunks[tx, ty] << 3)
                expected[base + 16 * (chunks[tx, ty] << 3)] = granule(128, END, END, END)

        self.assertEqual(len(expected), 29 + 6 * 9 + 26)
        self.assertEqual(result.image, expected)
        self.assertEqual(result.pool_next, 2054)
        self.assertEqual(result.collisions, [])

    def test_pool_headroom(self):
        # 60 single-tile patches link after appends 28 and 56. The flag can
        # miss six groups at four lanes and three at eight.
        config = small_config()
        packets = [model.patch_beats(i, hull(36, 4, 50, 20), 0, 0) for i in range(60)]
        for lanes, hang in ((4, 2049 + 32), (8, 2050 + 32)):
            result = run(config, lanes, *packets)
            self.assertEqual(result.pool_end_safe, 2050 + 32)
            self.assertEqual(result.pool_end_hang, hang)


# PIPELINE HAZARD STREAMS
# Streams that meet the hazards of the lane pipeline model at four lanes. The
# image is the same at both lane counts.

class HazardStreamTest(unittest.TestCase):
    def check(self, packets, lists, chunks):
        config = small_config()
        for lanes in (4, 8):
            result = run(config, lanes, *packets)
            image = {record.address: record.data for record in result.records}
            image.update(list_image(config, lists, chunks))
            self.assertEqual(result.image, image, f"{lanes} lanes")
            self.assertEqual(links(result), chunks)

    def test_same_tile_two_groups_apart(self):
        # Each patch is a bank 0 group on tile (1, 0), then a bank 1 group on
        # tile (2, 0). Appends 28 link both, in that order, and append 29 follows.
        ids = list(range(300, 329))
        packets = [model.patch_beats(i, hull(32 + 5, 5, 84, 20), 0, 0) for i in ids]
        self.check(packets, {(1, 0): ids, (2, 0): ids}, {(1, 0): 2048, (2, 0): 2049})

    def test_same_address_in_the_other_bank(self):
        # Tiles (0, 0) and (2, 0) share lane 0 and bank address 0 in the two banks
        ids = list(range(500, 560))
        packets = [model.patch_beats(i, hull(64 * (n % 2) + 5, 5, 64 * (n % 2) + 20, 20), 0, 0)
                   for n, i in enumerate(ids)]
        self.check(packets, {(0, 0): ids[0::2], (2, 0): ids[1::2]}, {(0, 0): 2048, (2, 0): 2049})

    def test_link_just_before_the_flush(self):
        ids = list(range(700, 728))
        packets = [model.patch_beats(i, hull(64 + 5, 5, 84, 20), 0, 0) for i in ids]
        self.check(packets, {(2, 0): ids}, {(2, 0): 2048})


# FLUSH AND CASES

class FlushTest(unittest.TestCase):
    def test_full_pass(self):
        config = small_config(width=64, height=32, chunk_log2=4)
        result = model.run_pass(config, [model.end_of_pass_beat()], lanes=4)
        last = [g for g in result.granules if g.kind == "last"]
        self.assertEqual(len(last), 2048)

        per_lane = {}
        per_bank = {}
        for g in last:
            lane, bank, address = model.tile_place(*g.tile, 4)
            per_lane[lane] = per_lane.get(lane, 0) + 1
            per_bank.setdefault((lane, bank), set()).add(address)
        self.assertEqual(per_lane, {0: 512, 1: 512, 2: 512, 3: 512})
        self.assertTrue(all(addresses == set(range(256)) for addresses in per_bank.values()))
        self.assertEqual(result.image, model.run_pass(config, [model.end_of_pass_beat()]).image)

    def test_committed_cases(self):
        # Without pool chunks the image is the same at both lane counts. With
        # them only the chunk numbers may move, so the counters still agree.
        for name in gen_cases.CASES:
            _, _, wide = gen_cases.build(name, 8)
            _, _, narrow = gen_cases.build(name, 4)
            self.assertEqual((narrow.patch_count, narrow.cull_count, narrow.error_count,
                              narrow.record_count, narrow.pool_next, len(narrow.image)),
                             (wide.patch_count, wide.cull_count, wide.error_count,
                              wide.record_count, wide.pool_next, len(wide.image)), name)
            if wide.pool_next == model.HEAD_CHUNKS:
                self.assertEqual(narrow.image, wide.image, name)
        _, _, wide = gen_cases.build("chunks", 8)
        _, _, narrow = gen_cases.build("chunks", 4)
        self.assertNotEqual(narrow.image, wide.image)


if __name__ == "__main__":
    unittest.main()
