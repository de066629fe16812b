..
   ============================================================================
   r03_timing_and_eco.rst : registered row select and the capacitance ECO
   ============================================================================

#############################################
R03 Registered row select and capacitance ECO
#############################################

The RTL of this run registers the line buffer's selected rows (run R02), and
the flow keeps the macro gaps at 30% density with slew and capacitance
margins of 30%.

1 Placement and routing
=======================

Synthesis gave 65,994 cells, 9,895 of them registers. After placement the
floorplan check measured 57.7% utilization (1.271 of 2.204 mm2), and the flow
reported no negative slack at placement, after the clock tree or at the end.
Under each mode's own constraints the placed design, with ideal clocks, had
the slack below (``make placed-timing``, slow corner).

=====  =========  ==========
mode   setup WNS  hold WNS
=====  =========  ==========
func   +0.397 ns  -0.579 ns
shift  +4.860 ns  -0.579 ns
=====  =========  ==========

Hold is repaired after the clock tree. The density by region after placement
was 53.7% in the band, 50.7% in the east region, 32.6% and 25.0% in the
channels and 0% in the gaps. Global routing still reported 13,826 tracks over
the adjusted capacity on 4,349 edges, all with free tracks, and the tightest
place at (849.6, 532.8) um, 124% of what detailed routing can fill. Detailed
routing ended with no violation. The routed standard cells cover 1.303 mm2,
59.1% of the area outside the stacks.

2 Sign-off timing before the ECO
================================

Slack passed in both modes at all three corners, with setup +0.299 ns and
hold +0.072 ns. Five drivers were over the library's 300 fF:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer17062/Y 341.6 fF (at most 300),
        load_slew26911/X 340.9 fF (at most 300)

Each is a single-drive-strength cell in the band driving one load in a
channel, across the N3 and N2 macro rows. The flow's extraction reads the
nominal capacitance, about 305 fF here, while sign-off reads the slow corner
at 1.12 times nominal, so the flow's own repair never saw these nets.

3 ECO
=====

Three versions of the ECO on the routed database were tried.

==================================================  ===========================
ECO                                                 sign-off electrical result
==================================================  ===========================
repair by placement estimate, 10% and 20% margins   the same 5 pins over
the same with wires split at 800 um                 107 pins over, setup -3.05 ns
strong buffer behind each driver over its limit,    all 19 items pass
wires read at 1.12 times nominal
==================================================  ===========================

The placement estimate does not see the detours of the routed wires, and the
split buffers could not stand halfway because the halfway point lies inside a
macro row. The last version extracts the routed wires, scales their
capacitance by 1.12, finds the six drivers over their limit, places an
``sg13g2_buf_8`` (2.4 pF limit) beside each, and reroutes only the 13 nets
touched. After it, sign-off gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=5.6243e+06 core_area_um2=5.4398e+06 cell_area_um2=1.3036e+06
            setup_slack_ns=0.30233 hold_slack_ns=0.071976
