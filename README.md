# Ouse-HRC

Ouse-HRC rebuilds the color of clipped highlights in the raw Bayer stream of a
12-megapixel camera ISP, between defect correction and white balance. It takes
four 12-bit pixels per `pix_clk` cycle over AXI4-Stream, finds for each partly
clipped 2x2 quad the nearest unclipped quads in 12 directions, propagates
their color ratios along and down the image, and rebuilds the clipped
channels. It is one flat block, `ouse_hrc`, on IHP SG13G2 with 18 single-port
512x64 SRAMs, clocked at 127.5 MHz.

<img src="runs/layout.png" alt="Routed layout" width="480">

## Targets and results

The table gives each target of the specification against the figure measured,
with the run record that gives it. The figures come from the layout of commit
09a8328.

| target | limit | measured | from |
|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup slack +0.352 ns (`func`), +5.442 ns (`shift`) | r06 |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | r06 |
| hold, fast and slow corners, 50 ps uncertainty | 0 ns | +0.021 ns | r06 |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | bench, throughput run |
| latency | 4 lines + 32 cycles | asserted on every pixel of every run; 27.9 cycles budgeted | bench |
| outline | 1.6:1, under 7 mm2 | 2999.8 x 1874.9 um, 1.600, 5.62 mm2 | r02, r03 |
| utilization at freeze | 60% | 57.0% placed, 58.4% routed | r06 |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | floorplan check |
| static IR drop | 2.5% per rail | 0.08% | r06 |
| `pix_clk` insertion delay | 3.0 ns | 2.615 ns | r05 |
| idle standard-cell power | 15% of full load | 7.1% | r05 |
| DRC, LVS, router violations | 0 | 0, 0, 0 | r06 |

## Status

The base revision is implemented at full size and taken through the whole
flow and the sign-off command. The last whole sign-off run, on the layout of commit 09a8328, gave SIGNOFF PASS on all 29 checks that apply (run r06).
The project's own checks on the same layout gave the results below, so the
design is not signed off yet: a sign-off needs SIGNOFF PASS and every own
check passing.

| own check | result |
|---|---|
| scan shift through the 16 chains of the routed netlist | pass |
| equivalence of the routed netlist and the RTL | pass |
| idle standard-cell power against full load | pass, 7.1% (estimate, run r05) |
| `pix_clk` insertion delay | pass, 2.615 ns |
| four-state reset check, no output unknown after reset | open: `scan_out[1]` to `scan_out[15]` unknown in `func` on the routed netlist |
| clock check, plan's early SRAM branch of 0.9 to 1.1 ns | open: the branch is not built, SRAM pins lead by -0.317 to +0.214 ns |

Open items, each with its figure in `signoff/pending` or in the run records:

- The two own checks above.
- RTL freeze: the trial synthesis of the final revision's extra logic and the
  outline proposal at freeze are not done, so the RTL is not frozen. The
  current outline gives 57.0% placed and 58.4% routed utilization.
- The final revision is not started.
- Hand-off views beyond the layout's own outputs (LEF, Liberty per corner,
  SPEF and SDC per mode as a set) have no make target yet.
- The IR drop is fed over every TopMetal1 pin shape, which is optimistic
  against feed points at the chip's TopMetal2 straps; the kit's extra DRC
  rules and density were not run.
- Two mutants survive in the default draw: an inverted bit ahead of a ratio
  saturation compare in the window that no test has reached, and a read of
  the line being written, whose data no output uses.

## Building and checking

The project needs the sign-off command `signoff`, the tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout, and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad case, early sign-off, and sign-off's layout checks |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place`, `make final`, `make eco` | the flow to placement, to the routed and finished layout, and the ECO on it |
| `make checks` | the project's own checks: scan shift, reset, clock tree, idle power and equivalence, each with its bad case |
| `make signoff` | the whole sign-off run on the final layout |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | self-checking testbench, case generator, generated cases and bad inputs |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | floorplan, macros, pins, power grid, scan, clock tree and ECO scripts, and flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, sign-off figures and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
