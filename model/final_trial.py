#!/usr/bin/env python3
# ============================================================================
# final_trial.py : luminance extrapolation of the final revision
# ============================================================================

import argparse
import math
import sys
from typing import NamedTuple

import hrc_model as hrc

# ----------------------------------------------------------------------------
# Fields and limits
# ----------------------------------------------------------------------------
GRADIENT_BITS   = 5
GAIN_BITS       = 6
QUARTERS        = 4
BASELINE        = 4
GRADIENT_LIMIT  = 31
FULL_SCALE      = 4095
FULL_LEVEL      = 16 * math.log2(FULL_SCALE)

# Criterion on the error that the fields add, in levels (1/16 stop)
WORST_LIMIT     = 1.0
RMS_LIMIT       = 0.5


# The fields' state is the model's own, so that the study measures its rules
Luma = hrc.Luma
ZERO = hrc.NO_LUMA


# ----------------------------------------------------------------------------
# Extrapolation steps
# ----------------------------------------------------------------------------
def clamp(value, low, high):
    return low if value < low else high if value > high else value


# The gradient falls by whole levels, so its quarters stay the same along a
# path and the phase, which steps once a quad, rounds four steps exactly.
def extend_fields(luma, phase, decay, gain_bits=GAIN_BITS):
    """One quad of extrapolation in the fields' integers, as the model and RTL do it."""
    return hrc.extend_luma(luma, phase, decay, (1 << gain_bits) - 1)


def extend_exact(luma, phase, decay, gain_bits=None):
    return Luma(max(0.0, luma.gradient - QUARTERS * decay), luma.gain + luma.gradient / QUARTERS)


class Form(NamedTuple):
    """One way of computing the extrapolation."""
    gradient_limit: int
    gain_limit:     float
    extend:         object
    gain_bits:      int


def fields_form(gradient_bits=GRADIENT_BITS, gain_bits=GAIN_BITS):
    return Form((1 << gradient_bits) - 1, (1 << gain_bits) - 1, extend_fields, gain_bits)


# The algorithm limits the slope to 31 quarter levels a quad in every form.
# The exact form keeps the gain unbounded.
EXACT = Form(GRADIENT_LIMIT, math.inf, extend_exact, None)


# ----------------------------------------------------------------------------
# Local terms of a known quad
# ----------------------------------------------------------------------------
def local_luma(level, left_level, above_level, clip_level, form):
    """Gradient and gain of a quad whose luminance is known.

    left_level is the luminance four quads to the left, above_level that of
    the quad above, each None when unknown or outside the frame.
    """
    along = 0
    if left_level is not None:
        along = clamp(level - left_level, 0, form.gradient_limit)
    down = 0
    if above_level is not None:
        down = clamp(QUARTERS * (level - above_level), 0, form.gradient_limit)
    gain = clamp(level - clip_level, 0, form.gain_limit)
    return Luma(max(along, down), gain)


# ----------------------------------------------------------------------------
# Propagation over a grid of quads
# ----------------------------------------------------------------------------
def propagate(levels, clip_level, decay, form):
    """Gradient and gain of every quad of a grid, row by row.

    levels holds a luminance for each quad, None where it is fully clipped.
    """
    states = []
    for q, row in enumerate(levels):
        above_row = levels[q - 1] if q > 0 else None
        above_states = states[q - 1] if q > 0 else None
        row_states = []
        for x, level in enumerate(row):
            if level is not None:
                left_level = row[x - BASELINE] if x >= BASELINE else None
                above_level = above_row[x] if above_row is not None else None
                row_states.append(local_luma(level, left_level, above_level, clip_level, form))
                continue

            # Every step right or down adds one to x + q, so the phase steps
            # once a quad along any path of the propagation. Its two bits are
            # swapped, so that the rounding errors of a path alternate in sign.
            phase = hrc.step_phase(x, q)
            above = above_states[x] if above_states is not None else ZERO
            candidate = form.extend(above, phase, decay, form.gain_bits)
            left = row_states[x - 1] if x > 0 else ZERO
            from_left = form.extend(left, phase, decay, form.gain_bits)
            row_states.append(candidate if candidate.gain >= from_left.gain else from_left)
        states.append(row_states)
    return states


def extrapolated_levels(levels, clip_level, decay, form):
    """Extrapolated luminance of the fully clipped quads, limited to full scale."""
    states = propagate(levels, clip_level, decay, form)
    result = []
    for row, row_states in zip(levels, states):
        result.append([None if level is not None else min(FULL_LEVEL, clip_level + state.gain)
                       for level, state in zip(row, row_states)])
    return result


# ----------------------------------------------------------------------------
# Pixels of a fully clipped quad
# ----------------------------------------------------------------------------
def log_level(value):
    return hrc.log2q(value)


def extrapolated_pixels(gain, rg, bg, conf, desat, thresholds, clipped):
    """R, G and B outputs of a fully clipped quad, as the trial RTL forms them.

    thresholds are (thr_r, thr_g, thr_b) and clipped the raw (R, G, B) values.
    """
    red_level, green_level, blue_level = (log_level(t) for t in thresholds)
    keep = 32 - (((hrc.MAX_CONF - conf) * desat) >> 5)
    level = green_level + gain
    outputs = []
    for ratio, neutral, value in ((rg, red_level - green_level, clipped[0]),
                                  (0, 0, clipped[1]),
                                  (bg, blue_level - green_level, clipped[2])):
        hue = neutral + (((ratio - neutral) * keep) >> 5)
        outputs.append(max(value, hrc.exp2q(level + hue)))
    return tuple(outputs)


# ----------------------------------------------------------------------------
# Highlight profiles
# ----------------------------------------------------------------------------
class Profile(NamedTuple):
    slope:     float
    width:     int
    threshold: int
    decay:     int
    offset:    float
    vertical:  bool


FLAT_QUADS  = 4
RAMP_QUADS  = 12
TAIL_QUADS  = 8
CROSS_QUADS = 3

SLOPES     = (0.25, 0.5, 1, 1.5, 2, 3, 4, 6, 8, 12)
WIDTHS     = (4, 8, 16, 32, 64)
THRESHOLDS = (1024, 2048, 3000, 3800)
DECAYS     = (1, 2, 4)
OFFSETS    = (0.0, 0.25, 0.5, 0.75, 1.5, 2.25)


def profiles():
    for slope in SLOPES:
        for width in WIDTHS:
            for threshold in THRESHOLDS:
                for decay in DECAYS:
                    for offset in OFFSETS:
                        for vertical in (False, True):
                            yield Profile(slope, width, threshold, decay, offset, vertical)


def true_levels(profile):
    """Scene luminance along the profile, in levels, and its clip level.

    A flat run, a linear ramp that meets the clip level at a fractional
    position, a parabolic highlight of the given width above the clip, and
    the falling side.
    """
    clip = 16 * math.log2(profile.threshold)
    edge = FLAT_QUADS + RAMP_QUADS + profile.offset
    length = int(edge + profile.width + RAMP_QUADS + TAIL_QUADS)
    levels = []
    for x in range(length):
        t = x - edge
        if t < -RAMP_QUADS:
            level = clip - profile.slope * RAMP_QUADS
        elif t < 0:
            level = clip + profile.slope * t
        elif t < profile.width:
            level = clip + profile.slope * t * (1 - t / profile.width)
        else:
            level = max(clip - profile.slope * RAMP_QUADS, clip - profile.slope * (t - profile.width))
        levels.append(level)
    return levels, clip


def raw_value(level):
    return min(FULL_SCALE, max(1, round(2 ** (level / 16))))


def profile_grids(profile):
    """The profile as grids of quad luminance, exact and as the window sees it."""
    line, clip = true_levels(profile)
    exact = []
    quantized = []
    for level in line:
        value = raw_value(level)
        clipped = value >= profile.threshold
        exact.append(None if clipped else level)
        quantized.append(None if clipped else hrc.log2q(value))

    def grid(values):
        if profile.vertical:
            return [[value] * CROSS_QUADS for value in values]
        return [list(values) for _ in range(CROSS_QUADS)]

    return grid(exact), grid(quantized), clip, hrc.log2q(profile.threshold)


# ----------------------------------------------------------------------------
# Error of the fields
# ----------------------------------------------------------------------------
class Study(NamedTuple):
    samples:        int
    worst_levels:   float
    rms_levels:     float
    worst_codes:    float
    worst_at_value: float
    rms_codes:      float
    worst_profile:  Profile
    input_worst:    float
    input_rms:      float
    total_worst:    float
    total_rms:      float


def code(level):
    return min(FULL_SCALE, 2 ** (level / 16))


def rms(errors):
    return math.sqrt(sum(e * e for e in errors) / len(errors)) if errors else math.nan


def study(form=None, profile_list=None):
    """Error of the fields' form against exact arithmetic on the same window
    levels, and of both against exact inputs and arithmetic."""
    form = form or fields_form()
    field_errors = []
    code_errors = []
    input_errors = []
    total_errors = []
    worst = (0.0, 0.0, 0.0, None)
    for profile in profiles() if profile_list is None else profile_list:
        exact_grid, window_grid, clip, window_clip = profile_grids(profile)
        fields = extrapolated_levels(window_grid, window_clip, profile.decay, form)
        wide = extrapolated_levels(window_grid, window_clip, profile.decay, EXACT)
        ideal = extrapolated_levels(exact_grid, clip, profile.decay, EXACT)
        for fields_row, wide_row, ideal_row in zip(fields, wide, ideal):
            for level, reference, exact in zip(fields_row, wide_row, ideal_row):
                if level is None:
                    continue
                error = level - reference
                codes = code(level) - code(reference)
                field_errors.append(error)
                code_errors.append(codes)
                input_errors.append(reference - exact)
                total_errors.append(level - exact)
                if (abs(error), abs(codes)) > worst[:2]:
                    worst = (abs(error), abs(codes), code(reference), profile)

    def largest(errors):
        return max((abs(e) for e in errors), default=math.nan)

    return Study(len(field_errors), worst[0], rms(field_errors), worst[1], worst[2],
                 rms(code_errors), worst[3], largest(input_errors), rms(input_errors),
                 largest(total_errors), rms(total_errors))


def fields_suffice(result):
    return (result.samples > 0
            and result.worst_levels <= WORST_LIMIT
            and result.rms_levels <= RMS_LIMIT)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Precision of the gradient and gain fields")
    parser.add_argument("--gradient-bits", type=int, default=GRADIENT_BITS)
    parser.add_argument("--gain-bits", type=int, default=GAIN_BITS)
    arguments = parser.parse_args(argv)

    result = study(fields_form(arguments.gradient_bits, arguments.gain_bits))
    profile_count = sum(1 for _ in profiles())
    print(f"fields             {arguments.gradient_bits}-bit gradient, {arguments.gain_bits}-bit gain")
    print(f"profiles           {profile_count}")
    print(f"clipped quads      {result.samples}")
    print(f"field error worst  {result.worst_levels:.3f} levels, {result.worst_codes:.1f} codes "
          f"at {result.worst_at_value:.0f}")
    print(f"field error rms    {result.rms_levels:.3f} levels, {result.rms_codes:.1f} codes")
    print(f"worst profile      {result.worst_profile}")
    print(f"input error worst  {result.input_worst:.3f} levels, rms {result.input_rms:.3f}")
    print(f"total error worst  {result.total_worst:.3f} levels, rms {result.total_rms:.3f}")
    verdict = fields_suffice(result)
    print(f"criterion          worst <= {WORST_LIMIT} and rms <= {RMS_LIMIT} levels: "
          f"{'met' if verdict else 'missed'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
