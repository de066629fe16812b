..
   ============================================================================
   r16_release.rst : release 1.4 with the mended emission control
   ============================================================================

#################################################################
R16, R16F and R16M Release 1.4, emission pace and row tails
#################################################################

Release 1.4 mends two defects of the emission control (``hrc_control``)
that release 1.3 carried in all three revisions, lays the three revisions
again from the mended RTL on the frozen outline, pins and macro placement,
and signs them off. Runs R16, R16F and R16M are the three revisions of one
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 5abf808
beside the locked limits.

1 Changes
=========

Pace. Every release of an emitted row after the first reloaded the row
timer from the pace formed from the two line-interval registers, which the
rows of a next frame keep measuring. A frame of six rows 2,000 cycles apart
(``rx_clk`` at the ``pix_clk`` period, ``T`` = 1,999) followed by a frame
with rows 1,100 apart sent its emitted row 5 at cycle 17,097 instead of
17,996, 899 cycles early. Followed three cycles after its last beat by a
frame with rows 2,400 apart, its row 5 waited for that frame's row 3 and
its beat 0 left 8,253.8 cycles after ingress, 221.8 above ``4T + 32``. The
pace less one is now held in ``emit_pace`` from the start of the emission.

Row tails. When the first of a row's two tail events was a read of the
next row's column 0 (a beat of the next row, or an emission read, catch-up
included), the second waited for the next read. Output row 1's beat 1,023
waited for beat 1 of the next row, and an emitted row's last beat waited
397 cycles for the next release. Such a read now leaves one tail event,
and a flush as the second one forms the old row's last beat while the
newest record stays. The window keeps its taps on a flush that forms column
1023, so the next row's column 0 stays in place. Back-to-back beats, and
two flushes, give the events and taps of before.

Both patches in ``eco/`` were written again against the new base and apply
with no fuzz, with their own changes unchanged.

The tails case (``tests/tails_cases.py``) holds the pace case and then the
four scenarios: rows leaving early (1a), rows leaving late (1b), a row tail
after a read in a received row (2a) and in an emitted row caught up by the
next frame (2b). The locked case files may not change, so the base runs it
as a twelfth run and the final revision and the metal change run it in
place of the pace run, whose case it begins with (the generator checks the
prefix and refused a base case against the final revision's pace case). On
the RTL before the mend the tails run failed in all three revisions, with
1,026 beats above the upper bound (1b's emitted row 5, and the held beat of
2a and of 2b), and every other run passed. With the mend all runs pass.
Scenario 1a is checked for its data only: its early row leaves above the
testbench's lower bound of ``3T + 992``, and the pace check leaves out a
frame that a next frame follows during its emission.

The scenarios were shaped to the locked testbench. With the stop of 2a at
20,000 cycles the testbench bounds output row 2, whose row 6 stops, before
row 7 shows the stopped interval, and reports it late on the mended RTL,
though section 7 of the specification allows it (``4T + 25 + P + 2S``). The
stop is therefore 500 cycles in rows with blanking. In 2b a next frame with
no blanking catches up the emitted row 2 below the lower bound, which
section 7 now exempts but the testbench asserts on every row of the frame,
so the next frame's row 1 follows after 200 idle cycles.

The metal change's stage was run on the new final revision and stopped
twice. Synthesis built the input start of frame twice, as two AND3 gates on
the same nets, and the enable finder took them for two enables (FLW-0176);
gates of one master on the same input nets now count as one signal. Pixel
2's fully clipped flag now runs on Metal5, and two of its loads, a NAND3 and
an O21AI, had no spare of their kind (FLW-0179); the O21AI is formed on a
spare O21AI, and the NAND3 as a NAND2 of the other two inputs' AND (a
NAND2 and an inverter) and the gated select, each driving the old gate's
output net. The change takes 28 spares and the router lays 85 nets again,
so the configuration's goal ``nets_rerouted`` is 85 (82 before).

2 Release run
=============

The make target built the three layouts one after the other and then ran
its three lanes. Every step passed, as listed below.

=========================  ================  ============================================
step                       revision          result
=========================  ================  ============================================
layouts                    all three         built, 10 minutes
``signoff-base``           base              SIGNOFF PASS, 30 checks, lock and record
                                             passed
``signoff-metal``          metal change      SIGNOFF PASS, 31 checks, lock, frozen,
                                             goals and record passed
``final-check-floorplan``  final revision    pass, 60.1% placed
``signoff-final``          final revision    SIGNOFF PASS, 31 checks, lock, frozen and
                                             record passed
own checks, third lane     all three         11 of 11, 9 of 9, 9 of 9, and the metal
                                             change's bad cases, 8 of 8 steps
=========================  ================  ============================================

The make target took 3 hours 24 minutes, of which the first lane, the
base's and the metal change's sign-off runs one after the other, took 3
hours 15 minutes. The sign-off command's RTL equivalence took 94 minutes on the base, 85 on
the final revision and 100 on the metal change, against about 50
in release 1.3, with the three lanes, CI and an extra-rule DRC side by
side. Excerpts of the
reports are in ``runs/excerpts/r16_signoff_release.txt``,
``r16f_signoff_release.txt`` and ``r16m_signoff_release.txt``. The figures
that the record check compared against were recorded from layouts equal to
these at commit 5abf808, by runs of the figure checks with ``--only`` and
``--record`` on each revision. The DEF files of the release run equal those
of that build byte for byte.

3 Against release 1.3
=====================

The figures of the three revisions in runs R15 (commit 46be288) and R16
are listed below. Timing is the sign-off command's worst slack in ``func``
unless a mode is named.

=================================  ===============  ===============  ===============  ===============  ===============  ===============
figure                             R15              R16              R15F             R16F             R15M             R16M
=================================  ===============  ===============  ===============  ===============  ===============  ===============
power of the workload, mW          97.53            97.15            101.63           102.28           101.64           102.30
setup, slow, func, ns              +0.647           +0.762           +0.610           +0.707           +0.610           +0.707
setup, typical, func, ns           +3.155           +3.086           +2.970           +3.114           +2.967           +3.112
setup, fast, func, ns              +3.340           +3.334           +3.243           +3.341           +3.240           +3.340
setup, slow, shift, ns             +5.185           +5.571           +5.266           +5.475           +5.237           +5.452
hold, slow, ns                     +0.194           +0.198           +0.211           +0.235           +0.211           +0.235
hold, typical, ns                  +0.114           +0.120           +0.131           +0.123           +0.131           +0.123
hold, fast, ns                     +0.048           +0.053           +0.074           +0.060           +0.075           +0.060
synthesized cells                  63,543           63,782           67,956           67,979           67,866           67,972
placed cells                       78,834           78,744           83,623           83,546           83,623           83,546
cell area, mm2                     1.407            1.405            1.485            1.487            1.485            1.487
wire length, m                     5.92             5.94             6.39             6.46             6.40             6.47
DRC, router                        0, 0             0, 0             0, 0             0, 0             0, 0             0, 0
idle standard-cell power           8.612 mW, 11.6%  8.000 mW, 10.9%  8.912 mW, 11.4%  8.762 mW, 11.1%  8.920 mW, 11.4%  8.770 mW, 11.1%
pix_clk insertion delay, slow, ns  2.673            2.556            2.534            2.557            2.534            2.557
static IR drop VDD/VSS, %          0.108/0.150      0.119/0.176      0.098/0.171      0.120/0.196      0.098/0.171      0.120/0.196
global routing overflow, tracks    6                5                10               19               10               19
LVS, instances compared            200397           200416           202768           202490           202768           202490
=================================  ===============  ===============  ===============  ===============  ===============  ===============

The mend adds 16 flip-flops (``emit_pace``) and a few gates to the
control, and the window's taps take one more enable term, so the synthesized
cells grow by 239 on the base and 23 on the final revision. The layouts are
new, so the other figures move within the spread of a new placement. The
base's power by group in R16 is 74.32 mW internal, 22.81 mW switching and
0.03 mW leakage, of which 16.38 mW clock, 42.80 mW sequential, 12.33 mW
combinational and 25.65 mW in the macros. The final revision's is 77.53,
24.73 and 0.03 mW, of which 18.11, 45.01, 13.45 and 25.71 mW. Global
routing now ends 19 tracks over its adjusted capacity on the final
revision (10 in R15F), on 18 edges that all have free tracks, and detailed
routing ends with no violation. The static drop on VSS of the final
revision, 0.196%, is just under the block's share of 0.2% in section 6 of
the integration notes.

4 Metal change
==============

The change takes 28 spare cells in 12 clusters, cuts 28 tie nets and
routes 82 nets again, which the router extends to 85 (goal 85 in the metal
change's configuration). ``scripts/metal_masks.py`` counts its layers from
the two routed DEFs:

======  ========================  ===============================
layer   nets whose wires changed  of them with wires there before
======  ========================  ===============================
Metal1  82                        53
Via1    82                        53
Metal2  85                        56
Via2    82                        51
Metal3  82                        51
Via3    35                        9
Metal4  35                        9
Via4    0                         0
Metal5  0                         0
======  ========================  ===============================

The masks are those of R15M, for the same reasons: every spare pin is on
Metal1, the routes between clusters run on Metal2 and Metal3, and 9 of the
joined nets already had Metal4 wires and are routed again whole. The
sign-off command's frozen check found Via4 to TopMetal2 and the base layers
unchanged. The stage's log reads::

    Metal change: _013529_ duplicates _013536_
    Metal change: _113642_ formed again on spare_east_05_nand2_0, driving _057547_
    Metal change: _084552_ formed again on spare_east_09_o21ai_0, driving _027175_
    Metal change: 28 spare cells and 28 tie nets taken, 82 nets to route again

``make metal-paths`` on the change's parasitics, on a layout equal to
R16M's, gave a worst setup of +1.448 ns (slow, the NAND3 formed again for
pixel 2's load) and a worst hold of +0.167 ns (fast, the reconstruction
copy) through the change's 28 cells, and recovery and removal of +2.385 ns
(slow) and +0.906 ns (fast) at the five field registers. The own
equivalence proved the changed routed netlist and its synthesized one equal
to the RTL with both patches.

5 Own checks
============

The own checks ran in the third lane: 11 of 11 steps on the base, 9 of 9
on the final revision and 9 of 9 on the metal change, each with its bad
case, and the metal change's reset, floorplan, scan and enable-finder bad
cases (8 of 8 steps with ``metal-checks``). Their figures are listed below,
with release 1.3's in parentheses.

============================================  =======================  =======================  ======================
own check                                     base, R16                final, R16F              metal change, R16M
============================================  =======================  =======================  ======================
scan shift, 16 chains                         pass, 11,363 flip-flops  pass, 11,899 flip-flops  pass, 11,899, 5 used
                                              (881, 698 to 699)        (881, 734 to 735)        spares on no chain
four-state reset, RTL and both netlists       pass                     pass                     pass, a used flip-flop
                                                                                                without reset refused
``pix_clk`` insertion delay, slow and fast    2.556, 1.134 ns          2.557, 1.167 ns          2.557, 1.167 ns
                                              (2.673, 1.168)           (2.534, 1.100)           (2.534, 1.100)
SRAM lead on the register mean, slow          0.932 to 1.050 ns        0.923 to 1.042 ns        0.923 to 1.042 ns
SRAM input hold, slow and fast                +0.365, +0.161 ns        +0.339, +0.128 ns        +0.339, +0.129 ns
idle standard-cell power (estimate)           8.000 mW, 10.9%          8.762 mW, 11.1%          8.770 mW, 11.1%
                                              (8.612, 11.6%)           (8.912, 11.4%)           (8.920, 11.4%)
idle bound of release 1.2                     9.616 mW                 10.022 mW                10.031 mW
equivalence, routed and synthesized netlists  pass                     pass                     pass
latency margin with three cycles added        0.78, 1.27, 0.17         adds 0 cycles            adds 0 cycles
floorplan and utilization, routed             58.6%                    62.0%                    62.0%, 28 used spares
                                                                                                held to the change
============================================  =======================  =======================  ======================

Each bad case was refused: a broken chain (735 flip-flops on no chain), a
register without reset, an insertion limit of 1 ns, idle activity with
every gate held open (76.9%, 77.3% and 77.3% of full load), a changed
netlist, a used spare on its tie with an unused one connected, a used
flip-flop missing from the list, and the enable finder's three cases.

6 Outside the release run
=========================

Before the mend, the tails run failed on the base, the final revision and
the metal change with 1,026 beats above the upper bound each (1b's emitted
row 5, 1,024 beats at 8,253.8 cycles against 8,032, and the held beat of
2a and of 2b), and every other run passed. With the mend the bench, the
mutants (30 of 30 and 20 of 20) and coverage passed on all three
revisions before the release run. The tails case's generator refused a
base case checked against the final revision's pace case.

``make views`` wrote the 45 views at commit cd44e1a, whose inputs are those
of commit 5abf808, from layouts equal to the release run's, and ``make
views-bad`` refused both bad sets. The kit's extra DRC rules were not run on these layouts. The metal change's
run (``make metal-drc-extra``) ran beside the release run's last lane and
had not ended when this record was written, and the base's (``make
drc-extra``) was stopped after two minutes, because the two runs and the
metal change's RTL equivalence left the machine under 10 GB of free memory. A fresh clone of commit cd44e1a ran ``.ci/run`` with an empty HOME, which
calls ``make ci``: 23 steps passed, 0 failed, in 44 minutes beside the
release run's lanes.

7 Open
======

- Global routing ends 5 tracks over its adjusted capacity on the base and
  19 on the final revision, which the metal change keeps, all on edges with
  free tracks (``signoff/pending``).
- The sign-off command's RTL equivalence rests 91, 124 and 125
  compare points of the three revisions on random cycles.
- The five field registers of the metal change are on no scan chain.
- The locked testbench does not reach three cases that the specification
  states: an emitted row more than 8 cycles early beside a next frame
  (scenario 1a is checked for data only), a caught-up emitted row below the
  lower bound, and a long stop of the input inside a row.
- The enable finder's stop on two different enables (FLW-0176) has no bad
  case of its own.
- The schedule checks infer pix reset from the macro pins, and the clock
  gate model's check against ``scan_en`` never fires in the bench.
- Not run: density rules, DRC and LVS inside the SRAMs. Idle power and the
  IR-drop feed points are estimates, and glitches are not counted.

8 After the record
==================

The commits after cd44e1a change documents, the enable finder's bad cases
and the make rules' prerequisites; none changes an input of a layout or of a
bench.

Extra-rule DRC. ``make drc-extra`` and ``make metal-drc-extra`` ran side by
side at commit 6d64d54, and ``make final-drc-extra`` after the first, at
commit 15b2644; the layout inputs of both commits are those of commit
5abf808. The checkout's build folder
was built again from its sources first; its three DEF files equal those of
the release run's clone byte for byte, and its GDS files differ from them
only in the dates of their library and structure headers (records BGNLIB
and BGNSTR, compared record by record). Each run ran the kit's 862 extra
rules with no marker (excerpt ``runs/excerpts/r16_drc_extra_rules.txt``):

==============  ==========  =======  ==========================
revision        rules       markers  time
==============  ==========  =======  ==========================
base            862         0        6,326 s, beside the metal change's
final revision  862         0        5,708 s, after the base's
metal change    862         0        6,488 s, beside the base's
==============  ==========  =======  ==========================

Density rules and the SRAMs' insides were not checked, as the runs note.

Enable finder. ``make metal-enables-bad`` now also reads a gate netlist,
``scripts/two_enables.v``, in which register ``q`` loads register ``v``
through two multiplexers selected by an AND2 and by a NOR2 of the
complements of the same two registers. The finder takes register ``r``'s
single enable (``both_and``) and stops on ``q`` with FLW-0176 (both nets
qualify); the refusal called on ``r`` fails, as a check of the check. The
open item on FLW-0176 is closed.

Stages by content. The layout stages, the own checks' parasitics and power
runs and the views now take each project file that they read through a
checksum stamp under ``build/content``, which is written again only when
the file's content changes. On a clone with a kept build folder, touching
every tracked file redid no stage of ``make eco`` or ``make metal-layout``,
a change of ``flow/eco.tcl`` redid the ECO, finish and GDS steps only, and
the metal change's DEF rebuilt through the new rules equalled release
1.4's.

Latency figure, documents only. Section 7 of the specification now gives
the general figure as ``4T + 26 + P + 2S``. Two cases of the unchanged RTL
take up to one cycle more than ``4T + 25 + P + 2S``: the emitted rows
``H-3`` to ``H-1`` after a start of frame at beat 0 that reaches
``pix_clk`` after the pace has run out, which the emission paces from a
release one cycle after the start of frame (29.275 cycles beyond ``4T`` at
100 MHz), and the output beats of beats that ``rx_rst_n`` cleared from the
crossing FIFO, which the emission forms at most one cycle after the first of
them would have been taken (29.825). Both figures are derived; no bench run
reaches either case at its worst, and the case generator refuses an
``rx_rst_n`` that clears beats from the FIFO. The final revision adds no
cycle, so the bound of ``4T + 32`` holds with 2.175 cycles to spare, fewer
than the three cycles set aside for it.

Latency after ``rx_rst_n``, documents only. The interface, the integration
notes and the README had narrowed the last of the 26 cycles after
``rx_rst_n`` to the output beats of beats that the reset cleared from the
crossing FIFO, and section 7 of the specification had the later columns
come no later than their beats. Both were wrong: the emission's first read
after the reset may come up to one cycle after the first missing beat,
cleared or never sent, would have been taken, and each later column keeps
that delay less 0.275 cycle per column at 100 MHz, and all of it at the
rate of ``pix_clk`` with no row blanking. The documents now say that every
output beat that the emission forms once the reset has reached ``pix_clk``
may take that cycle, and that each later column leaves at most one cycle
later than its beat would have been taken. The figures are unchanged.

CI. Fresh clones ran ``.ci/run`` with an empty HOME, which calls ``make
ci``: commit 15b2644, 23 steps passed, 0 failed, in about 49 minutes beside
the extra-rule DRC runs; commit 0a114d8, 23 passed, 0 failed, in 40 minutes
beside the final revision's extra-rule DRC.
