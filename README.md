# Ouse-HRC

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera ISP, between defect correction and white balance. It takes
four 12-bit pixels per `pix_clk` cycle over AXI4-Stream, finds for each partly
clipped 2x2 quad the nearest unclipped quads in 12 directions, propagates
their color ratios along and down the image, and rebuilds the clipped
channels. The final revision also rebuilds fully clipped quads from the
propagated gradient and ratios. It is one flat block, `ouse_hrc`, on IHP
SG13G2 with 18 single-port 512x64 SRAMs, clocked at 127.5 MHz.

<img src="runs/layout.png" alt="Routed layout, cells colored by unit" width="480">

The picture shows the routed base of run R12 with the standard cells colored
by unit, the spare cells in black and the 18 SRAMs outlined;
`runs/layout_units.png` is the large one.

## Releases

The repository carries no tags, so the releases are listed here by commit.

| release | commit | runs | what it changed |
|---|---|---|---|
| 1.0 | 0b510e4 | R11, R11F | both revisions signed off: the gaps' open rows, the north scan pins centred, the final revision's checks and views |
| 1.1 | d5f53f1 | R12, R12F | 64 spare-cell clusters in both revisions for metal-only changes, the kit's extra DRC rules run on both layouts, the outline bound of the locked limits set to the frozen outline |

Release 1.1 changes no function, pin, outline or macro placement. Release
1.0 builds from its commit, which this round built again through global
routing to the same 11 tracks of overflow. A clean checkout of commit d5f53f1, beside
the locked limits, ran `make signoff SIGNOFF_ARGS=--release`, which builds
both revisions and runs the sign-off command with `--release` and the
project's own checks on each:

| revision | run | sign-off command | own checks |
|---|---|---|---|
| base | R12 | SIGNOFF PASS, 30 checks, lock check passed | 11 of 11 steps pass |
| final revision (patch in `eco/`) | R12F | SIGNOFF PASS, 31 checks, lock check passed, frozen check 0 changes | 9 of 9 steps pass |

All 5 steps of the make target passed, in 1 hour and 36 minutes, so both
revisions are signed off. The kit's extra DRC rules ran on both layouts
outside the release run and found no marker. The record of the run is
`runs/r12_release.rst`, and the figures that a release run compares against
are in `runs/signoff.csv`. One item of the flow stays open: global routing
ends 23 tracks (base) and 61 tracks (final revision) over its adjusted
capacity, on edges that all have free tracks (see below). The commits after
d5f53f1 hold the run's records, these documents and the coloring of the
layout pictures, and change no input of either layout.

## Targets and results

The table gives each target of the specification against the figures of
both revisions in the release run, on the layouts that commit d5f53f1
builds (run R12 for the base, R12F for the final revision, the patch in
`eco/` laid out on the base's frozen floorplan).

| target | limit | base, R12 | final revision, R12F |
|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.395 ns (`func`), +5.438 ns (`shift`); TNS 0 in both modes at every corner | setup +0.214 ns (`func`), +5.552 ns (`shift`); TNS 0 in both modes at every corner |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run |
| hold, slow, typical and fast corners, 50 ps | 0 ns | +0.087 ns (fast), +0.152 ns (typical), +0.249 ns (slow) | +0.052 ns (fast), +0.120 ns (typical), +0.227 ns (slow) |
| placed timing, slow corner, ideal clocks | within 5% of the period | +0.511 ns (`func`) | +0.497 ns (`func`) |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run | worst 28.83 cycles, asserted on every pixel of every run and of its own run |
| latency left to the final revision | 3 cycles | 3.17 (`make latency-margin`: 0.17 to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification) |
| outline | 1.6:1, at most 5.993 mm2 (frozen) | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2 | the same (sign-off's frozen check, 0 changes) |
| utilization, with spare cells | 60% at freeze, 65% final | 60.6% routed (59.8% without spares), 58.9% placed; the freeze figure stays 60.3% (R11) | 64.3% routed (63.5% without spares), 62.2% placed |
| spare cells | about 1% of the instances, every region within reach | 948 spare and 312 tie cells in 64 clusters, every place within 248.0 um (limit 250) | the same cells in the same places |
| size, as placed | about 100,000 planned | 85,464 instances at 12 directions (corrected size) | 90,961 instances |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same |
| static IR drop | 2.5% per rail | 0.128% VDD, 0.181% VSS at 600 and 549 assumed feed points | 0.092% VDD, 0.186% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.489 ns (`make clock-check`) | 2.739 ns (`make final-checks`) |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.947 to 1.047 ns | 0.939 to 1.047 ns |
| skew at port registers, `func`, slow corner | 0.5 ns | 0.066 ns `pix_clk`, 0.033 ns `rx_clk` | 0.085 ns `pix_clk`, 0.039 ns `rx_clk` |
| idle standard-cell power | 15% of full load | 10.1% (estimate) | 9.8% (estimate) |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 |
| DRC with the kit's extra rules | 0 | 0 of 862 rules (`make drc-extra`) | 0 of 862 rules (`make final-drc-extra`) |
| global routing overflow before detailed routing | none | 23 tracks, all edges with free tracks (open) | 61 tracks (open) |

## Status

Closed in this round, each with its run in `runs/r12_release.rst`:

- Both revisions hold 64 clusters of spare cells (section 9.7 of the
  specification): gates, two reset flip-flops on `pix_clk` and a clock gate
  in each cluster, gates only in the four outer gap segments, every input
  tied in its cluster and every output open. They are fixed at the
  floorplan stage, so the final revision's frozen start holds them, and the
  sign-off command needed no entry for them. The floorplan check holds
  their count, mix, regions, reach, ties and placement, and refuses a
  layout with a cluster removed or a spare moved out of its region.
- The kit's extra DRC rules ran on both layouts of this release: 862 rules,
  no marker, in 46 and 47 minutes.
- The release run sat beside the locked limits, so the sign-off command's
  lock check ran and passed on both revisions.

Open items, each in `signoff/pending` or the run record with its figure:

- Global routing ends 23 tracks (base) and 61 tracks (final revision) over
  its adjusted capacity, against 11 and 21 in release 1.0, round the
  crossing of channel CN with the eastern gap and at the SRAM corners at the
  band's edges. Every such edge has free tracks, and detailed routing ends
  with no violation. Clocked spare clusters in the outer gap segments had
  taken the base to 288 tracks.
- Mutant survivors with their reasons: read enables stuck on (23, 94, 95 of
  the base's draw, 28, 94, 95 of the final revision's), which read data that
  is never selected; reasoned, not proved.
- The sign-off command's RTL equivalence rests 88 of 39,076 compare points
  (127 of 40,684 on the final revision) on 20,000 random cycles rather than
  a full proof (its own note). The project's own equivalence check proves
  the synthesized and routed netlists, spares included, equal to the RTL.
- Not run: the kit's density rules (the block has no metal fill), and the
  SRAMs are black boxes in DRC and LVS. The IR-drop feed points assume the
  chip's TopMetal2 straps of section 6 of the integration notes, and idle
  power is an estimate from zero-delay activity.
- The spare flip-flops and clock gates stay clocked, which raised the idle
  power from 8.2% to 10.1% on the base (limit 15%), and a metal change that
  uses a spare flip-flop adds a register that is on no scan chain.

The own checks of the release run are listed below; each check but the
latency margin also refuses its bad case.

| own check | base, R12 | final revision, R12F |
|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass, 881 and 694 to 695 flip-flops, 120 spare flip-flops on no chain | pass, 881 and 730 to 731 flip-flops |
| four-state reset check on RTL, synthesized and routed netlists | pass | pass |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass, hold +0.482 ns slow, +0.179 ns fast | pass, hold +0.348 ns slow, +0.115 ns fast |
| idle standard-cell power against full load | pass, 10.1% (estimate) | pass, 9.8% (estimate) |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL |
| floorplan, pins, scan, spare cells and utilization | pass, 58.9% placed, 60.6% routed | pass, 62.2% placed, 64.3% routed |
| latency margin of three cycles | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles |

A fresh clone of commit f157742 ran `.ci/run` with an empty HOME: 15 steps
passed, 0 failed, in 15 minutes, with the spare-cell items and their bad
cases in the floorplan check.

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad cases, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, equivalence with its bad case, and the final revision's bench, layout, floorplan check and equivalence |
| `make cases` | regenerates the testbench cases of both revisions from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place`, `make final`, `make eco` | the flow to placement, to the routed and finished layout, and the ECO on it |
| `make checks` | the base's own checks: scan shift, reset, clock tree, idle power, equivalence and the latency margin, each but the last with its bad case |
| `make final-rtl`, `make final-layout`, `make final-bench` | the final revision: the patch in `eco/` applied to a copy of the RTL, its layout on the base's frozen floorplan, and its testbench |
| `make final-checks` | the final revision's own checks: scan shift, reset, clock tree, idle power and equivalence, with their bad cases |
| `make views` | both revisions' hand-off views (netlists, GDS, LEF, Liberty and SPEF at three corners, SDC per mode): `make base-views` into `build/views`, `make final-views` into `build/final/views`; `make views-bad` shows the check refusing bad timing models |
| `make feeds` | writes the IR-drop feed points of the final layout to `signoff/ouse_hrc.feeds.toml` |
| `make directions` | synthesis and placement at 4, 8 and 12 directions, with the cell counts |
| `make picture` | the layout pictures, cells colored by unit, into `runs/` |
| `make drc-extra`, `make final-drc-extra` | the DRC check alone with the kit's extra rules on the base and on the final revision, which the whole run leaves out at this size |
| `make signoff` | both revisions: the base's whole sign-off and own checks, then the final revision's layout, floorplan check, whole sign-off and own checks; every step runs, and `SIGNOFF_ARGS` goes to both sign-off runs (`--release` for a release) |

Each revision's sign-off configuration (`signoff/ouse_hrc.toml`,
`signoff/ouse_hrc_final.toml`), its run records in `runs/` and
`runs/signoff.csv` are part of the hand-off, with the views and
[the integration notes](doc/integration.rst).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the final revision: its RTL patch, new modules and make include |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | self-checking testbench, case generator, generated cases and bad inputs |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock tree and ECO scripts, and flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off figures and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
