# Ouse-HRC

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera ISP, between defect correction and white balance. It takes
four 12-bit pixels per `pix_clk` cycle over AXI4-Stream, finds for each partly
clipped 2x2 quad the nearest unclipped quads in 12 directions, propagates
their color ratios along and down the image, and rebuilds the clipped
channels. The final revision also rebuilds fully clipped quads from the
propagated gradient and ratios, and its metal change of release 1.2 adds a
configuration field, `full_off`, that passes them as the base does. It is
one flat block, `ouse_hrc`, on IHP
SG13G2 with 18 single-port 512x64 SRAMs, clocked at 127.5 MHz.

<img src="runs/layout.png" alt="Routed layout, cells colored by unit" width="480">

The picture shows the routed base of run R12 with the standard cells colored
by unit, the spare cells in black and the 18 SRAMs outlined;
`runs/layout_units.png` is the large one, and `runs/layout_metal.png` marks
the 22 spares that the metal change of run R13M takes.

## Releases

The repository carries no tags, so the releases are listed here by commit.

| release | commit | runs | what it changed |
|---|---|---|---|
| 1.0 | 0b510e4 | R11, R11F | both revisions signed off: the gaps' open rows, the north scan pins centred, the final revision's checks and views |
| 1.1 | d5f53f1 | R12, R12F | 64 spare-cell clusters in both revisions for metal-only changes, the kit's extra DRC rules run on both layouts, the outline bound of the locked limits set to the frozen outline |
| 1.2 | 8781f06 | R13, R13F, R13M | the metal change of the final revision: the field `full_off` on 22 spare cells, in seven metal and via masks, with the base layers of release 1.1 |

Release 1.2 adds the configuration field `full_off` (beat 1, bit 12) to the
final revision. With the field at 1, fully clipped quads leave with their
input values and flags clear, so the output equals the base revision's; it
defaults to 0 and reads 0 while `test_mode` is high (section 13.10 of the
specification). It is made in metal only: a second RTL patch in `eco/`, and
a scripted change of the final revision's routed layout that reconnects
spare cells and routes 72 nets again, with no cell added, removed, moved or
resized. Metal1 to Metal4 and Via1 to Via3 change; Via4, Metal5, the top
layers and every base layer stay as in release 1.1. The base and the final
revision of release 1.1 are unchanged and build from their commits.

A clean checkout of commit 8781f06, beside the locked limits, ran `make
signoff SIGNOFF_ARGS=--release`, which builds the three revisions and runs
the sign-off command with `--release` and the project's own checks on each:

| revision | run | sign-off command | own checks |
|---|---|---|---|
| base | R13 | SIGNOFF PASS, 30 checks, lock check passed | 11 of 11 steps pass |
| final revision (patch in `eco/`) | R13F | SIGNOFF PASS, 31 checks, lock check passed, frozen check 0 changes | 9 of 9 steps pass |
| metal change (second patch in `eco/`, `flow/metal_change.tcl`) | R13M | SIGNOFF PASS, 31 checks, lock check passed, frozen check 0 cells changed, base layers and Via4 to TopMetal2 unchanged, 72 nets rerouted (bound 72) | 9 of 9 steps pass, and the reset check's, floorplan check's and scan check's bad cases of the change |

All 11 steps of the make target passed, in 3 hours and 2 minutes, so the three revisions are signed off. The kit's extra DRC rules ran on the changed layout outside the release run and found no marker. The record of the run is `runs/r13_release.rst`, and the figures
that a release run compares against are in `runs/signoff.csv`. One item of
the flow stays open: global routing ends 23 tracks (base) and 61 tracks
(final revision and its metal change) over its adjusted capacity, on edges
that all have free tracks (see below). The commits after 8781f06 hold the
run's records, these documents, a CI fix that lets the metal change's
floorplan checks build its layout first in a fresh checkout, and the
picture of the metal change; none changes an input of a layout.

## Status

Closed in this round, each with its run in `runs/r13_release.rst`:

- The field `full_off`, specified in the packet table, the reset tables
  and the requests that meet of the interface, and in section 13.10 of the
  specification, with its five registers, their enables and the cycle at
  which the reconstruction copy loads. Design review findings R14 to R18
  are fixed and listed with their tests in `doc/design_review.rst`.
- The reference model's metal revision and the bench cases of the change,
  written from the specification: the field set and cleared with fully
  clipped quads at the frame edges, back-to-back frames changed between
  them, the two frames' edge beats asserted in consecutive cycles, packets
  completing in mid-frame and cut short, each reset, four-row frames and
  test mode. Every frame with the field set equals the base model. The
  mutants of the patched RTL include the new lines (two drawn, both
  caught), and coverage leaves no new line or branch uncovered.
- The layout change takes its spares by name and query, clears the
  do-not-touch mark on exactly the 22 cells and 26 tie nets it takes, and
  writes their list. The own equivalence check proves the changed routed
  netlist equal to the RTL with both patches, and refuses its bad case.
  The floorplan and scan checks hold each used spare to the change and
  every other spare to its ties, each with its bad cases. The reset check
  watches every plain flip-flop after reset, and refuses a used flip-flop
  without reset.
- Every new path meets setup and hold in both modes at every corner, with
  the field registers' recovery and removal timed (`make metal-paths`:
  worst setup +1.792 ns slow, worst hold +0.168 ns fast).
- `make metal-drc-extra` ran the kit's extra DRC rules on the changed
  layout: 862 rules, no marker, in 52 minutes.

Open items, each in `signoff/pending` or the run record with its figure:

- Global routing ends 23 tracks (base) and 61 tracks (final revision) over
  its adjusted capacity, round the crossing of channel CN with the eastern
  gap and at the SRAM corners at the band's edges. Every such edge has free
  tracks, and detailed routing ends with no violation. A metal change
  cannot move it.
- Mutant survivors with their reasons: read enables stuck on (29, 94 and
  95 of the metal change's draw), which read data that is never selected;
  reasoned, not proved.
- The sign-off command's RTL equivalence rests 88 of 39,076 compare points of the base (127 of 40,684 on the final revision, 124 of 40,699 on the metal change) on
  20,000 random cycles rather than a full proof (its own note). The
  project's own equivalence check proves the synthesized and routed
  netlists equal to the RTL.
- The five field registers are on no scan chain, so scan cannot load or
  read them, and the faults of the field's own logic are not covered by
  scan test. Test mode reads the field as 0.
- Section 7 of the specification states a lower bound on latency in frames
  that end at a start of frame, which the last emitted rows cannot meet
  when the next frame arrives with much shorter row blanking: a bench case
  with 2,000 cycles of row blanking followed by none failed it on 6,144
  beats of the metal change's RTL. The catch-up read of the last rows is
  the base revision's, so the base is taken to share it; that is reasoned,
  not run. The committed case of review R15 uses 8 cycles, which meets the
  bound, and the bound is left as it is.
- The metal change's bench has no runs of its own, because the sign-off
  command takes at most 12 runs. Its cases are added to six runs of the
  base's list, in `tests/cases_metal`.
- Not run: the kit's density rules (the block has no metal fill), and the
  SRAMs are black boxes in DRC and LVS. The IR-drop feed points assume the
  chip's TopMetal2 straps of section 6 of the integration notes, and idle
  power is an estimate from zero-delay activity.

The own checks of the release run are listed below; each check but the
latency margin also refuses its bad case.

| own check | base, R13 | final revision, R13F | metal change, R13M |
|---|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass, 881 and 694 to 695 flip-flops, 120 spare flip-flops on no chain | pass, 881 and 730 to 731 flip-flops | pass, the same chains, 5 used spare flip-flops on no chain |
| four-state reset check on RTL, synthesized and routed netlists | pass, 120 plain flip-flops known after reset | pass, the same | pass, the field's 5 registers among the 120; a used flip-flop without reset refused |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass, hold +0.482 ns slow, +0.179 ns fast | pass, hold +0.348 ns slow, +0.115 ns fast | pass, hold +0.347 ns slow, +0.115 ns fast |
| idle standard-cell power against full load | pass, 10.1% (estimate) | pass, 9.8% (estimate) | pass, 9.8% (estimate) |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL | pass, against the RTL with both patches |
| floorplan, pins, scan, spare cells and utilization | pass, 58.9% placed, 60.6% routed | pass, 62.2% placed, 64.3% routed | pass, 22 used spares held to the change, 926 on their ties |
| latency margin of three cycles | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles | adds 0 cycles |

A fresh clone of commit 847c857 ran `.ci/run` with an empty HOME: 22 steps passed, 0 failed, in 24.5 minutes, among them the metal change's bench, layout, floorplan and scan checks with their bad cases, early sign-off and equivalence.

## Targets and results

The table gives each target of the specification against the figures of
the three revisions in the release run of commit 8781f06: run R13 for the
base, R13F for the final revision (the first patch in `eco/` laid out on
the base's frozen floorplan) and R13M for its metal change. The base's and
the final revision's layouts are those of release 1.1, and their figures
equal those of runs R12 and R12F.

| target | limit | base, R13 | final revision, R13F | metal change, R13M |
|---|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.395 ns (`func`), +5.438 ns (`shift`); TNS 0 in both modes at every corner | setup +0.214 ns (`func`), +5.552 ns (`shift`); TNS 0 in both modes at every corner | setup +0.213 ns (`func`), +5.552 ns (`shift`); TNS 0 in both modes at every corner; new paths +1.792 ns at worst |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run | met in the same run |
| hold, slow, typical and fast corners, 50 ps | 0 ns | +0.087 ns (fast), +0.152 ns (typical), +0.249 ns (slow) | +0.052 ns (fast), +0.120 ns (typical), +0.227 ns (slow) | +0.052 ns (fast), +0.121 ns (typical), +0.227 ns (slow); new paths +0.168 ns at worst |
| placed timing, slow corner, ideal clocks | within 5% of the period | +0.511 ns (`func`) | +0.497 ns (`func`) | the final revision's placement |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run | worst 28.83 cycles, asserted on every pixel of every run and of its own run | worst 28.83 cycles, the change adds none |
| latency left to the final revision | 3 cycles | 3.17 (`make latency-margin`: 0.17 to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification) | adds 0 cycles |
| outline | 1.6:1, at most 5.993 mm2 (frozen) | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2 | the same (sign-off's frozen check, 0 changes) | the same (frozen check, 0 changes) |
| base layers | frozen for the metal change | | | 0 cells added, removed, resized or moved, fill included; 72 nets rerouted (bound 72); 7 masks changed (Metal1 to Metal4, Via1 to Via3) |
| utilization, with spare cells | 60% at freeze, 65% final | 60.6% routed (59.8% without spares), 58.9% placed; the freeze figure stays 60.3% (R11) | 64.3% routed (63.5% without spares), 62.2% placed | 64.3% routed, the same cells |
| spare cells | about 1% of the instances, every region within reach | 948 spare and 312 tie cells in 64 clusters, every place within 248.0 um (limit 250) | the same cells in the same places | 22 cells of 12 clusters used, 926 left on their ties |
| size, as placed | about 100,000 planned | 85,464 instances at 12 directions (corrected size) | 90,961 instances | 90,961 instances |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same | the same, new wires on Metal2-4 |
| static IR drop | 2.5% per rail | 0.128% VDD, 0.181% VSS at 600 and 549 assumed feed points | 0.092% VDD, 0.186% VSS at the same feed points | 0.092% VDD, 0.186% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.489 ns (`make clock-check`) | 2.739 ns (`make final-checks`) | 2.739 ns (`make metal-checks`) |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.947 to 1.047 ns | 0.939 to 1.047 ns | 0.939 to 1.047 ns |
| skew at port registers, `func`, slow corner | 0.5 ns | 0.066 ns `pix_clk`, 0.033 ns `rx_clk` | 0.085 ns `pix_clk`, 0.039 ns `rx_clk` | 0.084 ns `pix_clk`, 0.039 ns `rx_clk` |
| idle standard-cell power | 15% of full load | 10.1% (estimate) | 9.8% (estimate) | 9.8% (estimate) |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC with the kit's extra rules | 0 | 0 of 862 rules (`make drc-extra`, R12) | 0 of 862 rules (`make final-drc-extra`, R12F) | 0 of 862 rules (`make metal-drc-extra`) |
| global routing overflow before detailed routing | none | 23 tracks, all edges with free tracks (open) | 61 tracks (open) | the final revision's 61 (open) |

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad cases, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, equivalence with its bad case, the final revision's bench, layout, floorplan check, early sign-off and equivalence, and the metal change's bench, layout, floorplan and scan checks with their bad cases, early sign-off and equivalence |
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
| `make signoff` | every revision: the base's whole sign-off and own checks, the final revision's layout, floorplan check, whole sign-off and own checks, then the metal change's layout, whole sign-off, own checks and floorplan and scan checks with their bad cases; every step runs, and `SIGNOFF_ARGS` goes to every sign-off run (`--release` for a release) |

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
