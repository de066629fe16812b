.. ============================================================================
   r14t_layout_power_trials.rst : layout measures tried against power
   ============================================================================

##########################################
R14T Layout measures tried against power
##########################################

Two measures of the layout were tried on the release 1.2 RTL before the
RTL of release 1.3, each alone, in a worktree of commit a54d279 with one
change to the flow. Each layout was built with ``make eco`` or ``make
final-layout`` and checked with ``signoff run CONFIG --only power,slack``.

1 Power recovery of the repair step
===================================

``repair_timing -recover_power 100 -setup_margin 0.1`` was added to the
tree step after timing repair, on the base. It resized 1,643 cells (1,228
down, 415 up) and took 0.1% off the cell area, and the slack that it
reported stayed at +0.446 ns on the placement's estimates.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 143 s
           fail setup/func/slow_1p08V_125C: -0.094863 ns (at least 0), u_linebuf.stage_odd[1]$_DFFE_PP0P_/Q to u_linebuf.event_rows[545]$_DFF_P_/D; 2 of 23960 endpoints miss, by 0.1613 ns in all
   PASS  power        4 of 4 items passed, 233 s
   figures: power_mw=117.68 period_ns=7.843 setup_slack_ns=-0.094863 hold_slack_ns=0.085138

The power fell by 0.11 mW (117.79 to 117.68 mW), while the line-buffer row
select, the path for which the final revision already keeps a larger
repair margin, came out 0.095 ns short once routed. The gain is too small
for the slack it costs, so the measure was not taken.

2 Cells of the clock tree
=========================

Left to choose its cells, the tree builder made the final revision's
``pix_clk`` tree of buffers alone (1,219 ``sg13g2_buf_4`` leaves), with a
note that it kept to one family of cells, while the base's tree is mostly
inverters. The cells were named for the tree builder in ``CTS_ARGS``,
inverters first, and the final revision was laid out again.

==========================  ============  =============
final revision              R13F          trial
==========================  ============  =============
power                       125.00 mW     123.80 mW
clock group                 21.18 mW      19.86 mW
tree cells                  2,323         2,371
``pix_clk`` tree latency    2.22-2.33 ns  1.95-2.08 ns
setup slack, slow ``func``  +0.214 ns     +0.623 ns
hold slack                  +0.052 ns     +0.085 ns
==========================  ============  =============

The tree's latency is the tree builder's report (CTS-0901) after the tree
step. The power fell by 1.21 mW, 1.35 mW of it in the tree's cells, and the
earlier clock left more setup slack. The cell list was kept for both
revisions (P4 of section 14.3 of the specification).
