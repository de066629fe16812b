..
   ============================================================================
   r12_release.rst : spare cells, extra DRC rules, release 1.1
   ============================================================================

###########################################################
R12 and R12F Spare cells and the kit's whole DRC, for 1.1
###########################################################

Both revisions were laid out again with 64 clusters of spare cells placed at
the floorplan stage (``flow/spares.tcl``, section 9.7 of the specification),
and release 1.1 was signed off from a clean checkout that sits beside the
locked limits. Run R12 is the base in that run and run R12F the final
revision. The kit's extra DRC rules ran on both layouts outside the release
run. Function, pins, outline and macro placement are those of release 1.0.

1 Spare cells
=============

Each full cluster holds two reset flip-flops and a clock gate on
``pix_clk``, and twelve gates with their inputs tied in the cluster, in two
rows 45.12 um wide. The clusters stand on a grid in each region that keeps
every standard-cell place within 250 um of a cluster centre, measured along
x plus along y. The floorplan check measured 248.0 um at worst, on the
east edge of the core (x 3,077 um, y 830 um).

Early checks of the sign-off command on a placement with one spare
flip-flop and clock gate, once on ``pix_clk`` and once with the clock tied,
gave the same 48,786 timed endpoints and no unconstrained one, so both
choices were open. The flip-flops stay on ``pix_clk``, so that a metal
change reconnects only their data pins. No ``[[allow]]`` or other sign-off
entry was needed for the spares.

2 Global routing
================

The first layout with spares ended global routing 220 tracks over its
adjusted capacity, against 11 in run R11, round the crossing of channel CN
with the eastern gap. Line 2's read buses run there from the capture
registers east of the crossing to the row select west of it. Each layout
below was built to global route from the same netlist and judged by the
last GRT-9010 line of its log. All but the first and the last kept the
channel clusters 120 um from the gap crossings.

=========================================================  ========
spare clusters                                             overflow
=========================================================  ========
none (run R11)                                             11
62, one in each gap segment, all clocked                   220
the same, channel clusters 120 um from the crossings       288
no clusters in the channels                                197
no clusters in the eastern gaps                            189
no clusters in the gaps                                    35
no clusters in the outer gap segments                      38
outer gap clusters at the core edge                        316
every spare clock tied, none on ``pix_clk``                46
64, outer gap clusters of gates only (this run)            23
=========================================================  ========

The channel clusters were not the cause. The clocked clusters of the four
outer gap segments were: those segments hold only the input buffers of
the north and south pins and no register, and the ``pix_clk`` tree ran
wires into them. Their clusters now hold the gates alone, the western inner
segments take two clusters to keep the reach, and the crossing clearance
was dropped. The final revision ends 61 tracks over, against 21 in run
R11F, at the same crossing. Every such edge has free tracks and detailed
routing ends with no violation on both, so the item stays open in
``signoff/pending``.

3 The kit's extra DRC rules
===========================

``make drc-extra`` and ``make final-drc-extra`` ran the DRC check alone with
the kit's extra rules on both layouts, side by side at four threads each,
outside CI. Each ran 862 rules and found no marker, in 46 minutes (base)
and 47 minutes (final revision). They ran in the project folder on layouts
built from the same inputs as the release commit. Each DEF equals the
release run's byte for byte, and each GDS equals the release run's in a
KLayout layout comparison (the files differ only in their header dates).
The report lines are in ``runs/excerpts/r12_drc_extra_rules.txt`` and
``runs/excerpts/r12f_drc_extra_rules.txt``. The density rules were not run,
because the block carries no metal fill, and the SRAMs are black boxes.

4 Release sign-off
==================

Commit d5f53f1 was cloned beside the locked limits and ran ``make signoff
SIGNOFF_ARGS=--release``, which builds both revisions, runs the sign-off
command on each with ``--release`` and the project's own checks on each.
All five steps passed in 1 hour and 36 minutes, and the sign-off command
gave these verdicts:

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ouse_hrc_final: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran and passed on both revisions. The final revision's
frozen check found 0 changes to the pins, the pin order, the outline and
the placement of the start's cells, which now include the 1,260 spare and
tie cells. The record check passed on both against ``runs/signoff.csv``,
which ``signoff run --record`` had written from the same layouts in the
project folder (commit d5f53f1). The summary lines are in
``runs/excerpts/r12_signoff_release.txt`` and
``runs/excerpts/r12f_signoff_release.txt``.

Each class of the closure is listed below against runs R11 and R11F. Slack
is the worst over both modes, with extracted parasitics and 5% OCV.

=====================================  ==========  ==========  ==========  ==========
class                                  R11         R12         R11F        R12F
=====================================  ==========  ==========  ==========  ==========
instances, fill and diodes aside       84,894      85,464      88,765      90,961
cell area                              1.445 mm2   1.454 mm2   1.520 mm2   1.542 mm2
utilization, routed, with spares       60.3%       60.6%       63.4%       64.3%
utilization, routed, without spares    60.3%       59.8%       63.4%       63.5%
utilization, placed, with spares       58.1%       58.9%       61.5%       62.2%
placed setup, ideal clocks, ``func``   +0.498 ns   +0.511 ns   +0.494 ns   +0.497 ns
setup, slow corner, ``func``           +0.708 ns   +0.395 ns   +0.357 ns   +0.214 ns
setup, slow corner, ``shift``          +5.094 ns   +5.438 ns   +5.603 ns   +5.552 ns
hold, worst corner                     +0.049 ns   +0.087 ns   +0.057 ns   +0.052 ns
slew, capacitance, fanout over limit   0           0           0           0
static IR drop, VDD                    0.093%      0.128%      0.089%      0.092%
static IR drop, VSS                    0.187%      0.181%      0.179%      0.186%
``pix_clk`` insertion delay            2.822 ns    2.489 ns    2.468 ns    2.739 ns
SRAM clock lead, slow corner           0.930 to    0.947 to    0.940 to    0.939 to
                                       1.030 ns    1.047 ns    1.009 ns    1.047 ns
port skew, ``pix_clk``, ``func``       0.071 ns    0.066 ns    0.081 ns    0.085 ns
idle power, share of full load         8.2%        10.1%       7.7%        9.8%
global routing overflow at its end     11          23          21          61
router violations, DRC, LVS            0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
DRC with the kit's extra rules         not run     0           not run     0
=====================================  ==========  ==========  ==========  ==========

The utilization is the project's own figure (section 9.6 of the
specification), and the base's freeze figure stays the 60.3% of run R11.
The spares cost the base 0.31 ns of setup at the slow corner in ``func``,
through a changed placement rather than on any path through them, since
their data pins are tied. The idle power rose to 10.1% on the base and 9.8%
on the final revision, because the 120 spare flip-flops and 60 spare clock
gates and the tree branches to them stay clocked when the design's own
gates close. It stays below the limit of 15%.

Other figures of the base (R12) and the final revision (R12F) are listed
below.

==========================================  =============  =============
figure                                      R12            R12F
==========================================  =============  =============
synthesized cells                           70,389         74,808
registers, spare flip-flops aside           11,303         11,839
spare cells and their tie cells             948 and 312    948 and 312
wire length                                 6.169 m        6.814 m
power, workload, typical corner             117.8 mW       125.0 mW
latency beyond four lines, worst            28.83 cycles   28.83 cycles
throughput                                  4.0 pixels     4.0 pixels
lines and branches covered                  99.8%, 99.5%   99.8%, 99.6%
mutants caught, all and control             96.7%, 90%     96.7%, 90%
==========================================  =============  =============

The sign-off command's RTL check notes that 88 of 39,076 compare points of
the base (127 of 40,684 of the final revision) rest on 20,000 random cycles
instead of a proof. The project's own equivalence check proved both
netlists of each revision, spares included, equal to its RTL.

5 Own checks
============

The own checks of both revisions ran in the same clean checkout. The base
passed all 11 of its steps and the final revision all 9, each check with
its bad case refused.

==================  ==========================================  ==========================================
check               base, R12                                   final revision, R12F
==================  ==========================================  ==========================================
floorplan, spares   pass, 64 clusters, reach 248.0 um at most   pass, the same clusters
scan shift          pass, 16 chains, 11,303 flip-flops, 120     pass, 16 chains, 11,839 flip-flops, 120
                    spare flip-flops on no chain                spare flip-flops on no chain
reset, four-state   pass, RTL, synthesized and routed           pass, RTL, synthesized and routed
clock check         pass, insertion 2.489 ns, lead 0.947 to     pass, insertion 2.739 ns, lead 0.939 to
                    1.047 ns, SRAM input hold +0.482 ns slow    1.047 ns, SRAM input hold +0.348 ns slow
                    and +0.179 ns fast                          and +0.115 ns fast
idle power          pass, 10.1% of full load (estimate)         pass, 9.8% of full load (estimate)
equivalence         pass, routed and synthesized netlists       pass, against the patched RTL
latency margin      pass, 0.78, 1.27 and 0.17 cycles            not run, the revision adds 0 cycles
==================  ==========================================  ==========================================

``make views`` wrote and checked the 15 views of each revision on the same
layouts, in ``build/views`` and ``build/final/views``.

6 Open
======

Global routing still ends over its adjusted capacity (section 2), 23 tracks
on the base and 61 on the final revision, and detailed routing was started
from there on both. The item stays in ``signoff/pending``. The density
rules were not run.
