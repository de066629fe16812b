..
   ============================================================================
   integration.rst : Ouse-HRC notes for chip integration
   ============================================================================

##########################
Ouse-HRC integration notes
##########################

1 Block
=======

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream,
between the defect-correction stage and white balance, with one instance per
chip. It is one flat hard block on IHP SG13G2 that contains 18 single-port
SRAM macros. Its ingress is on the west edge, its egress on the east edge,
and its clocks, resets and scan on the north edge. The ports and the streams
are specified in *Ouse-HRC interface*, and the block's clocking, floorplan and
budgets in sections 8 to 11 of the specification.

Two revisions are delivered. The base revision is signed off first and kept
as the fallback, and the final revision reconstructs fully clipped quads as
well. Both have the same outline, pins, macro placement and latency bound.

2 Views
=======

The views of the base revision come from ``make eco``, and the sign-off
configuration reads the same files. They are listed below.

+------------------+------------------------------------------------------------+------------------------------------+
| view             | file                                                       | contents                           |
+==================+============================================================+====================================+
| GDS              | ``build/flow/ouse_hrc_final.gds``                          | the routed block, macros merged    |
+------------------+------------------------------------------------------------+------------------------------------+
| DEF              | ``build/flow/ouse_hrc_final.def``                          | the routed block                   |
+------------------+------------------------------------------------------------+------------------------------------+
| netlist          | ``build/flow/results/ihp-sg13g2/ouse_hrc/eco/6_final.v``   | the routed netlist, scan stitched  |
+------------------+------------------------------------------------------------+------------------------------------+
| SPEF             | ``build/flow/results/ihp-sg13g2/ouse_hrc/eco/6_final.spef``| parasitics of the routed block     |
+------------------+------------------------------------------------------------+------------------------------------+
| SDC, functional  | ``constraints/func.sdc``                                   | mode ``func``                      |
+------------------+------------------------------------------------------------+------------------------------------+
| SDC, shift       | ``constraints/shift.sdc``                                  | mode ``shift``                     |
+------------------+------------------------------------------------------------+------------------------------------+

The views that are handed to the chip, the LEF abstract and the timing
models among them, are written by ``make views`` and described in section 10.

3 Clocks
========

The two clocks are listed below. They are asynchronous to each other, and no
phase relation between them is needed.

+-------------+------------------------+----------------------+----------------------------------------+
| clock       | frequency              | source               | inside the block                       |
+=============+========================+======================+========================================+
| ``pix_clk`` | 127.5 MHz (7.843 ns),  | the chip's pixel     | insertion delay at most 3.0 ns at the  |
|             | 25 MHz in shift        | clock                | slow corner, SRAM clock pins included  |
+-------------+------------------------+----------------------+----------------------------------------+
| ``rx_clk``  | 100 MHz (10.0 ns), 25  | the sensor receiver  | ingress and FIFO write side only       |
|             | MHz in shift           |                      |                                        |
+-------------+------------------------+----------------------+----------------------------------------+

Each clock must reach its port as the clock that the block is timed for. If
the chip makes ``pix_clk`` by dividing a faster clock, the divided clock
itself, or one phase of it, is brought to the port, and the chip's
constraints define it there. ``rx_clk`` may run at any frequency up to that of
``pix_clk``.

The block's port budgets leave the chip 4.0 ns of the ``rx_clk`` period
before the ingress pins and 3.9 ns of the ``pix_clk`` period after the egress
pins, each counted from the mean arrival of the clock at the block's own
registers (section 11.2 of the specification). White balance sits across the
die, so the chip's egress route must fit in its 3.9 ns.

4 Resets
========

``pix_rst_n`` and ``rx_rst_n`` are active low. Each is asserted
asynchronously and synchronized inside the block, so the chip needs no
synchronizer of its own. Both clocks must run for a reset to be released,
because the ingress waits for both releases (section 4.5 of the
specification). The reset sequence at power-up is as follows.

#. Assert both resets, in either order. No clock is needed for this.
#. Start ``pix_clk`` and ``rx_clk``.
#. Release both resets, in either order.
#. Send no beat until the ingress takes them. It does so from the later of
   two edges: the third rising edge of ``rx_clk`` after ``rx_rst_n`` rises,
   and the third rising edge of ``rx_clk`` after the second rising edge of
   ``pix_clk`` after ``pix_rst_n`` rises.
#. Send a configuration packet if the defaults do not fit, then the first
   frame. ``pix_rst_n`` returns the configuration to its defaults.

Either reset may also be asserted alone while the other domain runs. Its
effect at the ports is given in section 5 of *Ouse-HRC interface*. With
``test_mode`` high the synchronizers are bypassed, and the reset ports act
directly on the registers.

5 Scan
======

The block has 16 scan chains. Chain 0 holds every ``rx_clk`` register and
chains 1 to 15 the ``pix_clk`` registers, so no chain mixes clocks. The
chains are listed below.

=======  ===========  ======================================  ============================================
chain    clock        ports                                   length, base (final revision)
=======  ===========  ======================================  ============================================
0        ``rx_clk``   ``scan_in[0]``, ``scan_out[0]``         881 flip-flops (881)
1 to 15  ``pix_clk``  ``scan_in[15:1]``, ``scan_out[15:1]``   694 to 695 flip-flops (730 to 731)
=======  ===========  ======================================  ============================================

The settings of the test inputs are listed below.

============  ===========  =============  ======================
mode          ``scan_en``  ``test_mode``  clocks
============  ===========  =============  ======================
functional    0            0              127.5 MHz and 100 MHz
scan shift    1            1              25 MHz at most, both
scan capture  0            1              25 MHz at most, both
============  ===========  =============  ======================

In shift the tester's input and output delays are 10 ns at both clocks.
Every clock gate passes the clock while ``scan_en`` is high. The SRAMs are on
no chain, and their BIST inputs are tied inside the block, so the block
gives the chip no test access to the memories.

6 Power and IR drop
===================

The block's supply pins are its TopMetal1 straps, which are listed below.
TopMetal2 is left to the chip.

+-------+------------------------------------+---------+----------------------------------------+
| net   | pins                               | width   | pitch                                  |
+=======+====================================+=========+========================================+
| VDD   | TopMetal1 straps, north to south   | 2.0 um  | 50.4 um, 25.2 um from the VSS straps   |
|       | over the full height               |         |                                        |
+-------+------------------------------------+---------+----------------------------------------+
| VSS   | TopMetal1 straps, north to south   | 2.0 um  | 50.4 um, 25.2 um from the VDD straps   |
|       | over the full height               |         |                                        |
+-------+------------------------------------+---------+----------------------------------------+

The chip connects its TopMetal2 straps, which run east to west over the
block, to the straps of the same net wherever they cross. The block's IR-drop
analysis assumes chip TopMetal2 straps of each net every 200 um, with VDD
and VSS alternating every 100 um, and feeds each net at those crossings. A
chip grid that is finer meets the assumption, and a coarser one must be
analysed again.

The specification limits the static drop within the block to 2.5% on each
of VDD and VSS, measured from those crossings. The chip's own drop, from its
supply to the crossings, adds to that of the block, so the chip must budget
its share on top of the block's 2.5%.

7 Pins and outline
==================

The pin sides are listed below. The places of the pins within each side are
given in section 9.5 of the specification.

+--------+--------------------------------------------------------------------------------------+
| side   | ports                                                                                |
+========+======================================================================================+
| west   | ``in_tdata``, ``in_tvalid``, ``in_tuser``, ``in_tlast``, on Metal3 at the middle of  |
|        | the edge                                                                             |
+--------+--------------------------------------------------------------------------------------+
| east   | ``out_tdata``, ``out_tvalid``, ``out_tuser``, ``out_tlast``, on Metal3 at the middle |
|        | of the edge                                                                          |
+--------+--------------------------------------------------------------------------------------+
| north  | ``pix_clk``, ``rx_clk``, ``pix_rst_n``, ``rx_rst_n``, ``scan_en``, ``test_mode``,    |
|        | ``scan_in``, ``scan_out``, on Metal4                                                 |
+--------+--------------------------------------------------------------------------------------+
| south  | none                                                                                 |
+--------+--------------------------------------------------------------------------------------+

The outline was fixed from the routed base revision of the nine-row window
at RTL freeze (run R10), and the final revision keeps it, with the same pins
and macro placement (run R10F).

===============  ==========================================
item             value
===============  ==========================================
outline          3.09658 by 1.93536 mm (5.993 mm2)
core             3.05808 by 1.89756 mm, 19.20 um in from the
                 west and east edges, 18.90 um from the
                 south and north edges
aspect           1.6 to 1, wide
limit            under 7 mm2
===============  ==========================================

8 Keep-outs
===========

The block uses every layer up to TopMetal1 inside its outline, and its LEF
obstructs them. The chip may route over the block on TopMetal2 only, and
places no cells inside it. The block's signals use Metal1 to Metal5, and its
grid uses Metal1, Metal5 and TopMetal1.

9 Idle power
============

The specification limits the standard-cell power of the block, with the
clocks running and no valid pixels (as in blanking or when the stream stops),
to 15% of its power at full load with the receiver at 100 MHz. The block
needs no clock stop or power-down input for this, because its clock gates
follow the valid beats. What is clocked in each state is listed below.

+-----------------------------------+-----------------------------------------------------------+
| state                             | what is clocked                                           |
+===================================+===========================================================+
| frames arriving                   | every pipeline section, the line buffers and the ratio    |
|                                   | row                                                       |
+-----------------------------------+-----------------------------------------------------------+
| end-of-frame emission             | the same, until the last four rows have left, which is    |
|                                   | four line intervals plus 1,024 cycles after the first     |
|                                   | beat of the frame's last row                              |
+-----------------------------------+-----------------------------------------------------------+
| no valid beats, pipeline drained  | the clock trunk, the FIFO read side and the control       |
|                                   | counters                                                  |
+-----------------------------------+-----------------------------------------------------------+

The block reaches the idle state once its last output has left. After the
end of a frame that takes the emission of the last four rows and at most 32
cycles of pipeline. A stream that stops within a row leaves the frame open,
and the block idles after its pipeline drains and continues the frame when
beats resume. The SRAMs are enabled only for their accesses. The measured
ratio is given by the idle power check of section 12.4 of the specification.

10 Hand-off views
=================

``make views`` writes the hand-off views of the routed and repaired layout
(the ECO stage's ``6_final`` results) into ``build/views/``. The file
``MANIFEST`` there lists each view with its size, checksum and source, and
the commit of the checkout that wrote it. The views are listed below.

+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| file                      | content                              | corner or mode | how made                                |
+===========================+======================================+================+=========================================+
| ``ouse_hrc.v``            | gate-level netlist, without fill and | all            | written from the layout                 |
|                           | antenna diodes                       |                |                                         |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc.power.v``      | gate-level netlist with VDD and VSS, | all            | written from the layout                 |
|                           | without fill                         |                |                                         |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc.gds``          | the routed block, macros merged      | all            | copy of the final GDS                   |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc.lef``          | abstract with outline, pins and      | all            | written from the layout                 |
|                           | obstructions                         |                |                                         |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc_CORNER.spef``  | parasitics of the routed block       | slow, typ,     | nominal extraction of the final DEF,    |
|                           |                                      | fast           | capacitance times 1.12, 1.0 and 0.88    |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc_CORNER.lib``   | timing model, one cell ``ouse_hrc``  | slow, typ,     | one router session for each corner      |
|                           |                                      | fast           |                                         |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc_MODE.sdc``     | constraints as read on the layout,   | func, shift    | written from the loaded design at the   |
|                           | port budgets resolved                |                | slow corner                             |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``constraints/MODE.sdc``  | the project's constraints            | func, shift    | copies of ``constraints/``              |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+
| ``ouse_hrc_model.sdc``    | functional constraints without       | func           | filtered from ``constraints/func.sdc``  |
|                           | ``set_driving_cell``                 |                | at build time                           |
+---------------------------+--------------------------------------+----------------+-----------------------------------------+

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM view at -40 C, so the fast corner
combines the cells at -40 C with the SRAMs at -55 C. The kit has one set of
extraction rules, and the slow and fast parasitics scale only the
capacitance of the nominal extraction, by the factors that sign-off states
for its own slow and fast extractions. The nominal extraction reads the
final DEF in a session of its own, with the cut resistances of the
technology LEF (20 ohms on Via1 to Via4), as sign-off extracts. The flow's
own final SPEF is not handed off, because the platform's wire settings give
each cut a tenth of that resistance.

Each timing model is written in a session that holds only its own corner's
libraries and parasitics. A session with a second corner loaded can give the
fast model the slow corner's figures, which hide hold misses at the chip. The
models are written from ``ouse_hrc_model.sdc``, because a model writer can
count the clock port's driving cell into every arc. Their arcs hold the
block's own 5% derates, so a derate that the chip sets on every cell counts
twice on them. The source constraints read the sign-off port-budget helper
(``/opt/signoff/sdc.tcl``), whereas the written ones hold its result as a
reference pin for each port delay.

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole
outline (section 8). Its signal pins are the Metal3 and Metal4 shapes at the
edges, each with the antenna areas of its net inside the block (gate area on
inputs, diffusion area on outputs), and its supply pins are the TopMetal1
straps of section 6. It holds no timing and no wiring inside the block.

``make views`` fails when a view is missing or empty, when a netlist or the
abstract is cut short, when a signal pin of the abstract lacks antenna areas
or lies off the outline, or when a supply pin has a shape on any layer but
TopMetal1. Each model is then read alone in a fresh session under a wrapper
netlist, and every corner's clock-to-output (late and early, at seven outputs)
and minimum period must lie below those of every slower corner.
``make views-bad`` shows the check refusing a fast model that is cut short
and one that carries the slow corner's figures.

The figures below come from the models of the ``make views`` run at commit
4cfd4a2 on the base layout of run R10. They were read with propagated
clocks, zero input slew and no load outside the block. The final revision's
views were not yet written.

=========================================  =========  =========  =========
figure                                     slow       typical    fast
=========================================  =========  =========  =========
clock-to-output, ``out_tvalid``, late      2.734 ns   1.737 ns   1.166 ns
clock-to-output, ``out_tdata[0]``, late    2.545 ns   1.633 ns   1.107 ns
clock-to-output, ``scan_out[0]``, late     3.300 ns   1.995 ns   1.251 ns
setup, ``in_tvalid`` to ``rx_clk``         -0.092 ns  -0.103 ns  -0.106 ns
hold, ``in_tvalid`` to ``rx_clk``          0.634 ns   0.427 ns   0.314 ns
minimum period, ``pix_clk``                7.205 ns   4.333 ns   2.850 ns
minimum period, ``rx_clk``                 2.892 ns   1.862 ns   1.315 ns
=========================================  =========  =========  =========
