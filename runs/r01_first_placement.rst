..
   ============================================================================
   r01_first_placement.rst : first full-size run on the plan's outline
   ============================================================================

#############################################
R01 First full-size run on the plan's outline
#############################################

The first synthesis of the complete RTL fixed ``NUM_DIRECTIONS``, and the same
netlist at 8 directions was taken through the flow on the plan's outline
(band of 670 um, die 3223.6 x 2014.7 um, core 3184.8 x 1976.9 um).

1 Cell count by size parameter
==============================

Synthesis at the slow corner gave the counts below. The placed count at 8
directions was about 71,000 instances once the tree, the repair buffers and
the tie cells were in, so 12 directions comes nearest the planned 100,000 and
was chosen. The standard-cell area stays near 1.3 mm2, well under the plan's
estimate of 1.8 mm2, because the window and search units came out smaller
than planned.

==============  ==================  =========
directions      synthesized cells   registers
==============  ==================  =========
4               45,160              7,606
8               58,496              8,834
12              64,762              9,502
==============  ==================  =========

2 Placement and routing
=======================

The figures of the run at 8 directions are listed below.

=====================================  ==============================
figure                                 value
=====================================  ==============================
utilization after placement            37.3% (1.141 of 3.060 mm2)
placed WNS, slow corner, ideal clocks  -0.38 ns (TNS -2.7 ns)
router DRC violations                  0
sign-off setup and hold, both modes    +0.039 ns and +0.039 ns
sign-off electrical                    1 net over 300 fF
=====================================  ==============================

3 Decision
==========

At 37% the outline was far too large for the logic, against the 60% that the
specification asks at freeze. The band was cut from 670 um to 530 um, which
keeps 1.6:1 and leaves about 2.2 mm2 outside the macro stacks (run R02).
