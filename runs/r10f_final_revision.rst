..
   ============================================================================
   r10f_final_revision.rst : final revision on the frozen floorplan, sign-off
   ============================================================================

##################################################################
R10F Final revision on the frozen floorplan and its whole sign-off
##################################################################

The final revision (section 13 of the specification) was applied to a copy
of the base RTL by ``make final-rtl`` and laid out by ``make final-layout``
on the base's frozen floorplan of run R10, with the same floorplan scripts,
pins, macro placement and grid. Its layout, built by commit 0e4da92, was
taken through the whole sign-off command with
``signoff/ouse_hrc_final.toml``, whose frozen check compares it with the
base's floorplan. The summary lines are kept in
``runs/excerpts/r10f_signoff_full.txt`` and its figures in
``runs/signoff.csv``.

1 Layout
========

The first layout, with the base's setup margin of 0.1 ns in repair, missed
setup at sign-off by 0.022 ns on one row-select path
(``u_linebuf.stage_odd[1]`` to ``u_linebuf.event_rows[181]``). The final
revision's repair now keeps 0.2 ns, and the layout met setup by 0.171 ns.
The figures of both revisions are listed below.

=====================================  ==============  ===================
figure                                 base, R10       final revision
=====================================  ==============  ===================
synthesized cells                      70,389          74,808
instances, fill and diodes aside       84,250          89,899
cell area                              1.436 mm2       1.528 mm2
utilization (section 9.6)              59.9%           63.7%
global routing overflow at its end     61 tracks       1,861 tracks
setup, ``func``, slow corner           +0.650 ns       +0.171 ns
hold, worst corner                     +0.085 ns       +0.065 ns
power, workload, typical corner        116.6 mW        124.3 mW
=====================================  ==============  ===================

Global routing of the final revision ends 1,861 tracks over its adjusted
capacity, all on edges with free tracks, and detailed routing ends with no
violation; like the base's 61 tracks, this stays open.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS ouse_hrc_final: 30 passed; not applicable: rebuilt, levels, faults, record

Worst slack in each mode and corner is listed below. No endpoint failed.

======  ==================  ==================  ====================
mode    slow, setup / hold  typical             fast
======  ==================  ==================  ====================
func    +0.171 / +0.273 ns  +3.365 / +0.153 ns  +4.925 / +0.078 ns
shift   +5.638 / +0.269 ns  +6.546 / +0.137 ns  +7.037 / +0.065 ns
======  ==================  ==================  ====================

The frozen check found no change to pins, pin order, outline or the
placement of the start's macros. The bench ran every base run against the
final revision's own expected outputs and its own run of ramps, fully
clipped quads at the frame edges and large blown regions: 4.0 pixels per
cycle and at most 28.83 cycles beyond four lines. IR drop was 0.088% on VDD
and 0.077% on VSS, port skew 0.058 ns (``pix_clk``), lines 99.8% and
branches 99.6% covered, and mutants 93.3% caught (90% in the control). The
survivors are the line-buffer read enables of run R10 and one in the
extrapolation (a constant bit of ``exponent`` in ``hrc_pkg``), which needs a
better test. The kit's extra DRC rules and its density rules were not run.

3 Own checks
============

``make final-check-floorplan`` passed on the placed and routed layouts:
61.6% placed and 63.7% routed against 65%, 16 chains of 881 and 730 to 731
flip-flops, pins on their sides. ``make final-equivalence`` proved the
routed and the synthesized netlists equal to the patched RTL in functional
mode (scan_en held at 0). Scan shift, the four-state reset check on the
netlists, the clock check and idle power were not run on the final
revision.
