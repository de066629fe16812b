..
   ============================================================================
   r08_outline_freeze.rst : outline at RTL freeze and its whole sign-off
   ============================================================================

#####################################################
R08 Outline at RTL freeze and its whole sign-off
#####################################################

The RTL of commit ba102a2 (rows paced on the shorter of the last two line
intervals), with the early SRAM clock branch of commit 26a3f56 and the scan
chains ending on flip-flops with a reset (commit f29f86a), was taken through
the flow, the ECO, the whole sign-off command and the project's own checks.
The outline was then fixed for RTL freeze at 60% utilization, and the
layout of commit 8d40e72 is the one reported here. The summary lines of its
sign-off are kept in ``runs/excerpts/r08_signoff_full.txt``.

1 Outline
=========

Utilization is taken as section 9.6 of the specification defines it, from
``scripts/check_floorplan.py`` on the final DEF. The band between the
stacks sets the outline, one row of 3.78 um at a time, and each band was
taken through the whole flow.

==========  ====  ======================  ==============  ============  ===========
band        rows  die (um)                free core       cells (mm2)   utilization
                                          (mm2)
==========  ====  ======================  ==============  ============  ===========
530 um      486   2,999.81 x 1,874.88     2.204           1.291         58.6%
522 um      484   2,987.71 x 1,867.32     2.160           1.285         59.5%
518 um      483   2,981.66 x 1,863.54     2.137           1.283         60.1%
==========  ====  ======================  ==============  ============  ===========

The free core is the core outside the stacks, their gaps and their pin
channels.

The band of 518 um was taken. Its die is 5.556 mm2 at 1.600 to 1, with the
same macro rows, orientations and pin sides, and every layout routed with no
router violation. The trial of the final revision (run R07) adds about
0.063 mm2 once routed (an estimate), which would bring the frozen outline to
about 63.0% against the limit of 65%. The whole sign-off of the 530 um
outline was stopped after its timing checks had passed, once the outline
changed.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is listed below. No endpoint failed, so the total negative slack is 0 in
every mode and corner.

======  ==================  ==================  ====================
mode    slow, setup / hold  typical             fast
======  ==================  ==================  ====================
func    +0.555 / +0.235 ns  +3.137 / +0.135 ns  +3.348 / +0.071 ns
shift   +4.788 / +0.235 ns  +6.113 / +0.135 ns  +6.803 / +0.071 ns
======  ==================  ==================  ====================

Other figures of the run: 63,241 synthesized cells, 76,535 placed, IR drop
0.081% on VDD and 0.076% on VSS at the assumed feed points, 94.2 mW at the
typical corner in the workload run (16.3 mW in the SRAMs), lines 100% and
branches 99.7% covered, mutants 100% caught over all modules and 95% over
the control (survivor 94, ``line_read[7]`` stuck at 1), and no DRC or LVS
fault. The kit's extra DRC rules and its density rules were not run, and the
SRAMs are black boxes in DRC and LVS.

3 Own checks
============

``make checks`` on the same layout gave the results below. The clock figures
come from the cell views that sign-off reads (commit 860009d).

==================  ======  ==========================================================
check               result  figures
==================  ======  ==========================================================
scan shift          pass    16 chains of 881 and 602 to 605 flip-flops, 256 bits each
reset               pass    no unknown output after reset on RTL, synthesized and
                            routed netlists
clock tree          pass    slow: insertion 2.496 ns, SRAM lead 0.904 to 1.050 ns,
                            worst SRAM input hold +0.235 ns; fast: lead 0.392 to
                            0.513 ns, SRAM input hold +0.137 ns
idle power          pass    6.04 mW idle against 81.25 mW of standard-cell load, 7.4%
                            (estimate)
equivalence         pass    routed netlist proved in 18 s, synthesized in 19 s
latency margin      fail    28.22 + 4 cycles exceed 32 by 0.22 cycles
==================  ======  ==========================================================

Read with the kit's later cell views (revision 0.1.4), whose input
capacitances are larger, the same layout gives an SRAM lead of 0.981 to
1.129 ns and an insertion delay of 2.598 ns, and the lead then misses its
upper limit by 0.029 ns. Synthesis, the layout and sign-off read the
platform's views (0.1.3).

4 Finding
=========

``make check-floorplan``, which CI runs on the placed DEF, failed on this
layout: the ``pix_clk`` chains held 602 to 605 flip-flops against a spread
of two at most. The strips are cut at equal shares, but a synchronizer pair
moves two flip-flops at once and a borrowed chain end moves one, and on the
new outline these added up to three. The stitching now moves single
flip-flops across the strip boundaries until every chain holds its share
(run R09).
