.. ============================================================================
   r14_release.rst : power recovery at full load, release 1.3
   ============================================================================

###########################################################
R14, R14F and R14M Power recovery at full load, release 1.3
###########################################################

Release 1.3 is a new spin of all layers of the base and the final
revision that takes at least a tenth off the power of the workload, with
the function, outline, pins, pin order, macro placement and every other
target of release 1.2. The metal change of the final revision is laid again
on the new final revision by its stage. Runs R14, R14F and R14M are the
three revisions of one ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit dbfe953 beside the locked limits, which holds the testbench and the sums of every case file of
release 1.2.

This first build was replaced by commit 46be288 (runs R15, R15F and R15M),
whose measures' gates open on ``test_mode`` rather than ``scan_en``; the
cause of the equivalence failure told in section 1 below was the layout
flow's scan swap, not the netlists.

1 Measures
==========

The plan of section 14 of the specification came from run R13P, which
found half the power in flip-flops clocked in every cycle, and the search
and weighting of unclipped quads (65.6% of the workload's quads) the
largest share that the function does not need. It was reviewed before the
RTL (findings R19 to R24 of the design review). The measures, with the
workload power that each was estimated to save, are listed below.

====  ===============================================================  ==============
name  measure                                                          estimate
====  ===============================================================  ==============
P1    search units: both stages load only for quads with a clip flag   5.8 mW
P2    weighting: products, sums and division only for such quads       5.2 mW
P3    candidate grid only for beats with a flag in either quad         2.1 mW
P4    clock tree cells named for the tree builder, final revision      1.3 mW (final)
P5    line buffers' write queue and input row on their own enables     1.2 mW (idle)
====  ===============================================================  ==============

Trial R14T tried two layout measures alone: power recovery in the repair
step (0.1 mW for a 0.095 ns setup miss, not taken) and the named tree cells
(kept for the final revision). The same list gave the base's tree 1.3 mW
more than the tree builder's own cells (98.9 against 97.6 mW on the same
RTL), so only the final revision names them.

The first layouts with P1 to P4 met the power bounds (98.9 mW base, 103.7
mW final revision), but the own idle check found the idle standard-cell
power above release 1.2's on both (9.71 against 9.62 mW base, 10.73 against
10.02 mW final revision). A count of the tree below ``pix_clk`` that no
gate stops found its cells taking 6.06 mW on the base and 6.91 mW on the
final revision, against 5.93 and 6.20 mW in release 1.2, with 940 and 1,012
flip-flops on it. The largest groups were the line buffers' write queue
(186) and input row (104), which load only under their own enables, so
measure P5 gates them. It was reviewed alone (R25 to R27).

The new clock gates first took ``test_mode`` as their test enable. The
sign-off command's equivalence check then reported all 3,432 registers
behind them as different from the synthesized netlist, in netlists that
match gate for gate, and passed once ``test_mode`` was held at 0 in a probe
configuration. The gates take ``scan_en`` as every other gate of the block
does (R22), so they open in shift and follow their enables in capture.

2 Release run
=============

The make target built the three layouts one after the other and then ran
three lanes side by side: the base's and the metal change's sign-off runs,
the final revision's, and the own checks of all three. It took 73 minutes,
and its steps and verdicts are listed below. The base's sign-off run was
stopped 822 s in by the out-of-memory killer, while the extra-rule DRC of
the final revision and the hand-off views ran beside the release run in
another checkout of the same commit, and it was run again alone in the same
clone with ``make signoff-base SIGNOFF_ARGS=--release``.

=========================  ================  ============================================
step                       revision          result
=========================  ================  ============================================
layouts                    all three         built, 5 minutes
``signoff-base``           base              stopped by the out-of-memory killer after
                                             822 s, every check until then passed; run
                                             again alone: SIGNOFF PASS, 30 checks
``signoff-metal``          metal change      SIGNOFF PASS, 31 checks
``final-check-floorplan``  final revision    pass, 62.0% routed
``signoff-final``          final revision    SIGNOFF PASS, 31 checks
``checks``                 base              11 of 11 steps pass
``final-checks``           final revision    9 of 9 steps pass
``metal-checks``           metal change      9 of 9 steps pass, and 5 steps of bad
                                             cases
=========================  ================  ============================================

The summary lines of the three sign-off runs are in
``runs/excerpts/r14_signoff_release.txt``, ``r14f_signoff_release.txt`` and
``r14m_signoff_release.txt``. A first release run of commit f2227fb, whose
layouts are byte for byte those of this run, failed only the record check
of the base and the final revision, since ``runs/signoff.csv`` still held
release 1.2's figures; the figures were recorded from its layouts (commit
dbfe953) and the run repeated. A fresh clone of commit cf0ae0d ran ``make
ci`` (not through ``.ci/run`` with an empty HOME): 23 steps passed, 0
failed, in 22.5 minutes.

3 Power
=======

The tables below are printed by ``scripts/power_table.py`` from the power
checks of the release runs (R14, R14F) and of the record run of the metal
change on the same layout (R14M), against run R13P, which rebuilt release
1.2's layouts. The base's tree builder chose its own cells, and the tree
took 0.1 mW more than release 1.2's; the final revision's named cells took
4.0 mW off its tree.

The base's groups, mW:

=============  ======  =====  ======  ======
group          R13     R14    change  %
=============  ======  =====  ======  ======
total          117.79  98.72  -19.07  -16.2%
internal       87.59   76.60  -10.99  -12.5%
switching      30.18   22.10  -8.08   -26.8%
leakage        0.03    0.03   -0.00   -1.0%
clock          17.78   18.05  +0.27   +1.5%
sequential     57.28   42.56  -14.73  -25.7%
combinational  17.13   12.51  -4.61   -26.9%
macro          25.60   25.60  -0.00   -0.0%
=============  ======  =====  ======  ======

The base's shares of the netlist, mW:

===========================  =====  =====  ======  ======  =========  =========  =====
name                         R13    R14    change  %       cells R13  cells R14  share
===========================  =====  =====  ======  ======  =========  =========  =====
flip-flops (clock sinks)     56.47  41.75  -14.73  -26.1%  11303      11347      42.3%
SRAMs                        25.60  25.60  -0.00   -0.0%   18         18         25.9%
clock tree buffers           17.57  17.69  +0.12   +0.7%   2163       2316       17.9%
logic                        9.82   6.21   -3.61   -36.7%  53701      48048      6.3%
repair and port buffers      7.11   6.13   -0.98   -13.8%  11115      10368      6.2%
spare cells, clocked         0.92   0.93   +0.00   +0.2%   180        180        0.9%
clock gates                  0.18   0.36   +0.18   +99.3%  47         108        0.4%
hold buffers                 0.11   0.06   -0.05   -47.2%  494        400        0.1%
fill, tie and antenna cells  0.00   0.00   -0.00   -0.2%   126697     127247     0.0%
spare cells, unclocked       0.00   0.00   +0.00   +0.0%   1080       1080       0.0%
===========================  =====  =====  ======  ======  =========  =========  =====

The base's units, mW:

=============================================  =====  =====  ======  ======  =========  =========  =====
name                                           R13    R14    change  %       cells R13  cells R14  share
=============================================  =====  =====  ======  ======  =========  =========  =====
not attributed (flat logic, tree and buffers)  35.55  31.03  -4.52   -12.7%  190060     184282     31.4%
u_linebuf                                      30.12  29.74  -0.38   -1.3%   5374       5361       30.1%
u_window                                       17.61  15.54  -2.07   -11.7%  3885       3914       15.7%
u_reconstruct                                  5.77   5.86   +0.09   +1.5%   1290       1294       5.9%
u_propagate                                    5.39   5.31   -0.09   -1.6%   837        837        5.4%
u_weight                                       9.53   3.80   -5.73   -60.2%  1862       1865       3.8%
search units                                   8.97   2.59   -6.38   -71.2%  1774       1846       2.6%
u_control                                      1.66   1.66   +0.00   +0.2%   342        342        1.7%
u_cdc_fifo                                     1.56   1.55   -0.01   -0.3%   1048       1046       1.6%
u_config                                       0.49   0.49   +0.00   +0.6%   121        118        0.5%
u_clip                                         0.48   0.48   +0.00   +0.8%   86         89         0.5%
u_egress                                       0.36   0.37   +0.00   +0.5%   55         55         0.4%
u_ingress                                      0.29   0.29   +0.00   +0.8%   57         57         0.3%
u_pix_reset_sync                               0.01   0.01   +0.00   +2.2%   3          2          0.0%
u_rx_reset_sync                                0.01   0.01   -0.00   -0.9%   3          3          0.0%
u_gate_clip                                    0.00   0.00   +0.00   +9.2%   1          1          0.0%
=============================================  =====  =====  ======  ======  =========  =========  =====

The final revision's groups, mW:

=============  ======  ======  ======  ======
group          R13F    R14F    change  %
=============  ======  ======  ======  ======
total          125.00  101.30  -23.71  -19.0%
internal       94.17   76.86   -17.31  -18.4%
switching      30.81   24.41   -6.40   -20.8%
leakage        0.03    0.03    -0.00   -2.6%
clock          21.18   17.37   -3.81   -18.0%
sequential     59.30   44.61   -14.69  -24.8%
combinational  18.86   13.66   -5.20   -27.6%
macro          25.66   25.66   +0.00   +0.0%
=============  ======  ======  ======  ======

The final revision's shares of the netlist, mW:

===========================  =====  =====  ======  ======  ==========  ==========  =====
name                         R13F   R14F   change  %       cells R13F  cells R14F  share
===========================  =====  =====  ======  ======  ==========  ==========  =====
flip-flops (clock sinks)     58.49  43.80  -14.69  -25.1%  11839       11883       43.2%
SRAMs                        25.66  25.66  +0.00   +0.0%   18          18          25.3%
clock tree buffers           20.99  16.98  -4.01   -19.1%  2323        2530        16.8%
logic                        11.27  6.88   -4.39   -38.9%  57366       51645       6.8%
repair and port buffers      7.39   6.59   -0.79   -10.7%  12200       10350       6.5%
spare cells, clocked         0.92   0.93   +0.00   +0.1%   180         180         0.9%
clock gates                  0.20   0.39   +0.19   +98.3%  48          109         0.4%
hold buffers                 0.09   0.07   -0.02   -23.3%  550         449         0.1%
fill, tie and antenna cells  0.00   0.00   +0.00   +0.2%   124686      124038      0.0%
spare cells, unclocked       0.00   0.00   +0.00   +0.0%   1080        1080        0.0%
===========================  =====  =====  ======  ======  ==========  ==========  =====

The final revision's units, mW:

=============================================  =====  =====  ======  ======  ==========  ==========  =====
name                                           R13F   R14F   change  %       cells R13F  cells R14F  share
=============================================  =====  =====  ======  ======  ==========  ==========  =====
not attributed (flat logic, tree and buffers)  40.68  31.48  -9.19   -22.6%  193021      184896      31.1%
u_linebuf                                      29.96  29.45  -0.50   -1.7%   5351        5355        29.1%
u_window                                       17.73  15.48  -2.25   -12.7%  3907        3940        15.3%
u_reconstruct                                  6.51   6.69   +0.18   +2.7%   1461        1461        6.6%
u_propagate                                    6.23   6.18   -0.05   -0.8%   1028        1029        6.1%
u_weight                                       9.72   3.88   -5.84   -60.1%  1863        1866        3.8%
search units                                   8.63   2.60   -6.03   -69.9%  1777        1852        2.6%
u_control                                      1.97   1.94   -0.04   -1.9%   414         414         1.9%
u_cdc_fifo                                     1.55   1.57   +0.02   +1.3%   1042        1045        1.6%
u_config                                       0.49   0.49   +0.00   +1.0%   118         117         0.5%
u_clip                                         0.46   0.47   +0.01   +1.5%   87          89          0.5%
u_luma_slope                                   0.41   0.41   -0.01   -1.3%   102         101         0.4%
u_egress                                       0.35   0.36   +0.01   +1.7%   55          55          0.4%
u_ingress                                      0.29   0.29   +0.01   +2.1%   58          57          0.3%
u_pix_reset_sync                               0.01   0.01   -0.00   -9.4%   2           2           0.0%
u_rx_reset_sync                                0.01   0.01   -0.00   -0.0%   3           2           0.0%
u_gate_clip                                    0.00   0.01   +0.00   +11.1%  1           1           0.0%
=============================================  =====  =====  ======  ======  ==========  ==========  =====

The metal change's groups, mW:

=============  ======  ======  ======  ======
group          R13M    R14M    change  %
=============  ======  ======  ======  ======
total          125.01  101.31  -23.70  -19.0%
internal       94.17   76.86   -17.31  -18.4%
switching      30.82   24.42   -6.39   -20.7%
leakage        0.03    0.03    -0.00   -2.6%
clock          21.19   17.38   -3.81   -18.0%
sequential     59.30   44.61   -14.69  -24.8%
combinational  18.86   13.66   -5.20   -27.6%
macro          25.66   25.66   +0.00   +0.0%
=============  ======  ======  ======  ======

4 Memory access schedule and mutants
====================================

The interface document now specifies the schedule of the 18 macros
(section 7): which banks each window event reads and writes, in which
cycle, and the write queue's rules, as eleven rules at the macro pins. A
model of the macro around the kit's functional core, named in each sign-off
configuration, hands every access to the package of a new bench file
(``tb/hrc_tb_sram_schedule.sv``), which checks the rules in every cycle of
every run, on RTL and netlists. A ``bind`` into the design was refused by
the sign-off command's bench check, and the model cannot see ``pix_rst_n``,
so a pix reset is inferred from the pins: accesses while the reset is held
are not checked, a restart at column 0 is accepted after 4,096 writes, and
a missing ratio-row access in the 11 cycles before such a restart is
excused.

Patched copies of the RTL with each of release 1.2's three survivors (the
line buffers' read enables stuck at 1) pass the bench without the checks
and fail all 11 runs with them; five more bad copies each fail their own
rule. In the release run the base's draw left no survivor. The final
revision's draw left survivor 109 in its control draw, and the metal
change's the same mutant as survivor 110: the extrapolation's
start-of-frame select of the green level (``in_info.sof`` stuck at 1 in
``hrc_extrapolate``), which no run of the locked bench distinguishes; it
gets no new case in this release and stays listed. An earlier draw of the
base (before P5) left survivor 110, a search unit's flag stuck at 1, which
only adds loads that nothing reads.

5 Metal change laid again
=========================

The stage now finds the load enables of the copies of ``desat`` in the
netlist that it changes: it traces each copy's next state by the cells'
Liberty functions, one level at a time, and takes the one net that selects
the new value. On release 1.2's netlist it found the same five nets,
spares and tie nets, and the change proved equal to the patched RTL. On
release 1.3's final revision it needed two changes. The value net of
``u_reconstruct.sof_1`` runs on Metal5, which stays frozen, so the
reconstruction copy's enable is a spare NOR2 of the complement outputs of
``valid_stage[1]`` and ``sof_1``. The output copy's enable qualified only
at 18 inputs, so the finder's bound went from 12 to 19 inputs, and its
truth tables are passed to the evaluation as variables (a 262,144-bit
table was refused as a literal).

The change takes 23 spare cells in 11 clusters, cuts 26 tie nets, and
routes 72 nets again, which the router extends to 74 (bound 74 in the
metal change's configuration). ``scripts/metal_masks.py`` counts the
layers of the change from the two routed DEFs:

======  ========================  ===============================
layer   nets whose wires changed  of them with wires there before
======  ========================  ===============================
Metal1  72                        46
Via1    72                        46
Metal2  74                        48
Via2    73                        45
Metal3  73                        45
Via3    33                        11
Metal4  33                        11
Via4    0                         0
Metal5  0                         0
======  ========================  ===============================

Metal1, Via1 and Metal2 to Metal3 change because every spare pin is on
Metal1 and the new routes run between clusters. Metal4 and Via3 change
because 11 of the joined nets already had Metal4 wires and are routed
again whole, as in release 1.2. Metal5 and above stay frozen.

6 Own checks
============

The own checks ran in the third lane: 11 of 11 steps on the base, 9 of 9
on the final revision and 9 of 9 on the metal change, each with its bad
case, and the metal change's reset, floorplan, scan and enable-finder bad
cases (8 of 8 steps with ``metal-checks``). Their figures are listed below.

============================================  =======================  =======================  ======================
own check                                     base, R14                final, R14F              metal change, R14M
============================================  =======================  =======================  ======================
scan shift, 16 chains                         pass, 11,347 flip-flops  pass, 11,883 flip-flops  pass, 11,883, 5 used
                                              (881, 697 to 698)        (881, 733 to 734)        spares on no chain
four-state reset, RTL and both netlists       pass                     pass                     pass, a used flip-flop
                                                                                                without reset refused
``pix_clk`` insertion delay, slow and fast    2.611, 1.166 ns          2.549, 1.110 ns          2.549, 1.110 ns
SRAM lead on the register mean, slow          0.939 to 1.026 ns        0.933 to 1.032 ns        0.933 to 1.033 ns
SRAM input hold, slow and fast                +0.284, +0.106 ns        +0.339, +0.138 ns        +0.339, +0.138 ns
idle standard-cell power (estimate)           8.213 mW, 10.9%          8.649 mW, 11.1%          8.658 mW, 11.1%
idle bound of release 1.2                     9.616 mW                 10.022 mW                10.031 mW
equivalence, routed and synthesized netlists  pass                     pass                     pass
latency margin with three cycles added        0.78, 1.27, 0.17         adds 0 cycles            adds 0 cycles
floorplan and utilization, routed             59.1%                    62.0%                    62.0%, 23 used spares
                                                                                                held to the change
============================================  =======================  =======================  ======================

Each bad case was refused: a broken chain, a register without reset, an
insertion limit of 1 ns, idle activity with every gate held open (79.3%,
75.7% and 75.7% of full load), a changed netlist, a used spare on its tie
with an unused one connected, a used flip-flop missing from the list, and
the enable finder's three cases (a synchronizer stage, a value the copy
does not read, and a cone of 24 inputs over the bound of 19).

``make metal-paths`` on the metal change's parasitics gave a worst setup of
+2.444 ns (slow, the output copy) and a worst hold of +0.170 ns (fast, the
reconstruction copy) through the change's 23 cells, and recovery and
removal of +2.444 and +1.250 ns at the field registers.

7 Before and after
==================

The three revisions of release 1.2 (runs R13, R13F and R13M, with figures
that runs R13P and a slack check on the rebuilt layouts repeated) and of
release 1.3 are listed below. Slack is the worst over both modes, with
extracted parasitics and 5% OCV.

=======================================  ==============  ==============  ==============  ==============  ==============  ==============
figure                                   R13             R14             R13F            R14F            R13M            R14M
=======================================  ==============  ==============  ==============  ==============  ==============  ==============
power of the workload, typical           117.79 mW       98.72 mW        125.00 mW       101.30 mW       125.01 mW       101.31 mW
clock, sequential, combinational         17.8, 57.3,     18.0, 42.6,     21.2, 59.3,     17.4, 44.6,     21.2, 59.3,     17.4, 44.6,
                                         17.1 mW         12.5 mW         18.9 mW         13.7 mW         18.9 mW         13.7 mW
SRAMs                                    25.6 mW         25.6 mW         25.7 mW         25.7 mW         25.7 mW         25.7 mW
idle standard-cell power (estimate)      9.616 mW,       8.213 mW,       10.022 mW,      8.649 mW,       10.031 mW,      8.658 mW,
                                         10.1%           10.9%           9.8%            11.1%           9.8%            11.1%
setup, ``func``, slow                    +0.395 ns       +0.247 ns       +0.214 ns       +0.540 ns       +0.213 ns       +0.540 ns
setup, ``func``, typical                 +3.438 ns       +3.336 ns       +3.044 ns       +3.417 ns       +3.042 ns       +3.418 ns
setup, ``func``, fast                    +4.955 ns       +4.955 ns       +3.302 ns       +5.026 ns       +3.301 ns       +5.026 ns
setup, ``shift``, slow                   +5.438 ns       +5.315 ns       +5.552 ns       +5.153 ns       +5.552 ns       +5.153 ns
hold, slow                               +0.249 ns       +0.218 ns       +0.227 ns       +0.179 ns       +0.227 ns       +0.179 ns
hold, typical                            +0.152 ns       +0.139 ns       +0.120 ns       +0.100 ns       +0.121 ns       +0.100 ns
hold, fast                               +0.087 ns       +0.077 ns       +0.052 ns       +0.051 ns       +0.052 ns       +0.051 ns
``pix_clk`` insertion delay, slow        2.489 ns        2.611 ns        2.739 ns        2.549 ns        2.739 ns        2.549 ns
IR drop, VDD and VSS                     0.128, 0.181%   0.089, 0.178%   0.092, 0.186%   0.106, 0.178%   0.092, 0.186%   0.106, 0.178%
synthesized cells                        70,389          63,705          74,808          67,953          74,717          68,002
cell area                                1.454 mm2       1.417 mm2       1.542 mm2       1.486 mm2       1.542 mm2       1.486 mm2
utilization, routed                      60.6%           59.1%           64.3%           62.0%           64.3%           62.0%
global routing overflow                  23 tracks       11 tracks       61 tracks       11 tracks       61 tracks       11 tracks
DRC, main rules                          0               0               0               0               0               0
DRC, extra rules                         0 of 862        0 of 862        0 of 862        0 of 862        0 of 862        0 of 862
LVS                                      clean           clean           clean           clean           clean           clean
=======================================  ==============  ==============  ==============  ==============  ==============  ==============

The synthesized cell counts are the sign-off command's ``synth_cells``. The
idle figures are the own idle check's, and release 1.2's were taken on its
rebuilt layouts (run R13P).

8 Lower latency bound
=====================

The case of the review of release 1.2, a frame with long row blanking
followed at once by one without, was run on the base and the final
revision outside the bench (``make latency-bound``, record
``runs/latency_bound.rst``). Both revisions fail the lower bound of
section 7 of the specification from 20 cycles of row blanking on, on the
same rows and by the same margins, while every beat's data and the upper
bound hold. The bench's assertion and the specification are locked in this
release, so the item stays open.

9 Open and not checked
======================

- Global routing ends 11 tracks over its adjusted capacity on the base and
  on the final revision (23 and 61 in release 1.2), all on edges with free
  tracks (``signoff/pending``).
- The sign-off command's RTL equivalence rests 96 of 39,208 compare points
  of the base, 124 of 40,816 of the final revision and 127 of 40,831 of the metal
  change on random cycles.
- The five field registers are on no scan chain.
- The lower latency bound fails after long row blanking (section 8).
- The new gates take ``scan_en`` as their test enable, not ``test_mode``
  (section 1).
- Mutant survivor 109 of the final revision's control draw has no better
  test yet, since the testbench and its cases are locked and no new case
  folder was written for it.
- The schedule checks infer a pix reset from the pins and do not check
  accesses while the reset is held.
- The base's sign-off run of this release was killed once by the machine's
  memory, while the extra-rule DRC of the final revision and the views ran
  beside the release run (see section 2).
- Not run: the density rules, and the inside of the SRAMs in DRC and LVS.
  Idle power and the IR-drop feed points are estimates, and the workload
  power counts no glitches. The spare clock gating judged in section 14.4
  of the specification is not done.
