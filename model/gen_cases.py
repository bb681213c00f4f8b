import argparse
import random
from pathlib import Path

from binner_model import (
    END_ID,
    LANE_COUNTS,
    LANES,
    LINK_ID,
    Config,
    end_of_pass_beat,
    fp16_bits,
    header_beat,
    patch_beats,
    point_beats,
    run_pass,
)

PIXEL = 256                     # 16.8 fixed point
ONE = 0x8000                    # 1/w of 1.0 in 1.15
LIST_BASE = 0x12_3400_0000
RECORD_BASE = 0x12_3500_0000


def random_id(rng):
    while True:
        patch_id = rng.getrandbits(32)
        if patch_id not in (END_ID, LINK_ID):
            return patch_id


def random_hull(rng, x0, x1, y0, y1, count):
    """Points of a hull around a random centre, pixel bounds given."""
    centre_x = rng.randint(x0, x1) * PIXEL
    centre_y = rng.randint(y0, y1) * PIXEL
    spread = rng.choice([4, 16, 40, 90, 200]) * PIXEL
    points = []
    for _ in range(count):
        x = centre_x + rng.randint(-spread, spread)
        y = centre_y + rng.randint(-spread, spread)
        x = min(max(x, -0x800000), 0x7FFFFF)
        y = min(max(y, -0x800000), 0x7FFFFF)
        points.append((x, y, rng.randint(ONE // 4, ONE)))
    return points


def tile_hull(tx, ty, width=1, height=1):
    """Three points strictly inside a rectangle of tiles, at 1/w = 1.0."""
    x0 = (32 * tx + 3) * PIXEL
    y0 = (32 * ty + 3) * PIXEL
    x1 = (32 * (tx + width) - 4) * PIXEL
    y1 = (32 * (ty + height) - 4) * PIXEL
    return [(x0, y0, ONE), (x1, y0 + PIXEL, ONE), (x0 + PIXEL, y1, ONE)]


def random_margin(rng):
    bound = fp16_bits(rng.choice([0.0, 0.25, 1.0, 2.5, 3.0]) * rng.choice([1, -1]))
    scale = fp16_bits(rng.choice([1.0, 4.0, 8.0, 16.0]) * rng.choice([1, -1]))
    return bound, scale


# CASES

def case_random():
    rng = random.Random(1)
    config = Config(origin_x=2, origin_y=-3, width=64, height=32, chunk_log2=2,
                    list_base=LIST_BASE, record_base=RECORD_BASE)
    x0, y0 = 32 * config.origin_x, 32 * config.origin_y
    beats = []
    for _ in range(60):
        count = rng.randint(3, 16)
        points = random_hull(rng, x0 - 150, x0 + 2048 + 150, y0 - 150, y0 + 1024 + 150, count)
        bound, scale = random_margin(rng)
        beats += patch_beats(random_id(rng), points, bound, scale)
    beats.append(end_of_pass_beat())
    return config, beats


def case_fp16():
    rng = random.Random(2)
    config = Config(origin_x=-1024, origin_y=0, width=16, height=8, chunk_log2=7,
                    list_base=LIST_BASE, record_base=RECORD_BASE)
    left = -32768 * PIXEL
    inside = [(left + 100 * PIXEL, 40 * PIXEL, ONE), (left + 130 * PIXEL, 60 * PIXEL, ONE),
              (left + 110 * PIXEL, 90 * PIXEL, ONE)]
    far_right = [(32000 * PIXEL, 100 * PIXEL, ONE), (32010 * PIXEL, 110 * PIXEL, ONE),
                 (32005 * PIXEL, 120 * PIXEL, ONE)]
    margins = [
        (0x0000, 0x5C00, ONE),          # zero
        (0x8000, 0xDC00, ONE),          # negative zero
        (0x0001, 0x7BFF, 0xFFFF),       # smallest subnormal, margin 2/256
        (0x03FF, 0x7BFF, 0xFFFF),       # largest subnormal
        (0x4000, 0xE000, 0x0100),       # 2.0 and -512.0 at 1/128
        (0xC000, 0xE000, 0x0100),       # both negative
        (0x3C01, 0x3C01, 0x7FFF),       # rounding up to 1/256
        (0x7C00, 0x0000, 0x0000),       # infinity
        (0x0000, 0xFC00, ONE),          # negative infinity
        (0x7E00, 0x3C00, ONE),          # NaN
        (0x3C00, 0xFE01, ONE),          # negative NaN
        (0x6800, 0x4C00, ONE),          # 2^15 pixels exactly
        (0x6800, 0x4C00, 0x7FFF),       # just below 2^15 pixels
        (0x7BFF, 0x7BFF, 0x0001),       # large operands, small 1/w
        (0x7BFF, 0x7BFF, 0xFFFF),       # largest finite product
    ]
    beats = []
    for bound, scale, inverse_w in margins:
        for hull in (inside, far_right):
            points = [(x, y, inverse_w) for x, y, _ in hull]
            beats += patch_beats(random_id(rng), points, bound, scale)

    # Growth past the 16.8 range
    edge = [(0x7FFF00, 50 * PIXEL, ONE), (0x7FFFFF, 60 * PIXEL, ONE), (0x7FFE00, 70 * PIXEL, ONE)]
    beats += patch_beats(random_id(rng), edge, fp16_bits(2.0), fp16_bits(1.0))
    hull = [(-30000 * PIXEL, 10 * PIXEL, ONE), (-29990 * PIXEL, 20 * PIXEL, ONE),
            (-29995 * PIXEL, 30 * PIXEL, ONE)]
    beats += patch_beats(random_id(rng), hull, fp16_bits(3.0), fp16_bits(1024.0))

    # Culled just short of the pass
    hull = [(0x7FFF00, 50 * PIXEL, 0x7FFF)] * 3
    beats += patch_beats(random_id(rng), hull, 0x6800, 0x4C00)
    hull = [(left, -300 * PIXEL, ONE)] * 3
    beats += patch_beats(random_id(rng), hull, fp16_bits(1.0), fp16_bits(43.0))
    beats.append(end_of_pass_beat())
    return config, beats


def case_malformed():
    rng = random.Random(3)
    config = Config(width=8, height=4, chunk_log2=3,
                    list_base=LIST_BASE, record_base=RECORD_BASE)

    def good(count=5):
        points = random_hull(rng, 0, 255, 0, 127, count)
        return patch_beats(random_id(rng), points, fp16_bits(1.0), fp16_bits(4.0))

    def points(count):
        return point_beats(random_hull(rng, 0, 255, 0, 127, count))

    beats = good()

    # Count out of range, the points still follow
    for count in (0, 2, 17, 31):
        beats += [header_beat(random_id(rng), count, 0x3C00, 0x3C00)] + points(4)
        beats += good()

    # Reserved IDs
    for patch_id in (END_ID, LINK_ID):
        beats += [header_beat(patch_id, 6, 0x3C00, 0x3C00)] + points(6)
        beats += good(3)

    # Two faults in one header count once
    beats += [header_beat(END_ID, 1, 0x3C00, 0x3C00)] + points(4)
    beats += good()

    # End flag without tlast
    beats += [header_beat(random_id(rng), 8, 0x3C00, 0x3C00, end_flag=True)] + points(8)
    beats += good(16)

    # Header with tlast, the next beat is a header
    beats += [header_beat(random_id(rng), 5, 0x3C00, 0x3C00, last=True)]
    beats += good(7)

    # Early tlast on the second of three point beats
    early = points(9)
    early[1] = (early[1][0], True)
    beats += [header_beat(random_id(rng), 9, 0x3C00, 0x3C00)] + early[:2]
    beats += good(12)

    # Missing tlast, the next packet is discarded with it
    late = points(6)
    late[-1] = (late[-1][0], False)
    beats += [header_beat(random_id(rng), 6, 0x3C00, 0x3C00)] + late
    beats += good(4)
    beats += good(4)

    # A discarded beat that looks like an end of pass
    beats += [header_beat(random_id(rng), 2, 0x3C00, 0x3C00)]
    beats += [header_beat(random_id(rng), 4, 0, 0, end_flag=True, last=True)]
    beats += good(10)

    # Good patch with bit 37 set in its last point beat
    hull = [(20 * PIXEL, 0x2000 + 5, ONE), (30 * PIXEL, 40 * PIXEL, ONE), (25 * PIXEL, 50 * PIXEL, ONE)]
    beats += patch_beats(random_id(rng), hull, 0, 0)

    # Header bits outside the fields are ignored
    data, last = header_beat(random_id(rng), 3, 0x3C00, 0x4400)
    beats += [(data | 0xFFFF << 80 | 0x3FF << 38, last)] + points(3)

    # End of pass with stray fields
    beats += [header_beat(END_ID, 31, 0xFFFF, 0xFFFF, end_flag=True, last=True)]
    return config, beats


def case_chunks():
    rng = random.Random(4)
    config = Config(width=8, height=4, chunk_log2=3,
                    list_base=LIST_BASE, record_base=RECORD_BASE)
    beats = []

    # Whole groups keep every lane in step, so all eight lanes link in one group
    for _ in range(30):
        beats += patch_beats(random_id(rng), tile_hull(0, 0, 4, 2), 0, 0)

    # Footprints across the fixed grid, in one row and in one column
    for _ in range(6):
        beats += patch_beats(random_id(rng), tile_hull(2, 0, 3, 1), 0, 0)
        beats += patch_beats(random_id(rng), tile_hull(5, 1, 1, 2), 0, 0)

    # A few tiles taken at random
    targets = [(1, 0), (2, 0), (1, 1), (5, 2)]
    for _ in range(100):
        tx, ty = rng.choice(targets)
        beats += patch_beats(random_id(rng), tile_hull(tx, ty), 0, 0)
    beats.append(end_of_pass_beat())
    return config, beats


def case_small():
    rng = random.Random(5)
    config = Config(origin_x=-3, origin_y=-2, width=5, height=3, chunk_log2=6,
                    list_base=0xA5_0000_0000 | LIST_BASE & 0xFFFFFFFF,
                    record_base=0x3C_0000_0000 | RECORD_BASE & 0xFFFFFFFF)
    x0, y0 = 32 * config.origin_x, 32 * config.origin_y
    beats = []
    for _ in range(30):
        count = rng.randint(3, 8)
        points = random_hull(rng, x0 - 100, x0 + 160 + 100, y0 - 100, y0 + 96 + 100, count)
        bound, scale = random_margin(rng)
        beats += patch_beats(random_id(rng), points, bound, scale)

    # Enough whole-pass patches for every tile to link once
    hull = [(0, 0, ONE)] * 3
    for _ in range(252):
        beats += patch_beats(random_id(rng), hull, 0x7C00, 0x3C00)
    beats.append(end_of_pass_beat())
    return config, beats


def case_forward():
    # Back-to-back appends across a chunk boundary, from the lane pipeline
    # model's counterexample to forwarding without the grant
    rng = random.Random(6)
    config = Config(width=8, height=4, chunk_log2=3,
                    list_base=LIST_BASE, record_base=RECORD_BASE)
    beats = []
    for _ in range(29):
        beats += patch_beats(random_id(rng), tile_hull(0, 0, 2, 1), 0, 0)
    for _ in range(29):
        beats += patch_beats(random_id(rng), tile_hull(0, 1), 0, 0)
    beats.append(end_of_pass_beat())
    return config, beats


def case_empty():
    config = Config(origin_x=5, origin_y=-7, width=64, height=32, chunk_log2=4,
                    list_base=LIST_BASE, record_base=RECORD_BASE)
    return config, [end_of_pass_beat()]


CASES = {
    "random": case_random,
    "fp16": case_fp16,
    "malformed": case_malformed,
    "chunks": case_chunks,
    "small": case_small,
    "forward": case_forward,
    "empty": case_empty,
}


# OUTPUT

def build(name, lanes=LANES):
    config, beats = CASES[name]()
    config.irq_enable = 0x1

    # Use the tightest pool that never holds a group back
    config.pool_end = 0xFFFFFF
    config.pool_end = run_pass(config, beats, lanes).pool_end_safe or 2048 + 24
    result = run_pass(config, beats, lanes)

    if result.collisions or result.beats_used != len(beats) or result.stalls(config.pool_end):
        raise RuntimeError(f"case {name} is not a clean pass")
    return config, beats, result


def write_case(directory, config, beats, result):
    directory.mkdir(parents=True, exist_ok=True)
    writes = config.register_writes()
    image = result.image_lines()

    lines = [f"{address:03x}{data:08x}" for address, data in writes]
    (directory / "config.hex").write_text("".join(line + "\n" for line in lines))

    lines = [f"{int(last):01x}{data:064x}" for data, last in beats]
    (directory / "stream.hex").write_text("".join(line + "\n" for line in lines))

    lines = [f"{address:010x}{data:032x}" for address, data in image]
    (directory / "image.hex").write_text("".join(line + "\n" for line in lines))

    sizes = [len(writes), len(beats), len(image), result.patch_count, result.cull_count,
             result.error_count, result.record_count]
    (directory / "sizes.hex").write_text("".join(f"{size:08x}\n" for size in sizes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", nargs="?", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=LANES)
    arguments = parser.parse_args()

    for name in CASES:
        config, beats, result = build(name, arguments.lanes)
        write_case(arguments.root / name, config, beats, result)
        print(f"{name:10s} beats {len(beats):4d}  image {len(result.image):5d}  "
              f"patches {result.patch_count:3d}  culled {result.cull_count:3d}  "
              f"errors {result.error_count:2d}  records {result.record_count:3d}  "
              f"pool_next {result.pool_next}")


if __name__ == "__main__":
    main()
