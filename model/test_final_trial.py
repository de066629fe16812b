# ============================================================================
# test_final_trial.py : precision of the gradient and gain fields
# ============================================================================

import math
import random

import pytest

import final_trial as ft
import hrc_model as hrc


def swapped(position):
    return ((position & 1) << 1) | (position >> 1)


# ----------------------------------------------------------------------------
# Extrapolation steps
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("start", range(4))
def test_four_steps_add_the_gradient(start):
    for gradient in range(32):
        luma = ft.Luma(gradient, 0)
        for step in range(4):
            luma = ft.extend_fields(luma._replace(gradient=gradient), swapped((start + step) & 3), 0)
        assert luma.gain == gradient


@pytest.mark.parametrize("residue", range(4))
def test_rounding_stays_within_three_quarters(residue):
    # A decay of whole levels keeps the quarters of the gradient
    for start in range(4):
        fields = ft.Luma(28 + residue, 0)
        exact = ft.Luma(28 + residue, 0.0)
        for step in range(12):
            phase = swapped((start + step) & 3)
            fields = ft.extend_fields(fields, phase, 1)
            exact = ft.extend_exact(exact, phase, 1)
            assert abs(fields.gain - exact.gain) <= 0.75


def test_gain_saturates_and_gradient_decays_to_zero():
    luma = ft.extend_fields(ft.Luma(31, 60), 3, 2)
    assert luma == ft.Luma(23, 63)
    assert ft.extend_fields(ft.Luma(7, 0), 0, 2) == ft.Luma(0, 1)


def test_local_terms_are_limited():
    form = ft.fields_form()
    assert ft.local_luma(190, 100, None, 160, form) == ft.Luma(31, 30)
    assert ft.local_luma(150, 160, 170, 160, form) == ft.Luma(0, 0)
    assert ft.local_luma(170, None, 168, 160, form) == ft.Luma(8, 10)
    assert ft.local_luma(255, None, None, 150, form).gain == 63


# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------
def test_gain_grows_into_a_clipped_run():
    row = [100, 104, 108, 112, 116, 120, None, None, None, None]
    states = ft.propagate([row], 118, 1, ft.fields_form())
    assert states[0][5] == ft.Luma(16, 2)
    assert [s.gain for s in states[0][6:]] == [6, 9, 11, 12]
    assert states[0][9].gradient == 0


def test_top_row_starts_from_zero():
    states = ft.propagate([[None, None]], 150, 1, ft.fields_form())
    assert states[0] == [ft.ZERO, ft.ZERO]


def test_extrapolated_level_is_limited_to_full_scale():
    row = [120, 140, 160, 180, 190, None, None, None]
    levels = ft.extrapolated_levels([row], 185, 0, ft.fields_form())
    assert levels[0][:5] == [None] * 5
    assert max(levels[0][5:]) == pytest.approx(ft.FULL_LEVEL)


# ----------------------------------------------------------------------------
# Pixels of a fully clipped quad
# ----------------------------------------------------------------------------
def test_full_confidence_keeps_the_hue():
    thresholds = (1024, 1024, 1024)
    red, green, blue = ft.extrapolated_pixels(8, 16, 8, 31, 16, thresholds, thresholds)
    level = hrc.log2q(1024) + 8
    assert (red, green, blue) == (hrc.exp2q(level + 16), hrc.exp2q(level), hrc.exp2q(level + 8))


def test_no_confidence_turns_toward_white_and_never_below_the_clip():
    thresholds = (2000, 3000, 2500)
    clipped = (2000, 3000, 2500)
    red, green, blue = ft.extrapolated_pixels(0, 40, -40, 0, 31, thresholds, clipped)
    assert all(out >= value for out, value in zip((red, green, blue), clipped))
    assert red < hrc.exp2q(hrc.log2q(3000) + 40)
    assert blue == 2500


# ----------------------------------------------------------------------------
# Precision over the highlight profiles
# ----------------------------------------------------------------------------
STEEP = [p for p in ft.profiles() if p.slope >= 2 and p.offset == 0.0]


def test_fields_meet_the_criterion():
    result = ft.study()
    assert result.samples > 100000
    assert result.worst_levels <= ft.WORST_LIMIT
    assert result.rms_levels <= ft.RMS_LIMIT
    assert ft.fields_suffice(result)


def test_three_bit_gradient_misses_the_criterion():
    result = ft.study(ft.fields_form(gradient_bits=3), STEEP)
    assert result.samples > 0
    assert not ft.fields_suffice(result)


def test_a_study_without_samples_fails():
    result = ft.study(profile_list=[])
    assert result.samples == 0
    assert math.isnan(result.rms_levels)
    assert not ft.fields_suffice(result)


# ----------------------------------------------------------------------------
# The study against the frame model
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("decay", (0, 1, 3))
def test_study_follows_the_frame_model(decay):
    # Gray highlights clip all three channels at once, so that every quad is
    # either fully clipped or has its G, as the study's grids assume
    rng = random.Random(decay)
    threshold = 2048
    quad_rows = 6
    centers = [(rng.uniform(0, quad_rows), rng.uniform(20, 2028), rng.uniform(2, 9),
                rng.choice((1, 3, 6, 10))) for _ in range(40)]

    def level(q, x):
        rise = max(slope * (radius - math.hypot((x - cx) / 2, q - cy)) for cy, cx, radius, slope in centers)
        return 16 * math.log2(threshold) - 20 + max(0, rise)

    values = [[ft.raw_value(level(q, x)) for x in range(hrc.QUADS_PER_ROW)] for q in range(quad_rows)]
    rows = [[values[y >> 1][x >> 1] for x in range(hrc.WIDTH)] for y in range(2 * quad_rows)]
    cfg = hrc.Config(thr_r=threshold, thr_g=threshold, thr_b=threshold, height=2 * quad_rows, decay=decay)
    states = hrc.quad_row_states(rows, cfg, 8, revision="final")

    grid = [[None if v >= threshold else hrc.log2q(v) for v in row] for row in values]
    expected = ft.propagate(grid, hrc.log2q(threshold), decay, ft.fields_form())
    clipped = sum(level is None for row in grid for level in row)
    assert clipped > 500
    assert sum(luma.gain > 0 for row in expected for luma in row) > 100
    for q in range(quad_rows):
        assert [tuple(state[3:]) for state in states[q][0]] == [tuple(luma) for luma in expected[q]]
