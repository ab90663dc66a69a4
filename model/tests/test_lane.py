import random

import pytest

from model import (
    COMMIT,
    CONTROL,
    EMPTY,
    FRAME_HEIGHT,
    INTRINSICS,
    MIDDLE,
    SETTLED,
    STATUS,
    WINDOW,
    ColorCamera,
    ConfigEntry,
    DepthCamera,
    Lane,
    TimingDependent,
    Top,
    drop_reason,
    effective_lag,
    footprint,
    frame_height,
    frame_pixels,
    hole_fill,
    pack_beats,
    ring_frame,
    row_beats,
    run_case,
    strip_address,
    strip_bank,
    strip_pixel,
    unpack_ray,
)


def configured_lane(height, retire_lag, voff=0, strip_rows=12, angles=(0.02, 0.5, 0.3), **camera):
    lane = Lane(0, strip_rows)
    for index, word in enumerate(DepthCamera(cy=height / 2, angles=angles).grid()):
        lane.write_grid(index, word)
    settings = dict(cx=320.0, cy=height / 2, k1=0.05, tx=25.0)
    settings.update(camera)
    for register, value in ColorCamera(**settings).coefficients(retire_lag, voff).registers().items():
        lane.write(register, value)
    lane.write(FRAME_HEIGHT, height)
    lane.write(COMMIT, 0)
    lane.write(CONTROL, 1)
    return lane


def random_depths(height, rng, zero=0.1):
    return [[0 if rng.random() < zero else rng.randrange(400, 5000) for _ in range(640)] for _ in range(height)]


def reference_frame(lane, depths, coefficients, strip_rows):
    """Plain z-buffer of one frame, written apart from the strip model."""
    height = len(depths)
    lag = effective_lag(coefficients.retire_lag, strip_rows)
    rays = {index: unpack_ray(word) for index, word in enumerate(lane.grid) if word is not None}
    zbuffer = [[EMPTY] * 640 for _ in range(height)]
    dropped = 0
    for row, values in enumerate(depths):
        for column, depth in enumerate(values):
            if depth == 0:
                continue
            item = footprint(row, column, depth, rays, coefficients)
            if item is None or drop_reason(item, height, lag, strip_rows):
                dropped += 1
                continue
            for q in (item.cv, item.cv + 1):
                for c in (item.cu, item.cu + 1):
                    zbuffer[q][c] = min(zbuffer[q][c], item.zc)
    return [hole_fill(row) for row in zbuffer], dropped


# STRIP AGAINST A PLAIN Z-BUFFER
# A large ty spreads the footprints of one depth row over many color rows, up to both window edges.
@pytest.mark.parametrize("strip_rows,retire_lag,voff,height,ty", [
    (12, 2, 0, 12, 3.0), (12, 0, 0, 10, 30.0), (8, 15, 1, 9, -20.0), (10, 4, -2, 14, 25.0), (12, 1, -1, 12, -30.0),
])
def test_strip_matches_plain_zbuffer(strip_rows, retire_lag, voff, height, ty):
    rng = random.Random(strip_rows * 100 + retire_lag)
    lane = configured_lane(height, retire_lag, voff, strip_rows, ty=ty)
    frames = [random_depths(height, rng) for _ in range(3)]
    total = 0
    for depths in frames:
        for tuser, tlast, depth in frame_pixels(depths):
            lane.push(depth, tuser, tlast)
        expected, dropped = reference_frame(lane, depths, lane.shadow, strip_rows)
        total += dropped
        assert lane.frames[-1].rows == expected
        assert lane.dropped == total


def test_dense_overlap_keeps_minimum():
    lane = configured_lane(8, 2)
    depths = [[1000 + (row * 640 + column) % 997 for column in range(640)] for row in range(8)]
    for tuser, tlast, depth in frame_pixels(depths):
        lane.push(depth, tuser, tlast)
    expected, _ = reference_frame(lane, depths, lane.shadow, 12)
    assert lane.frames[0].rows == expected


# STRIP ADDRESSING
@pytest.mark.parametrize("strip_rows", [8, 10, 12])
def test_strip_addresses_are_unique(strip_rows):
    seen = set()
    for slot in range(strip_rows):
        for column in range(640):
            key = (strip_bank(column, slot), strip_address(column, slot), strip_pixel(column))
            assert key not in seen
            assert strip_address(column, slot) <= 479
            seen.add(key)


def test_footprint_touches_every_bank_once():
    for slot in range(12):
        for column in range(639):
            banks = {strip_bank(c, s % 12) for c in (column, column + 1) for s in (slot, slot + 1)}
            assert banks == {0, 1, 2, 3}


def test_odd_strip_rows_rejected():
    with pytest.raises(ValueError):
        Lane(0, 11)


# RETIRE AND BEATS
def test_hole_fill():
    stored = [EMPTY] * 640
    stored[0:5] = [EMPTY, 500, EMPTY, 700, EMPTY]
    stored[10:14] = [300, EMPTY, EMPTY, 400]
    stored[638] = 900
    filled = hole_fill(stored)
    assert filled[0:5] == [0, 500, 700, 700, 0]
    assert filled[10:14] == [300, 0, 0, 400]
    assert filled[637:640] == [0, 900, 0]

    edge = [EMPTY] + [100] * 638 + [EMPTY]
    assert hole_fill(edge)[0] == 0
    assert hole_fill(edge)[639] == 0


def test_row_beats():
    pixels = list(range(640))
    beats = row_beats(pixels, True)
    assert len(beats) == 160
    assert beats[0] == (1, 0, 0 | 1 << 16 | 2 << 32 | 3 << 48)
    assert beats[159][:2] == (0, 1)
    assert beats[159][2] & 0xFFFF == 636
    assert all(beat[0] == 0 for beat in row_beats(pixels, False))


def test_pack_beats():
    lane_beats = row_beats(list(range(640)), True)
    packed = pack_beats(lane_beats)
    assert len(packed) == 80
    assert packed[0][0] == 1 and packed[0][1] == 0
    assert packed[79][1] == 1
    assert packed[1][2] == lane_beats[2][2] | lane_beats[3][2] << 64


# INGRESS
def test_ingress_rules():
    lane = configured_lane(4, 2)
    lane.write(CONTROL, 0)
    lane.push(1000, 1, 0)
    assert not lane.in_frame

    lane.write(CONTROL, 1)
    lane.push(1000, 0, 0)
    assert not lane.in_frame
    lane.push(1000, 1, 0)
    assert lane.in_frame and lane.column == 1

    errors = 0b11000 << 16
    lane.push(1000, 1, 0)
    assert lane.status() & errors == 1 << 20
    lane.push(1000, 0, 1)
    assert lane.status() & errors == errors
    assert lane.column == 3


def test_frame_height_register():
    assert frame_height(8) == 8
    assert frame_height(2) == 2
    assert frame_height(1) == 480
    assert frame_height(481) == 480
    assert frame_height(0x200 | 12) == 12


def test_commit_loads_at_start_of_frame_only():
    lane = configured_lane(2, 2)
    empty = frame_pixels([[0] * 640] * 2)
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    first = lane.frames[0].coefficients

    lane.write(INTRINSICS, 0x1234)
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    assert lane.frames[1].coefficients == first

    lane.write(WINDOW, 5 | 0xFE << 8)
    lane.write(COMMIT, 0)
    assert lane.status() >> 17 & 1
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    loaded = lane.frames[2]
    assert (loaded.coefficients.fx, loaded.coefficients.voff, loaded.lag) == (0x1234, -2, 5)
    assert not lane.status() >> 17 & 1


def test_shadowed_write_withdraws_commit():
    # A commit for one set, then part of the next set written before the frame starts: the frame keeps the
    # active set, and loads the new one only after its own commit.
    lane = configured_lane(2, 2)
    empty = frame_pixels([[0] * 640] * 2)
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    first = lane.frames[0].coefficients

    lane.write(INTRINSICS, 0x1234)
    lane.write(COMMIT, 0)
    lane.write(WINDOW, 5 | 0xFE << 8)
    assert not lane.status() >> 17 & 1
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    assert lane.frames[1].coefficients == first

    lane.write(COMMIT, 0)
    for tuser, tlast, depth in empty:
        lane.push(depth, tuser, tlast)
    loaded = lane.frames[2]
    assert (loaded.coefficients.fx, loaded.coefficients.voff, loaded.lag) == (0x1234, -2, 5)


def test_grid_write_rules():
    lane = configured_lane(2, 2)
    before = list(lane.grid)
    lane.write_grid(3, 12345)
    assert lane.grid == before
    assert lane.status() >> 16 & 1

    lane.write(STATUS, 0)
    assert not lane.status() >> 16 & 1
    lane.write(CONTROL, 0)
    lane.write_grid(3, 12345)
    assert lane.grid[3] == 12345

    # Disabled inside a frame: rejected, since the lane is busy at any timing. After the frame's last pixel
    # the end of the flush is unknown to the model, and once settled the write is taken.
    lane.write(STATUS, 0)
    lane.write(CONTROL, 1)
    lane.push(0, 1, 0)
    lane.write(CONTROL, 0)
    lane.write_grid(3, 1)
    assert lane.grid[3] == 12345
    assert lane.status() >> 16 & 0b101 == 0b101

    for tuser, tlast, depth in frame_pixels([[0] * 640] * 2)[1:]:
        lane.push(depth, tuser, tlast)
    assert lane.frames[-1].height == 2
    with pytest.raises(TimingDependent):
        lane.write_grid(3, 1)
    lane.settle()
    lane.write_grid(3, 1)
    assert lane.grid[3] == 1


def test_writes_inside_a_frame():
    # A lower height from the middle of frame 0 acts from frame 1, and the lane disabled in the middle of frame 1
    # still finishes it. Frame 2 comes while disabled and is discarded, and the grid written once settled is used.
    lane = configured_lane(6, 2)
    node = lane.lane_id + 1
    new_grid = DepthCamera(cy=1, angles=(0.2, -0.6, 0.5)).grid()
    entries = [ConfigEntry(1, node, False, FRAME_HEIGHT, 2),
               ConfigEntry(2, node, False, CONTROL, 0), ConfigEntry(2, node, True, 0, 0)]
    entries += [ConfigEntry(3, node, True, index, word) for index, word in enumerate(new_grid[:34])]
    entries.append(ConfigEntry(3, node, False, CONTROL, 1))
    rng = random.Random(7)
    frames = [frame_pixels(random_depths(rows, rng)) for rows in (6, 2, 2, 2)]
    pending = {}
    run_case(lane, entries, frames, {1: MIDDLE, 2: MIDDLE, 3: SETTLED},
             lambda phase: pending.setdefault(phase, lane.commit_pending))
    assert [frame.height for frame in lane.frames] == [6, 2, 2]
    assert lane.grid[:34] == new_grid[:34]
    assert lane.status() >> 16 & 1
    assert pending == {0: True, 1: False, 2: False, 3: False, 4: False}

    fresh = configured_lane(6, 2)
    fresh.write(FRAME_HEIGHT, 2)
    for index, word in enumerate(new_grid[:34]):
        fresh.grid[index] = word
    for tuser, tlast, depth in frames[3]:
        fresh.push(depth, tuser, tlast)
    assert lane.frames[2].rows == fresh.frames[0].rows


def test_points_are_lane_only():
    with pytest.raises(ValueError):
        run_case(Top(), [], [[frame_pixels([[0] * 640] * 2)] * 6], {1: MIDDLE})


def test_dropped_saturates():
    lane = configured_lane(2, 2, tz=-2048.0)
    lane.dropped = 0xFFFE
    for tuser, tlast, depth in frame_pixels([[100] * 640] * 2):
        lane.push(depth, tuser, tlast)
    assert lane.dropped == 0xFFFF
    assert lane.frames[0].drops["behind"] == 1280


# TOP
def test_top_mask_and_packing():
    top = Top()
    entries = [ConfigEntry(0, 0, False, 0, 0x37)]
    for lane in range(6):
        node = lane + 1
        entries += [ConfigEntry(0, node, True, index, word)
                    for index, word in enumerate(DepthCamera(cy=1).grid()[:34])]
        entries.append(ConfigEntry(0, node, False, FRAME_HEIGHT, 2))
        for register, value in ColorCamera(cy=1).coefficients().registers().items():
            entries.append(ConfigEntry(0, node, False, register, value))
        entries += [ConfigEntry(0, node, False, COMMIT, 0), ConfigEntry(0, node, False, CONTROL, 1)]
    frame = frame_pixels([[2000] * 640] * 2)
    run_case(top, entries, [[frame] * 6])
    assert [len(top.beats(lane)) for lane in range(6)] == [160, 160, 160, 0, 160, 160]
    assert top.beats(0) == pack_beats(top.lanes[0].beats())


def test_config_entry_round_trip():
    entry = ConfigEntry(3, 6, True, 220, (1 << 63) | 5)
    assert ConfigEntry.decode(entry.encode()) == entry
    assert entry.encode() >> 80 == 3


def test_ring_frame():
    words = ring_frame(3, 4, 0x1111222233334444)
    assert words == [(3 << 13) | (1 << 12) | 4, 0x4444, 0x3333, 0x2222, 0x1111]
    assert ring_frame(1, 220, 0, grid=True)[0] == (1 << 13) | (1 << 12) | (1 << 10) | 220
    with pytest.raises(ValueError):
        ring_frame(1, 8, 0)


def test_commit_phases():
    node = 1
    entries = [ConfigEntry(0, node, True, index, word) for index, word in enumerate(DepthCamera(cy=1).grid()[:34])]
    entries.append(ConfigEntry(0, node, False, FRAME_HEIGHT, 2))
    set_a = ColorCamera(cy=1).coefficients(2, 0)
    set_b = ColorCamera(fx=590.0, cy=2, k1=0.1, tx=-20.0).coefficients(3, 1)
    entries += [ConfigEntry(0, node, False, register, value) for register, value in set_a.registers().items()]
    entries += [ConfigEntry(0, node, False, COMMIT, 0), ConfigEntry(0, node, False, CONTROL, 1)]
    values = set_b.registers()
    entries.append(ConfigEntry(1, node, False, INTRINSICS, values[INTRINSICS]))
    entries += [ConfigEntry(2, node, False, register, values[register]) for register in (5, 6, WINDOW)]
    entries.append(ConfigEntry(2, node, False, COMMIT, 0))
    lane = Lane(0)
    frame = frame_pixels([[1500] * 640] * 2)
    run_case(lane, entries, [frame] * 3)
    assert [item.coefficients for item in lane.frames] == [set_a, set_a, set_b]
    assert lane.status() >> 16 == 0
