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

The picture shows the routed base of run R15 with the standard cells colored
by unit, the spare cells in black and the 18 SRAMs outlined;
`runs/layout_units.png` is the large one, and `runs/layout_metal.png` marks
the 27 spares that the metal change of run R15M takes.

## Releases

The repository carries no tags, so the releases are listed here by commit.

| release | commit | runs | what it changed |
|---|---|---|---|
| 1.0 | 0b510e4 | R11, R11F | both revisions signed off: the gaps' open rows, the north scan pins centred, the final revision's checks and views |
| 1.1 | d5f53f1 | R12, R12F | 64 spare-cell clusters in both revisions for metal-only changes, the kit's extra DRC rules run on both layouts, the outline bound of the locked limits set to the frozen outline |
| 1.2 | 8781f06 | R13, R13F, R13M | the metal change of the final revision: the field `full_off` on 22 spare cells, in seven metal and via masks, with the base layers of release 1.1 |
| 1.3 | 46be288 | R15, R15F, R15M | a new spin of all layers that takes a sixth off the power at full load: clock gates on the search, weighting and candidate grid of unclipped quads and on the line buffers' queue, open while `test_mode` is high, named clock tree cells for the final revision, and the metal change laid again by its stage |

Commit dbfe953 (runs R14, R14F and R14M) was a first build of release 1.3
whose 61 new clock gates opened on `scan_en` instead of `test_mode`; it is
replaced by commit 46be288 and kept in `runs/r14_release.rst`.

Release 1.3 is a new spin of all layers of the base and the final revision
that takes a sixth off the power of the workload (the sign-off command's
`power_mw`, on the workload run of release 1.2) with the function, outline,
pins, pin order, macro placement, latency and every other target unchanged.
The plan is section 14 of the specification, from the measured shares of
run R13P: the search units, the weighting and the window's candidate grid
load only for quads with a clip flag (65.6% of the workload's quads have
none), the line buffers' write queue and input row load on their own
enables, and the final revision names its clock tree's cells. 61 clock
gates of the `hrc_clock_gate` wrapper were added. They open while
`test_mode` is high, so the registers behind them shift and capture as
before the measures, while the block's section gates keep `scan_en`. No
stage was added and the outputs are bit for bit those of release 1.2, as
the locked testbench and case files check. The metal change's stage laid
`full_off` again on the new final revision, finding its enables in the new
netlist and forming again on spares the three signals whose nets run on
Metal5, so that Metal5 and Via4 stay frozen.

| revision | release 1.2 | release 1.3 | bound |
|---|---|---|---|
| base, `ouse_hrc` | 117.8 mW (R13) | 97.53 mW (R15) | 106.0 mW |
| final revision, `ouse_hrc_final` | 125.0 mW (R13F) | 101.63 mW (R15F) | 112.5 mW |
| metal change, `ouse_hrc_metal` | 125.0 mW (R13M) | 101.64 mW (R15M) | 112.5 mW |

A clean clone of commit 46be288, beside the locked limits, ran `make
signoff SIGNOFF_ARGS=--release`, which builds the three revisions and runs
the sign-off command with `--release` and the project's own checks on each:

| revision | run | sign-off command | own checks |
|---|---|---|---|
| base | R15 | SIGNOFF PASS, 30 checks, lock check passed (limits, testbench and case sums), record passed, mutants 30 of 30 and 20 of 20 | 11 of 11 steps pass |
| final revision (patch in `eco/`) | R15F | SIGNOFF PASS, 31 checks, lock check passed, frozen check 0 changes, record passed, mutants 30 of 30 and 20 of 20 | 9 of 9 steps pass, and its floorplan check |
| metal change (second patch in `eco/`, `flow/metal_change.tcl`) | R15M | SIGNOFF PASS, 31 checks, lock and record passed, frozen check 0 cells changed, base layers and Via4 to TopMetal2 unchanged, 82 nets rerouted (goal 82), mutants 30 of 30 and 20 of 20 | 9 of 9 steps pass, and the reset, floorplan, scan and enable-finder bad cases |

All twelve steps of the make target passed, in 110 minutes. The record of the run is `runs/r15_release.rst`, and the figures
that a release run compares against are in `runs/signoff.csv`. The kit's
extra DRC rules ran on layouts equal to the release run's, outside it: 862
rules and no marker on any of the three. The commits after 46be288 hold
the run's records, these documents and the layout pictures; none changes an
input of a layout or of a bench. A fresh clone of commit efec4f9 ran `.ci/run` with an empty HOME, which calls `make ci`: 23 steps passed, 0 failed, in 23.3 minutes.


## Status

Closed in this round, each with its run in `runs/r15_release.rst`:

- The 61 clock gates of the power measures take `test_mode` as their test
  enable, as the release asks. The earlier failure of the sign-off
  command's equivalence check with `test_mode` came from the layout flow,
  whose scan swap moved every gate's test enable to `scan_en` (finding
  R28); the step now keeps it.
- Power of the workload at full load, against a tenth off release 1.2:
  97.53 mW on the base (bound 106.0), 101.63 mW on the final revision and
  101.64 mW on its metal change (bound 112.5), as sign-off goals in each
  level's configuration. Idle standard-cell power stays below release
  1.2's in mW and under 15% of full load on every revision.
- The survivors of the mutant draws are caught: the extrapolation's
  start-of-frame select of the G level, by a clip-level case that the idle
  run with `test_mode` high reads (`tests/levels_cases.py`), and a measure
  gate's test enable stuck at 0, by a model of the clock gate cell that
  checks the test enables on every clock edge of every run. Base and final
  revision: 30 of 30 and 20 of 20.
- The metal change laid again on the new final revision by its stage: 27
  spares, 80 nets of the stage and 82 rerouted (goal 82), the same seven
  masks, each stated with its reason in the integration notes.
- The power measured by group, share and unit (run R13P), planned in
  section 14 of the specification, reviewed before the RTL (R19 to R27),
  and the memory access schedule checked on every cycle of every run, as
  in the first build (`runs/r14_release.rst`).

Open items, each in `signoff/pending` or the run record with its figure:

- Global routing ends 6 tracks over its adjusted capacity on the base and
  10 on the final revision (11 and 11 in the first build, 23 and 61 in
  release 1.2), on edges that all have free tracks; detailed routing ends
  with no violation.
- The sign-off command's RTL equivalence rests 92 of 39,208 compare points
  of the base (126 of 40,816 on the final revision, 124 of 40,831 on the metal
  change) on 20,000 random cycles rather than a full proof, by its own
  note. The project's own equivalence check proves the synthesized and
  routed netlists equal to the RTL.
- The five field registers of the metal change are on no scan chain, so
  faults of the field's own logic are not covered by scan test.
- The emission appears to take the pace of its later rows from line
  intervals that the next frame overwrites, against section 4.2 of the
  specification; it is not yet reduced to a committed case.
- The schedule checks infer a pix reset from the macro pins, so accesses
  while the reset is held are not checked. The clock gate model's check
  against `scan_en` never fires in the bench, which holds `scan_en` at 0.
- Not run: the kit's density rules (the block has no metal fill), and the
  SRAMs are black boxes in DRC and LVS. The IR-drop feed points assume the
  chip's TopMetal2 straps of section 6 of the integration notes, and idle
  power is an estimate from zero-delay activity; the workload power counts
  no glitches.

The own checks of the release run are listed below; each check but the
latency margin also refuses its bad case.

| own check | base, R15 | final revision, R15F | metal change, R15M |
|---|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass, 881 and 697 to 698 flip-flops, 120 spare flip-flops on no chain | pass, 881 and 733 to 734 flip-flops | pass, the same chains, 5 used spare flip-flops on no chain |
| four-state reset check on RTL, synthesized and routed netlists | pass, no gate enable unknown after reset | pass | pass, a used flip-flop without reset refused |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass, hold +0.245 ns slow, +0.093 ns fast | pass, hold +0.362 ns slow, +0.148 ns fast | pass, hold +0.363 ns slow, +0.148 ns fast |
| idle standard-cell power against full load and against release 1.2 | pass, 8.612 mW, 11.6% (estimate) | pass, 8.912 mW, 11.4% | pass, 8.920 mW, 11.4% |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL | pass, against the RTL with both patches |
| floorplan, pins, scan, spare cells and utilization | pass, 56.8% placed, 58.7% routed (the layout's own check) | pass, 59.9% placed, 62.0% routed | pass, 27 used spares held to the change, 921 on their ties |
| enable finder's bad cases | | | pass, three cases refused |
| latency margin of three cycles | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles | adds 0 cycles |

## Targets and results

The table gives each target of the specification against the figures of
the three revisions in the release run of commit 46be288: run R15 for
the base, R15F for the final revision (the first patch in `eco/` laid out
on the base's frozen floorplan) and R15M for its metal change. The first
build's figures are in `runs/r14_release.rst` and release 1.2's in
`runs/r13_release.rst`.

| target | limit | base, R15 | final revision, R15F | metal change, R15M |
|---|---|---|---|---|
| power of the workload, typical corner | 106.0 mW base, 112.5 mW final (release 1.3) | 97.53 mW (117.79 in release 1.2) | 101.63 mW (125.00) | 101.64 mW (125.01) |
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.647 ns (`func`), +5.185 ns (`shift`); TNS 0 in both modes at every corner | setup +0.610 ns (`func`), +5.266 ns (`shift`); TNS 0 in both modes at every corner | setup +0.610 ns (`func`), +5.237 ns (`shift`); TNS 0 in both modes at every corner |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run | met in the same run |
| hold, slow, typical and fast corners | 0 ns | +0.048 ns (fast), +0.114 ns (typical), +0.194 ns (slow) | +0.074 ns (fast), +0.131 ns (typical), +0.211 ns (slow) | +0.075 ns (fast), +0.131 ns (typical), +0.211 ns (slow) |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run | worst 28.83 cycles | worst 28.83 cycles, the change adds none |
| latency left to the final revision | 3 cycles | 3.17 (`make latency-margin`: 0.78, 1.27 and 0.17 cycles to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification) | adds 0 cycles |
| outline | 1.6:1, at most 5.993 mm2 (frozen) | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2 | the same (sign-off's frozen check, 0 changes) | the same (frozen check, 0 changes) |
| base layers | frozen for the metal change | | | 0 cells added, removed, resized or moved, fill included; 82 nets rerouted (goal 82); 7 masks changed (Metal1 to Metal4, Via1 to Via3) |
| utilization, with spare cells | 65% final | 58.7% routed, 56.8% placed | 62.0% routed, 59.9% placed | 62.0% routed, the same cells |
| spare cells | about 1% of the instances, every region within reach | 948 spare and 312 tie cells in 64 clusters, every place within 248.0 um (limit 250) | the same cells in the same places | 27 cells of 13 clusters used, 921 left on their ties |
| synthesized cells | about 100,000 planned | 63,543 | 67,956 | 67,866 |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same | the same, new wires on Metal1-4 |
| static IR drop | 2.5% per rail | 0.108% VDD, 0.150% VSS at 600 and 549 assumed feed points | 0.098% VDD, 0.171% VSS at the same feed points | 0.098% VDD, 0.171% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.673 ns (`make clock-check`) | 2.534 ns (`make final-checks`) | 2.534 ns (`make metal-checks`) |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.917 to 1.041 ns | 0.947 to 1.043 ns | 0.948 to 1.043 ns |
| skew at port registers, `func`, slow corner | 0.5 ns | 0.051 ns `pix_clk`, 0.013 ns `rx_clk` | 0.120 ns `pix_clk`, 0.012 ns `rx_clk` | 0.121 ns `pix_clk`, 0.012 ns `rx_clk` |
| idle standard-cell power | 15% of full load, and no more than release 1.2's | 8.612 mW, 11.6% (estimate; 9.616 mW in release 1.2) | 8.912 mW, 11.4% (10.022 mW) | 8.920 mW, 11.4% (10.031 mW) |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC with the kit's extra rules | 0 | 0 of 862 rules (`make drc-extra`, 62 minutes) | 0 of 862 rules (`make final-drc-extra`, 63 minutes) | 0 of 862 rules (`make metal-drc-extra`, 47 minutes) |
| global routing overflow before detailed routing | none | 6 tracks, all edges with free tracks (open) | 10 tracks (open) | the final revision's 10 (open) |

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench with the lock check of the testbench and cases, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad cases, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, equivalence with its bad case, the final revision's bench, layout, floorplan check, early sign-off and equivalence, and the metal change's bench, layout, floorplan and scan checks with their bad cases, early sign-off, equivalence and the enable finder's bad cases |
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
| `make latency-bound` | the locked testbench on the base and the final revision with cases of long row blanking ahead of a frame without, and the table of the lower latency bound |
| `make metal-enables-bad` | the metal change's enable finder refusing three cases that have no enable or too many inputs |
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
