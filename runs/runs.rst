..
   ============================================================================
   runs.rst : table of the flow and sign-off runs
   ============================================================================

#########
Run table
#########

Each run of the full-size design that decided something is listed below,
with the stage that it reached and its figures. WNS and TNS are setup slack
at the slow corner, hold is the worst hold slack over the corners, overflow
is the global router's overflow against its adjusted capacity when it ends
(the line GRT-9010 of the global routing log, in tracks), and area is the
routed
standard-cell area. Placed figures use ideal clocks and estimated wires,
routed figures come from the sign-off timing check with extracted wires. The
record of each run gives the reports behind its figures.

======  =======================  ==============  ==========  =========  =========  ===========  =====  ==========  ============
run     design                   stage reached   WNS (ns)    TNS (ns)   hold (ns)  overflow     DRC    area (mm2)  record
======  =======================  ==============  ==========  =========  =========  ===========  =====  ==========  ============
R01     8 directions, band 670   GDS             +0.039      0          +0.039     not kept     0      1.14        r01_first_placement
R02     12 directions, band 530  GDS             -1.062      -50.99     +0.015     not kept     0      1.28        r02_outline_530
R03     row select registered    GDS             +0.299      0          +0.072     13,826       0      1.303       r03_timing_and_eco
R03E    R03 with the ECO         GDS             +0.302      0          +0.072     --           0      1.304       r03_timing_and_eco
R04     R03E, whole sign-off     SIGNOFF PASS    +0.302      0          +0.072     --           0      1.304       r04_first_signoff_pass
R05     clock gates for idle     GDS             +0.036      0          +0.002     --           0      1.298       r05_own_checks_and_idle_power
R05G    R05 with scan_out gates  GDS             -0.174      -7.98      --         --           0      --          r05_own_checks_and_idle_power
R06     clock-gated, final       SIGNOFF PASS    +0.352      0          +0.021     --           0      1.287       r06_final_signoff
R07     final revision trial     synthesis       +1.224      0          +0.254     --           --     0.050 (2)   r07_final_trial
R08     outline frozen, band     SIGNOFF PASS    +0.555      0          +0.071     not kept     0      1.283       r08_outline_freeze
        518, early SRAM branch
R09     chains balanced, SRAM    SIGNOFF PASS    +0.220      0          +0.073     not kept     0      1.292       r09_final_base
        clock read as signed
R10     nine-row window, band    SIGNOFF PASS    +0.650      0          +0.085     61           0      1.436       r10_nine_row_base
        590, gaps 170 and 80
R10F    final revision on the    SIGNOFF PASS    +0.171      0          +0.065     1,861        0      1.528       r10f_final_revision
        R10 floorplan
R11     gaps two rows in ten,    SIGNOFF PASS    +0.708      0          +0.049     11           0      1.445       r11_release
        pins centred, release
R11F    final revision on the    SIGNOFF PASS    +0.357      0          +0.057     21           0      1.520       r11_release
        R11 floorplan, release
R12     spare cells, release     SIGNOFF PASS    +0.395      0          +0.087     23           0      1.454       r12_release
        1.1
R12F    final revision with the  SIGNOFF PASS    +0.214      0          +0.052     61           0      1.542       r12_release
        spare cells, release
        1.1
R13     base, release 1.2        SIGNOFF PASS    +0.395      0          +0.087     23           0      1.454       r13_release
R13F    final revision, release  SIGNOFF PASS    +0.214      0          +0.052     61           0      1.542       r13_release
        1.2
R13M    metal change full_off,   SIGNOFF PASS    +0.213      0          +0.052     61 (1)       0      1.542       r13_release
        release 1.2
R13P    release 1.2 rebuilt,     power check     --          --         --         23           --     1.454       r13p_power_baseline
        power by group and unit
R14T    layout measures tried    power, slack    -0.095,     -0.161, 0  +0.085     not kept     not    not kept    r14t_layout_power_trials
        against power                            +0.623                                          run
R14     base, release 1.3        SIGNOFF PASS    +0.247      0          +0.077     11           0      1.417       r14_release
R14F    final revision, release  SIGNOFF PASS    +0.540      0          +0.051     11           0      1.486       r14_release
        1.3
R14M    metal change full_off,   SIGNOFF PASS    +0.540      0          +0.051     11 (1)       0      1.486       r14_release
        release 1.3
R15     base, release 1.3,       SIGNOFF PASS    +0.647      0          +0.048     6            0      1.407       r15_release
        gates on test_mode
R15F    final revision, release  SIGNOFF PASS    +0.610      0          +0.074     10           0      1.485       r15_release
        1.3, gates on test_mode
R15M    metal change full_off,   SIGNOFF PASS    +0.610      0          +0.075     10 (1)       0      1.485       r15_release
        release 1.3
R16     base, release 1.4,       SIGNOFF PASS    +0.762      0          +0.053     5            0      1.405       r16_release
        emission mended
R16F    final revision, release  SIGNOFF PASS    +0.707      0          +0.060     19           0      1.487       r16_release
        1.4, emission mended
R16M    metal change full_off,   SIGNOFF PASS    +0.707      0          +0.060     19 (1)       0      1.487       r16_release
        release 1.4
R17T    base, trials against     global route    not timed   --         --         2 to 10 (3)  not    not kept    r17t_overflow_trials
        the overflow                                                                            run
======  =======================  ==============  ==========  =========  =========  ===========  =====  ==========  ============

Runs R02, R08 and R09 kept only the overflow of the first routes (14,759,
60,520 and 59,417 tracks), not the figure at the end, and their logs were
not kept; run R03's end figure is in its record.

(1) Runs R13M, R14M, R15M and R16M route 72, 72, 80 and 82 nets again in
the router's incremental mode on the final revision's routed layout, whose
global routing figure they keep (72, 74, 82 and 85 nets with the router's
own).

(3) Run R17T's figures end its first global routes, before the repairs
of the step; the release runs' figures end the step.

(2) Run R07 synthesized only the final revision's added logic, timed with
ideal clocks and no wires; its area is the synthesized cell area.
