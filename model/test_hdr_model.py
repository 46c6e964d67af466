# Reference model checks

from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

import hdr_model as model


def literal_search(raw_plane, region_plane, block, px, py, rox, roy, penalty):
    best_value = model.NO_MATCH
    best = (px, py, model.NO_MATCH)
    for dy in range(-8, 8, 2):
        for dx in range(-16, 16, 2):
            vx = px + dx
            vy = py + dy
            cx = (16 * block + vx - rox) // 2
            cy = (vy - roy) // 2
            if 0 <= cx <= 24 and 0 <= cy <= 8:
                samples = raw_plane[:, 8 * block:8 * block + 8]
                sad = int(np.abs(samples - region_plane[cy:cy + 8, cx:cx + 8]).sum())
                value = min(sad + penalty * (abs(dx) + abs(dy)) // 2, model.NO_MATCH)
            else:
                sad = model.NO_MATCH
                value = model.NO_MATCH
            if value < best_value:
                best_value = value
                best = (vx, vy, sad)
    return best


def frame_settings(tiles, rows, **fields):
    width, height = model.frame_size(tiles, rows)
    stride = 2 * width
    frame_bytes = height * stride
    return model.Settings(tiles=tiles, rows=rows, stride=stride, raw_base=0x10000,
                          ref_base=0x10000 + frame_bytes, out_base=0x10000 + 2 * frame_bytes,
                          vec_in_base=0x200000, vec_out_base=0x300000, **fields)


def run_frames(raws, tiles, rows, exposures=None, memory=None, **fields):
    # Run a sequence, with each frame's output and vectors as the next one's reference
    if memory is None:
        memory = np.zeros(model.MEMORY_BYTES, dtype=np.uint8)
    settings = frame_settings(tiles, rows, **fields)
    traces = []
    for index, raw in enumerate(raws):
        exposure = exposures[index] if exposures else 0
        settings = replace(settings, first_frame=int(index == 0), exposure=exposure)
        model.store_raw_frame(memory, settings.raw_base, settings.stride, raw)
        memory, trace = model.run_frame(memory, settings)
        traces.append(trace)
        settings = replace(settings, ref_base=settings.out_base, out_base=settings.ref_base,
                           vec_in_base=settings.vec_out_base, vec_out_base=settings.vec_in_base)
    return memory, traces, settings


def test_log_luma_points():
    print("check lg() at 0, 1, 7, 8, 2^25 and the largest quad sum")
    expected = {0: 0, 1: 0, 2: 8, 3: 12, 6: 20, 7: 22, 8: 24, 1 << 25: 200, (1 << 26) - 1: 207}
    for quad_sum, value in expected.items():
        assert int(model.log_luma(quad_sum)) == value, quad_sum


def test_log_luma_truncates_fraction():
    print("check that lg() keeps the three bits below the leading one, truncated")
    for position in range(3, 26):
        for fraction in range(8):
            low = (8 + fraction) << position >> 3
            high = ((9 + fraction) << position >> 3) - 1
            for quad_sum in {low, max(low, high)}:
                if quad_sum:
                    assert int(model.log_luma(quad_sum)) == 8 * position + fraction


def test_pack_saturates_at_full_scale():
    print("check BFP packing of 65,535 and 16,777,215: mantissa 32,767, exponent 1 and 9")
    mantissas, exponents = model.pack_fields([[65535, 0, 0, 0, 0, 0, 0, 0],
                                              [16777215, 0, 0, 0, 0, 0, 0, 0]])
    assert mantissas[:, 0].tolist() == [32767, 32767]
    assert exponents.tolist() == [1, 9]
    word = model.word_to_int(model.pack_values([65535, 1, 2, 3, 4, 5, 6, 7]))
    assert word & 0x7FFF == 32767
    assert (word >> 120) & 0x1F == 1
    assert (word >> 125) == 0


def test_pack_rounding_and_exponent():
    print("check exponent choice and round-half-up mantissas")
    mantissas, exponents = model.pack_fields([[32767, 0, 0, 0, 0, 0, 0, 0],
                                              [32768, 3, 5, 0, 0, 0, 0, 0],
                                              [65533, 65534, 0, 0, 0, 0, 0, 0],
                                              [8388480, 8388479, 0, 0, 0, 0, 0, 0]])
    assert exponents.tolist() == [0, 1, 1, 8]
    assert mantissas[0, 0] == 32767
    assert mantissas[1, :3].tolist() == [16384, 2, 3]
    assert mantissas[2, :2].tolist() == [32767, 32767]
    assert mantissas[3, :2].tolist() == [32767, 32767]


def test_unpack_wraps_large_exponents():
    print("check R = (m << e) mod 2^24 for exponents 0, 9, 10 and 31")
    for mantissa, exponent, value in ((12345, 0, 12345), (32767, 9, 16776704),
                                      (32767, 10, 16776192), (32767, 31, 0)):
        word = model.int_to_word(mantissa << 15 | exponent << 120)
        assert model.unpack_words(word).tolist() == [0, value, 0, 0, 0, 0, 0, 0]


def test_predictor_rounding_and_clamp():
    print("check predictor rounding to 8 pixels, bit 0 of vy cleared and the clamp at far vectors")
    expected = {(-128, -128): (-8, -6), (126, 126): (16, 8), (-6, 0): (-8, 0), (-4, 0): (0, 0),
                (2, 2): (0, 2), (4, -2): (8, -2), (12, -8): (16, -6), (-12, 8): (-8, 8),
                (5, -3): (8, -4), (-7, 7): (-8, 6), (3, -7): (0, -6), (-5, 9): (-8, 8)}
    for vector, result in expected.items():
        assert model.predictor(*vector) == result, vector


def test_region_clamp_at_edges_and_corners():
    print("check the region clamp at all four frame edges and corners with far predictors")
    width, height = model.frame_size(2, 3)
    cases = [
        ((0, 0, 1, -8, 0), (0, -8)),
        ((3, 1, 1, 16, 0), (-32, -8)),
        ((1, 1, 0, 0, -6), (-16, 0)),
        ((2, 0, 2, 0, 8), (-16, -16)),
        ((0, 0, 0, -8, -6), (0, 0)),
        ((3, 1, 0, 16, -6), (-32, 0)),
        ((0, 0, 2, -8, 8), (0, -16)),
        ((3, 1, 2, 16, 8), (-32, -16)),
        ((0, 1, 2, -8, -6), (-24, -16)),
    ]
    for (lane, tx, ty, px, py), expected in cases:
        tile_x, tile_y = model.tile_origin(lane, tx, ty, 2)
        ox, oy, rox, roy = model.region_origin(tile_x, tile_y, px, py, width, height)
        assert (rox, roy) == expected, (lane, tx, ty, px, py)
        assert 0 <= ox <= width - 64 and 0 <= oy <= height - 32 and ox % 8 == 0


def test_zero_motion_always_in_frame():
    print("check that (0, 0) is a candidate inside the frame for every tile and predictor")
    for tiles, rows in ((1, 2), (2, 3), (3, 4)):
        width, height = model.frame_size(tiles, rows)
        for lane in range(model.LANES):
            for tx, ty in model.tile_order(tiles, rows):
                tile_x, tile_y = model.tile_origin(lane, tx, ty, tiles)
                for px in (-8, 0, 8, 16):
                    for py in range(-6, 10, 2):
                        _, _, rox, roy = model.region_origin(tile_x, tile_y, px, py, width,
                                                             height)
                        assert -32 <= rox <= 0 and -16 <= roy <= 0
                        for block in range(2):
                            vx, vy, _, _, in_frame = model.candidate_grid(block, px, py, rox,
                                                                          roy)
                            zero = (vx == 0) & (vy == 0)
                            assert zero.sum() == 1 and in_frame[zero].all()
    assert 64 * 255 + 255 * 12 == 19380


def test_ties_keep_the_first_candidate():
    print("check that ties keep the first candidate: the predictor on a flat tile")
    raw_plane = np.full((8, 16), 120, dtype=np.int64)
    region_plane = np.full((16, 32), 120, dtype=np.int64)

    # Keep the predictor when steps cost a penalty
    assert model.search_block(raw_plane, region_plane, 0, 8, 2, -8, -6, 4) == (8, 2, 0)
    assert model.search_block(raw_plane, region_plane, 1, 0, 0, -16, -8, 4) == (0, 0, 0)

    # Keep the first in-frame candidate in scan order without a penalty
    assert model.search_block(raw_plane, region_plane, 0, 0, 0, -16, -8, 0) == (-16, -8, 0)
    assert model.search_block(raw_plane, region_plane, 0, -8, -6, 0, 0, 0) == (0, 0, 0)
    assert model.search_block(raw_plane, region_plane, 0, 0, -6, -16, 0, 0) == (-16, 0, 0)
    assert model.search_block(raw_plane, region_plane, 1, 16, 8, -32, -16, 0) == (0, 0, 0)


def test_search_matches_a_literal_scan():
    print("check the vectorized search against a literal strict-less scan on random planes")
    rng = np.random.default_rng(7)
    for trial in range(300):
        levels = int(rng.integers(1, 6))
        raw_plane = rng.integers(0, levels, (8, 16)).astype(np.int64) * 40
        region_plane = rng.integers(0, levels, (16, 32)).astype(np.int64) * 40
        px = int(rng.choice([-8, 0, 8, 16]))
        py = int(rng.choice(range(-6, 10, 2)))
        rox = int(rng.choice(range(-32, 8, 8)))
        roy = int(rng.choice(range(-16, 2, 2)))
        penalty = int(rng.choice([0, 1, 4, 255]))
        for block in range(2):
            expected = literal_search(raw_plane, region_plane, block, px, py, rox, roy, penalty)
            result = model.search_block(raw_plane, region_plane, block, px, py, rox, roy,
                                        penalty)
            assert result == expected, (trial, block)


def test_static_flat_scene_keeps_zero_vectors():
    print("check that a static flat scene keeps zero vectors over four frames")
    width, height = model.frame_size(1, 2)
    raw = np.full((height, width), 23456, dtype=np.int64)
    memory, traces, _ = run_frames([raw] * 4, 1, 2)
    for trace in traces[1:]:
        for record in trace.tiles:
            assert record.predictor == (0, 0)
            assert record.vectors == [(0, 0, 0), (0, 0, 0)]


def test_edge_moving_into_flat_tile_is_found():
    print("check that an edge moving 4 pixels into a flat tile gives (-4, 0)")
    width, height = model.frame_size(1, 2)
    rows = np.arange(height)[:, None]
    texture = 30000 + 9000 * ((rows // 2) % 3) + np.zeros((1, width), dtype=np.int64)
    raws = []
    for edge in (30, 34):
        raw = np.full((height, width), 5000, dtype=np.int64)
        raw[:, :edge] = texture[:, :edge]
        raws.append(raw)
    _, traces, _ = run_frames(raws, 1, 2)
    for record in traces[1].tiles:
        if record.lane == 1:
            assert record.vectors[0][:2] == (-4, 0)
            assert record.vectors[1] == (0, 0, 0)


def test_blend_weights_and_first_frame():
    print("check the blend at w = 0, w = 256, w = RECURSION_WEIGHT and in the first frame")
    settings = model.Settings(recursion_weight=64, ghost_threshold=0x1000, ghost_slope=4)

    # Exclude a saturated long pixel and a dark short one
    assert model.blend(0xFFC0, 0xFFC0, 1234, 0, settings) == 1234
    short = replace(settings, exposure=1)
    assert model.blend(63, 63, 1234, 0, short) == 1234
    assert model.blend(64, 64, 1234, 0, short) != 1234

    # Take the new frame on a ghost
    assert model.blend(60000, 60000, 1000, 0, settings) == 60000

    # Weigh by RECURSION_WEIGHT and by the block SAD, rounding half up
    assert model.blend(3000, 3000, 1000, 0, settings) == 1500
    assert model.blend(1000, 1000, 3000, 0, settings) == 2500
    assert model.blend(3000, 3000, 1000, 640, settings) == 1555

    # Take C in the first frame and send a zero vector record
    rng = np.random.default_rng(3)
    raw = rng.integers(0, 65536, (16, 32))
    region = rng.integers(0, 256, (32, 8, 16)).astype(np.uint8)
    descriptor = model.encode_descriptor(0, 0, -16, -8, 0, 1)
    kinds, words = model.assemble_fill(descriptor, region, model.raw_words_from_pixels(raw))
    first = replace(settings, first_frame=1, gain=0x0180)
    _, result, vectors, merged = model.lane_tile(kinds, words, first)
    assert np.array_equal(merged, model.normalize(raw, 0x0180))
    assert vectors == [(0, 0, 0), (0, 0, 0)]
    assert not result[64].any()


def test_descriptor_layout():
    print("check the descriptor bit layout")
    word = model.word_to_int(model.encode_descriptor(-8, 8, -32, -16, 5, 269))
    assert word == 0xF8 | 0x08 << 8 | 0xE0 << 16 | 0xF0 << 24 | 5 << 32 | 269 << 40
    fields = model.decode_descriptor(model.int_to_word(word))
    assert fields == {"px": -8, "py": 8, "rox": -32, "roy": -16, "tx": 5, "ty": 269}


def test_vector_entries_leave_missing_tiles_untouched():
    print("check vector entries at the 512-byte lane-row pitch and untouched bytes past T")
    tiles, rows = 3, 2
    width, height = model.frame_size(tiles, rows)
    rng = np.random.default_rng(5)
    raws = [rng.integers(1000, 40000, (height, width)) for _ in range(2)]
    memory = np.zeros(model.MEMORY_BYTES, dtype=np.uint8)
    memory[0x200000:0x200000 + rows * 4 * 512] = 0xAA
    memory[0x300000:0x300000 + rows * 4 * 512] = 0xAA
    memory, traces, settings = run_frames(raws, tiles, rows, memory=memory)
    base = settings.vec_in_base
    for record in traces[1].tiles:
        for block, (vx, vy, sad) in enumerate(record.vectors):
            address = model.vector_entry_address(base, record.lane, record.tx, record.ty, block)
            entry = memory[address:address + 4]
            assert (model.signed8(int(entry[0])), model.signed8(int(entry[1]))) == (vx, vy)
            assert int(entry[2]) | int(entry[3]) << 8 == sad
    for row in range(rows * model.LANES):
        untouched = memory[base + row * 512 + tiles * 8:base + (row + 1) * 512]
        assert (untouched == 0xAA).all()


def test_merged_frame_round_trip():
    print("check that a first frame writes C packed at OUT_BASE")
    tiles, rows = 1, 2
    width, height = model.frame_size(tiles, rows)
    raw = np.random.default_rng(9).integers(0, 65536, (height, width))
    memory, _, settings = run_frames([raw], tiles, rows, gain=0x0300)
    merged = model.load_merged_frame(memory, settings.ref_base, settings.stride, width, height)
    expected = model.unpack_words(model.pack_values(
        model.normalize(raw, 0x0300).reshape(height, width // 8, 8))).reshape(height, width)
    assert np.array_equal(merged, expected)


# Replay of the generated case files

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def hex_lines(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("//")]


def link_words(path):
    lines = hex_lines(path)
    kinds = np.array([int(line[0], 16) for line in lines])
    words = np.array([list(bytes.fromhex(line[1:]))[::-1] for line in lines], dtype=np.uint8)
    return kinds, words


def memory_image(path, memory):
    beat = 0
    for line in hex_lines(path):
        if line.startswith("@"):
            beat = int(line[1:], 16)
            continue
        memory[beat * 64:(beat + 1) * 64] = np.frombuffer(bytes.fromhex(line)[::-1], np.uint8)
        beat += 1
    return memory


def settings_from_registers(registers):
    def base(offset):
        return registers.get(offset, 0) & 0xFFFFFFC0 | (registers.get(offset + 4, 0) & 0xFF) << 32

    control = registers[model.REGISTER_CTRL]
    geometry = registers[model.REGISTER_GEOMETRY]
    return model.Settings(
        tiles=geometry & 0x3F, rows=(geometry >> 16) & 0x1FF,
        raw_base=base(model.REGISTER_RAW_BASE), ref_base=base(model.REGISTER_REF_BASE),
        out_base=base(model.REGISTER_OUT_BASE), vec_in_base=base(model.REGISTER_VEC_IN_BASE),
        vec_out_base=base(model.REGISTER_VEC_OUT_BASE),
        stride=registers[model.REGISTER_STRIDE] & 0xFFFC0,
        gain=registers[model.REGISTER_GAIN] & 0xFFFF,
        sat_level=registers[model.REGISTER_SAT_LEVEL] & 0xFFFF,
        noise_floor=registers[model.REGISTER_NOISE_FLOOR] & 0xFFFF,
        ghost_threshold=registers[model.REGISTER_GHOST_THRESHOLD] & 0xFFFFFF,
        ghost_slope=registers[model.REGISTER_GHOST_SLOPE] & 0x1F,
        recursion_weight=registers[model.REGISTER_RECURSION_WEIGHT] & 0xFF,
        motion_penalty=registers[model.REGISTER_MOTION_PENALTY] & 0xFF,
        exposure=(control >> 2) & 1, first_frame=(control >> 1) & 1)


def test_lane_cases_replay():
    print("check every lane case file against the model, read back as a bench reads it")
    names = sorted(path.name[:-len(".cfg.hex")] for path in (CASES / "lane").glob("*.cfg.hex"))
    if not names:
        pytest.skip("no generated lane cases")
    for name in names:
        values = [int(line, 16) for line in hex_lines(CASES / "lane" / f"{name}.cfg.hex")]
        assert len(values) in (10, 20), name
        kinds, words = link_words(CASES / "lane" / f"{name}.in.hex")
        assert len(kinds) == model.FILL_WORDS * values[0]
        expected_kinds, expected_words = link_words(CASES / "lane" / f"{name}.out.hex")

        # Replay each part of the case on its own settings
        change = values[10] if len(values) == 20 else values[0]
        assert 0 < change <= values[0], name
        parts = [(0, change, values[1:10]), (change, values[0], values[11:20])]
        result_kinds = []
        result_words = []
        for first, end, fields in parts:
            if first == end:
                continue
            settings = model.Settings(gain=fields[0], sat_level=fields[1], noise_floor=fields[2],
                                      ghost_threshold=fields[3], ghost_slope=fields[4],
                                      recursion_weight=fields[5], motion_penalty=fields[6],
                                      exposure=fields[7], first_frame=fields[8])
            fill = slice(first * model.FILL_WORDS, end * model.FILL_WORDS)
            part_kinds, part_words = model.lane_process(kinds[fill], words[fill], settings)
            result_kinds.append(part_kinds)
            result_words.append(part_words)
        assert np.array_equal(np.concatenate(result_kinds), expected_kinds), name
        assert np.array_equal(np.concatenate(result_words), expected_words), name


def test_top_cases_replay():
    print("check every top case file against the model, driven by its register list")
    names = sorted(path.name[:-len(".regs.hex")] for path in (CASES / "top").glob("*.regs.hex"))
    if not names:
        pytest.skip("no generated top cases")
    for name in names:
        memory = memory_image(CASES / "top" / f"{name}.mem.hex",
                              np.zeros(model.MEMORY_BYTES, dtype=np.uint8))
        registers = {}
        for line in hex_lines(CASES / "top" / f"{name}.regs.hex"):
            offset, value = int(line[:3], 16), int(line[3:], 16)
            if offset == 0xFFF:
                break
            registers[offset] = value
            if offset == model.REGISTER_CTRL and value & 1:
                memory, _ = model.run_frame(memory, settings_from_registers(registers))
        expected = memory_image(CASES / "top" / f"{name}.exp.hex",
                                np.full(model.MEMORY_BYTES, -1, dtype=np.int16))
        checked = expected >= 0
        assert checked.any()
        assert np.array_equal(memory[checked], expected[checked]), name
