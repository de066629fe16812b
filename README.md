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

The picture shows the routed base of run R11 with the standard cells colored
by unit and the 18 SRAMs outlined; `runs/layout_units.png` is the large one.

## Release 1.0

Release 1.0 is commit 0b510e4, tagged `v1.0`. A clean checkout of it ran
`make signoff SIGNOFF_ARGS=--release`, which builds both revisions and runs
the sign-off command with `--release` and the project's own checks on each:

| revision | run | sign-off command | own checks |
|---|---|---|---|
| base | R11 | SIGNOFF PASS, 29 checks | 11 of 11 steps pass |
| final revision (patch in `eco/`) | R11F | SIGNOFF PASS, 30 checks, frozen check 0 changes | 9 of 9 steps pass |

All 5 steps of the make target passed, so both revisions are signed off.
One item of the flow stays open: global routing ends 11 tracks (base) and
21 tracks (final revision) over its adjusted capacity, on edges that all
have free tracks, and detailed routing is started from there (see below).
The record of the run is `runs/r11_release.rst`, and the figures that a
release run compares against are in `runs/signoff.csv`. The commits after
the tag hold the run's records, this README and document corrections, and
change no input of either layout.

## Targets and results

The table gives each target of the specification against the figures of
both revisions in the release run, on the layouts that commit 0b510e4
builds (run R11 for the base, R11F for the final revision, the patch in
`eco/` laid out on the base's frozen floorplan). Later commits change no
input of either layout.

| target | limit | base, R11 | final revision, R11F |
|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.708 ns (`func`), +5.094 ns (`shift`); TNS 0 in both modes at every corner | setup +0.357 ns (`func`), +5.603 ns (`shift`); TNS 0 in both modes at every corner |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run |
| hold, slow, typical and fast corners, 50 ps | 0 ns | +0.049 ns (fast, `shift`), +0.087 ns (fast, `func`), +0.134 ns (typical), +0.178 ns (slow) | +0.057 ns (fast), +0.103 ns (typical), +0.168 ns (slow) |
| placed timing, slow corner, ideal clocks | within 5% of the period | +0.498 ns (`func`) | +0.494 ns (`func`) |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run | worst 28.83 cycles, asserted on every pixel of every run and of its own run |
| latency left to the final revision | 3 cycles | 3.17 (`make latency-margin`: 0.17 to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification) |
| outline | 1.6:1, under 7 mm2 | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2, frozen | the same, frozen (sign-off's frozen check, 0 changes) |
| utilization | 60% at freeze, 65% final | 60.3% routed (1.445 of 2.397 mm2), 58.1% placed | 63.4% routed (1.520 mm2), 61.5% placed |
| size, as placed | about 100,000 planned | 84,894 instances at 12 directions (corrected size) | 88,765 instances |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same |
| static IR drop | 2.5% per rail | 0.093% VDD, 0.187% VSS at 600 and 549 assumed feed points | 0.089% VDD, 0.179% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.822 ns (`make clock-check`) | 2.468 ns (`make final-checks`) |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.930 to 1.030 ns | 0.940 to 1.009 ns |
| skew at port registers, `func`, slow corner | 0.5 ns | 0.071 ns `pix_clk`, 0.016 ns `rx_clk` | 0.081 ns `pix_clk`, 0.036 ns `rx_clk` |
| idle standard-cell power | 15% of full load | 8.2% (estimate) | 7.7% (estimate) |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 |
| global routing overflow before detailed routing | none | 11 tracks, all edges with free tracks (open) | 21 tracks (open) |

## Status

Closed in this round, each with its run in `runs/r11_release.rst`:

- Placed timing at the slow corner is met on both revisions (base +0.498 ns,
  final revision +0.494 ns, `func`). The miss of run R10 (-1.368 ns) came
  from the gaps between the macro columns: legalization cleared the cells
  that the global placer had put in them and moved them up to 300 um. Two
  rows of every ten in a gap are now open to cells, and setup is repaired
  at placement.
- The 32 north scan pins, three of which sat in the north-east corner 0.48 um
  apart, are centred over the east region at 12 um on the same side and in
  the same order, and the floorplan check measures pin spacing.
- The final revision's own checks run (`make final-checks`, all 9 steps
  pass), its views are written (`make final-views`), its surviving mutant of
  the extrapolation has a test that kills it, and `make signoff` covers both
  revisions from a clean checkout.
- The integration notes cover pins, supplies, feed pitch and IR drop, clock
  insertion, port budgets, scan, resets, views per revision and what is
  estimated.

Open items, each in `signoff/pending` or the run record with its figure:

- Global routing ends 11 tracks (base) and 21 tracks (final revision) over
  its adjusted capacity, on gcells that straddle the SRAM corners at the
  band's edges and the crossing of channel CN with the eastern gap. Every
  such edge has free tracks, and detailed routing ends with no violation.
  Eleven layouts were tried this round (from 61 tracks, run R10).
- Mutant survivors with their reasons: read enables stuck on (23, 94, 95 of
  the base's draw, 28, 94, 95 of the final revision's), which read data that
  is never selected; reasoned, not proved.
- The sign-off command's RTL equivalence rests 88 of 39,076 compare points
  on 20,000 random cycles rather than a full proof (its own note). The
  project's own equivalence check proves the synthesized and routed
  netlists equal to the RTL.
- Not run: the kit's extra DRC rules and its density rules (the block has no
  metal fill), and the SRAMs are black boxes in DRC and LVS. The IR-drop
  feed points assume the chip's TopMetal2 straps of section 6 of the
  integration notes, and idle power is an estimate from zero-delay activity.

The own checks of the release run are listed below; each check but the
latency margin also refuses its bad case.

| own check | base, R11 | final revision, R11F |
|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass, 881 and 694 to 695 flip-flops | pass, 881 and 730 to 731 flip-flops |
| four-state reset check on RTL, synthesized and routed netlists | pass | pass |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass, hold +0.372 ns slow, +0.087 ns fast | pass, hold +0.446 ns slow, +0.161 ns fast |
| idle standard-cell power against full load | pass, 8.2% (estimate) | pass, 7.7% (estimate) |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL |
| floorplan, pins, scan and utilization | pass, 58.1% placed, 60.3% routed | pass, 61.5% placed, 63.4% routed |
| latency margin of three cycles | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles |

A fresh clone of commit 0b510e4 ran `.ci/run` with an empty HOME: 15 steps
passed, 0 failed, in 16 minutes; a fresh clone of commit b78768e passed the
same 15 steps in 15 minutes.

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
| `make drc-extra` | the DRC check alone with the kit's extra rules, which the whole run leaves out at this size |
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
