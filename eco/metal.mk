# ==============================================================================
# metal.mk    Metal change of the final revision: RTL, layout and checks
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

METAL_DIR     ?= $(PROJECT_DIR)/build/metal
METAL_PREFIX   = $(patsubst $(PROJECT_DIR)/%,%,$(METAL_DIR))
METAL_PATCH    = $(PROJECT_DIR)/eco/metal.patch
METAL_STAGING  = $(METAL_DIR)/staging

.PHONY: metal-rtl metal-bench

# ------------------------------------------------------------------------------
# Patched RTL and design description
# ------------------------------------------------------------------------------

# The final revision's copy, with the metal change's patch applied after the
# final revision's one, again with no fuzz and no rejected hunk. The final
# revision's own copy in build/final is left as it is.
metal-rtl:
	rm -rf $(METAL_STAGING)
	mkdir -p $(METAL_STAGING)
	cp -r $(PROJECT_DIR)/rtl $(METAL_STAGING)/rtl
	cp $(PROJECT_DIR)/design.json $(METAL_STAGING)/design.json
	cp $(FINAL_MODULES) $(METAL_STAGING)/rtl/
	cd $(METAL_STAGING) && patch -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(FINAL_PATCH) \
	    || { rm -rf $(METAL_STAGING); echo "eco/final.patch does not apply to the base"; exit 1; }
	cd $(METAL_STAGING) && patch -p1 -F0 --no-backup-if-mismatch --reject-file=- < $(METAL_PATCH) \
	    || { rm -rf $(METAL_STAGING); echo "eco/metal.patch does not apply to the final revision"; exit 1; }
	mkdir -p $(METAL_DIR)/rtl
	rsync -r --checksum --delete $(METAL_STAGING)/rtl/ $(METAL_DIR)/rtl/
	python3 -c 'import json, os, sys; \
	    path, root, prefix = sys.argv[1:]; \
	    design = json.load(open(path)); \
	    design["files"] = [os.path.join(prefix, name) for name in design["files"]]; \
	    design["bench"]["data"] = ["tests/cases_metal"]; \
	    runs = [run + " +cases=tests/cases_metal/" for run in design["bench"]["plusargs"]]; \
	    extra = [line.strip() for name in ("tests/cases_final/runs.txt", "tests/cases_metal/runs.txt") \
	             if os.path.isfile(os.path.join(root, name)) for line in open(os.path.join(root, name)) if line.strip()]; \
	    design["bench"]["plusargs"] = runs + [run + " +cases=tests/cases_metal/" for run in extra]; \
	    missing = [name for name in design["files"] if not os.path.isfile(os.path.join(root, name))]; \
	    json.dump(design, open(path, "w"), indent=2); \
	    sys.exit("missing: " + " ".join(missing) if missing else 0)' \
	    $(METAL_STAGING)/design.json $(PROJECT_DIR) $(METAL_PREFIX)
	cmp -s $(METAL_STAGING)/design.json $(METAL_DIR)/design.json || cp $(METAL_STAGING)/design.json $(METAL_DIR)/design.json
	rm -rf $(METAL_STAGING)

