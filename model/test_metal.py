# ============================================================================
# test_metal.py : unit tests of the full_off field, metal revision
# ============================================================================

import pytest

import hrc_model as hrc
from hrc_model import Beat, Config

WIDTH = hrc.WIDTH
BEATS = hrc.BEATS_PER_ROW
DIRECTIONS = 4
THRESHOLDS = dict(thr_r=2500, thr_g=2500, thr_b=2500)


# ----------------------------------------------------------------------------
# Frames and streams
# ----------------------------------------------------------------------------
def hot_frame(height, shift=0, hot=2500):
    """Fully clipped quads at the four corners and in a block, and a reddish
    patch that clips R alone, on a field of one hue."""
    values = (1000, 1800, 700)
    rows = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            channel = hrc.BAYER[2 * (y & 1) + (x & 1)]
            value = values[channel] + (x + 3 * y + shift) % 41
            corner = (y < 2 or y >= height - 2) and (x < 8 or x >= WIDTH - 8)
            block = 1 <= y < height - 1 and 1200 + shift <= x < 1260 + shift
            if corner or block:
                value = min(4095, hot + (x + y) % 90)
            elif 2000 <= x < 2040 and channel == hrc.RED:
                value = min(4095, hot + 100 + x % 30)
            row.append(value)
        rows.append(row)
    return rows


def packet(**values):
    return hrc.encode_config(Config(**dict(THRESHOLDS, **values)))


def split(beats, count):
    return [beats[n:n + count] for n in range(0, len(beats), count)]


def revision_outputs(beats, revision, test_mode=False):
    return hrc.run_stream(beats, DIRECTIONS, revision, test_mode)


HEIGHT = 4
FRAME_BEATS = HEIGHT * BEATS


@pytest.fixture(scope="module")
def frames():
    return [hot_frame(HEIGHT, shift) for shift in (0, 6, 12)]


@pytest.fixture(scope="module")
def references(frames):
    """Base and final outputs of each frame alone."""
    result = []
    for rows in frames:
        beats = packet(height=HEIGHT) + hrc.frame_beats(rows)
        base = revision_outputs(beats, "base")
        final = revision_outputs(beats, "final")
        assert base != final
        result.append((base, final))
    return result


# ----------------------------------------------------------------------------
# Field values
# ----------------------------------------------------------------------------
def test_full_off_gives_base_revision(frames, references):
    base, final = references[0]
    on = packet(height=HEIGHT, full_off=1) + hrc.frame_beats(frames[0])
    off = packet(height=HEIGHT, full_off=0) + hrc.frame_beats(frames[0])
    assert revision_outputs(on, "metal") == base
    assert revision_outputs(off, "metal") == final


def test_full_off_restores_quads_and_flags(frames):
    # Every clipped pixel of a fully clipped quad leaves as it came, with its flag clear
    rows = frames[0]
    cfg = Config(**THRESHOLDS, height=HEIGHT, full_off=1)
    metal = hrc.process_frame(rows, cfg, DIRECTIONS, revision="metal")
    final = hrc.process_frame(rows, cfg, DIRECTIONS, revision="final")
    restored = 0
    for y in range(HEIGHT):
        for x in range(WIDTH):
            if final[y][x][1] and (rows[y][x], 0) == metal[y][x]:
                restored += 1
    assert restored > 4 * 8
    assert metal == hrc.process_frame(rows, cfg, DIRECTIONS, revision="base")


def test_bit_12_ignored_by_base_and_final(frames):
    on = packet(height=HEIGHT, full_off=1) + hrc.frame_beats(frames[0])
    off = packet(height=HEIGHT, full_off=0) + hrc.frame_beats(frames[0])
    for revision in ("base", "final"):
        assert revision_outputs(on, revision) == revision_outputs(off, revision)


def test_field_encoding():
    first, second = packet(height=HEIGHT, full_off=1)
    assert second.tdata >> 12 == 1
    assert hrc.decode_config(first.tdata, second.tdata).full_off == 1
    assert hrc.decode_config(first.tdata, second.tdata | (0x7FF << 13)).full_off == 1
    assert Config().full_off == 0
    with pytest.raises(ValueError):
        packet(full_off=2)


# ----------------------------------------------------------------------------
# When the field applies
# ----------------------------------------------------------------------------
def test_field_applies_per_frame(frames, references):
    # Back to back frames with the field changed before each
    beats = []
    for rows, value in zip(frames, (1, 0, 1)):
        beats += packet(height=HEIGHT, full_off=value) + hrc.frame_beats(rows)
    outputs = split(revision_outputs(beats, "metal"), FRAME_BEATS)
    assert outputs == [references[0][0], references[1][1], references[2][0]]


def test_packet_in_mid_frame_applies_to_next(frames, references):
    # A packet between rows 1 and 2, and one inside row 3, of the first frame
    first = hrc.frame_beats(frames[0])
    middle = packet(height=HEIGHT, full_off=1)
    beats = packet(height=HEIGHT) + first[:2 * BEATS] + middle + first[2 * BEATS:]
    beats += hrc.frame_beats(frames[1])
    assert split(revision_outputs(beats, "metal"), FRAME_BEATS) == \
        [references[0][1], references[1][0]]

    inside = 3 * BEATS + 500
    beats = packet(height=HEIGHT, full_off=1) + first[:inside] + packet(height=HEIGHT) \
        + first[inside:] + hrc.frame_beats(frames[1])
    assert split(revision_outputs(beats, "metal"), FRAME_BEATS) == \
        [references[0][0], references[1][1]]


@pytest.mark.parametrize("kind", ("early_last", "pixel_beat", "start_of_frame", "too_long"))
@pytest.mark.parametrize("value", (0, 1))
def test_discarded_packet_leaves_field(frames, references, kind, value):
    first, second = packet(height=HEIGHT, full_off=1 - value)
    beats = packet(height=HEIGHT, full_off=value) + hrc.frame_beats(frames[0])
    following = hrc.frame_beats(frames[1])
    if kind == "early_last":
        beats += [first._replace(tlast=True), second._replace(tlast=False)]
    elif kind == "pixel_beat":
        beats = beats[:-10] + [first, beats[-10]] + [second] + beats[-9:]
    elif kind == "start_of_frame":
        beats += [first]
    else:
        beats += [first, second._replace(tlast=False), second]
    beats += following
    expected = references[0][0] if value else references[0][1]
    expected_next = references[1][0] if value else references[1][1]
    assert split(revision_outputs(beats, "metal"), FRAME_BEATS) == [expected, expected_next]


# ----------------------------------------------------------------------------
# Resets and test mode
# ----------------------------------------------------------------------------
def test_rx_reset_keeps_field(frames, references):
    model = hrc.StreamModel()
    for beat in packet(height=HEIGHT, full_off=1) + hrc.frame_beats(frames[0])[:2 * BEATS + 300]:
        model.push(beat)
    model.rx_reset()
    for beat in hrc.frame_beats(frames[1]):
        model.push(beat)
    assert model.shadow.full_off == 1
    assert model.all_frames()[-1].config.full_off == 1
    assert model.outputs(DIRECTIONS, "metal")[-FRAME_BEATS:] == references[1][0]


def test_pix_reset_returns_field_to_zero():
    model = hrc.StreamModel()
    for beat in packet(height=HEIGHT, full_off=1):
        model.push(beat)
    model.pix_reset()
    assert model.shadow == Config()

    # Defaults throughout, so only values of 4095 clip, and a start of frame
    # ends the frame after four rows
    beats = hrc.frame_beats(hot_frame(HEIGHT, hot=4095)) + [Beat(0, 1, False)]
    for beat in beats:
        model.push(beat)
    final = revision_outputs(beats, "final")
    assert len(final) == FRAME_BEATS
    assert model.outputs(DIRECTIONS, "metal") == final
    assert final != revision_outputs(beats, "base")


def test_test_mode_reads_zero(frames, references):
    beats = packet(height=HEIGHT, full_off=1) + hrc.frame_beats(frames[0])
    assert revision_outputs(beats, "metal", test_mode=True) == references[0][1]
    assert revision_outputs(beats, "metal") == references[0][0]
    assert revision_outputs(beats, "base", test_mode=True) == references[0][0]


def test_command_line(tmp_path, frames, references):
    beats = packet(height=HEIGHT, full_off=1) + hrc.frame_beats(frames[0])
    source = tmp_path / "in.hex"
    source.write_text("".join(
        f"{(int(beat.tlast) << 50) | (beat.tuser << 48) | beat.tdata:013x}\n" for beat in beats))
    for options, expected in (([], references[0][0]), (["--test-mode"], references[0][1])):
        result = tmp_path / "out.hex"
        assert hrc.main(["--in", str(source), "--out", str(result), "--directions",
                         str(DIRECTIONS), "--revision", "metal"] + options) == 0
        assert [int(line, 16) for line in result.read_text().split()] == \
               [(int(b.tlast) << 53) | (b.tuser << 48) | b.tdata for b in expected]


def test_unknown_revision():
    with pytest.raises(ValueError):
        hrc.run_stream([Beat(0, 1, False)], DIRECTIONS, "metal2")


# ----------------------------------------------------------------------------
# Case generator
# ----------------------------------------------------------------------------
def generator():
    import sys
    from pathlib import Path
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
    import gen_cases
    return gen_cases


def test_generator_refuses_full_off_without_clipped_quads(frames):
    gc = generator()
    case = gc.Case("metal_plain", row_blank=8, frame_blank=40)
    case.config(height=HEIGHT, full_off=1, **THRESHOLDS)
    case.frame([[1000 + x % 50 for x in range(WIDTH)] for _ in range(HEIGHT)])
    with pytest.raises(gc.CaseError, match="no fully clipped quad"):
        gc.Build(case, DIRECTIONS, "metal").run()

    # The same frame with clipped quads passes, and the base ignores the field
    case = gc.Case("metal_hot", row_blank=8, frame_blank=40)
    case.config(height=HEIGHT, full_off=1, **THRESHOLDS)
    case.frame(frames[0])
    assert gc.Build(case, DIRECTIONS, "metal").run().expected() == \
        gc.Build(case, DIRECTIONS, "base").run().expected()


def test_generator_writes_test_mode_beats(tmp_path, frames, references):
    gc = generator()
    case = gc.Case("metal_test_mode", row_blank=8, frame_blank=40, test_mode=True)
    case.config(height=HEIGHT, full_off=1, **THRESHOLDS)
    case.frame(frames[0])
    build = gc.Build(case, DIRECTIONS, "metal").run()
    assert build.expected() == references[0][0]
    assert build.test_mode_expected() == references[0][1]
    gc.write_case(build, tmp_path)
    assert (tmp_path / "out_test_mode.hex").exists()
    assert gc.Build(case, DIRECTIONS, "final").run().test_mode_expected() is None
