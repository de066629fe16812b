..
   ============================================================================
   r10_nine_row_base.rst : nine-row base, outline frozen again, whole sign-off
   ============================================================================

###############################################################
R10 Nine-row base, outline frozen again, and its whole sign-off
###############################################################

The base revision was rebuilt with the nine-row window of the requirements:
every beat event reads all eight lines, the input row is the window's
newest, the search reaches the half quads of quad rows ``q-2`` and ``q+2``,
and the weighting keeps one weight sum per ratio (commit a656cf7, with the
pace rule of section 4.2 from commit 97b23a4). The outline was derived
again at 60% utilization, and the layout that commit d5327f6 builds was
taken through the whole sign-off command and the project's own checks; the
commits after it change no input of the base's layout. The summary lines of the sign-off are kept in
``runs/excerpts/r10_signoff_full.txt`` and its figures in
``runs/signoff.csv``.

1 Size
======

``make directions`` synthesized and placed the design at 4, 8 and 12
directions on the outline of run R09.

==========  ===========  ==================
directions  synthesized  placed instances
==========  ===========  ==================
4           47,976       57,659
8           58,900       69,776
12          70,588       82,504
==========  ===========  ==================

Twelve comes nearest the 100,000 placed instances that were planned, and is
kept. The routed base holds 84,250 instances (fill, decap, antenna diodes
and macros left out), which is the corrected size at 12 directions.

2 Outline and congestion
========================

On the outline of run R09 the nine-row base filled 67.7% (1.447 mm2), and
global routing ended 23,744 tracks over its adjusted capacity. The
congestion report placed two thirds of the overflow in the western gaps
between the macro columns, upright, and most of the rest along the band's
south edge: the row select of eight lines sits in the band under the western
gaps, and the taps of the channel macros reach it there. Widening the band
alone (566 to 582 um) left 13,200 to 14,400 tracks. The fixes, each judged at
global route, are listed below with the overflow when global routing ended
(the GRT-9010 line of its log).

=====================================================  ==========  ============
change                                                 band (um)   overflow
=====================================================  ==========  ============
outline of run R09, gaps 60 um                         518         23,744
band widened                                           566         14,378
western gaps 110 um, eastern 70 um                     576         10,597
western gaps 170 um, eastern 80 um, Metal2 to Metal5   590         1,148
reserved at 0.50, 0.40, 0.15 and 0.15
the same, reserved at 0.50, 0.30, 0.10 and 0.10        590         61
western gaps 200 um                                    596         190
eastern gaps 100 um                                    594         387
=====================================================  ==========  ============

The reservations of 0.65 and 0.50 on Metal2 and Metal3 had been taken for
the detailed router's speed, which is not limiting here, and no layer is more
than 35% used. The remaining 61 tracks lie at the mouth of channel CN into
the eastern gap, all on edges with free tracks, and detailed routing ended
with no violation. Three further attempts (wider western gap, wider eastern
gap, Metal3 at 0.25) left 26 to 387 tracks, so the overflow stays an open
item.

The band of 590 um sets the frozen outline of section 9.1 of the
specification: die 3,096.58 x 1,935.36 um (5.993 mm2, 1.600 to 1), 2.397 mm2
of core outside the stacks, and 1.436 mm2 of cells, 59.9%.

3 Placed timing
===============

``make placed-timing`` gives -1.368 ns in ``func`` at the slow corner, on
one endpoint (``u_window.taps[794]``): a path from the row select through
the window's mux whose three last gates, all of the smallest size, drive
0.076 to 0.147 pF of unbuffered wire between the band's row select and the
window. The next endpoint has +0.49 ns. Placed timing is therefore not within
5% of the period on that path, and the item is open. The repair after the
clock tree buffers it, and the routed base meets setup by 0.650 ns.

4 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is listed below. No endpoint failed.

======  ==================  ==================  ====================
mode    slow, setup / hold  typical             fast
======  ==================  ==================  ====================
func    +0.650 / +0.272 ns  +3.537 / +0.180 ns  +5.016 / +0.085 ns
shift   +5.328 / +0.272 ns  +6.373 / +0.180 ns  +6.938 / +0.085 ns
======  ==================  ==================  ====================

Other figures: 70,389 synthesized cells, 1.436 mm2 of cells, port skew
0.064 ns (``pix_clk``) and 0.033 ns (``rx_clk``), clock slew at most 57 ps,
lines 99.8% and branches 99.5% covered, mutants 93.3% caught over all
modules and 90% over the control. The whole run read the feed points of the
earlier outline (0.087% on VDD). ``signoff run --only ir`` with the feed
points of this outline (600 on VDD, 549 on VSS, commit 9c2c635) gave 0.081%
(0.97 mV) on VDD and 0.077% (0.93 mV) on VSS. The kit's
extra DRC rules and its density rules were not run, and the SRAMs are black
boxes in DRC and LVS.

Four mutants survive, each with its reason:

* 2: the pace's comparison stuck at 0 takes one cycle less from two unequal
  intervals, so emitted rows leave one to four cycles earlier. The lower
  latency bound allows that, and the output values do not change.
* 23, 94: an odd bank read on every event. It adds reads whose data is never
  selected, which the ports do not show.
* 95: a line-buffer bank enabled in every cycle, which reads data that is
  never selected, for the same reason.

5 Own checks
============

``make checks`` on the same layout passed all 11 of its steps, each check
with its bad case refused.

==================  ======  ==========================================================
check               result  figures
==================  ======  ==========================================================
scan shift          pass    16 chains, 11,303 flip-flops
reset, four-state   pass    RTL, synthesized and routed netlists
clock check         pass    insertion 2.601 ns, SRAM lead 0.937 to 1.044 ns, SRAM
                            input hold +0.463 ns slow and +0.182 ns fast, register
                            skew 0.267 ns
idle power          pass    7.9% of full load (7.46 of 94.46 mW, estimate)
equivalence         pass    routed and synthesized netlists proved equal to the RTL
latency margin      pass    latency run with three cycles added
==================  ======  ==========================================================
