#!/usr/bin/env python3
# Langur-BEV model self-test

import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import langur_model as model


def random_int8(rng, shape):
    return rng.integers(-128, 128, size=shape, dtype=np.int64)


def random_frame(rng, rows):
    shape = (rows, model.GRID, model.CHANNELS)
    weights = rng.integers(-16, 17, size=(model.GATES, model.GATE_INPUTS), dtype=np.int64)
    candidate_weights = rng.integers(-40, 41, size=(model.CHANNELS, model.CANDIDATE_INPUTS), dtype=np.int64)
    return random_int8(rng, shape), random_int8(rng, shape), weights, candidate_weights


def check_stream_order(order):
    assert sorted(order) == list(range(model.GRID)), "stream order is not a permutation of the columns"
    for beat, column in enumerate(order):
        assert column == 48 * (beat % 4) + beat // 4, f"beat {beat} carries column {column}"


def test_packing_round_trip():
    rng = np.random.default_rng(1)
    for lanes, expected_words in ((22, 464), (24, 416)):
        weights = random_int8(rng, (model.GATES, model.GATE_INPUTS))
        candidate_weights = random_int8(rng, (model.CHANNELS, model.CANDIDATE_INPUTS))
        words = model.pack_weights(weights, candidate_weights, lanes)
        assert words.shape == (expected_words, model.WORD_BYTES)
        assert np.all(words[:, lanes:] == 0)

        # Unpack the words and the register parts
        unpacked, unpacked_candidate = model.unpack_weights(words, lanes)
        assert np.array_equal(unpacked, weights)
        assert np.array_equal(unpacked_candidate, candidate_weights)
        parts = model.word_parts(words)
        lanes_again = (parts[..., None] >> (8 * np.arange(4))) & 0xFF
        assert np.array_equal(lanes_again.reshape(-1, model.WORD_BYTES), words & 0xFF)

        # Count the register writes
        writes = model.setup_writes(4, 0xF, model.Pose(), words)
        assert writes[5] == (model.REG_WEIGHT_ADDR, 0)
        assert len(writes) == 6 + 6 * expected_words
        print(f"    L {lanes}: {expected_words} words, {len(writes)} register writes")


def test_unpack_rejects_idle_lane_weight():
    rng = np.random.default_rng(2)
    words = model.pack_weights(random_int8(rng, (32, 288)), random_int8(rng, (16, 32)), 22)
    words[300, 21] = 5
    try:
        model.unpack_weights(words, 22)
    except ValueError:
        return
    raise AssertionError("a weight on an idle pass B lane was accepted")


def test_schedule_matches_direct_sums():
    rng = np.random.default_rng(3)
    for lanes in (22, 24):
        hprev, features, weights, candidate_weights = random_frame(rng, 3)
        result = model.run_frame(hprev, features, model.Pose.from_motion(1.0, 0.5, 0.25),
                                 weights, candidate_weights)
        warped, _ = model.warp_stripe(hprev, model.Pose.from_motion(1.0, 0.5, 0.25), 1)
        activations = model.gate_inputs(features, warped, 1)
        words = model.pack_weights(weights, candidate_weights, lanes)
        for y, c in ((0, 0), (1, 17), (2, 47)):
            x = 48 + c
            r_pre, z_pre, n_pre = model.run_schedule(words, lanes, activations[y, c], features[y, x],
                                                     warped[y, c + 1])
            assert np.array_equal(r_pre, result.r_pre[y, x])
            assert np.array_equal(z_pre, result.z_pre[y, x])
            assert np.array_equal(n_pre, result.n_pre[y, x])


def test_pwl_boundaries():
    m = np.array([0, 255, 256, 607, 608, 1279, 1280, 4000])
    assert list(model.pwl_curve(m)) == [128, 191, 192, 235, 235, 255, 256, 256]
    assert list(model.pwl_segment(m)) == [0, 0, 1, 1, 2, 2, 3, 3]

    # Check the gate boundaries in pre-activation units
    assert list(model.sigma([0, 4095, 4096, 9728, 20479, 20480])) == [128, 191, 192, 235, 255, 256]
    assert list(model.sigma([-4096, -20480])) == [64, 0]
    assert list(model.tanh([0, 2047, 2048, 4864, 10239, 10240])) == [0, 126, 128, 214, 254, 256]
    assert list(model.tanh([-2048, -10240])) == [-128, -256]


def test_pwl_symmetry():
    a = np.arange(1, 1 << 23, 37)
    assert np.array_equal(model.sigma(a) + model.sigma(-a), np.full(a.shape, 256))
    assert np.array_equal(model.tanh(-a), -model.tanh(a))

    # Check both curves rise
    sweep = np.arange(-40000, 40000)
    assert np.all(np.diff(model.sigma(sweep)) >= 0)
    assert np.all(np.diff(model.tanh(sweep)) >= 0)


def test_bilinear_weights_sum():
    fu, fv = np.meshgrid(np.arange(256), np.arange(256))
    total = sum(model.bilinear_weights(fu, fv))
    assert np.all(total == 65536)


def test_stream_order_permutation():
    check_stream_order(list(model.STREAM_ORDER))
    assert list(model.STREAM_ORDER[:6]) == [0, 48, 96, 144, 1, 49]

    # Round-trip a grid through the stream
    grid = random_int8(np.random.default_rng(4), (3, model.GRID, model.CHANNELS))
    assert np.array_equal(model.state_from_stream(model.state_stream(grid)), grid)


def test_beat_hex_channel_order():
    beat = np.arange(16)[None, :] - 8
    assert model.beat_hex(beat) == ["0706050403020100fffefdfcfbfaf9f8"]
    assert model.register_line(model.REG_WEIGHT_DATA, 0xDEADBEEF) == "011deadbeef"
    assert model.control_value(192, 0xF) == model.CONTROL_RESET


def test_identity_and_integer_warp():
    rng = np.random.default_rng(5)
    hprev = random_int8(rng, (6, model.GRID, model.CHANNELS))
    for stripe in range(model.STRIPES):
        columns = model.stripe_columns(stripe)
        inside = (columns >= 0) & (columns < model.GRID)
        warped, overrun = model.warp_stripe(hprev, model.Pose(), stripe)
        assert not overrun
        assert np.array_equal(warped[:, inside], hprev[:, columns[inside]])

        # Shift by one cell right and one row down
        warped, overrun = model.warp_stripe(hprev, model.Pose(tx=256, ty=256), stripe)
        expected = np.zeros_like(warped)
        source = columns + 1
        usable = inside & (source < model.GRID)
        expected[:5, usable] = hprev[1:, source[usable]]
        assert not overrun
        assert np.array_equal(warped, expected)


def test_halo_column_is_zero_padding():
    rng = np.random.default_rng(6)
    hprev = random_int8(rng, (4, model.GRID, model.CHANNELS))
    warped, _ = model.warp_stripe(hprev, model.Pose(tx=512), 0)
    assert np.all(warped[:, 0] == 0)
    assert np.array_equal(warped[:, 1], hprev[:, 2])
    warped, _ = model.warp_stripe(hprev, model.Pose(tx=-512), 3)
    assert np.all(warped[:, -1] == 0)


def test_pose_clamp():
    pose = model.Pose(cos=32767, sin=-32768, tx=32767, ty=32767)
    u, v = model.source_points(pose, [192], [191])
    assert u[0, 0] == 131071 and v[0, 0] < 131071

    # Check the fraction split of a negative point
    u, _ = model.source_points(model.Pose(tx=-1791), [0], [0])
    assert u[0, 0] >> 8 == -7 and u[0, 0] & 255 == 1


def test_parking_matches_full_load():
    rng = np.random.default_rng(7)
    for rows in (3, 192):
        hprev, features, weights, candidate_weights = random_frame(rng, rows)
        pose = model.Pose.from_motion(2.0, 1.5, -1.25)
        start = time.perf_counter()
        full = model.run_frame(hprev, features, pose, weights, candidate_weights, 0xF)
        elapsed = time.perf_counter() - start
        parking = model.run_frame(hprev, features, pose, weights, candidate_weights, 0x6)
        assert np.array_equal(parking.hnew[:, 48:144], full.hnew[:, 48:144])
        assert np.all(parking.hnew[:, :48] == 0) and np.all(parking.hnew[:, 144:] == 0)
        assert full.overrun == 0 and parking.overrun == 0
        print(f"    H {rows}: full-load frame in {elapsed:.2f} s")


def test_overrun_stripes():
    rng = np.random.default_rng(8)
    expected = {
        (4, 1791, 1791): 0b0000, (4, -1791, -1791): 0b0000,
        (4, -1792, -1792): 0b0000, (4, 1792, 0): 0b0111,
        (4, 1920, 0): 0b0111, (4, -1920, 0): 0b1110, (4, 1920, 1920): 0b0000,
        (9, 1791, 1791): 0b0000, (9, -1791, -1791): 0b0000,
        (9, 1920, 1920): 0b1111, (9, -1920, -1920): 0b1111,
        (9, 0, 1792): 0b1111, (9, 0, -1793): 0b1111, (8, 0, 1792): 0b0000,
    }
    for (rows, tx, ty), mask in expected.items():
        hprev, features, weights, candidate_weights = random_frame(rng, rows)
        result = model.run_frame(hprev, features, model.Pose(tx=tx, ty=ty), weights, candidate_weights)
        assert result.overrun == mask, (f"H {rows}, t ({tx}, {ty}): "
                                        f"overrun {result.overrun:04b}, expected {mask:04b}")

    # Stop the flagged stripes
    hprev, features, weights, candidate_weights = random_frame(rng, 4)
    result = model.run_frame(hprev, features, model.Pose(tx=1920), weights, candidate_weights, 0x9)
    assert result.overrun == 0b0001


def scalar_curve(m):
    if m >= 1280:
        return 256
    if m >= 608:
        return (m >> 5) + 216
    if m >= 256:
        return (m >> 3) + 160
    return (m >> 2) + 128


def scalar_sigma(a):
    y = scalar_curve(abs(a) >> 4)
    return 256 - y if a < 0 else y


def scalar_tanh(a):
    t = 2 * scalar_curve(abs(a) >> 3) - 256
    return -t if a < 0 else t


def scalar_warp(hprev, pose, stripe, x, w):
    rows = len(hprev)
    if not (0 <= x < 192 and 0 <= w < rows):
        return [0] * 16, False
    u = ((pose.cos * (x - 96) - pose.sin * (w - 96) + 32) >> 6) + 24576 + pose.tx
    v = ((pose.sin * (x - 96) + pose.cos * (w - 96) + 32) >> 6) + 24576 + pose.ty
    u = min(max(u, -131072), 131071)
    v = min(max(v, -131072), 131071)
    u0, fu, v0, fv = u >> 8, u & 255, v >> 8, v & 255
    taps = [(u0, v0, (256 - fu) * (256 - fv)), (u0 + 1, v0, fu * (256 - fv)),
            (u0, v0 + 1, (256 - fu) * fv), (u0 + 1, v0 + 1, fu * fv)]
    total = [0] * 16
    overrun = False
    for column, row, weight in taps:
        if not (0 <= column < 192 and 0 <= row < rows):
            continue
        if not (48 * stripe - 8 <= column <= 48 * stripe + 55 and w - 7 <= row <= w + 7):
            overrun = True
            continue
        for channel in range(16):
            total[channel] += weight * hprev[row][column][channel]
    return [(t + 32768) >> 16 for t in total], overrun


def scalar_cell(hprev, features, pose, weights, candidate_weights, x, y):
    stripe = x // 48
    rows = len(hprev)

    # Gather the 288 gate inputs
    inputs = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            column, row = x + dx, y + dy
            if 0 <= column < 192 and 0 <= row < rows:
                inputs += list(features[row][column]) + scalar_warp(hprev, pose, stripe, column, row)[0]
            else:
                inputs += [0] * 32
    gate_pre = [sum(weights[g][i] * inputs[i] for i in range(288)) for g in range(32)]

    # Finish the cell channel by channel
    hw = scalar_warp(hprev, pose, stripe, x, y)[0]
    rh = [(scalar_sigma(gate_pre[o]) * hw[o] + 128) >> 8 for o in range(16)]
    new = []
    for o in range(16):
        n_pre = sum(candidate_weights[o][t] * features[y][x][t] for t in range(16))
        n_pre += sum(candidate_weights[o][16 + t] * rh[t] for t in range(16))
        z = scalar_sigma(gate_pre[16 + o])
        value = ((256 - z) * hw[o] * 2 + z * scalar_tanh(n_pre) + 256) >> 9
        new.append(min(max(value, -128), 127))
    return new


def test_frame_matches_scalar_cells():
    rng = np.random.default_rng(9)
    poses = [model.Pose.from_motion(2.0, 1.5, -1.25), model.Pose(tx=512), model.Pose(ty=-512),
             model.Pose(cos=16300, sin=1650, tx=1900, ty=1850)]
    for pose in poses:
        hprev, features, weights, candidate_weights = random_frame(rng, 9)
        result = model.run_frame(hprev, features, pose, weights, candidate_weights)
        lists = hprev.tolist(), features.tolist(), weights.tolist(), candidate_weights.tolist()
        cells = [(0, 0), (191, 8), (47, 4), (48, 4), (95, 0), (96, 8), (143, 3), (144, 5)]
        cells += [(int(rng.integers(192)), int(rng.integers(9))) for _ in range(8)]
        for x, y in cells:
            expected = scalar_cell(*lists[:2], pose, *lists[2:], x, y)
            assert result.hnew[y, x].tolist() == expected, f"cell ({x}, {y}) under {pose}"

        # Compare the overrun flags
        flags = 0
        for stripe in range(4):
            for x in range(48 * stripe - 1, 48 * stripe + 49):
                for w in range(9):
                    flags |= scalar_warp(lists[0], pose, stripe, x, w)[1] << stripe
        assert result.overrun == flags, f"overrun {result.overrun:04b}, scalar {flags:04b}"
        print(f"    {pose}: {len(cells)} cells, overrun {flags:04b}")


def read_hex(path, signed_bytes=False):
    lines = [line.strip() for line in path.read_text().splitlines()]
    assert lines[0].startswith("// generated by model/gen_cases.py"), f"{path.name} lacks its header"
    values = [line for line in lines[1:] if line]
    if not signed_bytes:
        return [int(value, 16) for value in values]
    raw = np.array([list(bytes.fromhex(value))[::-1] for value in values], dtype=np.int64)
    return np.where(raw > 127, raw - 256, raw)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def apply_writes(state, lines):
    for line in lines:
        address, data = line >> 32, line & 0xFFFFFFFF
        if address == model.REG_CONTROL:
            state["control"] = data
        elif model.REG_POSE_COS <= address <= model.REG_POSE_TY:
            state["pose"][address - model.REG_POSE_COS] = signed16(data)
        elif address == model.REG_WEIGHT_ADDR:
            state["weight_address"] = data & 0xFFF
        elif address == model.REG_WEIGHT_DATA:
            word, part = state["weight_address"] >> 3, state["weight_address"] & 7
            state["words"].setdefault(word, [0] * 6)[part] = data
            state["weight_address"] = (word + 1) << 3 if part == 5 else (word << 3) | (part + 1)
        else:
            raise AssertionError(f"unexpected register write {line:011x}")


def unpack_any(words):
    matches = []
    for lanes in range(16, 25):
        try:
            matches.append((lanes,) + model.unpack_weights(words, lanes))
        except ValueError:
            continue
    assert len(matches) == 1, f"{len(matches)} lane counts fit {len(words)} weight words"
    return matches[0]


def test_frame_cycles():
    # Check the count, its saturation and a bad order
    assert model.frame_cycles(43536, 106618) == 63091
    assert model.frame_cycles(0, 0) == model.FRAME_CYCLES_OFFSET
    assert model.frame_cycles(10, 10 + (1 << 26)) == model.FRAME_CYCLES_LIMIT
    assert model.frame_cycles(0, model.FRAME_CYCLES_LIMIT - model.FRAME_CYCLES_OFFSET) == model.FRAME_CYCLES_LIMIT
    assert model.frame_cycles(0, model.FRAME_CYCLES_LIMIT - model.FRAME_CYCLES_OFFSET - 1) == model.FRAME_CYCLES_LIMIT - 1
    try:
        model.frame_cycles(5, 4)
    except ValueError:
        pass
    else:
        raise AssertionError("a last beat before the first ready was taken")


def test_case_files_replay():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    folders = sorted(p for p in cases.iterdir() if (p / "case.hex").exists()) if cases.exists() else []
    assert folders, f"no cases under {cases}"
    for folder in folders:
        listing = read_hex(folder / "case.hex")
        assert len(listing) == listing[0] + 1
        state = {"control": model.CONTROL_RESET, "pose": [16384, 0, 0, 0], "weight_address": 0, "words": {}}
        apply_writes(state, read_hex(folder / "setup.hex"))

        # Rebuild the weights from the register parts
        count = len(state["words"])
        parts = np.array([state["words"][w] for w in range(count)], dtype=np.int64)
        raw = ((parts[..., None] >> (8 * np.arange(4))) & 0xFF).reshape(count, model.WORD_BYTES)
        lanes, weights, candidate_weights = unpack_any(np.where(raw > 127, raw - 256, raw))

        # Replay every frame from its files
        previous_hnew = None
        for frame, rows in enumerate(listing[1:]):
            apply_writes(state, read_hex(folder / f"frame{frame}_regs.hex"))
            assert (state["control"] >> 8) & 0xFF == rows
            hprev_beats = read_hex(folder / f"frame{frame}_hprev.hex", True)
            features = read_hex(folder / f"frame{frame}_feat.hex", True).reshape(rows, model.GRID, -1)
            result = model.run_frame(model.state_from_stream(hprev_beats), features, model.Pose(*state["pose"]),
                                     weights, candidate_weights, state["control"] & 0xF)
            hnew_beats = read_hex(folder / f"frame{frame}_hnew.hex", True)
            assert np.array_equal(model.state_stream(result.hnew), hnew_beats), f"{folder.name} frame {frame}"
            assert read_hex(folder / f"frame{frame}_status.hex") == [result.overrun << 4]
            loop = previous_hnew is not None and np.array_equal(hprev_beats, previous_hnew)
            previous_hnew = hnew_beats
        print(f"    {folder.name}: L {lanes}, {len(listing) - 1} frames, closed loop {loop}")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        print(f"{name} ...")
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"  FAIL {error}")
        else:
            passed += 1
            print("  ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
