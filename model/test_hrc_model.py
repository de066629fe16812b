# ============================================================================
# test_hrc_model.py : unit tests of the reference model
# ============================================================================

import math
import random

import pytest

import hrc_model as hrc
from hrc_model import Beat, Config

# ----------------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------------
WIDTH = hrc.WIDTH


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


def test_direction_count():
    # Every quad has G clipped except a few clean ones
    rows = field(6, 1000, 3000, 600)
    for y, x, green in ((0, 25, 2000), (1, 24, 2000), (0, 59, 2000), (1, 58, 2000),
                        (0, 63, 1500), (1, 62, 1500)):
        rows[y][x] = green
    cfg = Config(thr_g=2500)
    lines = [hrc.clip_line(values, y, cfg) for y, values in enumerate(rows)]
    records = [hrc.quad_records(lines[2 * q], lines[2 * q + 1], 0) for q in range(3)]
    hue = (records[0].rg[12 + hrc.PAD_QUADS], records[0].bg[12 + hrc.PAD_QUADS])
    other = (records[0].rg[31 + hrc.PAD_QUADS], records[0].bg[31 + hrc.PAD_QUADS])
    assert hue != other

    # Quad (1, 10) sees (0, 12) only from NE and ENE, weight 28 - 12 = 16 each
    found = [hrc.local_estimates(*records, n)[10] for n in (4, 5, 8, 9, 12)]
    assert found == [(0, 0, 0), hue + (2,), hue + (2,), hue + (4,), hue + (4,)]

    # N takes (-1, -1) before (-1, +1) for quad (1, 30)
    assert hrc.local_estimates(*records, 4)[30] == hue + (2,)

    rows = field(4, 1000, 2000, 600)
    for y in (0, 1):
        rows[y][40:42] = [4095, 4095]
    output = hrc.process_frame(rows, Config(), 8)
    assert output[0][40:42] == [(4095, 0), (4095, 0)]
    assert output[1][40:42] == [(4095, 0), (4095, 0)]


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
    lines = [hrc.clip_line(values, y, cfg) for y, values in enumerate(rows)]
    records = [hrc.quad_records(lines[top], lines[bottom], 0)
               for top, bottom in ((0, 1), (2, 3), (2, 1))]
    target = 10 + hrc.PAD_QUADS
    assert (records[1].cr[target], records[1].cg[target], records[1].cb[target]) == (1, 0, 0)
    assert (records[1].lg[target], records[1].bg[target]) == (160, -16)
    assert not records[2].clean[target]
    assert records[2].clean[target + 1] and records[2].rg[target + 1] == 12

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
    lines = [hrc.clip_line(values, y, Config(thr_r=1000)) for y, values in enumerate(rows)]
    records = [hrc.quad_records(lines[top], lines[bottom], 0)
               for top, bottom in ((0, 1), (2, 3), (2, 1))]
    assert records[1].bg[11 + hrc.PAD_QUADS] == 40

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
