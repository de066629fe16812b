# ==============================================================================
# checks.mk    Own checks on the RTL and the routed block
# ==============================================================================

.PHONY: checks scan-sim scan-sim-bad reset-check reset-check-bad clock-check clock-check-bad \
        idle-power idle-power-bad equivalence equivalence-bad latency-margin

CHECKS   = $(PROJECT_DIR)/build/checks
SCRIPTS  = $(PROJECT_DIR)/scripts
CASES    = $(PROJECT_DIR)/tests/cases
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist

# Standard cells first, then the SRAM, at each corner. These are the
# platform's views, which synthesis, layout and sign-off read. The kit's own
# cell views are a later revision (0.1.4 against 0.1.3) whose input
# capacitances are larger, and with them the clock arrivals come out about
# 4% later.
LIBS         = $(PLATFORM)/lib
SLOW_LIBS    = $(LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIBS)/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS    = $(LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIBS)/$(SRAM)_fast_1p32V_m55C.lib
TYPICAL_LIBS = $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIBS)/$(SRAM)_typ_1p20V_25C.lib

# The specification's limits
INSERTION_LIMIT_NS = 3.0
SRAM_LEAD_MIN_NS   = 0.9
SRAM_LEAD_MAX_NS   = 1.1
IDLE_POWER_LIMIT   = 0.15

# Idle standard-cell power of release 1.2 (make idle-power on its layouts,
# run R13P), which release 1.3 must not exceed. The final revision and the
# metal change set their own.
IDLE_POWER_MAX_MW ?= 9.616

PIX_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The flow may run again at any time, so its results are copied first. The
# metal change's checks read the layout from its own variant.
SNAPSHOT        = $(CHECKS)/results
LAYOUT_RESULTS ?= $(ECO_RESULTS)

$(SNAPSHOT)/6_final.v: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.def $(@D)/6_final.def
	cp $(LAYOUT_RESULTS)/6_final.v $@.tmp
	mv $@.tmp $@

$(SNAPSHOT)/synth.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# Synthesis writes cell models from the Liberty functions. It leaves out the
# clock gates, whose model is written by hand.
MODELS = $(CHECKS)/models/cells.v

$(MODELS): $(word 1,$(TYPICAL_LIBS))
	mkdir -p $(@D)
	$(call CELL_MODELS,$<,$@)

SIM_MODELS = $(MODELS) $(SCRIPTS)/clock_gate_model.v \
             $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Parasitics of the routed layout. The kit's extraction rules are nominal,
# and sign-off takes the slow corner's wires at 1.12 times their capacitance
# and the fast corner's at 0.88 times, so the clock check reads them alike.
SPEF      = $(CHECKS)/layout/ouse_hrc.spef
SPEF_slow = $(CHECKS)/layout/ouse_hrc_slow.spef
SPEF_fast = $(CHECKS)/layout/ouse_hrc_fast.spef
SPEF_SCALE_slow = 1.12
SPEF_SCALE_fast = 0.88

$(SPEF): $(SNAPSHOT)/6_final.v $(call by_content,$(SCRIPTS)/extract.tcl)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM) DEF_FILE=$(SNAPSHOT)/6_final.def SPEF_FILE=$@.tmp \
	    $(LAYOUT_RUN) $(SCRIPTS)/extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.tmp $@

$(CHECKS)/layout/ouse_hrc_%.spef: $(SPEF) $(call by_content,$(SCRIPTS)/scale_spef.py)
	python3 $(SCRIPTS)/scale_spef.py $< $@.tmp --factor $(SPEF_SCALE_$*)
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Chains of netlist $(1) traced by pin, then shifted in folder $(2)
scan_shift = mkdir -p $(2) && cd $(2) \
    && python3 $(SCRIPTS)/scan_chains.py $(1) --liberty $(TYPICAL_LIBS) --plusargs chains.txt \
        $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
    && $(call SIM_TOP,scan_shift_tb) $(SIM_MODELS) $(1) $(SCRIPTS)/scan_shift_tb.sv $$(cat chains.txt)

scan-sim: $(SNAPSHOT)/6_final.v $(MODELS)
	$(call scan_shift,$<,$(CHECKS)/scan)

# One flip-flop shifts its own D net, which must break its chain
scan-sim-bad: $(SNAPSHOT)/6_final.v $(MODELS)
	mkdir -p $(CHECKS)/scan_bad
	python3 $(SCRIPTS)/scan_chains.py $< --liberty $(TYPICAL_LIBS) $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
	    --rewire $(CASES)/scan_broken/rewire.toml --write $(CHECKS)/scan_bad/broken.v
	if ( $(call scan_shift,$(CHECKS)/scan_bad/broken.v,$(CHECKS)/scan_bad) ) > $(CHECKS)/scan_bad/run.log 2>&1; then \
	    cat $(CHECKS)/scan_bad/run.log; echo "FAIL a broken chain passed"; exit 1; fi
	cat $(CHECKS)/scan_bad/run.log
	grep -q "^FAIL chain " $(CHECKS)/scan_bad/run.log
	@echo "PASS the broken chain was refused"

# ------------------------------------------------------------------------------
# Clock gate test enables in shift
# ------------------------------------------------------------------------------

# The testbench's clock gate model checks each gate's test enable against
# scan_en, which the testbench holds at 0. These runs hold scan_en and
# test_mode high with that model, on the RTL and on the routed netlist. The
# bad case leaves test_mode low, and the model must then report every gate
# of the power measures.
GATE_SHIFT       = $(CHECKS)/gate_shift
GATE_SHIFT_FILES = $(PROJECT_DIR)/tb/hrc_tb_clock_gate_model.sv \
                   $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Design files $(1) in folder $(2) with plusargs $(3): the run must end on
# its own line, and its status is written beside its log
gate_shift_run = mkdir -p $(2) && cd $(2) \
    && { $(call SIM_TOP,gate_shift_tb) $(GATE_SHIFT_FILES) $(1) $(SCRIPTS)/gate_shift_tb.sv $(3) > run.log 2>&1; \
         echo $$? > run.status; }

.PHONY: gate-shift gate-shift-bad

gate-shift: $(SNAPSHOT)/6_final.v $(MODELS)
	@status=0; \
	for kind in rtl layout; do \
	    if [ $$kind = rtl ]; then files="$(RTL_FILES)"; else files="$(MODELS) $(SNAPSHOT)/6_final.v"; fi; \
	    $(call gate_shift_run,$$files,$(GATE_SHIFT)/$$kind,); \
	    log=$(GATE_SHIFT)/$$kind/run.log; \
	    if [ "$$(cat $(GATE_SHIFT)/$$kind/run.status)" != 0 ] || ! grep -q "^GATE SHIFT done" $$log \
	            || grep -q "clock gates:" $$log; then \
	        grep -m5 "clock gates:\|rror" $$log; echo "FAIL $$kind: clock gate test enables in shift"; status=1; \
	    else echo "PASS $$kind: every gate's test enable high in shift"; fi; \
	done; \
	test $$status -eq 0

# A second bad case renames one measure gate of the routed netlist, which
# the model must then miss from its count of 61.
gate-shift-bad: $(SNAPSHOT)/6_final.v $(MODELS)
	$(call gate_shift_run,$(RTL_FILES),$(GATE_SHIFT)/bad,+test_mode=0)
	@log=$(GATE_SHIFT)/bad/run.log; count=$$(grep -o "clock gates: gate [^ ]* has its test enable at 0 with scan_en high" $$log | sort -u | wc -l); \
	if [ "$$(cat $(GATE_SHIFT)/bad/run.status)" = 0 ]; then echo "FAIL the run with test_mode low passed"; exit 1; fi; \
	if [ "$$count" -ne 61 ]; then grep -m5 "clock gates:" $$log; echo "FAIL $$count of the 61 measure gates reported"; exit 1; fi; \
	echo "PASS the run with test_mode low was refused, with all 61 measure gates reported"
	mkdir -p $(GATE_SHIFT)/renamed
	awk '!done && /sg13g2_slgcp_1 .*u_choice_gate/ { sub(/u_choice_gate/, "u_choice_gatx"); done = 1 } { print }' \
	    $(SNAPSHOT)/6_final.v > $(GATE_SHIFT)/renamed/renamed.v
	test $$(grep -c "u_choice_gatx" $(GATE_SHIFT)/renamed/renamed.v) -eq 1
	$(call gate_shift_run,$(MODELS) $(GATE_SHIFT)/renamed/renamed.v,$(GATE_SHIFT)/renamed,)
	@if [ "$$(cat $(GATE_SHIFT)/renamed/run.status)" = 0 ] \
	        || ! grep -q "clock gates: 60 measure gates found by instance path, 61 expected" $(GATE_SHIFT)/renamed/run.log; then \
	    tail -5 $(GATE_SHIFT)/renamed/run.log; echo "FAIL the netlist with a renamed measure gate passed"; exit 1; fi
	@echo "PASS the netlist with a renamed measure gate was refused: 60 of 61 found"

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# Four-state run of the reset testbench on design files $(1), in folder $(2),
# with plusargs $(3)
reset_run = mkdir -p $(2) && cd $(2) \
    && $(call SIM_TOP,reset_check_tb) $(SIM_MODELS) $(1) $(SCRIPTS)/reset_check_tb.sv $(3)

reset-check: $(SNAPSHOT)/6_final.v $(SNAPSHOT)/synth.v $(MODELS)
	@echo "=== RTL"
	$(call reset_run,$(RTL_FILES),$(CHECKS)/reset/rtl)
	@echo "=== synthesized netlist"
	$(call reset_run,$(SNAPSHOT)/synth.v,$(CHECKS)/reset/synthesis)
	@echo "=== routed netlist"
	$(call reset_run,$(SNAPSHOT)/6_final.v,$(CHECKS)/reset/layout,+plain_flops)

# The egress valid register loses its reset in a copy of the RTL
reset-check-bad: $(MODELS)
	rm -rf $(CHECKS)/reset_bad
	mkdir -p $(CHECKS)/reset_bad
	cp -r $(PROJECT_DIR)/rtl $(CHECKS)/reset_bad/rtl
	cd $(CHECKS)/reset_bad && patch -p1 < $(CASES)/reset_bad/egress_no_reset.patch
	if ( $(call reset_run,$(patsubst $(PROJECT_DIR)/%,$(CHECKS)/reset_bad/%,$(RTL_FILES)),$(CHECKS)/reset_bad) ) \
	        > $(CHECKS)/reset_bad/run.log 2>&1; then \
	    cat $(CHECKS)/reset_bad/run.log; echo "FAIL a register without reset passed"; exit 1; fi
	cat $(CHECKS)/reset_bad/run.log
	grep -q "out_tvalid unknown" $(CHECKS)/reset_bad/run.log
	@echo "PASS the register without reset was found"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock arrivals at corner $(1) with Liberty files $(2) and insertion limit $(3),
# logged as $(4) if given
clock_check = mkdir -p $(CHECKS)/clock && PLATFORM_DIR=$(PLATFORM) DEF_FILE=$(SNAPSHOT)/6_final.def SPEF_FILE=$(SPEF_$(1)) \
    SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc CORNER=$(1) STDCELL_LIB=$(word 1,$(2)) SRAM_LIB=$(word 2,$(2)) \
    INSERTION_LIMIT_NS=$(3) SRAM_LEAD_MIN_NS=$(SRAM_LEAD_MIN_NS) SRAM_LEAD_MAX_NS=$(SRAM_LEAD_MAX_NS) \
    $(LAYOUT_RUN) $(SCRIPTS)/clock_check.tcl > $(CHECKS)/clock/$(or $(4),$(1)).log 2>&1; \
    result=$$?; \
    grep -q "^Clock arrivals" $(CHECKS)/clock/$(or $(4),$(1)).log || tail -20 $(CHECKS)/clock/$(or $(4),$(1)).log; \
    sed -n '/^Clock arrivals/,$$p' $(CHECKS)/clock/$(or $(4),$(1)).log; \
    test $$result -eq 0

clock-check: $(SPEF_slow) $(SPEF_fast)
	status=0; \
	$(call clock_check,slow,$(SLOW_LIBS),$(INSERTION_LIMIT_NS)) || status=1; \
	$(call clock_check,fast,$(FAST_LIBS),$(INSERTION_LIMIT_NS)) || status=1; \
	exit $$status

# An insertion limit of 1 ns, which the tree cannot meet, must fail
clock-check-bad: $(SPEF_slow)
	if $(call clock_check,slow,$(SLOW_LIBS),1.0,slow_bad); then echo "FAIL an insertion delay above 1 ns passed"; exit 1; fi
	grep -q "^FAIL insertion delay" $(CHECKS)/clock/slow_bad.log
	@echo "PASS the lowered insertion limit was refused"

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

POWER       = $(CHECKS)/power
POWER_BENCH = $(POWER)/obj/power_bench
BENCH_FILES = $(shell python3 -c 'import json, os, sys; root = os.path.dirname(os.path.abspath(sys.argv[1])); \
    print(" ".join(os.path.join(root, f) for f in json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

# Plusargs of one bench run, as the case generator gives them, with the
# folder of its cases. The final revision's expectations lie in a folder of
# their own.
BENCH_CASES  = tests/cases/
run_plusargs = $(shell python3 $(PROJECT_DIR)/tests/gen_cases.py --plusargs | grep -- '^+test=$(1) ' \
    | sed 's|$$| +cases=$(BENCH_CASES)|')

# The bench drives the routed netlist, two-state and with no delays
$(POWER_BENCH): $(SNAPSHOT)/6_final.v $(MODELS) $(call by_content,$(SCRIPTS)/power_window.cpp $(BENCH_FILES))
	mkdir -p $(POWER)
	$(VERILATE_RUN) --cc --exe --build -j 4 --timing --trace-saif --trace-underscore --prefix Vbench \
	    --top-module ouse_hrc_tb --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -Mdir $(POWER)/obj -o power_bench \
	    $(SCRIPTS)/power_window.cpp $(SIM_MODELS) $(SNAPSHOT)/6_final.v $(BENCH_FILES) \
	    > $(POWER)/build.log 2>&1 || { tail -20 $(POWER)/build.log; exit 1; }

# Run $(1) once for the figures $(2) and $(3) that bound its window, then
# again with the activity of that window traced
power_window = cd $(PROJECT_DIR) && test -n "$(call run_plusargs,$(1))" \
    && $(POWER_BENCH) $(call run_plusargs,$(1)) +period_ns=$(PIX_PERIOD_NS) > $(POWER)/$(1)_run.log 2>&1 \
    && grep -q "^BENCH PASS" $(POWER)/$(1)_run.log \
    && start=$$(sed -n 's/^FIGURE $(2) //p' $(POWER)/$(1)_run.log) \
    && end=$$(sed -n 's/^FIGURE $(3) //p' $(POWER)/$(1)_run.log) \
    && test -n "$$start" && test -n "$$end" \
    && $(POWER_BENCH) $(call run_plusargs,$(1)) +period_ns=$(PIX_PERIOD_NS) \
        +window_start_ns=$$start +window_end_ns=$$end +saif=$(POWER)/$(1).saif.tmp > $(POWER)/$(1)_trace.log 2>&1 \
    && mv $(POWER)/$(1).saif.tmp $(POWER)/$(1).saif \
    || { tail -n 5 $(POWER)/$(1)_run.log $(POWER)/$(1)_trace.log; false; }

$(POWER)/workload.saif: $(POWER_BENCH)
	$(call power_window,workload,busy_start_ns,busy_end_ns)

$(POWER)/idle.saif: $(POWER_BENCH)
	$(call power_window,idle,idle_start_ns,idle_end_ns)

# Power of window $(1) from its activity file $(2), with the extra settings $(3)
power_run = PLATFORM_DIR=$(PLATFORM) DEF_FILE=$(SNAPSHOT)/6_final.def SPEF_FILE=$(SPEF) \
    SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc STDCELL_LIB=$(word 1,$(TYPICAL_LIBS)) SRAM_LIB=$(word 2,$(TYPICAL_LIBS)) \
    SAIF_SCOPE=bench/ouse_hrc_tb/dut SAIF_FILE=$(2) WINDOW_NAME=$(1) $(3) \
    $(LAYOUT_RUN) $(SCRIPTS)/power.tcl > $@ 2>&1 || { tail -20 $@; mv $@ $@.failed; exit 1; }

$(POWER)/workload_power.log: $(POWER)/workload.saif $(SPEF) $(call by_content,$(SCRIPTS)/power.tcl $(SCRIPTS)/read_parasitics.tcl)
	$(call power_run,workload,$<)

$(POWER)/idle_power.log: $(POWER)/idle.saif $(SPEF) $(call by_content,$(SCRIPTS)/power.tcl $(SCRIPTS)/read_parasitics.tcl)
	$(call power_run,idle,$<)

$(POWER)/idle_open_power.log: $(POWER)/idle.saif $(SPEF) $(call by_content,$(SCRIPTS)/power.tcl $(SCRIPTS)/read_parasitics.tcl)
	$(call power_run,idle,$<,OPEN_GATES=1)

power_ratio = python3 $(SCRIPTS)/power_ratio.py --idle $(1) --workload $(POWER)/workload_power.log \
    --idle-run $(POWER)/idle_trace.log --workload-run $(POWER)/workload_trace.log --limit $(IDLE_POWER_LIMIT) \
    --max-idle-mw $(IDLE_POWER_MAX_MW)

idle-power: $(POWER)/idle_power.log $(POWER)/workload_power.log
	$(call power_ratio,$(POWER)/idle_power.log)

# The idle activity with every pix_clk gate held open must exceed the limit
idle-power-bad: $(POWER)/idle_open_power.log $(POWER)/workload_power.log
	grep "^Gates held open" $(POWER)/idle_open_power.log
	if $(call power_ratio,$(POWER)/idle_open_power.log) > $(POWER)/bad_ratio.log; then \
	    cat $(POWER)/bad_ratio.log; echo "FAIL idle power with open gates passed"; exit 1; fi
	cat $(POWER)/bad_ratio.log
	grep -q "^FAIL idle power" $(POWER)/bad_ratio.log
	@echo "PASS the idle activity with open gates was refused"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Netlist $(1) against the RTL in folder $(2), with the netlist changed by the
# sed script $(3) if one is given. The prover wants its inputs one folder
# below a working folder reached without symbolic links.
equivalence_proof = mkdir -p $(2)/in && cd $(2) && cd "$$(pwd -P)" \
    && cp $(word 1,$(SLOW_LIBS)) in/stdcell.lib && cp $(word 2,$(SLOW_LIBS)) in/sram.lib \
    && $(call EQUIV_REF,in/stdcell.lib in/sram.lib,in/ref.v,$(RTL_FILES)) > ref.log 2>&1 \
    && python3 $(SCRIPTS)/drop_port.py $(1) scan_out in/full.v \
    && $(if $(3),sed -f $(3) in/full.v > in/net.v,cp in/full.v in/net.v) \
    && cp $(EQUIV_JOB) job.yaml \
    && start=$$(date +%s) \
    && { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
         echo "proof of $(notdir $(1)) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
         test $$status -eq 0; }

equivalence: $(SNAPSHOT)/6_final.v $(SNAPSHOT)/synth.v
	$(call equivalence_proof,$(SNAPSHOT)/6_final.v,$(CHECKS)/equivalence/layout)
	$(call equivalence_proof,$(SNAPSHOT)/synth.v,$(CHECKS)/equivalence/synthesis)

# The routed netlist inverts out_tvalid, which the proof must find as a
# difference
equivalence-bad: $(SNAPSHOT)/6_final.v
	mkdir -p $(CHECKS)/equivalence
	if ( $(call equivalence_proof,$<,$(CHECKS)/equivalence/bad,$(CASES)/equivalence_bad/invert_valid.sed) ) \
	        > $(CHECKS)/equivalence/bad.log 2>&1; then \
	    cat $(CHECKS)/equivalence/bad.log; \
	    if cmp -s $(CHECKS)/equivalence/bad/in/full.v $(CHECKS)/equivalence/bad/in/net.v; then \
	        echo "FAIL the bad case left the netlist unchanged"; else echo "FAIL a changed netlist was proved equal"; fi; \
	    exit 1; fi
	cat $(CHECKS)/equivalence/bad.log
	grep -q "^proof of 6_final.v ended with status 1 " $(CHECKS)/equivalence/bad.log
	@echo "PASS the changed netlist was refused"

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

CHECK_STEPS = scan-sim scan-sim-bad reset-check reset-check-bad clock-check clock-check-bad \
              idle-power idle-power-bad equivalence equivalence-bad latency-margin

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Latency margin of the final revision
# ------------------------------------------------------------------------------

# The phase-swept latency run of the testbench, on the RTL, with the three
# cycles set aside for the final revision. Section 7 of the specification
# derives two cases, after rx_rst_n and after a start of frame at beat 0,
# that leave fewer and that none of these runs holds, and that the directed
# latency test reaches.
FINAL_CYCLES ?= 3
LATENCY      = $(CHECKS)/latency
SRAM_MODELS  = $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The latency run as the bench has it (a fraction of 0.05 in T), the same
# with 36 cycles of row blanking (a fraction of 0.52, where both intervals
# can be measured rounded up) and the workload, whose received rows are the
# worst case of section 7 among the rows that the testbench runs.
LATENCY_HALF = $(subst +row_blank=27,+row_blank=36,$(call run_plusargs,latency))

latency-margin:
	mkdir -p $(LATENCY)
	@status=0; \
	for name in latency latency_half workload; do \
	    case $$name in \
	        latency)      args="$(call run_plusargs,latency)" ;; \
	        latency_half) args="$(LATENCY_HALF)"; case "$$args" in *+row_blank=36*) ;; *) args= ;; esac ;; \
	        workload)     args="$(call run_plusargs,workload)" ;; \
	    esac; \
	    test -n "$$args" || { echo "FAIL no plusargs for $$name"; exit 1; }; \
	    cd $(PROJECT_DIR) && $(call SIM_TOP,ouse_hrc_tb) $(SCRIPTS)/clock_gate_model.v $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	        $$(echo $$args | sed 's/+added_cycles=[0-9]*//') +added_cycles=$(FINAL_CYCLES) +period_ns=$(PIX_PERIOD_NS) \
	        > $(LATENCY)/$$name.log 2>&1; \
	    grep -E "^FIGURE latency|latency .* exceeds" $(LATENCY)/$$name.log; \
	    if ! grep -q "^FIGURE latency_margin_cycles" $(LATENCY)/$$name.log; then \
	        tail -20 $(LATENCY)/$$name.log; echo "FAIL $$name: no latency margin figure"; status=1; \
	    elif ! grep -q "^BENCH PASS" $(LATENCY)/$$name.log; then \
	        echo "FAIL $$name: latency margin with $(FINAL_CYCLES) added cycles"; status=1; \
	    else echo "PASS $$name: latency margin with $(FINAL_CYCLES) added cycles"; fi; \
	done; \
	test $$status -eq 0
