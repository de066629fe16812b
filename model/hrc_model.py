#!/usr/bin/env python3
# ============================================================================
# hrc_model.py : bit-exact reference model of Ouse-HRC
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field, fields, replace
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Geometry and formats
# ----------------------------------------------------------------------------
WIDTH          = 4096
BEATS_PER_ROW  = 1024
QUADS_PER_ROW  = 2048
MIN_HEIGHT     = 4
PAD_COLUMNS    = 6
PAD_QUADS      = 3
MAX_CONF       = 31
TDATA_MASK     = (1 << 48) - 1

# Revisions of the algorithm, the base one first. The metal revision is the
# final one with the full_off field.
REVISIONS      = ("base", "final", "metal")

# Gradient and gain fields of the ratio-row word, final revision
GRADIENT_MAX   = 31
GAIN_MAX       = 63
SLOPE_QUADS    = 4
GRADIENT_SHIFT = 21
GAIN_SHIFT     = 26

RED            = 0
GREEN          = 1
BLUE           = 2
BAYER          = (RED, GREEN, GREEN, BLUE)

# Candidates (dy, dx) in quads, in search order, half quads at |dy| = 2
DIRECTIONS = (
    ((0, 1), (0, 2), (0, 3)),        # E
    ((0, -1), (0, -2), (0, -3)),     # W
    ((-1, 0), (-1, -1), (-2, 0)),    # N
    ((1, 0), (1, 1), (2, 0)),        # S
    ((-1, 1), (-2, 2), (-2, 1)),     # NE
    ((1, -1), (2, -2), (2, -1)),     # SW
    ((-1, -1), (-2, -2), (-2, -1)),  # NW
    ((1, 1), (2, 2), (2, 1)),        # SE
    ((0, 1), (-1, 2), (-2, 3)),      # ENE
    ((0, -1), (1, -2), (2, -3)),     # WSW
    ((0, -1), (-1, -2), (-2, -3)),   # WNW
    ((0, 1), (1, 2), (2, 3)),        # ESE
)
MIN_DIRECTIONS = 4
MAX_DIRECTIONS = len(DIRECTIONS)


# ----------------------------------------------------------------------------
# Beats and configuration
# ----------------------------------------------------------------------------
class Beat(NamedTuple):
    tdata: int
    tuser: int = 0
    tlast: bool = False


class OutBeat(NamedTuple):
    tdata: int
    tuser: int = 0
    tlast: bool = False


@dataclass(frozen=True)
class Config:
    thr_r:    int = 4095
    thr_g:    int = 4095
    thr_b:    int = 4095
    height:   int = 3072
    decay:    int = 2
    desat:    int = 16
    phase:    int = 0
    full_off: int = 0

    @property
    def rows(self):
        return max(MIN_HEIGHT, self.height)


# Field layout as (beat, low bit, width). The base and final revisions
# ignore full_off.
CONFIG_FIELDS = {
    "thr_r":    (0, 0, 12),
    "thr_g":    (0, 12, 12),
    "thr_b":    (0, 24, 12),
    "height":   (0, 36, 12),
    "decay":    (1, 0, 5),
    "desat":    (1, 5, 5),
    "phase":    (1, 10, 2),
    "full_off": (1, 12, 1),
}


def encode_config(cfg):
    words = [0, 0]
    for item in fields(cfg):
        value = getattr(cfg, item.name)
        beat, low, width = CONFIG_FIELDS[item.name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{item.name} = {value} does not fit in {width} bits")
        words[beat] |= value << low
    return [Beat(words[0], 0b10, False), Beat(words[1], 0b10, True)]


def decode_config(word0, word1):
    words = (word0, word1)
    values = {}
    for name, (beat, low, width) in CONFIG_FIELDS.items():
        values[name] = (words[beat] >> low) & ((1 << width) - 1)
    return Config(**values)


def pack_pixels(pixels):
    return pixels[0] | (pixels[1] << 12) | (pixels[2] << 24) | (pixels[3] << 36)


def unpack_pixels(tdata):
    return [(tdata >> (12 * k)) & 0xFFF for k in range(4)]


def frame_beats(rows):
    """Input beats of one frame, start of frame on its first beat."""
    beats = []
    for y, row in enumerate(rows):
        for b in range(BEATS_PER_ROW):
            sof = 1 if y == 0 and b == 0 else 0
            beats.append(Beat(pack_pixels(row[4 * b:4 * b + 4]), sof,
                              b == BEATS_PER_ROW - 1))
    return beats


# ----------------------------------------------------------------------------
# Logarithm and ratio arithmetic
# ----------------------------------------------------------------------------
def log2q(v):
    if v <= 0:
        return 0
    e = v.bit_length() - 1
    return 16 * e + (((v << 4) >> e) & 15)


def exp2q(level):
    if level < 0:
        return 1
    if level >= 192:
        return 4095
    return ((16 + (level & 15)) << (level >> 4)) >> 4


LOG = [log2q(v) for v in range(4096)]


def sat8(v):
    return -128 if v < -128 else 127 if v > 127 else v


def rdiv(total, weight):
    quotient = (abs(total) + (weight >> 1)) // weight
    return -quotient if total < 0 else quotient


def pack_state(rg, bg, conf):
    return (rg & 0xFF) | ((bg & 0xFF) << 8) | ((conf & 0x1F) << 16)


def unpack_state(word):
    rg = word & 0xFF
    bg = (word >> 8) & 0xFF
    conf = (word >> 16) & 0x1F
    return (rg - 256 if rg & 0x80 else rg,
            bg - 256 if bg & 0x80 else bg,
            conf)


def pack_word(state, luma):
    return (pack_state(*state) | (luma.gradient << GRADIENT_SHIFT)
            | (luma.gain << GAIN_SHIFT))


def unpack_luma(word):
    return Luma((word >> GRADIENT_SHIFT) & GRADIENT_MAX, (word >> GAIN_SHIFT) & GAIN_MAX)


# ----------------------------------------------------------------------------
# Line buffer contents
# ----------------------------------------------------------------------------
class Line(NamedTuple):
    values: list
    flags:  list


def mirror_row(y, height):
    if y < 0:
        return -y
    if y > height - 1:
        return 2 * (height - 1) - y
    return y


def clip_line(values, y, cfg):
    """Raw values and clip flags of row y, padded by mirroring at both ends."""
    if len(values) != WIDTH:
        raise ValueError(f"row {y} has {len(values)} pixels, not {WIDTH}")
    thresholds = (cfg.thr_r, cfg.thr_g, cfg.thr_b)
    even_threshold = thresholds[BAYER[(2 * (y & 1)) ^ cfg.phase]]
    odd_threshold = thresholds[BAYER[(2 * (y & 1) + 1) ^ cfg.phase]]

    flags = [0] * WIDTH
    flags[0::2] = [int(v >= even_threshold) for v in values[0::2]]
    flags[1::2] = [int(v >= odd_threshold) for v in values[1::2]]

    # Columns -6..-1 read 6..1 and columns 4096..4101 read 4094..4089
    values = list(values)
    return Line(values[PAD_COLUMNS:0:-1] + values + values[WIDTH - 2:WIDTH - 8:-1],
                flags[PAD_COLUMNS:0:-1] + flags + flags[WIDTH - 2:WIDTH - 8:-1])


# ----------------------------------------------------------------------------
# Quad records
# ----------------------------------------------------------------------------
class QuadRow(NamedTuple):
    lr:       list
    lg:       list
    lb:       list
    cr:       list
    cg:       list
    cb:       list
    rg:       list
    bg:       list
    rg_known: list
    bg_known: list
    clean:    list
    full:     list


class HalfRow(NamedTuple):
    clean: list
    rg:    object
    bg:    object


def quad_records(top, bottom, phase):
    """Records of quad columns -3..2050 (list index = column + 3)."""
    def position(p):
        line = top if p < 2 else bottom
        return line.values[p & 1::2], line.flags[p & 1::2]

    red_values, cr = position(phase)
    blue_values, cb = position(3 ^ phase)
    green1_values, green1_flags = position(1 ^ phase)
    green2_values, green2_flags = position(2 ^ phase)

    lr = [LOG[v] for v in red_values]
    lb = [LOG[v] for v in blue_values]
    lg = [(LOG[a] + LOG[b]) >> 1 for a, b in zip(green1_values, green2_values)]
    cg = [a | b for a, b in zip(green1_flags, green2_flags)]

    rg = [sat8(r - g) for r, g in zip(lr, lg)]
    bg = [sat8(b - g) for b, g in zip(lb, lg)]
    rg_known = [not (r | g) for r, g in zip(cr, cg)]
    bg_known = [not (b | g) for b, g in zip(cb, cg)]
    clean = [not (r | g | b) for r, g, b in zip(cr, cg, cb)]
    full = [bool(r & g & b) for r, g, b in zip(cr, cg, cb)]
    return QuadRow(lr, lg, lb, cr, cg, cb, rg, bg, rg_known, bg_known, clean, full)


def half_records(line, parity, phase):
    """Half quads of one row, quad columns -3..2050. The ratio it lacks is None."""
    channels = (BAYER[(2 * parity) ^ phase], BAYER[(2 * parity + 1) ^ phase])
    color = 0 if channels[1] == GREEN else 1
    color_values = line.values[color::2]
    green_values = line.values[1 - color::2]

    ratio = [sat8(LOG[c] - LOG[g]) for c, g in zip(color_values, green_values)]
    clean = [not (a | b) for a, b in zip(line.flags[0::2], line.flags[1::2])]
    if channels[color] == RED:
        return HalfRow(clean, ratio, None)
    return HalfRow(clean, None, ratio)


# ----------------------------------------------------------------------------
# Search and weighting
# ----------------------------------------------------------------------------
def local_estimates(far_above, above, middle, below, far_below, num_directions):
    """Local (rg, bg, conf) of the 2048 quads of the middle quad row.

    far_above and far_below are the half rows of quad rows q-2 and q+2.
    """
    sources = {-2: far_above, -1: above, 0: middle, 1: below, 2: far_below}
    units = []
    for candidates in DIRECTIONS[:num_directions]:
        unit = []
        for dy, dx in candidates:
            source = sources[dy]
            unit.append((source.clean, source.rg, source.bg, dx,
                         28 - 6 * max(abs(dy), abs(dx))))
        units.append(tuple(unit))

    clean = middle.clean
    own_rg = middle.rg
    own_bg = middle.bg
    rg_known = middle.rg_known
    bg_known = middle.bg_known

    estimates = []
    for i in range(PAD_QUADS, PAD_QUADS + QUADS_PER_ROW):
        if clean[i]:
            estimates.append((own_rg[i], own_bg[i], MAX_CONF))
            continue

        rg_i = own_rg[i]
        bg_i = own_bg[i]
        use_rg = rg_known[i]
        use_bg = bg_known[i]
        weight_rg = 0
        weight_bg = 0
        sum_rg = 0
        sum_bg = 0
        for unit in units:
            for candidate_clean, candidate_rg, candidate_bg, dx, base in unit:
                k = i + dx
                if not candidate_clean[k]:
                    continue

                # Agreement counts only the ratios that the candidate gives
                agree = 0
                if candidate_rg is not None:
                    rg_d = candidate_rg[k]
                    if use_rg:
                        agree += abs(rg_d - rg_i)
                if candidate_bg is not None:
                    bg_d = candidate_bg[k]
                    if use_bg:
                        agree += abs(bg_d - bg_i)

                w = base - (agree >> 1)
                if w > 0:
                    if candidate_rg is not None:
                        weight_rg += w
                        sum_rg += w * rg_d
                    if candidate_bg is not None:
                        weight_bg += w
                        sum_bg += w * bg_d
                break

        estimates.append((rdiv(sum_rg, weight_rg) if weight_rg else 0,
                          rdiv(sum_bg, weight_bg) if weight_bg else 0,
                          min(MAX_CONF, min(weight_rg, weight_bg) >> 3)))
    return estimates


# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------
def propagate(estimates, ratio_row, top, decay):
    """States of one quad row from its estimates and the ratio row above."""
    states = []
    left_rg = 0
    left_bg = 0
    left_conf = 0
    for x, (local_rg, local_bg, local_conf) in enumerate(estimates):
        above_rg, above_bg, above_conf = unpack_state(ratio_row[x])
        if top:
            above_conf = 0
        above_conf = max(0, above_conf - decay)

        if local_conf >= above_conf:
            rg, bg, conf = local_rg, local_bg, local_conf
        else:
            rg, bg, conf = above_rg, above_bg, above_conf

        left_conf = max(0, left_conf - decay)
        if conf < left_conf:
            rg, bg, conf = left_rg, left_bg, left_conf

        states.append((rg, bg, conf))
        left_rg, left_bg, left_conf = rg, bg, conf
    return states


# ----------------------------------------------------------------------------
# Gradient and gain, final revision
# ----------------------------------------------------------------------------
class Luma(NamedTuple):
    gradient: int
    gain:     int


NO_LUMA = Luma(0, 0)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def frame_levels(cfg):
    """Clip level of G and the neutral ratios, from the frame's thresholds."""
    clip = LOG[cfg.thr_g]
    return clip, LOG[cfg.thr_r] - clip, LOG[cfg.thr_b] - clip


def step_phase(x, q):
    """Rounding phase of quad x of quad row q, (x + q) mod 4 with its bits swapped."""
    position = (x + q) & 3
    return ((position & 1) << 1) | (position >> 1)


def extend_luma(luma, phase, decay, gain_max=GAIN_MAX):
    """One quad of extrapolation: the gain grows by a quarter of the gradient,
    and the gradient falls by decay whole levels."""
    return Luma(max(0, luma.gradient - 4 * decay),
                min(gain_max, luma.gain + ((luma.gradient + phase) >> 2)))


def quad_levels(record, estimates):
    """Luminance of each quad of a quad row, None where it is fully clipped.

    A quad with G clipped takes its G estimate from its local ratios.
    """
    levels = []
    for x, (rg, bg, _) in enumerate(estimates):
        i = x + PAD_QUADS
        if record.full[i]:
            levels.append(None)
        elif not record.cg[i]:
            levels.append(record.lg[i])
        elif not record.cr[i] and not record.cb[i]:
            levels.append(((record.lr[i] - rg) + (record.lb[i] - bg)) >> 1)
        elif not record.cr[i]:
            levels.append(record.lr[i] - rg)
        else:
            levels.append(record.lb[i] - bg)
    return levels


def down_slopes(middle, above, top):
    """Rise of G from the quad above, in quarter levels per quad."""
    if top:
        return [0] * QUADS_PER_ROW
    slopes = []
    for i in range(PAD_QUADS, PAD_QUADS + QUADS_PER_ROW):
        if middle.cg[i] or above.cg[i]:
            slopes.append(0)
        else:
            slopes.append(clamp(4 * (middle.lg[i] - above.lg[i]), 0, GRADIENT_MAX))
    return slopes


def propagate_luma(levels, slopes, luma_row, q, top, clip, decay):
    """Gradient and gain of one quad row.

    A quad with a luminance takes its own gradient and gain. A fully clipped
    quad extends the quad above and the left neighbour by one quad each and
    keeps the one with the larger gain, the one from above on a tie.
    """
    states = []
    for x, level in enumerate(levels):
        if level is not None:
            along = 0
            left_level = levels[x - SLOPE_QUADS] if x >= SLOPE_QUADS else None
            if left_level is not None:
                along = clamp(level - left_level, 0, GRADIENT_MAX)
            states.append(Luma(max(along, slopes[x]), clamp(level - clip, 0, GAIN_MAX)))
            continue

        phase = step_phase(x, q)
        above = NO_LUMA if top else luma_row[x]
        candidate = extend_luma(above, phase, decay)
        left = extend_luma(states[x - 1], phase, decay) if x else NO_LUMA
        states.append(candidate if candidate.gain >= left.gain else left)
    return states


# ----------------------------------------------------------------------------
# Reconstruction
# ----------------------------------------------------------------------------
def extrapolate_pixel(v, channel, state, gain, levels, desat):
    """Output of a clipped pixel of a fully clipped quad, final revision.

    The luminance is the G clip level plus the gain, and the hue is drawn
    from the state's ratio toward the neutral ratio as the confidence falls.
    """
    rg, bg, conf = state
    clip, neutral_rg, neutral_bg = levels
    keep = 32 - (((MAX_CONF - conf) * desat) >> 5)
    estimate = clip + gain
    if channel == RED:
        estimate += neutral_rg + (((rg - neutral_rg) * keep) >> 5)
    elif channel == BLUE:
        estimate += neutral_bg + (((bg - neutral_bg) * keep) >> 5)
    return max(v, exp2q(estimate))


def reconstruct_row(line, parity, record, states, phase, desat, lumas=None, levels=None):
    """Output (value, flag) pairs of one row from its line and quad states.

    lumas and levels are given in the final revision, which rebuilds fully
    clipped quads too.
    """
    values = line.values[PAD_COLUMNS:PAD_COLUMNS + WIDTH]
    flags = line.flags[PAD_COLUMNS:PAD_COLUMNS + WIDTH]
    output = [(v, 0) for v in values]
    channels = (BAYER[(2 * parity) ^ phase], BAYER[(2 * parity + 1) ^ phase])

    for x in range(QUADS_PER_ROW):
        column = 2 * x
        if not (flags[column] or flags[column + 1]):
            continue
        i = x + PAD_QUADS
        if record.full[i]:
            if lumas is None:
                continue
            for half in (0, 1):
                if flags[column + half]:
                    value = extrapolate_pixel(values[column + half], channels[half], states[x],
                                              lumas[x].gain, levels, desat)
                    output[column + half] = (value, 1)
            continue

        rg, bg, conf = states[x]
        cr = record.cr[i]
        cb = record.cb[i]
        if not record.cg[i]:
            reference = record.lg[i]
        elif not cr and not cb:
            reference = ((record.lr[i] - rg) + (record.lb[i] - bg)) >> 1
        elif not cr:
            reference = record.lr[i] - rg
        else:
            reference = record.lb[i] - bg
        blend = ((MAX_CONF - conf) * desat) >> 5

        for half in (0, 1):
            if not flags[column + half]:
                continue
            v = values[column + half]
            channel = channels[half]
            if channel == RED:
                estimate = reference + rg
            elif channel == BLUE:
                estimate = reference + bg
            else:
                estimate = reference
            u = max(v, exp2q(estimate))
            output[column + half] = (u - (((u - v) * blend) >> 5), 1)
    return output


# ----------------------------------------------------------------------------
# Frame processing
# ----------------------------------------------------------------------------
def check_directions(num_directions):
    if not MIN_DIRECTIONS <= num_directions <= MAX_DIRECTIONS:
        raise ValueError(f"num_directions = {num_directions} is outside "
                         f"{MIN_DIRECTIONS} to {MAX_DIRECTIONS}")


def window_rows(r, height):
    """Frame rows read as window rows r-4..r+4.

    In a frame of four rows, row r+4 of the odd pass over the last row has no
    mirror inside the frame. The odd pass never reads that row, so it is None.
    """
    rows = [mirror_row(y, height) for y in range(r - 4, r + 5)]
    return [y if 0 <= y < height else None for y in rows]


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")


def pass_estimates(window, r, phase, num_directions):
    """Local estimates of quad row r >> 1, its records and those of the row above.

    Both passes search rows 2q-3..2q+4, which are window rows r-3..r+4 in
    the even pass and r-4..r+3 in the odd pass.
    """
    first = 0 if r & 1 else 1
    lines = window[first:first + 8]
    above = quad_records(lines[1], lines[2], phase)
    middle = quad_records(lines[3], lines[4], phase)
    estimates = local_estimates(half_records(lines[0], 1, phase),
                                above,
                                middle,
                                quad_records(lines[5], lines[6], phase),
                                half_records(lines[7], 0, phase),
                                num_directions)
    return estimates, middle, above


def output_pass(window, r, ratio_row, cfg, num_directions, cut_window=None, formed_beats=0,
                revision="base"):
    """One pass over quad row r >> 1 from the nine window rows r-4..r+4.

    cut_window holds the cut row as row r+4, which served output beats
    0..formed_beats-1 before the frame ended. Returns the pixels, the states
    and the ratio-row words that the pass leaves.
    """
    q = r >> 1
    top = q == 0
    estimates, middle, above = pass_estimates(window, r, cfg.phase, num_directions)
    if cut_window is not None and formed_beats > 0:
        formed, _, _ = pass_estimates(cut_window, r, cfg.phase, num_directions)
        estimates[:2 * formed_beats] = formed[:2 * formed_beats]

    states = propagate(estimates, ratio_row, top, cfg.decay)
    if revision == "base":
        pixels = reconstruct_row(window[4], r & 1, middle, states, cfg.phase, cfg.desat)
        return pixels, states, [pack_state(*state) for state in states]

    # With full_off the metal revision still carries the gradient and gain
    # down the ratio row, and only the fully clipped pixels leave as in the base
    levels = frame_levels(cfg)
    lumas = propagate_luma(quad_levels(middle, estimates), down_slopes(middle, above, top),
                           [unpack_luma(word) for word in ratio_row], q, top, levels[0], cfg.decay)
    rebuild = revision == "final" or not cfg.full_off
    pixels = reconstruct_row(window[4], r & 1, middle, states, cfg.phase, cfg.desat,
                             lumas if rebuild else None, levels)
    return (pixels, [state + luma for state, luma in zip(states, lumas)],
            [pack_word(state, luma) for state, luma in zip(states, lumas)])


def frame_passes(rows, cfg, num_directions=8, ratio_row=None, cut_row=None, revision="base"):
    """Yield (pixels, states) for every output row of a frame, in order.

    ratio_row holds the words left by an earlier frame, which quad row 0
    ignores. cut_row holds the pixels that arrived of a row cut short after
    the complete rows. A state is (rg, bg, conf), and in the final revision
    (rg, bg, conf, gradient, gain).
    """
    check_directions(num_directions)
    check_revision(revision)
    height = len(rows)
    if height < MIN_HEIGHT:
        raise ValueError(f"a frame of {height} rows has no output")

    lines = [clip_line(values, y, cfg) for y, values in enumerate(rows)]
    ratio_row = list(ratio_row or [0] * QUADS_PER_ROW)

    # Beat c of the cut row formed output beat c-2 of row height-4
    cut_line = None
    formed_beats = 0
    if cut_row:
        received = len(cut_row) // 4
        if received > BEATS_PER_ROW - 1:
            raise ValueError(f"a cut row of {received} beats is complete")
        padded = list(cut_row[:4 * received]) + [0] * (WIDTH - 4 * received)
        cut_line = clip_line(padded, height, cfg)
        formed_beats = max(0, received - 2)

    for r in range(height):
        window = [None if y is None else lines[y] for y in window_rows(r, height)]
        cut_window = None
        if cut_line is not None and r + 4 == height:
            cut_window = window[:8] + [cut_line]
        pixels, states, words = output_pass(window, r, ratio_row, cfg, num_directions,
                                            cut_window, formed_beats, revision)

        # The odd pass writes the ratio row
        if r & 1:
            ratio_row = words

        yield pixels, states


def process_frame(rows, cfg, num_directions=8, cut_row=None, revision="base"):
    return [pixels for pixels, _ in frame_passes(rows, cfg, num_directions, cut_row=cut_row,
                                                 revision=revision)]


def quad_row_states(rows, cfg, num_directions=8, cut_row=None, revision="base"):
    """(even, odd) pass states of every quad row, odd None past the last row."""
    states = [states for _, states in frame_passes(rows, cfg, num_directions, cut_row=cut_row,
                                                   revision=revision)]
    if len(states) & 1:
        states.append(None)
    return list(zip(states[0::2], states[1::2]))


def output_beats(pixel_rows, beat_count=None):
    """Egress beats of processed rows, optionally cut after beat_count beats."""
    beats = []
    for r, pixels in enumerate(pixel_rows):
        for b in range(BEATS_PER_ROW):
            if beat_count is not None and len(beats) == beat_count:
                return beats
            group = pixels[4 * b:4 * b + 4]
            tuser = 1 if r == 0 and b == 0 else 0
            for k, (_, flag) in enumerate(group):
                tuser |= flag << (k + 1)
            beats.append(OutBeat(pack_pixels([value for value, _ in group]), tuser,
                                 b == BEATS_PER_ROW - 1))
    return beats


# ----------------------------------------------------------------------------
# Stream parsing
# ----------------------------------------------------------------------------
PACKET_IDLE  = 0
PACKET_FIRST = 1
PACKET_SKIP  = 2


@dataclass
class Frame:
    config:        Config
    rows:          list = field(default_factory=list)
    closed:        bool = False
    partial_beats: int = 0
    partial_row:   list = field(default_factory=list)


class StreamModel:
    """Configuration and frame parsing of the input stream, without timing."""

    def __init__(self):
        self.shadow = Config()
        self.frames = []
        self.packet = PACKET_IDLE
        self.first_word = 0
        self.frame = None
        self.row = []
        self.long_tail = False

    # Beats
    def push(self, beat):
        if beat.tuser & 2:
            self._configuration_beat(beat)
            return
        if self.packet == PACKET_FIRST:
            self.packet = PACKET_IDLE
        self._pixel_beat(beat)

    def _configuration_beat(self, beat):
        if self.packet == PACKET_IDLE:
            if not beat.tlast:
                self.first_word = beat.tdata
                self.packet = PACKET_FIRST
        elif self.packet == PACKET_FIRST:
            if beat.tlast:
                self.shadow = decode_config(self.first_word, beat.tdata)
                self.packet = PACKET_IDLE
            else:
                self.packet = PACKET_SKIP
        elif beat.tlast:
            self.packet = PACKET_IDLE

    def _pixel_beat(self, beat):
        if beat.tuser & 1:
            self._end_frame()
            self.frame = Frame(self.shadow)
        elif self.frame is None:
            return
        elif self.long_tail:
            if beat.tlast:
                self.long_tail = False
            return

        self.row.extend(unpack_pixels(beat.tdata))
        if beat.tlast and len(self.row) < WIDTH:
            self._end_frame()
        elif len(self.row) == WIDTH:
            self._complete_row()
            self.long_tail = not beat.tlast and self.frame is not None

    def _complete_row(self):
        self.frame.rows.append(self.row)
        self.row = []
        if len(self.frame.rows) == self.frame.config.rows:
            self._end_frame()

    def _end_frame(self):
        if self.frame is not None:
            self._keep_partial_row()
            self.frame.closed = True
            self.frames.append(self.frame)
        self.frame = None
        self.row = []
        self.long_tail = False

    # Partial rows
    def _keep_partial_row(self):
        self.frame.partial_row = list(self.row)
        self.frame.partial_beats = len(self.row) // 4

    # Resets
    def rx_reset(self):
        self.packet = PACKET_IDLE
        self._end_frame()

    def pix_reset(self):
        """Drop the open frame. Rows emitted before the reset depend on timing."""
        self.shadow = Config()
        self.packet = PACKET_IDLE
        self.frame = None
        self.row = []
        self.long_tail = False

    # Results
    def all_frames(self):
        """Ended frames, then the open one with its partial row."""
        frames = list(self.frames)
        if self.frame is not None:
            self._keep_partial_row()
            frames.append(self.frame)
        return frames

    def outputs(self, num_directions=8, revision="base", test_mode=False):
        beats = []
        for frame in self.all_frames():
            beats.extend(frame_outputs(frame, num_directions, revision, test_mode))
        return beats


def frame_outputs(frame, num_directions=8, revision="base", test_mode=False):
    """Egress beats of one frame. An open frame gives only what needs no more input.

    full_off reads 0 while test_mode is high.
    """
    complete = len(frame.rows)
    if complete < MIN_HEIGHT:
        return []
    cfg = replace(frame.config, full_off=0) if test_mode else frame.config
    pixel_rows = process_frame(frame.rows, cfg, num_directions, frame.partial_row, revision)
    if frame.closed:
        return output_beats(pixel_rows)

    # Beat c of input row R forms output beat c-2 of row R-4
    count = (complete - MIN_HEIGHT) * BEATS_PER_ROW + max(0, frame.partial_beats - 2)
    return output_beats(pixel_rows, count)


def split_frames(beats):
    model = StreamModel()
    for beat in beats:
        model.push(beat)
    return model.all_frames()


def run_stream(beats, num_directions=8, revision="base", test_mode=False):
    check_directions(num_directions)
    check_revision(revision)
    model = StreamModel()
    for beat in beats:
        model.push(beat)
    return model.outputs(num_directions, revision, test_mode)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def read_beats(path):
    beats = []
    with open(path, encoding="ascii") as source:
        for number, text in enumerate(source, 1):
            text = text.strip()
            if not text or text.startswith(("#", "//")):
                continue
            word = int(text, 16)
            if word >> 51:
                raise ValueError(f"{path}:{number}: beat wider than 51 bits")
            beats.append(Beat(word & TDATA_MASK, (word >> 48) & 3, bool(word >> 50)))
    return beats


def write_beats(path, beats):
    with open(path, "w", encoding="ascii") as sink:
        for beat in beats:
            word = (int(beat.tlast) << 53) | (beat.tuser << 48) | beat.tdata
            sink.write(f"{word:014x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ouse-HRC reference model")
    parser.add_argument("--in", dest="input", required=True,
                        help="input beats, 13 hex digits a line")
    parser.add_argument("--out", dest="output", required=True,
                        help="output beats, 14 hex digits a line")
    parser.add_argument("--directions", type=int, default=8,
                        help="NUM_DIRECTIONS, 4 to 12")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, final with fully clipped quads rebuilt, or metal "
                             "with the full_off field")
    parser.add_argument("--test-mode", action="store_true",
                        help="test_mode high, which holds full_off at 0")
    arguments = parser.parse_args(argv)

    try:
        results = run_stream(read_beats(arguments.input), arguments.directions,
                             arguments.revision, arguments.test_mode)
    except ValueError as error:
        parser.error(str(error))
    write_beats(arguments.output, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
