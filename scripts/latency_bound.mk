# ==============================================================================
# latency_bound.mk    Lower latency bound after long row blanking
# ==============================================================================

.PHONY: latency-bound latency-bound-cases latency-bound-rtl latency-bound-bad

LATENCY_BOUND        = $(PROJECT_DIR)/build/latency_bound
LATENCY_BOUND_CASES  = $(LATENCY_BOUND)/cases
LATENCY_BOUND_SCRIPT = python3 $(PROJECT_DIR)/scripts/latency_bound_case.py
LATENCY_BOUND_MODELS = $(SCRIPTS)/clock_gate_model.v $(SRAM_MODELS)

# A run takes under a second of wall time, so one still going after five
# minutes has hung
LATENCY_BOUND_SECONDS = 300

# ------------------------------------------------------------------------------
# Cases and the final revision's RTL
# ------------------------------------------------------------------------------

latency-bound-cases:
	rm -rf $(LATENCY_BOUND_CASES)
	$(LATENCY_BOUND_SCRIPT) cases $(LATENCY_BOUND_CASES)

# The final revision's copy is made in this folder, so that the one that
# its layout reads is left alone
latency-bound-rtl:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile FINAL_DIR=$(LATENCY_BOUND)/final final-rtl

# ------------------------------------------------------------------------------
# Bench builds and runs
# ------------------------------------------------------------------------------

# The unchanged bench and the RTL that design description $(2) lists, built
# as sign-off builds the bench, into folder $(1)
latency_bound_build = mkdir -p $(1) && cd $(PROJECT_DIR) \
    && files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
        print(" ".join(design["files"] + design["bench"]["files"]))' $(2)) \
    && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= --top-module ouse_hrc_tb --Mdir $(1)/obj -o bench \
        $(LATENCY_BOUND_MODELS) $$files > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "FAIL bench build in $(1)"; exit 1; }

# Every run of revision $(1), each with its exit status beside its log. The
# bench reads its case files from the project's root.
latency_bound_runs = cd $(PROJECT_DIR) && while read -r args; do \
        name=$${args%% *}; name=$${name\#+test=}; \
        echo "run $(1) $$name"; \
        timeout $(LATENCY_BOUND_SECONDS) $(LATENCY_BOUND)/bench/$(1)/obj/bench $$args \
            +cases=$(patsubst $(PROJECT_DIR)/%,%,$(LATENCY_BOUND_CASES))/$(1)/ +period_ns=$(PIX_PERIOD_NS) \
            > $(LATENCY_BOUND)/logs/$(1)/$$name.log 2>&1; \
        echo $$? > $(LATENCY_BOUND)/logs/$(1)/$$name.status; \
    done < $(LATENCY_BOUND_CASES)/$(1)/runs.txt

# The lower bound is expected to fail for long blanking, so the target fails
# only where a run did not complete or its log was not read
latency-bound: latency-bound-cases latency-bound-rtl
	rm -rf $(LATENCY_BOUND)/logs
	mkdir -p $(LATENCY_BOUND)/logs/base $(LATENCY_BOUND)/logs/final
	$(call latency_bound_build,$(LATENCY_BOUND)/bench/base,$(PROJECT_DIR)/design.json)
	$(call latency_bound_build,$(LATENCY_BOUND)/bench/final,$(LATENCY_BOUND)/final/design.json)
	$(call latency_bound_runs,base)
	$(call latency_bound_runs,final)
	$(LATENCY_BOUND_SCRIPT) summary $(LATENCY_BOUND)/logs --out $(LATENCY_BOUND)/summary.txt

# ------------------------------------------------------------------------------
# Bad logs
# ------------------------------------------------------------------------------

# A log cut before its verdict, and one whose count of lower-bound failures
# is garbled, must both be refused
LATENCY_BOUND_LOG = $(LATENCY_BOUND)/logs/base/blank_2000
LATENCY_BOUND_BAD = $(LATENCY_BOUND)/bad

latency-bound-bad:
	test -f $(LATENCY_BOUND_LOG).log || { echo "FAIL no log of make latency-bound to spoil"; exit 1; }
	rm -rf $(LATENCY_BOUND_BAD)
	mkdir -p $(LATENCY_BOUND_BAD)/cut/base $(LATENCY_BOUND_BAD)/garbled/base
	head -n $$(( $$(wc -l < $(LATENCY_BOUND_LOG).log) / 2 )) $(LATENCY_BOUND_LOG).log > $(LATENCY_BOUND_BAD)/cut/base/blank_2000.log
	sed 's/^\(FAILED latency below the bound: \)[0-9]/\1x/' $(LATENCY_BOUND_LOG).log > $(LATENCY_BOUND_BAD)/garbled/base/blank_2000.log
	! cmp -s $(LATENCY_BOUND_LOG).log $(LATENCY_BOUND_BAD)/garbled/base/blank_2000.log
	echo 0 > $(LATENCY_BOUND_BAD)/cut/base/blank_2000.status
	echo 0 > $(LATENCY_BOUND_BAD)/garbled/base/blank_2000.status
	@for kind in cut garbled; do \
	    if $(LATENCY_BOUND_SCRIPT) summary $(LATENCY_BOUND_BAD)/$$kind --out $(LATENCY_BOUND_BAD)/$$kind.txt; then \
	        echo "FAIL the $$kind log was read"; exit 1; fi; \
	    grep -q "NOT READ" $(LATENCY_BOUND_BAD)/$$kind.txt || { echo "FAIL the $$kind log was not named"; exit 1; }; \
	    echo "PASS the $$kind log was refused"; \
	done
