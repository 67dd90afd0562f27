from typing import NamedTuple

import numpy as np

# SIZES
STREAMS = 4
RING_SLOTS = 4
BEATS_PER_BLOCK = 96
SAMPLES_PER_BEAT = 4
MAX_WIDTH_BLOCKS = 240
MAX_HEIGHT_BLOCKS = 135
MIN_BLOCKS_PER_FRAME = 12
ADDRESS_MASK = (1 << 40) - 1

LUMA = 0
CB = 1
CR = 2
PLANE_BLOCK_SIZE = (16, 8, 8)

DEFAULT_WEIGHTS = tuple(96 - 3 * i if i < 32 else 0 for i in range(64))

# REGISTERS
REG_ID = 0x000
REG_STATUS = 0x004
REG_GEOMETRY = 0x008
REG_VALID_CMD = 0x00C
ID_VALUE = 0x544E5231
STREAM_CFG_BYPASS = 1 << 16


def reg_base_lo(stream):
    return 0x010 + 0x10 * stream


def reg_base_hi(stream):
    return 0x014 + 0x10 * stream


def reg_stream_cfg(stream):
    return 0x018 + 0x10 * stream


def reg_frame(stream):
    return 0x01C + 0x10 * stream


def reg_weight(index):
    return 0x100 + 4 * index


def register_reset_values():
    values = {
        REG_ID: ID_VALUE,
        REG_STATUS: 0,
        REG_GEOMETRY: (135 << 16) | 240,
        REG_VALID_CMD: 0,
    }
    for stream in range(STREAMS):
        values[reg_base_lo(stream)] = 0
        values[reg_base_hi(stream)] = stream
        values[reg_stream_cfg(stream)] = (255 << 8) | 24
        values[reg_frame(stream)] = 0xFFFF
    for index, weight in enumerate(DEFAULT_WEIGHTS):
        values[reg_weight(index)] = weight
    return values


def register_write_masks():
    # Bits that a write changes, for the registers that keep what is written.
    masks = {REG_GEOMETRY: 0x00FF00FF}
    for stream in range(STREAMS):
        masks[reg_base_lo(stream)] = 0xFFFFFF00
        masks[reg_base_hi(stream)] = 0xFF
        masks[reg_stream_cfg(stream)] = STREAM_CFG_BYPASS | 0xFF1F
        masks[reg_frame(stream)] = 0x1FFFF
    for index in range(64):
        masks[reg_weight(index)] = 0x7F
    return masks


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# DESCRIPTORS
class Descriptor(NamedTuple):
    stream: int
    frame_start: int
    mvx: int
    mvy: int


def encode_descriptor(stream, frame_start, mvx, mvy):
    return (stream & 3) | ((1 if frame_start else 0) << 2) | ((mvx & 0xFFF) << 4) | ((mvy & 0xFFF) << 16)


def decode_descriptor(word):
    return Descriptor(word & 3, (word >> 2) & 1, sign_extend(word >> 4, 12), sign_extend(word >> 16, 12))


# BEAT ORDER
def beat_location(beat):
    # Plane and the offset of sample 0 from the block's corner in that plane.
    if beat < 64:
        sub_block = beat >> 2
        return LUMA, 4 * (sub_block & 3), 4 * (sub_block >> 2) + (beat & 3)
    plane = CB if beat < 80 else CR
    sub_block = ((beat - 64) & 15) >> 2
    return plane, 4 * (sub_block & 1), 4 * (sub_block >> 1) + (beat & 3)


def pack_beat(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (int(sample) & 0xFF) << (8 * k)
    return word


def unpack_beat(word):
    return [(word >> (8 * k)) & 0xFF for k in range(SAMPLES_PER_BEAT)]


def block_to_beats(luma, cb, cr):
    planes = (luma, cb, cr)
    beats = []
    for beat in range(BEATS_PER_BLOCK):
        plane, x, y = beat_location(beat)
        beats.append(pack_beat(planes[plane][y, x:x + 4]))
    return beats


def beats_to_block(beats):
    planes = [np.zeros((size, size), dtype=np.uint8) for size in PLANE_BLOCK_SIZE]
    for beat, word in enumerate(beats):
        plane, x, y = beat_location(beat)
        planes[plane][y, x:x + 4] = unpack_beat(word)
    return tuple(planes)


# FRAMES
class Frame:
    def __init__(self, width_blocks, height_blocks, luma=None, cb=None, cr=None):
        self.width_blocks = width_blocks
        self.height_blocks = height_blocks
        shapes = [(size * height_blocks, size * width_blocks) for size in PLANE_BLOCK_SIZE]
        given = (luma, cb, cr)
        self.planes = []
        for plane, shape in enumerate(shapes):
            if given[plane] is None:
                self.planes.append(np.zeros(shape, dtype=np.uint8))
            else:
                array = np.asarray(given[plane], dtype=np.uint8)
                if array.shape != shape:
                    raise ValueError(f"plane {plane} has shape {array.shape}, expected {shape}")
                self.planes.append(array.copy())

    @classmethod
    def random(cls, width_blocks, height_blocks, generator):
        frame = cls(width_blocks, height_blocks)
        for plane in frame.planes:
            plane[:] = generator.integers(0, 256, size=plane.shape, dtype=np.uint8)
        return frame

    def copy(self):
        return Frame(self.width_blocks, self.height_blocks, *self.planes)

    def block(self, bx, by):
        result = []
        for plane, size in zip(self.planes, PLANE_BLOCK_SIZE):
            result.append(plane[size * by:size * (by + 1), size * bx:size * (bx + 1)].copy())
        return tuple(result)

    def put_block(self, bx, by, luma, cb, cr):
        for plane, size, values in zip(self.planes, PLANE_BLOCK_SIZE, (luma, cb, cr)):
            plane[size * by:size * (by + 1), size * bx:size * (bx + 1)] = values

    def __eq__(self, other):
        if not isinstance(other, Frame):
            return NotImplemented
        return all(np.array_equal(mine, theirs) for mine, theirs in zip(self.planes, other.planes))


# PREDICTION
def plane_vector(mvx, mvy, plane):
    if plane == LUMA:
        return mvx, mvy
    return mvx >> 1, mvy >> 1


def predict(reference_plane, x0, y0, width, height, vx, vy):
    plane_height, plane_width = reference_plane.shape
    xs = np.arange(x0, x0 + width)[None, :] + (vx >> 2)
    ys = np.arange(y0, y0 + height)[:, None] + (vy >> 2)
    fx = vx & 3
    fy = vy & 3
    x_left = np.clip(xs, 0, plane_width - 1)
    x_right = np.clip(xs + 1, 0, plane_width - 1)
    y_top = np.clip(ys, 0, plane_height - 1)
    y_bottom = np.clip(ys + 1, 0, plane_height - 1)
    reference = reference_plane.astype(np.int64)
    a = reference[y_top, x_left]
    b = reference[y_top, x_right]
    c = reference[y_bottom, x_left]
    d = reference[y_bottom, x_right]
    total = (4 - fx) * (4 - fy) * a + fx * (4 - fy) * b + (4 - fx) * fy * c + fx * fy * d
    return (total + 8) >> 4


# FILTER
def weight_index(sad):
    return min(sad >> 4, 63)


def blend_sub_block(current, prediction, weights, bypass=False):
    current = np.asarray(current, dtype=np.int64)
    prediction = np.asarray(prediction, dtype=np.int64)
    sad = int(np.abs(current - prediction).sum())
    weight = 0 if bypass else weights[weight_index(sad)]
    output = (weight * prediction + (128 - weight) * current + 64) >> 7
    return output, sad, weight


def blend_plane_block(current, prediction, weights, trace=None, plane=LUMA, bypass=False):
    output = np.zeros(current.shape, dtype=np.int64)
    for sy in range(current.shape[0] // 4):
        for sx in range(current.shape[1] // 4):
            rows = slice(4 * sy, 4 * sy + 4)
            columns = slice(4 * sx, 4 * sx + 4)
            values, sad, weight = blend_sub_block(current[rows, columns], prediction[rows, columns], weights, bypass)
            output[rows, columns] = values
            if trace is not None:
                trace.append((plane, sx, sy, sad, weight))
    return output.astype(np.uint8)


def process_block(luma, cb, cr, reference, bx, by, mvx, mvy, weights=DEFAULT_WEIGHTS, trace=None, bypass=False):
    # A block without a reference leaves unchanged.
    current = (np.asarray(luma), np.asarray(cb), np.asarray(cr))
    if reference is None:
        return tuple(plane.astype(np.uint8).copy() for plane in current)
    outputs = []
    for plane, size in enumerate(PLANE_BLOCK_SIZE):
        vx, vy = plane_vector(mvx, mvy, plane)
        prediction = predict(reference.planes[plane], size * bx, size * by, size, size, vx, vy)
        values = current[plane].astype(np.int64)
        outputs.append(blend_plane_block(values, prediction, weights, trace, plane, bypass))
    return tuple(outputs)


# MEMORY LAYOUT
class Burst(NamedTuple):
    address: int
    length: int
    beats: list


def slot_base(base, shift, slot):
    return (base + (slot << shift)) & ADDRESS_MASK


def luma_plane_address(base, shift, slot):
    return slot_base(base, shift, slot)


def chroma_plane_address(base, shift, slot):
    return (slot_base(base, shift, slot) + (1 << (shift - 1))) & ADDRESS_MASK


def chroma_tile_rows(height_blocks):
    return (height_blocks + 1) // 2


def luma_tile_address(plane_address, width_blocks, tx, ty):
    return plane_address + ((ty * width_blocks + tx) << 8)


def chroma_tile_address(plane_address, width_blocks, tx, cty):
    return plane_address + ((cty * width_blocks + tx) << 8)


def interleave_chroma(cb_row, cr_row):
    row = np.zeros(16, dtype=np.uint8)
    row[0::2] = cb_row
    row[1::2] = cr_row
    return row


def write_back_bursts(luma, cb, cr, bx, by, width_blocks, base, shift, slot):
    luma_address = luma_tile_address(luma_plane_address(base, shift, slot), width_blocks, bx, by)
    luma_beats = [bytes(np.asarray(luma[row], dtype=np.uint8)) for row in range(16)]
    chroma_address = chroma_tile_address(chroma_plane_address(base, shift, slot), width_blocks, bx, by >> 1)
    chroma_address += 128 * (by & 1)
    chroma_beats = [bytes(interleave_chroma(cb[row], cr[row])) for row in range(8)]
    return [Burst(luma_address, 15, luma_beats), Burst(chroma_address, 7, chroma_beats)]


class Memory:
    # Sparse memory of 16-byte rows, as the AXI port sees it.
    def __init__(self):
        self.rows = {}

    def write_burst(self, burst):
        for beat, data in enumerate(burst.beats):
            self.rows[burst.address + 16 * beat] = bytes(data)

    def read_burst(self, address, length=15):
        return [self.rows.get(address + 16 * beat, bytes(16)) for beat in range(length + 1)]


def store_frame(memory, frame, base, shift, slot):
    for by in range(frame.height_blocks):
        for bx in range(frame.width_blocks):
            for burst in write_back_bursts(*frame.block(bx, by), bx, by, frame.width_blocks, base, shift, slot):
                memory.write_burst(burst)


def load_frame(memory, width_blocks, height_blocks, base, shift, slot):
    frame = Frame(width_blocks, height_blocks)
    luma, cb, cr = frame.planes
    luma_plane = luma_plane_address(base, shift, slot)
    chroma_plane = chroma_plane_address(base, shift, slot)
    for ty in range(height_blocks):
        for tx in range(width_blocks):
            rows = memory.read_burst(luma_tile_address(luma_plane, width_blocks, tx, ty))
            for row, data in enumerate(rows):
                luma[16 * ty + row, 16 * tx:16 * tx + 16] = list(data)
    for cty in range(chroma_tile_rows(height_blocks)):
        for tx in range(width_blocks):
            rows = memory.read_burst(chroma_tile_address(chroma_plane, width_blocks, tx, cty))
            for row, data in enumerate(rows):
                y = 16 * cty + row
                if y >= 8 * height_blocks:
                    break
                cb[y, 8 * tx:8 * tx + 8] = list(data[0::2])
                cr[y, 8 * tx:8 * tx + 8] = list(data[1::2])
    return frame


# GRANULES AND VALIDITY
def granule_columns(width_blocks):
    return (width_blocks + 1) // 2


def granule_rows(height_blocks):
    return (height_blocks + 1) // 2


def luma_tile_granule(tx, ty, width_blocks):
    return (ty >> 1) * granule_columns(width_blocks) + (tx >> 1)


def chroma_tile_granule(tx, cty, width_blocks):
    return cty * granule_columns(width_blocks) + (tx >> 1)


def validity_word_bit(granule):
    return granule >> 7, granule & 127


def validity_address(slot, word):
    return slot * 64 + word


def granule_last_block(granule, width_blocks, height_blocks):
    gx = granule % granule_columns(width_blocks)
    gy = granule // granule_columns(width_blocks)
    return min(2 * gx + 1, width_blocks - 1), min(2 * gy + 1, height_blocks - 1)


def completed_granule(bx, by, width_blocks, height_blocks):
    # Granule whose bit is set when this block's writes retire, or None.
    granule = luma_tile_granule(bx, by, width_blocks)
    if granule_last_block(granule, width_blocks, height_blocks) == (bx, by):
        return granule
    return None


class ValidityMemory:
    def __init__(self):
        self.words = [[0] * (RING_SLOTS * 64) for _ in range(STREAMS)]

    def clear_slot(self, stream, slot):
        for word in range(64):
            self.words[stream][validity_address(slot, word)] = 0

    def fill_slot(self, stream, slot):
        for word in range(64):
            self.words[stream][validity_address(slot, word)] = (1 << 128) - 1

    def set_granule(self, stream, slot, granule):
        word, bit = validity_word_bit(granule)
        self.words[stream][validity_address(slot, word)] |= 1 << bit

    def granule_valid(self, stream, slot, granule):
        word, bit = validity_word_bit(granule)
        return bool((self.words[stream][validity_address(slot, word)] >> bit) & 1)


# TILE CACHE BANKS
def tile_bank(row, tile_column):
    return (row + 2 * tile_column) & 3


def bank_word_address(cache_set, row):
    return cache_set * 4 + (row >> 2)


def window_tiles(bx, by, mvx, mvy, width_blocks, height_blocks):
    # Top-left luma and chroma tiles of the block's reference window, after clamping.
    luma_x = min(max(16 * bx + (mvx >> 2), 0), 16 * width_blocks - 1)
    luma_y = min(max(16 * by + (mvy >> 2), 0), 16 * height_blocks - 1)
    cvx, cvy = plane_vector(mvx, mvy, CB)
    chroma_x = min(max(8 * bx + (cvx >> 2), 0), 8 * width_blocks - 1)
    chroma_y = min(max(8 * by + (cvy >> 2), 0), 8 * height_blocks - 1)
    return (luma_x // 16, luma_y // 16), (chroma_x // 8, chroma_y // 16)


def window_tile_list(bx, by, mvx, mvy, width_blocks, height_blocks):
    # Every tile that a read of this block may fetch, as (plane, tx, ty) with plane LUMA or CB.
    (ltx, lty), (ctx, cty) = window_tiles(bx, by, mvx, mvy, width_blocks, height_blocks)
    tiles = []
    for dy in range(2):
        for dx in range(2):
            if ltx + dx < width_blocks and lty + dy < height_blocks:
                tiles.append((LUMA, ltx + dx, lty + dy))
    for dy in range(2):
        for dx in range(2):
            if ctx + dx < width_blocks and cty + dy < chroma_tile_rows(height_blocks):
                tiles.append((CB, ctx + dx, cty + dy))
    return tiles


# FRAME RING
class BlockPlace(NamedTuple):
    bx: int
    by: int
    write_slot: int
    read_slot: int
    use_ref: bool


class StreamRing:
    def __init__(self):
        self.frame = 0xFFFF
        self.have = False
        self.previous_complete = False
        self.declared_complete = False
        self.count = None
        self.use_ref = False

    def write_frame_register(self, frame, have):
        # Software declares the current frame complete when it writes HAVE = 1.
        self.frame = frame & 0xFFFF
        self.have = bool(have)
        self.declared_complete = bool(have)

    def accept(self, frame_start, width_blocks, height_blocks):
        blocks = width_blocks * height_blocks
        if frame_start:
            complete = self.declared_complete or self.count == blocks
            self.use_ref = self.have and complete
            self.previous_complete = complete
            self.have = True
            self.declared_complete = False
            self.frame = (self.frame + 1) & 0xFFFF
            self.count = 0
        if self.count is None:
            raise ValueError("the first block of a stream after reset must start a frame")
        if self.count >= blocks:
            raise ValueError("a frame holds W*H blocks at most")
        place = BlockPlace(self.count % width_blocks, self.count // width_blocks,
                           self.frame & 3, (self.frame - 1) & 3, self.use_ref)
        self.count += 1
        return place

    def fab_reset(self):
        self.have = False
        self.use_ref = False


# BANDWIDTH CAP
class TokenBucket:
    LIMIT = 16383
    COST = 4096

    def __init__(self, rate=255):
        self.rate = rate
        self.level = self.LIMIT

    def step(self, wants_burst):
        # One core cycle: the test uses the level before this cycle's addition.
        issued = wants_burst and self.level >= self.COST
        if issued:
            self.level -= self.COST
        self.level = min(self.level + self.rate, self.LIMIT)
        return issued


def bypass_switch_allowed(matches, old, new):
    # matches holds (filtered, passed) for each sub-block of one stream in output order after BYPASS changed from
    # old to new under traffic. Each must be one or the other whole, and none may use old after one used new.
    switched = False
    for filtered, passed in matches:
        if not (filtered or passed):
            return False
        if filtered and passed:
            continue
        if passed == new:
            switched = True
        elif switched:
            return False
    return True


# BLOCK AND FRAME DRIVER
class TnrModel:
    def __init__(self, width_blocks=MAX_WIDTH_BLOCKS, height_blocks=MAX_HEIGHT_BLOCKS, weights=DEFAULT_WEIGHTS):
        self.width_blocks = width_blocks
        self.height_blocks = height_blocks
        self.weights = list(weights)
        self.rings = [StreamRing() for _ in range(STREAMS)]
        self.slots = {}
        self.last_places = [None] * STREAMS
        self.bypass = [False] * STREAMS
        self.registers = register_reset_values()
        self.registers[REG_GEOMETRY] = (height_blocks << 16) | width_blocks
        for index, weight in enumerate(self.weights):
            self.registers[reg_weight(index)] = weight

    def core_reset(self):
        self.__init__(self.width_blocks, self.height_blocks, DEFAULT_WEIGHTS)

    def fab_reset(self):
        # Each sub-block in flight at the reset leaves filtered or unchanged whole, so the caller checks it loosely.
        for ring in self.rings:
            ring.fab_reset()

    # REGISTER FILE
    def write_register(self, address, value):
        # GEOMETRY, BASE, SHIFT and BYPASS may change only while their streams are idle, which the caller keeps.
        address &= 0xFFC
        masks = register_write_masks()
        if address not in masks:
            return
        mask = masks[address]
        self.registers[address] = (self.registers[address] & ~mask) | (value & mask)
        stream = (address >> 4) - 1
        if address == REG_GEOMETRY:
            self.width_blocks = value & 0xFF
            self.height_blocks = (value >> 16) & 0xFF
        elif address >= reg_weight(0):
            self.weights[(address - reg_weight(0)) >> 2] = value & 0x7F
        elif address == reg_stream_cfg(stream):
            self.bypass[stream] = bool(value & STREAM_CFG_BYPASS)
        elif address == reg_frame(stream):
            self.rings[stream].write_frame_register(value & 0xFFFF, (value >> 16) & 1)

    def read_register(self, address):
        address &= 0xFFC
        stream = (address >> 4) - 1
        if address < reg_weight(0) and address == reg_frame(stream):
            ring = self.rings[stream]
            return ring.frame | (int(ring.have) << 16) | (int(ring.previous_complete) << 17)
        return self.registers.get(address, 0)

    def load_reference(self, stream, slot, frame, frame_number=None):
        # Stands for a preloaded slot, VALID_CMD and a write of FRAME with HAVE = 1.
        self.slots[(stream, slot)] = frame.copy()
        number = slot if frame_number is None else frame_number
        if number & 3 != slot:
            raise ValueError("the frame number must select the slot")
        self.rings[stream].write_frame_register(number, True)

    def block(self, descriptor_word, beats):
        descriptor = decode_descriptor(descriptor_word)
        ring = self.rings[descriptor.stream]
        place = ring.accept(descriptor.frame_start, self.width_blocks, self.height_blocks)
        self.last_places[descriptor.stream] = place
        key = (descriptor.stream, place.write_slot)
        if descriptor.frame_start:
            self.slots[key] = Frame(self.width_blocks, self.height_blocks)
        reference = self.slots.get((descriptor.stream, place.read_slot)) if place.use_ref else None
        luma, cb, cr = beats_to_block(beats)
        output = process_block(luma, cb, cr, reference, place.bx, place.by,
                               descriptor.mvx, descriptor.mvy, self.weights, bypass=self.bypass[descriptor.stream])
        self.slots[key].put_block(place.bx, place.by, *output)
        return block_to_beats(*output)

    def frame(self, stream, frame, vectors=None):
        output = Frame(self.width_blocks, self.height_blocks)
        for by in range(self.height_blocks):
            for bx in range(self.width_blocks):
                mvx, mvy = (0, 0) if vectors is None else (int(vectors[by][bx][0]), int(vectors[by][bx][1]))
                word = encode_descriptor(stream, bx == 0 and by == 0, mvx, mvy)
                beats = self.block(word, block_to_beats(*frame.block(bx, by)))
                output.put_block(bx, by, *beats_to_block(beats))
        return output


def run_interleaved(model, inputs, vectors=None):
    # Frames of every stream, interleaved block by block in stream order, as the bench sends them.
    streams = sorted(inputs)
    outputs = {stream: [] for stream in streams}
    frame_count = len(inputs[streams[0]])
    for index in range(frame_count):
        results = {stream: Frame(model.width_blocks, model.height_blocks) for stream in streams}
        for by in range(model.height_blocks):
            for bx in range(model.width_blocks):
                for stream in streams:
                    field = None if vectors is None else vectors[stream][index]
                    mvx, mvy = (0, 0) if field is None else (int(field[by][bx][0]), int(field[by][bx][1]))
                    word = encode_descriptor(stream, bx == 0 and by == 0, mvx, mvy)
                    source = inputs[stream][index].block(bx, by)
                    beats = model.block(word, block_to_beats(*source))
                    results[stream].put_block(bx, by, *beats_to_block(beats))
        for stream in streams:
            outputs[stream].append(results[stream])
    return outputs


if __name__ == "__main__":
    generator = np.random.default_rng(1)
    model = TnrModel(4, 3)
    clean = Frame.random(4, 3, generator)
    first = model.frame(0, clean)
    second = model.frame(0, clean)
    print("first frame passes through:", first == clean)
    print("second frame of a still scene is unchanged:", second == clean)
