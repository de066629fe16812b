..
   ============================================================================
   r02_outline_530.rst : 12 directions on the smaller outline
   ============================================================================

############################################
R02 Twelve directions on the smaller outline
############################################

The design at 12 directions was placed and routed on an outline with a band
of 530 um: die 2999.8 x 1874.9 um (5.62 mm2), core 2961.1 x 1837.1 um, east
region 487.7 um.

1 Density by region
===================

After placement the floorplan check measured 56.4% utilization as the plan
defines it (1.243 of 2.204 mm2). The density of each region is given below.

============  ========  =========  =======
region        free mm2  cells mm2  density
============  ========  =========  =======
band          1.309     0.700      53.5%
east region   0.895     0.411      45.9%
channel CN    0.198     0.061      30.7%
channel CS    0.198     0.041      20.5%
gaps          0.138     --         --
============  ========  =========  =======

Global routing reported 14,759 tracks of overflow on its first routes, with
the tightest places at the mouths of two macro gaps, near (1656, 648) um and
(777.6, 1209.6) um, where the capture registers' buses leave the channels.
Detailed routing still ended with no violation.

2 Timing
========

The sign-off timing check on the routed design failed setup in ``func`` at the
slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0616 ns (at least 0),
        u_linebuf.stage_odd[1]$_DFFE_PP0P_/Q to u_window.quad_pixels[839]$_DFFE_PP_/D;
        126 of 20322 endpoints miss, by 50.99 ns in all
   fail slew/func/slow_1p08V_125C: 60 pins over; worst rebuffer16553/A 4.607 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 38 pins over; worst load_slew27907/X 665.3 fF (at most 300)

Hold met by 0.015 ns. Every failing endpoint lies in the window's entry
registers. The path runs from the bank select of the line buffers through the
even and odd select, the line rotation and the mirror copy of the line buffer,
then across the band into the window's own mirror and row selection, all in
one cycle and on wires from the macro stacks to the middle of the band.

3 Fix
=====

The line buffer now registers its selected rows before they leave for the
window (one more cycle of latency, 27.9 of the 32 budgeted cycles). A partial
placement blockage of 30% over each gap between macro columns keeps tracks
free for the buses, and the flow's slew and capacitance margins went from 0
and 20% to 30% and 30%. Run R03 gives the result.
