..
   ============================================================================
   interface.rst : Ouse-HRC ports, streams and configuration
   ============================================================================

##################
Ouse-HRC interface
##################

1 Ports
=======

Ouse-HRC takes a raw Bayer stream on an AXI4-Stream input clocked by
``rx_clk`` and returns it, with clipped highlights rebuilt, on an AXI4-Stream
output clocked by ``pix_clk``. Neither stream has a ready signal.
Configuration arrives in-band on the input stream, and the block has no other
register interface. Section numbers given as "spec." below are those of the
specification, which sets every rule in this document.

The ports are listed below. Every port is a scalar or a packed vector.

===============  ===  =====  ============  =====  ====================================================
port             dir  width  clock         side   description
===============  ===  =====  ============  =====  ====================================================
``in_tdata``     in   48     ``rx_clk``    west   four pixels of one row
``in_tvalid``    in   1      ``rx_clk``    west   beat valid
``in_tuser``     in   2      ``rx_clk``    west   bit 0 start of frame, bit 1 configuration beat
``in_tlast``     in   1      ``rx_clk``    west   last beat of a row or of a configuration packet
``out_tdata``    out  48     ``pix_clk``   east   four pixels of one row, in input order
``out_tvalid``   out  1      ``pix_clk``   east   beat valid
``out_tuser``    out  5      ``pix_clk``   east   bit 0 start of frame, bits 4:1 reconstructed flags
``out_tlast``    out  1      ``pix_clk``   east   last beat of a row
``pix_clk``      in   1                    north  core clock, 127.5 MHz
``rx_clk``       in   1                    north  receiver clock, 100 MHz, asynchronous to ``pix_clk``
``pix_rst_n``    in   1      asynchronous  north  reset of the ``pix_clk`` domain, active low
``rx_rst_n``     in   1      asynchronous  north  reset of the ``rx_clk`` domain, active low
``scan_en``      in   1      both          north  scan shift enable
``test_mode``    in   1      static        north  test mode
``scan_in``      in   16     both          north  scan chain inputs, bit 0 on ``rx_clk``, bits 15:1 on
                                                  ``pix_clk``
``scan_out``     out  16     both          north  scan chain outputs, bit 0 on ``rx_clk``, bits 15:1
                                                  on ``pix_clk``
===============  ===  =====  ============  =====  ====================================================

``scan_en`` and ``test_mode`` are 0 in functional mode. Their use in test and
the clocks of the scan chains are given in section 8 of the specification.
Both resets are asserted asynchronously and released in their own domain
(section 5).

2 Beats and packets
===================

2.1 Pixel beats
---------------

A pixel beat carries four horizontally adjacent pixels of one row (see
section 2.1 of the specification). A row has 1,024 beats, and beat ``b``
holds columns ``4b`` to ``4b+3``. The pixels are placed in ``in_tdata`` as
listed below.

=====  ========================================
bits   content
=====  ========================================
11:0   pixel 0, the leftmost, at column ``4b``
23:12  pixel 1, at column ``4b+1``
35:24  pixel 2, at column ``4b+2``
47:36  pixel 3, at column ``4b+3``
=====  ========================================

The kind of each beat is given by ``in_tuser``, as listed below.

============  ==================================
``in_tuser``  beat
============  ==================================
00            pixel beat
01            pixel beat that starts a frame
10            configuration beat
11            configuration beat, bit 0 ignored
============  ==================================

The first beat of a frame carries ``in_tuser[0]``, and the last beat of every
row (beat 1,023) carries ``in_tlast``. The channel of each pixel follows from
its row, its column and the configured Bayer phase (see section 2.2 of the
specification).

2.2 Configuration packets
-------------------------

A configuration packet is exactly two configuration beats, the second with
``in_tlast`` (see section 3.1 of the specification). Packets may arrive
between or within frames. The fields are listed below.

====  =====  ============  ===========================================  =======
beat  bits   field         meaning                                      default
====  =====  ============  ===========================================  =======
0     11:0   ``thr_r``     clip threshold of the R channel              4095
0     23:12  ``thr_g``     clip threshold of both G channels            4095
0     35:24  ``thr_b``     clip threshold of the B channel              4095
0     47:36  ``height``    rows per frame, values below 4 act as 4      3072
1     4:0    ``decay``     confidence lost per quad of propagation      2
1     9:5    ``desat``     desaturation strength                        16
1     11:10  ``phase``     Bayer phase, 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR  0
1     12     ``full_off``  1 passes fully clipped quads as the base     0
                           revision does, with the metal change only,
                           otherwise reserved
1     47:13                reserved, ignored
====  =====  ============  ===========================================  =======

A packet is accepted only when it is complete, which is a first beat without
``in_tlast`` followed directly, among the beats of the stream and whatever the
gap in time, by a second beat with ``in_tlast``. An accepted packet is copied
into the shadow registers. A packet is discarded, and the shadow registers
keep their values, in each of these cases (see section 3.2 of the
specification):

* the first beat carries ``in_tlast`` (cut short),
* a pixel beat arrives between the two beats,
* the second beat lacks ``in_tlast`` (too long), and configuration beats are
  then ignored up to and including the next one with ``in_tlast``. A reset of
  either domain also ends this skipping,
* ``rx_rst_n`` or ``pix_rst_n`` is asserted before the second beat.

The input side loads thresholds, height and phase from the shadow registers
at each start of frame. The output side loads decay, desaturation strength,
phase and ``full_off`` when output row 0 of that frame starts. A packet that completes
during a frame therefore applies to the next frame, and the tail of a frame
keeps its own values (see section 3.3 of the specification). After
``pix_rst_n`` every copy holds the defaults.

2.3 Output beats
----------------

``out_tdata`` has the layout of ``in_tdata``, and output row ``r`` of a frame
carries input row ``r`` in the same column order. A pixel that is not
reconstructed leaves with its input value. The bits of ``out_tuser`` are
listed below.

===  ================================================
bit  meaning
===  ================================================
0    start of frame, set on beat 0 of output row 0
1    pixel 0 was reconstructed
2    pixel 1 was reconstructed
3    pixel 2 was reconstructed
4    pixel 3 was reconstructed
===  ================================================

``out_tlast`` is set on beat 1,023 of every output row. Every output row has
exactly 1,024 beats (see section 1 of the specification). A frame that ends
with ``H`` complete rows, ``H`` at least 4, produces output rows 0 to ``H-1``,
and a frame with fewer rows produces none (see section 4.4 of the
specification). The reconstructed flag and the value of each pixel are
defined in section 5.7 of the specification.

3 Stream timing
===============

3.1 Ingress
-----------

A beat is taken at each rising edge of ``rx_clk`` at which ``in_tvalid`` is
high. The other inputs are ignored while ``in_tvalid`` is low. The block
accepts one beat in every ``pix_clk`` cycle at all times, so a sender at one
beat per ``rx_clk`` cycle can never overrun it while ``rx_clk`` is no faster
than ``pix_clk`` (see section 1 of the specification). Beats may be spaced
freely, within a row, between rows, between the two beats of a packet and
between frames. The next frame may start directly after the last row of a
frame, with no blanking (see section 4.2 of the specification).

3.2 Egress
----------

The output carries at most one beat in each ``pix_clk`` cycle, marked by
``out_tvalid``. There is no ready signal, so the receiver must take every
beat. While ``out_tvalid`` is low, ``out_tdata``, ``out_tuser`` and
``out_tlast`` are 0 (see section 7 of the specification).

An output row leaves while the input row four rows later arrives. When a frame
ends, its last four output rows are emitted on their own. The emission reads
one column per cycle, starts one pace ``Tp`` after the first beat of the last
row, or when the frame ends, if that is later, and starts each further row
``Tp`` cycles after the previous one. A measured line interval is the number
of ``pix_clk`` cycles between the first beats of two consecutive rows,
saturated at 65,535. The pace ``Tp`` is the shorter of the last two measured
intervals of the frame when they differ, and one less than them when they are
equal. Both measured intervals are 1,024 after ``pix_rst_n`` until two rows of
one frame have arrived (see section 4.2 of the specification).

The next frame may start while the emission runs. Whenever one of its beats
arrives at a column that the emission has not yet passed, counted from the
start of each, the emission reads that column in the same cycle (catch-up).
A row that catch-up has begun goes on from its next unread column when its
start comes, and emitted row ``H-4+j`` leaves no later than row ``j`` of the
next frame arrives.

3.3 Rows, frames and errors
---------------------------

A frame has ``height`` rows. The events that end a frame and their outcomes
are listed below. In the error cases ``H`` is the number of complete rows
received.

+--------------------------------+------------------------------------------------------+-------+
| event                          | outcome                                              | spec. |
+================================+======================================================+=======+
| last row (row ``height-1``)    | the frame ends and output rows ``H-4`` to ``H-1``    | 4.2   |
| ends                           | are emitted, paced by ``Tp``                         |       |
+--------------------------------+------------------------------------------------------+-------+
| start of frame at beat 0       | the frame ends after its complete rows, and the beat | 4.3   |
| before row ``height-1`` has    | starts the new frame. Output rows ``H-4`` to ``H-1`` |       |
| ended                          | are emitted, paced by ``Tp``                         |       |
+--------------------------------+------------------------------------------------------+-------+
| start of frame in the middle   | the partial row is discarded, the frame ends, and    | 4.3   |
| of a row                       | the beat starts the new frame. The rest of row       |       |
|                                | ``H-4`` leaves at once, continuing from the last     |       |
|                                | column already output, and rows ``H-3`` to ``H-1``   |       |
|                                | follow ``Tp`` apart, the first ``Tp`` after the      |       |
|                                | first beat of the cut row                            |       |
+--------------------------------+------------------------------------------------------+-------+
| ``in_tlast`` before beat 1,023 | the row is discarded and the frame ends. The         | 4.3   |
| (short row)                    | remaining rows leave at once, one after another,     |       |
|                                | continuing from the last column already output.      |       |
|                                | Pixel beats are dropped until the next start of      |       |
|                                | frame                                                |       |
+--------------------------------+------------------------------------------------------+-------+
| no ``in_tlast`` on beat 1,023  | the row is kept, and further beats are dropped up to | 4.3   |
| (long row)                     | and including the one with ``in_tlast``.             |       |
|                                | Configuration beats among them are taken as usual,   |       |
|                                | and only a pixel beat with ``in_tlast`` ends the     |       |
|                                | dropping                                             |       |
+--------------------------------+------------------------------------------------------+-------+
| ``rx_rst_n`` asserted during a | the partial row is discarded and the frame ends on   | 4.3   |
| frame                          | the last complete row. The remaining rows leave at   |       |
|                                | once, one after another, continuing from the last    |       |
|                                | column already output                                |       |
+--------------------------------+------------------------------------------------------+-------+
| pixel beat outside a frame     | dropped                                              | 4.3   |
+--------------------------------+------------------------------------------------------+-------+
| frame ends with fewer than     | no output, and the next frame reuses the rows that   | 4.4   |
| four complete rows             | it wrote                                             |       |
+--------------------------------+------------------------------------------------------+-------+

4 Latency
=========

Each egress pixel leaves within the bounds listed below, counted from the
ingress beat that carried it (see section 7 of the specification). The line
interval ``T`` is the time between the first beats of consecutive input rows.

=====  ==================================================================
bound  cycles of ``pix_clk`` from the ingress beat to the egress pixel
=====  ==================================================================
upper  at most ``4T + 32``, for every egress pixel of rows whose beats
       arrive one per ``rx_clk`` cycle, with ``rx_clk`` at 100 MHz or
       faster
lower  at least ``4T - (T - 1024) - 32 = 3T + 992``, in a frame that ends
       at its height or at a start of frame, at beat 0 or in mid-row,
       except in emitted rows that the next frame catches up
=====  ==================================================================

In general a pixel leaves at most ``4T + 26 + P + 2S`` cycles after its
ingress beat, where ``P`` is the ``rx_clk`` period and ``S`` the longest
interval between consecutive beats of the rows concerned, both in ``pix_clk``
cycles. In a row that ``rx_rst_n`` cuts, the time from the last beat taken to
the assertion of the reset counts as such an interval. Where the input stops
inside rows, ``4T`` runs from the pixel's ingress beat to the beat of the
same column four rows below, so that every stop of that row ahead of the
beat counts in full. The last of the 26 cycles is taken only after a start
of frame at
beat 0, by emitted rows ``H-3`` to ``H-1``, which the emission paces from a
release one cycle after the start of frame, and after ``rx_rst_n``, by
every output beat that the emission forms once the reset has reached
``pix_clk``, whether the reset cleared its input beat from the crossing FIFO
or the beat was never sent. The block cannot learn of either end earlier.
Every other pixel leaves within ``4T + 25 + P + 2S``.

The lower bound keeps the emitted rows at the end of a frame at the offset of
all other rows, within one line's blanking. An emitted row that the next
frame catches up (section 3.2) leaves early, but no later than the row of the
next frame that overwrites its lines arrives, and is held to the upper bound
only. So are the rows that leave at once after a short row or ``rx_rst_n``
(section 3.3). A frame that ends later than ``T`` after the first beat of its
last row (at a start of frame that follows blanking, or after a last row that
arrives slower than the others) has its emitted rows held to neither bound,
because the block cannot know earlier that the frame has ended. With ``rx_clk`` at 100 MHz and one beat per cycle, the block takes at
most 28.825 cycles beyond the four-line offset on received rows, 29.275 on the
emitted rows after a start of frame at beat 0 and 29.825 after ``rx_rst_n``
(section 7 of the specification). The final revision adds no cycle, so 2.175
cycles of the bound are left.

5 Resets
========

Each reset input is asserted asynchronously and released synchronously in its
own domain (see section 4.5 of the specification). The effect of each reset
at the ports is listed below.

+---------------+------------------------------------------------------------------------------+
| reset         | effect seen at the ports                                                     |
+===============+==============================================================================+
| ``rx_rst_n``  | A partial configuration packet is discarded. A frame in progress ends on its |
|               | last complete row and its remaining rows are emitted, so ``out_tvalid`` and  |
|               | the output continue. Pixel beats are dropped until the next start of frame,  |
|               | and configuration beats are accepted. The configuration values are kept,     |
|               | ``full_off`` included.                                                       |
+---------------+------------------------------------------------------------------------------+
| ``pix_rst_n`` | ``out_tvalid`` falls at once and stays low, and the other outputs are 0. No  |
|               | frame or emission remains, the configuration returns to its defaults         |
|               | (``full_off`` to 0) and both measured line intervals to 1,024. Pixel beats   |
|               | are dropped until the next start of frame.                                   |
+---------------+------------------------------------------------------------------------------+
| either        | The crossing FIFO is emptied, so no beat written before the reset leaves the |
|               | block after it. No beat is accepted while either domain is in reset.         |
+---------------+------------------------------------------------------------------------------+

A beat is taken only once both resets have been released and synchronized
into ``rx_clk``. The first edge at which a beat can be taken after each reset
is listed below, and both conditions must hold.

+----------------------+-----------------------------------------------------------------------+
| reset released       | first ``rx_clk`` edge at which a beat can be taken                    |
+======================+=======================================================================+
| ``rx_rst_n`` rises   | the third rising edge of ``rx_clk`` after the rise                    |
+----------------------+-----------------------------------------------------------------------+
| ``pix_rst_n`` rises  | the third rising edge of ``rx_clk`` after the ``pix_clk`` reset       |
|                      | synchronizer releases, which is at the second rising edge of          |
|                      | ``pix_clk`` after the rise                                            |
+----------------------+-----------------------------------------------------------------------+

A beat sampled at the first or second rising edge of ``rx_clk`` after either
reset ends is therefore dropped, and so is a configuration beat. A start of
frame that is dropped leaves the pixel beats after it dropped too, until the
next start of frame.

6 Requests that meet
====================

The cases in which two requests meet on one resource or one field are listed
below, with their outcome. The last column gives the section of the
specification that sets it. Where the order of two events is free, the
outcome says so.

+----------------------------+------------------------------------------------------------+----------+
| requests that meet         | outcome                                                    | spec.    |
+============================+============================================================+==========+
| a configuration packet     | The new values apply to that frame. The input side loads   | 3.3      |
| completes, then a start of | thresholds, height and phase at its start of frame, and    |          |
| frame follows              | the output side loads decay, desaturation strength and     |          |
|                            | phase when its output row 0 starts.                        |          |
+----------------------------+------------------------------------------------------------+----------+
| a configuration packet     | The values apply to the next frame. The frame in progress, | 3.3      |
| completes during a frame   | including its emitted tail, keeps its own values.          |          |
+----------------------------+------------------------------------------------------------+----------+
| a start of frame arrives   | The start of frame is a pixel beat, so the packet is       | 3.2      |
| between the two beats of a | discarded and the shadow registers keep their values. The  |          |
| packet                     | new frame starts with them.                                |          |
+----------------------------+------------------------------------------------------------+----------+
| the emission of one frame  | The emission of rows ``H-4`` to ``H-1`` and the first four | 3.3, 4.2 |
| and the input of the next  | rows of the next frame proceed together. The old tail      |          |
|                            | keeps its own configuration.                               |          |
+----------------------------+------------------------------------------------------------+----------+
| ``full_off`` changes       | Frame N, its four emitted rows included, leaves with N's   | 13.10    |
| between frames N and N+1,  | value, and N+1 with the new value from its output row 0.   |          |
| with no blanking           | This holds when N's last output beat and N+1's first are   |          |
|                            | formed in consecutive cycles.                              |          |
+----------------------------+------------------------------------------------------------+----------+
| ``full_off`` at 1 and      | The field reads 0, so fully clipped quads are rebuilt as   | 13.10    |
| ``test_mode`` high         | with ``full_off`` at 0.                                    |          |
+----------------------------+------------------------------------------------------------+----------+
| line buffers: the write of | The event reads column ``c`` of all eight lines, that of   | 4.1, 6.1 |
| the incoming row and the   | row ``R-8`` included. Beat ``c`` of row ``R`` is written   |          |
| eight reads of an event    | into the line of row ``R-8`` one event later, in the bank  |          |
|                            | that the next event does not read. Every macro sees at     |          |
|                            | most one access in a cycle.                                |          |
+----------------------------+------------------------------------------------------------+----------+
| line buffers: a pending    | The write is done in the first cycle in which its bank is  | 6.1      |
| write and no further beat  | not read, whether or not a beat arrives. The last beat of  |          |
|                            | a row and of a frame is therefore in its line before any   |          |
|                            | later read of that column, the emission's included.        |          |
+----------------------------+------------------------------------------------------------+----------+
| line buffers: the          | Row ``j`` of the new frame is written into the line of     | 4.2, 6.1 |
| end-of-frame emission and  | row ``H-8+j``, which emitted row ``H-4+j`` reads for the   |          |
| the writes of the new      | last time. Whenever a beat of the new frame arrives at a   |          |
| frame                      | column that the emission has not yet passed, the emission  |          |
|                            | reads that column in the same cycle, so every column is    |          |
|                            | read before it is written. A write that meets a read of    |          |
|                            | its bank waits, with at most two writes waiting. The       |          |
|                            | emission completes before row 4 of the new frame arrives.  |          |
+----------------------------+------------------------------------------------------------+----------+
| a row cut short and the    | Output beats of row ``R-4`` formed before the cut used the | 4.3      |
| output row that uses it    | cut row ``R`` as their row ``r+4`` and stand. The later    |          |
|                            | beats use the mirror of row ``R-1`` (row ``R-2``), and     |          |
|                            | propagation goes on from the states already formed.        |          |
+----------------------------+------------------------------------------------------------+----------+
| ratio row: a queued state  | The read is made. The write waits, in a queue of at most   | 6.2      |
| write and the read of an   | four words, for the first cycle in which its bank is not   |          |
| event                      | being read. A column is written after the odd pass has     |          |
|                            | read it and before the next quad row reads it.             |          |
+----------------------------+------------------------------------------------------------+----------+
| ``rx_rst_n`` and           | Either reset may be asserted or released first. The FIFO   | 4.5      |
| ``pix_rst_n`` asserted     | is emptied and stays idle until both sides are out of      |          |
| together                   | reset, and the first beat is taken at the later of the two |          |
|                            | points in section 5. The ``pix_clk`` side ends in its      |          |
|                            | reset state, with no frame or emission and the             |          |
|                            | configuration at its defaults.                             |          |
+----------------------------+------------------------------------------------------------+----------+
| a reset and a              | A packet is discarded when ``rx_rst_n`` or ``pix_rst_n``   | 3.2,     |
| configuration packet in    | is asserted before its second beat. Either reset empties   | 3.3, 4.5 |
| progress                   | the crossing FIFO, so a beat still in it is lost and its   |          |
|                            | packet is incomplete. After ``rx_rst_n`` the shadow        |          |
|                            | registers keep their values, and after ``pix_rst_n`` they  |          |
|                            | hold the defaults.                                         |          |
+----------------------------+------------------------------------------------------------+----------+
| a reset and a frame in     | ``rx_rst_n`` ends the frame on its last complete row and   | 4.3, 4.5 |
| progress                   | its remaining rows are emitted. ``pix_rst_n`` ends all     |          |
|                            | output at once, so an output row in progress stops short   |          |
|                            | of its 1,024 beats.                                        |          |
+----------------------------+------------------------------------------------------------+----------+
| the end of a reset and a   | A beat in the first ``rx_clk`` cycle after either reset    | 4.5      |
| beat                       | ends is dropped, a configuration beat too. A dropped start |          |
|                            | of frame leaves the pixel beats after it dropped until the |          |
|                            | next start of frame.                                       |          |
+----------------------------+------------------------------------------------------------+----------+
| a configuration packet     | Configuration beats may arrive within a frame and are      | 3.1      |
| inside a row               | never pixel beats, so they do not count among the 1,024    |          |
|                            | beats of the row.                                          |          |
+----------------------------+------------------------------------------------------------+----------+

7 Memory access schedule
========================

The eight line buffers and the ratio row are held in 18 single-port
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, each line and the ratio row in
an even and an odd bank (sections 6.1 and 6.2 of the specification). Every
access is made for a window event, and the bank and address follow from the
event's column ``c``, so the schedule below is fixed by the stream and not
by the contents of the memories. ``A_DLY`` is tied high, ``A_BM`` to all
ones and the BIST inputs low. A read has ``A_MEN`` and ``A_REN`` high, a
write ``A_MEN`` and ``A_WEN`` high, and ``A_WEN`` and ``A_REN`` are low
while ``A_MEN`` is low.

A window event is taken in cycle ``n`` of ``pix_clk``, the cycle in which
its beat leaves the crossing FIFO, or in which the emission or a flush
advances the window. A beat of an input row is an event that reads and
writes, an event of the emission reads only, and a flush, which stands for
one of the two columns past the end of a row (section 4.1 of the
specification), accesses no line buffer. The accesses of the event at column
``c`` are listed below. Output column ``c-2`` and its bank are counted
modulo 1,024, and a macro samples an access at the rising edge that ends the
cycle given.

+-------------------------+----------------------------+--------------+--------------------------------+
| access                  | macros                     | address      | cycle                          |
+=========================+============================+==============+================================+
| line buffer read        | all eight lines, bank      | ``c >> 1``   | ``n+1``, none for a flush      |
|                         | ``c mod 2``                |              |                                |
+-------------------------+----------------------------+--------------+--------------------------------+
| capture of the read     | capture registers at each  |              | ``n+2``, after a read          |
| data                    | macro                      |              |                                |
+-------------------------+----------------------------+--------------+--------------------------------+
| line buffer write of    | line of row ``R-8``, bank  | ``c >> 1``   | ``n+2`` at the earliest, in    |
| beat ``c`` of row ``R`` | ``c mod 2``                |              | the first cycle in which its   |
|                         |                            |              | bank is not read               |
+-------------------------+----------------------------+--------------+--------------------------------+
| ratio row read          | bank ``(c-2) mod 2``       | ``(c-2)>>1`` | ``n+12``, for an event that    |
|                         |                            |              | forms output beat ``c-2``      |
+-------------------------+----------------------------+--------------+--------------------------------+
| ratio row write, odd    | bank ``(c-2) mod 2``       | ``(c-2)>>1`` | ``n+16``, or ``n+17`` when     |
| pass only               |                            |              | that bank is read in ``n+16``  |
+-------------------------+----------------------------+--------------+--------------------------------+

Line buffer writes are made only from a write queue of two entries. A beat
enters the queue in cycle ``n+1``, and in each cycle the oldest entry whose
bank is not being read is written, so there is at most one line buffer write
a cycle. Consecutive beats alternate between the banks, so at most one entry
waits, and a waiting write can be overtaken by the write of the next column.
During the emission a write waits while the emission reads its bank. A row
cut short (section 4.3 of the specification) drops its entries still in the
queue, and the last beat of a short row is not written. In the ratio row one
word of the odd pass can wait for each bank, for one cycle at most, because
consecutive ratio row reads fall in alternate banks.

The first two events of a row form the last two output beats of the row
before, whether they are flushes or reads of the new row. After one flush,
ratio row column 1,023 is therefore read for line buffer column 0. A read of
column 0 or 1 that stands for no output beat, in the first output row of a
frame or after a flush, causes no ratio row read. A start of frame that ends
a frame in progress is the event of the old frame's next column and writes
column 0 of the new frame's first row. A pix reset stops every access at
once, and the next frame starts every schedule again from column 0.

The testbench checks the rules below at the macro pins in every cycle of
every run. The column of an access is its address with the bank as the
lowest bit.

=====  ============================================================================
rule   check at the macro pins
=====  ============================================================================
1      ``A_DLY``, ``A_BM`` and the BIST inputs hold their tied levels, and an
       enabled macro has exactly one of ``A_WEN`` and ``A_REN`` high.
2      The checks start after four consecutive cycles in which no macro is
       enabled, which the power-on reset gives, and by the 16th cycle in any
       case. A line buffer read of column 0 made after at least 4,096 line
       buffer writes since the read before, the four rows that a frame stores
       before its first read, starts the ratio row's rules again and may follow
       a row left unfinished by a pix reset.
3      In a cycle with a line buffer read, exactly the eight banks of one parity
       are read, all at one address.
4      Line buffer reads advance one column at a time from column 0, and column
       1,023 is followed by column 0, apart from a start under rule 2. Every row
       is therefore read in 1,024 reads in column order, its emitted part
       included, and no column is read twice in a row.
5      At most one line buffer write is made in a cycle, never in the bank that
       is read in that cycle.
6      Each line is written in column order from column 0, each column once,
       except that a write may be overtaken by the write of the next column. A
       new row may start at column 0 at any point.
7      At most one ratio row bank is read in a cycle, and its reads advance one
       column at a time as in rule 4.
8      A ratio row read of column ``k`` is made 11 cycles after the line buffer
       read of column ``k+2``. Columns 1,022 and 1,023 may instead follow a flush,
       which reads no line buffer, and column 1,023 a read of column 0. Line
       buffer reads of columns 0 and 1 may cause no ratio row read.
9      A ratio row write of column ``k`` is made 4 cycles after the read of
       column ``k``, or 5 cycles when its bank is read in the fourth. A row is
       written at every column or at none, two consecutive rows are never both
       written, and the first row after a start under rule 2 is not written.
10     A ratio row read or write missing under rules 8 and 9 is reported at the
       next line buffer read, unless that read starts again under rule 2,
       because a pix reset drops the accesses in flight.
11     Every macro reports its pins, and a run that reads no line buffer or no
       ratio row fails.
=====  ============================================================================

The pins are sampled by the testbench's model of the macro, which is the
kit's functional model with its pins handed to these checks, so the same
checks run on the RTL and on the synthesized and routed netlists. The model
sees no reset, so rules 2 and 10 infer a pix reset from the pins.