.. ============================================================================
   r13p_power_baseline.rst : power of the release 1.2 layouts by group and unit
   ============================================================================

#############################################
R13P Power of release 1.2, by group and unit
#############################################

Release 1.3 must take a tenth off the power of the workload on the base,
the final revision and its metal change. This run measures where the power
of release 1.2 goes, as the ground for the plan of section 14 of the
specification.

The layouts of the three revisions were rebuilt from commit 30842e3, whose
layout inputs equal those of release 1.2 (commit 8781f06), with ``make eco``
and ``make metal-layout``. The sign-off command's power check then ran alone
on each (``signoff run CONFIG --only power``), on the same workload run,
plusargs, window and ``[power]`` table as in release 1.2. Its totals equal
those of the release runs: 117.79 mW (R13), 125.00 mW (R13F) and
125.01 mW (R13M). The tables below are printed by ``scripts/power_table.py``
from the check's ``report.json`` and ``power/instances.tsv``.

The figure counts no glitches, because the workload's activity comes from a
simulation without cell delays. A change aimed at glitches would not show in
it.

1 Groups
========

The groups of the power check for the base and the final revision are
listed below.

=============  ======  ======  ======  ======
group          R13     R13F    change  %
=============  ======  ======  ======  ======
total          117.79  125.00  +7.21   +6.1%
internal       87.59   94.17   +6.58   +7.5%
switching      30.18   30.81   +0.63   +2.1%
leakage        0.03    0.03    +0.00   +4.8%
clock          17.78   21.18   +3.41   +19.2%
sequential     57.28   59.30   +2.02   +3.5%
combinational  17.13   18.86   +1.73   +10.1%
macro          25.60   25.66   +0.06   +0.2%
=============  ======  ======  ======  ======

The metal change's groups equal the final revision's within 0.01 mW.
Sequential power, almost all of it in the 11,839 scan flip-flops of the
final revision, is half the total, and the clock tree adds another sixth.
The 18 SRAMs take a fifth, and the combinational logic the rest.

2 Shares
========

The instances are divided below by what they are in the netlist. Clock tree
buffers are the tree builder's cells and the SRAM clock roots, clock gates
the standard cells of ``hrc_clock_gate`` outside the spare clusters, and the
flip-flops are the tree's sinks, with the power of their data pins included.
Hold buffers and repair buffers are the cells that the layout's repair
steps added, by their names.

Shares of the netlist, mW

===========================  =====  =====  ======  ======  =========  ==========  =====
name                         R13    R13F   change  %       cells R13  cells R13F  share
===========================  =====  =====  ======  ======  =========  ==========  =====
flip-flops (clock sinks)     56.47  58.49  +2.02   +3.6%   11303      11839       46.8%
SRAMs                        25.60  25.66  +0.06   +0.2%   18         18          20.5%
clock tree buffers           17.57  20.99  +3.42   +19.5%  2163       2323        16.8%
logic                        9.82   11.27  +1.45   +14.8%  53701      57366       9.0%
repair and port buffers      7.11   7.39   +0.27   +3.8%   11115      12200       5.9%
spare cells, clocked         0.92   0.92   -0.00   -0.1%   180        180         0.7%
clock gates                  0.18   0.20   +0.01   +8.0%   47         48          0.2%
hold buffers                 0.11   0.09   -0.02   -16.4%  494        550         0.1%
fill, tie and antenna cells  0.00   0.00   -0.00   -0.1%   126697     124686      0.0%
spare cells, unclocked       0.00   0.00   +0.00   +0.0%   1080       1080        0.0%
===========================  =====  =====  ======  ======  =========  ==========  =====

A flip-flop whose clock runs in every cycle takes 5 to 8 uW, and one behind
a gate that is mostly closed about 1.2 uW (the words of the crossing FIFO).
The 120 clocked spare flip-flops take 0.81 mW and their 60 gates 0.11 mW.
The 494 hold buffers take 0.11 mW, so a smaller hold margin would save
almost nothing. The repair buffers take 7.1 mW, most of it in the
setup repair's buffers on the wide fanouts of the window and line buffers.

3 Units
=======

Standard cells keep their unit's name only where synthesis kept a register
or an instance name, so the combinational logic and the tree and repair
buffers fall into the first row. The units are listed below.


=============================================  =====  =====  ======  ======  =========  ==========  =====
name                                           R13    R13F   change  %       cells R13  cells R13F  share
=============================================  =====  =====  ======  ======  =========  ==========  =====
not attributed (flat logic, tree and buffers)  35.55  40.68  +5.13   +14.4%  190060     193021      32.5%
u_linebuf                                      30.12  29.96  -0.16   -0.5%   5374       5351        24.0%
u_window                                       17.61  17.73  +0.12   +0.7%   3885       3907        14.2%
u_weight                                       9.53   9.72   +0.19   +2.0%   1862       1863        7.8%
search units                                   8.97   8.63   -0.34   -3.8%   1774       1777        6.9%
u_reconstruct                                  5.77   6.51   +0.74   +12.9%  1290       1461        5.2%
u_propagate                                    5.39   6.23   +0.84   +15.6%  837        1028        5.0%
u_control                                      1.66   1.97   +0.32   +19.2%  342        414         1.6%
u_cdc_fifo                                     1.56   1.55   -0.01   -0.4%   1048       1042        1.2%
u_config                                       0.49   0.49   -0.00   -0.5%   121        118         0.4%
u_clip                                         0.48   0.46   -0.02   -3.5%   86         87          0.4%
u_luma_slope                                   0.00   0.41   +0.41   --      0          102         0.3%
u_egress                                       0.36   0.35   -0.01   -3.2%   55         55          0.3%
u_ingress                                      0.29   0.29   -0.00   -1.6%   57         58          0.2%
u_pix_reset_sync                               0.01   0.01   +0.00   +12.5%  3          2           0.0%
u_rx_reset_sync                                0.01   0.01   -0.00   -0.7%   3          3           0.0%
u_gate_clip                                    0.00   0.00   +0.00   +8.4%   1          1           0.0%
=============================================  =====  =====  ======  ======  =========  ==========  =====

4 Register groups
=================

The largest register groups of the base are listed below, with their
flip-flops and power (R13). The search units have no clock gate. Every
other unit has one gate on its stage valid bits, which is open in most
cycles of the workload.

============================================  ==========  =====
registers                                     flip-flops  mW
============================================  ==========  =====
``u_window.taps``                             1,116       5.92
``u_reconstruct.side_stage``                  848         4.29
search ``out_vote`` (12 units)                624         3.91
``u_window.quad_pixels``                      700         3.54
``u_weight.product``                          624         3.49
``u_window.quad_grid``                        648         3.29
``u_linebuf.event_rows``                      468         2.73
search ``chosen`` (12 units)                  432         2.68
line-buffer capture (16 banks)                832         3.13
search ``rg_difference``, ``bg_difference``   384         1.93
weighting stages 3 to 5                       about 450   about 3
============================================  ==========  =====

Of the workload's quads, 65.6% have no clip flag and 12.5% are fully
clipped, and both quads of an output beat are unclipped in 63% of beats
(the model, on the workload's four frames). The specification's sections
5.4 and 5.5 leave the search and the weighting of an unclipped quad unused,
so their registers are the largest share of power that the function does
not need.

Each line-buffer macro reads in about 15% of the workload's cycles and
takes 1.35 mW, each ratio-row macro 1.96 mW. In the workload's 8-row
frames, about 15% of the line-buffer reads fetch rows that no window row
uses (rows outside the frame and the oldest row in the even pass), and in
a frame of 3,072 rows about 6%.
