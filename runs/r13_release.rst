..
   ============================================================================
   r13_release.rst : metal change of the final revision, release 1.2
   ============================================================================

#############################################################
R13, R13F and R13M The full_off metal change, for release 1.2
#############################################################

Release 1.2 adds the configuration field ``full_off`` to the final revision
as a change in metal and via layers only (section 13.10 of the
specification). The RTL change is a second patch in ``eco/``, applied after
the final revision's, and the layout change is a scripted stage on the
final revision's routed database of the same build, ``flow/metal_change.tcl``
with its table of connections ``flow/metal_connections.tcl``. Run R13M is
that change in the release run, and runs R13 and R13F are the base and the
final revision of the same run, whose layouts are those of release 1.1.

1 Gate-level change
===================

The enables of the field's copies were taken from the netlist: the load
logic of ``desat`` bit 0 in each copy was simulated exhaustively over its
inputs (up to 12, 4,096 cases), and a net was taken as the enable only
where the copy's next state equals a select on it in every case. The
reconstruction copy's enable is a spare NAND2 of ``valid_stage[1]`` and
``sof_1``. Each flip-flop and MUX2 pair is taken from one cluster, the
MUX2 first because a cluster holds one, each the free spare nearest the
cells it joins, and the four buffers of the 2.6 mm wire from the band's
clusters at quarter points of the way. Resets and ``test_mode`` come from
the nearest net of their buffer trees with fewer than eight loads. The
change took 22 spare cells in 12 clusters and cut 26 tie nets, and cleared
the do-not-touch mark on exactly those.

2 Routing and masks
===================

Four layouts of the change were routed before this one, each judged by
the sign-off command's frozen check or its netlist proofs.

=====================================================  =============================================
layout                                                 result
=====================================================  =============================================
router held to Metal4 as its top layer                 stopped: 9,435 nets with wires on Metal5
                                                       were to be routed anew (DRT-9675)
signal layers Metal2 to Metal4 in global routing only  router clean, frozen check failed: two
                                                       existing nets (a reset and a ``test_mode``
                                                       buffer net) lost their Via4 and Metal5 wires
nets with wires on Metal5 refused                      frozen check passed, Metal5 and Via4 kept;
                                                       sign-off's ``equiv`` and ``rtl`` failed on
                                                       16 registers
Metal2 and Metal3 only, Metal4 frozen                  refused by the stage: ``read_data[12]`` and
                                                       other joined nets have Metal4 wires
hold path kept, pixel 1's complement gated (R13M)      frozen check, both proofs and every check pass
=====================================================  =============================================

The 16 registers were the four fully clipped select registers and pixel
1's 12 value bits. Each select register holds its value through a
feedback from its own output, and the first table moved that load to the
gated select too, so the register held the gated value. Pixel 1's value
select reads the register's complement output, which had been left
ungated. The stage now keeps every load that leads back to the register's
own D pin, and pixel 1's complement load moves to a spare inverter of the
gated select. The own proof had ended undecided on the same layout, with
the output and reconstruction copies without a partner. With the fix and
the five registers' nets named after the RTL registers, it proves the
changed routed netlist equal to the RTL with both patches in 61 s.

The change reroutes 72 nets: the 71 of the table and one that the router
laid again as it cleared the one short of its first pass. Seven masks
change (Metal1 to Metal4, Via1 to Via3). Metal4 and Via3 cannot stay
frozen, since nets that the change joins already have Metal4 wires and a
net is routed again whole. Via4, Metal5 and the top layers keep their
shapes, and the frozen check found no change to any cell, fill included.

3 Release sign-off
==================

Commit 8781f06 was cloned beside the locked limits and ran ``make signoff
SIGNOFF_ARGS=--release``, which builds the three revisions, runs the
sign-off command on each with ``--release`` and the project's own checks on
each. All 11 steps passed in 3 hours and 2 minutes. The sign-off command gave these verdicts:

.. code-block:: text

   SIGNOFF PASS ouse_hrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ouse_hrc_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ouse_hrc_metal: 31 passed; not applicable: rebuilt, levels, faults

The lock check ran and passed on every revision, and the record check
passed on each against ``runs/signoff.csv``, whose metal change rows
``signoff run --record`` had written from the same layout in the project
folder (commit 41e78ce). The base's and the final revision's DEF files
equal those of release 1.1 byte for byte, and their figures equal those of
runs R12 and R12F. The metal change's frozen check found no cell added,
removed, resized or moved, the base layers and Via4 to TopMetal2 unchanged,
and 72 nets rerouted against a bound of 72. Its latency goal held at 28.83
cycles beyond four lines. The summary lines are in
``runs/excerpts/r13_signoff_release.txt``, ``r13f_signoff_release.txt`` and
``r13m_signoff_release.txt``.

4 Checks of the change
======================

The metal change's own checks (``make metal-checks``) passed 9 of 9
steps in the release run, each with its bad case: scan shift through the
16 chains (11,839 flip-flops, 120 spare flip-flops on no chain, 5 of them
used), the four-state reset check on the RTL with both patches and on the
synthesized and routed netlists, now watching all 120 plain flip-flops
after reset, the clock check (insertion 2.739 ns, SRAM lead 0.939 to 1.047
ns, SRAM input hold +0.347 ns slow and +0.115 ns fast), idle power 9.8%
(estimate) and the equivalence check. ``make metal-reset-check-bad``
refused a netlist in which the reconstruction copy's reset pin is back on
its tie. The floorplan check passed with the used spares held to the
change (22 cells off their ties with a load each, 5 flip-flops on ``pix_clk`` and the
synchronized pix reset, read only through the ``test_mode`` gate), and
refused a used spare left on its tie and an unused spare connected to
``out_tvalid``. The scan check refused the list with one used flip-flop
left out.

The bench ran its 12 runs on the RTL with both patches and on its
synthesized and routed netlists from four starts each. Coverage left two
lines of the base uncovered and none of the change's. The draw of 50
mutants placed two on the change's lines, the emission copy stuck at 1 and
the emission select of the output copy stuck at 0, and the bench caught
both. The survivors are the base's read enables stuck on.

The worst slack through the change's cells (``make metal-paths``, on the
parasitics of the project folder's identical layout) is listed below.

=============================================  ==========  ==========
path                                           slow        fast
=============================================  ==========  ==========
setup, ``func``, output copy from the          +1.792 ns   +5.399 ns
emission copy
setup, ``func``, output copy to the            +5.371 ns   +6.742 ns
reconstruction copy, 2.6 mm through 4 buffers
setup, ``func``, gated selects to the          +3.810 ns   +6.212 ns
output registers
hold, ``func``, worst of the change            +0.474 ns   +0.168 ns
recovery and removal of the field registers    +2.826 ns   +1.124 ns
setup and hold, ``shift``                      +33.949 ns  +0.168 ns
=============================================  ==========  ==========

The kit's extra DRC rules ran on the changed layout outside the release
run (``make metal-drc-extra``, 52 minutes at four threads): 862 rules, no
marker. The layout it read has the release run's DEF byte for byte, and a
GDS equal to the release run's in a KLayout layout comparison (the files
differ in their header dates). The views of ``make metal-views`` were
written from the same layout at commit 847c857. The report lines are in
``runs/excerpts/r13m_drc_extra_rules.txt``.

5 Before and after
==================

The final revision of release 1.1 (run R12F, whose layout run R13F
rebuilt byte for byte) and its metal change (run R13M) are listed below.
Slack is the worst over both modes, with extracted parasitics and 5% OCV.

=====================================  ==============  ==================
figure                                 R12F            R13M
=====================================  ==============  ==================
instances, fill and diodes aside       90,961          90,961
cells added, removed, resized, moved                   0, 0, 0, 0
spare cells used                       0               22 in 12 clusters
nets rerouted                                          72
masks changed                                          7 (Metal1 to
                                                       Metal4, Via1 to
                                                       Via3)
setup, slow                            +0.214 ns       +0.213 ns
setup, typical                         +3.044 ns       +3.042 ns
setup, fast                            +3.302 ns       +3.301 ns
setup, ``shift``, slow                 +5.552 ns       +5.552 ns
hold, slow                             +0.227 ns       +0.227 ns
hold, typical                          +0.120 ns       +0.121 ns
hold, fast                             +0.052 ns       +0.052 ns
IR drop, VDD and VSS                   0.092%, 0.186%  0.092%, 0.186%
``pix_clk`` insertion delay            2.739 ns        2.739 ns
idle over full load (estimate)         9.8%            9.8%
power of the workload, typical         125.0 mW        125.0 mW
DRC, main rules                        0               0
DRC, extra rules                       0 of 862        0 of 862
LVS                                    clean           clean
router violations                      0               0
=====================================  ==============  ==================


6 Open and not checked
======================

- Global routing stays 23 tracks (base) and 61 tracks (final revision)
  over its adjusted capacity, which a metal change cannot move
  (``signoff/pending``).
- The sign-off command's RTL equivalence rests 124 of its 40,699 compare points on random cycles.
- The five field registers are on no scan chain, and faults in the
  field's own logic are not covered by scan.
- The bench's writer found that the lower latency bound of section 7 of the
  specification cannot hold for the last emitted rows of a frame with long
  row blanking followed by a frame without: 2,000 cycles of row blanking
  failed it on 6,144 beats of the metal change's RTL. The committed case of
  review R15 uses 8 cycles. The base's catch-up read is taken to share it,
  by reasoning; it was not run on the base.
- The metal change's cases are added to six of the base's bench runs,
  because the sign-off command takes at most 12 runs.
- Density rules and the inside of the SRAMs were not checked. Idle power
  and the IR-drop feed points are estimates.
