# Ouse-HRC

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera ISP, between defect correction and white balance. It takes
four 12-bit pixels per `pix_clk` cycle over AXI4-Stream, finds for each partly
clipped 2x2 quad the nearest unclipped quads in 12 directions, propagates
their color ratios along and down the image, and rebuilds the clipped
channels. The final revision also rebuilds fully clipped quads from the
propagated gradient and ratios, and its metal change adds a configuration
field, `full_off`, that passes them as the base does. It is one flat block,
`ouse_hrc`, on IHP SG13G2 with 18 single-port 512x64 SRAMs, clocked at
127.5 MHz.

<img src="runs/layout.png" alt="Routed layout, cells colored by unit" width="480">

The picture shows the routed base of run R16 with the standard cells colored
by unit, the spare cells in black and the 18 SRAMs outlined;
`runs/layout_units.png` is the large one, and `runs/layout_metal.png` marks
the 28 spares that the metal change of run R16M takes.

## Releases

The repository carries no tags, so the releases are listed here by commit.

| release | commit | runs | what it changed |
|---|---|---|---|
| 1.0 | 0b510e4 | R11, R11F | both revisions signed off: the gaps' open rows, the north scan pins centred, the final revision's checks and views |
| 1.1 | d5f53f1 | R12, R12F | 64 spare-cell clusters in both revisions for metal-only changes, the kit's extra DRC rules run on both layouts, the outline bound of the locked limits set to the frozen outline |
| 1.2 | 8781f06 | R13, R13F, R13M | the metal change of the final revision: the field `full_off` on 22 spare cells, in seven metal and via masks, with the base layers of release 1.1 |
| 1.3 | 46be288 | R15, R15F, R15M | a new spin of all layers that takes a sixth off the power at full load: clock gates on the search, weighting and candidate grid of unclipped quads and on the line buffers' queue, open while `test_mode` is high, named clock tree cells for the final revision, and the metal change laid again by its stage |
| 1.4 | 5abf808 | R16, R16F, R16M | a new spin of all layers that mends the emission control: emitted rows keep their own frame's pace while a next frame arrives, and a row's last beat no longer waits for the next read once the next row has begun; the metal change laid again by its stage |

Commit dbfe953 (runs R14, R14F and R14M) was a first build of release 1.3
whose 61 new clock gates opened on `scan_en` instead of `test_mode`; it is
replaced by commit 46be288 and kept in `runs/r14_release.rst`.

In release 1.4 the emitted rows keep the pace that their own frame set
when the emission started, while a next frame arrives, and a row's last
output beat leaves on a flush once its first tail event has been a read of
the next row, which keeps its first column in place (sections 4.1 and 4.2
of the specification). The tails case of the testbench
(`tests/tails_cases.py`) checks both in every revision. Outline, pins, pin
order, macro placement and throughput are those of release 1.3. The run
record `runs/r16_release.rst` holds the cases that the release mends and
their figures.

A clean clone of commit 5abf808, beside the locked limits, ran `make
signoff SIGNOFF_ARGS=--release`, which builds the three revisions and runs
the sign-off command with `--release` and the project's own checks on each:

| revision | run | sign-off command | own checks |
|---|---|---|---|
| base | R16 | SIGNOFF PASS, 30 checks, lock check passed (limits, testbench and case sums), record passed, mutants 30 of 30 and 20 of 20 | 11 of 11 steps pass |
| final revision (patch in `eco/`) | R16F | SIGNOFF PASS, 31 checks, lock check passed, frozen check 0 changes, record passed, mutants 30 of 30 and 20 of 20 | 9 of 9 steps pass, and its floorplan check |
| metal change (second patch in `eco/`, `flow/metal_change.tcl`) | R16M | SIGNOFF PASS, 31 checks, lock and record passed, frozen check 0 cells changed, base layers and Via4 to TopMetal2 unchanged, 85 nets rerouted (goal 85), mutants 30 of 30 and 20 of 20 | 9 of 9 steps pass, and the reset, floorplan, scan and enable-finder bad cases |

Every step of the make target passed, in 3 hours 24 minutes. The record of the run is `runs/r16_release.rst`, and the
figures that a release run compares against are in `runs/signoff.csv`.
After the release run, the kit's 862 extra DRC rules found no marker on
any of the three layouts, rebuilt with DEF files equal to the release
run's byte for byte (`runs/excerpts/r16_drc_extra_rules.txt`). The commits
after 5abf808 hold the run's records, documents, the views' table, the
layout pictures, a bad case of the enable finder, make rules that redo a
stage on a change of content, a directed latency test, the density rules
and trials against the routing overflow. None changes an input of a layout
or of the testbench, and the three layouts rebuilt at commit a477cd1 have
DEF files equal to the release run's byte for byte. A fresh clone of
commit 5c329af ran `.ci/run` with an empty HOME, which calls `make ci`: 29
steps passed, 0 failed, in 46 minutes.

## Status

Closed since release 1.3:

- Release 1.4 (runs in `runs/r16_release.rst`): the emitted rows keep their
  own frame's pace, and a row's last output beat leaves on a flush once
  the next row has begun, in received rows, in the emission and in
  catch-up. The metal change is laid again on the new final revision by
  its stage: 28 spares, 82 nets of the stage and 85 routed again (goal
  85), the same seven masks; the stage takes a duplicated enable as one
  signal and forms again load gates that no spare matches.
- After release 1.4, documents only: the general latency figure of section
  7 of the specification holds for every pixel that the bounds cover. The
  upper bound is `4T + 32` for one beat per `rx_clk` cycle at 100 MHz or
  faster, and in general `4T + 26 + P + 2S`, whose last cycle is taken only
  by the emitted rows after a start of frame at beat 0 and, after
  `rx_rst_n`, by every output beat that the emission forms once the reset
  has reached `pix_clk`. The pace of the emission has a symbol of its own,
  `Tp`.
- After release 1.4: the kit's extra DRC rules on the three layouts of the
  release, 862 rules with no marker on each (`runs/r16_release.rst`,
  section 8).
- After release 1.4: a stage is redone when the content of a project file
  that it reads changes, not its date, so a new checkout beside a kept
  build folder redoes nothing.
- After release 1.4: a directed latency test of the RTL, apart from the
  locked testbench (`make latency-worst`, with its bad cases in
  `make latency-worst-bad`), reaches the two worst cases that section 7 of
  the specification derives, 29.825 cycles beyond four lines after
  `rx_rst_n` and 29.274 after a start of frame at beat 0, and holds every
  pixel to `4T + 26 + P + 2S` and to `4T + 32`. In a row that `rx_rst_n`
  cuts after its input has stopped, the output beats leave later by the
  time from the last beat to the reset, which section 7 now counts as a
  beat interval in `S`. The figures come from a run at commit 5f25ce0,
  whose RTL is release 1.4's (`runs/excerpts/latency_worst.txt`).
- After release 1.4: the testbench's clock gate model, whose check of the
  test enables against `scan_en` the testbench never reaches, runs with
  `scan_en` and `test_mode` high on each revision's RTL and routed netlist
  (`make gate-shift`, `make final-gate-shift`, `make metal-gate-shift`, all
  in `make ci`). Every gate's test enable is high. Its bad cases, `test_mode`
  left low and a measure gate renamed in the netlist, are refused with all
  61 measure gates reported and with 60 of 61 found (`make gate-shift-bad`).
- After release 1.4: the testbench is locked, and two of its checks do not
  reach cases that the specification states. The early-row rule is checked
  only on frames that no next frame follows during their emission, the
  lower bound is asserted on every row of a frame, so no committed case
  lets a next frame catch up an emitted row below it
  (`runs/latency_bound.rst`), and the upper bound is taken without the
  spacing of the beats. The directed latency test runs these cases: 2,057
  emitted rows caught up by a next frame, each pixel leaving within the
  arrival of the row that catches it up (0.000 cycle to spare), emitted rows
  that no next frame catches up at most 5.997 cycles early, and stops of up
  to 48 cycles inside rows within `4T + 26 + P + 2S` (1.000 to spare). With
  `4T` taken from the rows' first beats, three stops ahead of a pixel's
  column exceeded that figure by up to 9.20 cycles, so section 7 of the
  specification now takes `4T` at the pixel's column.
- After release 1.4: the enable finder's stop on two different enables of
  one value (FLW-0176) has a bad case, a gate netlist
  (`scripts/two_enables.v`) in which an AND2 and a NOR2 of the complements
  each select the value, read by `make metal-enables-bad` beside a register
  of the same netlist with one enable, which the finder takes.

Open items, each in `signoff/pending`, the run record or the specification
with its figure:

- The three cycles of latency set aside for the final revision are not all
  left in two cases that section 7 of the specification derives: the base
  takes up to 29.825 cycles beyond four lines on the output beats that the
  emission forms after `rx_rst_n` (2.175 left), and 29.275 on the emitted
  rows after a start of frame at beat 0 (2.725 left), and the directed
  latency test reaches 29.825 and 29.274. The final revision
  adds no cycle, so the bound of four lines plus 32 cycles holds in both.
- Global routing ends 5 tracks over its adjusted capacity on the base and
  19 on the final revision (6 and 10 in release 1.3), on edges that all
  have free tracks, and detailed routing ends with no violation. The overflow
  lies at the band's corners beside the macro columns, and trials of the
  router's capacity and effort, of the power via stacks and of cell-free
  corners left 2 to 10 tracks on the base (`runs/r17t_overflow_trials.rst`).
- The sign-off command's RTL equivalence rests 91 of 39,256 compare points
  of the base (124 of 40,864 on the final revision, 125 of 40,879 on the metal
  change) on 20,000 random cycles rather than a full proof, by its own
  note. The project's own equivalence check proves the synthesized and
  routed netlists equal to the RTL.
- The five field registers of the metal change are on no scan chain, so
  faults of the field's own logic are not covered by scan test.
- The schedule checks infer a pix reset from the macro pins, so accesses
  while the reset is held are not checked.
- The block has no metal fill, so Activ, Metal1 to Metal5, TopMetal1 and
  TopMetal2 are below the minimum densities of the kit's rules in all three
  layouts, and the chip's fill must raise them; no layer is above its
  maximum (`make density`, `runs/excerpts/density.txt`). The SRAMs are
  black boxes in DRC and LVS. The IR-drop feed points assume the
  chip's TopMetal2 straps of section 6 of the integration notes, and idle
  power is an estimate from zero-delay activity; the workload power counts
  no glitches.

The own checks of the release run are listed below; each check but the
latency margin also refuses its bad case.

| own check | base, R16 | final revision, R16F | metal change, R16M |
|---|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass, 881 and 698 to 699 flip-flops, 120 spare flip-flops on no chain | pass, 881 and 734 to 735 flip-flops | pass, the same chains, 5 used spare flip-flops on no chain |
| four-state reset check on RTL, synthesized and routed netlists | pass, no gate enable unknown after reset | pass | pass, a used flip-flop without reset refused |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass, hold +0.365 ns slow, +0.161 ns fast | pass, hold +0.339 ns slow, +0.128 ns fast | pass, hold +0.339 ns slow, +0.129 ns fast |
| idle standard-cell power against full load and against release 1.2 | pass, 8.000 mW, 10.9% (estimate) | pass, 8.762 mW, 11.1% | pass, 8.770 mW, 11.1% |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL | pass, against the RTL with both patches |
| floorplan, pins, scan, spare cells and utilization | pass, 58.6% routed | pass, 60.1% placed, 62.0% routed | pass, 28 used spares held to the change, 920 on their ties |
| enable finder's bad cases | | | pass, three cases refused |
| latency margin of three cycles | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles | adds 0 cycles |

## Targets and results

The table gives each target of the specification against the figures of
the three revisions in the release run of commit 5abf808: run R16 for
the base, R16F for the final revision (the first patch in `eco/` laid out
on the base's frozen floorplan) and R16M for its metal change. Release
1.3's figures are in `runs/r15_release.rst`.

| target | limit | base, R16 | final revision, R16F | metal change, R16M |
|---|---|---|---|---|
| power of the workload, typical corner | 106.0 mW base, 112.5 mW final (release 1.3) | 97.15 mW (97.53 in release 1.3) | 102.28 mW (101.63) | 102.30 mW (101.64) |
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.762 ns (`func`), +5.571 ns (`shift`); TNS 0 in both modes at every corner | setup +0.707 ns (`func`), +5.475 ns (`shift`); TNS 0 in both modes at every corner | setup +0.707 ns (`func`), +5.452 ns (`shift`); TNS 0 in both modes at every corner |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run | met in the same run |
| hold, slow, typical and fast corners | 0 ns | +0.053 ns (fast), +0.120 ns (typical), +0.198 ns (slow) | +0.060 ns (fast), +0.123 ns (typical), +0.235 ns (slow) | +0.060 ns (fast), +0.123 ns (typical), +0.235 ns (slow) |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines in the bench's runs, asserted on every pixel of every run; 29.825 after `rx_rst_n` and 29.274 after a start of frame at beat 0 in the directed latency test on the same RTL (`make latency-worst`, section 7 of the specification) | worst 28.83 cycles; the directed latency test gives the base's figures (`make final-latency-worst`) | worst 28.83 cycles; the directed test gives the base's figures (`make metal-latency-worst`) |
| latency left to the final revision | 3 cycles | not met: 2.175 cycles after `rx_rst_n` and 2.726 after a start of frame at beat 0 in the directed latency test; 3.17 on the bench's runs (`make latency-margin`: 0.78, 1.27 and 0.17 cycles to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification), so the bound holds | adds 0 cycles |
| outline | 1.6:1, at most 5.993 mm2 (frozen) | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2 | the same (sign-off's frozen check, 0 changes) | the same (frozen check, 0 changes) |
| base layers | frozen for the metal change | | | 0 cells added, removed, resized or moved, fill included; 85 nets rerouted (goal 85); 7 masks changed (Metal1 to Metal4, Via1 to Via3) |
| utilization, with spare cells | 65% final | 58.6% routed | 62.0% routed, 60.1% placed | 62.0% routed, the same cells |
| spare cells | about 1% of the instances, every region within reach | 948 spare and 312 tie cells in 64 clusters, every place within 248.0 um (limit 250) | the same cells in the same places | 28 cells of 12 clusters used, 920 left on their ties |
| synthesized cells | about 100,000 planned | 63,782 | 67,979 | 67,972 |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same | the same, new wires on Metal1-4 |
| static IR drop | 2.5% per rail | 0.119% VDD, 0.176% VSS at 600 and 549 assumed feed points | 0.120% VDD, 0.196% VSS at the same feed points | 0.120% VDD, 0.196% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.556 ns (`make clock-check`) | 2.557 ns (`make final-checks`) | 2.557 ns (`make metal-checks`) |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.932 to 1.050 ns | 0.923 to 1.042 ns | 0.923 to 1.042 ns |
| skew at port registers, `func`, slow corner | 0.5 ns | 0.118 ns `pix_clk`, 0.014 ns `rx_clk` | 0.060 ns `pix_clk`, 0.009 ns `rx_clk` | 0.059 ns `pix_clk`, 0.009 ns `rx_clk` |
| idle standard-cell power | 15% of full load, and no more than release 1.2's | 8.000 mW, 10.9% (estimate; 9.616 mW in release 1.2) | 8.762 mW, 11.1% (10.022 mW) | 8.770 mW, 11.1% (10.031 mW) |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC with the kit's extra rules | 0 | 0 of 862 rules, after the release run on the same layouts | 0 of 862 rules, after the release run | 0 of 862 rules, after the release run |
| global routing overflow before detailed routing | none | 5 tracks, all edges with free tracks (open) | 19 tracks (open) | the final revision's 19 (open) |

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. A layout stage, a view or a check is redone when the content of a
project file that it reads changes, not its date: `build/content` holds a
checksum stamp of each such file (`flow/flow.mk`), so a new checkout beside
a kept build folder redoes nothing, and a fresh one builds everything. The
test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench with the lock check of the testbench and cases, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad cases, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, equivalence with its bad case, the final revision's bench, layout, floorplan check, early sign-off and equivalence, and the metal change's bench, layout, floorplan and scan checks with their bad cases, early sign-off, equivalence and the enable finder's bad cases, the directed latency test with its bad cases, and the clock gate test enables in shift on every revision with their bad cases |
| `make cases` | regenerates the testbench cases of the three revisions from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place`, `make final`, `make eco` | the flow to placement, to the routed and finished layout, and the ECO on it |
| `make checks` | the base's own checks: scan shift, reset, clock tree, idle power, equivalence and the latency margin, each but the last with its bad case |
| `make final-rtl`, `make final-layout`, `make final-bench` | the final revision: the patch in `eco/` applied to a copy of the RTL, its layout on the base's frozen floorplan, and its testbench |
| `make final-checks` | the final revision's own checks: scan shift, reset, clock tree, idle power and equivalence, with their bad cases |
| `make metal-rtl`, `make metal-layout`, `make metal-bench` | the metal change: the second patch in `eco/` applied after the final revision's, the scripted change of the final revision's routed layout on spare cells, and its testbench |
| `make metal-checks`, `make metal-reset-check-bad` | the metal change's own checks: scan shift, reset, clock tree, idle power and equivalence with their bad cases, and a used flip-flop left without reset refused |
| `make metal-check-floorplan`, `make metal-check-floorplan-bad`, `make metal-scan-bad` | floorplan and scan checks that hold the used spares to the change and the others to their ties, and their bad cases |
| `make metal-paths` | slack of the paths through the change's cells, after `make metal-checks` |
| `make views` | the hand-off views of every revision (netlists, GDS, LEF, Liberty and SPEF at three corners, SDC per mode): `make base-views` into `build/views`, `make final-views` into `build/final/views`, `make metal-views` into `build/metal/views`; `make views-bad` shows the check refusing bad timing models |
| `make feeds` | writes the IR-drop feed points of the final layout to `signoff/ouse_hrc.feeds.toml` |
| `make directions` | synthesis and placement at 4, 8 and 12 directions, with the cell counts |
| `make picture` | the layout pictures, cells colored by unit, into `runs/` |
| `make drc-extra`, `make final-drc-extra`, `make metal-drc-extra` | the DRC check alone with the kit's extra rules on each revision, which the whole run leaves out at this size |
| `make signoff` | every revision: the three layouts, then in three lanes side by side the base's and the metal change's whole sign-off, the final revision's floorplan check and whole sign-off, and the own checks of all three with the metal change's floorplan, scan and enable-finder bad cases; every step runs, and `SIGNOFF_ARGS` goes to every sign-off run (`--release` for a release) |
| `make latency-worst`, `make latency-worst-bad`, `make final-latency-worst`, `make metal-latency-worst` | the directed latency test of the worst cases of section 7 of the specification on the RTL, with the phases swept, its bad cases, and the same test on the final revision's and the metal change's RTL |
| `make gate-shift`, `make gate-shift-bad`, `make final-gate-shift`, `make metal-gate-shift` | the testbench's clock gate model in shift mode on the RTL and the routed netlist of each revision, and its bad cases |
| `make latency-bound` | the locked testbench on the base and the final revision with cases of long row blanking ahead of a frame without, and the table of the lower latency bound |
| `make metal-enables-bad` | the metal change's enable finder refusing four cases, three on the final revision's layout that have no enable, another value or too many inputs, and one on a gate netlist (`scripts/two_enables.v`) with two different enables of one value, beside that netlist's register of one enable, which it must take |
| `python3 scripts/power_table.py OUT [OUT]` | the power of one or two sign-off runs by group, share and unit, and their change |
| `python3 scripts/metal_masks.py BEFORE.def AFTER.def` | the layers whose wires a metal change alters |

Each revision's sign-off configuration (`signoff/ouse_hrc.toml`,
`signoff/ouse_hrc_final.toml`, `signoff/ouse_hrc_metal.toml`), its run records in `runs/` and
`runs/signoff.csv` are part of the hand-off, with the views and
[the integration notes](doc/integration.rst).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the final revision and its metal change: RTL patches, new modules and make includes |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | self-checking testbench, case generator, generated cases and bad inputs |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock tree, ECO and metal-change scripts, and flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off figures and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
