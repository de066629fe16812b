..
   ============================================================================
   r07_final_trial.rst : trial synthesis and field precision of the final revision
   ============================================================================

#############################################################
R07 Trial synthesis and field precision of the final revision
#############################################################

The final revision rebuilds fully clipped quads, which the base passes
unchanged. Its added logic was written as a trial in ``trial/`` (removed at
commit 053b038, once the final revision's patch in ``eco/`` took
its place), apart from
the base RTL, at full width (two quads and four pixels a cycle), and
synthesized with the block's synthesis script, cell library and settings.
The base was synthesized the same way for the area ratio. The extrapolation
was modelled in ``model/final_trial.py``, in exact arithmetic and in the
integers of the trial RTL, to measure what the 5-bit gradient and 6-bit gain
fields of the ratio-row word cost in precision.

1 Trial logic
=============

A level is one step of the window's logarithm, 1/16 stop. The ratio-row
fields of a quad are its luminance gradient, in quarter levels per quad, and
its gain, the levels by which its luminance exceeds the G clip level. The
trial holds the units listed below.

=======================  ==================================================  =========
module                   function                                            registers
=======================  ==================================================  =========
``hrc_luma_slope``       slope from the quad above, carried beside search     87
                         and weighting
``hrc_luma_propagate``   luminance of each quad, slope over four quads,       158
                         gradient and gain from above and from the left,
                         write-queue fields
``hrc_extrapolate``      level from gain, hue drawn toward neutral by         166
                         confidence, log to linear
``hrc_final_trial``      logs of the thresholds, select in front of the       26
                         egress register
=======================  ==================================================  =========

A quad that is not fully clipped takes its gradient as the larger of its
rising slopes along the row and down the image, and its gain from its
luminance. A fully clipped quad extends the states of its left neighbour and
of the quad above by one quad each and keeps the one with the larger gain.
One step adds a quarter of the gradient to the gain, rounded down after a
phase is added, and lowers the gradient by ``decay`` whole levels. The phase
is ``(x + q) mod 4`` with its two bits swapped, where ``x`` and ``q`` are the
quad column and row. The row loop compares and selects only, because every
extension is formed beside it.

Four rounding schemes were tried before the precision of section 4 was met. With
the gradient lowered by ``decay`` quarter levels and the column as phase, the
two stepped together at the default decay and the gain fell behind by up to
4.75 levels. Lowering the gradient by whole levels keeps its quarters fixed
along a path and gave 1.25 levels, the rest coming from paths that turn from
the row into the column. The phase ``x + q`` steps once a quad on any path
and gave 1.00, and swapping its bits, so that the errors alternate in sign,
gave 0.75.

2 Area and latency
==================

The figures below come from ``make -C trial synth base``. The base is the
RTL of run R06, unchanged up to commit 740188a, and its synthesis matched
that of the flow cell for cell. Cell area is the standard-cell area, and the
base's leaves out its 18 macros (2,701,843 um2).

===============================  ==============  ===================
figure                           trial           base
===============================  ==============  ===================
cells                            3,146           64,792 (and 18 macros)
registers                        437             9,913
clock gates                      58, inferred    47
cell area, synthesized           49,911 um2      1,020,190 um2
share of the base, synthesized   4.89%
===============================  ==============  ===================

The routed base of run R06 holds 1.287 mm2 of cells, 1.2615 times its
synthesized area, with scan, the clock tree and repair in. The projection
below applies the same factor to the trial, an estimate that assumes the
trial grows as the base did (registers are 46% of the trial's area and 51%
of the base's).

==================================  ===============================
figure                              value
==================================  ===============================
trial, routed (estimate)            0.0630 mm2, 4.89% of the base
budget, 65 / 60 - 1 of the base     0.1073 mm2, 8.33%
share of the budget used            59%
utilization after the final drop    61.3% (estimate), limit 65%
added latency                       0 cycles, 4 allowed
==================================  ===============================

The trial adds no cycle. The luminance of a quad, its slopes and the
extension from above are formed in the candidate stage beside the ratios,
the row loop runs beside the ratio loop, and the three stages of the
extrapolation run beside the three of the base's reconstruction, with a
select in front of the egress register. This assumes that the window passes
the G log and flag of the quad above and that the quad records of the
reconstruction's side path are tapped at the propagation input. If the
final RTL cannot tap them there, one stage of about 170 registers is needed,
which costs one cycle and about 0.01 mm2.

3 Timing
========

The layout tool's timer timed the synthesized netlist (``trial/timing.tcl``) with the slow
Liberty, an ideal clock, no wires, 5% OCV and 0.235 ns of setup uncertainty.
Inputs arrive 1.0 ns after the clock, from base registers through at most
one select, and outputs must arrive 0.5 ns before the clock edge at the
egress register. The margin
build synthesizes the same RTL at 6.274 ns, 80% of the period. The worst
setup slack of each stage is listed below.

=====================================  ============  ====================
stage                                  at 7.843 ns   margin build, 6.274
=====================================  ============  ====================
slope delay                            +3.939        +2.809
candidate (luminance, slopes, above)   +1.224        +0.469
row loop                               +1.616        +1.296
extrapolation 1 (level, hue offset)    +2.569        +1.422
extrapolation 2 (hue, log estimate)    +2.975        +1.503
extrapolation 3 (log to linear)        +6.192        +4.735
output select                          +3.883        +2.323
=====================================  ============  ====================

Hold is +0.254 ns with the ideal clock. The figures were first taken with
OpenSTA, and the layout tool's timer gives the same at every stage. These are estimates without wires.
Synthesis, which trades spare time for area, states its own layout estimate
of the 7.843 ns netlist as met by 0.006 ns and reports that a build for speed
would have 3.03 ns to spare. The margin build meets 6.274 ns, so every stage
fits in 80% of the period, against the 5% that placed timing may lose.

The gradient and gain loop (``hrc_luma_propagate``) was simulated against
the model's integer form on 60 random highlight domes of 12 quad rows by 48
quads (``make -C trial check``):

.. code-block:: text

   propagation check: 17280 states compared, 0 mismatches
   propagation check passed

With every 97th expected gain spoiled, ``make -C trial check-bad`` saw the
bench fail with 179 mismatches, and with the phase bits left unswapped in a
copy of the RTL the bench found 156 mismatches.

4 Precision of the fields
=========================

``python3 model/final_trial.py`` extrapolates 7,200 highlight profiles:
linear ramps into the clip level with slopes of 0.25 to 12 levels per quad,
parabolic highlights 4 to 64 quads wide, G thresholds of 1,024 to 3,800,
decays of 1, 2 and 4, six fractional positions of the clip edge, along the
row and down the image. The field error is the extrapolated level of the
fields' integers less that of exact arithmetic on the same window levels,
both limited to full scale. The input error compares exact arithmetic on the
window levels with exact arithmetic on the unrounded scene.

=================================  ============================================
figure                             value
=================================  ============================================
fully clipped quads                539,280
field error, worst                 0.750 level, 129.5 codes at 4,052
field error, RMS                   0.249 level, 28.5 codes
input error, worst and RMS         10.99 and 1.36 levels
3-bit gradient, worst and RMS      29.99 and 6.29 levels (criterion missed)
4-bit gradient, worst              22.99 levels (criterion missed)
5-bit gain, worst                  0.994 level (criterion met)
=================================  ============================================

The fields suffice when the error that they add to the extrapolated level
is at most one level in every quad and at most half a level RMS. One level
is 4.4% of the value, the step in which the reconstruction already forms its
estimates and the step of the output codes that the log to linear conversion
can give at the extrapolated value (179 codes at 4,052). The RMS limit keeps
the error from being a bias. The 5-bit gradient and 6-bit gain meet it with
a quarter level to spare. The sixth gain bit is range margin, since a 5-bit
gain limits the gain at 31 levels, just under the headroom above a threshold
of 1,024. The input error is far larger than the field error. It comes from
the 1/16-stop resolution of the window's logarithm in the measured slope,
which wider fields would not reduce.

``model/test_final_trial.py`` checks the criterion over the full set. With
the gradient set to 3 bits in a copy of the model the test failed:

.. code-block:: text

   >       assert result.worst_levels <= ft.WORST_LIMIT
   E       assert 29.994363784453924 <= 1.0
   3 failed, 15 passed in 7.34s

5 Not run
=========

The trial was neither placed nor routed, and no scan was inserted, so its
routed area is a projection. It was not connected to the base, so the
testbench, equivalence and sign-off did not run on it, and its power was not
estimated. Only the gradient and gain loop was simulated. The slope and
extrapolation modules were checked by synthesis and lint alone, and the
pixel formulas of the model by their unit tests. Inside a clipped area the
larger-gain rule lets the gain grow along the row and down the image at
once, so a quad diagonal to the clip edge gets more gain than one straight
from it. The image-quality approval of the final revision judges this.
