# Singaraja-HDR reference model

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

LANES = 4
TILE_WIDTH = 32
TILE_HEIGHT = 16
BLOCK_SIZE = 16
REGION_WIDTH = 64
REGION_HEIGHT = 32
FULL_SCALE = (1 << 24) - 1
MANTISSA_MAX = (1 << 15) - 1
NO_MATCH = 0xFFFF
WORD_BYTES = 16
BEAT_BYTES = 64
PAGE_BYTES = 4096
VECTOR_ROW_BYTES = 512
MEMORY_BYTES = 1 << 22
ADDRESS_SPACE = 1 << 40

DX_OFFSETS = np.arange(-16, 16, 2)
DY_OFFSETS = np.arange(-8, 8, 2)

KIND_DESCRIPTOR = 0
KIND_RAW = 1
KIND_REGION = 2
KIND_MERGED = 0
KIND_VECTORS = 1

FILL_WORDS = 321
RESULT_WORDS = 65

MANTISSA_WEIGHTS = np.int64(1) << np.arange(15, dtype=np.int64)
EXPONENT_WEIGHTS = np.int64(1) << np.arange(5, dtype=np.int64)

REGISTER_CTRL = 0x000
REGISTER_INT_STATUS = 0x008
REGISTER_INT_ENABLE = 0x00C
REGISTER_GEOMETRY = 0x010
REGISTER_RAW_BASE = 0x014
REGISTER_REF_BASE = 0x01C
REGISTER_OUT_BASE = 0x024
REGISTER_VEC_IN_BASE = 0x02C
REGISTER_VEC_OUT_BASE = 0x034
REGISTER_STRIDE = 0x03C
REGISTER_GAIN = 0x040
REGISTER_SAT_LEVEL = 0x044
REGISTER_NOISE_FLOOR = 0x048
REGISTER_GHOST_THRESHOLD = 0x04C
REGISTER_GHOST_SLOPE = 0x050
REGISTER_RECURSION_WEIGHT = 0x054
REGISTER_MOTION_PENALTY = 0x058


@dataclass(frozen=True)
class Settings:
    tiles: int = 60
    rows: int = 270
    raw_base: int = 0
    ref_base: int = 0
    out_base: int = 0
    vec_in_base: int = 0
    vec_out_base: int = 0
    stride: int = 15360
    gain: int = 0x0100
    sat_level: int = 0xFFC0
    noise_floor: int = 0x0040
    ghost_threshold: int = 0x001000
    ghost_slope: int = 4
    recursion_weight: int = 0x40
    motion_penalty: int = 4
    exposure: int = 0
    first_frame: int = 0


@dataclass
class TileRecord:
    lane: int
    tx: int
    ty: int
    tile_x: int
    tile_y: int
    predictor: tuple
    region_origin: tuple
    rox: int
    roy: int
    vectors: list
    region_addresses: list


@dataclass
class FrameTrace:
    fill_kinds: list = field(default_factory=list)
    fill_words: list = field(default_factory=list)
    result_kinds: list = field(default_factory=list)
    result_words: list = field(default_factory=list)
    tiles: list = field(default_factory=list)


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Frame geometry

def frame_size(tiles, rows):
    return LANES * tiles * TILE_WIDTH, rows * TILE_HEIGHT


def tile_origin(lane, tx, ty, tiles):
    return (lane * tiles + tx) * TILE_WIDTH, ty * TILE_HEIGHT


def tile_order(tiles, rows):
    return [(tx, ty) for ty in range(rows) for tx in range(tiles)]


def check_geometry(tiles, rows):
    if not 1 <= tiles <= 60 or not 2 <= rows <= 270:
        raise ValueError(f"geometry T={tiles} R={rows} is refused")


# Predictor and reference region

def predictor(vx, vy):
    px = clamp(((vx + 4) // 8) * 8, -8, 16)
    py = clamp(vy & ~1, -6, 8)
    return px, py


def region_origin(tile_x, tile_y, px, py, width, height):
    ox = clamp(tile_x - 16 + px, 0, width - REGION_WIDTH)
    oy = clamp(tile_y - 8 + py, 0, height - REGION_HEIGHT)
    return ox, oy, ox - tile_x, oy - tile_y


# Block floating point

def unpack_words(words):
    words = np.asarray(words, dtype=np.uint8)
    bits = np.unpackbits(words, axis=-1, bitorder="little").astype(np.int64)
    mantissas = bits[..., :120].reshape(words.shape[:-1] + (8, 15)) @ MANTISSA_WEIGHTS
    exponents = bits[..., 120:125] @ EXPONENT_WEIGHTS
    return (mantissas << exponents[..., None]) & FULL_SCALE


def pack_fields(values):
    values = np.asarray(values, dtype=np.int64)
    if values.min() < 0 or values.max() > FULL_SCALE:
        raise ValueError("a packed value lies outside 24 bits")
    largest = values.max(axis=-1)
    exponents = np.zeros_like(largest)
    for shift in range(1, 10):
        exponents = np.where(largest >= 1 << (14 + shift), shift, exponents)
    half = (np.int64(1) << exponents) >> 1
    mantissas = (values + half[..., None]) >> exponents[..., None]
    return np.minimum(mantissas, MANTISSA_MAX), exponents


def pack_values(values):
    mantissas, exponents = pack_fields(values)
    shape = mantissas.shape[:-1]
    bits = np.zeros(shape + (128,), dtype=np.uint8)
    mantissa_bits = (mantissas[..., None] >> np.arange(15)) & 1
    bits[..., :120] = mantissa_bits.reshape(shape + (120,))
    bits[..., 120:125] = (exponents[..., None] >> np.arange(5)) & 1
    return np.packbits(bits, axis=-1, bitorder="little")


# Exposure normalization and log-luma

def normalize(pixels, gain):
    pixels = np.asarray(pixels, dtype=np.int64)
    return np.minimum((pixels * gain) >> 8, FULL_SCALE)


def clip_level(sat_level, gain):
    return min((sat_level * gain) >> 8, FULL_SCALE)


def log_luma(sums):
    sums = np.asarray(sums, dtype=np.int64)
    positions = np.frexp(sums.astype(np.float64))[1].astype(np.int64) - 1
    positions = np.maximum(positions, 0)
    fraction = ((sums << 3) >> positions) & 7
    return np.where(sums == 0, 0, 8 * positions + fraction)


def quad_sums(pixels):
    return pixels[0::2, 0::2] + pixels[0::2, 1::2] + pixels[1::2, 0::2] + pixels[1::2, 1::2]


def raw_luma_plane(raw, settings):
    limit = clip_level(settings.sat_level, settings.gain)
    clipped = np.minimum(normalize(raw, settings.gain), limit)
    return log_luma(quad_sums(clipped))


def region_luma_plane(region, settings):
    limit = clip_level(settings.sat_level, settings.gain)
    return log_luma(quad_sums(np.minimum(region, limit)))


# Motion search

def candidate_grid(block, px, py, rox, roy):
    vx = np.broadcast_to(px + DX_OFFSETS[None, :], (8, 16))
    vy = np.broadcast_to(py + DY_OFFSETS[:, None], (8, 16))
    column = BLOCK_SIZE * block + vx - rox
    row = vy - roy
    if np.any(column % 2) or np.any(row % 2):
        raise ValueError("a candidate breaks the Bayer phase")
    cx = column // 2
    cy = row // 2
    in_frame = (cx >= 0) & (cx <= 24) & (cy >= 0) & (cy <= 8)
    return vx, vy, cx, cy, in_frame


def candidate_penalties(motion_penalty):
    steps = np.abs(DX_OFFSETS)[None, :] + np.abs(DY_OFFSETS)[:, None]
    return motion_penalty * steps // 2


def candidate_values(raw_plane, region_plane, block, px, py, rox, roy, motion_penalty):
    vx, vy, cx, cy, in_frame = candidate_grid(block, px, py, rox, roy)
    windows = sliding_window_view(region_plane, (8, 8))
    samples = raw_plane[:, 8 * block:8 * block + 8]
    sad_map = np.abs(windows - samples).sum(axis=(2, 3))
    sad = np.where(in_frame, sad_map[np.clip(cy, 0, 8), np.clip(cx, 0, 24)], NO_MATCH)
    value = np.minimum(sad + candidate_penalties(motion_penalty), NO_MATCH)
    value = np.where(in_frame, value, NO_MATCH)
    return vx, vy, sad, value


def search_block(raw_plane, region_plane, block, px, py, rox, roy, motion_penalty):
    vx, vy, sad, value = candidate_values(raw_plane, region_plane, block, px, py, rox, roy,
                                          motion_penalty)

    # Take the first minimum in scan order, which is what a strict-less update keeps
    index = int(np.argmin(value))
    if value.flat[index] < NO_MATCH:
        return int(vx.flat[index]), int(vy.flat[index]), int(sad.flat[index])
    return px, py, NO_MATCH


# Warped read and blend

def warped_reference(region, block, vx, vy, rox, roy):
    row = vy - roy
    column = BLOCK_SIZE * block + vx - rox
    if not (0 <= row <= REGION_HEIGHT - TILE_HEIGHT and 0 <= column <= REGION_WIDTH - BLOCK_SIZE):
        raise ValueError("the aligned block leaves the region")
    return region[row:row + TILE_HEIGHT, column:column + BLOCK_SIZE]


def blend_weights(raw, normalized, reference, block_sad, settings):
    raw = np.asarray(raw, dtype=np.int64)
    if settings.exposure == 0:
        excluded = raw >= settings.sat_level
    else:
        excluded = raw < settings.noise_floor
    difference = np.abs(normalized - reference)
    excess = np.maximum(difference - settings.ghost_threshold, 0)
    ghost = np.minimum(256, (excess >> settings.ghost_slope) + (block_sad >> 6))
    weight = settings.recursion_weight + (((256 - settings.recursion_weight) * ghost) >> 8)
    return np.where(excluded, 0, weight)


def blend(raw, normalized, reference, block_sad, settings):
    normalized = np.asarray(normalized, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    weight = blend_weights(raw, normalized, reference, block_sad, settings)
    return reference + (weight * (normalized - reference) + 128) // 256


def merge_tile(raw, region, vectors, rox, roy, settings):
    normalized = normalize(raw, settings.gain)
    if settings.first_frame:
        return normalized
    merged = np.empty_like(normalized)
    for block, (vx, vy, sad) in enumerate(vectors):
        columns = slice(BLOCK_SIZE * block, BLOCK_SIZE * block + BLOCK_SIZE)
        reference = warped_reference(region, block, vx, vy, rox, roy)
        merged[:, columns] = blend(raw[:, columns], normalized[:, columns], reference, sad,
                                   settings)
    return merged


# Link words

def int_to_word(value):
    return np.frombuffer(value.to_bytes(WORD_BYTES, "little"), dtype=np.uint8).copy()


def word_to_int(word):
    return int.from_bytes(np.asarray(word, dtype=np.uint8).tobytes(), "little")


def encode_descriptor(px, py, rox, roy, tx, ty):
    value = (px & 0xFF) | (py & 0xFF) << 8 | (rox & 0xFF) << 16 | (roy & 0xFF) << 24
    value |= (tx & 0x3F) << 32 | (ty & 0x1FF) << 40
    return int_to_word(value)


def decode_descriptor(word):
    value = word_to_int(word)
    return {
        "px": signed8(value),
        "py": signed8(value >> 8),
        "rox": signed8(value >> 16),
        "roy": signed8(value >> 24),
        "tx": (value >> 32) & 0x3F,
        "ty": (value >> 40) & 0x1FF,
    }


def encode_vector_record(vectors, first_frame):
    record = np.zeros(WORD_BYTES, dtype=np.uint8)
    if first_frame:
        return record
    for block, (vx, vy, sad) in enumerate(vectors):
        record[4 * block] = vx & 0xFF
        record[4 * block + 1] = vy & 0xFF
        record[4 * block + 2] = sad & 0xFF
        record[4 * block + 3] = (sad >> 8) & 0xFF
    return record


def fill_layout():
    kinds = np.zeros(FILL_WORDS, dtype=np.int64)
    region_index = np.zeros((REGION_HEIGHT, 8), dtype=np.int64)
    raw_index = np.zeros((TILE_HEIGHT, 4), dtype=np.int64)
    position = 1
    for row in range(REGION_HEIGHT):
        region_index[row] = position + np.arange(8)
        kinds[position:position + 8] = KIND_REGION
        position += 8
        if row < TILE_HEIGHT:
            raw_index[row] = position + np.arange(4)
            kinds[position:position + 4] = KIND_RAW
            position += 4
    return kinds, region_index, raw_index


FILL_KINDS, REGION_FILL_INDEX, RAW_FILL_INDEX = fill_layout()


def assemble_fill(descriptor, region_words, raw_words):
    words = np.zeros((FILL_WORDS, WORD_BYTES), dtype=np.uint8)
    words[0] = descriptor
    words[REGION_FILL_INDEX] = region_words
    words[RAW_FILL_INDEX] = raw_words
    return FILL_KINDS.copy(), words


def raw_pixels(raw_words):
    rows = np.ascontiguousarray(raw_words, dtype=np.uint8).reshape(TILE_HEIGHT, 64)
    return rows.view("<u2").astype(np.int64)


def raw_words_from_pixels(pixels):
    rows = np.ascontiguousarray(pixels, dtype="<u2").view(np.uint8)
    return rows.reshape(TILE_HEIGHT, 4, WORD_BYTES)


# Lane

def lane_tile(kinds, words, settings):
    if kinds.shape != (FILL_WORDS,) or np.any(kinds != FILL_KINDS):
        raise ValueError("a fill breaks the fill order")
    descriptor = decode_descriptor(words[0])
    px, py = descriptor["px"], descriptor["py"]
    rox, roy = descriptor["rox"], descriptor["roy"]
    region = unpack_words(words[REGION_FILL_INDEX]).reshape(REGION_HEIGHT, REGION_WIDTH)
    raw = raw_pixels(words[RAW_FILL_INDEX])

    # Search both blocks
    if settings.first_frame:
        vectors = [(0, 0, 0), (0, 0, 0)]
    else:
        raw_plane = raw_luma_plane(raw, settings)
        region_plane = region_luma_plane(region, settings)
        vectors = [search_block(raw_plane, region_plane, block, px, py, rox, roy,
                                settings.motion_penalty) for block in range(2)]

    # Merge and pack in result order
    merged = merge_tile(raw, region, vectors, rox, roy, settings)
    packed = pack_values(merged.reshape(TILE_HEIGHT, 4, 8))
    result = np.zeros((RESULT_WORDS, WORD_BYTES), dtype=np.uint8)
    result[0:32] = packed[:, 0:2].reshape(32, WORD_BYTES)
    result[32:64] = packed[:, 2:4].reshape(32, WORD_BYTES)
    result[64] = encode_vector_record(vectors, settings.first_frame)
    result_kinds = np.full(RESULT_WORDS, KIND_MERGED, dtype=np.int64)
    result_kinds[64] = KIND_VECTORS
    return result_kinds, result, vectors, merged


def lane_process(kinds, words, settings):
    count = len(kinds) // FILL_WORDS
    if count * FILL_WORDS != len(kinds):
        raise ValueError("a fill stream ends inside a tile")
    result_kinds = []
    result_words = []
    for tile in range(count):
        span = slice(tile * FILL_WORDS, (tile + 1) * FILL_WORDS)
        tile_kinds, tile_words, _, _ = lane_tile(kinds[span], words[span], settings)
        result_kinds.append(tile_kinds)
        result_words.append(tile_words)
    return np.concatenate(result_kinds), np.concatenate(result_words)


# Memory image

# The store is a window that repeats over the 40-bit address space, so that frames can lie at
# any base. Cases keep the frames of one case apart in the window.

def memory_indices(memory, address, count):
    if address < 0 or address + count > ADDRESS_SPACE:
        raise ValueError(f"access at {address:#x} leaves the address space")
    return (address + np.arange(count)) % len(memory)


def read_memory(memory, address, count):
    return memory[memory_indices(memory, address, count)]


def write_memory(memory, address, data):
    data = np.asarray(data, dtype=np.uint8).reshape(-1)
    memory[memory_indices(memory, address, len(data))] = data


def store_rows(memory, base, stride, rows):
    rows = np.asarray(rows, dtype=np.uint8).reshape(len(rows), -1)
    for index, row in enumerate(rows):
        write_memory(memory, base + index * stride, row)


def store_raw_frame(memory, base, stride, pixels):
    store_rows(memory, base, stride, np.ascontiguousarray(pixels, dtype="<u2").view(np.uint8))


def load_merged_frame(memory, base, stride, width, height):
    rows = np.stack([read_memory(memory, base + y * stride, 2 * width) for y in range(height)])
    return unpack_words(rows.reshape(height, width // 8, WORD_BYTES)).reshape(height, width)


def vector_entry_address(base, lane, tx, ty, block):
    return base + ((ty * LANES + lane) * 64 + tx) * 8 + 4 * block


def frame_beats(settings):
    # Beats that the frame reads and writes, row by row, so that frames with a wide stride may
    # interleave their rows
    width, height = frame_size(settings.tiles, settings.rows)
    row_beats = np.arange(2 * width // BEAT_BYTES)
    vector_beats = np.arange(settings.rows * LANES * VECTOR_ROW_BYTES // BEAT_BYTES)

    def rows(base):
        starts = (base + settings.stride * np.arange(height)) // BEAT_BYTES
        return (starts[:, None] + row_beats[None, :]).ravel()

    reads = [rows(settings.raw_base), rows(settings.ref_base)]
    if not settings.first_frame:
        reads.append(settings.vec_in_base // BEAT_BYTES + vector_beats)
    writes = [rows(settings.out_base), settings.vec_out_base // BEAT_BYTES + vector_beats]
    return np.concatenate(reads), np.concatenate(writes)


def check_frame(settings):
    check_geometry(settings.tiles, settings.rows)
    width, _ = frame_size(settings.tiles, settings.rows)
    if settings.stride % BEAT_BYTES or settings.stride < 2 * width:
        raise ValueError("the stride is not a multiple of 64 bytes covering a row")
    bases = (settings.raw_base, settings.ref_base, settings.out_base, settings.vec_in_base,
             settings.vec_out_base)
    if any(base % BEAT_BYTES for base in bases):
        raise ValueError("a base address is not 64-byte aligned")
    reads, writes = frame_beats(settings)
    if np.intersect1d(reads, writes).size:
        raise ValueError("an output region overlaps an input region")


def tile_fill(memory, settings, lane, tx, ty):
    width, height = frame_size(settings.tiles, settings.rows)
    tile_x, tile_y = tile_origin(lane, tx, ty, settings.tiles)

    # Predict from block 0 of the previous frame
    if settings.first_frame:
        px, py = 0, 0
    else:
        entry = read_memory(memory, vector_entry_address(settings.vec_in_base, lane, tx, ty, 0), 4)
        px, py = predictor(signed8(int(entry[0])), signed8(int(entry[1])))
    ox, oy, rox, roy = region_origin(tile_x, tile_y, px, py, width, height)

    # Fetch region and raw rows
    region_addresses = [settings.ref_base + (oy + row) * settings.stride + 2 * ox
                        for row in range(REGION_HEIGHT)]
    region_words = np.stack([read_memory(memory, address, 128) for address in region_addresses])
    raw_words = np.stack([read_memory(memory, settings.raw_base + (tile_y + row) * settings.stride
                                      + 2 * tile_x, 64) for row in range(TILE_HEIGHT)])
    descriptor = encode_descriptor(px, py, rox, roy, tx, ty)
    kinds, words = assemble_fill(descriptor, region_words.reshape(REGION_HEIGHT, 8, WORD_BYTES),
                                 raw_words.reshape(TILE_HEIGHT, 4, WORD_BYTES))
    record = TileRecord(lane, tx, ty, tile_x, tile_y, (px, py), (ox, oy), rox, roy, [],
                        region_addresses)
    return kinds, words, record


def write_tile_results(memory, settings, record, result_words):
    for row in range(TILE_HEIGHT):
        address = settings.out_base + (record.tile_y + row) * settings.stride + 2 * record.tile_x
        write_memory(memory, address, result_words[2 * row:2 * row + 2])
        write_memory(memory, address + 32, result_words[32 + 2 * row:32 + 2 * row + 2])
    for block in range(2):
        address = vector_entry_address(settings.vec_out_base, record.lane, record.tx, record.ty,
                                       block)
        write_memory(memory, address, result_words[64][4 * block:4 * block + 4])


def run_frame(memory, settings):
    check_frame(settings)
    result = memory.copy()
    trace = FrameTrace()
    for lane in range(LANES):
        lane_kinds = []
        lane_words = []
        records = []
        for tx, ty in tile_order(settings.tiles, settings.rows):
            kinds, words, record = tile_fill(memory, settings, lane, tx, ty)
            lane_kinds.append(kinds)
            lane_words.append(words)
            records.append(record)
        fill_kinds = np.concatenate(lane_kinds)
        fill_words = np.concatenate(lane_words)
        result_kinds, result_words = lane_process(fill_kinds, fill_words, settings)

        # Write merged rows and vector entries
        for index, record in enumerate(records):
            words = result_words[index * RESULT_WORDS:(index + 1) * RESULT_WORDS]
            vector_record = words[64]
            record.vectors = [
                (signed8(int(vector_record[4 * block])), signed8(int(vector_record[4 * block + 1])),
                 int(vector_record[4 * block + 2]) | int(vector_record[4 * block + 3]) << 8)
                for block in range(2)]
            write_tile_results(result, settings, record, words)

        trace.fill_kinds.append(fill_kinds)
        trace.fill_words.append(fill_words)
        trace.result_kinds.append(result_kinds)
        trace.result_words.append(result_words)
        trace.tiles.extend(records)
    return result, trace


# Registers

def frame_registers(settings):
    entries = []
    bases = ((REGISTER_RAW_BASE, settings.raw_base), (REGISTER_REF_BASE, settings.ref_base),
             (REGISTER_OUT_BASE, settings.out_base), (REGISTER_VEC_IN_BASE, settings.vec_in_base),
             (REGISTER_VEC_OUT_BASE, settings.vec_out_base))
    for offset, base in bases:
        entries.append((offset, base & 0xFFFFFFC0))
        entries.append((offset + 4, (base >> 32) & 0xFF))
    entries.append((REGISTER_STRIDE, settings.stride))
    entries.append((REGISTER_GEOMETRY, settings.tiles | settings.rows << 16))
    entries.append((REGISTER_GAIN, settings.gain))
    entries.append((REGISTER_SAT_LEVEL, settings.sat_level))
    entries.append((REGISTER_NOISE_FLOOR, settings.noise_floor))
    entries.append((REGISTER_GHOST_THRESHOLD, settings.ghost_threshold))
    entries.append((REGISTER_GHOST_SLOPE, settings.ghost_slope))
    entries.append((REGISTER_RECURSION_WEIGHT, settings.recursion_weight))
    entries.append((REGISTER_MOTION_PENALTY, settings.motion_penalty))
    entries.append((REGISTER_INT_ENABLE, 3))
    control = settings.first_frame << 1 | settings.exposure << 2
    entries.append((REGISTER_CTRL, control))
    entries.append((REGISTER_CTRL, control | 1))
    return entries
