.. ============================================================================
   r17t_overflow_trials.rst : trials against the global routing overflow
   ============================================================================

#####################################################
R17T Trials against the global routing overflow
#####################################################

Release 1.4 ends global routing 5 tracks over the adjusted capacity on the
base and 19 on the final revision. Every trial below ran on the base, in
clones of commit a43cb87, whose layout inputs are those of release 1.4. Each
changed one thing through an environment setting of a trial copy of the
flow, and the GRT-9010 line that ends the first global route, before the
repairs of that step, was read. Nothing of it was
committed to the flow, and no trial layout was routed in detail.

1 Where the overflow lies
=========================

Every overflowing edge of both revisions is a vertical edge at a corner
where the band meets a macro column: the east corners of the third column
and the corners of the 170 um gap at both band edges. The congestion report
of the base gives the worst as follows.

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:9 usage:13 congestion:4
       bbox = (2620.8000, 1252.8000) - (2628.0000, 1260.0000) on Layer -
   [INFO GRT-9011] Tightest area (2635.2, 1252.8) (2664.0, 1281.6) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

The gcell of that edge is covered 2.1 um by the macro and 2.0 um by the via
stacks of the TopMetal1 stripe at x = 2627.4 um. Its 13 nets join cells of
the band to cells that the placer packs along the macro's east side, from
the corner up to y = 1,670 um, on Metal2 (5) and Metal4 (7).

2 Trials
========

The trials are listed below with that overflow, in tracks over the
adjusted capacity, and the edges that carry it. Routing trials started from
release 1.4's tree stage, at eight threads, or at five for the two trials
without via stacks inside the blockages, which ran side by side. Placement
trials ran from the floorplan at five threads, and the last trial routed
the 30 um trial's tree stage.

=====================================================  =========  ========
trial                                                  tracks     edges
=====================================================  =========  ========
release 1.4 (Metal2 to Metal5 at 0.50, 0.30, 0.10)     6          4
Metal2 adjusted by 0.45                                6          4
Metal2 adjusted by 0.40                                5          4
Metal2 cut by 0.10 more in the macros' pin keep-outs   8          5
100 congestion rounds in place of 30                   6          4
routed without slack weights                           5          3
no power via stacks at the third column's east corner  6          5
no power via stacks inside any placement blockage      6          4
cell-free corners of 15 um at each macro's pin edge    10         8
cell-free corners of 30 um at each macro's pin edge    4          3
30 um corners, no via stacks inside any blockage       2          2
=====================================================  =========  ========

More Metal2 capacity did not lower the overflow. Without the via stacks at
the worst corner, the capacity of its edge rose from 9 to 14 tracks and the
usage from 13 to 17, so the router drew more nets to the corner rather than
fewer, while the tightest area stayed over 100%. Cell-free corners move the
tightest area from the corner into the band beside the 170 um gap, and
they change the placement of the whole band.

3 Result
========

The overflow comes from the vertical demand between the band and the cells
packed beside the macro columns at the band's corners, which no setting of
the router's capacity or effort removes. The best trial leaves 2 tracks,
so none clears the overflow, and none was laid out. The item stays open
with its reason in the pending list. Detailed routing of release 1.4 ends
with no violation, and the kit's DRC passes on all three layouts.
