# ==============================================================================
# metal_checks.mk    Floorplan and scan checks of the metal change
# ==============================================================================

.PHONY: metal-check-floorplan metal-check-floorplan-bad metal-scan-bad

METAL_CHECKS    = $(METAL_DIR)/checks/spares
METAL_FLOORPLAN = python3 $(PROJECT_DIR)/scripts/check_floorplan.py
METAL_SCAN      = python3 $(PROJECT_DIR)/scripts/scan_chains.py

# The changed layout's DEF, routed netlist and list of used spares come
# from its layout stage, and a check without them fails
metal_need = $(foreach name,$(1),$(if $(strip $($(name))),,$(error $(name) names no file, so $@ cannot run)))

# The first flip-flop of the list, and the first cluster of the layout of
# which the list names nothing
metal_first_flop = awk '$$1 == "cell" && $$2 ~ /_dff_[0-9]$$/ { print $$2; exit }' $(METAL_USED)
metal_clusters   = sed -n '/^COMPONENTS /,/^END COMPONENTS/ s/^    - \(spare_[a-z_]*_[0-9][0-9]\)_nand2_0 .*/\1/p' $(METAL_DEF)
metal_free_cluster = for cluster in $$($(metal_clusters)); do \
    grep -q "^ *\(cell\|net\) *$${cluster}_" $(METAL_USED) || { echo $$cluster; break; }; done

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

metal-check-floorplan: $(METAL_DEF) $(METAL_USED)
	$(call metal_need,METAL_DEF METAL_USED)
	$(METAL_FLOORPLAN) $(METAL_DEF) --flow $(PROJECT_DIR)/flow --used-spares $(METAL_USED)

# Two copies of the changed layout must be refused (exit status 1): one
# with the D pin of a used flip-flop back on its cluster's tie, and one
# with an input of a gate from a cluster that the change leaves alone moved
# from its tie to the net of out_tvalid.
metal-check-floorplan-bad: $(METAL_DEF) $(METAL_USED)
	$(call metal_need,METAL_DEF METAL_USED)
	mkdir -p $(METAL_CHECKS)
	flop=$$($(metal_first_flop)); \
	test -n "$$flop" || { echo "FAIL $(METAL_USED) lists no flip-flop"; exit 1; }; \
	sed '/^NETS /,/^END NETS/ { s/ ( '"$$flop"' D )//; s/^\(    - '"$${flop%_dff_*}"'_low_0 \)/\1( '"$$flop"' D ) /; }' \
	    $(METAL_DEF) > $(METAL_CHECKS)/used_on_tie.def; \
	$(METAL_FLOORPLAN) $(METAL_CHECKS)/used_on_tie.def --flow $(PROJECT_DIR)/flow --used-spares $(METAL_USED) \
	    > $(METAL_CHECKS)/used_on_tie.log; status=$$?; grep -A2 '^MISS' $(METAL_CHECKS)/used_on_tie.log; \
	test $$status -eq 1 && grep -q '^MISS  used spares ' $(METAL_CHECKS)/used_on_tie.log \
	    && grep -q "^      $$flop/D is still on the tie net" $(METAL_CHECKS)/used_on_tie.log
	cluster=$$($(metal_free_cluster)); \
	test -n "$$cluster" || { echo "FAIL the list names a spare of every cluster"; exit 1; }; \
	gate=$${cluster}_nand2_0; \
	sed '/^NETS /,/^END NETS/ { s/ ( '"$$gate"' A )//; s/^\(    - out_tvalid \)/\1( '"$$gate"' A ) /; }' \
	    $(METAL_DEF) > $(METAL_CHECKS)/spare_connected.def; \
	$(METAL_FLOORPLAN) $(METAL_CHECKS)/spare_connected.def --flow $(PROJECT_DIR)/flow --used-spares $(METAL_USED) \
	    > $(METAL_CHECKS)/spare_connected.log; status=$$?; grep -A2 '^MISS' $(METAL_CHECKS)/spare_connected.log; \
	test $$status -eq 1 && grep -q '^MISS  spare ties ' $(METAL_CHECKS)/spare_connected.log \
	    && grep -q "^      $$gate/A is on out_tvalid" $(METAL_CHECKS)/spare_connected.log
	@echo "PASS the used spare on its tie and the connected unused spare were refused"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The list without one of its flip-flops leaves a spare that drives a load,
# which must be refused (exit status 1)
metal-scan-bad: $(METAL_NETLIST) $(METAL_USED)
	$(call metal_need,METAL_NETLIST METAL_USED)
	mkdir -p $(METAL_CHECKS)
	flop=$$($(metal_first_flop)); \
	test -n "$$flop" || { echo "FAIL $(METAL_USED) lists no flip-flop"; exit 1; }; \
	awk -v flop="$$flop" '!($$1 == "cell" && $$2 == flop)' $(METAL_USED) > $(METAL_CHECKS)/used_less_one.txt; \
	$(METAL_SCAN) $(METAL_NETLIST) --liberty $(TYPICAL_LIBS) --used-spares $(METAL_CHECKS)/used_less_one.txt \
	    > $(METAL_CHECKS)/scan_bad.log; status=$$?; grep -E '^(spare|FAIL)' $(METAL_CHECKS)/scan_bad.log; \
	test $$status -eq 1 && grep -q "^FAIL spare flip-flop $$flop drives a load" $(METAL_CHECKS)/scan_bad.log
	@echo "PASS the used flip-flop missing from the list was refused"
