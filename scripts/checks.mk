# Project checks

# Included from the Makefile, whose BUILD_DIR, PYTHON, OPENROAD, PROGRESS and bash
# shell with pipefail these recipes use.

CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_DB ?= $(BUILD_DIR)/final/shp.odb
SCAN_CHAINS ?= $(BUILD_DIR)/cts/chains.txt
VT_SHARE_DB ?= $(BUILD_DIR)/final/shp.odb
ROUTED_DB ?= $(BUILD_DIR)/final/shp.odb

.PHONY: scan-sim vt-share check-layers scan-enable-paths xprop

# Scan shift through every chain
scan-sim: $(SCAN_DB)
	BUILD_DIR=$(BUILD_DIR) SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) tests/scan/run.sh

# SLVT share of the cells
# Set SLVT_LIMIT_PCT to judge against another limit than the specification's.
vt-share: $(VT_SHARE_DB)
	@mkdir -p $(CHECKS_DIR)
	VT_SHARE_DB=$(VT_SHARE_DB) $(if $(SLVT_LIMIT_PCT),SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)) \
	  $(OPENROAD) -threads 2 -log $(CHECKS_DIR)/vt_share.log scripts/vt_share.tcl 2>&1 | $(PROGRESS)

# Signal layers and pins of the routed database
check-layers: $(ROUTED_DB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(ROUTED_DB) $(OPENROAD) -threads 2 -log $(CHECKS_DIR)/check_routing_layers.log \
	  scripts/check_routing_layers.tcl 2>&1 | $(PROGRESS)

# Shift-mode timing of scan_en at every corner
# It reads the sign-off extraction of each corner, so it follows signoff-run.
SCAN_ENABLE_DB ?= $(BUILD_DIR)/final/shp.odb
SCAN_ENABLE_SPEF_DIR ?= $(BUILD_DIR)/signoff/shp/parasitics
SCAN_ENABLE_SDC ?= constraints/shp_shift.sdc

scan-enable-paths: $(SCAN_ENABLE_DB)
	@mkdir -p $(CHECKS_DIR)
	for corner in SS TT FF; do \
	  SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) \
	    SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF_DIR)/$$corner.spef SCAN_ENABLE_OUT=$(CHECKS_DIR)/scan_enable_$$corner.txt \
	    $(OPENROAD) -threads 2 -log $(CHECKS_DIR)/scan_enable_$$corner.log scripts/scan_enable_paths.tcl 2>&1 \
	    | $(PROGRESS) || exit 1; \
	done

# Four-state reset simulation
xprop:
	tests/xprop/run.sh

# Continuous integration steps
# The ci target of the Makefile runs these in turn.
.PHONY: ci-function ci-generated ci-early ci-floorplan ci-scan

# Sign-off of the sources
ci-function:
	signoff run signoff/shp.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci

# Generated files against the committed copies
GENERATED_DIR := $(BUILD_DIR)/generated

ci-generated:
	@rm -rf $(GENERATED_DIR)
	@mkdir -p $(GENERATED_DIR)/cases
	@echo "generated: writing the kernel tables"
	$(PYTHON) model/shp_tables.py --sv $(GENERATED_DIR)/shp_tables_pkg.sv
	@echo "generated: writing the testbench cases"
	$(PYTHON) model/gen_cases.py --directory $(GENERATED_DIR)/cases
	@diff -u rtl/shp_tables_pkg.sv $(GENERATED_DIR)/shp_tables_pkg.sv \
	  || { echo "generated: FAIL rtl/shp_tables_pkg.sv differs from model/shp_tables.py --sv"; exit 1; }
	@diff -r -q tests/cases $(GENERATED_DIR)/cases \
	  || { echo "generated: FAIL tests/cases differs from model/gen_cases.py"; exit 1; }
	@echo "generated: tables and $$(ls tests/cases | wc -l) case files match the committed copies"

# Constraints and taps on the stitched database
# The scan ports are connected only from stitching on, and the functional
# mode then needs their budgets too.
ci-early: $(BUILD_DIR)/stitch/shp.odb
	signoff run signoff/shp.toml --early $< --out $(BUILD_DIR)/signoff_early

# Floorplan targets on the global-placed database
ci-floorplan: $(BUILD_DIR)/global_place/shp.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$<

# Scan chains on the stitched database
# The floorplan check has no chain rules, so the chains are stitched one stage
# beyond global placement and shifted here.
ci-scan: $(BUILD_DIR)/stitch/shp.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$< SCAN_CHAINS=$(BUILD_DIR)/stitch/chains.txt
