# Project checks

# Included from the Makefile, whose BUILD_DIR, OPENROAD, PROGRESS and bash
# shell with pipefail these recipes use.

CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_DB ?= $(BUILD_DIR)/final/shp.odb
SCAN_CHAINS ?= $(BUILD_DIR)/stitch/chains.txt
VT_SHARE_DB ?= $(BUILD_DIR)/final/shp.odb
ROUTED_DB ?= $(BUILD_DIR)/final/shp.odb

.PHONY: scan-sim vt-share check-layers xprop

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

# Four-state reset simulation
xprop:
	tests/xprop/run.sh
