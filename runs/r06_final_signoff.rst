..
   ============================================================================
   r06_final_signoff.rst : whole sign-off of the clock-gated design
   ============================================================================

##############################################
R06 Whole sign-off of the clock-gated design
##############################################

The design of commit 09a8328, with the clock gates of run R05 and the scan
chains ending as before, was taken through the flow, the ECO and the whole
sign-off command in both modes at the slow, typical and fast corners. The
summary lines are kept in ``runs/excerpts/r06_signoff_full.txt`` and the
figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below.

===================================  ==========================
figure                               value
===================================  ==========================
setup slack, slow corner, func       +0.352 ns
setup slack, slow corner, shift      +5.442 ns
hold slack, worst corner             +0.021 ns
pix_clk latency, slow corner         2.049 ns
clock skew, port skew                0.621 ns, 0.511 ns
synthesized cells, placed instances  64,792, 77,571
standard-cell area                   1.287 mm2, 58.4% of 2.204 mm2
static IR drop                       0.08% (1.00 mV)
power, workload at typical           91.9 mW (macros 16.3 mW)
lines and branches covered           100.0% and 99.7%
mutants caught                       96.7% (all), 95.0% (control)
router and DRC violations            0 and 0
===================================  ==========================

The same limits on what the run leaves out hold as in run R04: the kit's
extra DRC rules and density were not run, the SRAMs are black boxes in DRC
and LVS, and the IR drop is fed over every TopMetal1 pin shape. The own
checks on this layout are in run R05.
