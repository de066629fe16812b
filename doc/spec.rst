..
   ============================================================================
   spec.rst : Ouse-HRC specification
   ============================================================================

##############################################
Ouse-HRC clipped-highlight color reconstructor
##############################################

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
#. The window holds nine rows by five beats, converted to base-2 logarithms:
   the eight rows of the line buffers and the input row itself.
#. For each 2x2 quad of the output row, ``NUM_DIRECTIONS`` search units find the
   nearest unclipped whole or half quad along their direction, within two quad
   rows up and down and three quads to either side, and weight its color
   ratios by distance and agreement.
#. The weighting stage keeps one weight sum for each of the two ratios and
   forms one ratio estimate and one confidence per quad.
#. Propagation carries ratios and confidence left to right along the quad row,
   and down from the quad row above through the ratio-row memory, decaying
   with distance.
#. Reconstruction rebuilds each clipped pixel from the ratios and the quad's
   unclipped channels, and desaturates it toward its clipped value as the
   confidence falls.
#. The egress registers the beat with its frame, line and reconstructed flags.

The block accepts one beat in every ``pix_clk`` cycle at all times, with no
ready signal, so a receiver that sends one beat per ``rx_clk`` cycle can never
overrun it. Every output row has exactly 1,024 beats, unless ``pix_rst_n`` cuts
it. ``out_tuser[0]`` marks beat 0 of output row 0 of each frame, and
``out_tlast`` marks beat 1,023 of every output row.

The size parameter ``NUM_DIRECTIONS`` sets the number of search directions
and may be set from 4 to 12. Of the values 4, 8 and 12, 12 comes nearest the
100,000 instances as placed that were planned, and the design uses it. At 12
the design is smaller than planned: 70,588 synthesized cells and 82,504
instances at placement, against 47,976 and 57,659 at 4 and 58,900 and
69,776 at 8 (``make directions``, run R10). Its corrected size is therefore
about 85,000 instances as placed, with the clock tree and repair (84,894
routed in run R11, fill and antenna diodes aside). Throughput
does not depend on the parameter.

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

Output row ``r`` is produced while input row ``r+4`` arrives, from the nine
rows ``r-4`` to ``r+4``, so every quad row is processed twice, once for each of
its two rows (the even pass and the odd pass). Both passes over quad row ``q``
use only the rows that both of them hold, rows ``2q-3`` to ``2q+4``: the whole
quads of quad rows ``q-1``, ``q`` and ``q+1``, the lower half (row ``2q-3``) of
each quad of quad row ``q-2`` and the upper half (row ``2q+4``) of each quad of
quad row ``q+2``. The even pass (``r = 2q``) takes them from window rows
``r-3`` to ``r+4`` and the odd pass (``r = 2q+1``) from rows ``r-4`` to
``r+3``, so the window is exactly nine rows, and both passes compute the same
estimate for a quad. The exception is a row cut short, of section 4.3.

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

====  ========  ========  ========================================  =======
beat  bits      field     meaning                                   default
====  ========  ========  ========================================  =======
0     11:0      thr_r     clip threshold of the R channel           4095
0     23:12     thr_g     clip threshold of both G channels         4095
0     35:24     thr_b     clip threshold of the B channel           4095
0     47:36     height    rows per frame, values below 4 act as 4   3072
1     4:0       decay     confidence lost per quad of propagation   2
1     9:5       desat     desaturation strength                     16
1     11:10     phase     Bayer phase (section 2.2)                 0
1     12        full_off  fully clipped quads as in the base        0
                          revision (section 13.10), with the metal
                          change only, otherwise reserved
1     47:13     --        reserved, ignored                         --
====  ========  ========  ========================================  =======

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
  ignored up to and including the next one with ``in_tlast``. A reset of
  either domain also ends this skipping,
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

The block counts input rows ``R`` and beats ``c`` of the current frame. Every
beat is a window event at column ``c``, which reads column ``c`` of all eight
line buffers, rows ``R-8`` to ``R-1``, and takes row ``R`` from the beat
itself. From input row 4 on, output beat ``c-2`` of row ``r = R-4`` is formed
from the nine rows ``r-4`` to ``r+4`` and the five window columns ``c-4`` to
``c``. Beat ``c`` of row ``R`` is written to column ``c`` of the line buffer
that held row ``R-8``, after this event has read that column for the last time
(section 6.1). A row ends with the beat that carries ``in_tlast``.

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
emission reads one column per cycle. It starts one pace ``Tp`` after the
first beat of the last row, or when the frame ends, if that is later, and
each further row starts ``Tp`` cycles after the previous one, so that these
rows leave at the same offset as all others unless the next frame catches
them up (below). Each emitted row reads its nine rows from the eight
line buffers, rows past ``H-1`` through the mirror of section 2.4. A measured line interval
is the number of ``pix_clk`` cycles between the first beats of two
consecutive rows, saturated at 65,535. Because the two clocks are
asynchronous, a measured interval is the true line time rounded up or down,
and pacing four rows on one rounded up would add up to four cycles. The pace
``Tp`` is therefore the shorter of the last two measured intervals of the
frame when they differ, and one cycle less than them when they are equal,
since two equal intervals may both be rounded up. The pace never exceeds the
line time, so no emitted row leaves later than the rows before it would place
it, and none leaves more than 8 cycles earlier unless the next frame catches
it up (section 7). A start of frame at beat 0 that reaches ``pix_clk`` after
the pace has run out releases the emission in the next cycle, and the later
emitted rows are paced from that release, up to one cycle later than the
start of frame places them (section 7). After ``pix_rst_n``, and until two
rows of one frame have arrived, both measured intervals are 1,024.

The next frame may start at any time, with no blanking. Its row ``j`` is
written into the line that emitted row ``H-4+j`` reads for the last time: the
line of row ``H-8+j``. Beats are counted from the start of the emission and
from the start of the new frame (each new start of frame restarts its count).
Whenever a beat of the new frame arrives at a count that the emission has not
yet passed, the emission reads that column in the same cycle, so every column
of a line is read before the new frame's beat is written there (section 6.1).
Both counts advance by at most one a cycle and start together, so this never
needs more than the one column that the emission can read in a cycle. A row
that catch-up has begun goes on from its next unread column when its start
comes. An emitted row ``H-4+j`` that the new frame catches up therefore
leaves earlier than its pace places it, but no later than row ``j`` of the
new frame arrives. The emission is complete before row 4 of the new frame
arrives, and the new frame's first output row follows it as an ordinary next
row.

4.3 Error cases
---------------

The cases below end the current frame early. ``H`` is then the number of
complete rows received. The remaining output rows leave as follows:

* after a start of frame at beat 0, as in section 4.2,
* after a start of frame in mid-row, the rest of row ``H-4`` leaves at once,
  continuing from the last column already output, and rows ``H-3`` to ``H-1``
  follow ``Tp`` apart, the first ``Tp`` after the first beat of the cut row,
* after a short row or ``rx_rst_n``, every remaining row leaves at once, one
  after another, continuing from the last column already output.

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
                                           ``in_tlast``. Configuration beats among them are
                                           taken as usual, and only a pixel beat with
                                           ``in_tlast`` ends the dropping. A start of frame
                                           among them is taken as a start of frame at beat 0
``rx_rst_n`` asserted during a frame       the partial row is discarded and the frame ends on
                                           the last complete row
pixel beat outside a frame                 dropped
=========================================  ====================================================

A row cut short (by an early ``in_tlast``, by a start of frame in mid-row or
by ``rx_rst_n``) has already served output row ``R-4``, where ``R`` is the
cut row, because the input row is the window's newest row. Every beat of the
cut row that was read from the crossing FIFO, the one carrying ``in_tlast``
included, was a window event: beat ``c`` formed output beat ``c-2`` of row
``R-4`` with row ``R`` as its row ``r+4``, and these output beats stand as
formed. The frame then has ``H = R`` rows, and every later output beat, from
the next beat of row ``R-4`` on, uses the mirror of section 2.4 for rows past
``R-1``, so row ``R`` reads row ``R-2``. Propagation along row ``R-4`` goes on
from the states already formed. Only the even pass uses row ``r+4``, so the
cut changes nothing when ``R`` is odd. When ``R`` is even, the two rows of
quad row ``(R-4)/2`` can differ, because the odd pass reads only the mirror.
A beat that was still in the crossing FIFO when ``rx_rst_n`` was asserted
never reached the window and served nothing.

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
               configuration values, ``full_off`` included, are kept.
``pix_rst_n``  all ``pix_clk`` logic returns to its reset state: no frame, no
               emission, ``out_tvalid`` low, configuration at its defaults
               (``full_off`` at 0) and both measured line intervals at 1,024. The
               FIFO is emptied. Pixel beats are dropped until the next start of
               frame.
=============  ===================================================================

When both resets are asserted together, the result is that of ``pix_rst_n``
alone. A beat still in the FIFO, or in its output register, when a reset
takes effect at ``pix_clk`` is lost (section 7), so a configuration packet
that it belonged to is incomplete. No word written before
a reset is read after that reset ends. No beat is accepted at ``in_tvalid``
while either domain is in reset. The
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

A half quad is one row of a quad: the lower row (positions 2 and 3) of a quad
of quad row ``q-2`` and the upper row (positions 0 and 1) of a quad of quad
row ``q+2``. Its two pixels are G and one of R and B, following the phase
(table of section 2.2). For phase 0 the upper row holds R and G and the lower
row G and B, for phase 1 G, R and B, G, for phase 2 G, B and R, G, and for
phase 3 B, G and G, R. A half quad holding R and G gives the one ratio
``rg = sat8(L_R - L_G)``, and one holding B and G gives ``bg = sat8(L_B -
L_G)``, where ``L_G`` is the logarithm of its single G pixel. A half quad is
unclipped when neither of its two pixels is clipped, and only then is its
ratio known. It gives no ratio of the other kind.

5.4 Directional search
----------------------

Search unit ``d`` examines, for each of the two quads of the output beat, the
three candidates of its direction in the order listed, at offsets ``(dy, dx)``
in quads, and takes the first one that is unclipped. A candidate at
``|dy| <= 1`` is a whole quad, and one at ``dy = -2`` or ``dy = +2`` is the
half quad of section 5.3. Units 0 to ``NUM_DIRECTIONS-1`` are present.

Every direction with a vertical component reaches two quad rows up or down,
and the directions together reach three quads to either side, so the search
covers quad rows ``q-2`` to ``q+2`` and quads ``x-3`` to ``x+3``. The
candidates are listed nearest first, and each direction has its point
mirror among the twelve.

The twelve directions are listed below.

==  =====  ===========================
d   name   candidates (dy, dx)
==  =====  ===========================
0   E      (0,+1) (0,+2) (0,+3)
1   W      (0,-1) (0,-2) (0,-3)
2   N      (-1,0) (-1,-1) (-2,0)
3   S      (+1,0) (+1,+1) (+2,0)
4   NE     (-1,+1) (-2,+2) (-2,+1)
5   SW     (+1,-1) (+2,-2) (+2,-1)
6   NW     (-1,-1) (-2,-2) (-2,-1)
7   SE     (+1,+1) (+2,+2) (+2,+1)
8   ENE    (0,+1) (-1,+2) (-2,+3)
9   WSW    (0,-1) (+1,-2) (+2,-3)
10  WNW    (0,-1) (-1,-2) (-2,-3)
11  ESE    (0,+1) (+1,+2) (+2,+3)
==  =====  ===========================

For the chosen candidate at distance ``dist = max(|dy|, |dx|)`` the unit
forms

``w_d = max(0, 28 - 6*dist - (agree >> 1))``

where ``agree`` is the sum of ``|rg_d - rg|`` when the candidate gives ``rg``
and the current quad's ``rg`` is known, and ``|bg_d - bg|`` when the candidate
gives ``bg`` and the current quad's ``bg`` is known (0 when neither term
applies). The unit outputs a vote of two ratios and two weights. A whole quad
gives its ratios ``rg_d`` and ``bg_d`` with weights ``wr_d = wb_d = w_d``. A
half quad gives its one ratio with weight ``w_d`` and the other ratio as 0
with weight 0: ``wr_d = w_d, wb_d = 0`` for one that gives ``rg``, and ``wr_d
= 0, wb_d = w_d`` for one that gives ``bg``. When no candidate is unclipped,
both weights and both ratios are 0. Each weight lies in 0 to 22.

5.5 Weighting
-------------

For each quad the weighting stage keeps one weight sum for each ratio over
the present directions, ``Wr = sum(wr_d)`` and ``Wb = sum(wb_d)``, with
``Srg = sum(wr_d * rg_d)`` and ``Sbg = sum(wb_d * bg_d)``, and normalizes each
ratio by its own sum. The local estimate is:

* for an unclipped quad, its own ratios with confidence 31,
* otherwise the ratios ``rg = rdiv(Srg, Wr)``, or 0 when ``Wr = 0``, and
  ``bg = rdiv(Sbg, Wb)``, or 0 when ``Wb = 0``, with confidence
  ``min(31, min(Wr, Wb) >> 3)``,

where ``rdiv(S, W)`` is ``(|S| + (W >> 1)) / W`` (integer division), negated
when ``S < 0``. The confidence follows the weaker of the two sums, so an
estimate that lacks one ratio (one of its sums is 0) has confidence 0, and
propagation (section 5.6) keeps any state that carries both ratios. When only
whole quads vote, ``Wr = Wb`` and the rule is that of a single weight sum.
The sums lie in 0 to 264 (nine bits) at 12 directions.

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

At each window event all eight lines are read at the event's column, in the
bank of that column's parity, the line of the oldest row ``R-8`` included;
the input row ``R`` is the window's ninth row and comes from the beat itself.
Beat ``c`` of row ``R`` is written into the line of row ``R-8`` one event
later, after this event has read that column for the last time, so the read
of a column and the write of the same line always fall in different banks.
A write waits for its bank to be free: a pending write is done in the first
cycle in which its bank is not read, whether or not a beat arrives, so the
last beat of a row, and of a frame, is in its line before any later read of
that column. During the emission the window reads on its own advance while the
new frame's rows are written on input beats, and a write that meets a read of
its bank waits one cycle more; at most two writes wait at a time. Every macro
sees at most one access in a cycle.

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
between the first beats of consecutive input rows, taken as constant within a
frame. This bound holds for rows whose beats arrive one per ``rx_clk`` cycle,
with ``rx_clk`` at 100 MHz or faster. In general a pixel leaves at most
``4T + 26 + P + 2S`` cycles after its ingress beat, where ``P`` is the
``rx_clk`` period and ``S`` the longest interval between consecutive beats of
the rows concerned, both in ``pix_clk`` cycles. The rows concerned are the
pixel's own row and row ``r+4``, which forms it, or for an emitted row
every later row of its frame. In a row that ``rx_rst_n`` cuts, the time from
the last beat taken to the assertion of the reset counts as such an
interval. Where the input stops inside rows, ``4T`` is taken at the pixel's
column, as the time from its ingress beat to the beat of the same column in
row ``r+4``, because every stop of that row ahead of the beat delays the
pixel by its length. With ``4T`` taken from the rows' first beats, the
figure would be exceeded by every stop after the second. The capture register costs
one ``rx_clk`` period, and output beat ``c-2`` is formed by input beat ``c``,
two beat intervals later. The last of the 26 cycles is taken only by the
emission after a start of frame at beat 0 and after ``rx_rst_n``, which may
form an output beat one cycle later than its input would have, because the
block learns that the frame has ended only when the start of frame or the
reset has reached ``pix_clk`` (below). Every other pixel leaves within
``4T + 25 + P + 2S``.

In a frame that ends at its height or at a start of frame, at beat 0 or in
mid-row, each egress pixel also leaves no earlier than
``4T - (T - 1024) - 32`` cycles after its ingress beat, so the emitted rows at
the end of the frame keep the offset of all other rows within one line's
blanking. An emitted row that the next frame catches up (section 4.2) is held
to the upper bound only. It leaves early, but no later than the row of the
next frame that overwrites its lines arrives. A frame that ends later than
``T`` after the first beat of its last row (at a start of frame that follows
blanking, or after a last row that arrives slower than the others) has its
emitted rows held to neither bound, because the block cannot know earlier
that the frame has ended. Rows that leave at once after a short row or
``rx_rst_n`` (section 4.3) are held to the upper bound only. While
``out_tvalid`` is low, ``out_tdata``, ``out_tuser`` and ``out_tlast`` are 0.

The latency beyond the four-line offset is derived below, in ``pix_clk``
cycles. A pixel's latency runs from the ``rx_clk`` edge that takes its ingress
beat to the ``pix_clk`` edge at which the receiver takes its egress beat, so
every register on the path counts one period of its own clock. Output beat
``c-2`` of row ``r`` is formed by the window event of input beat ``c`` of row
``r+4``, which arrives four line intervals and two beats after the pixel. An
emitted row of section 4.2 has no input row. Its release takes the place of
that row's arrival, and it then reads one column per cycle.

The table lists the stages from ``in_tvalid`` to ``out_tvalid`` with
``rx_clk`` at 100 MHz (10.0 / 7.843 = 1.275 cycles), with the crossing phase
and the pacing error at their worst. Its columns hold:

* ``received``: the output rows whose row ``r+4`` arrives as input,
* ``emitted``: the emitted rows ``H-4`` to ``H-1``, whose capture and
  crossing terms belong to the first beat of row ``H-1``, from which the
  emission is paced,
* ``sof``: the emitted rows ``H-3`` to ``H-1`` after a start of frame at beat
  0, whose capture and crossing terms belong to the start of frame,
* ``reset``: the output beats that the emission forms after ``rx_rst_n`` for
  beats that the reset cleared from the crossing FIFO, whose terms belong to
  the first such beat.

================================================  ===================================  ========  =======  ======  ======
stage                                             registers                            received  emitted  sof     reset
================================================  ===================================  ========  =======  ======  ======
ingress capture, one ``rx_clk`` period            ``capture_valid``, ``capture_data``   1.275     1.275   1.275   1.275
FIFO write and crossing phase                     FIFO word, ``write_gray``             1.000     1.000   1.000   1.000
Gray pointer synchronizer                         ``first_stage``, ``second_stage``     2         2       2       2
pointer compare                                   ``write_gray_at_read``                1         1       1       1
FIFO output register                              ``read_valid``, ``read_data``         1         1       1       1
window request and clip store                     ``request_valid``, ``store_word``     1         1       1       1
SRAM read                                         macro address and enable              1         1       1       1
SRAM capture                                      ``read_data`` at the macro            1         1       1       1
row select                                        ``event_rows``                        1         1       1       1
window entry and logarithm                        ``taps``, ``quad_pixels``             1         1       1       1
quad records                                      ``quad_grid``, ``quad_center``        1         1       1       1
directional search (``SEARCH_LATENCY``)           ``valid_choice``, ``vote``            2         2       2       2
weighting and normalization (``WEIGHT_LATENCY``)  ``valid_stage[1]`` to ``[6]``         6         6       6       6
propagation (``PROPAGATE_LATENCY``)               ``valid_candidate``, ``valid_loop``   2         2       2       2
reconstruction and desaturation                   ``valid_stage[1]`` to ``[3]``         3         3       3       3
egress register                                   ``out_tvalid``, ``out_tdata``         1         1       1       1
look-ahead of two beats                                                                 2.550     2.000   2.000   2.550
emission pacing error, at most                                                          0         0       1       0
emission after ``rx_rst_n``, at most                                                    0         0       0       1
total, against 32                                                                      28.825    28.275   29.275  29.825
================================================  ===================================  ========  =======  ======  ======

The fixed stages sum to 24 cycles, and four kinds of term vary. The crossing
phase is the time from the change of ``write_gray`` to the first ``pix_clk``
edge that samples it, more than 0 and at most 1 cycle, since a change that
meets an edge is taken one period later. The capture register and the
look-ahead of received rows scale with the ``rx_clk`` period: 1.275 and 2.550
cycles at 100 MHz, 1 and 2 cycles with ``rx_clk`` at the ``pix_clk`` period.
The look-ahead of an emitted row is two columns at one per cycle, whatever the
receiver rate. The pacing error of emitted row ``H-4+j`` is ``(j+1)(Tp - T)``
for the pace ``Tp`` of section 4.2. Two unequal measured intervals are the
line time rounded down and up, and the shorter is taken. Two equal ones may
both be rounded up, and one less is taken. ``Tp`` therefore never exceeds
``T``, and the error is at most 0 and above ``-4(1 + f)``, where ``f`` is the
fraction of ``T``, so no emitted row leaves more than 8 cycles early. The
later beats of an emitted row leave 0.275 cycle earlier per beat than its
first, because the emission reads faster than the receiver sends.

A start of frame at beat 0 is itself the window event of column 0 for output
row ``H-4``. The emission is released in the next cycle, goes on from column
1, and paces rows ``H-3`` to ``H-1`` from that release. When the start of
frame reaches ``pix_clk`` before the pace has run out, the release waits for
the pace, as at the end of a frame at its height. A start of frame that comes
``T`` after the first beat of the last row, where the next row would have
begun, may reach ``pix_clk`` up to one cycle later than that beat did, since
each crossing phase lies between 0 and 1 cycle, and so after the pace has run
out. Rows ``H-3`` to ``H-1`` are then paced from the start of frame, and the
pacing error of row ``H-4+j`` is ``1 + j(Tp - T)``, at most +1. Row ``H-4``
itself is not delayed, since the release reads its column 1 no later than
beat 1 of a next row would have come.

``rx_rst_n`` clears the crossing FIFO, and a beat that it holds, or that its
output register holds, when the reset reaches ``pix_clk`` is lost. The reset
clears the ready flag of the write side at once, and a two-stage
``hrc_sync`` carries it to ``pix_clk``, one stage ahead of the write pointer.
The frame ends in the first cycle in which the synchronized flag is low, and
no beat is taken in that cycle. The emission reads in the
next cycle, from the first column that was lost, and forms the output beats
that the lost beats would have formed. The first lost beat would have been
taken no earlier than the cycle in which the frame ends, so the emission
forms its output beat at most one cycle later. The later columns follow one
per cycle, and each leaves at most one cycle later than its beat would have
been taken. A beat that was never sent counts as taken one interval ``S``
after the last beat taken, which is the assertion of the reset when the
input stopped before it. The block cannot end the frame before the reset
arrives, so the output beats of such a row leave later the longer the input
stops ahead of the reset, and ``S`` grows with them.

The worst case is therefore 29.825 cycles, on the output beats that the
emission forms after ``rx_rst_n``. It is 29.275 on emitted rows after a
start of frame at beat 0 and 28.825 on received rows. The final revision
adds no cycle (section 13.7), so the bound of 32 cycles holds with 2.175 to
spare. That is less than the three cycles set aside for the final revision:
with three added, received rows and the emitted rows of a frame that ends at
its height would stay within the bound, with 0.175 to spare, but the two
cases above would miss it by 0.825 and 0.275 cycle. No run of the testbench
reaches either case at its worst, since the case generator refuses an
``rx_rst_n`` that clears beats from the crossing FIFO, and no run prints an
excess above 28.83 cycles. The directed latency test below reaches both.

The testbench takes ``T`` for a pixel of row ``r`` as the longest interval
between the first beats of rows ``r`` to ``r+4`` and of the last rows of the
frame, and prints the largest excess of latency over ``4T`` on every run.
The figures below come from the RTL of the nine-row window.

==========  ====================  ========  ========================  ======
run         ``rx_clk``            ``T``     worst pixel               excess
==========  ====================  ========  ========================  ======
workload    100 MHz               1,346.42  frame 0, row 0, beat 879  28.83
latency     100 MHz, 24 phases    1,340.05  frame 7, row 0, beat 0    28.22
throughput  ``pix_clk`` period    1,024.00  every beat                27.83
==========  ====================  ========  ========================  ======

In the workload every row has 1,024 beats back to back, so row ``r+4``
arrives exactly ``4T`` after row ``r``. At the worst pixel the write of the
look-ahead beat falls on a ``pix_clk`` edge, a crossing phase of 1, and the
excess is 1.275 + 1 + 24 + 2.550 = 28.825. In the throughput run ``rx_clk``
starts 1.3 ns after ``pix_clk`` with the same period, every write is sampled
6.543 ns later (a phase of 0.834), and every beat reaches 1 + 0.834 + 24 + 2 =
27.834. The latency run has frames of four rows, so every output row is
emitted, and the phase of ``rx_clk`` is stepped by 1/24 of a period from one
frame to the next. Its worst pixel, the first beat of the first emitted row of
frame 7, has a crossing phase of 0.992 and a pacing error of -0.048:
1.275 + 0.992 + 24 + 2 - 0.048 = 28.219.

``make latency-margin`` runs the phase-swept latency run at two fractions of
``T``, one of them just above one half, where two equal measured intervals
may both be rounded up (36 ``rx_clk`` cycles of row blanking, ``T`` =
1,351.52), and the workload, on the RTL with three cycles added to every
pixel, and fails if any pixel then misses the bound. Its runs hold neither
of the two cases above.

``make latency-worst`` is a directed test of the RTL, apart from the
testbench, that ends frames in the cases above with the phases swept, takes
``T`` as the testbench does, and holds every egress pixel to
``4T + 26 + P + 2S`` and, where its rows arrive one beat per ``rx_clk``
cycle at 100 MHz or faster, to ``4T + 32``. Every pixel must also leave
exactly once with its input value, which the test keeps below the clip
level. Its cases of the end of a frame and the largest excess over ``4T``
that each reached on the RTL of release 1.4 are listed below.

======================================================  =========  ========  =========
case                                                    scenarios  derived   measured
======================================================  =========  ========  =========
``rx_rst_n`` clears beats from the FIFO, 100 MHz        3,200      29.825    29.825
``rx_rst_n`` after the input stops, ``pix_clk`` rate    1,536      29.000    29.000
start of frame at beat 0 after the pace, 100 MHz        796        29.275    29.274
======================================================  =========  ========  =========

The first two figures need the FIFO write of the first lost beat to meet a
``pix_clk`` edge exactly, and 1 ps away from it they are 29.8249 and
28.9999. The third derivation takes both the crossing phase of the
start of frame and ``Tp = T`` at their limits, which beat times in whole
``rx_clk`` cycles reach only as the fraction ``f`` of ``T`` vanishes. The
most is then ``29.275 - 2f``, and the test reaches it at ``f`` = 0.00064
with 125 cycles of row blanking. In the second case, the pixels whose input
stopped more than one beat interval ahead of the reset leave up to 33.50
cycles beyond ``4T`` when the reset comes 8.5 cycles after the last beat,
and they keep at least 1.0 cycle from ``4T + 26 + P + 2S`` with ``S``
counted to the reset. The final revision's and the metal change's RTL give
the same figures (``make final-latency-worst`` and ``make
metal-latency-worst``).

The test also runs the cases that the testbench's checks do not reach, and
holds them to the rules of sections 4.2 and 7, as listed below. A row of
the next frame arrives, for the emitted row that it catches up, when the
beat that would form each pixel is taken, and the pixel must leave within
``P + 25`` cycles of it (one and two more for columns 1,022 and 1,023).

=====================================================  =========  ================================================
case                                                   scenarios  smallest margin
=====================================================  =========  ================================================
one stop of 1 to 48 cycles a row, in any row           624        ``4T + 26 + P + 2S``: 1.000
two to eight stops in the row that forms the pixels    42         ``4T + 26 + P + 2S``: 1.000
next frame catches up the emitted rows                 601        arrival of the next frame's row: 0.000
frames that end at their height, nothing after         516        ``4T + 26 + P + 2S``: 1.000
=====================================================  =========  ================================================

In the stop cases the largest excess over ``4T`` from the rows' first beats
is 90.03 cycles, and with ``4T`` taken that way three stops of 8 cycles
ahead of a pixel's column miss the figure by 9.20 cycles, so ``4T`` is
taken at the pixel's column as stated above. The catch-up case catches up
2,057 of 2,404 emitted rows. Every pixel of the last four cases keeps at
least 56.36 cycles above the lower bound where it applies, and 3.175 below
``4T + 32`` where it applies. Emitted rows that no next frame catches up
leave at most 5.997 cycles early, as ``-4(1 + f)`` gives at their line time.

``make latency-worst-bad`` shows the test refusing both bounds lowered by
one cycle, ``4T + 32`` lowered by the three cycles of the final revision
(cases 1 and 3 then miss it), an output row that never leaves, ``S`` taken
without the stops, a caught-up row held one cycle ahead of the next frame's
row or to the lower bound, the early limit lowered to 5 cycles, and a log
cut short or without its verdict.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has two clocks, whose names in the constraints equal their ports.
They are listed below.

+-------------+----------------------+------------------+----------------------------------------------+
| clock       | func                 | shift            | clocks                                       |
+=============+======================+==================+==============================================+
| ``pix_clk`` | 7.843 ns (127.5 MHz) | 40.0 ns (25 MHz) | every register outside the ``rx_clk``        |
|             |                      |                  | domain, and the 18 SRAMs                     |
+-------------+----------------------+------------------+----------------------------------------------+
| ``rx_clk``  | 10.0 ns (100 MHz)    | 40.0 ns (25 MHz) | the ingress capture registers, the FIFO      |
|             |                      |                  | words and write pointer, and the             |
|             |                      |                  | synchronizers of the read pointer            |
+-------------+----------------------+------------------+----------------------------------------------+

The two clocks are asynchronous. Only the words of the crossing FIFO, its
Gray pointers and the reset releases pass between them. The FIFO holds 16
words of 51 bits (48 data, 2 ``in_tuser`` and 1 ``in_tlast``) in flip-flops,
and each pointer passes a two-stage ``hrc_sync`` into the other domain.

8.2 Modes
---------

The two modes and their case values are listed below. The case values are set
as constants in the constraints of each mode.

=========  ===========  =============  ====================  =====================================
mode       ``scan_en``  ``test_mode``  clocks                use
=========  ===========  =============  ====================  =====================================
``func``   0            0              7.843 ns and 10.0 ns  operation
``shift``  1            1              40 ns and 40 ns       loading and unloading the scan chains
=========  ===========  =============  ====================  =====================================

Capture cycles of a scan test run with ``scan_en`` low and ``test_mode`` high
at the shift frequency. They need no mode of their own, because their data
paths are those of ``func`` at about five times the period, and the paths
that ``test_mode`` selects are timed in ``shift``.

8.3 Clock gates
---------------

Every clock gate is an ``hrc_clock_gate`` wrapper on ``sg13g2_slgcp_1``. The
test enable of the section gates is driven by ``scan_en``, and that of the
61 gates of the power measures by ``test_mode``, so every gate passes the
clock throughout shift. In capture, the section gates follow their enables
and the measures' gates stay open, so the registers behind them load in
every capture cycle, as they did before the measures.

Each pipeline section after the crossing FIFO has one gate next to the root
of its subtree, enabled by the valid of that section. Below the gates of the
window and the weighting, and in the search units, the gates of the power
measures P1 to P3 of section 14.3 load registers only for quads with a clip
flag, and in the line buffers two gates of measure P5, on the trunk, clock
the write queue and the input row only in the cycles that load them. The
SRAM clock pins
are on an ungated branch, which is timed to arrive early (section 11.4), and
each macro is enabled on ``A_MEN`` only for its own accesses. With no valid
beat in the pipeline, the trunk, the read side of the FIFO, the control
logic's counters and configuration copies, the line buffers' request stages
and the spare flip-flops stay clocked, about 770 flip-flops in all. On the ``rx_clk`` side the FIFO words are
written only on valid beats.

A root gate sees the clock about 2.0 ns before the registers that it feeds
(planned, with the gate 1.0 ns from the root and the registers at 3.0 ns).
The enable, launched by a register at 3.0 ns, therefore has 7.843 - 0.235 -
2.0 - 0.40 - 0.26 = 4.9 ns for its logic, after 0.40 ns of clock to output
and 0.26 ns of gate setup at the slow corner. The valids are registered, so
this is ample.

8.4 Resets and synchronizers
----------------------------

Each reset input is asserted asynchronously and released through a two-stage
``hrc_reset_sync`` in its own domain. Its synchronized value also passes into
the other domain, where it acts only as a synchronous clear. The path of each
reset is listed below.

+---------------+-----------------+--------------------------------+--------------------------------------+
| reset         | synchronized in | in its own domain              | in the other domain                  |
+===============+=================+================================+======================================+
| ``pix_rst_n`` | ``pix_clk``     | resets every ``pix_clk``       | asserts the ``rx_clk`` reset         |
|               |                 | register, released at the      | synchronizer at once, so that every  |
|               |                 | second rising edge of          | ``rx_clk`` register is reset, and is |
|               |                 | ``pix_clk``                    | released through it in ``rx_clk``    |
+---------------+-----------------+--------------------------------+--------------------------------------+
| ``rx_rst_n``  | ``rx_clk``      | resets every ``rx_clk``        | passes a two-stage ``hrc_sync`` into |
|               |                 | register, released at the      | ``pix_clk``, where it clears the     |
|               |                 | second rising edge of          | FIFO read side, discards a partial   |
|               |                 | ``rx_clk``                     | packet and ends a frame in progress  |
+---------------+-----------------+--------------------------------+--------------------------------------+

The ingress therefore takes beats from the third rising edge of ``rx_clk``
after ``rx_rst_n`` rises and after the ``pix_clk`` synchronizer releases, as
section 4.5 states. The synchronized pix reset is the only reset that
reaches the other domain asynchronously, and only as the assertion of that
domain's own reset synchronizer.

With ``test_mode`` high, each ``hrc_reset_sync`` passes its reset input
straight through, so that the reset ports act directly on the registers in
scan test.

8.5 Scan chains
---------------

Every register is a scan register on one of 16 chains, which are listed
below. The length of chain 0 is planned from the FIFO size.

=======  ===========  ==============================  ==================================================
chain    clock        ports                           registers
=======  ===========  ==============================  ==================================================
0        ``rx_clk``   ``scan_in[0]``,                 every ``rx_clk`` register, about 890: 816 bits of
                      ``scan_out[0]``                 FIFO words, 52 capture bits, pointers and
                                                      synchronizers
1 to 15  ``pix_clk``  bits 1 to 15                    the ``pix_clk`` registers, in chains within two
                                                      registers of each other's length
=======  ===========  ==============================  ==================================================

No chain mixes clocks. The first stage of every synchronizer is stitched
directly before its second stage, so that no chain ends on it and no
``scan_out`` is driven by a register that samples the other domain.
The chains are stitched in placement order, and their lengths are fixed when
they are stitched. The SRAMs are on no chain. Their BIST inputs are tied low
and ``A_DLY`` high, and the capture registers at their outputs are scan
registers. The chains shift at 25 MHz.

9 Floorplan
===========

9.1 Outline and core
--------------------

The outline is a rectangle of 1.6 to 1, with the ingress on the west edge,
the egress on the east edge, and clocks, resets and scan on the north edge.
Its size follows from the macro stack and the utilization of section 9.6, and
it is fixed from the routed base revision at RTL freeze. The planned core is
derived below.

+----------------------------+------------------------+----------------------------------------------+
| quantity                   | value                  | derivation                                   |
+============================+========================+==============================================+
| macro                      | 0.1501 mm2             | 784.48 x 191.34 um, from the macro's         |
|                            |                        | abstract                                     |
+----------------------------+------------------------+----------------------------------------------+
| 18 macros                  | 2.702 mm2              | 18 x 0.1501                                  |
+----------------------------+------------------------+----------------------------------------------+
| stack                      | 2,473.44 x 654.02 um   | 3 x 784.48 + 2 x 60 wide, 3 x 191.34 + 80    |
|                            |                        | tall                                         |
+----------------------------+------------------------+----------------------------------------------+
| two stacks, excluded       | 3.235 mm2              | macros 2.702, channels 2 x 80 x 2,473.44 um  |
|                            |                        | = 0.396, gaps 6 x 2 x 60 x 191.34 um = 0.138 |
+----------------------------+------------------------+----------------------------------------------+
| cells of the base, planned | 1.80 mm2               | estimate, with scan, tree and repair         |
+----------------------------+------------------------+----------------------------------------------+
| core at 60%                | 6.235 mm2              | 1.80 / 0.60 + 3.235                          |
+----------------------------+------------------------+----------------------------------------------+
| core at 1.6 to 1           | 3.159 x 1.974 mm       | width sqrt(1.6 x 6.235), leaving a band of   |
|                            |                        | 1,974 - 2 x 654.02 = 666 um, which is set to |
|                            |                        | 670 um                                       |
+----------------------------+------------------------+----------------------------------------------+
| core height                | 1,976.94 um            | 2 x 654.02 + 670 = 1,978.04, rounded to 523  |
|                            |                        | rows of 3.78 um                              |
+----------------------------+------------------------+----------------------------------------------+
| die                        | 3,223.58 x 2,014.74 um | core height plus 2 x 18.90 um (5 rows),      |
|                            |                        | width 1.6 times the height                   |
+----------------------------+------------------------+----------------------------------------------+
| core width                 | 3,184.80 um            | die width less 2 x 19.20 um (40 sites), in   |
|                            |                        | whole sites                                  |
+----------------------------+------------------------+----------------------------------------------+
| band height                | 668.90 um              | 1,976.94 - 2 x 654.02                        |
+----------------------------+------------------------+----------------------------------------------+
| east region width          | about 711 um           | 3,184.80 less the stack                      |
+----------------------------+------------------------+----------------------------------------------+
| utilization at 1.80 mm2    | 58.8%                  | 1.80 / (3,184.80 x 1,976.94 um = 6.296 mm2,  |
|                            |                        | less 3.235)                                  |
+----------------------------+------------------------+----------------------------------------------+

The die of 6.495 mm2 is under the limit of 7 mm2. A die of 7 mm2 at 1.6 to 1
with the same margins would hold a core of 6.79 mm2, so the base may reach
0.60 x (6.79 - 3.24) = 2.14 mm2 of cells, 19% over the estimate, before the
limit binds.

The outline was fixed again for the nine-row window at RTL freeze, by the
same derivation, with the band set in whole rows so that the routed base
fills 60% (section 9.6), and with the western gap widened to 170 um and the
eastern to 80 um for the line-buffer taps (section 9.3). The frozen figures
are listed below, from the layout of run R10.

+----------------------------+------------------------+----------------------------------------------+
| quantity                   | frozen value           | derivation                                   |
+============================+========================+==============================================+
| stack                      | 2,603.68 x 654.02 um   | 3 x 784.48 + 170.24 + 80.00 wide             |
+----------------------------+------------------------+----------------------------------------------+
| band height                | 589.52 um              | 1,897.56 - 2 x 654.02, for a band of 590 um  |
|                            |                        | rounded to whole rows                        |
+----------------------------+------------------------+----------------------------------------------+
| core height                | 1,897.56 um            | 502 rows of 3.78 um                          |
+----------------------------+------------------------+----------------------------------------------+
| die                        | 3,096.58 x 1,935.36 um | core height plus 2 x 18.90 um, width 1.6     |
|                            | (5.993 mm2)            | times the height                             |
+----------------------------+------------------------+----------------------------------------------+
| core width                 | 3,058.08 um            | die width less 2 x 19.20 um, 6,371 sites     |
+----------------------------+------------------------+----------------------------------------------+
| east region width          | 454.40 um              | 3,058.08 less the stack of 2,603.68          |
+----------------------------+------------------------+----------------------------------------------+
| core outside the stacks    | 2.397 mm2              | 3,058.08 x 1,897.56 um = 5.803 mm2, less     |
|                            |                        | 2 x 2,603.68 x 654.02 um = 3.406 mm2         |
+----------------------------+------------------------+----------------------------------------------+

The outline of the seven-row base, frozen earlier at 2,981.66 x 1,863.54 um
(run R08), is replaced by this one.

9.2 Macro rows
--------------

The 18 macros stand in six rows of three. Each is 784.48 by 191.34 um with
all its pins on one long edge, which is the south edge in orientation R0. A
north stack and a south stack of three rows leave the band across the middle
of the core. In each row the macros start at 0, 954.72 and 1,819.20 um from
the west core edge (784.48 um plus each gap, rounded up to whole sites), so
the western gaps are 170.24 um and the eastern ones 80.00 um, and the stack is
flush with the west edge and 2,603.68 um wide. N1 lies on the north
core edge and S1 on the south one, N2 stands back to back with N3, and S2
with S3. The rows are listed below from north to south, with their lower
edges above the south core edge in the frozen outline (section 9.1).

+------+-------------+---------+----------------------+------------------------------------------+
| row  | lower edge  | orient. | pins face            | contents, west to east                   |
+======+=============+=========+======================+==========================================+
| N1   | 1,706.22 um | R0      | south, into CN       | even banks of lines 0, 1 and 2           |
+------+-------------+---------+----------------------+------------------------------------------+
| N2   | 1,434.88 um | MX      | north, into CN       | odd banks of lines 0, 1 and 2            |
+------+-------------+---------+----------------------+------------------------------------------+
| N3   | 1,243.54 um | R0      | south, into the band | line 3 even bank, line 3 odd bank, ratio |
|      |             |         |                      | row even bank                            |
+------+-------------+---------+----------------------+------------------------------------------+
| S3   | 462.68 um   | MX      | north, into the band | line 4 even bank, line 4 odd bank, ratio |
|      |             |         |                      | row odd bank                             |
+------+-------------+---------+----------------------+------------------------------------------+
| S2   | 271.34 um   | R0      | south, into CS       | odd banks of lines 5, 6 and 7            |
+------+-------------+---------+----------------------+------------------------------------------+
| S1   | 0           | MX      | north, into CS       | even banks of lines 5, 6 and 7           |
+------+-------------+---------+----------------------+------------------------------------------+

Each line of the outer rows has its even bank in N1 or S1 and its odd bank
straight across the channel in N2 or S2, so the even and odd select of a line
sits between its two macros.

9.3 Channels, gaps and regions
------------------------------

The regions between and beside the macros are listed below.

+--------------+-------------------------+------------------------------------------------------+
| region       | size                    | contents                                             |
+==============+=========================+======================================================+
| channel CN   | 2,604 x 80 um           | capture registers and even and odd select of lines 0 |
|              |                         | to 2                                                 |
+--------------+-------------------------+------------------------------------------------------+
| channel CS   | 2,604 x 80 um           | capture registers and even and odd select of lines 5 |
|              |                         | to 7                                                 |
+--------------+-------------------------+------------------------------------------------------+
| gaps         | 170.24 um (west) and    | the buses between the channels and the band, the     |
|              | 80.00 um (east), 12     | north pins' wires, and cells in two rows of every    |
|              |                         | ten                                                  |
+--------------+-------------------------+------------------------------------------------------+
| band         | 2,604 x 590 um          | the units of the west and middle of the data flow    |
|              |                         | (section 9.4)                                        |
+--------------+-------------------------+------------------------------------------------------+
| east region  | 454 x 1,898 um          | weighting, reconstruction and egress                 |
+--------------+-------------------------+------------------------------------------------------+

Each channel sends about 290 wires to the band through its two gaps (planned):
three read buses of 64 bits, one write bus of 64 bits and about 30 address
and enable lines. Along the channel, 80 um offer 2 x 190 horizontal tracks
on Metal3 and Metal5 at 0.42 um pitch against at most about 220 wires side
by side. With eight lines read at every event, the placer puts the row
select next to the western gaps, and with gaps of 60 um global routing
overflowed by 10,500 tracks, two thirds of it in the western gaps and along
the band's edges (run R10). The western gaps were widened to 170 um, which
offers 2 x 355 vertical tracks on Metal2 and Metal4, and the eastern ones to
80 um.

Two rows of every ten in a gap are open to cells. The buses turn at both
ends of a gap, so the last 30 um before the band, and the channel's crossing
with 20 um of the channel on either side, hold no cells. A partial blockage
of 30% had given the global placer a share of the gaps, but legalization
treated it as a full one and moved the 1,300 cells that the placer had put
there up to 300 um, to the gap mouths. Their long wires missed placed timing
by 1.4 ns, and the mouths overflowed in global routing (run R11).

Standard cells keep 8 um from the pin edge of every macro, where hold
buffers and the capture registers' wires need room to reach the pins, and 4
um from its other edges. These keep-outs lie in the channels, the gaps, the
band and the east region.

9.4 Placement of the units
--------------------------

The pipeline runs west to east. The place of each unit is listed below.

+------------------------+------------------------+----------------------------------------------+
| unit                   | module                 | place                                        |
+========================+========================+==============================================+
| ingress                | ``hrc_ingress``        | band, west end, at the west pins             |
+------------------------+------------------------+----------------------------------------------+
| crossing FIFO          | ``hrc_cdc_fifo``       | band, west end                               |
+------------------------+------------------------+----------------------------------------------+
| configuration,         | ``hrc_config``,        | band, between the FIFO and the window        |
| control, clip          | ``hrc_control``,       |                                              |
| detection              | ``hrc_clip``           |                                              |
+------------------------+------------------------+----------------------------------------------+
| line buffers           | ``hrc_linebuf``        | capture registers and selects in CN and CS,  |
|                        |                        | those of lines 3 and 4 at the band's edges,  |
|                        |                        | and the sequencing in the band               |
+------------------------+------------------------+----------------------------------------------+
| window                 | ``hrc_window``         | band, about two thirds along, under the east |
|                        |                        | gaps (x about 1,650 um)                      |
+------------------------+------------------------+----------------------------------------------+
| directional search     | ``hrc_search``         | band, around the window and east of it       |
+------------------------+------------------------+----------------------------------------------+
| propagation            | ``hrc_propagate``      | band, east end, between the two ratio-row    |
|                        |                        | banks                                        |
+------------------------+------------------------+----------------------------------------------+
| weighting              | ``hrc_weight``         | east region, west part                       |
+------------------------+------------------------+----------------------------------------------+
| reconstruction         | ``hrc_reconstruct``    | east region                                  |
+------------------------+------------------------+----------------------------------------------+
| egress                 | ``hrc_egress``         | east region, at the east edge                |
+------------------------+------------------------+----------------------------------------------+

The window at two thirds of the band sits where the channel buses enter it
through the east gaps. The rough density of each region at 8 directions is
listed below. It spreads the planned instance counts at 15.9 um2 each (1.80
mm2 over 113,000), with the tree and repair cells shared by area and 0.02 mm2
of capture logic left in the channels.

===========  =========  ==============  =======
region       area       cells, planned  density
===========  =========  ==============  =======
band         1.654 mm2  1.23 mm2        75%
east region  1.406 mm2  0.55 mm2        39%
both         3.061 mm2  1.78 mm2        58%
===========  =========  ==============  =======

The band is the densest region on this estimate, and the east region has
room. The two regions meet over the full height of the band, and the
placement is not fenced by region, so the search units spread east of the
window toward the weighting. The density of each region is measured at the
first placement.

9.5 Pins
--------

The pins are placed as listed below. A pin on the north edge can leave only
over a gap or over the east region, because row N1 lies along that edge.
``rx_clk`` and chain 0 serve the west end of the band, and ``pix_clk`` enters
between the line buffers that it clocks.

+--------+--------------------------------------+---------+--------------------------------------+
| side   | ports                                | layer   | place                                |
+========+======================================+=========+======================================+
| west   | ``in_tdata``, ``in_tvalid``,         | Metal3  | centred on the band, 5.04 um apart   |
|        | ``in_tuser``, ``in_tlast`` (52 pins) |         |                                      |
+--------+--------------------------------------+---------+--------------------------------------+
| east   | ``out_tdata``, ``out_tvalid``,       | Metal3  | centred on the core, 5.04 um apart   |
|        | ``out_tuser``, ``out_tlast`` (55     |         |                                      |
|        | pins)                                |         |                                      |
+--------+--------------------------------------+---------+--------------------------------------+
| north  | ``rx_clk``, ``rx_rst_n``,            | Metal4  | over the west gap of N1, 10 um apart |
|        | ``scan_in[0]``, ``scan_out[0]``      |         |                                      |
+--------+--------------------------------------+---------+--------------------------------------+
| north  | ``pix_clk``, ``pix_rst_n``           | Metal4  | over the east gap of N1, 10 um apart |
+--------+--------------------------------------+---------+--------------------------------------+
| north  | ``scan_en``, ``test_mode``,          | Metal4  | centred over the east region, 12 um  |
|        | ``scan_in[15:1]``,                   |         | apart                                |
|        | ``scan_out[15:1]``                   |         |                                      |
+--------+--------------------------------------+---------+--------------------------------------+

Pins of one edge are at least 5 um apart and at least 5 um from the die's
corners. The outline of run R10 left no room east of the stack for the 32
north pins at 15 um, which put three of them in the north-east corner,
0.48 um apart. The floorplan check now measures the spacing.

9.6 Utilization
---------------

Utilization is the whole standard-cell area of the routed design, fill and
decap excluded, over the core area outside the macros, the gaps between them
and their pin channels. Cells in the channels and gaps count in the area,
while the channels and gaps do not count in the core, so the figure errs
high. It is not the figure that placement tools print, which counts the
macros over the whole core.

Utilization is 60% on the routed base revision at RTL freeze, with scan, the
clock tree and repair in, and the outline is fixed from it. It is at most 65%
after the final revision, which may therefore grow the cell area by a
factor of 65 / 60 = 1.083, that is by 8.3% or 0.15 mm2 at 1.80 mm2, repair
included. The final revision's estimate of about 8% more logic would reach
64.8% if it applied to the whole block, so a trial synthesis of the final
revision is made before the outline is frozen.

The outline frozen at RTL freeze of the nine-row window is 3,096.58 by
1,935.36 um (5.993 mm2, 1.600 to 1), with the pins and macro placement of
sections 9.2 and 9.5 (run R10). The routed base fills it to 59.9% (1.436 of
2.397 mm2). The band is set in whole rows of 3.78 um: bands of 566 and 576 um
with narrower gaps gave 61.3% and 60.1% with far more routing overflow
(section 9.3). The final revision, laid out on the same floorplan, fills it
to 63.7% (1.528 mm2, run R10F), against the limit of 65%. With the gaps
of section 9.3 the routed base of release 1.0 fills it to 60.3% (1.445 mm2,
run R11) and the final revision to 63.4% (1.520 mm2, run R11F).

With the spare cells of section 9.7, the routed base of release 1.1 fills
the outline to 60.6% (1.454 mm2, 59.8% without the spares, run R12) and the
final revision to 64.3% (1.542 mm2, 63.5% without them, run R12F), against
the limit of 65%. The base's figure at freeze stays the 60.3% of run R11.

9.7 Spare cells
---------------

Spare cells allow a logic fix to be made in the metal layers alone once the
base layers are committed. They are placed at the floorplan stage as fixed
instances named ``spare_<region>_<nn>_<cell>``, before the power grid, so the
final revision, which starts from the base's floorplan, holds the same cells
in the same places. Each cluster contains the cells listed below, in two rows
45.12 um wide.

==================  =================================  =====  ===================
cell                function                           count  inputs
==================  =================================  =====  ===================
``sg13g2_inv_2``    inverter                           2      tied low
``sg13g2_nand2_2``  NAND2                              2      tied low
``sg13g2_nor2_2``   NOR2                               2      tied low
``sg13g2_a21oi_2``  AND-OR-invert                      1      tied low
``sg13g2_o21ai_1``  OR-AND-invert                      1      tied low
``sg13g2_xor2_1``   XOR2                               1      tied low
``sg13g2_mux2_2``   MUX2                               1      tied low
``sg13g2_buf_2``    buffer                             1      tied low
``sg13g2_buf_8``    buffer, strong                     1      tied low
``sg13g2_dfrbp_1``  flip-flop with asynchronous reset  2      ``pix_clk``, D low,
                                                              reset high
``sg13g2_slgcp_1``  clock gate with test enable        1      ``pix_clk``, enable
                                                              and test enable low
``sg13g2_tielo``    tie low                            4      none
``sg13g2_tiehi``    tie high                           1      none
==================  =================================  =====  ===================

Every input is tied to a tie cell of its own cluster, at most eight inputs
to a tie cell, and every output is left open. The tie nets are named
``spare_<region>_<nn>_low_<k>`` and ``spare_<region>_<nn>_high_0``. The flip-flops and the clock
gate are on ``pix_clk``, so the clock tree builder balances them with the
registers around them and a metal change connects only data and outputs.
Because their data and enable pins are tied, they add no timed or
unconstrained endpoint. The spare flip-flops have no scan twin and are on no
scan chain. Placement, resizing and buffer removal must leave the spares
unchanged, so the cells with no clock and every tie net are marked do not
touch. The clocked cells are only fixed in place, because the clock tree
builder must reconnect their clock pins.

A metal change adds a wire from the logic to a spare and one back. Every
standard-cell place lies within 250 um of a cluster centre, measured along x
plus along y, so the two wires are at most 500 um long. On Metal2 to Metal5 at
the layout's 0.173 fF/um they load the spare with about 95 fF, pins
included, and add about 45 ps of wire delay. At the slow corner, with an
input slew of 0.3 ns, a spare of drive 2 then switches in at most 0.61 ns with
an output slew of at most 0.63 ns. The drive-1 XOR2 and OR-AND-invert take
1.09 and 1.22 ns with slews of 1.22 and 1.44 ns. These stay well inside the
kit's slew limit of 2.51 ns and the cycle of 7.843 ns.

The clusters stand on a grid in each region, with the fewest columns c and
rows r for which w / 2c + h / 2r is at most 250 um in a region of width w and
height h. In a gap each cluster takes the open rows nearest its place on
the grid. The clusters of each region are listed below.

==================================  ==================  ========
region                              size                clusters
==================================  ==================  ========
band                                2,604 x 590 um      13 x 2
east region                         454 x 1,898 um      2 x 7
channel CN                          2,604 x 80 um       7 x 1
channel CS                          2,604 x 80 um       7 x 1
western gaps, inner segments        170 x 383 um        1 x 2 each
eastern gaps, inner segments        80 x 383 um         1 each
outer gap segments, logic only      170 or 80 x 191 um  1 each
all                                                     64
==================================  ==================  ========

The inner segment of a gap lies between the band and a channel, and the
outer one between the channel and the core edge. The outer segments hold
only the input buffers of the north and south pins and no register, so
their clusters are the second row alone, without flip-flops, clock gate
and the two ties that serve them. With clocked clusters there, the
``pix_clk`` tree drew wires into all four segments, and global routing
overflowed by about 250 tracks more round the crossing of channel CN and
the eastern gap.

The 64 clusters hold 948 spare cells and 312 tie cells, 0.020 mm2 of cell
area in all. This raises utilization by 0.8 points.

10 Power grid
=============

10.1 Structure
--------------

The grid is built on the layers listed below.

+-----------+-------------+---------+--------------------------+------------------------------------+
| layer     | direction   | width   | pitch per net            | use                                |
+===========+=============+=========+==========================+====================================+
| Metal1    | east-west   | 0.44 um | 7.56 um, one rail at     | cell rails, VDD and VSS            |
|           |             |         | each row edge            | alternating                        |
+-----------+-------------+---------+--------------------------+------------------------------------+
| Metal5    | east-west   | 3.0 um  | 20 um, VDD and VSS 10 um | over the SRAMs only, crossing      |
|           |             |         | apart                    | their supply pins                  |
+-----------+-------------+---------+--------------------------+------------------------------------+
| TopMetal1 | north-south | 2.0 um  | 50.4 um, VDD and VSS     | full core height, the block's      |
|           |             |         | 25.2 um apart            | supply pins                        |
+-----------+-------------+---------+--------------------------+------------------------------------+
| TopMetal2 |             |         |                          | none, left to the chip             |
+-----------+-------------+---------+--------------------------+------------------------------------+

Every Metal1 rail is joined to each TopMetal1 strap of its net by a via
stack where they cross. The TopMetal1 pitch places a strap of each net over
every 60 um gap between macros, for the rails that run through it. Metal5
carries no straps over the standard cells, because a strap there would cut
the rails beneath it off from their via stacks.

Each SRAM has its supplies on upright Metal4 pins. ``VDD!`` lies within 38.8
um of the pin edge, ``VDDARRAY!`` beyond 45.5 um, and ``VSS!`` runs the full
height. ``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS. The
Metal5 straps over the SRAMs cross all of these pins, two of each net within
the ``VDD!`` strip in either orientation, and meet every TopMetal1 strap of
their net. They are 3.0 um wide because a narrower strap takes no TopVia1
under a 2.0 um TopMetal1 strap.

10.2 Static drop
----------------

The static drop on each of VDD and VSS is at most 2.5% of the supply, which is
30 mV at the typical 1.20 V. It is analysed at the power of the workload run,
with each net fed at the points where the chip's TopMetal2 straps cross the
block's TopMetal1 straps, at the pitch that the integration notes assume
(section 6 of *Ouse-HRC integration notes*). The drop of the chip adds to
that of the block.

For 1 A spread evenly over the 6.296 mm2 core (1.59e-7 A/um2), the grid gives
the drops listed below.

+----------------------+------------+------------------------------------------------------------+
| part                 | drop per   | derivation                                                 |
|                      | ampere     |                                                            |
+======================+============+============================================================+
| Metal1 rail between  | 0.12 mV    | a strip 7.56 um wide feeds 1.20e-6 A/um into a rail of     |
| straps               |            | 0.135 / 0.44 = 0.307 ohm/um, fed from both ends 50.4 um    |
|                      |            | apart, i x r x L^2 / 8                                     |
+----------------------+------------+------------------------------------------------------------+
| via stack, Metal1 to | 1.45 mV    | 6.05e-5 A per crossing (50.4 x 7.56 um) through about 24   |
| TopMetal1            |            | ohm (four cuts of 20 ohm on each of four levels, one top   |
|                      |            | cut of 4 ohm)                                              |
+----------------------+------------+------------------------------------------------------------+
| TopMetal1 strap      | 0.42 mV    | 8.0e-6 A/um into 0.021 / 2.0 = 0.0105 ohm/um, fed at the   |
| between feeds        |            | assumed pitch of 200 um                                    |
+----------------------+------------+------------------------------------------------------------+
| total per rail       | 2.0 mV     |                                                            |
+----------------------+------------+------------------------------------------------------------+

The 30 mV limit would be reached at about 15 A. The SRAMs take 8 x 68.9 +
80.0 + 68.9 + 0.5 x 80.0 = 740 pJ per window event at the typical corner
(eight line reads, one line write, one ratio-row read and half a ratio-row
write), which is 94 mW or 79 mA at one event per ``pix_clk`` cycle. Even at 1
A the estimate gives 2 mV. These are estimates, and the figure that counts is
the analysed one.

11 Timing budget
================

11.1 Clocks and margins
-----------------------

Setup is met at the slow corner (1.08 V, 125 C), and hold at the slow corner
and at the fast corner (1.32 V, -40 C for the cells and -55 C for the SRAM
model, which is the only fast SRAM model in the kit). The margins are listed
below.

+------------------------------------+------------------------------------------+----------------------+
| item                               | ``pix_clk``                              | ``rx_clk``           |
+====================================+==========================================+======================+
| period in ``func``                 | 7.843 ns                                 | 10.0 ns              |
+------------------------------------+------------------------------------------+----------------------+
| period in ``shift``                | 40.0 ns                                  | 40.0 ns              |
+------------------------------------+------------------------------------------+----------------------+
| setup uncertainty                  | 0.235 ns                                 | 0.300 ns             |
+------------------------------------+------------------------------------------+----------------------+
| hold uncertainty                   | 0.050 ns                                 | 0.050 ns             |
+------------------------------------+------------------------------------------+----------------------+
| OCV on cells and nets              | 5%, derates 1.05 late and 0.95 early     | the same             |
+------------------------------------+------------------------------------------+----------------------+
| insertion delay, slow corner       | at most 3.0 ns, SRAM clock pins included | not limited          |
+------------------------------------+------------------------------------------+----------------------+
| placed slack before tree and       | -0.39 ns or better (5% of the period)    | -0.50 ns or better   |
| repair                             |                                          |                      |
+------------------------------------+------------------------------------------+----------------------+

Long paths are cut in the RTL until placed timing at the slow corner, with
scan, clock gates, OCV and uncertainty in, is within 5% of the period.

11.2 Ports
----------

The external delays of the ports count from the mean clock arrival at the
block's registers of their clock. They are listed below.

+------------------------+-----------+------------------------------+------------------------------------------+
| ports                  | mode      | external delay               | left inside the block                    |
+========================+===========+==============================+==========================================+
| ``in_*``               | ``func``  | 4.0 ns max, 0.0 min, from    | 10.0 - 0.300 - 4.0 = 5.70 ns from the    |
|                        |           | the mean ``rx_clk`` arrival  | pin to the capture register, its setup   |
|                        |           |                              | included                                 |
+------------------------+-----------+------------------------------+------------------------------------------+
| ``out_*``              | ``func``  | 3.9 ns max, 0.0 min, from    | 7.843 - 0.235 - 3.9 = 3.71 ns from the   |
|                        |           | the mean ``pix_clk`` arrival | register's clock to the pin, so about    |
|                        |           |                              | 3.3 ns after a derated clock to output   |
|                        |           |                              | of 0.41 ns                               |
+------------------------+-----------+------------------------------+------------------------------------------+
| ``scan_*``,            | ``func``  | 2.0 ns max, 0.0 min, from    | timed at the functional period, so that  |
| ``test_mode``          |           | the mean arrival of the      | the chains and the ``scan_en`` tree are  |
|                        |           | chain's clock                | repaired                                 |
+------------------------+-----------+------------------------------+------------------------------------------+
| every port             | ``shift`` | 10.0 ns in and out           | 30 ns of the 40 ns period                |
+------------------------+-----------+------------------------------+------------------------------------------+

A port register whose clock arrives after the mean loses the difference. The
ingress capture registers therefore sit at the west edge and the egress
registers at the east edge, close to their pins, and the skew of port
registers is kept small.

11.3 Exceptions
---------------

The timing exceptions are listed below, each with its reason. There are no
others.

+------------------------+--------------------------+----------------------------------------------+
| paths                  | constraint               | reason                                       |
+========================+==========================+==============================================+
| between ``rx_clk`` and | maximum delay 7.843 ns   | only the FIFO words, its Gray pointers and   |
| ``pix_clk``, both ways | without clock latency,   | the reset releases cross. The pointers pass  |
|                        | no hold check            | two-stage synchronizers and a word is read   |
|                        |                          | only after the pointer that covers it, so    |
|                        |                          | each crossing needs a bound, not a clock     |
|                        |                          | relation                                     |
+------------------------+--------------------------+----------------------------------------------+
| from ``pix_rst_n`` and | maximum delay 7.843 ns   | assertion is asynchronous and release passes |
| ``rx_rst_n``           | without clock latency,   | the reset synchronizers                      |
|                        | no hold check            |                                              |
+------------------------+--------------------------+----------------------------------------------+

11.4 SRAM read path
-------------------

The SRAM read is the binding path. The clock to output of the macro is 6.4
to 6.7 ns at the slow corner, so its data is captured by a register at the
macro in the next cycle, with no logic between. The budget is derived below,
with the branches of the SRAMs and of the registers parting 1.0 ns from the
root and reaching 2.0 and 3.0 ns (planned).

==============================================================  ============
item                                                            ns
==============================================================  ============
period                                                          7.843
setup uncertainty                                               -0.235
SRAM clock to ``A_DOUT``, slow corner, 6.70 x 1.05              -7.035
setup of the capture register (``sg13g2_sdfrbp_1``)             -0.330
margin with equal clock arrival                                 0.243
SRAM clock ahead of the register mean                           +0.9 to +1.1
OCV on the branches beyond their split, 0.05 x (1.0 + 2.0)      -0.150
margin for the wire from ``A_DOUT`` to the capture register     0.99 to 1.19
==============================================================  ============

Without the early branch the margin would be 0.24 ns before OCV, and nothing
after it. The SRAM clock pins are therefore on their own ungated branch,
which arrives 0.9 to 1.1 ns ahead of the register mean at the slow corner.

11.5 SRAM input hold
--------------------

The early branch costs hold at the SRAM inputs, which need about 1.0 ns at
the slow corner. The case of ``A_DIN`` is derived below, for the same branch
timing.

==============================================================  ================
item                                                            ns
==============================================================  ================
``A_DIN`` hold, slow corner, at the smallest slews              1.05
hold uncertainty                                                +0.05
required arrival after the SRAM clock                           1.10
launching register's clock after the SRAM clock                 0.9 to 1.1
clock to output of the launching register, 0.294 x 0.95         +0.28
OCV on the branches beyond their split, 0.05 x (2.0 + 1.0)      -0.15
slack before hold repair, without wire                          -0.07 to +0.13
==============================================================  ================

The early branch thus covers most of the hold, and delay cells cover the
rest. At the fast corner ``A_DIN`` needs 0.41 ns, while the branch lead and
the clock to output shrink to about 0.36 to 0.44 ns and 0.12 ns, so the slack
there is near zero and is repaired the same way. Hold is repaired at both
corners with the SRAM inputs included, and with 0.1 ns of margin on every
path, which the SRAM inputs need.

11.6 Clock tree
---------------

The insertion delay on ``pix_clk`` is at most 3.0 ns at the slow corner, the
SRAM clock pins included. The SRAM branch arrives 0.9 to 1.1 ns ahead of the
register mean. The root gates of section 8.3 sit about 1.0 ns from the root
(planned). The tree of ``rx_clk`` serves only the west end of the band.

12 Verification
===============

12.1 Runs
---------

A bit-exact reference model is written from the specification, and the
self-checking testbench compares every egress beat with it. The runs of the
testbench are listed below.

+----------------+------------------------------------------------------------------------------+
| run            | purpose                                                                      |
+================+==============================================================================+
| workload       | sustained frames with ``rx_clk`` at 100 MHz, giving the activity for power   |
+----------------+------------------------------------------------------------------------------+
| throughput     | ``rx_clk`` at the ``pix_clk`` period, several frames with no blanking and no |
|                | beat lost, printing ``FIGURE pixels_per_cycle``                              |
+----------------+------------------------------------------------------------------------------+
| idle           | clocks running and no valid beats after traffic, giving the activity for the |
|                | idle power                                                                   |
+----------------+------------------------------------------------------------------------------+
| resets         | each domain's reset alone in mid-frame, during the emission and inside a     |
|                | configuration packet, with a beat in the first cycle after each reset ends   |
+----------------+------------------------------------------------------------------------------+
| configuration  | packets between frames and in mid-frame, cut short by an early ``in_tlast``, |
|                | by a pixel beat and by a start of frame, too long, and the defaults after    |
|                | ``pix_rst_n``                                                                |
+----------------+------------------------------------------------------------------------------+
| edges          | first and last rows and columns, short and long rows, starts of frame at     |
|                | beat 0 and in mid-row before the height, frames of four rows and fewer, zero |
|                | vertical blanking, and line intervals that change within a frame             |
+----------------+------------------------------------------------------------------------------+
| review         | directed cases of the design review: equal states for both rows of each quad |
|                | with hue only in the half quads at distance 2, at the top and bottom frame   |
|                | edges too (R3), idle after the last frame and long vertical blanking (R11),  |
|                | short rows at even and odd row indices (R12) and a pix reset during the      |
|                | emission (R13)                                                               |
+----------------+------------------------------------------------------------------------------+
| latency        | the phase of ``rx_clk`` stepped against ``pix_clk`` through one period, with |
|                | both latency bounds asserted on every pixel, emitted rows included, and the  |
|                | margin left to the final revision printed                                    |
+----------------+------------------------------------------------------------------------------+
| pace           | ``rx_clk`` at the ``pix_clk`` period, so that line intervals are measured    |
|                | exactly, and emitted rows checked to leave exactly the pace of section 4.2   |
|                | apart, on each of its three cases                                            |
+----------------+------------------------------------------------------------------------------+
| tails          | the pace case, then emissions beside a next frame whose rows come faster     |
|                | and slower than the frame's own, and row tails whose first event is a read   |
|                | of the next row, received and emitted, followed by a stop                    |
|                | (``tests/tails_cases.py``). In the final revision and its metal change it    |
|                | takes the place of the pace run, whose case it begins with                   |
+----------------+------------------------------------------------------------------------------+
| final          | the final revision only: ramps up to the field limits, fully clipped quads   |
|                | at every frame edge and large blown regions (section 13); the final revision |
|                | also runs every base run against its own expected outputs                    |
+----------------+------------------------------------------------------------------------------+

12.2 Checks on every run
------------------------

The latency bounds of section 7 are asserted on every egress pixel of every
run, the lower one in frames that end at their height or at a start of frame.
The testbench asserts the lower bound on every row of such a frame, so the
cases keep a next frame from catching up emitted rows early enough to pass
under it. The rule of section 4.2 that emitted rows leave no more than 8
cycles early is checked only by the pace check, on frames that no next
frame follows during their emission.
While ``out_tvalid`` is low, ``out_tdata``, ``out_tuser`` and ``out_tlast``
are checked to be 0.

Two models replace cells and macros in every run, in the RTL and in the
netlists, and check them on every cycle. The SRAM model checks the memory
access schedule of section 7 of the interface document. The clock gate
model (``tb/hrc_tb_clock_gate_model.sv``) behaves as ``sg13g2_slgcp_1`` and
checks that each of the 61 gates of the power measures (section 14.3) has
its test enable high while ``test_mode`` is high, and every gate but the
spares while ``scan_en`` is high (section 8.3). It finds the measures'
gates by instance path and fails a run that finds other than 61 of them.
The idle run with ``test_mode`` high is the one that exercises it, since
the testbench holds ``scan_en`` at 0. ``make gate-shift`` runs the same
model with ``scan_en`` and ``test_mode`` high on the RTL and on the routed
netlist, outside the testbench, and ``make gate-shift-bad`` shows it
reporting all 61 measure gates with ``test_mode`` left low and missing a
measure gate that the netlist renames.

12.3 Throughput figure
----------------------

The throughput run prints the line ``FIGURE pixels_per_cycle`` with its
value. The value is the lowest, over the frames of the run, of the egress
pixels of a frame divided by the ``pix_clk`` cycles from its first egress
beat to its last, inclusive. A bubble at a row end or at the last rows of a
frame therefore shows in it, and it must be 4.0.

12.4 Own checks
---------------

The targets that sign-off does not measure are checked by the project's own
scripts, which are listed below. The block is one flat level, so no timing
across a hierarchy is needed.

+------------------+------------------------------------+--------------------------------------------+
| script           | input                              | passes when                                |
+==================+====================================+============================================+
| scan shift       | the netlist with stitched chains,  | a pattern shifted into each of the 16      |
| simulation       | in ``shift`` with both clocks at   | chains leaves its ``scan_out`` after       |
|                  | 40 ns                              | exactly the chain's length in cycles       |
+------------------+------------------------------------+--------------------------------------------+
| four-state reset | the RTL and the final netlist in   | from the first ``pix_clk`` edge after the  |
| check            | the simulator's four-state mode,   | release, no output, no SRAM enable, write  |
|                  | every register starting unknown,   | or read input and no clock-gate enable is  |
|                  | both resets asserted and released  | unknown                                    |
|                  | with the clocks running            |                                            |
+------------------+------------------------------------+--------------------------------------------+
| floorplan check  | the routed DEF and the flow's      | utilization (section 9.6) is at most 60%   |
|                  | settings                           | on the base and 65% on the final revision, |
|                  |                                    | the outline is 1.6 to 1 within 1% and      |
|                  |                                    | under 7 mm2, every macro has its keep-out  |
|                  |                                    | and no cell lies in one, pins are on their |
|                  |                                    | sides (section 9.5), the macro rows and    |
|                  |                                    | orientations are those of section 9.2, the |
|                  |                                    | 16 chains keep to section 8.5, signal      |
|                  |                                    | wires use Metal1 to Metal5 only, and       |
|                  |                                    | nothing lies on TopMetal2                  |
+------------------+------------------------------------+--------------------------------------------+
| clock insertion  | the routed design at the slow      | no ``pix_clk`` arrival at a register or    |
| check            | corner with extracted parasitics   | SRAM clock pin exceeds 3.0 ns, and the     |
|                  |                                    | SRAM clock pins lead the register mean by  |
|                  |                                    | 0.9 to 1.1 ns                              |
+------------------+------------------------------------+--------------------------------------------+
| idle power ratio | the final netlist with extracted   | the standard-cell power of the idle run,   |
|                  | parasitics at the typical corner,  | macros excluded, is at most 15% of that of |
|                  | with the activity of the idle run  | the workload run                           |
|                  | and of the workload run            |                                            |
+------------------+------------------------------------+--------------------------------------------+

A script that cannot run fails. Each script must be seen to fail on a bad
input before it is relied on, such as a broken chain, a register without
reset, a pin on the wrong side or an idle activity with every gate open.

13 Final revision
=================

The final revision rebuilds the fully clipped quads, which the base revision
passes unchanged. Their luminance is extrapolated from the luminance gradient
that the ratio row carries, their hue comes from the propagated ratios, and
the hue is drawn toward neutral as the confidence falls. Every other pixel
leaves exactly as in the base revision. The base revision is signed off first
and kept as the fallback, and the final revision keeps its outline, pins,
macro placement and latency bound. In this section a level is one step of
the logarithm of section 5.2 (1/16 stop), and ``L(t)`` is that logarithm of
a value ``t``.

13.1 Ratio-row fields
---------------------

The final revision fills the two fields of the ratio-row word that the base
revision writes as 0 (section 6.2). They are listed below.

=====  ========  =====  ===============================================  =======
bits   field     width  content                                          range
=====  ========  =====  ===============================================  =======
25:21  gradient  5      luminance gradient, in quarter levels per quad    0 to 31
31:26  gain      6      luminance above the G clip level, in levels       0 to 63
=====  ========  =====  ===============================================  =======

The odd pass writes both fields with the state of each quad, and both passes
read them for the quad row above. Quad row 0 takes both as 0.

13.2 Clip level and neutral ratios
----------------------------------

Each frame has a clip level ``c = L(thr_g)`` and the neutral ratios ``nr =
L(thr_r) - c`` and ``nb = L(thr_b) - c``, from its own thresholds. The
output side switches to them at output row 0 of the frame, as it does for
``decay`` and ``desat`` (section 3.3), so the tail of the previous frame keeps
its own. A quad at all three thresholds has the ratios ``nr`` and ``nb``,
which white balance turns into white.

13.3 Luminance, gradient and gain of a quad
-------------------------------------------

Every quad that is not fully clipped has a luminance ``l``, taken from its
record (section 5.3) and its local estimate ``rg`` and ``bg`` (section 5.5)
as follows:

* ``lg`` when ``cg`` is clear,
* ``((lr - rg) + (lb - bg)) >> 1`` when ``cg`` is set and ``cr`` and ``cb``
  are clear,
* ``lr - rg`` when ``cg`` and ``cb`` are set and ``cr`` is clear,
* ``lb - bg`` when ``cg`` and ``cr`` are set and ``cb`` is clear.

Such a quad takes its own gradient and gain, from two rises:

* along the row, ``a = min(31, max(0, l(x) - l(x-4)))``, which is in quarter
  levels per quad because it spans four quads. It is 0 for ``x < 4`` and
  when quad ``x-4`` of the same quad row is fully clipped.
* down the image, ``d = min(31, max(0, 4 * (lg - lg_up)))``, where ``lg_up``
  belongs to quad ``x`` of quad row ``q-1``. It is 0 in quad row 0 and when
  ``cg`` is set in either of the two quads.

The gradient is ``max(a, d)`` and the gain is ``min(63, max(0, l - c))``.
Quad row ``q-1`` lies among the rows that both passes hold (section 2.3), so
both passes find the same rises. The quad above is one quad away, so ``d``
moves in whole levels and reaches its limit at a rise of 8 levels.

13.4 Propagation
----------------

A fully clipped quad ``x`` of quad row ``q`` extends its neighbours by one
quad. Its phase ``p`` is ``(x + q) mod 4`` with the two bits swapped, which
gives 0, 2, 1 and 3 for 0, 1, 2 and 3. One quad of extension turns a
gradient ``g`` and a gain ``n`` into

``g' = max(0, g - 4 * decay)`` and ``n' = min(63, n + ((g + p) >> 2))``.

The quad extends the fields of quad ``x`` in the quad row above (0 in quad
row 0) and the state of quad ``x-1`` (0 at ``x = 0``), and keeps the one with
the larger gain, the one from above when the two gains are equal. Every
other quad keeps the gradient and gain of section 13.3.

The gain grows by a quarter of the gradient a quad, and the gradient falls
by whole levels, so its quarters stay the same along a path and any four
steps add the gradient exactly. Every step right or down adds one to ``x +
q``, so the phase steps once a quad on every path, and the swapped bits make
the rounding errors of a path alternate in sign.

The extension runs only rightward and downward, as the ratios do. The far
side of a blown highlight therefore keeps the gain gathered on its near
side, and a quad diagonal to the clip edge can gain more than one straight
from it. The image-quality approval of the final revision judges this.

13.5 Reconstruction of a fully clipped quad
-------------------------------------------

Each clipped pixel of a fully clipped quad, with raw value ``v``, is rebuilt
from its quad's state (``rg``, ``bg``, ``conf``) of section 5.6 and gain
``n`` of section 13.4 in three steps.

#. The hue kept is ``k = 32 - (((31 - conf) * desat) >> 5)``, from 2 to 32.
#. The log estimate is ``c + n`` for G, ``c + n + nr + (((rg - nr) * k) >> 5)``
   for R and ``c + n + nb + (((bg - nb) * k) >> 5)`` for B.
#. The output is ``max(v, exp2(estimate))``, and the reconstructed flag is
   set.

The luminance is kept at every confidence, and only the hue is drawn toward
neutral, so a quad deep inside a blown region, where the confidence has run
out, turns toward white at its extrapolated level. A quad with nothing to
extend has a gain of 0. Its G estimate ``c`` then never exceeds a clipped G
value, so its G pixels leave as the base revision passes them, and its R and
B pixels rise only where the propagated hue lies above the neutral one. A
pixel of a fully clipped quad that is not clipped itself (one G pixel of the
two) leaves unchanged with its flag clear.

13.6 Precision of the fields
----------------------------

The error that the 5-bit gradient and the 6-bit gain add to the extrapolated
level was measured with the model's extension rule, on 7,200 highlight
profiles along the row and down the image: linear ramps into the clip level
of 0.25 to 12 levels per quad, parabolic highlights 4 to 64 quads wide, G
thresholds of 1,024 to 3,800, decays of 1, 2 and 4 and six fractional
positions of the clip edge. The field error compares the fields' integers with
exact arithmetic on the same window levels. The results are listed below.

================================  ==========================================
figure                            value
================================  ==========================================
fully clipped quads               539,280
field error, worst                0.750 level (129.5 codes at 4,052)
field error, RMS                  0.249 level (28.5 codes)
input error, worst and RMS        10.99 and 1.36 levels
3-bit gradient, worst             29.99 levels
================================  ==========================================

The fields must add at most one level in every quad and half a level RMS,
which the 5-bit gradient and 6-bit gain meet with a quarter level to spare
and a 3-bit gradient misses. The input error is the 1/16-stop resolution of
the window's logarithm in the measured rises, which wider fields would not
reduce. The gain saturates at 63 levels, almost four stops above the G clip
level, and the gradient at 7.75 levels per quad.

13.7 Pipeline and latency
-------------------------

The final revision adds no cycle to the stages of section 7. The rise from
above is formed from the window's records and travels beside search and
weighting, the luminance, the rise along the row and the candidate are formed
in the candidate stage of propagation, and the gradient and gain loop runs
beside the ratio loop, two quads a cycle. The loop only compares gains and
selects, because every extension is formed beside it. Stages 1 and 2 of the
extrapolation run beside those of the base's reconstruction, whose stage 3
selects the extrapolated value for a fully clipped pixel. The latency run
measures 28.22 cycles beyond ``4T`` for the final revision as for the base,
3.78 cycles inside the bound.

The changes by unit are listed below, with the registers that each adds in
the synthesized netlist.

+-----------------+--------------------------+-------------------------------------------+-----------+
| unit            | module                   | change                                    | registers |
+=================+==========================+===========================================+===========+
| control         | ``hrc_control``          | thresholds in the output-side copy of the | 72        |
|                 |                          | configuration                             |           |
+-----------------+--------------------------+-------------------------------------------+-----------+
| window          | ``hrc_window``           | ``lg`` and ``cg`` of the quad above       | 18        |
+-----------------+--------------------------+-------------------------------------------+-----------+
| rise from above | ``hrc_luma_slope``, new  | rise ``d``, delayed beside search and     | 88        |
|                 |                          | weighting                                 |           |
+-----------------+--------------------------+-------------------------------------------+-----------+
| propagation     | ``hrc_propagate``,       | luminance, gradient and gain beside the   | 208       |
|                 | ``hrc_luma_propagate``,  | ratio loop, fields read from and written  |           |
|                 | new                      | to the ratio row                          |           |
+-----------------+--------------------------+-------------------------------------------+-----------+
| reconstruction  | ``hrc_reconstruct``,     | fully clipped pixels rebuilt beside the   | 150       |
|                 | ``hrc_extrapolate``, new | base's stages and selected in stage 3     |           |
+-----------------+--------------------------+-------------------------------------------+-----------+
| total           |                          |                                           | 536       |
+-----------------+--------------------------+-------------------------------------------+-----------+

13.8 Size and timing
--------------------

Both revisions were synthesized with the block's synthesis settings at 12
directions. The figures are estimates before layout, and the cell area
leaves out the 18 macros (2,701,843 um2). They are listed below.

==========================  ==============  ==============  ================
figure                      base            final           change
==========================  ==============  ==============  ================
cells                       70,606          74,652          +4,046 (+5.7%)
registers                   11,303          11,839          +536
cell area                   1,138,550 um2   1,201,636 um2   +63,086 um2 (+5.5%)
==========================  ==============  ==============  ================

The added area is 5.5% of the base's, within the 8.3% of section 9.6, and
about 0.080 mm2 once routed at the base's growth of 1.26 from synthesis to
routing (section 9.6). Synthesis trades spare time for area, so both
netlists meet 7.843 ns by only 0.02 and 0.03 ns in its layout estimate. The worst path of the final
revision runs from the weighting's estimate into the candidate stage of the
gradient and gain. Built at 6.274 ns, 80% of the period, with the SRAM
capture left out because it needs the early clock branch of the layout, the
final revision meets by 0.16 ns and the base by 0.04 ns. The worst setup
slack of each changed stage in the 7.843 ns netlist, at the slow corner with
an ideal clock and no wires, is listed below.

=========================================  =========  =========
stage                                      base       final
=========================================  =========  =========
rise from above, delay                                +4.645 ns
gradient and gain, candidate stage                    +2.158 ns
gradient and gain, loop                               +2.083 ns
ratio candidate stage                      +3.758 ns  +3.157 ns
ratio loop                                 +2.557 ns  +2.700 ns
extrapolation, stage 1                                +2.488 ns
extrapolation, stage 2                                +3.043 ns
reconstruction, stage 3 and select         +3.086 ns  +2.617 ns
=========================================  =========  =========

13.9 Building and checking
--------------------------

The base's RTL, testbench and scripts stay as they are, so that the base
still builds. The final revision is a patch of the base RTL and its file
list with three new modules, all in ``eco/``. ``make final-rtl`` copies the
RTL and the file list to ``build/final``, adds the new modules and applies
the patch, which must apply with no fuzz and no rejected hunk. It then
writes ``build/final/design.json``, the base's description with the patched
file list named from the project's root, because sign-off reads file names
from there. ``make final-synth`` synthesizes that RTL in ``build/final/flow``.

The reference model computes either revision (``--revision final``). The
final revision's testbench expectations come from it, and besides the runs
of section 12.1 they need directed cases of gradients up to the field
limits, fully clipped quads at every frame edge and corner, blown regions
wider than the search, and thresholds that change between frames with no
blanking. The clip-level case (``tests/levels_cases.py``) raises only the G
threshold in the next frame while the fully clipped quads at the end of a
frame's last row are still in the pipeline, so that those quads must be
rebuilt with their own frame's G clip level. The bench allows twelve runs,
so the idle run with ``test_mode`` high reads this case, which begins with
the idle case's beats.

13.10 Field switch in metal
---------------------------

The final revision's base layers, spare cells included (section 9.7), are
the ones taken to masks in release 1.1. Until the image quality of the
rebuilt quads is approved, the configuration field ``full_off`` selects
between the final revision's behavior and the base revision's for fully
clipped quads. It is added as a change in metal and via layers only, on the
spare cells, and is built as a second patch in ``eco/`` applied after the
final revision's patch. The final revision without it stays a released
revision, and the base revision keeps bit 12 reserved and ignored.

The field's values are listed below.

============  ===================================================================
``full_off``  fully clipped quads
============  ===================================================================
0 (default)   rebuilt as section 13.5 describes
1             every pixel leaves with its input value and its reconstructed flag
              clear, as in the base revision
============  ===================================================================

Every other pixel leaves exactly as in the base revision at either value
(section 13), so with ``full_off`` at 1 the output equals the base
revision's at every pixel and flag.

The field applies as ``desat`` does (section 3.3). An accepted packet copies
it into the shadow register, the input start of frame copies it into the
frame's copy, and the output side uses it from output row 0 of that frame on.
The tail of the previous frame keeps its own value, even when it is emitted
while the new frame arrives. A packet that completes during a frame applies
to the next frame, and a packet that is discarded (section 3.2) leaves the
field as it was. ``pix_rst_n`` returns every copy to 0, and ``rx_rst_n``
keeps them.

The field has one register beside each copy of ``desat`` in the control
logic, loaded on the same enables, and one in the reconstruction stage. It
does not travel in the records of the window and pipeline stages, which
would need a flip-flop in every stage. The registers are listed below. All
are clocked by ``pix_clk`` and cleared by the synchronized ``pix_clk`` reset.

====================  ===================  ======================  =================================================
register              module               loads                   when
====================  ===================  ======================  =================================================
``shadow_full_off``   ``hrc_config``       beat 1, bit 12          a packet is accepted (second beat)
``frame_full_off``    ``hrc_control``      ``shadow_full_off``     the input start of frame, with the frame's copy
                                                                   of the configuration
``emit_full_off``     ``hrc_control``      ``frame_full_off``      an emission starts, with the emission's copy
``out_full_off``      ``hrc_control``      ``frame_full_off``      every cycle, with the output copy: the frame's
                                           or ``emit_full_off``    value at the first beat of output row 0 formed
                                                                   from the frame, the emission's value at the first
                                                                   beat of output row 0 formed by an emission,
                                                                   otherwise its own value
``recon_full_off``    ``hrc_reconstruct``  ``out_full_off``        the cycle in which the first beat of output row 0
                                                                   enters reconstruction stage 2
====================  ===================  ======================  =================================================

Reconstruction stage 3 selects each pixel's value and flag from the
registers of stage 2, so the reconstruction copy loads in the cycle in
which the first beat of output row 0 is written into them. The output copy
already holds the new frame's value at that point, since it changed when
that beat was formed in the control logic, the depth of window, search,
weighting and propagation earlier (section 7), and cannot change again
before the next frame's output row 0. When the previous
frame's last beat is one cycle ahead, as when its last emitted row is read
by catch-up and the new frame has no blanking, that beat is selected with
the old value and the new frame's first beat with the new one.

While ``test_mode`` is high the field reads 0. Its registers are spare
flip-flops on no scan chain, whose content is unknown in capture, so the
reconstruction copy reaches the pixels only through a gate with
``test_mode``. The field after that gate clears each of the four bits of
``extrapolated_full`` (the fully clipped pixels of stage 2) ahead of all its
loads, the value select and the reconstructed flag alike, so that both
follow the base revision. Clearing the select alone would leave every flag
of the quad set.

The field adds no cycle. The path from the output copy in the control logic
to the reconstruction copy in the north-east is about 2.7 mm long, and is
buffered by spare buffers of the band's clusters within one ``pix_clk``
period.

14 Power
========

14.1 Budget
-----------

The block's power at full load is the sign-off command's figure on the
workload run of section 12.1, at the typical corner with extracted wires.
It sets part of the camera's supply and thermal budget, so release 1.3 is a
new spin of all layers that takes at least a tenth off it, with the
function, outline, pins, macro placement, latency and every other target
unchanged. The bounds are listed below.

==========================  ===========  ==============
revision                    release 1.2  release 1.3
==========================  ===========  ==============
base                        117.8 mW     106.0 mW
final revision              125.0 mW     112.5 mW
final revision, metal       125.0 mW     112.5 mW
==========================  ===========  ==============

The standard-cell power of the idle run stays at most 15% of the standard-cell
power of the workload run (section 12.4), and no higher in mW than in release
1.2 (9.62 mW on the base). The figure counts no
glitches, so a measure aimed at glitches is not counted.

14.2 Where the power goes
-------------------------

On the base of release 1.2, 57.3 mW of the 117.8 mW is sequential, almost
all of it in the scan flip-flops, 17.8 mW is the clock group (17.6 mW in
the tree's cells), 25.6 mW the 18
SRAMs and 17.1 mW combinational logic. A flip-flop whose clock runs in
every cycle takes 5 to 8 uW, and one behind a gate that is mostly closed
about 1.2 uW. Every unit but the search units has one clock gate, on its
stage valid bits, and that gate is open in almost every cycle of the
workload. Of the workload's quads, 65.6% have no clip flag, and in 63% of
the output beats neither quad has one.

Sections 5.4 and 5.5 leave the directional search and the weighting of an
unclipped quad unused. Its local estimate is its own ratios with confidence
31, whatever the votes, and section 5.7 passes its pixels unchanged. The
registers of those two stages, and the candidate grid that feeds the
search, are therefore the largest share of power that the function does
not need.

14.3 Measures
-------------

Each register measure loads a group of registers only in the cycles whose
value a later stage uses, through a clock gate of the ``hrc_clock_gate``
wrapper. The enable of a gate is the flag of the quad that its registers
load next, taken from the stage before them together with that stage's valid
bit, so a stage that skips a quad loads the next quad with a flag in the
same cycle as before. The flags of P1 to P3 travel in registers that are
reset or loaded on every valid beat, so no gate enable is unknown after a
reset. The enable of P5's queue gate also reads the entries' line and bank
fields, which have no reset, but only through terms that the reset valid
bits of the entries clear. Every new
gate opens while ``test_mode`` is high (section 8.3), so scan shifts and
captures through every register as before the measure. No register or
stage is added on the pixel path. The 61 new gates are listed below with
their enables.

=========================  =====  ===================================================
registers                  gates  enable
=========================  =====  ===================================================
search, first stage        24     ``quad_valid`` and a flag of ``quad_center[k]``
search, vote               24     ``valid_choice[k]``, that bit registered with reset
weighting, stages 1 to 5   10     the stage before's valid bit and its quad's flag
candidate grid             1      ``valid_taps`` and a flag in either quad
write queue, input row     2      the OR of the registers' own load enables
=========================  =====  ===================================================

The measures are listed below, with the saving estimated from the measured
flip-flops and the fraction of the workload's section-clock cycles in which
each gate stays closed (69.6% for a quad's gates and 67.3% for the grid),
with their share of the tree's leaf buffers. The new gates and flip-flops
cost about 0.5 mW. The combinational logic behind a held register switches
less too: on synthesized netlists without wires, the workload's
combinational power fell from 9.8 to 6.1 mW.

====  ===============================  ==========================================  ========
name  registers or cells               load only for                               estimate
====  ===============================  ==========================================  ========
P1    search units, both stages, per   a quad with a clip flag                     5.8 mW
      quad (choice, candidate,
      differences, vote)
P2    weighting, per quad: products,   a quad with a clip flag                     5.2 mW
      sums and stages 1 to 5 of the
      division
P3    candidate grid of the window     a beat with a clip flag in either quad      2.1 mW
P4    clock tree cells                 (inverters listed ahead of buffers for the  1.3 mW
                                       tree builder, final revision)               (final)
P5    line buffers' write queue and    the cycles in which a word is queued or an  1.2 mW
      input-row registers              input row is taken                          (idle)
====  ===============================  ==========================================  ========

Why the function is unchanged:

* P1. A quad's vote is read by the weighting stage alone, and the weighting
  stage uses it only for a quad with a clip flag (P2). The flag travels
  with the quad from the window to the search's second stage, so both
  stages of a unit load for exactly the quads whose votes are read. For any
  other quad the registers keep the votes of the last quad that had a flag.
* P2. The estimate of an unclipped quad is its own ratios with confidence
  31, which travel in the stage records loaded on every valid beat. The
  products, sums and division of a quad are read only by the estimate
  select of the last stage, and only when the quad has a flag. The flag
  travels in the same records.
* P3. The grid is formed again from the window's quad records at every
  load and does not shift, and the search is its only reader apart from
  the two quads' own ratios. The two centre quads' whole records, own
  ratios included, are therefore held in ``quad_center``, which loads on
  every valid beat (32 more flip-flops), and the grid loads when either
  quad of the beat has a flag. In the final revision the
  records of the quads above, which the luminance rise of section 13.3
  reads for every quad, load on every valid beat too.
* P4. The tree builder, left to choose its cells, built the final
  revision's tree from buffers alone, whose two stages took 3.4 mW more
  than the base's inverters for 5% more sinks. Naming the cells changes
  no logic, and the tree's insertion delay fell by 0.27 ns in a trial
  (run R14T). The same list gave the base's tree 1.3 mW more than the
  tree builder's own choice, so only the final revision names its cells.
* P5. The two entries of the write queue (186 flip-flops) and the two
  copies of the input row (104) load under enables of their own and were
  clocked in every cycle, idle or not. Each group's gate opens on the OR of
  those enables, and each register keeps its own, so every register loads
  in exactly the cycles it did. P1 to P4 left the idle power of release 1.3
  above release 1.2's (9.71 against 9.62 mW on the base), because the
  trunk of the tree that stays clocked while the stream is idle came out
  longer; P5 takes these registers and their leaf cells off that trunk.

The registers of P1 to P3 keep values of earlier quads in the cycles they
skip, so a reset of either domain in mid-traffic leaves them as it would
without the measure: no later stage reads them until a quad with a flag
loads them again, and every register that is reset loads as before. The
registers of P5 load in exactly their old cycles.

14.4 Judged and not taken
-------------------------

* SRAM reads that no window row uses: rows outside the frame in its first
  and last four rows, and the oldest row in the even pass. They are about
  15% of the reads in the workload's 8-row frames (2.8 mW) and about 6% in
  a frame of 3,072 rows (1.2 mW). Gating them needs a per-line enable from
  the row's position in the frame at the macro pins, and the access
  schedule of the interface document then depends on the frame's height.
  Left for a later release.
* Power recovery of the layout's repair (cells sized down on paths with
  slack): in a trial on the base (run R14T) it resized 1,643 cells, saved
  0.1 mW, and left the line-buffer row select 0.095 ns short at the slow
  corner.
* Hold buffers: 494 cells and 0.11 mW. A smaller hold margin saves nothing
  that counts and costs margin at the SRAM inputs.
* Clocked spare cells: 120 flip-flops and 60 gates of the spare clusters,
  0.92 mW. Their clocks could stop behind the clusters' spare gates with
  the enables tied low, but every metal change that takes a spare
  flip-flop would then also have to open its gate. Left as in release 1.2.
* Clock tree: 17.6 mW in 2,163 cells on the base, most of them leaf
  inverters driving eight flip-flops each, the kit's fanout limit. The
  leaves below the gates of P1 to P3 stop with them.
* Reconstruction arithmetic of pixels that need none: stage 1 (50
  flip-flops) would save about 0.19 mW and stage 2 (58) about 0.18 mW, and
  the side stage's logarithms about 0.17 mW a stage, but the final
  revision reads the side stage of every quad in stages 1 to 6. Each gate
  saves less than its share of the risk.
* The final revision's extrapolation of fully clipped quads: its stage 1 (70
  flip-flops) would save about 0.23 mW and stage 2 (44) about 0.15 mW.
  Left as it is for the same reason.
* The window's taps, the line-buffer capture registers and the
  reconstruction's side stage load on every beat that forms an output, and
  every later stage reads them.
