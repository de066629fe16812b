..
   ============================================================================
   r05_own_checks_and_idle_power.rst : own checks, clock tree and idle power
   ============================================================================

#################################################
R05 Own checks, clock tree and idle power
#################################################

The project's own checks ran on the signed-off layout of run R04 and then on
the layouts that followed their findings. Each check has a bad case that
was seen to fail (``make checks`` runs both).

1 First results
===============

On the layout of run R04 the checks gave the results below.

==============  ======  ===========================================================
check           result  figures
==============  ======  ===========================================================
scan shift      pass    16 chains, 881 and 600 to 601 flip-flops, 256 bits each
reset           fail    every ``scan_out`` unknown after reset in ``func``
clock tree      fail    insertion 2.511 ns (limit 3.0), SRAM lead -0.154 to +0.089 ns
idle power      fail    idle 20.70 mW against 97.92 mW of load, 21.1% (limit 15%)
equivalence     pass    routed netlist proved in 23 s, synthesized in 26 s
==============  ======  ===========================================================

The idle run found 2,751 of 9,901 registers still clocked with no valid
beats: all 906 of the crossing FIFO, the 832 capture registers of the SRAMs,
364 selected-row registers of the line buffer, 310 of the control and 110
of the configuration. Synthesis infers no clock gate for a register that it
keeps under its own name, so the load enables of the FIFO words and of the
selected rows had stayed multiplexers, and the capture registers had no
enable at all.

2 Fixes
=======

Each FIFO word and the FIFO output register got a clock gate of their own,
each SRAM wrapper clocks its capture register only in the cycle after a read,
and the selected rows of the line buffer follow their valid.

Six chains ended on registers without a reset. An AND gate with ``scan_en``
and a buffer at each ``scan_out`` made the reset check pass on the routed
netlist, but the placement and clock tree that followed put the SRAM clock
pins up to 0.52 ns behind the register mean, and the SRAM read into its
capture register then missed setup in sign-off:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.17415 ns (at least 0),
        u_linebuf.g_line[5].u_bank_odd.u_macro/A_DOUT[32] to
        u_linebuf.g_line[5].u_bank_odd.read_data[32]$_DFF_P_/D; 52 of 21180 endpoints miss

The gates were taken out again, and the chains end as before. The reset
check's miss on ``scan_out`` stands in the list of open items, with the
early SRAM clock branch that would give that read path its margin.

3 Results after the fixes
=========================

After the clock gates the idle power check gave, on the layout placed
before the scan output gates were tried (the same RTL):

.. code-block:: text

   Power at the typical corner over each window (mW)
     window        from ns      to ns  std cells    SRAMs    total
     workload      45941.3   350726.3     92.983   22.064  115.046
     idle         130307.5   150307.5      6.624    0.020    6.644
     idle over workload, standard cells: 7.1% (limit 15%)
   PASS idle power

On the final layout the same check gave 6.396 mW idle against 89.525 mW of
load, again 7.1%. The figure is an estimate: the activity comes from a zero-delay gate-level
run, so glitches are left out, the extraction is nominal, and the SRAMs are
counted apart by their typical view.

The clock tree of the final layout, at the slow corner with nominal
extraction, is listed below.

==========================================  =================
item                                        value
==========================================  =================
``pix_clk`` at 9,050 register clock pins    1.932 to 2.615 ns
``pix_clk`` at the 18 SRAM clock pins       1.932 to 2.462 ns
``pix_clk`` register mean                   2.145 ns
``rx_clk`` at 881 register clock pins       1.240 to 1.313 ns
``pix_clk`` insertion delay                 2.615 ns
``pix_clk`` register skew                   0.684 ns
SRAM lead on the register mean              -0.317 to +0.214 ns
==========================================  =================

At the fast corner the insertion delay was 1.336 ns and the SRAM lead -0.212
to +0.150 ns. The plan's early SRAM branch (0.9 to 1.1 ns ahead of the
register mean) is not built, so the clock check still fails on that line.
Sign-off timing closes without it: setup +0.30 ns at the slow corner, and
hold at the SRAM inputs met at every corner. The check's own hold figure at
the SRAM inputs, with nominal extraction, read +0.092 ns at the slow corner
and -0.012 ns at the fast one, where sign-off, with its maximum and minimum
extraction, passes them. On the final layout the reset check passed on the
RTL and the synthesized netlist and failed on the routed one (``scan_out[1]``
to ``scan_out[15]`` unknown), the scan shift passed on all 16 chains, and
equivalence proved the routed netlist equal to the RTL.

The congestion map of the placement, drawn from the routability report, is
below. The dark places are the mouths of the macro gaps on the band side.

.. code-block:: text

   +------------------------------------------------------------+
   |                                                            |
   |                                                          . |
   |               .     .   .  .     .   .          .          |
   |                .                                           |
   |                                                            |
   |                :                                           |
   |               :..             .                .     .   . |
   |               ..       . .            .      .     .       |
   |              .           .                                 |
   |                             .                  .          .|
   |                       .                             .      |
   |   .            :        .                                  |
   |        . .    -+..         .  .            :.              |
   |                .               .                           |
   |                .                                           |
   |                :                                         . |
   |               - :  .           @  . .                      |
   |                                                            |
   |                                                            |
   +------------------------------------------------------------+
   62 crowded places, 242 violations, darkest cell 52
