# Joaquinite-SHP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build
DESIGN_JSON ?= designs/shp.json
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export BUILD_DIR

design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_key,files)
export SHP_RTL_FILES := $(RTL_FILES)
export SHP_RTL_INC := $(call design_key,inc)

KIT_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_[LRS]*VT_[SF][SF]_nldm_2*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FLOW_COMMON := flow/settings.tcl flow/open.tcl $(KIT_FILES)

# Show the stage's own progress lines and errors, and keep the tool's log
PROGRESS := { grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true; }

.PHONY: all synth floorplan scan pdn global-place stitch place cts global-route route eco final views picture unit-picture ci ci-place check-floorplan \
  stage-balance clock-report signoff clean FORCE

all: place

synth: $(BUILD_DIR)/synth/shp.v
floorplan: $(BUILD_DIR)/floorplan/shp.odb
scan: $(BUILD_DIR)/scan/shp.odb
pdn: $(BUILD_DIR)/pdn/shp.odb
global-place: $(BUILD_DIR)/global_place/shp.odb
stitch: $(BUILD_DIR)/stitch/shp.odb
place: $(BUILD_DIR)/place/shp.odb
cts: $(BUILD_DIR)/cts/shp.odb
global-route: $(BUILD_DIR)/global_route/shp.odb
route: $(BUILD_DIR)/route/shp.odb
eco: $(BUILD_DIR)/eco/shp.odb
final: $(BUILD_DIR)/final/shp.odb $(BUILD_DIR)/final/shp.gds

# Input stamps
# Each stage depends on a stamp holding the sha256 of its inputs. The stamp
# is rewritten only when that sum changes, so a stage reruns on a change of
# content and never on a date alone.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

$(BUILD_DIR)/synth/inputs.sha256: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(KIT_FILES) FORCE
	$(write_stamp)

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/shp.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/floorplan/shp.odb flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/pdn/inputs.sha256: $(BUILD_DIR)/scan/shp.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/global_place/inputs.sha256: $(BUILD_DIR)/pdn/shp.odb flow/global_place.tcl flow/clone_direction.tcl \
  constraints/shp_func.sdc $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/stitch/inputs.sha256: $(BUILD_DIR)/global_place/shp.odb flow/scan_stitch.tcl constraints/shp_func.sdc \
  $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/stitch/shp.odb flow/place.tcl scripts/stage_balance.tcl \
  constraints/shp_func.sdc $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/shp.odb flow/cts.tcl flow/clock_summary.tcl flow/scan_order.tcl \
  constraints/shp_func.sdc $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/global_route/inputs.sha256: $(BUILD_DIR)/cts/shp.odb flow/global_route.tcl constraints/shp_func.sdc \
  $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/global_route/shp.odb flow/route.tcl constraints/shp_func.sdc \
  $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_COMMON) FORCE
	$(write_stamp)

$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/route/shp.odb flow/eco.tcl flow/eco_swap.tcl flow/scan_order.tcl flow/vt_swap.tcl constraints/shp_func.sdc \
  constraints/shp_func_scan.sdc \
  $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_COMMON) FORCE
	$(write_stamp)

GDS_INPUTS := $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/eco/shp.odb flow/final.tcl flow/gds.py $(GDS_INPUTS) \
  $(FLOW_COMMON) FORCE
	$(write_stamp)

# Stages
$(BUILD_DIR)/synth/shp.v: $(BUILD_DIR)/synth/inputs.sha256
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	$(YOSYS) -c flow/synth.tcl -l $(@D)/synth.log 2>&1 | $(PROGRESS)

$(BUILD_DIR)/floorplan/shp.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/scan/shp.odb: $(BUILD_DIR)/scan/inputs.sha256
	$(OPENROAD) -log $(@D)/scan.log flow/scan_replace.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/pdn/shp.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/global_place/shp.odb: $(BUILD_DIR)/global_place/inputs.sha256
	$(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/place/shp.odb: $(BUILD_DIR)/place/inputs.sha256
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl 2>&1 | $(PROGRESS)
	STAGE_BALANCE_DB=$@ $(OPENROAD) -log $(@D)/stage_balance.log scripts/stage_balance.tcl 2>&1 | $(PROGRESS) \
	  || echo "place: stage balance is out of range, see $(@D)/stage_balance.log"

$(BUILD_DIR)/stitch/shp.odb: $(BUILD_DIR)/stitch/inputs.sha256
	$(OPENROAD) -log $(@D)/stitch.log flow/scan_stitch.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/cts/shp.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(OPENROAD) -log $(@D)/cts.log flow/cts.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/global_route/shp.odb: $(BUILD_DIR)/global_route/inputs.sha256
	$(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/route/shp.odb: $(BUILD_DIR)/route/inputs.sha256
	$(OPENROAD) -log $(@D)/route.log flow/route.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/eco/shp.odb: $(BUILD_DIR)/eco/inputs.sha256
	$(OPENROAD) -log $(@D)/eco.log flow/eco.tcl 2>&1 | $(PROGRESS)
	$(OPENROAD) -log $(@D)/eco_swap.log flow/eco_swap.tcl 2>&1 | $(PROGRESS)

$(BUILD_DIR)/final/shp.odb: $(BUILD_DIR)/final/inputs.sha256
	$(OPENROAD) -log $(@D)/final.log flow/final.tcl 2>&1 | $(PROGRESS)

# Stream the GDS with the kit's cell layouts, cells kept as instances
$(BUILD_DIR)/final/shp.gds: $(BUILD_DIR)/final/shp.odb
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  KLAYOUT_LEFS="$(filter %.lef,$(KIT_FILES))" \
	  KLAYOUT_GDS="$(filter %.gds,$(GDS_INPUTS))" \
	  KLAYOUT_DEF=$(@D)/shp.def KLAYOUT_OUT=$@ KLAYOUT_TOP=shp \
	  $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(@D)/gds.log | $(PROGRESS)

# Checks
CHECK_DB ?= $(BUILD_DIR)/place/shp.odb

# Fail on any SDC object that matched nothing, since OpenSTA only warns
# The log is searched even when ci_check.tcl fails, so that one run lists both.
ci-place: $(BUILD_DIR)/global_place/shp.odb
	@status=0; \
	$(OPENROAD) -log $(BUILD_DIR)/global_place/ci.log flow/ci_check.tcl 2>&1 | $(PROGRESS) || status=1; \
	if grep -E 'WARNING STA-[0-9]+\] .* not found\.$$' $(BUILD_DIR)/global_place/ci.log; then \
	  echo "ci_check: FAIL constraints that match nothing, listed above"; \
	  status=1; \
	elif [ $$status -eq 0 ]; then \
	  echo "ci_check: every SDC object matched"; \
	fi; \
	exit $$status

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(dir $(CHECK_DB))check_floorplan.log scripts/check_floorplan.tcl 2>&1 | $(PROGRESS)

stage-balance: $(CHECK_DB)
	STAGE_BALANCE_DB=$(CHECK_DB) $(OPENROAD) -log $(dir $(CHECK_DB))stage_balance.log scripts/stage_balance.tcl 2>&1 | $(PROGRESS)

# Insertion delay and skew on the final layout, limits in ps
INSERTION_LIMIT ?= 350
SKEW_LIMIT ?= 80
clock-report: $(BUILD_DIR)/final/shp.odb
	CLOCK_DB=$(BUILD_DIR)/final/shp.odb INSERTION_LIMIT_PS=$(INSERTION_LIMIT) SKEW_LIMIT_PS=$(SKEW_LIMIT) \
	  $(OPENROAD) -log $(BUILD_DIR)/final/clock_report.log scripts/clock_report.tcl 2>&1 | $(PROGRESS)

# Continuous integration
# Every step runs even after a failure, and the target fails at the end if
# any of them did. The steps on the placed database are skipped, and count as
# failed, when global placement fails, because each would rerun the flow.
CI_STEPS := ci-function ci-generated global-place ci-place ci-early ci-floorplan ci-scan xprop
CI_PLACED_STEPS := ci-place ci-early ci-floorplan ci-scan

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  if [[ " $(CI_PLACED_STEPS) " == *" $$step "* && " $$failed " == *" global-place "* ]]; then \
	    echo "ci: $$step not run, global placement failed"; \
	    failed="$$failed $$step"; \
	    continue; \
	  fi; \
	  echo "ci: make $$step"; \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "ci: $$step took $$((SECONDS - start)) s"; \
	done; \
	echo "ci: all steps took $$SECONDS s"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# Full sign-off from a clean build
# Every step runs even after a failure, and the target fails at the end if
# any of them did, so one run shows every open item.
SIGNOFF_STEPS := signoff-run scan-enable-paths views check-floorplan-final stage-balance-final clock-report vt-share check-layers \
  scan-sim xprop

signoff:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/scan $(BUILD_DIR)/pdn $(BUILD_DIR)/global_place \
	  $(BUILD_DIR)/stitch $(BUILD_DIR)/place $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final \
	  $(BUILD_DIR)/views
	$(MAKE) final
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-run: $(BUILD_DIR)/final/shp.odb $(BUILD_DIR)/final/shp.gds
	signoff run signoff/shp.toml

check-floorplan-final stage-balance-final: %-final: $(BUILD_DIR)/final/shp.odb
	$(MAKE) --no-print-directory $* CHECK_DB=$(BUILD_DIR)/final/shp.odb

# Hand-off views
# Each mode and corner gets an openroad session of its own, since with both
# corners loaded the fast model takes the slow delays. The func session
# writes the SPEF that the others read, so it runs first.
VIEWS := $(addprefix $(BUILD_DIR)/views/shp,.lef .v .spef _func.sdc _shift.sdc _SS.lib _TT.lib _FF.lib)
TYPICAL_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_[LRS]*VT_TT_nldm_2*)
STA ?= sta -no_init -no_splash -exit

# Read every view back in a fresh session, then compare the port timing of
# each Liberty model with the block's budgets
views: $(VIEWS) $(BUILD_DIR)/final/shp.gds
	OPENROAD="$(OPENROAD)" STA="$(STA)" PYTHON_EXE="$(PYTHON_EXE)" \
	  scripts/check_views.sh $(BUILD_DIR)/views $(BUILD_DIR)/final/shp.gds

$(VIEWS) &: $(BUILD_DIR)/final/shp.odb flow/views.tcl constraints/shp_func.sdc constraints/shp_func_scan.sdc \
  constraints/shp_shift.sdc \
  $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_COMMON) $(TYPICAL_LIBERTY)
	@mkdir -p $(BUILD_DIR)/views
	for session in func shift SS TT FF; do \
	  VIEWS_SESSION=$$session $(OPENROAD) -threads 4 -log $(BUILD_DIR)/views/$$session.log flow/views.tcl 2>&1 \
	    | $(PROGRESS) || exit 1; \
	done

# Layout pictures
# PICTURE_DB names the database, and PICTURE_WIRES=1 draws the signal wiring.
PICTURE_DB ?= $(BUILD_DIR)/final/shp.odb
PICTURE_PNG ?= $(BUILD_DIR)/pictures/$(notdir $(patsubst %/,%,$(dir $(PICTURE_DB)))).png

picture: $(PICTURE_DB)
	@mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_DB=$(PICTURE_DB) PICTURE_DIR=$(BUILD_DIR)/pictures/data \
	  $(OPENROAD) -threads 2 -log $(BUILD_DIR)/pictures/picture.log scripts/layout_picture.tcl 2>&1 | $(PROGRESS)
	PICTURE_DIR=$(BUILD_DIR)/pictures/data PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIRES=$(or $(PICTURE_WIRES),0) \
	  PICTURE_LEFS="$(filter %.lef,$(KIT_FILES))" $(PYTHON_EXE) scripts/layout_picture.py 2>&1 | $(PROGRESS)

# Placement picture by unit
UNIT_PICTURE_PNG ?= $(BUILD_DIR)/pictures/$(notdir $(patsubst %/,%,$(dir $(PICTURE_DB))))_units.png

unit-picture: $(PICTURE_DB)
	@mkdir -p $(dir $(UNIT_PICTURE_PNG))
	PICTURE_DB=$(PICTURE_DB) PICTURE_DIR=$(BUILD_DIR)/pictures/units \
	  $(OPENROAD) -threads 2 -log $(BUILD_DIR)/pictures/unit_picture.log scripts/unit_picture.tcl 2>&1 | $(PROGRESS)
	PICTURE_DIR=$(BUILD_DIR)/pictures/units PICTURE_PNG=$(UNIT_PICTURE_PNG) \
	  $(PYTHON_EXE) scripts/unit_picture.py 2>&1 | $(PROGRESS)

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/scan $(BUILD_DIR)/pdn \
	  $(BUILD_DIR)/global_place $(BUILD_DIR)/stitch $(BUILD_DIR)/place $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/route \
	  $(BUILD_DIR)/eco $(BUILD_DIR)/final $(BUILD_DIR)/views $(BUILD_DIR)/pictures

FORCE:

# Project checks: scan shift, four-state reset, SLVT share and routing layers
-include scripts/checks.mk
