# ============================================================================
# test_hrc_model.py : unit tests of the reference model
# ============================================================================

import math
import random
import sys
from fractions import Fraction
from pathlib import Path
from types import SimpleNamespace

import pytest

import hrc_model as hrc
from hrc_model import Beat, Config

# ----------------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------------
WIDTH = hrc.WIDTH
ROOT = Path(__file__).resolve().parent.parent


def field(height, r, g, b, phase=0):
    """A frame of one hue, channel values by Bayer position."""
    by_channel = (r, g, b)
    rows = []
    for y in range(height):
        even = by_channel[hrc.BAYER[(2 * (y & 1)) ^ phase]]
        odd = by_channel[hrc.BAYER[(2 * (y & 1) + 1) ^ phase]]
        rows.append([even, odd] * (WIDTH // 2))
    return rows


def row_beats(row, sof=False, count=hrc.BEATS_PER_ROW, last_at=hrc.BEATS_PER_ROW - 1):
    beats = []
    for b in range(count):
        data = hrc.pack_pixels(row[4 * b:4 * b + 4]) if 4 * b < WIDTH else 0
        beats.append(Beat(data, int(sof and b == 0), b == last_at))
    return beats


def numbered_rows(height, start=0):
    """Rows that can be told apart, all below the default thresholds."""
    return [[(start + y) * 16 + (x % 7) for x in range(WIDTH)] for y in range(height)]


def feed(beats, model=None):
    model = model or hrc.StreamModel()
    for beat in beats:
        model.push(beat)
    return model


def check_rows(beats):
    assert len(beats) % hrc.BEATS_PER_ROW == 0
    for n, beat in enumerate(beats):
        b = n % hrc.BEATS_PER_ROW
        assert beat.tlast == (b == hrc.BEATS_PER_ROW - 1)


def search_records(rows, q, cfg):
    """Records of rows 2q-3..2q+4, the rows that both passes over quad row q search."""
    lines = []
    for y in range(2 * q - 3, 2 * q + 5):
        source = hrc.mirror_row(y, len(rows))
        lines.append(hrc.clip_line(rows[source], source, cfg))
    return (hrc.half_records(lines[0], 1, cfg.phase),
            hrc.quad_records(lines[1], lines[2], cfg.phase),
            hrc.quad_records(lines[3], lines[4], cfg.phase),
            hrc.quad_records(lines[5], lines[6], cfg.phase),
            hrc.half_records(lines[7], 0, cfg.phase))


def set_quad_row(rows, y, x, r, g, b, phase=0):
    """Pixels x and x+1 of row y, values by channel."""
    by_channel = (r, g, b)
    for column in (x, x + 1):
        rows[y][column] = by_channel[hrc.BAYER[(2 * (y & 1) + (column & 1)) ^ phase]]


# ----------------------------------------------------------------------------
# Logarithm
# ----------------------------------------------------------------------------
def test_log_corners():
    assert hrc.log2q(0) == 0
    assert hrc.log2q(1) == 0
    assert hrc.log2q(2) == 16
    assert hrc.log2q(3) == 24
    assert hrc.log2q(17) == 65
    assert hrc.log2q(2048) == 176
    assert hrc.log2q(4095) == 191

    assert hrc.exp2q(-100) == 1
    assert hrc.exp2q(-1) == 1
    assert hrc.exp2q(0) == 1
    assert hrc.exp2q(191) == 3968
    assert hrc.exp2q(192) == 4095
    assert hrc.exp2q(255) == 4095


def test_log_round_trips():
    # From e = 4 on every level survives exp2q and log2q
    for level in range(64, 192):
        assert hrc.log2q(hrc.exp2q(level)) == level

    # A value returns truncated to five significant bits
    for v in range(1, 4096):
        drop = max(0, v.bit_length() - 5)
        assert hrc.exp2q(hrc.log2q(v)) == (v >> drop) << drop


# ----------------------------------------------------------------------------
# Configuration packets
# ----------------------------------------------------------------------------
NEW = Config(thr_r=1000, thr_g=2000, thr_b=3000, height=6, decay=5, desat=9, phase=3)


def test_config_encoding():
    first, second = hrc.encode_config(NEW)
    assert first == Beat(1000 | (2000 << 12) | (3000 << 24) | (6 << 36), 0b10, False)
    assert second == Beat(5 | (9 << 5) | (3 << 10), 0b10, True)
    assert hrc.decode_config(first.tdata, second.tdata | (0xABC << 12)) == NEW
    with pytest.raises(ValueError):
        hrc.encode_config(Config(phase=4))


def test_config_accepted():
    first, second = hrc.encode_config(NEW)
    assert feed([first, second]).shadow == NEW

    # Start of frame bit is ignored on a configuration beat
    model = feed([first._replace(tuser=3), second._replace(tuser=3)])
    assert model.shadow == NEW
    assert model.all_frames() == []


def test_config_cut_short():
    first, second = hrc.encode_config(NEW)
    model = feed([first._replace(tlast=True), second])
    assert model.shadow == Config()
    assert feed([first, second], model).shadow == NEW


def test_config_pixel_beat_between():
    first, second = hrc.encode_config(NEW)
    for pixel in (Beat(0), Beat(0, 1)):
        model = feed([first, pixel, second])
        assert model.shadow == Config()


def test_config_too_long():
    first, second = hrc.encode_config(NEW)
    model = feed([first, second._replace(tlast=False), Beat(0, 2, True)])
    assert model.shadow == Config()

    # A whole packet inside the skipped tail is ignored as well
    model = feed([first, second._replace(tlast=False), first, second])
    assert model.shadow == Config()
    assert feed([first, second], model).shadow == NEW


def test_config_reset_before_second_beat():
    first, second = hrc.encode_config(NEW)
    model = feed([first])
    model.rx_reset()
    assert feed([second], model).shadow == Config()

    model = feed([first, second, first])
    model.pix_reset()
    assert feed([second], model).shadow == Config()


def test_config_applies_to_next_frame():
    hot = field(4, 3000, 1000, 1000)
    start = hrc.encode_config(Config(height=4))
    change = hrc.encode_config(Config(thr_r=2000, height=4))
    first_frame = hrc.frame_beats(hot)
    beats = start + first_frame[:1500] + change + first_frame[1500:] + hrc.frame_beats(hot)

    frames = hrc.split_frames(beats)
    assert [frame.config.thr_r for frame in frames] == [4095, 2000]

    output = hrc.run_stream(beats)
    assert len(output) == 8 * hrc.BEATS_PER_ROW
    old, new = output[:4096], output[4096:]
    assert not any(beat.tuser >> 1 for beat in old)
    assert all(beat.tuser >> 1 == 0b0101 for beat in new[:hrc.BEATS_PER_ROW])


# ----------------------------------------------------------------------------
# Frames and error cases
# ----------------------------------------------------------------------------
def test_frame_ends_at_height():
    rows = numbered_rows(7)
    beats = hrc.encode_config(Config(height=5)) + hrc.frame_beats(rows)
    frames = hrc.split_frames(beats)
    assert len(frames) == 1 and frames[0].closed
    assert frames[0].rows == rows[:5]

    output = hrc.run_stream(beats, 4)
    check_rows(output)
    assert len(output) == 5 * hrc.BEATS_PER_ROW
    assert [n for n, beat in enumerate(output) if beat.tuser & 1] == [0]
    assert [beat.tdata for beat in output] == [beat.tdata for beat in hrc.frame_beats(rows[:5])]


def test_height_below_four_acts_as_four():
    rows = numbered_rows(6)
    frames = hrc.split_frames(hrc.encode_config(Config(height=1)) + hrc.frame_beats(rows))
    assert len(frames[0].rows) == 4


def test_early_start_of_frame_at_beat_zero():
    rows = numbered_rows(5)
    beats = hrc.frame_beats(rows) + hrc.frame_beats(numbered_rows(4, 40))
    frames = hrc.split_frames(beats)
    assert [len(frame.rows) for frame in frames] == [5, 4]
    assert frames[0].closed and frames[0].rows == rows
    assert frames[1].rows[0][0] == 40 * 16


def test_start_of_frame_mid_row():
    rows = numbered_rows(6)
    beats = hrc.frame_beats(rows)[:5 * 1024 + 100] + hrc.frame_beats(numbered_rows(4, 40))
    frames = hrc.split_frames(beats)
    assert [len(frame.rows) for frame in frames] == [5, 4]
    assert frames[0].rows == rows[:5]


def test_short_row():
    rows = numbered_rows(7)
    beats = hrc.frame_beats(rows[:5])
    beats += row_beats(rows[5], count=100, last_at=99)
    beats += hrc.frame_beats(rows)[6 * 1024:]
    beats += hrc.frame_beats(numbered_rows(4, 40))
    frames = hrc.split_frames(beats)
    assert [len(frame.rows) for frame in frames] == [5, 4]
    assert frames[0].rows == rows[:5]
    assert frames[1].rows[0][0] == 40 * 16


def test_long_row():
    rows = numbered_rows(5)
    beats = hrc.frame_beats(rows[:2])
    beats += row_beats(rows[2], count=1030, last_at=1029)
    beats += hrc.frame_beats(rows)[3 * 1024:]
    frames = hrc.split_frames(beats)
    assert len(frames) == 1 and not frames[0].closed
    assert frames[0].rows == rows


def test_rx_reset_during_frame():
    rows = numbered_rows(6)
    model = feed(hrc.frame_beats(rows)[:5 * 1024 + 300])
    model.rx_reset()
    feed(hrc.frame_beats(rows)[5 * 1024 + 300:], model)
    frames = model.all_frames()
    assert len(frames) == 1 and frames[0].closed
    assert frames[0].rows == rows[:5]


def test_pixel_beats_outside_frame():
    rows = numbered_rows(4)
    stray = row_beats(numbered_rows(1, 90)[0])
    beats = hrc.encode_config(Config(height=4)) + stray + hrc.frame_beats(rows) + stray
    frames = hrc.split_frames(beats)
    assert len(frames) == 1 and frames[0].rows == rows


def test_short_frame_has_no_output():
    beats = hrc.encode_config(Config(height=4))
    beats += hrc.frame_beats(numbered_rows(3)) + hrc.frame_beats(numbered_rows(4, 40))
    assert [len(frame.rows) for frame in hrc.split_frames(beats)] == [3, 4]
    output = hrc.run_stream(beats, 4)
    check_rows(output)
    assert len(output) == 4 * hrc.BEATS_PER_ROW
    assert output[0].tdata & 0xFFF == 40 * 16


def test_open_frame_output():
    # Beat c of input row R forms output beat c-2 of row R-4
    rows = numbered_rows(7)
    beats = hrc.frame_beats(rows)[:6 * 1024 + 10]
    assert len(hrc.run_stream(beats, 4)) == 2 * hrc.BEATS_PER_ROW + 8


# ----------------------------------------------------------------------------
# Algorithm
# ----------------------------------------------------------------------------
def test_unclipped_frame_unchanged():
    generator = random.Random(7)
    rows = [[generator.randrange(4095) for _ in range(WIDTH)] for _ in range(5)]
    for phase in range(4):
        output = hrc.process_frame(rows, Config(phase=phase), 8)
        assert [[value for value, _ in row] for row in output] == rows
        assert not any(flag for row in output for _, flag in row)

    beats = hrc.encode_config(Config(height=5)) + hrc.frame_beats(rows)
    assert [(beat.tdata, beat.tuser, beat.tlast) for beat in hrc.run_stream(beats)] == \
           [(beat.tdata, beat.tuser, beat.tlast) for beat in beats[2:]]


def test_clipped_region_takes_field_hue():
    # Field R 1000, G 2000, B 600 and a region at 1.6 times the light with G clipped
    rows = field(12, 1000, 2000, 600)
    region = field(12, 1600, 2600, 1000)
    for y in range(4, 10):
        rows[y][200:212] = region[y][200:212]
    cfg = Config(thr_g=2500, desat=0)
    output = hrc.process_frame(rows, cfg, 8)

    # G is rebuilt as 3328 against 3200, within two steps of 1/16 octave
    log = hrc.log2q
    rg = log(1000) - log(2000)
    bg = log(600) - log(2000)
    green = hrc.exp2q(((log(1600) - rg) + (log(1000) - bg)) >> 1)
    assert green == 3328
    assert abs(math.log2(green / 3200)) < 2 / 16

    for y in range(12):
        for x in range(WIDTH):
            value, flag = output[y][x]
            is_green = (x & 1) != (y & 1)
            if 4 <= y < 10 and 200 <= x < 212 and is_green:
                assert (value, flag) == (green, 1)
            else:
                assert (value, flag) == (rows[y][x], 0)

    # Desaturation keeps values between the clipped input and the estimate
    output = hrc.process_frame(rows, Config(thr_g=2500), 8)
    for y in range(4, 10):
        for x in range(200, 212):
            value, flag = output[y][x]
            if flag:
                assert 2600 <= value <= green


def test_quad_record():
    top = [0] * hrc.WIDTH
    bottom = [0] * hrc.WIDTH
    top[0:2] = [1000, 2000]
    bottom[0:2] = [3000, 4000]
    levels = [hrc.log2q(v) for v in (1000, 2000, 3000, 4000)]
    i = hrc.PAD_QUADS
    for phase in range(4):
        cfg = Config(thr_r=4000, thr_g=4000, thr_b=4000, phase=phase)
        record = hrc.quad_records(hrc.clip_line(top, 0, cfg), hrc.clip_line(bottom, 1, cfg), phase)
        lr = levels[phase]
        lb = levels[3 ^ phase]
        lg = (levels[1 ^ phase] + levels[2 ^ phase]) >> 1
        assert (record.lr[i], record.lg[i], record.lb[i]) == (lr, lg, lb)
        assert (record.rg[i], record.bg[i]) == (lr - lg, lb - lg)

        # Only the pixel at position 3 reaches its threshold
        flags = (record.cr[i], record.cg[i], record.cb[i])
        assert flags == ((1, 0, 0), (0, 1, 0), (0, 1, 0), (0, 0, 1))[3 ^ phase]
        assert not record.clean[i] and not record.full[i]

    # Ratios saturate at -128 and 127
    top[0:4] = [4095, 1, 0, 4095]
    bottom[0:4] = [1, 0, 4095, 0]
    cfg = Config(phase=0)
    record = hrc.quad_records(hrc.clip_line(top, 0, cfg), hrc.clip_line(bottom, 1, cfg), 0)
    assert (record.rg[i], record.bg[i]) == (127, 0)
    assert (record.rg[i + 1], record.bg[i + 1]) == (-128, -128)


def test_half_quad_records():
    # Ratio and position of the R or B pixel in the upper and the lower row
    halves = {0: (("rg", 0), ("bg", 1)),
              1: (("rg", 1), ("bg", 0)),
              2: (("bg", 1), ("rg", 0)),
              3: (("bg", 0), ("rg", 1))}
    i = hrc.PAD_QUADS
    for phase in range(4):
        for parity in (0, 1):
            kind, color = halves[phase][parity]
            green = 1 - color
            cfg = Config(thr_r=3000, thr_g=3000, thr_b=3000, phase=phase)

            values = [0] * WIDTH
            values[color] = 1000
            values[green] = 2000
            values[2 + color] = 2999
            values[2 + green] = 1
            values[4 + color] = 1
            values[4 + green] = 2999
            values[6 + color] = 3000
            values[6 + green] = 2000
            values[8 + color] = 2000
            values[8 + green] = 3000
            half = hrc.half_records(hrc.clip_line(values, parity, cfg), parity, phase)

            # 1000 against 2000 is 159 - 175, and 183 against 0 saturates
            ratios = half.rg if kind == "rg" else half.bg
            other = half.bg if kind == "rg" else half.rg
            assert other is None
            assert ratios[i:i + 3] == [-16, 127, -128]
            assert half.clean[i:i + 5] == [True, True, True, False, False]


def test_full_quad_passes():
    rows = field(4, 1000, 2000, 600)
    for y in (0, 1):
        rows[y][40:42] = [4095, 4095]
    output = hrc.process_frame(rows, Config(), 8)
    assert output[0][40:42] == [(4095, 0), (4095, 0)]
    assert output[1][40:42] == [(4095, 0), (4095, 0)]


def test_hand_computed_quad():
    # Field R 800, G 512, B 256 gives rg 153 - 144 = 9 and bg 128 - 144 = -16
    rows = field(4, 800, 512, 256)

    # Quad (1, 10) has R clipped at 1000, G 1024 (160) and B 512 (144)
    rows[2][20:22] = [1000, 1024]
    rows[3][20:22] = [1024, 512]

    # E neighbour R 900 (156) gives rg 12, W neighbour B 200 (121) gives bg -23
    rows[2][22] = 900
    rows[3][19] = 200
    cfg = Config(thr_r=1000, decay=22)
    directions = 4

    # Quad row 2 mirrors rows 2 and 1, so S finds (2, 10) clipped and takes (2, 11)
    records = search_records(rows, 1, cfg)
    target = 10 + hrc.PAD_QUADS
    assert (records[2].cr[target], records[2].cg[target], records[2].cb[target]) == (1, 0, 0)
    assert (records[2].lg[target], records[2].bg[target]) == (160, -16)
    assert not records[3].clean[target]
    assert records[3].clean[target + 1] and records[3].rg[target + 1] == 12

    # Weights E 22, W 28 - 6 - (7 >> 1) = 19, N 22, S 22
    weight = 22 + 19 + 22 + 22
    sum_rg = 22 * 12 + 19 * 9 + 22 * 9 + 22 * 12
    sum_bg = 22 * -16 + 19 * -23 + 22 * -16 + 22 * -16
    assert (weight, sum_rg, sum_bg) == (85, 897, -1493)
    assert hrc.rdiv(sum_rg, weight) == 11
    assert hrc.rdiv(sum_bg, weight) == -18
    estimates = hrc.local_estimates(*records, directions)
    assert estimates[10] == (11, -18, 10)

    # Above and left at 31 decay to 9, so the local estimate is kept
    passes = list(hrc.frame_passes(rows, cfg, directions))
    assert passes[2][1][9] == (9, -23, 31)
    assert passes[2][1][10] == (11, -18, 10)
    assert passes[3][1][10] == (11, -18, 10)

    # Estimate 160 + 11 = 171 gives 1728, a = (21 * 16) >> 5 = 10
    # and 1728 - ((728 * 10) >> 5) = 1501
    assert passes[2][0][20] == (1501, 1)
    assert passes[2][0][21] == (1024, 0)
    assert passes[3][0][20:22] == [(1024, 0), (512, 0)]

    # With decay 21 the local estimate ties the above state and is kept
    passes = list(hrc.frame_passes(rows, Config(thr_r=1000, decay=21), directions))
    assert passes[2][1][10] == (11, -18, 10)

    # With decay 20 the above state at 11 beats the local 10 and ties the left
    # 169 gives 1600, a = (20 * 16) >> 5 = 10, 1600 - ((600 * 10) >> 5) = 1413
    passes = list(hrc.frame_passes(rows, Config(thr_r=1000, decay=20), directions))
    assert passes[2][1][10] == (9, -16, 11)
    assert passes[2][0][20] == (1413, 1)


def test_disagreeing_neighbour_gets_no_weight():
    # E neighbour B 3072 (184) gives bg 40, 56 from the quad's own -16
    rows = field(4, 800, 512, 256)
    rows[2][20] = 1000
    rows[3][23] = 3072
    records = search_records(rows, 1, Config(thr_r=1000))
    assert records[2].bg[11 + hrc.PAD_QUADS] == 40

    # W, N and S give 22 each and E gives max(0, 22 - 28)
    assert hrc.local_estimates(*records, 4)[10] == (9, -16, 66 >> 3)


def test_reconstruction_cases():
    top = [0] * WIDTH
    bottom = [0] * WIDTH
    top[0:4] = [3000, 3000, 1000, 2000]
    bottom[0:4] = [3000, 500, 2000, 3000]
    cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500)
    top_line = hrc.clip_line(top, 0, cfg)
    bottom_line = hrc.clip_line(bottom, 1, cfg)
    record = hrc.quad_records(top_line, bottom_line, 0)
    states = [(-10, -48, 31), (-16, 12, 15)] + [(0, 0, 0)] * (hrc.QUADS_PER_ROW - 2)
    top_out = hrc.reconstruct_row(top_line, 0, record, states, 0, 16)
    bottom_out = hrc.reconstruct_row(bottom_line, 1, record, states, 0, 16)

    # Quad 0 has R and G clipped, so ge = 143 + 48 = 191 and R gets 181
    # R 2688 stays at 3000, G gets 3968
    assert top_out[0:2] == [(3000, 1), (3968, 1)]
    assert bottom_out[0:2] == [(3968, 1), (500, 0)]

    # Quad 1 has B clipped, 175 + 12 = 187 gives 3456, a = (16 * 16) >> 5 = 8
    # and 3456 - ((456 * 8) >> 5) = 3342
    assert top_out[2:4] == [(1000, 0), (2000, 0)]
    assert bottom_out[2:4] == [(2000, 0), (3342, 1)]


def test_top_quad_row_ignores_ratio_row():
    rows = field(4, 1000, 2000, 600)
    rows[0][100:102] = [2000, 3000]
    cfg = Config(thr_g=2500)
    stale = [hrc.pack_state(100, -100, 31)] * hrc.QUADS_PER_ROW
    assert list(hrc.frame_passes(rows, cfg, 8, stale)) == list(hrc.frame_passes(rows, cfg, 8))


def test_mirroring():
    line = hrc.clip_line(list(range(WIDTH)), 0, Config(thr_r=3, thr_g=4093))
    assert line.values[:6] == [6, 5, 4, 3, 2, 1]
    assert line.values[6:8] == [0, 1]
    assert line.values[-6:] == [4094, 4093, 4092, 4091, 4090, 4089]
    assert line.flags[:6] == [1, 0, 1, 0, 0, 0]
    assert line.flags[-6:] == [1, 1, 1, 0, 1, 0]
    assert [hrc.mirror_row(y, 6) for y in (-3, -1, 0, 5, 6, 8)] == [3, 1, 0, 5, 4, 2]


def test_ratio_row_word():
    assert hrc.pack_state(-128, 127, 31) == 0x1F7F80
    assert hrc.unpack_state(0x1F7F80) == (-128, 127, 31)
    assert hrc.unpack_state(hrc.pack_state(-1, -16, 0)) == (-1, -16, 0)


# ----------------------------------------------------------------------------
# Directional search
# ----------------------------------------------------------------------------
SPEC_DIRECTIONS = (
    ("E",   ((0, 1), (0, 2), (0, 3))),
    ("W",   ((0, -1), (0, -2), (0, -3))),
    ("N",   ((-1, 0), (-1, -1), (-2, 0))),
    ("S",   ((1, 0), (1, 1), (2, 0))),
    ("NE",  ((-1, 1), (-2, 2), (-2, 1))),
    ("SW",  ((1, -1), (2, -2), (2, -1))),
    ("NW",  ((-1, -1), (-2, -2), (-2, -1))),
    ("SE",  ((1, 1), (2, 2), (2, 1))),
    ("ENE", ((0, 1), (-1, 2), (-2, 3))),
    ("WSW", ((0, -1), (1, -2), (2, -3))),
    ("WNW", ((0, -1), (-1, -2), (-2, -3))),
    ("ESE", ((0, 1), (1, 2), (2, 3))),
)


def test_direction_table():
    assert hrc.DIRECTIONS == tuple(candidates for _, candidates in SPEC_DIRECTIONS)
    assert (hrc.MIN_DIRECTIONS, hrc.MAX_DIRECTIONS) == (4, 12)

    reached = set()
    for candidates in hrc.DIRECTIONS:
        assert tuple((-dy, -dx) for dy, dx in candidates) in hrc.DIRECTIONS
        distances = [max(abs(dy), abs(dx)) for dy, dx in candidates]
        assert distances == sorted(distances)
        assert len(set(candidates)) == 3
        if any(dy for dy, _ in candidates):
            assert max(abs(dy) for dy, _ in candidates) == 2
        reached.update(candidates)

    assert {dy for dy, _ in reached} == {-2, -1, 0, 1, 2}
    assert {dx for _, dx in reached} == set(range(-3, 4))
    assert max(abs(dx) for _, dx in reached) == hrc.PAD_QUADS


def test_half_quads_only_at_two_rows():
    # Every G is clipped but for the pixels set below, around quad (2, 40)
    cfg = Config(thr_g=2500)
    rows = field(12, 1000, 3000, 1000)

    # Quad (3, 40) has a clean upper row, which S does not take
    set_quad_row(rows, 6, 80, 1000, 2000, 1000)

    # Upper row of quad (4, 40), R 500 and G 2000, gives rg 143 - 175 = -32
    set_quad_row(rows, 8, 80, 500, 2000, 1000)

    # Lower row of quad (0, 40), B 600 and G 2000, gives bg 146 - 175 = -29
    set_quad_row(rows, 1, 80, 1000, 2000, 600)

    # N and S each take a half quad at distance 2 with weight 16
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 4)[40] == (-32, -29, 2)

    # The far rows of those quads serve nothing
    rows = field(12, 1000, 3000, 1000)
    set_quad_row(rows, 6, 80, 1000, 2000, 1000)
    set_quad_row(rows, 9, 80, 1000, 2000, 600)
    set_quad_row(rows, 0, 80, 500, 2000, 1000)
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 4)[40] == (0, 0, 0)


def test_half_quad_vote_carries_one_weight():
    # Only S finds a candidate, a half quad that gives rg alone
    cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500)
    rows = field(12, 1000, 3000, 1000)
    set_quad_row(rows, 8, 80, 500, 2000, 1000)
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 4)[40] == (-32, 0, 0)

    # Clean E neighbour (2, 41) with rg = bg = 159 - 175 = -16
    set_quad_row(rows, 4, 82, 1000, 2000, 1000)
    set_quad_row(rows, 5, 82, 1000, 2000, 1000)

    # With R clipped the quad knows bg = 146 - 175 = -29. E is 13 off and gets
    # 22 - 6 = 16, and S keeps 16 because it gives no bg: rg = rdiv(-768, 32)
    set_quad_row(rows, 4, 80, 3000, 2000, 1000)
    set_quad_row(rows, 5, 80, 1000, 2000, 600)
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 4)[40] == (-24, -16, 2)

    # With B clipped the quad knows rg = -16. E gets 22, and S is 16 off and
    # gets 8, so rg = rdiv(-352 - 256, 30) = -20
    set_quad_row(rows, 4, 80, 1000, 2000, 1000)
    set_quad_row(rows, 5, 80, 1000, 2000, 3000)
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 4)[40] == (-20, -16, 2)


def test_confidence_follows_weaker_sum():
    cfg = Config(thr_g=2500)
    rows = field(12, 1000, 3000, 1000)

    # E neighbour (2, 41) is a clean whole quad, rg = bg = 159 - 175 = -16
    set_quad_row(rows, 4, 82, 1000, 2000, 1000)
    set_quad_row(rows, 5, 82, 1000, 2000, 1000)

    # S, SW and SE take half quads at distance 2 that give rg -32
    for x in (76, 80, 84):
        set_quad_row(rows, 8, x, 500, 2000, 1000)

    # Wr = 22 + 3 * 16 = 70 and Wb = 22, so rg = rdiv(-352 - 1536, 70) = -27
    # and the confidence is 22 >> 3 = 2, where one sum of 70 would give 8
    assert hrc.rdiv(-1888, 70) == -27
    assert hrc.local_estimates(*search_records(rows, 2, cfg), 8)[40] == (-27, -16, 2)


# ----------------------------------------------------------------------------
# Search against a plain reading of its rules
# ----------------------------------------------------------------------------
def rounded(total, weight):
    if weight == 0:
        return 0
    magnitude = math.floor(Fraction(abs(total), weight) + Fraction(1, 2))
    return -magnitude if total < 0 else magnitude


def reference_estimate(records, i, directions, single_sum=False):
    by_dy = dict(zip((-2, -1, 0, 1, 2), records))
    middle = by_dy[0]
    if middle.clean[i]:
        return middle.rg[i], middle.bg[i], 31
    own = {"rg": (middle.rg[i], middle.rg_known[i]), "bg": (middle.bg[i], middle.bg_known[i])}

    weights = {"rg": 0, "bg": 0}
    sums = {"rg": 0, "bg": 0}
    for _, candidates in SPEC_DIRECTIONS[:directions]:
        for dy, dx in candidates:
            source = by_dy[dy]
            k = i + dx
            if not source.clean[k]:
                continue
            given = {}
            if source.rg is not None:
                given["rg"] = source.rg[k]
            if source.bg is not None:
                given["bg"] = source.bg[k]
            assert len(given) == (1 if abs(dy) == 2 else 2)
            agree = sum(abs(value - own[name][0]) for name, value in given.items() if own[name][1])
            w = max(0, 28 - 6 * max(abs(dy), abs(dx)) - (agree >> 1))
            for name, value in given.items():
                weights[name] += w
                sums[name] += w * value
            break

    if single_sum:
        assert weights["rg"] == weights["bg"]
        weight = weights["rg"]
        return rounded(sums["rg"], weight), rounded(sums["bg"], weight), min(31, weight >> 3)
    return (rounded(sums["rg"], weights["rg"]), rounded(sums["bg"], weights["bg"]),
            min(31, min(weights.values()) >> 3))


def random_records(seed, phase):
    """Search records of random rows, about one pixel in five clipped."""
    generator = random.Random(seed)
    cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500, phase=phase)
    rows = []
    for _ in range(8):
        row = []
        for _ in range(WIDTH):
            pick = generator.random()
            if pick < 0.2:
                row.append(generator.randrange(2500, 4096))
            elif pick < 0.3:
                row.append(generator.randrange(0, 2500))
            else:
                row.append(generator.randrange(700, 2000))
        rows.append(row)
    return search_records(rows + rows[:1], 2, cfg)


SAMPLED_QUADS = list(range(8)) + list(range(2040, 2048))


@pytest.mark.parametrize("phase", range(4))
def test_search_matches_reference(phase):
    records = random_records(11 + phase, phase)
    quads = SAMPLED_QUADS + random.Random(phase).sample(range(8, 2040), 200)
    for directions in (4, 8, 12):
        estimates = hrc.local_estimates(*records, directions)
        for x in quads:
            assert estimates[x] == reference_estimate(records, x + hrc.PAD_QUADS, directions), \
                (phase, directions, x)

    # Some quads take both kinds of vote, and some confidences are not zero
    assert len({estimate[2] for estimate in estimates}) > 5


def test_whole_quads_alone_follow_single_sum():
    records = list(random_records(5, 1))
    for index in (0, 4):
        records[index] = records[index]._replace(clean=[False] * len(records[index].clean))
    quads = SAMPLED_QUADS + random.Random(9).sample(range(8, 2040), 300)
    for directions in (4, 12):
        estimates = hrc.local_estimates(*records, directions)
        for x in quads:
            expected = reference_estimate(records, x + hrc.PAD_QUADS, directions, single_sum=True)
            assert estimates[x] == expected


# ----------------------------------------------------------------------------
# Nine-row window
# ----------------------------------------------------------------------------
def test_window_rows_mirror():
    assert hrc.window_rows(0, 12) == [4, 3, 2, 1, 0, 1, 2, 3, 4]
    assert hrc.window_rows(1, 12) == [3, 2, 1, 0, 1, 2, 3, 4, 5]
    assert hrc.window_rows(10, 12) == [6, 7, 8, 9, 10, 11, 10, 9, 8]
    assert hrc.window_rows(11, 12) == [7, 8, 9, 10, 11, 10, 9, 8, 7]
    assert hrc.window_rows(3, 4) == [1, 0, 1, 2, 3, 2, 1, 0, None]

    # Even pass rows r-3..r+4 and odd pass rows r-4..r+3 are the same rows
    for height in (4, 5, 12, 13):
        for q in range((height + 1) // 2):
            even = hrc.window_rows(2 * q, height)[1:9]
            if 2 * q + 1 < height:
                assert hrc.window_rows(2 * q + 1, height)[0:8] == even
            assert even == [hrc.mirror_row(y, height) for y in range(2 * q - 3, 2 * q + 5)]


def test_half_rows_mirror_at_frame_edges():
    # Every G is clipped but in row 3 (bluish lower halves) and row 8 (reddish upper halves)
    rows = field(12, 1000, 3000, 1000)
    rows[3] = field(4, 500, 1000, 2400)[3]
    rows[8] = field(12, 3000, 1000, 500)[8]
    states = hrc.quad_row_states(rows, Config(thr_g=2500), 8)

    # Quad row 0 finds row 3 as the lower row of quad row -2, with bg 178 - 159 = 19
    assert states[0] == ([(0, 19, 0)] * 2048, [(0, 19, 0)] * 2048)

    # Quad row 5 finds row 8 as the upper row of quad row 7, with rg 183 - 159 = 24
    assert states[5] == ([(24, 0, 0)] * 2048, [(24, 0, 0)] * 2048)


def r3_frame():
    """G clipped over quads 150..169 of quad rows 0-1, 4-6 and 8-9, around reddish
    quad rows 2 and 7 and bluish quad row 3."""
    reddish = field(20, 3000, 1000, 500)
    bluish = field(20, 500, 1000, 2400)
    hot = field(20, 1000, 3000, 1000)
    rows = field(20, 1000, 2000, 1000)
    for y in (4, 5, 14, 15):
        rows[y] = reddish[y]
    for y in (6, 7):
        rows[y] = bluish[y]
    for y in (0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 16, 17, 18, 19):
        rows[y][300:340] = hot[y][300:340]
    return rows


@pytest.mark.parametrize("decay", (2, 31))
def test_both_rows_of_a_quad_agree_nine_rows(decay):
    rows = r3_frame()
    cfg = Config(thr_g=2500, decay=decay)
    for directions in (8, 12):
        passes = list(hrc.frame_passes(rows, cfg, directions))
        for q in range(10):
            assert passes[2 * q][1] == passes[2 * q + 1][1], (directions, q)

        # Both greens of a clipped quad get the same value
        for q in (0, 1, 4, 5, 6, 8, 9):
            even_row = passes[2 * q][0]
            odd_row = passes[2 * q + 1][0]
            for x in range(300, 340, 2):
                assert even_row[x + 1][1] == 1
                assert even_row[x + 1] == odd_row[x]


def test_nine_row_geometry_by_hand():
    # With decay 31 every state is its local estimate
    rows = r3_frame()
    cfg = Config(thr_g=2500, decay=31)

    # Quad (5, 160) takes rg 24 from the reddish upper halves of quad row 7 (S, SE,
    # SW at 16, WSW, ESE at 10) and bg 19 from the bluish lower halves of quad
    # row 3 (N, NE, NW, ENE, WNW), so Wr = Wb = 68 at 12 directions and 48 at 8
    states = hrc.quad_row_states(rows, cfg, 12)
    assert states[5][0][160] == states[5][1][160] == (24, 19, 8)
    states = hrc.quad_row_states(rows, cfg, 8)
    assert states[5][0][160] == states[5][1][160] == (24, 19, 6)

    # At the top, quad row 0 reads its clipped row 3 as the lower halves of
    # quad row -2 and takes rg 24 from the reddish upper halves of quad row 2
    assert states[0][0][160] == states[0][1][160] == (24, 0, 0)

    # At the bottom, quad row 9 reads its clipped row 16 as the upper halves of
    # quad row 11 and takes bg 143 - 159 = -16 from the reddish lower halves of
    # quad row 7
    assert states[9][0][160] == states[9][1][160] == (0, -16, 0)


def test_both_passes_agree():
    # G clipped in quad rows 2 to 4, bluish quad row 1 and reddish quad row 5
    rows = field(12, 1000, 2000, 1000)
    for y in (2, 3):
        rows[y] = field(4, 500, 2000, 1800)[y]
    for y in (10, 11):
        rows[y] = field(12, 1800, 2000, 500)[y]
    for y in range(4, 10):
        rows[y][300:340] = field(12, 1000, 3000, 1000)[y][300:340]
    cfg = Config(thr_g=2500)

    passes = list(hrc.frame_passes(rows, cfg, 12))
    for q in range(6):
        assert passes[2 * q][1] == passes[2 * q + 1][1]

    # Both greens of a quad get the same value
    for q in range(2, 5):
        even_row = passes[2 * q][0]
        odd_row = passes[2 * q + 1][0]
        for x in range(300, 340, 2):
            assert even_row[x + 1][1] == 1
            assert even_row[x + 1] == odd_row[x]


# ----------------------------------------------------------------------------
# Rows cut short
# ----------------------------------------------------------------------------
CUT_CONFIG = Config(thr_g=2500, height=12, desat=0)


def cut_frame(height=9):
    """Every G clipped but in row 1 (bg 146 - 175 = -29) and row 8 (rg 143 - 175 = -32)."""
    rows = field(height, 1000, 3000, 1000)
    greenish = field(height, 500, 2000, 600)
    rows[1] = greenish[1]
    rows[8] = greenish[8]
    return rows


def test_cut_row_even():
    # Row 8 is cut after 10 beats, so output beats 0..7 of row 4 used it as row r+4
    rows = cut_frame()
    states = hrc.quad_row_states(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:40])
    even, odd = states[2]

    # Formed quads take rg from S, SE and SW and bg from N, NE and NW, 48 each
    formed = (-32, -29, 6)
    assert even[:16] == [formed] * 16

    # The mirror (row 6) gives no rg, and the formed state decays along the row
    assert even[16:19] == [(-32, -29, 4), (-32, -29, 2), (0, -29, 0)]
    assert even[19:] == [(0, -29, 0)] * (2048 - 19)
    assert odd == [(0, -29, 0)] * 2048

    # Other quad rows are those of the frame without the cut row
    plain = hrc.quad_row_states(rows[:8], CUT_CONFIG, 8)
    assert plain[2][0] == odd
    assert [states[q] for q in (0, 1, 3)] == [plain[q] for q in (0, 1, 3)]

    # G estimate ((159 + 32) + (159 + 29)) >> 1 = 189 gives 3712, against
    # 173 (1856, below the clipped 3000) without rg
    pixels = hrc.process_frame(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:40])
    greens = [pixels[4][x] for x in range(1, WIDTH, 2)]
    assert greens == [(3712, 1)] * 18 + [(3000, 1)] * (2048 - 18)
    assert [pixels[5][x] for x in range(0, WIDTH, 2)] == [(3000, 1)] * 2048
    assert [pixels[4][x] for x in range(0, WIDTH, 2)] == [(1000, 0)] * 2048
    plain_pixels = hrc.process_frame(rows[:8], CUT_CONFIG, 8)
    assert pixels[:4] + pixels[5:] == plain_pixels[:4] + plain_pixels[5:]


def test_cut_row_odd():
    # Row 9 is cut, and row 5 (odd pass) never reads row r+4
    rows = cut_frame(10)
    rows[9] = field(10, 500, 2000, 600)[9]
    states = hrc.quad_row_states(rows[:9], CUT_CONFIG, 8, cut_row=rows[9][:40])
    assert states[2] == ([(-32, -29, 6)] * 2048, [(-32, -29, 6)] * 2048)
    assert states == hrc.quad_row_states(rows[:9], CUT_CONFIG, 8)
    assert (hrc.process_frame(rows[:9], CUT_CONFIG, 8, cut_row=rows[9][:40])
            == hrc.process_frame(rows[:9], CUT_CONFIG, 8))


def test_cut_row_needs_three_beats():
    rows = cut_frame()
    plain = hrc.process_frame(rows[:8], CUT_CONFIG, 8)
    assert hrc.process_frame(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:8]) == plain
    states = hrc.quad_row_states(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:12])
    assert states[2][0][:3] == [(-32, -29, 6), (-32, -29, 6), (-32, -29, 4)]

    with pytest.raises(ValueError):
        hrc.process_frame(rows[:8], CUT_CONFIG, 8, cut_row=rows[8])


def test_cut_row_uses_received_columns_only():
    # Formed quads 0..15 read columns up to 37 of the ten beats received
    rows = cut_frame()
    longer = rows[8][:40] + field(9, 1000, 3000, 1000)[8][40:WIDTH - 4]
    short_states = hrc.quad_row_states(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:40])
    long_states = hrc.quad_row_states(rows[:8], CUT_CONFIG, 8, cut_row=longer)
    assert long_states[2][0][:16] == short_states[2][0][:16]

    # Quad 16 was formed from the longer row, and from the mirror of the shorter one
    assert long_states[2][0][16] == (-32, -29, 6)
    assert short_states[2][0][16] == (-32, -29, 4)


def test_cut_row_from_stream():
    rows = cut_frame()
    head = hrc.encode_config(CUT_CONFIG) + hrc.frame_beats(rows[:8])
    expected = hrc.output_beats(hrc.process_frame(rows[:8], CUT_CONFIG, 8, cut_row=rows[8][:40]))
    assert len(expected) == 8 * hrc.BEATS_PER_ROW
    beat = 4 * hrc.BEATS_PER_ROW + 8
    assert hrc.unpack_pixels(expected[beat].tdata) == [1000, 3712, 1000, 3712]
    assert hrc.unpack_pixels(expected[beat + 1].tdata) == [1000, 3000, 1000, 3000]

    # Early in_tlast: the beat with in_tlast is the tenth beat received
    beats = head + row_beats(rows[8], count=10, last_at=9)
    frames = hrc.split_frames(beats)
    assert len(frames) == 1 and frames[0].closed
    assert frames[0].partial_beats == 10 and frames[0].partial_row == rows[8][:40]
    assert hrc.run_stream(beats, 8) == expected

    # Start of frame after ten beats of the row, and five rows of an open frame
    next_frame = hrc.frame_beats(numbered_rows(5, 40))
    beats = head + row_beats(rows[8], count=10, last_at=-1) + next_frame
    frames = hrc.split_frames(beats)
    assert [frame.partial_beats for frame in frames] == [10, 0]
    output = hrc.run_stream(beats, 8)
    assert output[:len(expected)] == expected
    assert len(output) == len(expected) + hrc.BEATS_PER_ROW

    # rx reset after ten beats
    model = feed(head + row_beats(rows[8], count=10, last_at=-1))
    model.rx_reset()
    assert model.all_frames()[0].partial_beats == 10
    assert model.outputs(8) == expected

    # An open frame has formed beats 0..7 of row 4 in the same way
    model = feed(head + row_beats(rows[8], count=10, last_at=-1))
    assert model.outputs(8) == expected[:beat]

    # A frame of three complete rows has no output, cut row or not
    beats = hrc.encode_config(CUT_CONFIG) + hrc.frame_beats(rows[:3])
    beats += row_beats(rows[3], count=10, last_at=9)
    frames = hrc.split_frames(beats)
    assert len(frames[0].rows) == 3 and frames[0].partial_beats == 10
    assert hrc.run_stream(beats, 8) == []


# ----------------------------------------------------------------------------
# Bad input and command line
# ----------------------------------------------------------------------------
def test_bad_input_rejected(tmp_path):
    with pytest.raises(ValueError):
        hrc.process_frame(numbered_rows(3), Config())
    with pytest.raises(ValueError):
        hrc.process_frame([row[:-1] for row in numbered_rows(4)], Config())
    with pytest.raises(ValueError):
        hrc.run_stream([], 13)

    path = tmp_path / "wide.hex"
    path.write_text("8000000000000\n")
    with pytest.raises(ValueError):
        hrc.read_beats(str(path))


def test_command_line(tmp_path):
    rows = field(4, 1000, 2000, 600)
    rows[1][8:10] = [3000, 1200]
    beats = hrc.encode_config(Config(thr_g=2500, height=4)) + hrc.frame_beats(rows)

    source = tmp_path / "in.hex"
    source.write_text("".join(
        f"{(int(beat.tlast) << 50) | (beat.tuser << 48) | beat.tdata:013x}\n" for beat in beats))
    result = tmp_path / "out.hex"
    assert hrc.main(["--in", str(source), "--out", str(result), "--directions", "4"]) == 0

    lines = result.read_text().split()
    expected = hrc.run_stream(beats, 4)
    assert len(lines) == len(expected) == 4 * hrc.BEATS_PER_ROW
    assert all(len(line) == 14 for line in lines)
    for line, beat in zip(lines, expected):
        word = int(line, 16)
        assert word & hrc.TDATA_MASK == beat.tdata
        assert (word >> 48) & 0x1F == beat.tuser
        assert bool(word >> 53) == beat.tlast
    assert int(lines[0], 16) >> 48 == 1
    assert int(lines[2], 16) >> 49 == 0
    assert int(lines[1026], 16) >> 48 == 0b10


# ----------------------------------------------------------------------------
# Revision switch
# ----------------------------------------------------------------------------
def case_words(path):
    return [int(line, 16) for line in path.read_text(encoding="ascii").splitlines()
            if line.strip() and not line.startswith("//")]


def test_base_outputs_unchanged_on_cases():
    # The base revision gives every committed case exactly its expected beats
    sys.path.insert(0, str(ROOT / "tests"))
    import gen_cases

    directions = gen_cases.rtl_directions()
    for name, make in gen_cases.CASES.items():
        folder = ROOT / "tests" / "cases" / name
        build = gen_cases.Build(make(), directions).run()
        beats = [(int(b.tlast) << 50) | (b.tuser << 48) | b.tdata for b in build.beats]
        assert beats == case_words(folder / "in.hex"), f"{name}: not the generator's case"
        words = [(int(b.tlast) << 53) | (b.tuser << 48) | b.tdata for b in build.expected()]
        assert words == case_words(folder / "out.hex"), name


def blown_field(height=8):
    """Field R 1000, G 2000, B 600 with a fully clipped block of 40 quads."""
    rows = field(height, 1000, 2000, 600)
    hot = field(height, 3000, 3000, 3000)
    for y in range(1, height - 1):
        rows[y][400:480] = hot[y][400:480]
    return rows


def test_revision_switch():
    rows = blown_field()
    cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500, height=8)
    beats = hrc.encode_config(cfg) + hrc.frame_beats(rows)
    base = hrc.run_stream(beats, 8)
    assert hrc.run_stream(beats, 8, "base") == base
    assert hrc.process_frame(rows, cfg, 8, revision="base") == hrc.process_frame(rows, cfg, 8)

    # The final revision changes only the clipped pixels of fully clipped quads
    final = hrc.run_stream(beats, 8, "final")
    assert final != base
    for old, new in zip(base, final):
        for k in range(4):
            if (old.tuser >> (k + 1)) & 1 or (new.tuser >> (k + 1)) & 1 == 0:
                assert (old.tdata >> (12 * k)) & 0xFFF == (new.tdata >> (12 * k)) & 0xFFF

    with pytest.raises(ValueError):
        hrc.run_stream(beats, 8, "next")
    with pytest.raises(ValueError):
        hrc.process_frame(rows, cfg, 8, revision="")


def test_command_line_revision(tmp_path):
    rows = blown_field()
    beats = hrc.encode_config(Config(thr_r=2500, thr_g=2500, thr_b=2500, height=8)) + hrc.frame_beats(rows)
    source = tmp_path / "in.hex"
    source.write_text("".join(
        f"{(int(beat.tlast) << 50) | (beat.tuser << 48) | beat.tdata:013x}\n" for beat in beats))
    for revision in hrc.REVISIONS:
        result = tmp_path / f"{revision}.hex"
        assert hrc.main(["--in", str(source), "--out", str(result), "--directions", "4",
                         "--revision", revision]) == 0
        expected = hrc.run_stream(beats, 4, revision)
        assert [int(line, 16) for line in result.read_text().split()] == \
               [(int(b.tlast) << 53) | (b.tuser << 48) | b.tdata for b in expected]
    assert (tmp_path / "base.hex").read_text() != (tmp_path / "final.hex").read_text()


# ----------------------------------------------------------------------------
# Final revision: fields and rules
# ----------------------------------------------------------------------------
def test_ratio_row_word_fields():
    word = hrc.pack_word((-128, 127, 31), hrc.Luma(31, 63))
    assert word == 0x1F7F80 | (31 << 21) | (63 << 26)
    assert hrc.unpack_state(word) == (-128, 127, 31)
    assert hrc.unpack_luma(word) == hrc.Luma(31, 63)
    assert hrc.unpack_luma(hrc.pack_word((0, 0, 0), hrc.Luma(5, 17))) == hrc.Luma(5, 17)
    assert hrc.pack_word((1, -1, 3), hrc.NO_LUMA) == hrc.pack_state(1, -1, 3)


def test_step_phase_and_extension():
    assert [hrc.step_phase(x, 0) for x in range(4)] == [0, 2, 1, 3]
    assert all(hrc.step_phase(x, q) == hrc.step_phase(x + q, 0) for x in range(8) for q in range(8))

    # Four steps along any path add the gradient exactly while it does not decay
    for gradient in range(32):
        for start in range(4):
            luma = hrc.Luma(gradient, 0)
            for step in range(4):
                luma = hrc.extend_luma(luma, hrc.step_phase(start + step, 0), 0)
            assert luma == hrc.Luma(gradient, gradient)

    # Decay takes whole levels off the gradient, and the gain saturates
    assert hrc.extend_luma(hrc.Luma(31, 60), 3, 2) == hrc.Luma(23, 63)
    assert hrc.extend_luma(hrc.Luma(7, 0), 0, 2) == hrc.Luma(0, 1)
    assert hrc.extend_luma(hrc.Luma(31, 0), 3, 31) == hrc.Luma(0, 8)
    assert hrc.extend_luma(hrc.NO_LUMA, 3, 0) == hrc.NO_LUMA


def test_quad_luminance():
    # Quads 0 to 5: unclipped, G clipped, G and B, G and R, all three, R alone
    cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500)
    quads = ((1000, 2000, 2000, 1000), (1000, 3000, 2000, 1000), (1000, 3000, 2000, 3000),
             (3000, 3000, 2000, 1000), (3000, 3000, 3000, 3000), (3000, 2000, 2000, 1000))
    top = [1000] * WIDTH
    bottom = [1000] * WIDTH
    for x, (r, g1, g2, b) in enumerate(quads):
        top[2 * x:2 * x + 2] = [r, g1]
        bottom[2 * x:2 * x + 2] = [g2, b]
    record = hrc.quad_records(hrc.clip_line(top, 0, cfg), hrc.clip_line(bottom, 1, cfg), 0)
    estimates = [(-16, -20, 0)] * hrc.QUADS_PER_ROW

    # 1000 is level 159 and the mean of G 3000 and 2000 is (183 + 175) >> 1 = 179
    levels = hrc.quad_levels(record, estimates)
    assert levels[:6] == [175, ((159 + 16) + (159 + 20)) >> 1, 159 + 16, 159 + 20, None, 175]


def test_down_slope_limits():
    pad = [False] * hrc.PAD_QUADS
    rises = [1, 7, 8, -3, 5, 5, 0]
    above = SimpleNamespace(lg=[0] * 3 + [100] * 7 + [0] * (hrc.QUADS_PER_ROW - 4),
                            cg=pad + [False] * 5 + [True] + [False] * (hrc.QUADS_PER_ROW - 3))
    middle = SimpleNamespace(lg=[0] * 3 + [100 + rise for rise in rises] + [0] * (hrc.QUADS_PER_ROW - 4),
                             cg=pad + [False] * 4 + [True] + [False] * (hrc.QUADS_PER_ROW - 2))
    assert hrc.down_slopes(middle, above, False)[:7] == [4, 28, 31, 0, 0, 0, 0]
    assert hrc.down_slopes(middle, above, True) == [0] * hrc.QUADS_PER_ROW


def test_gradient_and_gain_by_hand():
    levels = [100, 104, 108, 112, 116, 120, None, None, None, None, 130]
    slopes = [0] * len(levels)
    nothing = [hrc.NO_LUMA] * len(levels)

    # Quad 4 rises 16 over four quads and quad 5 is 2 over the clip level. The
    # clipped run extends quad 5: phases 3, 0, 2, 1 in quad row 1 and decay 1
    # give (12, 2 + 19 >> 2), (8, 6 + 12 >> 2), (4, 9 + 10 >> 2), (0, 11 + 5 >> 2)
    states = hrc.propagate_luma(levels, slopes, nothing, 1, False, 118, 1)
    assert states[:6] == [(0, 0)] * 4 + [(16, 0), (16, 2)]
    assert states[6:10] == [(12, 6), (8, 9), (4, 11), (0, 12)]
    assert states[10] == (0, 12)

    # Extended from above the gain ties 6 and is taken, so the gradient is lost
    above = list(nothing)
    above[6] = hrc.Luma(0, 6)
    states = hrc.propagate_luma(levels, slopes, above, 1, False, 118, 1)
    assert states[6:10] == [(0, 6)] * 4

    # Quad row 0 reads nothing from above
    states = hrc.propagate_luma(levels, slopes, above, 0, True, 118, 1)
    assert [state.gain for state in states[6:10]] == [6, 9, 11, 12]

    # The rise from above counts when it is the larger
    slopes[5] = 24
    assert hrc.propagate_luma(levels, slopes, nothing, 1, False, 118, 1)[5] == (24, 2)


def test_fully_clipped_pixel():
    # Thresholds 2000, 2500 and 3000 give levels 175, 179 and 183
    levels = hrc.frame_levels(Config(thr_r=2000, thr_g=2500, thr_b=3000))
    assert levels == (179, 175 - 179, 183 - 179)

    # Full confidence keeps the hue, rg 12 and bg -8 on level 179 + 6
    state = (12, -8, 31)
    assert hrc.extrapolate_pixel(2500, hrc.GREEN, state, 6, levels, 31) == hrc.exp2q(185)
    assert hrc.extrapolate_pixel(2000, hrc.RED, state, 6, levels, 31) == hrc.exp2q(197)

    # B at 177 (2176) stays below its clipped value
    assert hrc.extrapolate_pixel(3000, hrc.BLUE, state, 6, levels, 31) == 3000
    assert hrc.extrapolate_pixel(3000, hrc.BLUE, state, 20, levels, 31) == hrc.exp2q(191)

    # No confidence and desat 31 keep 2/32 of the offset from neutral
    state = (12, -8, 0)
    assert hrc.extrapolate_pixel(2000, hrc.RED, state, 6, levels, 31) == \
           max(2000, hrc.exp2q(185 - 4 + ((16 * 2) >> 5)))
    assert hrc.extrapolate_pixel(3000, hrc.BLUE, state, 6, levels, 31) == \
           max(3000, hrc.exp2q(185 + 4 + ((-12 * 2) >> 5)))

    # Never below the clipped value
    assert hrc.extrapolate_pixel(4000, hrc.GREEN, state, 0, levels, 16) == 4000


# ----------------------------------------------------------------------------
# Final revision: frames
# ----------------------------------------------------------------------------
def quad_frame(height, level_of, color=(1.0, 1.0, 1.0), phase=0):
    """Rows from a luminance in levels by quad (qy, qx) and a color by channel."""
    rows = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            channel = hrc.BAYER[(2 * (y & 1) + (x & 1)) ^ phase]
            value = 2 ** (level_of(y >> 1, x >> 1) / 16) * color[channel]
            row.append(min(4095, max(0, int(value))))
        rows.append(row)
    return rows


def check_final_frame(rows, cfg, directions=8):
    """Properties of the final revision on a frame, which is returned with its
    pixels, states and the number of clipped pixels of fully clipped quads.

    Every clipped pixel of a fully clipped quad is flagged and never falls
    below its input, every other pixel is that of the base revision, and both
    passes over a quad row agree.
    """
    height = len(rows)
    final = hrc.process_frame(rows, cfg, directions, revision="final")
    base = hrc.process_frame(rows, cfg, directions)
    lines = [hrc.clip_line(values, y, cfg) for y, values in enumerate(rows)]
    full_pixels = 0
    for y in range(height):
        q = y >> 1
        record = hrc.quad_records(lines[2 * q], lines[hrc.mirror_row(2 * q + 1, height)], cfg.phase)
        for x in range(WIDTH):
            if record.full[(x >> 1) + hrc.PAD_QUADS] and lines[y].flags[x + hrc.PAD_COLUMNS]:
                assert final[y][x][1] == 1 and final[y][x][0] >= rows[y][x]
                assert base[y][x] == (rows[y][x], 0)
                full_pixels += 1
            else:
                assert final[y][x] == base[y][x]

    states = hrc.quad_row_states(rows, cfg, directions, revision="final")
    for even, odd in states:
        if odd is not None:
            assert even == odd
        assert all(0 <= state[3] <= 31 and 0 <= state[4] <= 63 for state in even)
    return final, states, full_pixels


CLIP_2000 = 16 * math.log2(2000)


@pytest.mark.parametrize("height", (9, 8))
def test_fully_clipped_quads_at_frame_edges(height):
    # Clipped quads along all four edges, darker toward the middle, so that a
    # ramp from inside leads into each edge
    last = (height - 1) >> 1

    def level_of(q, x):
        return CLIP_2000 + 10 - 5 * min(x, 2047 - x, 3 * q, 3 * (last - q))

    rows = quad_frame(height, level_of, (1.2, 1.0, 0.9))
    cfg = Config(thr_r=2000, thr_g=2000, thr_b=2000, height=height, decay=1, desat=8)
    final, states, full_pixels = check_final_frame(rows, cfg)
    assert full_pixels > WIDTH

    # Quad row 0 is clipped throughout and has nothing to extend, so it stays as it came
    assert [state[3:] for state in states[0][0]] == [(0, 0)] * hrc.QUADS_PER_ROW
    assert [value for value, _ in final[0]] == rows[0]

    # So does the left edge, and the right edge gains from the ramp toward it
    for q in range(1, last + 1):
        assert states[q][0][0][3:] == (0, 0)
        assert states[q][0][-1][4] > 0
    assert any(final[y][x][0] > rows[y][x] for y in range(2, height) for x in range(WIDTH - 8, WIDTH))

    # The last quad row of an odd height has one row, which the even pass serves
    assert (states[last][1] is None) == (height & 1 == 1)


def large_region_rows(height=12):
    """A field of R/G 0.8 and B/G 1.25 rising 3 levels a quad toward quad 600,
    where a block of 400 quads starts with every pixel at 2010, just clipped."""
    def level_of(q, x):
        return CLIP_2000 - 30 + 3 * min(9, max(0, x - 590))
    rows = quad_frame(height, level_of, (0.8, 1.0, 1.25))
    for y in range(1, height - 1):
        rows[y][1200:2000] = [2010] * 800
    return rows


def test_large_blown_region_without_decay():
    cfg = Config(thr_r=2000, thr_g=2000, thr_b=2000, height=12, decay=0, desat=16)
    rows = large_region_rows()
    final, states, full_pixels = check_final_frame(rows, cfg)
    assert full_pixels >= 8 * 800

    # The gradient holds, and the gain grows a quarter of it a quad up to the limit
    row = states[3][0]
    assert row[599][3] == 11
    assert all(state[3] == 11 for state in row[600:1000])
    gains = [state[4] for state in row[600:1000]]
    assert gains == sorted(gains) and gains[0] > 0
    assert gains.index(63) <= 4 * 63 // 11 + 1
    assert [value for value, _ in final[6][1200:1202]] == [2432, 3072]
    assert all(value == 4095 for value, _ in final[6][1260:2000] + final[7][1260:2000])


def test_large_blown_region_fades_to_neutral():
    cfg = Config(thr_r=2000, thr_g=2000, thr_b=2000, height=12, decay=2, desat=31)
    rows = large_region_rows()
    final, states, _ = check_final_frame(rows, cfg)
    row = states[3][0]

    # The gradient is gone and the gain stays, while the confidence of the
    # hue runs out within 16 quads
    assert all(state[3] == 0 for state in row[600:1000])
    assert {state[4] for state in row[600:1000]} == {4}
    assert row[600][2] == 27 and row[616][2] == 0

    # R (row 6) and B (row 7) follow the state's hue at full confidence and
    # turn to the level of G, 175 + 4, as it falls. The thresholds are equal,
    # so the neutral ratios are 0.
    green = hrc.exp2q(179)
    for x in range(600, 700):
        rg, bg, conf, _, gain = row[x]
        keep = 32 - (((31 - conf) * 31) >> 5)
        assert final[6][2 * x] == (max(2010, hrc.exp2q(175 + gain + ((rg * keep) >> 5))), 1)
        assert final[7][2 * x + 1] == (max(2010, hrc.exp2q(175 + gain + ((bg * keep) >> 5))), 1)
        assert final[6][2 * x + 1] == (green, 1)
    reds = [final[6][2 * x][0] for x in range(600, 620)]
    blues = [final[7][2 * x + 1][0] for x in range(600, 620)]
    assert reds == sorted(reds) and reds[0] < green == reds[-1]
    assert blues == sorted(blues, reverse=True) and blues[0] > green == blues[-1]


def test_gradient_and_gain_reach_their_limits():
    # Dark greenish quads (R 12, G 190, B 12) give rg and bg of -63. Quads 100
    # to 103 have G clipped at 200, R and B known at 2000 (175). The first
    # three find the dark quads and reach a luminance of 175 + 63 = 238, 117
    # over the clip level of 121 and 119 over the quads four to the left.
    # Quad 103 finds no ratio and stays at 175. Fully clipped quads follow.
    cfg = Config(thr_r=3000, thr_g=200, thr_b=3000, height=6, decay=1, desat=16)
    quads = [(12, 190, 12)] * 100 + [(2000, 4000, 2000)] * 4 + [(3500, 4095, 3500)] * 20
    quads += [(12, 190, 12)] * (hrc.QUADS_PER_ROW - len(quads))
    rows = [[quads[x >> 1][hrc.BAYER[(2 * (y & 1) + (x & 1))]] for x in range(WIDTH)]
            for y in range(6)]
    _, states, _ = check_final_frame(rows, cfg)
    assert states[0][0][99][:2] == (-63, -63)
    for q in range(3):
        row = states[q][0]
        assert [state[3:] for state in row[100:104]] == [(31, 63)] * 3 + [(31, 54)]

    # Quad row 0 extends 54 to the limit in two quads, the rows below take
    # it from above at once, and the gradient falls by four quarters a quad
    assert [state[4] for state in states[0][0][104:108]] == [61, 63, 63, 63]
    for q in (1, 2):
        row = states[q][0]
        assert all(state[4] == 63 for state in row[104:124])
        assert [state[3] for state in row[104:112 - q]] == list(range(27 - 4 * q, 0, -4)) + [0]

    # A rise of eight levels or more from the quad above is the gradient's limit
    def level_of(q, x):
        return 100 + 9 * q
    rows = quad_frame(8, level_of)
    _, states, _ = check_final_frame(rows, Config(height=8))
    assert [state[3] for state in states[1][0][:8]] == [31] * 8
    assert [state[3] for state in states[0][0][:8]] == [0] * 8


def test_final_revision_at_four_directions_and_phases():
    rows = blown_field(10)
    for phase in range(4):
        cfg = Config(thr_r=2500, thr_g=2500, thr_b=2500, height=10, decay=3, desat=20, phase=phase)
        _, _, full_pixels = check_final_frame(rows, cfg, 4)
        assert full_pixels > 0
