#!/usr/bin/env python3
# ==============================================================================
# final_cases.py    Directed cases of the final revision
# ==============================================================================

import math

import hrc_model as hrc
import gen_cases as gc

WIDTH = hrc.WIDTH


def scene(height, phase, level_of, color_of, noise_seed=0):
    """Rows from a luminance in levels (1/16 stop) and a color by quad."""
    rows = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            channel = gc.channel_of(y, x, phase)
            level = level_of(y, x)
            gain = color_of(y, x)[channel]
            value = 2 ** (level / 16) * gain
            if noise_seed:
                value += gc.noise(noise_seed, y, x)
            row.append(min(4095, max(0, int(value))))
        rows.append(row)
    return rows


def ramps(slopes, clip, width, rise_rows=0.0):
    """Ramps of the given slopes in levels per quad, one per segment of 128 quads,
    rising into a plateau of the given width in quads and falling again."""
    def level_of(y, x):
        quad = x >> 1
        segment = quad // 128
        position = quad % 128
        slope = slopes[segment % len(slopes)]
        start = 8 + (segment % 3)
        edge = start + 60 / max(slope, 0.25)
        t = position - edge
        base = clip - 60 + rise_rows * (y >> 1)
        if position < start:
            return base - 20
        if t < 0:
            return base + 60 + slope * t
        if t < width:
            return base + 60 + min(slope * t, 90)
        return base + 60 + min(slope * width, 90) - 3 * slope * (t - width)
    return level_of


def add_ramps(case):
    neutral = lambda y, x: (1.0, 1.0, 1.0)
    greenish = lambda y, x: (0.45, 1.0, 0.5)
    tinted = lambda y, x: (1.0 + 0.4 * math.sin(x / 90), 1.0, 1.0 + 0.4 * math.cos(x / 70))

    # Neutral ramps at all slopes into plateaus, gradient saturating along the row
    slopes = (0.25, 0.5, 1, 1.5, 2, 3, 4, 6, 7.75, 8, 12, 16, 24, 0.75, 5, 10)
    settings = dict(thr_r=2000, thr_g=2000, thr_b=2000, height=10, decay=1, desat=16, phase=0)
    case.config(**settings)
    case.frame(scene(10, 0, ramps(slopes, 16 * math.log2(2000), 20), tinted, 7))

    # Rising down the image too, no decay, so gradients persist across wide plateaus
    settings = dict(thr_r=3000, thr_g=2600, thr_b=3100, height=12, decay=0, desat=8, phase=1)
    case.config(**settings)
    case.frame(scene(12, 1, ramps(slopes[::-1], 16 * math.log2(2600), 40, rise_rows=5), tinted, 8))

    # A low G threshold in a greenish scene: G clips long before R and B, its
    # estimate exceeds the clip level by more than 63 levels, and the gain and
    # its extension saturate
    settings = dict(thr_r=2400, thr_g=200, thr_b=2400, height=8, decay=2, desat=31, phase=2)
    case.config(**settings)
    case.frame(scene(8, 2, ramps(slopes, 16 * math.log2(2400) + 18, 12), greenish, 9))

    # Flat runs of G-clipped quads between dark greenish rows reach the local
    # gain limit with no gradient, so the fully clipped quads after them show it
    settings = dict(thr_r=3000, thr_g=200, thr_b=3000, height=12, decay=1, desat=16, phase=0)
    case.config(**settings)
    dark = (12, 190, 12)
    quads = {}
    for qy in range(6):
        for qx in range(2048):
            if qy % 2 == 0:
                quads[(qy, qx)] = dark
            else:
                start = 100 + 300 * (qx // 300)
                offset = qx - start
                if 0 <= offset < 10:
                    quads[(qy, qx)] = (2000, 4000, 2000)
                elif 10 <= offset < 40:
                    quads[(qy, qx)] = (3000, 1000 + 40 * offset, 3000)
                else:
                    quads[(qy, qx)] = dark
    case.frame([[quads[(y >> 1, x >> 1)][gc.channel_of(y, x, 0)] for x in range(WIDTH)] for y in range(12)])

    # Strong decay stops every extension after a quad or two
    settings = dict(thr_r=2000, thr_g=2000, thr_b=2000, height=6, decay=31, desat=0, phase=3)
    case.config(**settings)
    case.frame(scene(6, 3, ramps(slopes, 16 * math.log2(2000), 16), tinted, 10))


def add_edges(case):

    # Fully clipped quads on every edge and corner, with ramps leading into them
    # from inside the frame, at odd and even heights. The lower thresholds put
    # their leading ones at bits 7, 6 and 5, which no other frame uses.
    for height, phase, decay, threshold in ((9, 0, 1, 250), (8, 1, 2, 125), (7, 2, 0, 62),
                                            (4, 3, 3, 2000)):
        clip = 16 * math.log2(threshold)

        def level_of(y, x, height=height):
            quad_y, quad_x = y >> 1, x >> 1
            last_quad_y = (height - 1) >> 1
            edge = min(quad_x, 2047 - quad_x, 3 * quad_y, 3 * (last_quad_y - quad_y))
            inside = clip + 12 - 4.5 * edge
            wave = 6 * math.sin(quad_x / 37.0) + 3 * quad_y
            return inside + (wave if edge > 4 else 0)

        color = lambda y, x: (1.2 + 0.3 * math.sin(x / 50), 1.0, 0.9 + 0.3 * math.cos(x / 64))
        settings = dict(thr_r=threshold, thr_g=threshold, thr_b=threshold, height=height,
                        decay=decay, desat=12, phase=phase)
        case.config(**settings)
        case.frame(scene(height, phase, level_of, color, 11 + height))

    # Ramps from the left edge that clip at quads 4 to 7, where the slope along
    # the row first reaches back four quads
    def left_ramp(y, x):
        quad = x >> 1
        return 16 * math.log2(2000) - 6 * 5 + 6 * quad + (quad >= 6) * 40 - 0.5 * (y >> 1) * 0

    settings = dict(thr_r=2000, thr_g=2000, thr_b=2000, height=6, decay=1, desat=16, phase=0)
    case.config(**settings)
    rows = scene(6, 0, left_ramp, lambda y, x: (1.0, 1.0, 1.0))
    for y in range(6):
        shift = (y >> 1) * 2
        rows[y] = rows[y][:4] + rows[y][4 + shift:] + rows[y][WIDTH - shift:] if shift else rows[y]
    case.frame(rows)


def add_large(case):

    # A blown region wider than the search reach, in a field of slowly changing
    # hue, so that the hue inside comes only from propagation and fades with the
    # confidence, and the gain grows until it saturates. The thresholds of 625
    # and 312 put their leading ones at bits 9 and 8.
    for decay, desat, phase, threshold in ((1, 31, 0, 625), (0, 16, 1, 2500), (3, 24, 2, 312)):
        def level_of(y, x, clip=16 * math.log2(threshold)):
            quad = x >> 1
            if 300 <= quad < 900 and 1 <= y:
                return clip + 30
            if 1200 <= quad < 1230:
                return clip + 20
            return clip - 30 + 0.12 * (quad % 300) + 3 * (y >> 1)

        color = lambda y, x: (1.0 + 0.5 * math.sin(x / 400), 1.0, 1.0 + 0.5 * math.cos(x / 300))
        settings = dict(thr_r=threshold, thr_g=threshold, thr_b=threshold, height=9, decay=decay,
                        desat=desat, phase=phase)
        case.config(**settings)
        case.frame(scene(9, phase, level_of, color, 20 + decay))


def threshold_scene(height, phase, thresholds, variant):
    """Ramps into fully clipped runs, in segments of 64 quads that vary the
    slope, the run length, the tint and which channels clip first. The runs hold
    raw values at the thresholds, so that the extrapolated values leave."""

    # Tints in levels. The last leaves R and B so dark before G clips that the
    # luminance of the G-clipped quads passes the clip level.
    tints = ((0, 0, 0), (12, 0, -8), (-10, 0, 10), (-48, 0, -48))

    def below(threshold, level):
        return max(0, min(threshold - 1, int(2 ** ((hrc.LOG[threshold] + level) / 16))))

    def quad(qy, qx):
        segment = qx // 64 + 5 * qy + variant
        x = qx % 64 - 8
        slope = (2, 3, 5, 8)[segment % 4]
        length = (12, 20, 28, 40)[segment // 4 % 4]
        tint = tints[segment % len(tints)]
        first = ((), (1,), (0, 2))[segment // 16 % 3]
        offset = segment // 2 % 3
        values = []
        for channel, threshold in enumerate(thresholds):
            if x < 0:
                value = below(threshold, -10 * slope + tint[channel])
            elif 5 <= x < 10 and first:
                value = threshold if channel in first else threshold - 1
            elif x < 10:
                value = below(threshold, slope * (x - 10) + tint[channel])
            elif x < 10 + length:
                value = min(4095, threshold + offset * channel)
            else:
                value = below(threshold, -40 + tint[channel])
            values.append(value)
        return values

    quads = [[quad(qy, qx) for qx in range(WIDTH // 2)] for qy in range((height + 1) // 2)]
    return [[quads[y >> 1][x >> 1][gc.channel_of(y, x, phase)] for x in range(WIDTH)]
            for y in range(height)]


def add_thresholds(case):

    # Leading ones of the thresholds at bits 1 to 4, each channel at each bit
    # once, where a scene scaled down from the others would keep too few levels.
    # The frames follow each other with no blanking, so that the tail of one
    # frame leaves under its own thresholds while the next arrives.
    frames = (((12,  2,  7), 1, 31),
              (( 3, 20, 14), 2, 24),
              ((25,  5,  3), 1, 16),
              (( 6, 10, 29), 3, 31))
    for number, (thresholds, decay, desat) in enumerate(frames):
        thr_r, thr_g, thr_b = thresholds
        case.config(thr_r=thr_r, thr_g=thr_g, thr_b=thr_b, height=4, decay=decay, desat=desat,
                    phase=number)
        case.no_blank()
        case.frame(threshold_scene(4, number, thresholds, number))


# One run, since the bench allows twelve and the base has eleven. It holds
# 128,034 of the 131,072 beats that the bench reads, so a new frame must
# take the place of another.
def case_final():
    case = gc.Case("final", row_blank=12, frame_blank=60)
    add_ramps(case)
    add_edges(case)
    add_large(case)
    add_thresholds(case)
    return case


FINAL_CASES = {"final": case_final}
