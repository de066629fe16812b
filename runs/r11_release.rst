..
   ============================================================================
   r11_release.rst : gaps and pins mended, both revisions, release 1.0
   ============================================================================

####################################################################
R11 and R11F Gaps and pins mended, both revisions signed off for 1.0
####################################################################

The layouts of both revisions were built again with the gap blockages and
pins of commits 6723a2c and 57726f3, and release 1.0 was signed off from a
clean checkout. Commit e6cfccc was cloned and its figures were recorded with
``signoff run --record`` on the checks that give them (commit 0b510e4 holds
them). A clean checkout of commit 0b510e4 then ran ``make signoff
SIGNOFF_ARGS=--release``, which builds both revisions, runs the sign-off
command on each with ``--release`` and the project's own checks on each.
Run R11 is the base in that run and run R11F the final revision. The
summary lines are kept in ``runs/excerpts/r11_signoff_release.txt`` and
``runs/excerpts/r11f_signoff_release.txt``.

1 Placed timing
===============

Run R10 placed the base with one endpoint 1.368 ns short at the slow corner
(``u_window.taps[794]``), behind three gates of the smallest size that drove
0.08 to 0.15 pF. Their places before and after legalization showed the
cause. The global placer had put them in the western gap, which carried a
partial blockage of 30%, and legalization moved them 200 to 400 um, to the
band's edge and into channel CN. Legalization treated the partial blockage
as a full one: all 1,338 cells that the placer had put in the four gaps
(24,700 um2) were moved out of them, to the gap mouths.

Two rows of every ten in a gap are now open to cells and the rest are fully
blocked, so the placer and legalization see the same room. Setup is also
repaired once on the placement's wire estimates before legalization
(``flow/place_repair.tcl``). Placed timing in ``func`` at the slow corner,
with ideal clocks, is listed below for the steps that led there.

===============================================  ============  ===========
layout                                           setup (ns)    TNS (ns)
===============================================  ============  ===========
run R10, partial blockage of 30% in the gaps     -1.368        -1.368
setup repair at placement only                   -0.638        -0.638
gaps fully blocked                               +0.380        0
gaps fully blocked, with setup repair            +0.513        0
two rows of ten open, repair (this run)          +0.498        0
===============================================  ============  ===========

The ``shift`` mode has +5.083 ns. The final revision's placement has
+0.494 ns in ``func`` and +5.125 ns in ``shift``.

2 Global routing
================

Global routing of run R10 ended 61 tracks over its adjusted capacity, on
edges that all have free tracks. Every change below was judged at global
route on a full layout, and the figure is the last GRT-9010 line of the
global routing log. The final revision's figure is given where its layout
was built too.

========================================================  ========  ===============
change                                                    base      final revision
========================================================  ========  ===============
run R10 and R10F, partial blockage of 30% in the gaps     61        1,861
setup repair at placement only                            76
gaps fully blocked, no repair at placement                477
gaps fully blocked, with repair                           175
channels fenced for the capture registers                 stopped
three rows of ten open in the gaps                        88
the same, 30 um of the band below each gap at 30%         194
three rows open, Metal2 reserved at 0.40, not 0.50        117
three rows open, last 30 um of each gap free of cells     11        584
two rows open, last 30 um free                            50        5
two rows open, last 30 um and channel crossings free      11        21
the same, side keep-outs of 8 um in place of 4 um         10        20
========================================================  ========  ===============

With the gaps fully blocked, the placer drew 210 of the window's registers
and the row select into channel CN, and line 2's read buses ran west along
the channel to them. A fence that admitted only the capture registers to
the channels stopped global routing (GRT-0116, 23.5% of the die over
capacity), because a region in the placer is closed to every other cell,
clock-tree and repair buffers included. With cells back in the gaps, the
overflow moved to the gap mouths, where the buses turn into the band and
into the channels, and keeping those turns free of cells took it to 11
tracks on the base. The final revision, with 5% more cells, needed the gaps
at two rows of ten. The side keep-outs of 8 um changed nothing that counts,
and were not kept.

On one placement, global routing alone with lower reserves still ended 71
tracks over at 0.30 on Metal2 and Metal3, and 16 at 0.20, so the reserves
were left at 0.50, 0.30, 0.10 and 0.10. The remaining 11 tracks (base) and
21 (final revision) lie on gcells that straddle the SRAMs' corners at the
band's edges (x 799 to 806 um at y 670 and 1,253 um, x 2,621 to 2,671 um at
y 662 um) and the crossing of channel CN with the eastern gap, 1 to 3 tracks
each, where a macro takes half of the gcell. Detailed routing ends with no
violation on both. The item stays open in ``signoff/pending``.

3 Pins and the floorplan check
==============================

The frozen outline left 474 um east of the stack for the 32 north pins of
``scan_en``, ``test_mode`` and chains 1 to 15, laid at 15 um from 40 um east
of it, so the last three landed in the north-east corner, 0.48 um apart and
out of order. They are now centred over the east region at 12 um, on the
same side and in the same order. The floorplan check now measures the
spacing of every edge's pins and their distance from the die's corners (at
least 5 um). It refused the outline of run R10 (four items) and a copy of
this layout with ``scan_in[1]`` moved into the corner.

The check's scan trace followed buffers only, and found 8 of 16 chains once
setup repair at placement had buffered some links with pairs of inverters,
and 2 of 16 on the routed layout, where hold repair pads links with delay
cells. It now follows inverters and delay cells, and a link through an odd
number of inverters breaks the chain. A copy of the placement with one
inverter of a pair turned into a buffer was refused (15 of 16 chains).

4 Final revision tests
======================

Mutant 25 of the final revision's draw, a bit of the exponent that
``threshold_level`` gives for a leading one at bit 3 of the red threshold,
survived because no case used a threshold below 16. Four frames with
thresholds whose leading ones sit at bits 1 to 4, each channel at each bit
once, and thresholds of 62 to 625 in the edge and large-region frames, took
the place of three busy frames, to stay within the bench's 131,072 beats
(128,034 used). The hand-made mutant fails the new run at 489 beats.

5 Release sign-off
==================

The clean checkout of commit 0b510e4 ran ``make signoff
SIGNOFF_ARGS=--release``. All five steps passed, and the sign-off command
gave these verdicts:

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ouse_hrc_final: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock was not applicable because the clean checkout has no lock beside
it. Its comparison had passed in the project's own folder. The final
revision's frozen check found 0 changes to the pins, the pin order, the
outline and the placement of the base floorplan's cells. The record check
passed on both revisions against ``runs/signoff.csv``.

Each class of the closure is listed below against runs R10 and R10F. Slack
is the worst over both modes, with extracted parasitics and 5% OCV.

=====================================  ==========  ==========  ==========  ==========
class                                  R10         R11         R10F        R11F
=====================================  ==========  ==========  ==========  ==========
setup, slow corner, ``func``           +0.650 ns   +0.708 ns   +0.171 ns   +0.357 ns
setup, slow corner, ``shift``          +5.328 ns   +5.094 ns   +5.638 ns   +5.603 ns
hold, worst corner                     +0.085 ns   +0.049 ns   +0.065 ns   +0.057 ns
slew, capacitance, fanout over limit   0           0           0           0
antenna violations                     0           0           0           0
router violations, DRC, LVS            0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
static IR drop, VDD                    0.081%      0.093%      0.088%      0.089%
static IR drop, VSS                    0.077%      0.187%      0.077%      0.179%
``pix_clk`` insertion delay            2.601 ns    2.822 ns    not run     2.468 ns
SRAM clock lead, slow corner           0.937 to    0.930 to    not run     0.940 to
                                       1.044 ns    1.030 ns                1.009 ns
port skew, ``pix_clk``, ``func``       0.064 ns    0.071 ns    0.058 ns    0.081 ns
global routing overflow at its end     61          11          1,861       21
=====================================  ==========  ==========  ==========  ==========

The worst hold is in ``shift`` at the fast corner on the base and in both
modes at the fast corner on the final revision. The VSS drop rose to
0.187%, at the SRAM clock root cells that now sit in the open rows of the
eastern gap near the north edge (x 1,784 to 1,814 um, y 1,902 um), where
the nearest feed points are farther than in the band. It stays below a
tenth of the limit of 2.5%.

Other figures of the base (R11) and the final revision (R11F) are listed
below.

==========================================  =============  =============
figure                                      R11            R11F
==========================================  =============  =============
synthesized cells                           70,389         74,808
registers                                   11,303         11,839
instances, fill and diodes aside            84,894         88,765
cell area                                   1.445 mm2      1.520 mm2
utilization, placed and routed              58.1%, 60.3%   61.5%, 63.4%
wire length                                 6.086 m        6.608 m
power, workload, typical corner             117.9 mW       123.5 mW
latency beyond four lines, worst            28.83 cycles   28.83 cycles
throughput                                  4.0 pixels     4.0 pixels
lines and branches covered                  99.8%, 99.5%   99.8%, 99.6%
mutants caught, all and control             96.7%, 90%     96.7%, 90%
==========================================  =============  =============

The surviving mutants are read enables stuck on (23, 94 and 95 of the
base's draw, 28, 94 and 95 of the final revision's), which read data that
is never selected. The sign-off command's RTL check notes that 88 of 39,076
compare points of the base (129 of 40,684 of the final revision) rest on
20,000 random cycles instead of a proof. The project's own equivalence check
proved both netlists of each revision equal to its RTL. The kit's extra DRC
rules and its density rules were not run, and the SRAMs are black boxes in
DRC and LVS.

6 Own checks
============

The own checks of both revisions ran in the same clean checkout. The base
passed all 11 of its steps and the final revision all 9, each check with
its bad case refused.

==================  ==========================================  ==========================================
check               base, R11                                   final revision, R11F
==================  ==========================================  ==========================================
scan shift          pass, 16 chains, 11,303 flip-flops          pass, 16 chains, 11,839 flip-flops
reset, four-state   pass, RTL, synthesized and routed           pass, RTL, synthesized and routed
clock check         pass, insertion 2.822 ns, lead 0.930 to     pass, insertion 2.468 ns, lead 0.940 to
                    1.030 ns, SRAM input hold +0.372 ns slow    1.009 ns, SRAM input hold +0.446 ns slow
                    and +0.087 ns fast                          and +0.161 ns fast
idle power          pass, 8.2% of full load (estimate)          pass, 7.7% of full load (estimate)
equivalence         pass, routed and synthesized netlists       pass, against the patched RTL
latency margin      pass, 0.78, 1.27 and 0.17 cycles            not run, the revision adds 0 cycles
==================  ==========================================  ==========================================

``make views`` wrote and checked the 15 views of each revision on the same
layouts (identical DEF), in ``build/views`` and ``build/final/views``. A
fresh clone of commit 0b510e4 ran ``.ci/run`` with an empty HOME: 15 steps
passed, 0 failed, in 16 minutes.

7 Open
======

Global routing still ends over its adjusted capacity (section 2), and
detailed routing was started from there on both revisions. The item stays
in ``signoff/pending``.
