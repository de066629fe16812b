..
   ============================================================================
   design_review.rst : Ouse-HRC review findings and their fixes
   ============================================================================

######################
Ouse-HRC design review
######################

1 Review
========

The plan of Ouse-HRC was reviewed before any design work, from the
requirements and the plan alone. Each finding was shown with a concrete
failing case and its figures, and the plan was then fixed. The specification
carries every fix, and the numbers in parentheses are its sections.

A finding is rated high where the block loses data or misses a target in
normal operation, and medium where it fails in a particular case, in an error
case or in the final revision. A run named in the last column is a run of the
testbench, and a record is the run record of that flow step.

2 Findings
==========

The nine findings of the review are listed below.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix in the specification               | covered by     |
+======================+==========================================+========+========================================+================+
| R1 End-of-line flush | With ``rx_clk`` at the ``pix_clk``       | high   | The first two beats of the next row    | run:           |
| costs two events a   | period and rows back to back, output     |        | act as the two look-ahead events, and  | throughput     |
| row                  | beats 1,022 and 1,023 need two columns   |        | the missing columns are mirrored from  |                |
|                      | past the row end. A window that flushes  |        | columns already held. The window       |                |
|                      | on its own spends 1,026 events on 1,024  |        | advances alone only while the FIFO     |                |
|                      | beats, the FIFO gains two words a row    |        | holds no beat (4.1).                   |                |
|                      | and its 16 words, less about four in the |        |                                        |                |
|                      | synchronizers, overflow after about six  |        |                                        |                |
|                      | rows. Throughput falls to 4 x 1,024 /    |        |                                        |                |
|                      | 1,026 = 3.99 pixels per cycle.           |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R2 End-of-frame      | Emitting the last four rows alone takes  | high   | The next frame may start at any time.  | run:           |
| emission stalls the  | 4 x 1,026 = 4,104 cycles (32.2 us). A    |        | Its row ``j`` goes into the line that  | throughput,    |
| input                | next frame that starts two line times    |        | emitted row ``H-4+j`` no longer needs, | run: edges     |
|                      | (20.5 us at 100 MHz) after the last beat |        | and the emission is advanced whenever  |                |
|                      | loses about 11.7 us of input, some 1,150 |        | the new frame catches up, so it ends   |                |
|                      | beats beyond the 16 FIFO words. Avoiding |        | before row 4 of the new frame arrives  |                |
|                      | it needs 32.2 / 10.24 = 3.1 lines of     |        | (4.2). No write waits (6.1).           |                |
|                      | vertical blanking, which the             |        |                                        |                |
|                      | requirements do not grant.               |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R3 The two passes    | G is clipped in quad rows ``q-1`` to     | medium | The search reads only quad rows        | run: review    |
| over a quad see      | ``q+1``, with bluish quads at ``q-2``    |        | ``q-1`` to ``q+1``, which both passes  |                |
| different rows       | and reddish ones at ``q+2``. In a        |        | hold. The ratio row is read in both    |                |
|                      | nine-row window the even pass holds      |        | passes and written in the odd pass.    |                |
|                      | ``q-2`` whole and the odd pass ``q+2``,  |        | This fix is replaced by R3 (revised)   |                |
|                      | so the two G pixels of one quad are      |        | of section 4, which keeps the nine-row |                |
|                      | rebuilt from hues a factor of two apart, |        | window.                                |                |
|                      | a maze pattern after demosaicing.        |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R4 The band must     | Utilization over the core less the       | high   | Utilization is taken over the core     | run records    |
| hold three quarters  | macros gives a 5.70 mm2 core (1.80 /     |        | outside the macros, their gaps and     | R01 to R03     |
| of the logic         | 0.60 + 2.70) of 3.02 by 1.89 mm and a    |        | their pin channels, with every cell    |                |
|                      | band of 2,473 by 580 um (1.43 mm2). The  |        | counted. With the 1.30 mm2 of routed   |                |
|                      | units planned for it need 1.28 mm2 of    |        | cells this gives a core of 2.96 by     |                |
|                      | cells, 89% of its area. Spread evenly    |        | 1.84 mm with a 530 um band and a 488   |                |
|                      | over band and east region (2.47 mm2),    |        | um east region (9). The window sits in |                |
|                      | the cells reach 69% at base and 75%      |        | the band and the weighting mostly in   |                |
|                      | after the final revision, while channels |        | the east region.                       |                |
|                      | and gaps (0.53 mm2) hold only capture    |        |                                        |                |
|                      | logic.                                   |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R5 The final         | 8% more logic on a base at exactly 60%   | medium | The outline is fixed from the routed   | not yet run    |
| revision fits the    | gives 64.8% against 65%. The plan        |        | base at freeze with scan, tree and     | (freeze)       |
| outline by 0.2       | allowed 7,000 cells (6.7%) for tree,     |        | repair in. The final revision may add  |                |
| points               | scan and repair, and counted scan by     |        | 8.3% of cell area (65 / 60 = 1.083),   | Run R07: the   |
|                      | cells although each scan register is     |        | repair included, and the cell plan     | added logic    |
|                      | 16.3 um2 larger (68.9 against 52.6 um2). |        | holds 15,000 instances for tree and    | synthesizes to |
|                      |                                          |        | repair (9). It may add four cycles of  | 4.9% of the    |
|                      |                                          |        | latency (7).                           | base's cell    |
|                      |                                          |        |                                        | area, 0.063    |
|                      |                                          |        |                                        | mm2 routed     |
|                      |                                          |        |                                        | (estimate)     |
|                      |                                          |        |                                        | against 0.106, |
|                      |                                          |        |                                        | with no added  |
|                      |                                          |        |                                        | cycle.         |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R6 An SRAM branch    | ``A_DIN`` needs about 1.03 ns of hold at | medium | The SRAM branch arrives 0.9 to 1.1 ns  | make           |
| 0.6 ns early breaks  | the slow corner, 1.08 ns with the hold   |        | ahead of the register mean at the slow | clock-check,   |
| SRAM input hold      | uncertainty. A launch 0.6 ns after the   |        | corner, and hold is repaired at both   | run R09        |
|                      | SRAM clock plus 0.38 ns of clock to      |        | corners with the SRAM inputs included  |                |
|                      | output arrives at 0.98 ns, 0.10 ns short |        | (11).                                  |                |
|                      | before OCV and about 0.2 ns after. The   |        |                                        |                |
|                      | plan also took 0.15 ns for the setup of  |        |                                        |                |
|                      | the capture register, which is 0.33 ns   |        |                                        |                |
|                      | as a scan register.                      |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R7 A reset of one    | An ``rx_rst_n`` pulse during the         | medium | Each reset reaches the other domain    | run: reset_rx, |
| domain acts          | end-of-frame emission holds              |        | only through a synchronizer, as a      | run: reset_pix |
| asynchronously on    | ``out_tvalid`` low through an            |        | synchronous clear. ``out_tvalid``      |                |
| the other            | asynchronous clear of running            |        | follows ``pix_rst_n`` alone, an        |                |
|                      | ``pix_clk`` logic, a reset-domain        |        | emission that has started completes, a |                |
|                      | crossing that sign-off does not judge,   |        | frame cut by ``rx_rst_n`` ends on its  |                |
|                      | and row ``H-2`` leaves short of its      |        | last complete row, and configuration   |                |
|                      | 1,024 beats. A ``pix_rst_n`` pulse drops |        | beats are accepted while pixel beats   |                |
|                      | the packet sent for the next frame,      |        | are dropped (4.5, 8.4).                |                |
|                      | which then runs on the defaults.         |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R8 New configuration | A packet changes the Bayer phase, and    | medium | The input side loads the values at the | run:           |
| reaches the old      | the next start of frame is read while    |        | start of frame and the output side at  | configuration  |
| frame's tail         | the last beats of the old frame are      |        | output row 0 of that frame, so the     |                |
|                      | still in the 17 cycles of later stages   |        | tail keeps its own. The shadow         |                |
|                      | (search 4, weighting 6, propagation 2,   |        | registers load only from a complete    |                |
|                      | reconstruction 4, egress 1), which then  |        | packet (3.2, 3.3).                     |                |
|                      | use the new phase. A packet cut short is |        |                                        |                |
|                      | half applied.                            |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R9 A row of the      | A row of 1,030 beats wraps its last six  | medium | The row length is fixed at 1,024       | run: edges     |
| wrong length         | beats onto columns 0 to 5 of its own     |        | beats. A short row is discarded and    |                |
| corrupts other rows  | line, which eight later output rows read |        | ends the frame, beats of a long row    |                |
|                      | in a nine-row window. A row of 1,000     |        | past beat 1,023 are dropped, and every |                |
|                      | beats gives a short output row and later |        | output row has exactly 1,024 beats (1, |                |
|                      | marks the 24 stale beats of its line     |        | 4.3).                                  |                |
|                      | valid.                                   |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

3 Further cases
===============

A second reading of the plan found six further cases. They are listed below,
and each is fixed in the specification.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| case                 | failing case                             | sev.   | outcome                                | covered by     |
+======================+==========================================+========+========================================+================+
| F1 A ``pix_clk``     | A ``pix_rst_n`` pulse clears only the    | medium | Fixed. A reset of either domain clears | run: reset_pix |
| reset alone replays  | read pointer. The write pointer keeps    |        | both pointers, and neither side uses   |                |
| old FIFO words       | its place, so the read side takes up to  |        | the FIFO until both are out of reset,  |                |
|                      | 16 words written before the reset as     |        | so no word written before a reset is   |                |
|                      | new, and a start of frame among them     |        | read after it (4.5).                   |                |
|                      | begins a frame of stale rows.            |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| F2 Padding a short   | Padding a row of ``n`` beats takes 1,024 | medium | Fixed. A short row is discarded, the   | run: edges     |
| row overflows the    | minus ``n`` window events with no input  |        | frame ends on its last complete row,   |                |
| FIFO                 | beat taken. With the next row following  |        | and pixel beats are dropped until the  |                |
|                      | at once, the 16 words, less about four   |        | next start of frame. Nothing is padded |                |
|                      | in the synchronizers, are gone once the  |        | (4.3).                                 |                |
|                      | row is more than 12 beats short at one   |        |                                        |                |
|                      | beat per ``pix_clk`` cycle, or 12 /      |        |                                        |                |
|                      | 0.784 = 15 beats at 100 MHz. The lost    |        |                                        |                |
|                      | beats corrupt the next row.              |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| F3 The ratio-row     | The quad word holds two 9-bit ratios, 6  | medium | Fixed. Ratios saturate at 8 bits and   | run: review    |
| word has no room for | bits of confidence and an 8-bit          |        | confidence runs from 0 to 31, so the   |                |
| the final revision   | gradient, 9 + 9 + 6 + 8 = 32 bits, and   |        | word holds 8 + 8 bits of ratios, 5 of  | Run R07: the   |
|                      | leaves no field for the luminance gained |        | confidence, 5 of gradient and 6 of     | fields add at  |
|                      | since the clip edge, which the final     |        | gain since the clip edge, the last two | most 0.75      |
|                      | revision extrapolates. The word cannot   |        | written as 0 in the base (6.2).        | level (RMS     |
|                      | grow, because two quads fill the 64-bit  |        |                                        | 0.25) to the   |
|                      | macro word and the macros are frozen.    |        |                                        | extrapolated   |
|                      |                                          |        |                                        | luminance,     |
|                      |                                          |        |                                        | within the one |
|                      |                                          |        |                                        | level allowed. |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| F4 An rx reset       | ``rx_rst_n`` does not reach the          | medium | Fixed. Either reset asserted before    | run: reset_rx, |
| inside a packet      | configuration decoder, so a first beat   |        | the second beat discards the partial   | run:           |
| spoils the next      | taken before the reset stays pending.    |        | packet (3.2).                          | configuration  |
| packet               | The first beat of the next packet, which |        |                                        |                |
|                      | lacks ``in_tlast``, then makes a         |        |                                        |                |
|                      | too-long packet, the whole next packet   |        |                                        |                |
|                      | is ignored up to its ``in_tlast``, and   |        |                                        |                |
|                      | the next frame runs on old values.       |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| F5 The last four     | At 100 MHz a row takes ``T`` = 1,024 x   | high   | Fixed. The emission starts each row    | run: workload  |
| rows leave early at  | 10.0 / 7.843 = 1,305.6 cycles, and the   |        | one measured line interval ``T`` after |                |
| 100 MHz              | emission runs at one column per cycle as |        | the previous one (4.2), and a lower    |                |
|                      | soon as the frame ends. Row ``H-4+k``    |        | bound of ``4T-(T-1024)-32`` cycles is  |                |
|                      | starts ``k`` x 281.6 cycles early (``T`` |        | checked on every pixel (7).            |                |
|                      | minus 1,024 each), and each column       |        |                                        |                |
|                      | gained 0.275 cycles more, so the last    |        |                                        |                |
|                      | pixel of row ``H-1`` leaves 3 x 281.6    |        |                                        |                |
|                      | plus 1,023 x 0.275, or 1,126 cycles      |        |                                        |                |
|                      | early, and breaks the receiver's         |        |                                        |                |
|                      | fixed-offset line timing.                |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| F6 The latency       | The budget sums to 28 of 32 cycles       | medium | Fixed. The latency table of section 7  | run: latency,  |
| budget omits the     | without the ingress capture register,    |        | traces every register and sums to      | make           |
| ingress register     | one ``rx_clk`` period or 10.0 / 7.843 =  |        | 28.825 cycles at 100 MHz, received     | latency-margin |
|                      | 1.3 cycles, and counts the two-beat      |        | rows at the worst crossing phase;      |                |
|                      | look-ahead as 3 cycles where 2 x 1.275 = |        | emitted rows are paced never late      |                |
|                      | 2.6. With the register the base stands   |        | (4.2). The final revision gets three   |                |
|                      | at 29.3 cycles, and the four cycles      |        | cycles, and make latency-margin adds   |                |
|                      | offered to the final revision would      |        | them to the latency run at two         |                |
|                      | reach 33.3.                              |        | fractions of T and to the workload.    |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

4 Review of the nine-row window
===============================

The first base held a seven-row window and searched quad rows ``q-1`` to
``q+1`` only, which followed from the fix of R3: once the search used only
those rows, rows ``r-4`` and ``r+4`` served nothing, and the input row and the
oldest line went unused. The requirements ask for eight line buffers that
feed a nine-row window, so that fix eased a requirement and was replaced. The
changed sections 2.3, 4.1 to 4.3, 5.3 to 5.5, 6.1 and 7 were reviewed in the
same way as the plan, and the findings below were fixed in them. The last
column names the run or check that covers each.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix in the specification               | covered by     |
+======================+==========================================+========+========================================+================+
| R3 (revised) Both    | The seven-row build never reads rows     | high   | Both passes over quad row ``q`` use    | run: review,   |
| passes see the same  | ``r-4`` and ``r+4`` nor the oldest line, |        | rows ``2q-3`` to ``2q+4``: whole quads | model tests    |
| rows, with the       | and its search reaches one quad row,     |        | of ``q-1`` to ``q+1`` and half quads   |                |
| nine-row window kept | against the nine-row window of the       |        | of ``q-2`` and ``q+2``, each giving    |                |
|                      | requirements.                            |        | one ratio. One weight sum is kept per  |                |
|                      |                                          |        | ratio (2.3, 5.3 to 5.5).               |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R10 Emitted rows can | At 100 MHz a line is 1,305.6 cycles and  | high   | Emitted rows are paced on the shorter  | run: latency,  |
| leave after the      | a counted interval reads 1,306 or 1,307, |        | of the last two measured intervals,    | make           |
| latency bound        | so emitted row ``H-4+j`` leaves up to    |        | and the pacing error is counted in the | latency-margin |
|                      | ``(j+1) x 1.4`` cycles late. With the    |        | latency (4.2, 7).                      |                |
|                      | worst regular row at 28.83 cycles, rows  |        |                                        |                |
|                      | ``H-2`` and ``H-1`` reach 33.0 and 34.4. |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R11 The last beat of | The input row is written one beat after  | medium | A pending write is done in the first   | run: idle,     |
| a frame is not       | its read. With writes only on input      |        | cycle in which its bank is not read,   | run: review    |
| written before the   | beats, beat 1,023 of row ``H-1`` waits   |        | whether or not a beat arrives (6.1).   |                |
| emission reads it    | for a beat that never comes, and the     |        |                                        |                |
|                      | emission reads row ``H-9`` there.        |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R12 A cut row has    | Row 1000 ends on beat 511. Output row    | medium | The cut row serves the output beats    | run: review,   |
| already been used    | 996 has formed beats 0 to 509 with row   |        | already formed, the mirror the rest,   | run: reset_rx  |
|                      | 1000 as its row ``r+4``, so its output   |        | and the model follows it (4.3).        |                |
|                      | matches neither a model that drops the   |        |                                        |                |
|                      | row nor one that keeps it.               |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R13 A pix reset      | ``pix_rst_n`` during emission row        | medium | A pix reset abandons the frame and any | run: review,   |
| cannot let an        | ``H-2`` clears the line rotation, the    |        | emission. Only an rx reset lets an     | run: reset_pix |
| emission complete    | row counters and the measured interval,  |        | emission complete (4.5).               |                |
|                      | so nothing records which lines hold the  |        |                                        |                |
|                      | remaining rows.                          |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

5 Review of the metal change
============================

The metal change of release 1.2 adds the field ``full_off`` to the final
revision on its spare cells. The plan of the change was reviewed in the same
way as the plan of the block, and the findings below were fixed in section
13.10 of the specification and in the change's scripts.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix                                    | covered by     |
+======================+==========================================+========+========================================+================+
| R14 Without an       | Frame N of 3,072 rows, a packet between  | high   | One copy of the field beside each copy | run:           |
| emission copy a      | frames sets full_off from 0 to 1, and    |        | of desat, the shadow, frame, emission  | configuration, |
| frame's tail takes   | the start of frame N+1 follows N's last  |        | and output copies, loaded on the same  | run: edges     |
| the next frame's     | row at once. With only a frame copy and  |        | enables (13.10).                       |                |
| field                | an output copy, the output copy takes    |        |                                        |                |
|                      | N+1's value when N's emission starts,    |        |                                        |                |
|                      | and all four emitted rows of N (16,384   |        |                                        |                |
|                      | pixels) leave with N+1's setting.        |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R15 The              | Frame N's last output beat and N+1's     | medium | The copy loads in the cycle in which   | run: pace,     |
| reconstruction       | first are formed in consecutive cycles.  |        | the new frame's first beat enters      | which asserts  |
| copy's load point is | A copy loaded as the new first beat      |        | stage 2, whose registers the select    | the two beats  |
| one cycle off        | enters the stage ahead of the select     |        | reads (13.10).                         | in consecutive |
|                      | gives N's last beat the new value, and   |        |                                        | cycles         |
|                      | one loaded as it reaches the select      |        |                                        |                |
|                      | gives N+1's first beat the old one.      |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R16 One gate cannot  | With full_off at 1 and a fully clipped   | medium | Four gates, one on each pixel's select | runs:          |
| restore four pixels  | quad, extrapolated_full drives both the  |        | ahead of all its loads (13.10).        | configuration, |
| and their flags      | value select and the reconstructed       |        |                                        | edges, idle;   |
|                      | flags, so a gate on the select alone     |        |                                        | model tests    |
|                      | leaves every flag of the quad set.       |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R17 The spares are   | The floorplan stage marks every          | medium | The change clears the mark on exactly  | make metal-    |
| do-not-touch, so the | unclocked spare and every tie net do-    |        | the cells and tie nets that it takes,  | layout (CI),   |
| reconnection stops   | not-touch, and the routed database keeps |        | and writes their list.                 | record R13M    |
|                      | the mark, so the first step of the       |        |                                        |                |
|                      | change, moving a spare flip-flop's D off |        |                                        |                |
|                      | its tie, stops.                          |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R18 The own scan and | The scan check counts a spare flip-flop  | medium | Both checks read the list of used      | make metal-    |
| floorplan checks     | as spare only while its outputs have no  |        | spares and hold each to the change     | check-         |
| fail on every used   | load, and the floorplan check refuses a  |        | (pix_clk, the synchronized pix reset,  | floorplan-bad, |
| spare                | spare that drives or is off its          |        | no chain, read through the test_mode   | make metal-    |
|                      | cluster's ties, so every used spare      |        | gate), and every other spare to its    | scan-bad       |
|                      | fails a check and release 1.2 cannot be  |        | ties.                                  |                |
|                      | signed off.                              |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

6 Review of the power plan
==========================

The power plan of release 1.3 (section 14 of the specification) was reviewed
in the same way before its RTL was written. The reviewer worked frame
edges, resets of both domains in mid-traffic and during the emission, scan
shift and capture, both passes, rows cut short, the final revision's extra
logic and the metal change through it, and recomputed the estimates. The
findings below were fixed in the specification, the RTL and the metal
change's stage.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix                                    | covered by     |
+======================+==========================================+========+========================================+================+
| R19 A gate enabled   | Beat b has no flag and beat b+1's quad   | high   | The enable is the flag of the quad     | every bench    |
| from its own stage   | has cr set. A gate enabled by the flag   |        | that the registers load next, from the | run of the     |
| loads one quad late  | of the quad that its registers hold      |        | stage before, with that stage's valid  | three          |
|                      | stays closed at the edge that takes      |        | bit (14.3).                            | revisions,     |
|                      | b+1's candidate, so b+1 gets the last    |        |                                        | RTL and        |
|                      | flagged quad's rg and its rebuilt R      |        |                                        | netlists       |
|                      | pixel is wrong.                          |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R20 The metal        | The table names five nets of release     | medium | The stage finds each copy's enable on  | make metal-    |
| change's table names | 1.2's netlist (net19052, _035367_ and    |        | the netlist it changes, by the cells'  | enables-bad,   |
| nets of the old      | others). A new synthesis renumbers them, |        | functions, and the table names         | make metal-    |
| netlist              | and a net of the same name elsewhere     |        | registers and roles only. On release   | equivalence,   |
|                      | would load shadow_full_off on a wrong    |        | 1.2's netlist it found the same five   | run R14M       |
|                      | enable, stopped only by equivalence.     |        | nets (13.10).                          |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R21 The final        | P1 to P3 recomputed at 12.4 mW, less     | medium | Clock tree cells named for the tree    | runs R14T and  |
| revision's bound     | 0.25 mW for the new gates, leave the     |        | builder (P4, 1.2 mW in trial R14T),    | R14F (power    |
| rests on an          | final revision at about 111.9 mW, 0.65   |        | and the combinational saving measured  | figure)        |
| underived measure    | mW under 112.5 mW, with P4 (1 mW)        |        | on synthesized netlists (14.3).        |                |
|                      | underived.                               |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R22 Which test       | The plan's test_mode differs from        | low    | Section 8.3 names both test enables:   | scan shift     |
| enable the new gates | section 8.3, where every gate takes      |        | scan_en for the section gates,         | simulation,    |
| take                 | scan_en, and a test_mode input would     |        | test_mode for the 61 measures' gates,  | sign-off equiv |
|                      | need its own port on four units.         |        | which then capture as before the       | (run R15), R28 |
|                      |                                          |        | measures. The units take a test_mode   |                |
|                      |                                          |        | port.                                  |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R23 An unreset flag  | A flag register built like the records   | low    | Every enable is a reset valid bit and  | four-state     |
| leaves a gate enable | beside it, loaded on valid with no       |        | flags; the search's flag bit is reset  | reset check    |
| unknown              | reset, is unknown after pix_rst_n, and   |        | (14.3).                                | (RTL and       |
|                      | so is the enable of the gate it feeds.   |        |                                        | netlist)       |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R24 The final        | The luminance rise (13.3) reads the      | low    | The records of the quads above load on | run: final,    |
| revision reads the   | record above every quad through          |        | every valid beat, outside the grid's   | all runs of    |
| quads above of every | above_lg and above_cg. Gated with the    |        | gate (14.3).                           | the final      |
| quad                 | grid, d would read 0 for 31 under an     |        |                                        | revision       |
|                      | unflagged beat and a wrong gradient      |        |                                        |                |
|                      | would reach the ratio row.               |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

Measure P5 was added after the first layouts, when the idle power came out
above release 1.2's, and was reviewed alone in the same way. The reviewer
worked a waiting write, a row cut short, a pix reset with both entries
waiting, the catch-up read, scan shift and capture through it, and compared
ungated copies of the registers with the gated ones in every bench run (no
mismatch; a bad enable gave 52,398). The findings below are all in the
text of the specification.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix                                    | covered by     |
+======================+==========================================+========+========================================+================+
| R25 The rule that    | After pix_rst_n the queue entries' line  | low    | Section 14.3 limits the rule to P1 to  | four-state     |
| every enable comes   | and bank fields are unknown while the    |        | P3 and states that P5's enable reads   | reset check    |
| from reset registers | stream is idle, and P5's enable reads    |        | them only through terms that the reset | (RTL and       |
| does not hold for P5 | them, known only because each term is    |        | valid bits clear.                      | netlists)      |
|                      | ANDed with a reset valid bit.            |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R26 Section 8.3      | P5's two gates hang off the trunk, and   | low    | Section 8.3 names P5's gates and the   | review         |
| describes the idle   | about 650 flip-flops besides the spares  |        | registers that stay clocked while      |                |
| clock wrongly        | stay on the ungated clock while idle,    |        | idle.                                  |                |
|                      | not only the trunk, FIFO and counters.   |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| R27 P5's idle figure | The idle check before P5 printed 9.707   | low    | 9.71 mW in section 14.3.               | run R14        |
| is off               | mW, not 9.69 mW.                         |        |                                        | (idle check)   |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+

The build of release 1.3 at commit dbfe953 gave the new gates ``scan_en``,
because the first layout with ``test_mode`` failed the sign-off command's
equivalence check. The cause lay in the layout flow, not in the check, and
is listed below.

+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
| finding              | failing case                             | sev.   | fix                                    | covered by     |
+======================+==========================================+========+========================================+================+
| R28 The scan swap    | The layout step that swaps in the scan   | medium | The step reconnects only gates whose   | sign-off equiv |
| moved every gate's   | flip-flops tied the test enable of every |        | test enable a tie cell drives, keeps   | (run R15),     |
| test enable to       | gate to scan_en, test_mode included, so  |        | scan_en and test_mode, and stops on    | flow log (61   |
| scan_en              | the routed netlist held the 61 measures' |        | any other source. It prints how many   | gates on       |
|                      | gates at 0 where the synthesized one had |        | gates it left on test_mode.            | test_mode)     |
|                      | test_mode, and the sign-off command's    |        |                                        |                |
|                      | equivalence check, with scan_en held at  |        |                                        |                |
|                      | 0, found 3,432 registers different.      |        |                                        |                |
+----------------------+------------------------------------------+--------+----------------------------------------+----------------+
