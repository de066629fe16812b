..
   ============================================================================
   spec.rst : Ouse-HRC specification
   ============================================================================

#############################################
Ouse-HRC clipped-highlight color reconstructor
#############################################

1 Overview
==========

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera. It sits between defect correction and white balance. It
takes four 12-bit pixels per beat and returns them in the same order, four rows
later, with every clipped pixel of a partly clipped quad replaced by a value
rebuilt from the hue of nearby unclipped quads. The block is one flat design on
IHP SG13G2 with 18 single-port SRAMs, clocked by ``pix_clk`` at 127.5 MHz.

The processing chain is the following.

#. The ingress captures beats on ``rx_clk`` and passes them to the ``pix_clk``
   domain through a crossing FIFO.
#. Clip detection flags each pixel whose raw value reaches its channel's
   threshold.
#. Eight line buffers hold the raw values and flags of the last eight rows.
#. The window holds seven rows by five beats, converted to base-2 logarithms.
#. For each 2x2 quad of the output row, ``NUM_DIRECTIONS`` search units find the
   nearest unclipped quad along their direction and weight its color ratios by
   distance and agreement.
#. The weighting stage forms one ratio estimate and one confidence per quad.
#. Propagation carries ratios and confidence left to right along the quad row,
   and down from the quad row above through the ratio-row memory, decaying
   with distance.
#. Reconstruction rebuilds each clipped pixel from the ratios and the quad's
   unclipped channels, and desaturates it toward its clipped value as the
   confidence falls.
#. The egress registers the beat with its frame, line and reconstructed flags.

The block accepts one beat in every ``pix_clk`` cycle at all times, with no
ready signal, so a receiver that sends one beat per ``rx_clk`` cycle can never
overrun it. Every output row has exactly 1,024 beats.

The size parameter ``NUM_DIRECTIONS`` sets the number of search directions. It
is 8 in the base revision and may be set from 4 to 12. Throughput does not
depend on it.

2 Data format and geometry
==========================

2.1 Beats, rows and frames
--------------------------

A beat carries four horizontally adjacent pixels of one row. Pixel 0 is the
leftmost and sits in bits 11:0, pixel ``k`` in bits ``12k+11:12k``. A row has
1,024 beats (4,096 pixels), and beat ``b`` of a row holds pixel columns ``4b``
to ``4b+3``. The first beat of a frame carries ``in_tuser[0]``, and the last beat
of every row carries ``in_tlast``. A frame has the number of rows given by the
configuration (``height``), 3,072 by default.

2.2 Bayer phase and quads
-------------------------

A quad is the 2x2 cell at rows ``2qy`` and ``2qy+1`` and columns ``2qx`` and
``2qx+1``. Row ``y`` belongs to quad row ``y >> 1``, and a beat holds the halves
of quads ``2b`` and ``2b+1`` that lie in its row. The position of pixel
``(y, x)`` in its quad is ``p = 2*(y & 1) + (x & 1)``, and its channel is the
entry ``p XOR phase`` of the list (R, G, G, B), where ``phase`` is the
configured Bayer phase.

The Bayer phases are listed below.

=====  =======  =========================
phase  pattern  channel at p = 0, 1, 2, 3
=====  =======  =========================
0      RGGB     R, G, G, B
1      GRBG     G, R, B, G
2      GBRG     G, B, R, G
3      BGGR     B, G, G, R
=====  =======  =========================

2.3 Output order and two passes
-------------------------------

Output row ``r`` is produced while input row ``r+4`` arrives, so every quad row
is processed twice, once for each of its two rows (the even pass and the odd
pass). Both passes compute the same estimate for a quad, because the search
reads only the whole quad rows ``q-1``, ``q`` and ``q+1`` around quad row
``q = r >> 1``, which both passes hold.

2.4 Mirroring at the frame edges
--------------------------------

Rows and columns outside the frame are mirrored about the edge pixel, which
keeps the Bayer phase. With ``H`` rows in the frame, row ``y < 0`` reads row
``-y`` and row ``y > H-1`` reads row ``2(H-1) - y``. Column ``x < 0`` reads
column ``-x`` and column ``x > 4095`` reads column ``8190 - x``. A frame must
have at least four rows for this to hold, and shorter frames produce no
output (section 4.4).

3 Configuration
===============

3.1 Packet format
-----------------

Configuration arrives in-band as a packet of exactly two beats with
``in_tuser[1]`` set, between or within frames. ``in_tuser[0]`` is ignored on a
configuration beat, and a configuration beat is never a pixel beat. The second
beat carries ``in_tlast``. The fields are listed below.

====  ========  =====  ========================================  =======
beat  bits      field  meaning                                   default
====  ========  =====  ========================================  =======
0     11:0      thr_r  clip threshold of the R channel            4095
0     23:12     thr_g  clip threshold of both G channels          4095
0     35:24     thr_b  clip threshold of the B channel            4095
0     47:36     height rows per frame, values below 4 act as 4   3072
1     4:0       decay  confidence lost per quad of propagation   2
1     9:5       desat  desaturation strength                     16
1     11:10     phase  Bayer phase (section 2.2)                 0
1     47:12     --     reserved, ignored                         --
====  ========  =====  ========================================  =======

3.2 Acceptance
--------------

A packet is accepted only when it is complete: a first beat without
``in_tlast``, followed directly (among the beats of the stream, whatever the
gap in time) by a second beat with ``in_tlast``. An accepted packet is copied
into the shadow registers. A packet is discarded, and the shadow registers keep
their values, in each of these cases:

* the first beat carries ``in_tlast`` (cut short),
* a pixel beat arrives between the two beats,
* the second beat lacks ``in_tlast`` (too long); configuration beats are then
  ignored up to and including the next one with ``in_tlast``,
* ``rx_rst_n`` or ``pix_rst_n`` is asserted before the second beat.

3.3 When values apply
---------------------

At each start of frame the shadow registers are copied, and the copy travels
with the frame. The input side uses its thresholds, height and phase from that
start of frame on. The output side uses its decay, desaturation strength and
phase from output row 0 of the same frame on. The tail of the previous frame therefore keeps its own values,
even when it is emitted while the new frame arrives. A packet that completes
during a frame applies to the next frame. After ``pix_rst_n`` all copies hold
the defaults.

4 Frames, lines and errors
==========================

4.1 Normal operation
--------------------

The block counts input rows ``R`` and beats ``c`` of the current frame. Beat
``c`` of row ``R`` is written to column ``c`` of the line buffer that held row
``R-8``. From input row 4 on, the same beat event reads column ``c`` of the
seven rows ``R-7`` to ``R-1`` (output row ``r = R-4`` needs rows ``r-3`` to
``r+3``), and output beat ``c-2`` of row ``r`` is formed from the five window
columns ``c-4`` to ``c``. A row ends with the beat that carries ``in_tlast``.

At the end of a row, output beats 1,022 and 1,023 need two columns to the
right of the row. The first two beats of the next row act as these two events,
and the missing columns are mirrored from columns already held. When the
crossing FIFO holds no beat, the window advances on its own for these two
events instead, so the tail of a row never waits for the next row. A row
therefore costs 1,024 or 1,026 window events, and the extra two occur only
while no beat is waiting. A frame whose next row has not arrived waits for it
without limit, with every output beat that needs no further input already
sent.

4.2 End of frame and emission
-----------------------------

A frame ends when its last row (row ``height-1``) ends. Output rows ``H-4`` to
``H-1`` then remain, and the block emits them on its own (the emission). The
emission reads one column per cycle. It starts one line interval ``T`` after
the first beat of the last row, and each further row starts ``T`` cycles after
the previous one, so that these rows leave at the same offset as all others.
``T`` is the number of ``pix_clk`` cycles between the first beats of the last
two rows of the frame, saturated at 65,535. After ``pix_rst_n``, and until two
rows of one frame have arrived, ``T`` is 1,024.

The next frame may start at any time, with no blanking. Its row ``j`` is
written into the line that emitted row ``H-4+j`` no longer needs. Whenever a
beat of the new frame is written at a point that the emission has not yet
passed (counting beats from the start of the emission and from the start of
the new frame), the emission advances one extra column in that cycle. The
emission is therefore complete before row 4 of the new frame arrives, and the
new frame's first output row follows it as an ordinary next row.

4.3 Error cases
---------------

The cases below end the current frame early. ``H`` is then the number of
complete rows received. After a start of frame at beat 0 the remaining output
rows are emitted as in section 4.2. In the other cases their emission starts
at once, continuing from the last column already output.

=========================================  ====================================================
event                                      outcome
=========================================  ====================================================
start of frame at beat 0 before row        the frame ends after its complete rows, and the
``height-1`` has ended                     beat starts the new frame
start of frame in the middle of a row      the partial row is discarded, the frame ends, and
                                           the beat starts the new frame
``in_tlast`` before beat 1,023 (short      the row is discarded and the frame ends. Pixel beats
row)                                       are dropped until the next start of frame
no ``in_tlast`` on beat 1,023 (long row)   the row is complete at beat 1,023, and further beats
                                           are dropped up to and including the one with
                                           ``in_tlast``. A start of frame among them is taken as
                                           a start of frame at beat 0
``rx_rst_n`` asserted during a frame       the partial row is discarded and the frame ends on
                                           the last complete row
pixel beat outside a frame                 dropped
=========================================  ====================================================

4.4 Short frames
----------------

A frame that ends with fewer than four complete rows produces no output, and
the rows that it wrote are reused by the next frame. ``height`` values below
four act as four.

4.5 Resets
----------

Each reset input is asynchronous in assertion and is released synchronously
in its own domain. A reset of either domain also clears both pointers of the
crossing FIFO, and neither side reads or writes the FIFO until both sides are
out of reset, so no word written before a reset is read after it.

The effect of each reset alone is listed below.

=============  ===================================================================
reset          effect
=============  ===================================================================
``rx_rst_n``   the FIFO is emptied and a partial configuration packet is discarded.
               A frame in progress ends on its last complete row, and its remaining
               rows are emitted. Pixel beats are then dropped until the next start of
               frame, and configuration beats are accepted. The output side and the
               configuration values are kept.
``pix_rst_n``  all ``pix_clk`` logic returns to its reset state: no frame, no
               emission, ``out_tvalid`` low, configuration at its defaults and ``T``
               at 1,024. The FIFO is emptied. Pixel beats are dropped until the next
               start of frame.
=============  ===================================================================

No beat is accepted at ``in_tvalid`` while either domain is in reset. The
ingress takes beats only once both resets have been released and synchronized
into ``rx_clk``: from the third rising edge of ``rx_clk`` after ``rx_rst_n``
rises, and from the third rising edge of ``rx_clk`` after the ``pix_clk`` reset
synchronizer releases, which is itself two ``pix_clk`` edges after ``pix_rst_n``
rises. A beat in the first ``rx_clk`` cycle after either reset ends is
therefore dropped, and so is a configuration beat. A start of frame that is
dropped leaves the pixel beats after it dropped too, until the next start of
frame.

5 Algorithm
===========

All arithmetic is on integers. ``>>`` on a signed value is an arithmetic shift
(rounding toward minus infinity). ``sat8(v)`` limits ``v`` to -128..127.

5.1 Clip detection
------------------

A pixel of channel ``X`` with raw value ``v`` is clipped when ``v >= thr_X``,
using the input-side threshold and phase of its frame. The flag is stored with
the raw value in the line buffer.

5.2 Logarithm
-------------

The window converts every raw value ``v`` to an 8-bit base-2 logarithm ``L``
with four fraction bits. For ``v = 0``, ``L = 0``. Otherwise ``e`` is the
position of the highest set bit of ``v`` (0 to 11), ``f = ((v << 4) >> e) & 15``
and ``L = 16e + f`` (0 to 191). The inverse ``exp2(L)`` is 1 for ``L < 0``,
4095 for ``L >= 192``, and otherwise ``((16 + (L & 15)) << (L >> 4)) >> 4``.

5.3 Quad records
----------------

For each quad the window forms ``lr``, ``lg`` and ``lb`` and the flags ``cr``,
``cg`` and ``cb``. ``lr`` and ``lb`` are the logarithms of the R and B pixels,
``lg`` is ``(L1 + L2) >> 1`` of the two G pixels, ``cg`` is set when either G
pixel is clipped, and ``cr`` and ``cb`` are the R and B flags. A quad is
unclipped when no flag is set, and fully clipped when all three are set. The
own ratios of a quad are ``rg = sat8(lr - lg)``, known when ``cr`` and ``cg``
are clear, and ``bg = sat8(lb - lg)``, known when ``cb`` and ``cg`` are clear.

5.4 Directional search
----------------------

Search unit ``d`` examines, for each of the two quads of the output beat, the
three candidate quads of its direction in the order listed, at offsets
``(dy, dx)`` in quads, and takes the first one that is unclipped. Units 0 to
``NUM_DIRECTIONS-1`` are present.

The twelve directions are listed below.

==  =====  ===========================
d   name   candidates (dy, dx)
==  =====  ===========================
0   E      (0,+1) (0,+2) (0,+3)
1   W      (0,-1) (0,-2) (0,-3)
2   N      (-1,0) (-1,-1) (-1,+1)
3   S      (+1,0) (+1,+1) (+1,-1)
4   NE     (-1,+1) (-1,+2) (-1,+3)
5   SW     (+1,-1) (+1,-2) (+1,-3)
6   NW     (-1,-1) (-1,-2) (-1,-3)
7   SE     (+1,+1) (+1,+2) (+1,+3)
8   ENE    (0,+1) (-1,+2) (-1,+3)
9   WSW    (0,-1) (+1,-2) (+1,-3)
10  WNW    (0,-1) (-1,-2) (-1,-3)
11  ESE    (0,+1) (+1,+2) (+1,+3)
==  =====  ===========================

For the chosen candidate at distance ``dist = max(|dy|, |dx|)`` the unit
outputs the candidate's own ratios ``rg_d`` and ``bg_d`` and the weight

``w_d = max(0, 28 - 6*dist - (agree >> 1))``

where ``agree`` is the sum of ``|rg_d - rg|`` when the current quad's ``rg`` is
known and ``|bg_d - bg|`` when its ``bg`` is known (0 when neither is). When no
candidate is unclipped, ``w_d = 0`` and both ratios are 0. The weight lies in
0 to 22.

5.5 Weighting
-------------

For each quad the weighting stage forms ``W = sum(w_d)``, ``Srg = sum(w_d *
rg_d)`` and ``Sbg = sum(w_d * bg_d)`` over the present directions. The local
estimate is:

* for an unclipped quad, its own ratios with confidence 31,
* otherwise, when ``W = 0``, ratios 0 with confidence 0,
* otherwise ``rdiv(Srg, W)`` and ``rdiv(Sbg, W)`` with confidence
  ``min(31, W >> 3)``,

where ``rdiv(S, W)`` is ``(|S| + (W >> 1)) / W`` (integer division), negated
when ``S < 0``.

5.6 Propagation
---------------

Propagation keeps a state (``rg``, ``bg``, ``conf``) for each quad. For quad
``x`` of quad row ``q``:

#. ``above`` is the state of quad ``x`` in quad row ``q-1``, read from the ratio
   row, with ``conf`` replaced by 0 when ``q = 0``.
#. ``candidate`` is the local estimate when its confidence is at least
   ``sat0(above.conf - decay)``, and otherwise ``above`` with that decayed
   confidence. ``sat0`` limits at 0.
#. ``left`` is the state of quad ``x-1`` with its confidence reduced to
   ``sat0(left.conf - decay)``, or confidence 0 when ``x = 0``.
#. The state is ``candidate`` when its confidence is at least ``left.conf``,
   and otherwise ``left``.

Both passes over a quad row compute the same states. The odd pass writes them
to the ratio row, in the word format of section 6.2.

5.7 Reconstruction
------------------

Each output pixel of channel ``X`` with raw value ``v`` and flag ``c`` is
handled as follows, with its quad's record and propagated state.

* When ``c`` is clear, or the quad is fully clipped, the output is ``v`` and the
  reconstructed flag is clear.
* Otherwise the flag is set and the output is computed in four steps.

#. The G reference is ``lg`` when ``cg`` is clear. Otherwise it is the G
   estimate ``ge``: ``((lr - rg) + (lb - bg)) >> 1`` when ``cr`` and ``cb`` are
   both clear, ``lr - rg`` when only ``cr`` is clear, and ``lb - bg`` when only
   ``cb`` is clear, with the state's ratios ``rg`` and ``bg``.
#. The log estimate is ``ref + rg`` for R, ``ref + bg`` for B, and ``ge`` for G.
#. ``u = max(v, exp2(estimate))``.
#. With ``a = ((31 - conf) * desat) >> 5`` (0 to 30), the output is
   ``u - (((u - v) * a) >> 5)``.

The output never falls below the clipped input value, and a low confidence
pulls it back toward that value. Because every clipped channel of a quad sits
at its threshold, this is the neutral highlight that the sensor recorded.

6 Memories
==========

6.1 Line buffers
----------------

Each of the eight line buffers holds one row in two ``RM_IHPSG13_1P_512x64``
macros, the even beats in one and the odd beats in the other, at address
``b >> 1``. A beat word holds four 16-bit pixels, pixel ``k`` in bits
``16k+15:16k`` as raw value (11:0), clip flag (12) and three bits written as 0.
Input row ``R`` of a frame goes to line ``(base + R) mod 8``, where ``base``
advances by the height of each frame that produced output.

At each window event the seven lines that the output row needs are read at the
event's column, in the bank of that column's parity. The line being written is
never read in the same event, because the row that it held is not needed by
any later output row. Every macro therefore sees at most one access in a
cycle, and no write has to wait.

6.2 Ratio row
-------------

The ratio row is two further macros, even and odd beats, with one 32-bit word
per quad and both quads of a beat in one 64-bit word (quad ``2b`` in bits 31:0).

The fields of the quad word are listed below.

=====  ==========  =======================================================
bits   field       content
=====  ==========  =======================================================
7:0    rg          log ratio R to G, two's complement, 4 fraction bits
15:8   bg          log ratio B to G
20:16  conf        confidence 0 to 31
25:21  gradient    luminance gradient per quad, written as 0 in the base
31:26  gain        luminance gained since the clip edge, written as 0 in the base
=====  ==========  =======================================================

At each window event the ratio row is read at the output column of that event.
States to be written wait in a queue of at most four words and are written in
the first cycle in which their bank is not being read. A column is therefore
written long before the next quad row reads it, and after the odd pass has read
it.

7 Pipeline and latency
======================

Only the window and the memory accesses advance on events. All later stages
are fixed-depth pipelines with a valid bit per stage, so their latency in
cycles does not depend on the input rate. The propagation loop handles two
quads per cycle, and the candidate of section 5.6 is formed one stage ahead, so
the loop itself holds one saturating subtraction, one comparison and one select
for each of the two quads.

Each egress pixel leaves at most four line intervals plus 32 ``pix_clk``
cycles after its ingress beat, where the line interval ``T`` is the time
between the first beats of consecutive input rows. In a frame that ends at its height or
at a start of frame, each egress pixel also leaves no earlier than
``4T - (T - 1024) - 32`` cycles after its ingress beat, so the emitted rows at
the end of the frame keep the offset of all other rows within one line's
blanking. The error cases of section 4.3 other than an early start of frame
emit their remaining rows at once. While
``out_tvalid`` is low, ``out_tdata``, ``out_tuser`` and ``out_tlast`` are 0. The latency budget beyond the four-line
offset is derived below, in ``pix_clk`` cycles.

=============================================  ======
stage                                          cycles
=============================================  ======
ingress capture register (one ``rx_clk``)      1.3
crossing FIFO, write to read                   4
FIFO output register and clip flag             1
line-buffer read and capture                   2
look-ahead of two beats at the receiver rate   2.6
window entry and logarithm                     1
quad records and directional search            3
weighting and normalization                    6
propagation                                    2
reconstruction and desaturation                3
egress register                                1
total, against 32                              26.9
=============================================  ======

The final revision may add at most five cycles to these stages.
