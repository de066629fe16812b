# Ouse-HRC

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera ISP, between defect correction and white balance. It takes
four 12-bit pixels per `pix_clk` cycle over AXI4-Stream, finds for each partly
clipped 2x2 quad the nearest unclipped quads in 12 directions, propagates
their color ratios along and down the image, and rebuilds the clipped
channels. It is one flat block, `ouse_hrc`, on IHP SG13G2 with 18 single-port
512x64 SRAMs, clocked at 127.5 MHz.

<img src="runs/layout.png" alt="Routed layout, cells colored by unit" width="480">

The picture shows the routed base of run R10 with the standard cells colored
by unit and the 18 SRAMs outlined; `runs/layout_units.png` is the large one.

## Targets and results

The table gives each target of the specification against the figures
measured on both revisions, with the run record in `runs/` that gives them.
The base figures come from run R10, on the layout that commit d5327f6 builds;
the final revision's come from run R10F, on the layout that commit 0e4da92
builds from the patch in `eco/` (`make final-layout`). Later commits change
no input of either layout.

| target | limit | base, R10 | final revision, R10F |
|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup +0.650 ns (`func`), +5.328 ns (`shift`); TNS 0 in both modes at every corner | setup +0.171 ns (`func`), +5.638 ns (`shift`); TNS 0 in both modes at every corner |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | met in the same run |
| hold, slow, typical and fast corners, 50 ps | 0 ns | +0.085 ns (fast), +0.180 ns (typical), +0.272 ns (slow) | +0.065 ns (fast, `shift`), +0.078 ns (fast, `func`), +0.137 ns (typical), +0.269 ns (slow) |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | 4.0 |
| latency | 4 lines + 32 cycles | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run | worst 28.83 cycles beyond 4 lines, asserted on every pixel of every run and of its own run |
| latency left to the final revision | 3 cycles | 3.17 (`make latency-margin`: 0.17 to spare with three added) | the final revision adds 0 cycles (section 13.7 of the specification) |
| outline | 1.6:1, under 7 mm2 | 3,096.58 x 1,935.36 um, 1.600, 5.993 mm2, frozen | the same, frozen (sign-off's frozen check) |
| utilization | 60% at freeze, 65% final | 59.9% (1.436 of 2.397 mm2) | 63.7% (1.528 mm2) |
| size, as placed | about 100,000 planned | 84,250 instances at 12 directions (corrected size; 82,504 at placement) | 89,899 instances |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | the same |
| static IR drop | 2.5% per rail | 0.081% VDD, 0.077% VSS at 600 and 549 assumed feed points | 0.088% VDD, 0.077% VSS at the same feed points |
| `pix_clk` insertion delay | 3.0 ns | 2.601 ns (`make clock-check`) | not run |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.937 to 1.044 ns | not run |
| skew at port registers | 0.5 ns | 0.064 ns `pix_clk`, 0.033 ns `rx_clk` | 0.058 ns `pix_clk`, 0.028 ns `rx_clk` |
| idle standard-cell power | 15% of full load | 7.9% (estimate, `make idle-power`) | not run |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 |

## Status

The base revision now has the nine-row window that the requirements ask for
(eight line buffers read at every event, the input row as the window's
ninth, half quads at two quad rows, one weight sum per ratio). Its RTL is
frozen again from commit 97b23a4, with `NUM_DIRECTIONS` at 12, and its
outline is frozen at 3,096.58 x 1,935.36 um (section 9.1 of the
specification). Run R10 gave SIGNOFF PASS on all 29 checks that apply, and
`make checks` passed every own check: scan shift through the 16 chains, the
four-state reset check, the clock check, idle power, equivalence and the
latency margin of three cycles, each but the last with its bad case refused.
The base is the signed-off fallback. The final revision, the patch in
`eco/` laid out on the base's frozen floorplan, gave SIGNOFF PASS on all 30
checks that apply in run R10F, sign-off's frozen check included (no change
to pins, pin order, outline or macro placement), at 63.7% utilization by the
project's floorplan script and with no added latency. Its own checks are
listed below; those not run on it are open.

| own check | base, R10 layout | final revision |
|---|---|---|
| scan shift through the 16 chains of the routed netlist | pass | not run |
| four-state reset check on RTL, synthesized and routed netlists | pass | RTL only (pass) |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass | not run |
| idle standard-cell power against full load | pass, 7.9% (estimate) | not run |
| equivalence of the routed and synthesized netlists with the RTL | pass | pass, against the patched RTL (`make final-equivalence`) |
| placed floorplan, scan and utilization | pass (59.9% routed) | pass, 61.6% placed, 63.7% routed |
| latency margin of three cycles (latency run at two fractions of T, workload) | pass, 0.78, 1.27 and 0.17 cycles | adds 0 cycles |

A fresh clone of commit 0cdcb32 ran `.ci/run` with an empty HOME: 15 steps
passed, 0 failed, in 19 minutes, with mutants 96.7% caught over all modules
(29 of 30) and 90% over the control, and lines 99.8% and branches 99.5%
covered. A whole `make signoff` from a clean checkout has not been run; runs
R10 and R10F ran from the working tree at the commits named above.

Open items, each with its figure in `signoff/pending` or in the run records:

- Global routing of the base ends 61 tracks over its adjusted capacity, at
  the mouth of channel CN into the eastern gap, on edges that all have free
  tracks; detailed routing ends with no violation. After the gaps were
  widened and the layer reservations set (23,744 tracks down to 61), three
  further attempts left 26 to 387 tracks (run R10). The final revision's
  global routing ends 1,861 tracks over.
- Placed timing of the base misses 5% of the period on one endpoint
  (-1.368 ns, `u_window.taps[794]`, unbuffered wires before repair); the
  next endpoint has +0.49 ns and the routed base meets setup by 0.650 ns.
- Mutant survivors, with their reasons in run R10's record: the pace's
  comparison stuck at 0 (survivor 2 of the base's draw, killed by the pace
  run of commit d778d23, which the sign-off of run R10 did not yet have), and
  read enables stuck on (23, 94, 95), which read data that is never
  selected. In the final revision's draw, survivor 25 (a bit of the
  extrapolation's exponent) survives and needs a better test.
- The whole sign-off leaves the kit's extra DRC rules out at this size, the
  density rules were not run because the block has no metal fill, and the
  SRAMs are black boxes in DRC and LVS.
- The IR-drop feed points assume the chip's TopMetal2 straps of section 6 of
  the integration notes.
- The hand-off views and the integration notes were not yet made again for
  the frozen outline of run R10, and release 1.0 is not made.

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad case, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, equivalence with its bad case, and the final revision's bench, layout, floorplan check and equivalence |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place`, `make final`, `make eco` | the flow to placement, to the routed and finished layout, and the ECO on it |
| `make checks` | the project's own checks: scan shift, reset, clock tree, idle power, equivalence and the latency margin, each but the last with its bad case |
| `make feeds` | writes the IR-drop feed points of the final layout to `signoff/ouse_hrc.feeds.toml` |
| `make views`, `make views-bad` | the hand-off views (netlists, GDS, LEF, Liberty and SPEF at three corners, SDC per mode) in `build/views`, and the check that refuses bad timing models |
| `make directions` | synthesis and placement at 4, 8 and 12 directions, with the cell counts |
| `make picture` | the layout pictures, cells colored by unit, into `runs/` |
| `make final-rtl`, `make final-layout`, `make final-bench` | the final revision: the patch in `eco/` applied to a copy of the RTL, its layout on the base's frozen floorplan, and its testbench |
| `make drc-extra` | the DRC check alone with the kit's extra rules, which the whole run leaves out at this size |
| `make signoff` | both revisions: the base's whole sign-off and own checks, then the final revision's layout, floorplan check and whole sign-off |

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
