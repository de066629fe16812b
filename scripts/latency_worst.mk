# ==============================================================================
# latency_worst.mk    Directed latency test of the worst cases and frame ends
# ==============================================================================

.PHONY: latency-worst latency-worst-bad

LATENCY_WORST        = $(PROJECT_DIR)/build/latency_worst
LATENCY_WORST_SCRIPT = python3 $(PROJECT_DIR)/scripts/latency_worst.py
LATENCY_WORST_FILES  = $(SCRIPTS)/clock_gate_model.v $(SRAM_MODELS) $(RTL_FILES) $(SCRIPTS)/latency_worst_tb.sv

# A run of 400 scenarios takes about a minute, so one still going after ten
# has hung
LATENCY_WORST_SECONDS = 600

# Every run listed in folder $(1)/scenarios, each log and exit status into
# $(1)/$(2), with plusargs $(3). The bench reads the RTL from the project's
# root.
latency_worst_runs = mkdir -p $(1)/$(2) && cd $(PROJECT_DIR) && while read -r run count; do \
        echo "run $$run ($$count scenarios)"; \
        timeout $(LATENCY_WORST_SECONDS) $(call SIM_TOP,latency_worst_tb) $(LATENCY_WORST_FILES) \
            +scenarios=$(1)/scenarios/$$run.txt +expect_scenarios=$$count $(3) \
            > $(1)/$(2)/$$run.log 2>&1; \
        echo $$? > $(1)/$(2)/$$run.status; \
        grep -h "^LATWORST \(pixels\|VERDICT\)" $(1)/$(2)/$$run.log || tail -5 $(1)/$(2)/$$run.log; \
    done < $(1)/scenarios/runs.txt

# ------------------------------------------------------------------------------
# The sweeps
# ------------------------------------------------------------------------------

latency-worst:
	rm -rf $(LATENCY_WORST)/scenarios $(LATENCY_WORST)/logs
	$(LATENCY_WORST_SCRIPT) scenarios $(LATENCY_WORST)/scenarios
	@start=$$(date +%s); \
	$(call latency_worst_runs,$(LATENCY_WORST),logs,); \
	echo "runs took $$(( $$(date +%s) - start )) s"
	$(LATENCY_WORST_SCRIPT) summary $(LATENCY_WORST)/logs --scenarios $(LATENCY_WORST)/scenarios \
	    --out $(LATENCY_WORST)/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The worst point of each case runs as it is, which must pass and be read,
# then with both bounds lowered by one cycle, with 4T + 32 alone lowered by
# three (the cycles set aside for the final revision, which cases a and c
# must then miss), and with one output row more expected than the frame has.
# The frame-end cases then run with S taken without the stops, with the
# caught-up rows held one cycle ahead of the next frame's rows and to the
# lower bound, and with the early limit lowered from 8 to 5 cycles.
# Each of these must fail, and the summary must refuse its log, as it must
# refuse the good log cut in half and the good log without its verdict.
LATENCY_WORST_BAD = $(LATENCY_WORST)/bad

latency-worst-bad:
	rm -rf $(LATENCY_WORST_BAD)
	$(LATENCY_WORST_SCRIPT) scenarios $(LATENCY_WORST_BAD)/scenarios --bad
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),good,)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),lowered_1,+bound_adjust=1)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),lowered_3,+adjust_32=3)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),missing,+extra_rows=1)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),hidden_stops,+hide_stops)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),catchup_1,+catchup_adjust=1)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),caught_lower,+catchup_lower)
	$(call latency_worst_runs,$(LATENCY_WORST_BAD),early_5,+early_limit=5)
	mkdir -p $(LATENCY_WORST_BAD)/cut $(LATENCY_WORST_BAD)/no_verdict
	head -n $$(( $$(wc -l < $(LATENCY_WORST_BAD)/good/bad.log) / 2 )) $(LATENCY_WORST_BAD)/good/bad.log \
	    > $(LATENCY_WORST_BAD)/cut/bad.log
	grep -v "^LATWORST VERDICT" $(LATENCY_WORST_BAD)/good/bad.log > $(LATENCY_WORST_BAD)/no_verdict/bad.log
	echo 0 > $(LATENCY_WORST_BAD)/cut/bad.status
	echo 0 > $(LATENCY_WORST_BAD)/no_verdict/bad.status
	@status=0; \
	if $(LATENCY_WORST_SCRIPT) summary $(LATENCY_WORST_BAD)/good --scenarios $(LATENCY_WORST_BAD)/scenarios \
	        --out $(LATENCY_WORST_BAD)/good.txt > /dev/null; then echo "PASS the good log was read"; \
	else cat $(LATENCY_WORST_BAD)/good.txt; echo "FAIL the good log was refused"; status=1; fi; \
	check() { kind=$$1; shift; \
	    if [ "$$(cat $(LATENCY_WORST_BAD)/$$kind/bad.status)" = 0 ] && [ $$kind != cut ] && [ $$kind != no_verdict ]; then \
	        echo "FAIL the $$kind run ended with status 0"; status=1; fi; \
	    for pattern in "$$@"; do \
	        grep -q -- "$$pattern" $(LATENCY_WORST_BAD)/$$kind/bad.log || { echo "FAIL the $$kind log lacks: $$pattern"; status=1; }; \
	    done; \
	    if $(LATENCY_WORST_SCRIPT) summary $(LATENCY_WORST_BAD)/$$kind --scenarios $(LATENCY_WORST_BAD)/scenarios \
	            --out $(LATENCY_WORST_BAD)/$$kind.txt > /dev/null; then \
	        echo "FAIL the summary read the $$kind log"; status=1; \
	    else echo "PASS the $$kind log was refused: $$(grep -m1 -h 'NOT READ\|exit status\|FINDING' $(LATENCY_WORST_BAD)/$$kind.txt | sed 's/^ *//')"; fi; \
	}; \
	check lowered_1 "LATWORST VERDICT FAIL" "a_worst: row 1 col .* above 4T + 26 + P + 2S" \
	    "b_worst: row 1 col .* above 4T + 26 + P + 2S" "c_worst: row 1 col 0: latency .* above 4T + 26 + P + 2S"; \
	check lowered_3 "LATWORST VERDICT FAIL" "a_worst: row 1 col .* above 4T + 32" "c_worst: row 1 col 0: latency .* above 4T + 32"; \
	check missing "LATWORST VERDICT FAIL" "output beats never left" "f_worst: 1024 of 11264 output beats never left"; \
	check hidden_stops "LATWORST VERDICT FAIL" "d_worst: row 0 col 0: latency .* above 4T + 26 + P + 2S"; \
	check catchup_1 "LATWORST VERDICT FAIL" "f_worst: emitted row 1 col 0 leaves .* after row 0 of the next frame allows"; \
	check caught_lower "LATWORST VERDICT FAIL" "f_lower: row [1-4] col .* below 4T - (T - 1024) - 32"; \
	check early_5 "LATWORST VERDICT FAIL" "g_worst: emitted row 4 col 0 leaves 5.99.* before its place, more than 5.000"; \
	check cut; \
	check no_verdict; \
	grep -h "above 4T + 32" $(LATENCY_WORST_BAD)/lowered_3/bad.log | head -4; \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Final revision and metal change
# ------------------------------------------------------------------------------

# The same sweeps on each revision's RTL, which section 13.7 of the
# specification takes to add no cycle. No pixel of the test is clipped, so
# every revision must pass every pixel unchanged.
.PHONY: final-latency-worst metal-latency-worst

final-latency-worst: final-rtl
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FINAL_FLOW_ARGS) \
	    LATENCY_WORST=$(FINAL_DIR)/latency_worst latency-worst

metal-latency-worst: metal-rtl
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(METAL_FLOW_ARGS) \
	    LATENCY_WORST=$(METAL_DIR)/latency_worst latency-worst
