..
   ============================================================================
   r09_final_base.rst : the frozen base with balanced chains, whole sign-off
   ============================================================================

##############################################################
R09 Frozen base with balanced chains and its whole sign-off
##############################################################

The frozen RTL (commit ba102a2) on the frozen outline of run R08 was taken
through the flow again with the scan chains balanced (commit bda36fa), then
through the whole sign-off command in both modes at the slow, typical and
fast corners, the project's own checks and the hand-off views. This is the
base revision's layout as handed on. The summary lines of the sign-off are
kept in ``runs/excerpts/r09_signoff_full.txt``, its figures in
``runs/signoff.csv``, and the picture of the layout in ``runs/layout.png``.

1 Clock check miss and its cause
================================

The re-stitched placement gave a slower register tree than run R08:
sign-off's mean ``pix_clk`` arrival at the slow corner went from 2.243 to
2.572 ns. The ECO's
balance then padded the SRAM clock pins with 88 buffers, and read their
leads as 0.957 to 1.037 ns, but ``make clock-check`` read 0.864 to 0.959 ns
on the routed result and failed.

Two causes were found. The clock check read the nominal extraction at the
slow corner, where sign-off scales the capacitance by 1.12; with the scaled
wires it read 0.901 to 1.017 ns. The remaining 0.07 ns came from the ECO's
own extraction: the platform's wire settings, which the flow loads in every
stage, set each cut to a tenth of the technology LEF's resistance (2 against
20 ohms on Via1 to Via4), and the extractor reads the cut resistance from the
database. An extraction of the same layout with the LEF's values, as
sign-off and the clock check extract, gave the same wire capacitance
(962.1 pF) but four times the resistance, and the register arrivals 0.07 ns
later; with the LEF's values set back in the ECO session, its figures equal
the clock check's to the picosecond.

The ECO now sets the LEF's cut resistances before each extraction, reads the
leads again after routing, and balances and routes once more while a lead
lies outside 0.92 to 1.08 ns, taking a pad out of a pin that leads too
little (commit ebb2846). On this layout the first routing left 0.909 to
1.017 ns, and the second round took two pads out and left 0.938 to 1.031
ns. The hand-off parasitics were extracted the same way (commit f895fb6).

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is listed below. No endpoint failed, so the total negative slack is 0 in
every mode and corner. Setup counts the port budgets with the register
paths.

======  ==================  ==================  ====================
mode    slow, setup / hold  typical             fast
======  ==================  ==================  ====================
func    +0.220 / +0.189 ns  +3.127 / +0.112 ns  +3.347 / +0.073 ns
shift   +4.998 / +0.189 ns  +6.229 / +0.112 ns  +6.871 / +0.073 ns
======  ==================  ==================  ====================

The worst setup path runs inside the line buffer, from
``u_linebuf.stage_odd[1]`` to ``u_linebuf.event_rows[49]``, and the worst
hold at the fast corner is the write data into an SRAM
(``u_linebuf.g_line[4].u_bank_even.u_macro/A_DIN[19]``), which the early
SRAM branch serves. The slow setup slack is 0.335 ns below that of run R08,
whose register tree was 0.33 ns faster.

===================================  =====================================
figure                               value
===================================  =====================================
synthesized cells, placed instances  63,241, 76,475
standard-cell area                   1.292 mm2, 60.5% of 2.137 mm2
pix_clk latency, skew, port skew     2.572 ns, 0.244 ns, 0.113 ns
static IR drop                       0.074% on VDD (0.88 mV), 0.070% on VSS
power, workload at typical           96.6 mW (SRAMs 16.3 mW)
lines and branches covered           100.0% and 99.7%
mutants caught                       96.7% (all), 95.0% (control)
router, DRC and LVS violations       0, 0 and 0
===================================  =====================================

The IR drop is fed at the 522 VDD and 531 VSS points where the assumed chip
TopMetal2 straps cross the block's TopMetal1 straps
(``signoff/ouse_hrc.feeds.toml``). The whole run leaves the kit's extra DRC
rules out at this size, as a release does; ``make drc-extra`` ran the DRC
check alone with them on the same GDS and passed 862 rules with no marker in
40 minutes (``runs/excerpts/r09_drc_extra_rules.txt``). The density rules
were not run, since the block carries no metal fill, and the SRAMs are black
boxes in DRC and LVS. The
equivalence of RTL and netlist rests for 81 of 34,954 compare points on
20,000 random cycles, not on a proof.

Two mutants were not caught. Mutant 94 of the control draw
(``u_linebuf.line_read[7]`` stuck at 1) survived as in every run before.
Mutant 18 of the whole draw (an inverted bit ahead of the window's ratio
saturation compare) was proved equivalent in run R08 and survived here,
where sign-off's proof of it did not end. Both runs pass the mutant bars.

3 Own checks
============

``make checks`` on the same layout gave the results below.

==================  ======  ==========================================================
check               result  figures
==================  ======  ==========================================================
scan shift          pass    16 chains of 881 and 603 to 604 flip-flops, 256 bits each
reset               pass    no unknown output, SRAM control or clock-gate enable after
                            reset on RTL, synthesized and routed netlists
clock tree          pass    see section 4
idle power          pass    6.18 mW idle against 84.13 mW of standard-cell load, 7.3%
                            (estimate: zero-delay activity, nominal extraction)
equivalence         pass    routed netlist proved in 19 s, synthesized in 21 s
latency margin      fail    28.22 + 4 cycles exceed 32 by 0.22 cycles
==================  ======  ==========================================================

Each has a bad case that was seen to fail in the same run. The latency
margin is an RTL figure and is listed in ``signoff/pending``.

4 Clock trees
=============

From ``make clock-check`` with sign-off's cell views and the corner's
scaled wires, late arrivals with the 5% derate:

=========================================  ====================  ====================
figure                                     slow                  fast
=========================================  ====================  ====================
pix_clk registers, min / mean / max        2.584 / 2.708 /       1.083 / 1.126 /
                                           2.834 ns              1.220 ns
pix_clk insertion delay (limit 3.0 ns)     2.834 ns              1.220 ns
pix_clk register skew                      0.250 ns              0.137 ns
SRAM clock pins                            1.677 to 1.770 ns     0.715 to 0.797 ns
SRAM lead on the register mean             0.938 to 1.031 ns     0.330 to 0.411 ns
worst SRAM input hold                      +0.249 ns             +0.072 ns
rx_clk registers, mean, skew               1.541 ns, 0.080 ns    0.659 ns, 0.027 ns
=========================================  ====================  ====================

Sign-off's own figures agree in kind: skew at the port registers of 0.061
ns on ``pix_clk`` and 0.015 ns on ``rx_clk`` at the slow corner, a clock
slew of 74 ps at most, and a mean ``pix_clk`` arrival of 2.572 ns, which it
gives without the derate.
