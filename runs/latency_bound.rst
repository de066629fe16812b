..
   ============================================================================
   latency_bound.rst : lower latency bound after long row blanking
   ============================================================================

#########################################################
Lower latency bound after a frame with long row blanking
#########################################################

Section 7 of the specification holds every egress pixel of a frame that
ends at its height or at a start of frame to at least ``4T - (T - 1024) -
32`` cycles after its ingress beat, which is ``3T + 992``. The testbench's
monitor asserts it, with ``T`` taken as the shortest line interval that the
pixel's latency spans. The last four rows of a frame are emitted at the
frame's own pace (section 4.2), but a next frame that follows at once reads
them by catch-up, one row for each of its own rows. When the first frame had
long row blanking and the next has none, its last emitted rows then leave
earlier than the bound allows. Release 1.2 saw this on the metal change's
RTL alone, and took the base to share it by reasoning. This record runs the
case on the base and on the final revision.

1 Case and runs
===============

Frame A has 8 rows with the same row blanking before each of rows 1 to 7,
and frame B, of 8 rows with no blanking, starts on the rx_clk edge after A's
last beat. ``rx_clk`` runs at the ``pix_clk`` period, so beats arrive one a
cycle and every measured interval is exact. Both frames take the same scenes
(``busy_scene`` of the case generator, seeds 1600 and 1601) for every
blanking, so only the timing differs. The base and final revisions of the
reference model give the expected beats, which differ between the
revisions.

``scripts/latency_bound_case.py`` writes the cases into
``build/latency_bound/cases``. ``make latency-bound`` builds the locked
testbench unchanged with Verilator (``--binary --timing``, as sign-off
builds it) against the base RTL and against the final revision's patched
copy, which ``make final-rtl`` writes into ``build/latency_bound/final``.
It runs each case with five minutes as its limit and writes the table of
section 2. The target fails only where a run crashed, timed out or left a
log that could not be read, because the lower bound is expected to fail. The
base build passed the committed ``pace`` and ``throughput`` runs, and the
final build passed the final revision's ``final`` run.

The figures come from the RTL, testbench and model of commit 30842e3, with
the two new files above in the work tree. The whole target took 49 s, both
builds included, and every run took less than 0.5 s.

2 Results
=========

Each run checked all 16,384 egress beats. Every beat carried its expected
data, no beat left above the upper bound, and the worst latency beyond
``4T`` was 27.83 cycles in every run, on a received row. Only the lower bound
failed. The table lists the first failing beat that the monitor printed and
the rows that failed, taken from the count of failing beats. The bound is
``3T + 992`` with ``T`` as the monitor printed it, and a negative margin
means that the beat left early.

========  ========  ======  ========  ==============  ========  ========  ========
revision  blanking  ``T``   failing   first failing   latency   bound     margin
          (cycles)          rows      (row, beat)     (cycles)  (cycles)  (cycles)
========  ========  ======  ========  ==============  ========  ========  ========
base      8         1,032   none      none            --        --        --
base      16        1,040   none      none            --        --        --
base      20        1,044   7         7, 0            4,123.8   4,124.0   -0.2
base      24        1,048   7         7, 0            4,123.8   4,136.0   -12.2
base      32        1,056   6 and 7   6, 0            4,155.8   4,160.0   -4.2
base      64        1,088   5 to 7    5, 0            4,251.8   4,256.0   -4.2
base      200       1,224   5 to 7    5, 0            4,523.8   4,664.0   -140.2
base      500       1,524   5 to 7    5, 0            5,123.8   5,564.0   -440.2
base      1000      2,024   5 to 7    5, 0            6,123.8   7,064.0   -940.2
base      2000      3,024   5 to 7    5, 0            8,123.8   10,064.0  -1,940.2
final     8         1,032   none      none            --        --        --
final     16        1,040   none      none            --        --        --
final     20        1,044   7         7, 0            4,123.8   4,124.0   -0.2
final     24        1,048   7         7, 0            4,123.8   4,136.0   -12.2
final     32        1,056   6 and 7   6, 0            4,155.8   4,160.0   -4.2
final     64        1,088   5 to 7    5, 0            4,251.8   4,256.0   -4.2
final     200       1,224   5 to 7    5, 0            4,523.8   4,664.0   -140.2
final     500       1,524   5 to 7    5, 0            5,123.8   5,564.0   -440.2
final     1000      2,024   5 to 7    5, 0            6,123.8   7,064.0   -940.2
final     2000      3,024   5 to 7    5, 0            8,123.8   10,064.0  -1,940.2
========  ========  ======  ========  ==============  ========  ========  ========

These lines come from the base's run with 2,000 cycles of blanking:

.. code-block:: text

   ERROR monitor @182518.374 ns: frame 0 row 5 beat 0: latency 8123.8 cycles below 3T+992 with T 3024.0
   INFO worst latency 27.83 cycles beyond 4T at frame 1 row 6 beat 3, T 1024.00, over 16384 beats
   FAILED latency below the bound: 3072 beats
   BENCH FAIL: 3072 errors, first ones above

3 Cause
=======

Emitted row ``H-4+j`` of frame A is read as row ``j`` of frame B arrives,
and B's rows follow one another 1,024 cycles apart. The row therefore
leaves about ``(3 - j)T + 1024(j + 1) + 27.83`` cycles after its ingress
beat, and its margin to the bound is ``59.83 - j(T - 1024)`` cycles. Row
``H-4`` keeps 59.83 cycles whatever the blanking, and row ``H-4+j`` fails
once the blanking exceeds ``59.83 / j`` cycles: row 7 from 20 cycles, row 6
from 30 and row 5 from 60. Every figure of the table follows from this. The
two revisions give the same figures because the final revision adds no
stage to the emission, so the base shares the fault, now by a run.

The catch-up read cannot leave these rows later, because B's rows must be
written into the lines that they read. The bound of section 7 is what is at
fault. It assumes that the emitted rows keep the frame's own offset, which
holds only while no next frame arrives during the emission.

4 Checks of the target
======================

The target was seen to refuse bad input. The results are listed below.

===================================================  =====================================================
command                                              result
===================================================  =====================================================
``make latency-bound``                               exit 0, 20 runs read, 0 not read
``make latency-bound-bad``, log cut in half          refused, no BENCH PASS or BENCH FAIL as the last line
``make latency-bound-bad``, count garbled            refused, unreadable line ``FAILED latency below the
                                                     bound: x072 beats``
``make latency-bound LATENCY_BOUND_SECONDS=0.05``    exit 2, 20 runs not read, each timed out
``latency_bound_case.py summary``, status 139        refused, exit status 139
===================================================  =====================================================

5 Open and not checked
======================

- The specification's lower bound and the testbench's assertion of it are
  not corrected in this release, because the testbench is locked. The item
  stays open. The committed case of review R15 keeps 8 cycles of blanking,
  which meets the bound.
- Only ``rx_clk`` at the ``pix_clk`` period was run. At 100 MHz the
  crossing phase and the look-ahead change the figure of 59.83 cycles, and
  were not measured.
- The metal change's RTL was not run again here. The count of 6,144
  failing beats in release 1.2 came from its own case, which was not
  repeated.
- The monitor prints its first 12 errors only, so for rows 6 and 7 at 60
  cycles of blanking and more, the failing rows come from the count of
  failing beats and section 3, not from printed latencies.
- Frames of 8 rows alone were run.

3 Status
========

Section 4.2 of the specification now says that a next frame which catches up
an emitted row makes it leave early, no later than the next frame's row that
overwrites its lines arrives, and section 7 holds such rows to the upper
bound only. The failing rows of section 2 are all caught up by frame B, so
they lie within the specification. The locked testbench asserts the lower
bound on every row of a frame that ends at its height, caught up or not, so
these cases still fail in it, and none of them is among the committed cases.
