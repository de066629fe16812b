#!/usr/bin/env python3
# ==============================================================================
# metal_cases.py    Directed cases of the full_off field
# ==============================================================================

import hrc_model as hrc
import gen_cases as gc

WIDTH = hrc.WIDTH
BEATS = hrc.BEATS_PER_ROW

THRESHOLDS = (2600, 2500, 2700)
LIMITS = dict(zip(("thr_r", "thr_g", "thr_b"), THRESHOLDS))


# ------------------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------------------
def edge_scene(height, phase, seed, thresholds=THRESHOLDS):
    """A busy scene with fully clipped quads in every corner, down both sides
    and in runs along the top and bottom quad rows.

    The edge quads hold values a little above the thresholds, so that the
    final revision's rebuild changes their values as well as their flags.
    """
    rows = gc.busy_scene(height, phase, seed, thresholds, blobs=20)
    bottom = 2 * ((height - 1) >> 1)
    for y in range(height):
        top_or_bottom = y < 2 or y >= bottom
        for x in range(WIDTH):
            quad = x >> 1
            side = quad < 2 or quad >= WIDTH // 2 - 2
            corner = top_or_bottom and (quad < 6 or quad >= WIDTH // 2 - 6)
            run = top_or_bottom and (quad + seed) // 40 % 4 == 1
            if side or corner or run:
                channel = gc.channel_of(y, x, phase)
                rows[y][x] = min(4095, thresholds[channel] + (7 * x + 3 * y + seed) % 23)
    return rows


def hot_scene(height, phase, seed):
    """An edge scene at the default thresholds, where only 4095 clips."""
    return edge_scene(height, phase, seed, (4095, 4095, 4095))


def packet_beats(**values):
    first, second = hrc.encode_config(hrc.Config(**values))
    return [gc.beat_step(first.tdata, 2, False), gc.beat_step(second.tdata, 2, True)]


# ------------------------------------------------------------------------------
# Checks on the models
# ------------------------------------------------------------------------------
def check_boundary_beats(build, name, rows, settings, next_name, next_rows, next_settings):
    """The last beat of a frame and the first of the next hold fully clipped
    quads whose output depends on full_off, and each leaves with its own
    frame's value."""
    def both(frame_rows, values):
        cfg = hrc.Config(**values)
        return {revision: hrc.output_beats(hrc.process_frame(frame_rows, cfg, build.directions,
                                                             revision=revision))
                for revision in ("base", "final")}

    for frame_name, frame_rows, values, position in ((name, rows, settings, -1),
                                                     (next_name, next_rows, next_settings, 0)):
        _, expected = build.frame_output(frame_name)
        outputs = both(frame_rows, values)
        if outputs["base"][position] == outputs["final"][position]:
            raise gc.CaseError(f"{frame_name}: beat {position} does not depend on full_off")
        wanted = outputs["base" if values["full_off"] else "final"]
        if expected != wanted:
            raise gc.CaseError(f"{frame_name}: the expected beats are not those of its own field")


def check_own_field(build, name, rows, settings):
    """A frame leaves as its own value of full_off gives, and the other value
    would change it."""
    cfg = hrc.Config(**settings)
    _, expected = build.frame_output(name)
    outputs = {revision: hrc.output_beats(hrc.process_frame(rows, cfg, build.directions,
                                                            revision=revision))
               for revision in ("base", "final")}
    if outputs["base"] == outputs["final"]:
        raise gc.CaseError(f"{name}: full_off changes nothing in the frame")
    if expected != outputs["base" if cfg.full_off else "final"]:
        raise gc.CaseError(f"{name}: the expected beats are not those of its own field")


# ------------------------------------------------------------------------------
# Additions to the base runs
# ------------------------------------------------------------------------------
def add_configuration(case):

    # Set from a frame's start, cleared for the next frame and set again
    for number, value in enumerate((1, 0, 1)):
        case.config(height=6, decay=2, desat=16, phase=number, full_off=value, **LIMITS)
        case.frame(edge_scene(6, number, 1000 + number))

    # Back to back frames with the field changed between them, so that the
    # emitted rows of each frame leave while the next arrives. Each packet
    # completes in mid-frame and applies to the next frame.
    sets = [dict(LIMITS, height=height, decay=3, desat=20, phase=3, full_off=value)
            for height, value in ((8, 1), (6, 0), (7, 1), (4, 0))]
    case.config(**sets[0])
    for number in range(3):
        if number:
            case.no_blank()
        rows = edge_scene(sets[number]["height"], 3, 1010 + number)
        case.frame(rows, inserts={3: {500: packet_beats(**sets[number + 1])}})

    # Packets discarded while the field is set: cut short by an early in_tlast,
    # split by a pixel beat, cut by a start of frame and too long
    settings = dict(LIMITS, height=5, decay=1, desat=24, phase=1)
    cleared_first, cleared_second = packet_beats(**dict(settings, full_off=0))
    early = [gc.beat_step(cleared_first[1].tdata, 2, True)]
    split = {600: [cleared_first], 601: [cleared_second]}
    case.config(full_off=1, **settings)
    case.frame(edge_scene(5, 1, 1020), inserts={1: {100: early}, 2: split})
    case.steps.append(cleared_first)
    case.frame(edge_scene(5, 1, 1021))
    case.steps.extend([cleared_first, gc.beat_step(cleared_second[1].tdata, 2, False)])
    case.steps.extend([cleared_first, cleared_second])
    case.frame(edge_scene(5, 1, 1022))

    # The same while the field is clear
    set_first, set_second = packet_beats(**dict(settings, full_off=1))
    case.config(full_off=0, **settings)
    case.frame(edge_scene(5, 1, 1023), inserts={2: {300: [gc.beat_step(set_first[1].tdata, 2, True)]},
                                               3: {40: [set_first], 41: [set_second]}})
    case.steps.append(set_first)
    case.frame(edge_scene(5, 1, 1024))


def add_edges(case):

    # Frames of four rows with no frame blanking, the field set, changed and
    # set again, and a height of 2 that acts as 4
    for number, (value, height) in enumerate(((1, 4), (0, 4), (1, 2), (1, 4))):
        case.config(height=height, decay=2, desat=12, phase=number, full_off=value, **LIMITS)
        case.frame(edge_scene(4, number, 1100 + number))


def add_reset_rx(case):
    settings = dict(LIMITS, height=8, decay=2, desat=16, phase=2)
    cleared = packet_beats(**dict(settings, full_off=0))

    # A frame cut in row 5 with the field set, then a dropped start of frame
    case.gap(200)
    case.config(full_off=1, **settings)
    rows = edge_scene(8, 2, 1200)
    for y in range(5):
        case.row(rows[y], sof=(y == 0))
    case.row(rows[5], count=400, last_at=BEATS)
    case.gap(gc.DRAIN_CYCLES)
    case.rx_reset(during=4)
    case.pixel_beats(40, sof=True)
    case.gap(60)

    # The field is kept, and a packet that clears it is dropped on edges 1 and 2
    # after a reset in the emission
    case.frame(edge_scene(8, 2, 1201))
    case.gap(1500)
    case.rx_reset(during=5, window="emission")
    case.steps.extend(cleared)
    case.no_blank()
    case.frame(edge_scene(8, 2, 1202))


def add_reset_pix(case):
    settings = dict(LIMITS, height=6, decay=4, desat=20, phase=1)

    # A frame cut in row 4 with the field set, and a start of frame in the
    # first cycle after the reset, which must not return
    case.gap(200)
    case.config(full_off=1, **settings)
    rows = edge_scene(6, 1, 1300)
    for y in range(4):
        case.row(rows[y], sof=(y == 0))
    case.row(rows[4], count=600, last_at=BEATS)
    case.gap(gc.DRAIN_CYCLES)
    case.pix_reset(during=4)
    for y, values in enumerate(gc.plain_rows(4, 0, (4095, 2000, 1500))):
        case.row(values, sof=(y == 0))
    case.gap(40)

    # Defaults, the field clear among them, until the next start of frame
    rows = hot_scene(5, 0, 1301)
    case.mark("defaults")
    case.frame(rows)
    case.check(check_own_field, revision="metal", name="defaults", rows=rows, settings={})
    case.config(full_off=1, **settings)
    case.frame(edge_scene(6, 1, 1302))


# Frame A has eight cycles of row blanking, and B follows it with none in
# its first five rows, at one beat a cycle. A's emission is paced at 1,031
# cycles, so B's rows overtake it and A's last emitted row is read by
# catch-up. A's last output beat and B's first are then formed in
# consecutive cycles, and the same holds from B, whose last rows have the
# blanking, to C. The blanking is kept short because rows read by catch-up
# leave about 4,124 cycles after their ingress beats whatever T is, and the
# lower latency bound of 3T + 992 cycles passes that once T exceeds 1,044.
def add_pace(case):
    blank = 8
    sets = (dict(LIMITS, height=6, decay=2, desat=16, phase=0, full_off=0),
            dict(LIMITS, height=8, decay=3, desat=24, phase=1, full_off=1),
            dict(LIMITS, height=6, decay=1, desat=8, phase=2, full_off=0))
    frames = [edge_scene(settings["height"], settings["phase"], 1400 + number)
              for number, settings in enumerate(sets)]
    names = ("catch-up A", "catch-up B", "catch-up C")

    # Far enough after the last frame that its pace stays checked
    case.gap(6000)
    case.config(**sets[0])
    case.mark(names[0])
    case.frame(frames[0], inserts={y: {0: [("gap", blank)] + (packet_beats(**sets[1]) if y == 2 else [])}
                                   for y in range(1, 6)})
    case.mark(names[1])
    case.frame(frames[1], inserts={y: {0: [("gap", blank)] + (packet_beats(**sets[2]) if y == 5 else [])}
                                   for y in range(5, 8)})
    case.mark(names[2])
    case.frame(frames[2])

    for number in range(2):
        case.next_adjacent(names[number])
        case.check(check_boundary_beats, revision="metal", name=names[number], rows=frames[number],
                   settings=sets[number], next_name=names[number + 1], next_rows=frames[number + 1],
                   next_settings=sets[number + 1])


def add_idle(case):

    # The field reads 0 in the run with test_mode high
    case.config(height=6, decay=2, desat=16, phase=0, full_off=1, **LIMITS)
    case.frame(edge_scene(6, 0, 1500))


ADDITIONS = {
    "configuration": add_configuration,
    "edges": add_edges,
    "reset_rx": add_reset_rx,
    "reset_pix": add_reset_pix,
    "pace": add_pace,
    "idle": add_idle,
}


# The bench takes at most twelve runs, and the base and final revisions hold
# twelve, so the field's cases are appended to base runs of the same kind,
# whose expectations in this revision come from the metal model anyway.
METAL_CASES = {}


def metal_runs(cases):
    """The base runs with the field's cases appended, and the revision's own."""
    def extended(name):
        base = cases[name]

        def make():
            case = base()
            ADDITIONS[name](case)
            return case
        return make

    runs = {name: extended(name) for name in ADDITIONS}
    runs.update(METAL_CASES)
    return runs
