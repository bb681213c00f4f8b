import struct
from dataclasses import dataclass, field

# CONSTANTS
MASK32 = 0xFFFFFFFF
ADDRESS_MASK = (1 << 40) - 1
END_ID = 0xFFFFFFFF
LINK_ID = 0xFFFFFFFE
HEAD_CHUNKS = 2048
POOL_GUARD = 32                 # chunks of headroom the walker needs per group
WHOLE_PASS_MARGIN = 1 << 23     # 2^15 pixels in 1/256 pixel
LANES = 8
LANE_COUNTS = (8, 4)
BLOCK_ID = {8: 0x424E00, 4: 0x424E04}

# Groups the registered headroom flag can miss, besides the group it lets through
MISSED_GROUPS = {8: 3, 4: 6}

# REGISTER MAP
REG_IRQ_ENABLE = 0x010
REG_TILE_ORIGIN = 0x014
REG_PASS_SIZE = 0x018
REG_CHUNK_LOG2 = 0x01C
REG_LIST_BASE_LO = 0x020
REG_LIST_BASE_HI = 0x024
REG_RECORD_BASE_LO = 0x028
REG_RECORD_BASE_HI = 0x02C
REG_POOL_END = 0x030

REGISTER_RESET = {
    REG_IRQ_ENABLE: 0,
    REG_TILE_ORIGIN: 0,
    REG_PASS_SIZE: 0,
    REG_CHUNK_LOG2: 3,
    REG_LIST_BASE_LO: 0,
    REG_LIST_BASE_HI: 0,
    REG_RECORD_BASE_LO: 0,
    REG_RECORD_BASE_HI: 0,
    REG_POOL_END: 0,
}

REGISTER_MASK = {
    REG_IRQ_ENABLE: 0x1F,
    REG_TILE_ORIGIN: 0x07FF07FF,
    REG_PASS_SIZE: 0x001F003F,
    REG_CHUNK_LOG2: 0x7,
    REG_LIST_BASE_LO: 0xFFFFFFF0,
    REG_LIST_BASE_HI: 0xFF,
    REG_RECORD_BASE_LO: 0xFFFFFFF0,
    REG_RECORD_BASE_HI: 0xFF,
    REG_POOL_END: 0xFFFFFF,
}

# EVENTS
PASS_DONE = "PASS_DONE"
DECODE_ERR = "DECODE_ERR"
OOM = "OOM"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"{lanes} lanes is not a built configuration")


def id_value(lanes=LANES, revision=1):
    """ID register of the block with this lane count at this metal revision."""
    check_lanes(lanes)
    if lanes == 4 and revision < 2:
        raise ValueError("the four-lane block starts at revision 2")
    return BLOCK_ID[lanes] << 8 | revision & 0xFF


# TILE PLACEMENT

def group_width(lanes):
    return lanes // 2


def tile_place(tx, ty, lanes=LANES):
    """Lane, bank and bank address of tile (tx, ty) of the pass."""
    check_lanes(lanes)
    address = (ty >> 1) << 4 | tx >> 2
    if lanes == 8:
        return tx % 4 + 4 * (ty % 2), 0, address
    return tx % 2 + 2 * (ty % 2), tx >> 1 & 1, address


def group_walk(box, lanes=LANES):
    """Groups of a footprint in issue order: column, row, bank and the (lane, tx, ty) inside.

    Group rows start at the footprint's top row. Four lanes step the 2-wide columns of the
    fixed grid, whose bit 0 is the bank. Eight lanes step 4-wide windows from the footprint's
    left column. Lane l takes the tile of the window whose low bits are its own.
    """
    check_lanes(lanes)
    width = group_width(lanes)
    if lanes == 4:
        for gy in range(box.ty0, box.ty1 + 1, 2):
            for column in range(box.tx0 >> 1, (box.tx1 >> 1) + 1):
                tiles = []
                for lane in range(lanes):
                    tx = width * column + lane % width
                    ty = gy + (lane // width - gy) % 2
                    if box.tx0 <= tx <= box.tx1 and ty <= box.ty1:
                        tiles.append((lane, tx, ty))
                yield column, gy, column & 1, tiles
        return
    for gy in range(box.ty0, box.ty1 + 1, 2):
        for gx in range(box.tx0, box.tx1 + 1, width):
            tiles = []
            for lane in range(lanes):
                tx = gx + (lane % width - gx) % width
                ty = gy + (lane // width - gy) % 2
                if tx <= box.tx1 and ty <= box.ty1:
                    tiles.append((lane, tx, ty))
            yield gx, gy, 0, tiles


# CONFIGURATION

@dataclass
class Config:
    origin_x: int = 0           # signed tiles
    origin_y: int = 0
    width: int = 1              # tiles, 1 to 64
    height: int = 1             # tiles, 1 to 32
    list_base: int = 0          # byte address, 16-byte aligned
    record_base: int = 0
    chunk_log2: int = 3
    pool_end: int = 0           # first chunk beyond the pool
    irq_enable: int = 0

    def register_writes(self):
        origin = (self.origin_x & 0x7FF) | (self.origin_y & 0x7FF) << 16
        size = (self.width - 1) | (self.height - 1) << 16
        return [
            (REG_TILE_ORIGIN, origin),
            (REG_PASS_SIZE, size),
            (REG_CHUNK_LOG2, self.chunk_log2),
            (REG_LIST_BASE_LO, self.list_base & 0xFFFFFFF0),
            (REG_LIST_BASE_HI, self.list_base >> 32 & 0xFF),
            (REG_RECORD_BASE_LO, self.record_base & 0xFFFFFFF0),
            (REG_RECORD_BASE_HI, self.record_base >> 32 & 0xFF),
            (REG_POOL_END, self.pool_end),
            (REG_IRQ_ENABLE, self.irq_enable),
        ]

    @classmethod
    def from_register_writes(cls, writes):
        registers = dict(REGISTER_RESET)
        for address, data in writes:
            if address not in REGISTER_MASK:
                continue
            data &= REGISTER_MASK[address]
            if address == REG_CHUNK_LOG2:
                data = min(max(data, 3), 6)
            registers[address] = data

        origin = registers[REG_TILE_ORIGIN]
        size = registers[REG_PASS_SIZE]
        return cls(
            origin_x=signed(origin, 11),
            origin_y=signed(origin >> 16, 11),
            width=(size & 0x3F) + 1,
            height=(size >> 16 & 0x1F) + 1,
            list_base=registers[REG_LIST_BASE_HI] << 32 | registers[REG_LIST_BASE_LO],
            record_base=registers[REG_RECORD_BASE_HI] << 32 | registers[REG_RECORD_BASE_LO],
            chunk_log2=registers[REG_CHUNK_LOG2],
            pool_end=registers[REG_POOL_END],
            irq_enable=registers[REG_IRQ_ENABLE],
        )


# STREAM BEATS

def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def header_beat(patch_id, count, bound=0, scale=0, end_flag=False, last=False):
    data = (patch_id & MASK32) | (count & 0x1F) << 32 | int(end_flag) << 37
    data |= (bound & 0xFFFF) << 48 | (scale & 0xFFFF) << 64
    return (data, last)


def end_of_pass_beat():
    return header_beat(0, 0, end_flag=True, last=True)


def point_slot(x, y, inverse_w):
    return (x & 0xFFFFFF) | (y & 0xFFFFFF) << 24 | (inverse_w & 0xFFFF) << 48


def point_beats(points):
    """Pack (x, y, 1/w) points, x and y in 1/256 pixel, four to a beat."""
    beats = []
    for start in range(0, len(points), 4):
        data = 0
        for slot, point in enumerate(points[start:start + 4]):
            data |= point_slot(*point) << (64 * slot)
        beats.append((data, start + 4 >= len(points)))
    return beats


def patch_beats(patch_id, points, bound, scale):
    return [header_beat(patch_id, len(points), bound, scale)] + point_beats(points)


# DECODER

@dataclass
class Packet:
    kind: str                   # "patch", "malformed" or "end"
    first_beat: int
    last_beat: int
    patch_id: int = 0
    count: int = 0
    bound: int = 0
    scale: int = 0
    points: list = field(default_factory=list)
    reasons: list = field(default_factory=list)


def header_faults(data, last):
    patch_id = data & MASK32
    count = data >> 32 & 0x1F
    end_flag = data >> 37 & 1
    faults = []
    if count < 3 or count > 16:
        faults.append("count")
    if patch_id in (END_ID, LINK_ID):
        faults.append("reserved id")
    if end_flag and not last:
        faults.append("end flag without tlast")
    if last and not end_flag:
        faults.append("tlast on header")
    return faults


def unpack_points(data, slots):
    points = []
    for slot in range(slots):
        word = data >> (64 * slot)
        points.append((signed(word, 24), signed(word >> 24, 24), word >> 48 & 0xFFFF))
    return points


def decode(beats):
    """Split the beats of a pass into packets, stopping at the end-of-pass beat."""
    packets = []
    state = "header"
    current = None
    discard = None

    for index, (data, last) in enumerate(beats):
        last = bool(last)

        # Discard through the next tlast
        if state == "discard":
            discard.last_beat = index
            if last:
                state = "header"
            continue

        # Header
        if state == "header":
            if data >> 37 & 1 and last:
                packets.append(Packet("end", index, index))
                return packets, index + 1

            faults = header_faults(data, last)
            if faults:
                discard = Packet("malformed", index, index, patch_id=data & MASK32,
                                 count=data >> 32 & 0x1F, reasons=faults)
                packets.append(discard)
                state = "header" if last else "discard"
                continue

            current = Packet("patch", index, index, patch_id=data & MASK32,
                             count=data >> 32 & 0x1F, bound=data >> 48 & 0xFFFF,
                             scale=data >> 64 & 0xFFFF)
            state = "points"
            continue

        # Point beats
        needed = -(-current.count // 4)
        received = index - current.first_beat
        slots = min(4, current.count - 4 * (received - 1))
        current.points += unpack_points(data, slots)
        current.last_beat = index

        if received < needed and last:
            current.kind = "malformed"
            current.reasons = ["early tlast"]
            packets.append(current)
            state = "header"
        elif received == needed and not last:
            current.kind = "malformed"
            current.reasons = ["missing tlast"]
            packets.append(current)
            discard = current
            state = "discard"
        elif received == needed:
            packets.append(current)
            state = "header"

    return packets, len(beats)


# MARGIN AND FOOTPRINT

def fp16_parts(bits):
    exponent = bits >> 10 & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0:
        return fraction, 1
    return 1024 + fraction, exponent


def margin(bound, scale, wmax):
    """Margin in 1/256 pixel, or None when it covers the whole pass."""
    if bound >> 10 & 0x1F == 31 or scale >> 10 & 0x1F == 31:
        return None

    bound_m, bound_e = fp16_parts(bound)
    scale_m, scale_e = fp16_parts(scale)
    product = bound_m * scale_m * wmax
    shift = bound_e + scale_e - 57
    if shift >= 0:
        grown = product << shift
    else:
        grown = -(-product >> -shift)

    if grown >= WHOLE_PASS_MARGIN:
        return None
    return grown


@dataclass
class Footprint:
    tx0: int
    tx1: int
    ty0: int
    ty1: int
    rx0: int
    rx1: int
    ry0: int
    ry1: int


def footprint(points, bound, scale, config):
    """Clamped box and tile rectangle of a patch, or None when it is culled."""
    last_x = 32 * config.width - 1
    last_y = 32 * config.height - 1

    wmax = max(point[2] for point in points)
    grown = margin(bound, scale, wmax)
    if grown is None:
        return Footprint(0, config.width - 1, 0, config.height - 1, 0, last_x, 0, last_y)

    # Grow in 18.8, floor to pixels
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    px0 = (min(xs) - grown) >> 8
    px1 = (max(xs) + grown) >> 8
    py0 = (min(ys) - grown) >> 8
    py1 = (max(ys) + grown) >> 8

    # Cull and clamp to the pass
    rx0 = px0 - 32 * config.origin_x
    rx1 = px1 - 32 * config.origin_x
    ry0 = py0 - 32 * config.origin_y
    ry1 = py1 - 32 * config.origin_y
    if rx1 < 0 or rx0 > last_x or ry1 < 0 or ry0 > last_y:
        return None

    rx0 = min(max(rx0, 0), last_x)
    rx1 = min(max(rx1, 0), last_x)
    ry0 = min(max(ry0, 0), last_y)
    ry1 = min(max(ry1, 0), last_y)
    return Footprint(rx0 >> 5, rx1 >> 5, ry0 >> 5, ry1 >> 5, rx0, rx1, ry0, ry1)


# RECORDS, GRANULES AND GROUPS

@dataclass
class Record:
    patch_id: int
    sequence: int
    box: Footprint
    address: int
    data: int


def record_data(patch_id, sequence, box):
    data = patch_id | sequence << 32
    data |= box.tx0 << 64 | box.tx1 << 70 | box.ty0 << 76 | box.ty1 << 81
    data |= box.rx0 << 86 | box.rx1 << 97 | box.ry0 << 108 | box.ry1 << 118
    return data


@dataclass
class Granule:
    kind: str                   # "data", "link" or "last"
    tile: tuple                 # (tx, ty)
    pointer: int
    address: int
    data: int


@dataclass
class Group:
    patch_id: int               # None for the end-of-pass walk
    column: int                 # origin tx, or tx >> 1 at four lanes
    row: int                    # origin ty
    tiles: list                 # (lane, tx, ty) inside the footprint
    pool_next: int              # allocator pointer before the group
    chunks: list                # chunks granted, in lane order
    bank: int = 0               # bit 0 of the column at four lanes


def granule_data(entries):
    data = 0
    for slot, entry in enumerate(entries):
        data |= entry << (32 * slot)
    return data


@dataclass
class TileState:
    pointer: int
    entries: list = field(default_factory=list)


# PASS

@dataclass
class PassResult:
    config: Config
    packets: list
    records: list
    granules: list
    groups: list
    image: dict                 # byte address to 128-bit value
    patch_count: int
    cull_count: int
    error_count: int
    record_count: int
    pool_next: int
    events: set
    beats_used: int
    lanes: int
    collisions: list            # addresses written twice
    pool_end_safe: int          # smallest POOL_END that never holds a group back
    pool_end_hang: int          # below this a group is held back for sure

    def stalls(self, pool_end):
        return pool_end < self.pool_end_safe

    def image_lines(self):
        return sorted(self.image.items())


class Binner:
    def __init__(self, config, lanes=LANES):
        check_lanes(lanes)
        self.config = config
        self.lanes = lanes
        self.pool_next = HEAD_CHUNKS
        self.tiles = {}
        self.granules = []
        self.groups = []
        self.records = []
        self.writes = []

        for ty in range(32):
            for tx in range(64):
                self.tiles[tx, ty] = TileState(pointer=(64 * ty + tx) << config.chunk_log2)

    def write(self, address, data):
        self.writes.append((address & ADDRESS_MASK, data))

    def write_granule(self, kind, tile, pointer, data):
        address = (self.config.list_base + 16 * pointer) & ADDRESS_MASK
        self.granules.append(Granule(kind, tile, pointer, address, data))
        self.write(address, data)

    def append(self, tx, ty, patch_id, group):
        state = self.tiles[tx, ty]
        if len(state.entries) < 3:
            state.entries.append(patch_id)
            return

        self.write_granule("data", (tx, ty), state.pointer,
                           granule_data(state.entries + [patch_id]))
        state.entries = []
        state.pointer += 1

        # Link to a pool chunk
        link_slot = (1 << self.config.chunk_log2) - 1
        if state.pointer & link_slot == link_slot:
            chunk = self.pool_next
            self.pool_next += 1
            group.chunks.append(chunk)
            target = chunk << self.config.chunk_log2
            self.write_granule("link", (tx, ty), state.pointer, LINK_ID | target << 32)
            state.pointer = target

    def walk(self, patch_id, box):
        for column, row, bank, tiles in group_walk(box, self.lanes):
            group = Group(patch_id, column, row, [], self.pool_next, [], bank)
            for lane, tx, ty in tiles:
                group.tiles.append((lane, tx, ty))
                self.append(tx, ty, patch_id, group)
            self.groups.append(group)

    def bin(self, patch_id, box):
        sequence = len(self.records)
        address = (self.config.record_base + 16 * sequence) & ADDRESS_MASK
        data = record_data(patch_id, sequence, box)
        self.records.append(Record(patch_id, sequence, box, address, data))
        self.write(address, data)
        self.walk(patch_id, box)

    def flush(self):
        for ty in range(self.config.height):
            for tx in range(self.config.width):
                state = self.tiles[tx, ty]
                entries = state.entries + [END_ID] * (4 - len(state.entries))
                self.write_granule("last", (tx, ty), state.pointer, granule_data(entries))


def run_pass(config, beats, lanes=LANES):
    """Bin one pass: its configuration and its beats as (tdata, tlast) pairs."""
    # The pass runs on the fields as the register block stores them
    config = Config.from_register_writes(config.register_writes())
    binner = Binner(config, lanes)
    packets, beats_used = decode(beats)
    patch_count = cull_count = error_count = 0
    events = set()

    for packet in packets:
        if packet.kind == "malformed":
            error_count += 1
            events.add(DECODE_ERR)
        elif packet.kind == "patch":
            patch_count += 1
            box = footprint(packet.points, packet.bound, packet.scale, config)
            if box is None:
                cull_count += 1
            else:
                binner.bin(packet.patch_id, box)
        else:
            binner.flush()
            events.add(PASS_DONE)

    # Pool headroom
    # The walker sees POOL_NEXT through registers that can miss the chunks of
    # the groups issued just before, so between the two thresholds whether a
    # group is held back depends on timing.
    starts = [group.pool_next for group in binner.groups]
    if starts:
        pool_end_safe = starts[-1] + POOL_GUARD
        pool_end_hang = starts[max(len(starts) - 1 - MISSED_GROUPS[lanes], 0)] + POOL_GUARD
    else:
        pool_end_safe = pool_end_hang = 0
    if config.pool_end < pool_end_safe:
        events.add(OOM)

    image = {}
    collisions = []
    for address, data in binner.writes:
        if address in image:
            collisions.append(address)
        image[address] = data

    return PassResult(
        config=config,
        packets=packets,
        records=binner.records,
        granules=binner.granules,
        groups=binner.groups,
        image=image,
        patch_count=patch_count,
        cull_count=cull_count,
        error_count=error_count,
        record_count=len(binner.records),
        pool_next=binner.pool_next,
        events=events,
        beats_used=beats_used,
        lanes=lanes,
        collisions=collisions,
        pool_end_safe=pool_end_safe,
        pool_end_hang=pool_end_hang,
    )
