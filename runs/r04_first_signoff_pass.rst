..
   ============================================================================
   r04_first_signoff_pass.rst : first whole sign-off with SIGNOFF PASS
   ============================================================================

##########################################
R04 First whole sign-off with SIGNOFF PASS
##########################################

The layout of run R03 after its ECO was taken through the whole sign-off
command in both modes at the slow, typical and fast corners, with the design
of commit 5450c3e. The first whole run on the same layout before the ECO had
failed four checks, and each was mended before this one.

1 First whole run and its fixes
===============================

The first whole run, on the layout before the ECO, ended with 26 checks
passed and four failed.

===========  ===========================================  ======================================
check        what failed                                  fix
===========  ===========================================  ======================================
electrical   five drivers over 300 fF                     the ECO of run R03
crossings    the synchronized pix reset into the rx       listed as a reset crossing; the shift
             reset synchronizer was not listed            entry that matched nothing was removed
gatesim      runs from random starts hit the watchdog     run control waits for an edge of the
             at 300 us                                    driver's ready, not a level
record       no row in the record file                    this run, with ``--record``
===========  ===========================================  ======================================

The gate-level runs failed because sign-off fills the testbench's own
variables with ones or random values, so the watchdog saw the driver's
ready flag set before the driver had cleared it and computed its limit from
an empty plan.

2 Result
========

The second whole run gave SIGNOFF PASS. Its summary lines are kept in
``runs/excerpts/r04_signoff_full.txt`` and its figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  gatesim      18 of 18 items passed, 409 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  lvs          10 of 10 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 2415 s
   SIGNOFF PASS ouse_hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below.

===================================  ==========================
figure                               value
===================================  ==========================
setup slack, slow corner             +0.302 ns (func), +4.793 ns (shift)
hold slack, fast corner              +0.072 ns
pix_clk latency, slow corner         2.123 ns
clock skew, port skew                0.426 ns, 0.305 ns
clock slew at typical                69.3 ps
placed instances                     79,371
static IR drop                       0.09% (1.11 mV)
power, workload at typical           100.6 mW (macros 16.3 mW)
lines and branches covered           100% and 99.7%
mutants caught                       96.7% (all), 95% (control)
router and DRC violations            0 and 0
===================================  ==========================

3 What it leaves out
====================

The kit's extra DRC rules were not run (``extra_rules = false``, the rule for
a release of this size), and density was not checked. The SRAMs are black
boxes in DRC and LVS. The IR drop is fed over every TopMetal1 pin shape of
the block, which is optimistic against feed points at the chip's TopMetal2
straps. The project's own checks run apart from the command: on this layout
the scan shift simulation passed, and the four-state reset check (``scan_out``
unknown after reset), the SRAM clock lead of the plan and the idle power
ratio (21.1% against 15%) failed. Those results are in run R05.
