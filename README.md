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
with the run record in `runs/` that gives it. The figures come from run r09,
on the layout that commit ebb2846 builds; the commits after it change no
input of the layout.

| target | limit | measured | from |
|---|---|---|---|
| `pix_clk`, slow corner, 5% OCV, 235 ps uncertainty | 127.5 MHz | setup slack +0.220 ns (`func`), +4.998 ns (`shift`); TNS 0 in both modes at every corner | r09 |
| `rx_clk`, asynchronous | 100 MHz | met in the same run | r09 |
| hold, slow, typical and fast corners, 50 ps uncertainty | 0 ns | +0.073 ns (fast), +0.112 ns (typical), +0.189 ns (slow) | r09 |
| throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`) | bench, throughput run |
| latency | 4 lines + 32 cycles | asserted on every pixel of every run; worst 28.83 cycles beyond 4 lines | bench |
| latency left to the final revision | 4 cycles | 3.17 cycles (open, see below) | r09, `make latency-margin` |
| outline | 1.6:1, under 7 mm2 | 2981.66 x 1863.54 um, 1.600, 5.556 mm2, frozen | r08 |
| utilization at freeze | 60% | 60.1% (r08), 60.5% (r09) | r08, r09 |
| utilization after the final revision | 65% | about 63.4% (estimate from the trial synthesis) | r07 |
| signal layers, grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 signals, TopMetal1 supply pins | floorplan check |
| static IR drop | 2.5% per rail | 0.074% VDD, 0.070% VSS, fed at the assumed chip straps | r09 |
| `pix_clk` insertion delay | 3.0 ns | 2.834 ns | r09, `make clock-check` |
| SRAM clock lead on the register mean, slow corner | 0.9 to 1.1 ns | 0.938 to 1.031 ns | r09, `make clock-check` |
| skew at port registers | 0.5 ns | 0.061 ns `pix_clk`, 0.015 ns `rx_clk` | r09 |
| idle standard-cell power | 15% of full load | 7.3% (estimate) | r09, `make idle-power` |
| DRC, LVS, router violations | 0 | 0, 0, 0 | r09 |

## Status

The base revision's RTL is frozen from commit ba102a2, and its outline is
frozen at 2981.66 x 1863.54 um (section 9.6 of the specification). The
frozen base was taken through the flow, the whole sign-off command and the
project's own checks on the layout of commit ebb2846: the sign-off run gave
SIGNOFF PASS on all 29 checks that apply in both modes at the slow, typical
and fast corners (run r09), and every own check passed except the latency
margin that the plan offers the final revision. The design is therefore not
signed off: a sign-off needs SIGNOFF PASS and every own check passing.

| own check | result on the r09 layout |
|---|---|
| scan shift through the 16 chains of the routed netlist | pass |
| four-state reset check on RTL, synthesized and routed netlists | pass |
| clock check: insertion delay, SRAM lead, skew, SRAM input hold | pass |
| idle standard-cell power against full load | pass, 7.3% (estimate) |
| equivalence of the routed and synthesized netlists with the RTL | pass |
| placed floorplan and scan check | pass |
| latency margin of four cycles for the final revision | fail, 0.22 cycles short |

Open items, each with its figure in `signoff/pending` or in the run records:

- `latency-margin`: the base leaves 3.17 cycles of the latency bound to the
  final revision, not four. Its trial synthesis adds none (run r07).
- The final revision is not started.
- The whole sign-off leaves the kit's extra DRC rules out at this size;
  `make drc-extra` ran them alone on the run r09 GDS and passed 862 rules
  with no marker. The density rules were not run, because the block has no
  metal fill, and the SRAMs are black boxes in DRC and LVS.
- Sign-off's comparison of RTL and netlist rests for 81 of 34,954 compare
  points on random simulation. The own equivalence check proves the routed
  and synthesized netlists equal to the RTL in functional mode, with
  `scan_en` held at 0 and the scan outputs left out.
- Mutant 94 (`u_linebuf.line_read[7]` stuck at 1) survives every run. It
  reads line 7 in every window event, an eighth line-buffer read that
  section 6.1 of the specification rules out, but the extra read data is
  never selected, so the ports do not show it; this rests on reasoning, not
  on a proof. A bench probe bound into the macros, which counted their reads
  at each edge, was refused by sign-off's design check as a bench that
  reaches inside the design, and was taken out. Mutant 18 was proved
  equivalent in run r08 and survived in run r09, where the proof did not
  end.
- The IR-drop feed points assume the chip's TopMetal2 straps of section 6 of
  the integration notes.
- Read with the kit's later cell views (revision 0.1.4), which synthesis,
  layout and sign-off do not use, the SRAM lead of run r08 missed its upper
  limit by 0.029 ns.

## Building and checking

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is the work folder and may be a link to a larger
disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, generated cases, testbench, mutants and coverage, the flow through routing and the ECO, placed timing, floorplan check and its bad case, early sign-off, sign-off's layout checks, the IR-drop feed points against the layout, and equivalence with its bad case |
| `make cases` | regenerates the testbench cases from the reference model |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place`, `make final`, `make eco` | the flow to placement, to the routed and finished layout, and the ECO on it |
| `make checks` | the project's own checks: scan shift, reset, clock tree, idle power, equivalence and the latency margin, each but the last with its bad case |
| `make feeds` | writes the IR-drop feed points of the final layout to `signoff/ouse_hrc.feeds.toml` |
| `make views`, `make views-bad` | the hand-off views (netlists, GDS, LEF, Liberty and SPEF at three corners, SDC per mode) in `build/views`, and the check that refuses bad timing models |
| `make -C trial` | the trial synthesis of the final revision's added logic and its checks |
| `make drc-extra` | the DRC check alone with the kit's extra rules, which the whole run leaves out at this size |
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
