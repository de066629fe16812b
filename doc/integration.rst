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
SRAM macros. The ports and streams are specified in *Ouse-HRC interface*,
and the clocking, floorplan and timing budget in sections 8 to 11 of the
specification.

Two revisions are delivered, with the same outline, pins, macro placement
and power grid. The base revision is signed off and kept as the fallback.
The final revision also reconstructs fully clipped quads (section 13 of the
specification) and is laid out on the base's frozen floorplan, and its
metal change adds the field ``full_off`` in metal and via layers only
(section 10). Release 1.4 is a new spin of all layers of both revisions
that mends the pace of the emitted rows and the tail of a row whose next
row has begun (sections 4.1 and 4.2 of the specification), with the
outline, pins, pin order and macro placement of release 1.2 and the power
measures of release 1.3. The three layouts were signed off in one run of
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
5abf808, and each figure in these notes names the sign-off run of its
revision, as listed below.

========  =========================================  ====================  ============  ============
revision  RTL                                        layout                runs          verdict
========  =========================================  ====================  ============  ============
base      ``rtl/``                                   ``build/flow``        R16           SIGNOFF PASS
final     ``rtl/`` with the first patch in ``eco/``  ``build/final/flow``  R16F          SIGNOFF PASS
metal     ``rtl/`` with both patches in ``eco/``     ``build/final/flow``  R16M          SIGNOFF PASS
========  =========================================  ====================  ============  ============

2 Outline, pins and layers
==========================

The final revision is laid out on the floorplan of the base of run R16, and
the frozen check of run R16F found no change to the outline, the pins,
their order or the macro placement, which are those of release 1.2. Coordinates in these notes are in um
from the lower-left corner of the outline. The outline is listed below.

===============================  ======================
item                             value
===============================  ======================
outline                          3,096.58 by 1,935.36 um
area                             5.993 mm2
core                             3,058.08 by 1,897.56 um
core inset, west edge            19.20 um
core inset, east edge            19.30 um
core inset, south and north      18.90 um
===============================  ======================

The pin script places the pins as listed below, in the order given, and both
revisions have the same pins. Positions are pin centres. Each pin is 0.20 um
wide and reaches 0.72 um in from its edge. The script steps the pins by
5.04, 10 and 12 um, and the north pins are moved to the nearest Metal4
track, which turns the step of 10 um into 10.08 um. Pins of one edge are at
least 5 um apart and at least 5 um from the die's corners, which the
floorplan check verifies.

+-------+--------+--------------------------------------------------+----------------------------------+
| side  | layer  | pins, in order                                   | position                         |
+=======+========+==================================================+==================================+
| west  | Metal3 | ``in_tdata[0]`` to ``in_tdata[47]``,             | y = 839.16 to 1,096.20, 5.04     |
|       |        | ``in_tlast``, ``in_tuser[0]``, ``in_tuser[1]``,  | apart, centred on the band       |
|       |        | ``in_tvalid`` (52 pins), south to north          |                                  |
+-------+--------+--------------------------------------------------+----------------------------------+
| east  | Metal3 | ``out_tdata[0]`` to ``out_tdata[47]``,           | y = 831.60 to 1,103.76, 5.04     |
|       |        | ``out_tlast``, ``out_tuser[0]`` to               | apart, centred on the core       |
|       |        | ``out_tuser[4]``, ``out_tvalid`` (55 pins),      |                                  |
|       |        | south to north                                   |                                  |
+-------+--------+--------------------------------------------------+----------------------------------+
| north | Metal4 | ``rx_clk``, ``rx_rst_n``, ``scan_in[0]``,        | x = 873.60 to 903.84, 10.08      |
|       |        | ``scan_out[0]``, west to east                    | apart, over the western gap of   |
|       |        |                                                  | row N1                           |
+-------+--------+--------------------------------------------------+----------------------------------+
| north | Metal4 | ``pix_clk``, ``pix_rst_n``                       | x = 1,793.28 and 1,803.36, over  |
|       |        |                                                  | the eastern gap of row N1        |
+-------+--------+--------------------------------------------------+----------------------------------+
| north | Metal4 | ``scan_en``, ``test_mode``, then ``scan_in[k]``  | x = 2,673.60 to 3,045.60, 12.00  |
|       |        | and ``scan_out[k]`` for k = 1 to 15 (32 pins),   | apart, centred over the east     |
|       |        | west to east                                     | region                           |
+-------+--------+--------------------------------------------------+----------------------------------+
| south | none   |                                                  |                                  |
+-------+--------+--------------------------------------------------+----------------------------------+

The block's signals are routed on Metal2 to Metal5, and its grid uses
Metal1, Metal5 and TopMetal1. The abstract obstructs all layers from Metal1
to TopMetal1 over the whole outline, so the chip places no cells inside the
block and routes over it on TopMetal2 only.

3 Clocks and port timing
========================

The clocks, their periods in each mode and the block's margins are given in
sections 8.1 and 11.1 of the specification. The two clocks are asynchronous,
and the chip needs no phase relation between them. Each clock must reach its
pin as the clock that the block is timed for, so a divided clock, or one
phase of it, is brought to the pin and defined there in the chip's
constraints. The stream keeps up with a receiver at any ``rx_clk`` rate up
to that of ``pix_clk``, but ``rx_clk`` was timed at 100 MHz only. The
latency bound of ``4T + 32`` cycles holds for rows sent at one beat per
``rx_clk`` cycle with ``rx_clk`` at 100 MHz or faster. At 100 MHz the block
takes at most 29.825 cycles beyond the four lines after ``rx_rst_n``, 29.275
on the emitted rows after a start of frame at beat 0 and 28.825 on rows that
arrive as input. A slower receiver, or beats spaced within a row,
raises it to ``4T + 26 + P + 2S`` cycles, where ``P`` is the ``rx_clk``
period and ``S`` the longest interval between consecutive beats of the rows
concerned, both in ``pix_clk`` cycles, counting the time from the last beat
to ``rx_rst_n`` in a row that the reset cuts. Where the input stops inside
rows, ``4T`` runs to the beat of the pixel's column four rows below, so
every stop of that row ahead of it counts in full. The last of the 26 cycles is taken
only by the emitted rows after a start of frame at beat 0 and, after
``rx_rst_n``, by every output beat that the emission forms once the reset
has reached ``pix_clk``, since the block learns that such a frame has
ended only when the start of frame or the reset has crossed; every other
pixel leaves within ``4T + 25 + P + 2S`` (section 7 of the specification).

Each port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The chip meets the budgets when its
registers that exchange data with the block see the clock at that mean
arrival. The clock figures of both revisions are listed below. The mean
arrivals and the port register skew come from sign-off's clock check, and
the insertion delay and the SRAM clock lead from the project's clock check
(``make clock-check``, late arrivals with the 5% derate), which the release
run ran on both revisions.

==================================================  =======  ===========  =============
figure                                              corner   base, R16    final, R16F
==================================================  =======  ===========  =============
``pix_clk`` mean arrival at the registers           slow     2.284 ns     2.294 ns
``pix_clk`` mean arrival at the registers           typical  1.470 ns     1.469 ns
``pix_clk`` mean arrival at the registers           fast     1.007 ns     0.998 ns
``rx_clk`` mean arrival at the registers            slow     1.088 ns     1.156 ns
``rx_clk`` mean arrival at the registers            typical  0.724 ns     0.765 ns
``rx_clk`` mean arrival at the registers            fast     0.517 ns     0.542 ns
``pix_clk`` insertion delay (limit 3.0 ns)          slow     2.556 ns     2.557 ns
``pix_clk`` insertion delay                         fast     1.134 ns     1.167 ns
SRAM clock lead on the register mean, least         slow     0.932 ns     0.923 ns
SRAM clock lead on the register mean, most          slow     1.050 ns     1.042 ns
port register skew, ``pix_clk`` (limit 0.5 ns)      slow     0.118 ns     0.060 ns
port register skew, ``rx_clk`` (limit 0.5 ns)       slow     0.014 ns     0.009 ns
==================================================  =======  ===========  =============

The insertion delay is the latest arrival at a register or SRAM clock pin.

The port delays that the sign-off constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) assume are listed below by mode and clock. In
both modes each input is driven by ``sg13g2_buf_2`` and each output is
loaded with 15 fF.

+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| mode  | clock       | ports                                      | direction | max       | min       |
+=======+=============+============================================+===========+===========+===========+
| func  | ``rx_clk``  | ``in_tdata``, ``in_tvalid``, ``in_tuser``, | input     | 4.0 ns    | 0.0 ns    |
|       |             | ``in_tlast``                               |           |           |           |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| func  | ``pix_clk`` | ``out_tdata``, ``out_tvalid``,             | output    | 3.9 ns    | 0.0 ns    |
|       |             | ``out_tuser``, ``out_tlast``               |           |           |           |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| func  | none        | ``pix_rst_n``, ``rx_rst_n``, to their      | input     | 7.843 ns  | no hold   |
|       |             | synchronizers inside the block             |           |           | check     |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| func  | none        | ``scan_out``, which nothing reads in       | output    | 7.843 ns  | no hold   |
|       |             | this mode                                  |           |           | check     |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| func  | none        | ``scan_en``, ``test_mode``,                | input     | held at 0 | held at 0 |
|       |             | ``scan_in``                                |           |           |           |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| shift | ``rx_clk``  | ``in_*``, ``rx_rst_n``, ``scan_in[0]``,    | input     | 10.0 ns   | 0.0 ns    |
|       |             | ``scan_en``, ``test_mode``                 |           |           |           |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| shift | ``rx_clk``  | ``scan_out[0]``                            | output    | 10.0 ns   | 0.0 ns    |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| shift | ``pix_clk`` | ``pix_rst_n``, ``scan_in[15:1]``,          | input     | 10.0 ns   | 0.0 ns    |
|       |             | ``scan_en``, ``test_mode``                 |           |           |           |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+
| shift | ``pix_clk`` | ``out_*``, ``scan_out[15:1]``              | output    | 10.0 ns   | 0.0 ns    |
+-------+-------------+--------------------------------------------+-----------+-----------+-----------+

In ``func`` the chip must therefore deliver each ingress beat within 4.0 ns
of the block's mean ``rx_clk`` arrival, the chip's clock to output and wire
included, and hold it until that arrival. At the egress the chip has 3.9 ns
from the block's mean ``pix_clk`` arrival for its wire to white balance and
the setup of its capture register, which must need no hold time beyond that
arrival. The block's clock uncertainty and OCV are taken inside the block,
so the chip's skew against the mean arrival and its uncertainty must fit
in the 4.0 and 3.9 ns. The resets need no timing relation to either clock.
The 2.0 ns budget of the scan ports in section 11.2 of the specification
serves only the repair of the chains in layout, and the chip need not meet
it.

4 Resets
========

``pix_rst_n`` and ``rx_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its
domain, so the chip needs no reset synchronizer for the block. The behaviour at the
boundary is listed below and given in full in section 5 of
*Ouse-HRC interface*.

+---------------+------------------------------+------------------------------+-----------------------------+
| reset         | synchronization              | outputs while asserted       | after the release           |
+===============+==============================+==============================+=============================+
| ``pix_rst_n`` | Assertion needs no clock and | ``out_tvalid`` falls at once | ``out_tvalid`` stays low    |
|               | also holds the ``rx_clk``    | and ``out_tdata``,           | until output row 0 of the   |
|               | side in reset. The           | ``out_tuser`` and            | next frame, which leaves    |
|               | ``pix_clk`` logic is         | ``out_tlast`` are 0. A frame | while that frame's row 4    |
|               | released at the second       | or emission in progress is   | arrives. The configuration  |
|               | rising ``pix_clk`` edge, and | abandoned.                   | holds its defaults.         |
|               | the ingress takes beats from |                              |                             |
|               | the third rising ``rx_clk``  |                              |                             |
|               | edge after that.             |                              |                             |
+---------------+------------------------------+------------------------------+-----------------------------+
| ``rx_rst_n``  | Assertion needs no clock and | The output continues. A      | Pixel beats are dropped     |
|               | acts on the ``rx_clk`` side  | frame in progress ends on    | until the next start of     |
|               | only. The ``pix_clk`` side   | its last complete row, and   | frame. The configuration is |
|               | sees it through a            | its remaining rows are       | kept.                       |
|               | synchronizer. The ingress    | emitted.                     |                             |
|               | takes beats from the third   |                              |                             |
|               | rising ``rx_clk`` edge after |                              |                             |
|               | the release.                 |                              |                             |
+---------------+------------------------------+------------------------------+-----------------------------+
| both          | as ``pix_rst_n`` alone       | as ``pix_rst_n`` alone       | as ``pix_rst_n`` alone      |
+---------------+------------------------------+------------------------------+-----------------------------+

Either reset empties the crossing FIFO, and no beat is accepted while
either domain is in reset. From the first ``pix_clk`` edge after the
release no output is unknown. The four-state reset check showed this on the
RTL and on the synthesized and routed netlists of both runs, R16 and R16F.
Each ``scan_out`` follows the last flip-flop of its chain, which has a reset.

The reset sequence at power-up is as follows.

#. Assert both resets, in either order. No clock is needed for this.
#. Start ``pix_clk`` and ``rx_clk``.
#. Release both resets, in either order.
#. Send no beat until the ingress takes them, from the later of the two
   edges in the table above.
#. Send a configuration packet if the defaults do not fit, then the first
   frame.

5 Test modes and scan
=====================

The modes and the settings of the test inputs are listed below. Capture
cycles need no separate sign-off mode (section 8.2 of the
specification).

=========  ===========  =============  ===========  ==========  ==========================
mode       ``scan_en``  ``test_mode``  ``pix_clk``  ``rx_clk``  resets
=========  ===========  =============  ===========  ==========  ==========================
``func``   0            0              7.843 ns     10.0 ns     through the synchronizers
``shift``  1            1              40 ns        40 ns       held high
capture    0            1              40 ns        40 ns       straight to the registers
=========  ===========  =============  ===========  ==========  ==========================

With ``test_mode`` high each reset synchronizer passes its reset pin
straight through, so both resets must be held high during shift, or the
chains would be cleared. Every clock gate passes the clock while
``scan_en`` is high. The 61 gates of the power measures (section 14.3 of the
specification) take ``test_mode`` as their test enable and stay open in
capture too, so the registers behind them capture in every capture cycle,
while those behind the section gates capture only when the section's enable
is high. A pattern generator must be given both kinds of gate. The SRAMs are on no chain and their BIST inputs are tied
inside the block, so the chip gets no test access to the memories.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain
inverts or mixes clocks. The chain lengths in flip-flops are listed below.
They are those of the scan shift simulation on the routed netlists of runs
R16 and R16F, which passed on both. The 120 spare flip-flops of section 9
are on no chain.

=========  ===========  ==========  ===========
chains     clock        base, R16   final, R16F
=========  ===========  ==========  ===========
0          ``rx_clk``   881         881
1 to 8     ``pix_clk``  699         735
9 to 12    ``pix_clk``  699         734
13 to 15   ``pix_clk``  698         734
all 16     both         11,363      11,899
=========  ===========  ==========  ===========

6 Power and IR drop
===================

The block's supply pins are its TopMetal1 straps, which are listed below.
They run north to south over the core height (y = 18.68 to 1,916.68 um on
VDD, 18.27 to 1,917.09 um on VSS), and TopMetal2 is left to the chip.

=====  =========  ======  ======  ===============  ==============  =======
net    layer      straps  width   first strap, x   last strap, x   pitch
=====  =========  ======  ======  ===============  ==============  =======
VDD    TopMetal1  60      2.0 um  57.00 um         3,030.60 um     50.4 um
VSS    TopMetal1  61      2.0 um  31.80 um         3,055.80 um     50.4 um
=====  =========  ======  ======  ===============  ==============  =======

The block's IR-drop analysis assumes that the chip's TopMetal2 straps run
east to west over the block, one of each net every 200 um, with VDD at
y = 50, 250 and so on to 1,850 um and VSS at y = 150, 350 and so on to
1,750 um. Each is joined to every TopMetal1 strap of its net where they
cross, and each crossing is an ideal supply in the analysis. A chip grid of
200 um or finer per net meets this assumption. A coarser one must be
analysed again with new feed points, whose pitch is set in
``scripts/feed_points.py``.

The drops of the chip and the block add, so the static limit of 2.5% per
rail (section 10.2 of the specification) is shared between them. The block
is allotted 0.2% of the supply per rail (2.4 mV at the typical 1.20 V), which
leaves 2.3% to the chip's grid from its supply to the crossings. Note that
the block's sign-off checks its drop against the whole 2.5%, so each run
must be compared with the 0.2% here. The figures of both revisions are
listed below.

=====================================  ==========  ===========
figure                                 base, R16   final, R16F
=====================================  ==========  ===========
feed points on VDD                     600         600
feed points on VSS                     549         549
static drop on VDD                     0.119%      0.120%
static drop on VDD, voltage            1.43 mV     1.44 mV
static drop on VSS                     0.176%      0.196%
static drop on VSS, voltage            2.11 mV     2.35 mV
power of the workload run, typical     97.2 mW     102.3 mW
=====================================  ==========  ===========

Both sign-off runs read the feed points above, from
``signoff/ouse_hrc.feeds.toml``. Both rails of both runs are within the
block's share of 0.2%. The worst points of both rails lie near the north
edge, just south of the ``pix_clk`` pins (x = 1,784 to 1,814 um, y = 1,901
to 1,906 um), at the ``pix_clk`` and SRAM clock roots. The nearest assumed
VSS strap runs about 150 um south of them, at y = 1,750 um. The power
includes the SRAMs, and is the sign-off command's figure on the workload
run, which counts no glitches. Release 1.2 took 117.8 mW (base) and 125.0
mW (final revision) on the same run; section 14 of the specification gives
the measures.

7 Idle power
============

The block needs no clock-stop or power-down input, because its clock gates
follow the valid beats (section 8.3 of the specification). With the clocks
running and no valid pixels its standard-cell power must stay at or below
15% of that at full load, and from release 1.3 on no higher than release
1.2's. The figures are listed below, and they are estimates (section 11).

==============================================  ==========  =============
figure                                          base, R16   final, R16F
==============================================  ==========  =============
standard-cell power, idle run                   8.000 mW    8.762 mW
standard-cell power, workload run               73.727 mW   78.813 mW
idle over workload                              10.9%       11.1%
idle run of release 1.2, which is the bound     9.616 mW    10.022 mW
==============================================  ==========  =============

The spare flip-flops and clock gates of section 9 stay clocked while the
design's own clock gates are closed, and they and their tree branches add
1.7 mW (base) and 2.2 mW (final revision) to the idle power of release
1.0 (runs R11 and R11F).

8 Views
=======

Each revision has a set of views, written from its routed layout into a
separate folder, as listed below. The file ``MANIFEST`` in each folder
lists each view with its size, checksum and source, and the commit that
wrote it. The three sets were written by ``make views`` at commit cd44e1a,
whose inputs are those of commit 5abf808, outside the release run, from
layouts whose DEF files equal those of runs R16, R16F and R16M byte for
byte.

========  =======================  ======================  ====================================================  ======
revision  views                    target                  layout                                                run
========  =======================  ======================  ====================================================  ======
base      ``build/views``          ``make base-views``     ``build/flow/results/ihp-sg13g2/ouse_hrc/eco``        R16
final     ``build/final/views``    ``make final-views``    ``build/final/flow/results/ihp-sg13g2/ouse_hrc/eco``  R16F
========  =======================  ======================  ====================================================  ======

The files of each revision are listed below.

+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| view                              | corner   | base revision                         | final revision                              |
|                                   | or mode  |                                       |                                             |
+===================================+==========+=======================================+=============================================+
| netlist, without fill and antenna | all      | ``build/views/ouse_hrc.v``            | ``build/final/views/ouse_hrc.v``            |
| diodes                            |          |                                       |                                             |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| netlist with VDD and VSS, without | all      | ``build/views/ouse_hrc.power.v``      | ``build/final/views/ouse_hrc.power.v``      |
| fill                              |          |                                       |                                             |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| GDS, macros merged                | all      | ``build/views/ouse_hrc.gds``          | ``build/final/views/ouse_hrc.gds``          |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| LEF abstract                      | all      | ``build/views/ouse_hrc.lef``          | ``build/final/views/ouse_hrc.lef``          |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| parasitics                        | slow     | ``build/views/ouse_hrc_slow.spef``    | ``build/final/views/ouse_hrc_slow.spef``    |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| parasitics                        | typical  | ``build/views/ouse_hrc_typ.spef``     | ``build/final/views/ouse_hrc_typ.spef``     |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| parasitics                        | fast     | ``build/views/ouse_hrc_fast.spef``    | ``build/final/views/ouse_hrc_fast.spef``    |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| timing model                      | slow     | ``build/views/ouse_hrc_slow.lib``     | ``build/final/views/ouse_hrc_slow.lib``     |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| timing model                      | typical  | ``build/views/ouse_hrc_typ.lib``      | ``build/final/views/ouse_hrc_typ.lib``      |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| timing model                      | fast     | ``build/views/ouse_hrc_fast.lib``     | ``build/final/views/ouse_hrc_fast.lib``     |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| constraints as read on the        | func     | ``build/views/ouse_hrc_func.sdc``     | ``build/final/views/ouse_hrc_func.sdc``     |
| layout, port budgets resolved     |          |                                       |                                             |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| constraints as read on the        | shift    | ``build/views/ouse_hrc_shift.sdc``    | ``build/final/views/ouse_hrc_shift.sdc``    |
| layout, port budgets resolved     |          |                                       |                                             |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| the project's constraints         | func     | ``build/views/constraints/func.sdc``  | ``build/final/views/constraints/func.sdc``  |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| the project's constraints         | shift    | ``build/views/constraints/shift.sdc`` | ``build/final/views/constraints/shift.sdc`` |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| constraints of the timing models, | func     | ``build/views/ouse_hrc_model.sdc``    | ``build/final/views/ouse_hrc_model.sdc``    |
| without ``set_driving_cell``      |          |                                       |                                             |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+
| list of the views                 | all      | ``build/views/MANIFEST``              | ``build/final/views/MANIFEST``              |
+-----------------------------------+----------+---------------------------------------+---------------------------------------------+

The sign-off runs read the same layouts as ``ouse_hrc_final.def`` and
``ouse_hrc_final.gds`` in ``build/flow`` (R16) and ``build/final/flow``
(R16F). The typical parasitics are a nominal extraction of the final DEF
with the cut resistances of the technology LEF, as sign-off extracts. The
flow's final SPEF is not handed off, because the platform's wire
settings give each cut a tenth of that resistance.

Each timing model holds one cell, ``ouse_hrc``, and is written in a session
that holds only that corner's libraries and parasitics, because a session
with a second corner loaded can give the fast model the slow corner's
figures and hide hold misses at the chip. The models are written from
``ouse_hrc_model.sdc``, because a model writer can count the clock pin's
driving cell into every arc. Their arcs hold the block's 5% derates, so
a derate that the chip sets on all cells counts twice on them. The abstract
carries the antenna areas of each signal pin's net inside the block (gate
area on inputs, diffusion area on outputs) and no timing.

The views target fails when a view is missing or empty, when a netlist or
the abstract is cut short, when a signal pin lacks antenna areas or lies off
the outline, or when a supply pin has a shape on any layer but TopMetal1.
Each model is then read alone under a wrapper netlist, and its
clock-to-output and minimum period must lie below those of every slower
corner. ``make views-bad`` shows the check refusing a fast model that is
cut short and one that carries the slow corner's figures.

The figures of the timing models are listed below. They were read with
propagated clocks, zero input slew and no load outside the block.

=======================================  =========  =========  =========  =========  =========  =========
figure                                   R16 slow   R16 typ.   R16 fast   R16F slow  R16F typ.  R16F fast
=======================================  =========  =========  =========  =========  =========  =========
clock-to-output, ``out_tvalid``, late    2.806 ns   1.769 ns   1.182 ns   2.715 ns   1.723 ns   1.163 ns
clock-to-output, ``out_tdata[0]``, late  2.565 ns   1.637 ns   1.112 ns   2.810 ns   1.773 ns   1.183 ns
clock-to-output, ``scan_out[0]``, late   2.766 ns   1.698 ns   1.092 ns   2.550 ns   1.598 ns   1.057 ns
setup, ``in_tvalid`` to ``rx_clk``       0.209 ns   0.049 ns   -0.033 ns  0.216 ns   0.053 ns   -0.034 ns
hold, ``in_tvalid`` to ``rx_clk``        0.483 ns   0.348 ns   0.271 ns   0.542 ns   0.384 ns   0.294 ns
minimum period, ``pix_clk``              7.123 ns   4.309 ns   2.847 ns   7.105 ns   4.331 ns   2.900 ns
minimum period, ``rx_clk``               2.334 ns   1.565 ns   1.127 ns   2.573 ns   1.715 ns   1.229 ns
=======================================  =========  =========  =========  =========  =========  =========

The metal change's models equal the final revision's within 0.002 ns.

9 Spare cells
=============

Both revisions hold the same 64 clusters of spare cells at the same places,
for a logic change made in the metal layers alone. They are named
``spare_<region>_<nn>_<cell>``, fixed in place and marked do not touch,
except the clocked ones, and section 9.7 of the specification gives the mix
and the places. Every place of the standard-cell area lies within 250 um of
a cluster centre, measured along x plus along y.

A change connects spares as follows:

* The gates' inputs are on tie nets of their own cluster
  (``spare_<region>_<nn>_low_<k>``, ``spare_<region>_<nn>_high_0``), which
  are cut where a spare pin is taken into the change. Outputs are open.
* The two flip-flops and the clock gate of a full cluster are already on the
  ``pix_clk`` tree, balanced with the registers around them, so only their
  data, reset and enable pins are reconnected. Their resets are tied high.
* The spare flip-flops have no scan input and are on no chain. A register
  added by a change is therefore not scanned, and the chain lengths of
  section 5 stay as they are.
* The clusters of the outer gap segments, along rows N1 and S1, hold gates
  only.

After a change, the block's own checks run again on the changed layout.
The floorplan and scan checks read the list of used spares that the
change's layout stage writes, hold each used spare to the change and every
other spare to its ties (section 10).

10 Metal change
===============

Release 1.2 added the configuration field ``full_off`` (beat 1, bit 12; see
section 2.2 of *Ouse-HRC interface* and section 13.10 of the specification)
to the final revision as a change in metal and via layers only. With the
field at 1, fully clipped quads leave as the base revision passes them, and
the final revision's output then equals the base revision's at every pixel
and flag. The field defaults to 0, ``pix_rst_n`` clears it and ``rx_rst_n``
keeps it. The base revision ignores bit 12.

The change starts from the final revision's routed and filled layout and
reconnects spare cells of section 9, by ``make metal-layout``. Releases
1.3 and 1.4 are new spins of all layers, so the change was derived again on
each final revision by the same stage (``flow/metal_change.tcl``). The
stage takes spares by query and finds the load enables of the copies of
``desat`` in the netlist it changes, so its table
(``flow/metal_connections.tcl``) names registers and roles only. Where a net
that the change must load or cut runs on Metal5, the stage forms the
signal again on spares instead (see below). Its layout is
``build/final/flow/ouse_hrc_metal.def`` and ``.gds``. Outline, pins, cells
and their places, fill, clock tree, scan chains and supplies are those of
the final revision, so sections 2 to 9 hold for it too, with the figures of
the final revision unless this section gives its own.

The layers of the change are listed below, as ``scripts/metal_masks.py``
counts them from the final revision's and the change's routed DEFs of run
R16M. The sign-off command's frozen check compares each unchanged layer,
and the placement and masters of every cell, with the final revision's
routed DEF of the same build.

+-------------------------------------------+-----------+-----------------------------------------------+
| layers                                    | masks     | state                                         |
+===========================================+===========+===============================================+
| base layers, every cell with fill and     | unchanged | the same cells in the same places (frozen     |
| tie cells                                 |           | check ``base_layers``)                        |
+-------------------------------------------+-----------+-----------------------------------------------+
| Metal1, Via1, Metal2, Via2, Metal3        | 5 changed | wires of 82 to 85 of the 85 nets routed again |
+-------------------------------------------+-----------+-----------------------------------------------+
| Via3, Metal4                              | 2 changed | wires of 35 nets, 9 of which had Metal4       |
|                                           |           | wires before                                  |
+-------------------------------------------+-----------+-----------------------------------------------+
| Via4, Metal5, TopVia1, TopMetal1,         | unchanged | frozen check ``layers``                       |
| TopVia2, TopMetal2                        |           |                                               |
+-------------------------------------------+-----------+-----------------------------------------------+

Each mask that changes is needed. Every spare cell's pins are on Metal1,
so each new connection starts there and through Via1, and Metal2 and
Metal3 carry the routes between the clusters. Metal4 and Via3 cannot stay
frozen, because 9 of the nets that the change joins already have wires on
Metal4 and a net is routed again whole, and the 2.6 mm wire to the
reconstruction stage crosses the macro rows. The change refuses any net
with wires on Metal5 or above, so Metal5 and Via4 keep their masks. In
release 1.4 the value of pixel 2's fully clipped flag runs on Metal5, and
two of its loads that the gated select must take over are formed again on
spares, each driving its old gate's output net while the old gate stays on
its inputs with its output open:

- an ``o21ai`` on a spare ``o21ai_1``, with an input whose net is full taken
  from further up its buffer chain,
- a ``nand3``, which no spare matches, as a ``nand2_2`` of the gated
  select and of the other two inputs' AND, formed by a ``nand2_2`` and an
  ``inv_2``.

The reconstruction copy's enable takes one register's complement through
an ``inv_2`` on its value, because the complement cannot take the load.
Synthesis built the input start of frame twice, as two gates on the same
inputs, and the stage takes them as one enable.

The change takes 28 spare cells in 12 clusters (8 in the band, 4 in the
east region) and cuts 28 tie nets. The file ``spares_used.txt`` beside the
layout lists them, and every other spare stays on its ties. The cells by
function are listed below.

==================  =====  ===================  ===========================================
function            cells  cell                 clusters
==================  =====  ===================  ===========================================
field registers     5      ``dfrbp_1``          band 1, 2, 3 and 15, east 7
load enables        6      ``mux2_2``           band 1, 2, 3, 14 and 15, east 7
reconstruction      2      ``nor2_2``,          east 7
enable                     ``inv_2``
``test_mode`` gate  1      ``nor2_2``           east 7
gated selects       4      ``nor2_2``           east 3 and 9
complements of      2      ``inv_2``            east 3
pixels 0 and 1
pixel 2's loads     4      ``o21ai_1``,         east 5 and 9
formed again               ``nand2_2`` (2),
                           ``inv_2``
wire to the         4      ``buf_8``            band 15, 18, 21 and 24
reconstruction
==================  =====  ===================  ===========================================

The five field registers, their cells and the nets that carry their names
are listed below. Their resets come from the synchronized ``pix_clk``
reset tree, and their clocks from the ``pix_clk`` tree that they were
placed on.

==================================  ========================  ============================
register (net)                      spare cell                load enable
==================================  ========================  ============================
``u_config.shadow_full_off``        ``spare_band_01_dff_1``   packet accepted
``u_control.frame_full_off``        ``spare_band_02_dff_1``   input start of frame
``u_control.emit_full_off``         ``spare_band_03_dff_1``   emission starts
``u_control.out_full_off``          ``spare_band_15_dff_1``   every cycle
``u_reconstruct.recon_full_off``    ``spare_east_07_dff_1``   output row 0 enters stage 2
==================================  ========================  ============================

The five registers are plain flip-flops on no scan chain, so scan can
neither load nor read them, and the chains keep the lengths of section 5.
While ``test_mode`` is high the field reads 0 through the gate in cluster
east 7, so capture cycles see the final revision's function and no unknown
value from these registers. A test program must treat them as
non-scan registers, and faults in the field's own logic (the five
registers, their load enables and the field's side of the ``test_mode``
gate) are not covered by scan.

The worst slack of the paths through the change's cells, from ``make
metal-paths`` on the parasitics of the metal change's own checks, on a
layout equal to run R16M's, is listed below. Every path of the block is judged by the
sign-off command's slack check.

=============================================  ==========  ==========
path                                           slow        fast
=============================================  ==========  ==========
setup, ``func``, worst of the change (pixel    +1.448 ns   +5.261 ns
2's load formed again)
hold, ``func``, worst of the change            +0.472 ns   +0.167 ns
(reconstruction copy)
recovery and removal of the field registers    +2.385 ns   +0.906 ns
setup and hold, ``shift``                      +33.606 ns  +0.167 ns
=============================================  ==========  ==========

The views of the changed layout are written by ``make metal-views`` into
``build/metal/views``, with the file names of section 8, and were written
with the other two sets (section 8).

11 Estimates and checks not run
===============================

The figures that rest on an assumption are listed below with it.

+------------------------+-----------------------------------------------+--------------------------------------+
| item                   | assumption                                    | figures that rest on it              |
+========================+===============================================+======================================+
| SRAM timing models     | The kit's Liberty views of the SRAM. The kit  | hold and setup at the fast corner    |
|                        | has no SRAM view at -40 C, so the fast corner | and the fast timing model, the SRAM  |
|                        | pairs the cells at -40 C with the SRAMs at    | clock lead and SRAM input hold of    |
|                        | -55 C. The stated ``A_DOUT`` load limit of    | the clock check (R16 and R16F)       |
|                        | 6.4e-14 is read as 64 fF, where the load      |                                      |
|                        | tables end.                                   |                                      |
+------------------------+-----------------------------------------------+--------------------------------------+
| idle-power activity    | Activity from a zero-delay simulation, so     | the idle ratio of section 7 and the  |
|                        | glitch power is left out, on the nominal      | workload power of section 6 (R16 and |
|                        | extraction. The idle check counts the SRAMs   | R16F)                                |
|                        | apart by their typical view.                  |                                      |
+------------------------+-----------------------------------------------+--------------------------------------+
| feed points            | Chip TopMetal2 straps at 200 um per net,      | the static drops of section 6 (R16   |
|                        | ideal supplies at the crossings (section 6).  | and R16F)                            |
+------------------------+-----------------------------------------------+--------------------------------------+
| extraction corners     | The kit has nominal extraction rules only.    | the slow and fast timing figures     |
|                        | The slow and fast parasitics are the nominal  | (R16 and R16F), the slow and fast    |
|                        | extraction with its capacitance scaled by     | parasitics and models of section 8   |
|                        | 1.12 and 0.88.                                |                                      |
+------------------------+-----------------------------------------------+--------------------------------------+

The checks that were not run or ran in part, and the project's own checks,
are listed below. The block has no metal fill, so the chip must fill it and
run the density rules over it.

====================================  ===========================  ===========================  ===========================
check                                 base                         final                        metal change
====================================  ===========================  ===========================  ===========================
the kit's extra DRC rules             pass, outside the release    pass, outside the release    pass, outside the release
                                      run                          run                          run
density rules, alone                  maximums met, minimums not   maximums met, minimums not   maximums met, minimums not
                                      (no fill)                    (no fill)                    (no fill)
DRC inside the SRAMs                  not run, black boxes         not run, black boxes         not run, black boxes
LVS inside the SRAMs                  not run, black boxes         not run, black boxes         not run, black boxes
RTL equivalence in sign-off           in part (91 of 39,256        in part (124 of 40,864       in part (125 of 40,879
                                      points)                      points)                      points)
equivalence check, ``scan_en`` at 0   pass, both netlists          pass, both netlists          pass, both netlists
equivalence with ``scan_en`` at 1     not run                      not run                      not run
scan shift simulation                 pass                         pass                         pass, 5 used spares on no
                                                                                                chain
four-state reset check                pass, RTL and both netlists  pass, RTL and both netlists  pass, with the field's
                                                                                                registers
clock check                           pass                         pass                         pass
clock gate test enables in shift      pass, RTL and netlist,       pass, RTL and netlist,       pass, RTL and netlist,
                                      outside the release run      outside the release run      outside the release run
idle power check                      pass                         pass                         pass
floorplan check with spare cells      pass                         pass                         pass, used spares held to
                                                                                                the change
hand-off views                        written, outside the         written, outside the         written, outside the
                                      release run                  release run                  release run
sign-off from a clean checkout        pass, commit 5abf808 (R16)   pass, commit 5abf808 (R16F)  pass, commit 5abf808 (R16M)
====================================  ===========================  ===========================  ===========================

The sign-off command leaves the kit's extra DRC rules out of a release of
over 10,000 cells. ``make drc-extra``, ``make final-drc-extra`` and ``make
metal-drc-extra`` run them. They found no marker among 862 rules on the
three layouts of release 1.4, run after the release run on layouts whose
DEF files equal the release run's. The
sign-off command's RTL equivalence is not a full proof. In run R16, 91 of
its 39,256 compare points rest on 64 random runs of 20,000 cycles rather
than on a proof, in run R16F 124 of its 40,864 compare points, and in run
R16M 125 of 40,879 points. The project's equivalence check (``make equivalence``) proved the
routed and synthesized netlists of each revision, spares included, equal to
their RTL, the metal change's to the RTL with both patches. Both compare only
with ``scan_en`` held at 0, so the shift path rests on the scan shift
simulation.

The kit's density rules, run alone on each layout of release 1.4 (``make
density``, ``make final-density`` and ``make metal-density``), find no layer
above its maximum density. The global densities that the chip's fill must
raise to the rules' minimums are listed below in percent. Metal2 to Metal5
also miss the minimum of 25% in 11 to 27 of the 800 um windows.

==========  =======  ==========  =====  ==============  ============
layer       minimum  maximum     base   final revision  metal change
==========  =======  ==========  =====  ==============  ============
Activ       35       55          31.96  32.16           32.16
Metal1      35       60          30.34  30.75           30.75
Metal2      35       60          21.13  21.40           21.40
Metal3      35       60          24.87  25.38           25.40
Metal4      35       60          26.53  27.11           27.13
Metal5      35       60          19.17  19.56           19.56
TopMetal1   25       70          7.66   7.66            7.66
TopMetal2   25       70          0.00   0.00            0.00
==========  =======  ==========  =====  ==============  ============
