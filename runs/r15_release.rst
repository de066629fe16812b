..
   ============================================================================
   r15_release.rst : release 1.3 with test_mode on the measures' gates
   ============================================================================

##################################################################
R15, R15F and R15M Release 1.3, measures' gates on test_mode
##################################################################

Release 1.3 was first built at commit dbfe953 (runs R14, R14F and R14M),
where the 61 clock gates of the power measures took ``scan_en`` as their
test enable rather than ``test_mode``. This build gives them ``test_mode``,
so that the registers behind them shift and capture as they did before the
measures, lays the three revisions again, and signs them off. Runs R15,
R15F and R15M are the three revisions of one ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit 46be288 beside the
locked limits.

1 Changes
=========

The first layouts with ``test_mode`` on the gates had failed the sign-off
command's equivalence check with 3,432 registers different, and the gates
had been moved to ``scan_en``. The cause was the layout flow. The step that
swaps in the scan flip-flops (``flow/scan_swap.tcl``) tied the test enable
of every clock gate to ``scan_en``, which was meant for the gates that
synthesis infers with the pin tied off, and so moved ``test_mode`` off the
61 gates. With ``scan_en`` held at 0 the routed netlist then kept the
gated registers' clocks closed where the synthesized one did not. The step
now reconnects only a test enable that a tie cell drives, keeps
``scan_en`` and ``test_mode``, and stops on any other source (finding R28 of
the design review). Its log of this build reads::

    Scan swap: 11347 flip-flops, 6 of 108 clock gates newly tied to scan_en, 61 on test_mode

The units that hold the gates (search, weighting, window and line buffers)
take a ``test_mode`` port, and sections 8.3 and 14.3 of the specification
state which gates take which enable.

The metal change's stage met three nets of the new final revision that run
on Metal5, which the change keeps frozen: the only copy of the emission
copy's load enable, the complement of pixel 2's fully clipped flag, and
that complement's net, from which one load had to move. The stage now forms
such a signal again on spares instead of loading or cutting the net, as
section 10 of the integration notes describes, and takes 27 spares (23 in
R14M).

Two checks were added to the bench, for mutants that survived:

- The clip-level case (``tests/levels_cases.py``, read by the final
  revision's and the metal change's idle run with ``test_mode`` high)
  raises only the G threshold in the next frame while the fully clipped
  quads at the end of a frame's last row are still in the pipeline. With
  the extrapolation's start-of-frame select of the G level stuck at 1
  (survivor 109 of R14F and 110 of R14M), 14 beats of that row differ.
- A model of the clock gate cell (``tb/hrc_tb_clock_gate_model.sv``,
  ``[sim] models`` of the three configurations) checks on every clock edge
  that each measure gate's test enable is high while ``test_mode`` is, and
  every gate's while ``scan_en`` is. A copy of the RTL, and of the
  synthesized netlist, with one weighting stage gate's test enable tied low
  fails the run with ``test_mode`` high. It catches the survivor of a
  measure gate's test enable stuck at 0, which the first sign-off runs of
  this build left.

2 Release run
=============

The make target built the three layouts one after the other and then ran
its three lanes. Every step passed, as listed below.

=========================  ================  ============================================
step                       revision          result
=========================  ================  ============================================
layouts                    all three         built, 7 minutes
``signoff-base``           base              SIGNOFF PASS, 30 checks, lock and record
                                             passed
``signoff-metal``          metal change      SIGNOFF PASS, 31 checks, lock, frozen,
                                             goals and record passed
``final-check-floorplan``  final revision    pass, 59.9% placed
``signoff-final``          final revision    SIGNOFF PASS, 31 checks, lock, frozen and
                                             record passed
own checks, third lane     all three         11 of 11, 9 of 9, 9 of 9, and the metal
                                             change's bad cases, 8 of 8 steps
=========================  ================  ============================================

The make target took 110 minutes, of which the first lane, the base's
and the metal change's sign-off runs one after the other, took 103. Excerpts of the reports are in ``runs/excerpts/r15_signoff_release.txt``,
``r15f_signoff_release.txt`` and ``r15m_signoff_release.txt``. The figures
that the record check compared against were recorded from layouts equal to
these (commit b7828d1): whole sign-off runs of the base and the final
revision with ``--record``, and the metal change's figure checks with
``--record``, since its whole run had been stopped by the machine's memory
while the extra-rule DRC ran beside it. The DEF files of the release run
equal those of that build byte for byte.

3 Against the first build
=========================

The figures of the three revisions in runs R14 (commit dbfe953) and R15
are listed below. Timing is the sign-off command's worst slack in ``func``
unless a mode is named.

=================================  ===============  ===============  ===============  ===============  ===============  ===============
figure                             R14              R15              R14F             R15F             R14M             R15M
=================================  ===============  ===============  ===============  ===============  ===============  ===============
power of the workload, mW          98.72            97.53            101.30           101.63           101.31           101.64
setup, slow, func, ns              +0.247           +0.647           +0.540           +0.610           +0.540           +0.610
setup, typical, func, ns           +3.084           +3.155           +3.114           +2.970           +3.111           +2.967
setup, fast, func, ns              +3.319           +3.340           +3.327           +3.243           +3.325           +3.240
setup, slow, shift, ns             +5.315           +5.185           +5.153           +5.266           +5.152           +5.237
hold, slow, ns                     +0.218           +0.194           +0.179           +0.211           +0.179           +0.211
hold, typical, ns                  +0.139           +0.114           +0.100           +0.131           +0.100           +0.131
hold, fast, ns                     +0.077           +0.048           +0.051           +0.074           +0.051           +0.075
synthesized cells                  63,705           63,543           67,953           67,956           68,002           67,866
placed cells                       79,218           78,834           83,614           83,623           83,614           83,623
cell area, mm2                     1.417            1.407            1.486            1.485            1.486            1.485
wire length, m                     6.04             5.92             6.35             6.39             6.36             6.40
DRC, router                        0, 0             0, 0             0, 0             0, 0             0, 0             0, 0
idle standard-cell power           8.213 mW, 10.9%  8.612 mW, 11.6%  8.649 mW, 11.1%  8.912 mW, 11.4%  8.658 mW, 11.1%  8.920 mW, 11.4%
pix_clk insertion delay, slow, ns  2.611            2.673            2.549            2.534            2.549            2.534
static IR drop VDD/VSS, %          0.089/0.178      0.108/0.150      0.106/0.178      0.098/0.171      0.106/0.178      0.098/0.171
global routing overflow, tracks    11               6                11               10               11               10
LVS, instances compared            201112           200397           202282           202768           202282           202768
=================================  ===============  ===============  ===============  ===============  ===============  ===============

The base's tree builder used 2,602 cells (2,316 in R14) and took 1.3 mW
less. The idle power rose by 0.4 mW on the base and 0.3 mW on the final
revision, still below release 1.2's 9.616 and 10.022 mW, and the insertion
delay by 0.06 ns on the base. Global routing ends 6 tracks over its
adjusted capacity on the base and 10 on the final revision, all on edges
with free tracks, against 11 and 11 in R14.

The base's power by group, from ``scripts/power_table.py`` on the two runs'
power checks, mW:

=============  =====  =====  ======  =====
group          R14    R15    change  %
=============  =====  =====  ======  =====
total          98.72  97.53  -1.19   -1.2%
internal       76.60  74.67  -1.93   -2.5%
switching      22.10  22.84  +0.74   +3.4%
leakage        0.03   0.02   -0.00   -1.1%
clock          18.05  16.76  -1.29   -7.1%
sequential     42.56  42.67  +0.12   +0.3%
combinational  12.51  12.49  -0.02   -0.2%
macro          25.60  25.60  +0.00   +0.0%
=============  =====  =====  ======  =====

The final revision's, mW:

=============  ======  ======  ======  =====
group          R14F    R15F    change  %
=============  ======  ======  ======  =====
total          101.30  101.63  +0.33   +0.3%
internal       76.86   76.93   +0.07   +0.1%
switching      24.41   24.67   +0.26   +1.1%
leakage        0.03    0.03    -0.00   -0.1%
clock          17.37   17.71   +0.34   +2.0%
sequential     44.61   44.57   -0.04   -0.1%
combinational  13.66   13.69   +0.02   +0.2%
macro          25.66   25.66   -0.00   -0.0%
=============  ======  ======  ======  =====

4 Metal change
==============

The change takes 27 spare cells in 13 clusters, cuts 29 tie nets and
routes 80 nets again, which the router extends to 82 (goal 82 in the metal
change's configuration). ``scripts/metal_masks.py`` counts its layers from
the two routed DEFs:

======  ========================  ===============================
layer   nets whose wires changed  of them with wires there before
======  ========================  ===============================
Metal1  80                        51
Via1    80                        51
Metal2  81                        52
Via2    79                        47
Metal3  80                        48
Via3    34                        9
Metal4  34                        9
Via4    0                         0
Metal5  0                         0
======  ========================  ===============================

The masks are those of R14M, for the same reasons: every spare pin is on
Metal1, the routes between clusters run on Metal2 and Metal3, and 9 of the
joined nets already had Metal4 wires and are routed again whole. The
sign-off command's frozen check found Via4 to TopMetal2 and the base layers
unchanged.

``make metal-paths`` on the change's parasitics gave a worst setup of
+1.776 ns (slow, the NOR2 formed again for pixel 2's load) and a worst hold
of +0.168 ns (fast, the reconstruction copy) through the change's 27
cells, and recovery and removal of +3.230 ns (slow) and +0.881 ns (fast) at
the five field registers.

5 Own checks
============

The own checks ran in the third lane: 11 of 11 steps on the base, 9 of 9
on the final revision and 9 of 9 on the metal change, each with its bad
case, and the metal change's reset, floorplan, scan and enable-finder bad
cases (8 of 8 steps with ``metal-checks``). Their figures are listed below.

============================================  =======================  =======================  ======================
own check                                     base, R15                final, R15F              metal change, R15M
============================================  =======================  =======================  ======================
scan shift, 16 chains                         pass, 11,347 flip-flops  pass, 11,883 flip-flops  pass, 11,883, 5 used
                                              (881, 697 to 698)        (881, 733 to 734)        spares on no chain
four-state reset, RTL and both netlists       pass                     pass                     pass, a used flip-flop
                                                                                                without reset refused
``pix_clk`` insertion delay, slow and fast    2.673, 1.168 ns          2.534, 1.100 ns          2.534, 1.100 ns
SRAM lead on the register mean, slow          0.917 to 1.041 ns        0.947 to 1.043 ns        0.948 to 1.043 ns
SRAM input hold, slow and fast                +0.245, +0.093 ns        +0.362, +0.148 ns        +0.363, +0.148 ns
idle standard-cell power (estimate)           8.612 mW, 11.6%          8.912 mW, 11.4%          8.920 mW, 11.4%
idle bound of release 1.2                     9.616 mW                 10.022 mW                10.031 mW
equivalence, routed and synthesized netlists  pass                     pass                     pass
latency margin with three cycles added        0.78, 1.27, 0.17         adds 0 cycles            adds 0 cycles
floorplan and utilization, routed             58.7%                    62.0%                    62.0%, 27 used spares
                                                                                                held to the change
============================================  =======================  =======================  ======================

Each bad case was refused: a broken chain, a register without reset, an
insertion limit of 1 ns, idle activity with every gate held open (76.2%,
76.6% and 76.6% of full load), a changed netlist, a used spare on its tie
with an unused one connected, a used flip-flop missing from the list, and
the enable finder's three cases.

6 Outside the release run
=========================

The extra-rule DRC ran on layouts equal to the release run's: 862 rules and
no marker on the base (``make drc-extra``, 62 minutes) and the final
revision (``make final-drc-extra``, 63 minutes), side by side. The metal
change's run beside them was stopped by the machine's memory after 40
minutes, together with the whole sign-off run of the metal change at
commit 11b9221, and was run again later: 862 rules and no marker, 47 minutes, beside the release run's last sign-off step. Excerpts are in
``runs/excerpts/r15_drc_extra_rules.txt``. ``make views`` wrote the
45 views at commit 46be288 and ``make views-bad`` refused both bad sets.
A fresh clone of commit efec4f9 ran ``.ci/run`` with an empty HOME,
which calls ``make ci``: 23 steps passed, 0 failed, in 23.3 minutes.

7 Open
======

- Global routing ends 6 tracks over its adjusted capacity on the base and
  10 on the final revision, which the metal change keeps, all on edges with
  free tracks (``signoff/pending``).
- The sign-off command's RTL equivalence rests 92 of 39,208 compare points
  of the base, 126 of 40,816 of the final revision and 124 of 40,831 of the
  metal change on random cycles.
- The five field registers are on no scan chain.
- The lower latency bound fails after long row blanking
  (``runs/latency_bound.rst``). While writing the clip-level case, a frame
  whose rows came 2,200 ``rx_clk`` cycles apart, followed by a frame
  without blanking, left 6 beats of its last row 1.5 cycles or less below
  the bound on the final revision's RTL. Its last emitted row left 1,305
  cycles after the row before, at the next frame's pace, although section
  4.2 of the specification takes the pace from the ending frame's own
  intervals; the emission reads the line-interval registers that the next
  frame's rows overwrite. This was seen in the simulator outside the bench
  and is not yet reduced to a committed case.
- The schedule checks infer a pix reset from the pins.
- The clock gate model's ``scan_en`` check never fires in the bench, which
  holds ``scan_en`` at 0; it was seen to fail only in a separate
  simulation.
- Not run: the density rules, and the inside of the SRAMs in DRC and LVS.
  Idle power and the IR-drop feed points are estimates, and the workload
  power counts no glitches.
