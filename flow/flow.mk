# Flow from RTL to the placed design

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_NUM_CORES ?= 4

FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_PLATFORM = $(FLOW_BUILD)/platform/asap7
FLOW_SYNTH = $(FLOW_BUILD)/synth
FLOW_WORK = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fabric_router/base
FLOW_NETLIST = $(FLOW_SYNTH)/fabric_router.v
FLOW_VIEWS = $(FLOW_BUILD)/results
FLOW_PLACED_DEF = $(FLOW_VIEWS)/3_place.def

# RTL: the design's own file list; the macro's model is not synthesized
RTL_FILES ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_REPO)/design.json))

# Settings that may come from the command line count into the stage keys
FLOW_SETTINGS = FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH) FLOORPLAN_HEIGHT=$(FLOORPLAN_HEIGHT) PLACE_DENSITY=$(PLACE_DENSITY) FLOW_MODE=$(FLOW_MODE)

FLOW_ORFS = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_REPO)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_BUILD=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
  $(if $(FLOORPLAN_WIDTH),FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH)) $(if $(FLOORPLAN_HEIGHT),FLOORPLAN_HEIGHT=$(FLOORPLAN_HEIGHT)) \
  $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))

# Run a step with its log, and tell where it stands
# $(1) log name, $(2) commands
define flow_step
	@mkdir -p $(FLOW_LOGS)
	@echo "Flow: $(1) started, log in $(FLOW_LOGS)/$(1).log"
	@( $(2) ) > $(FLOW_LOGS)/$(1).log 2>&1 || { echo "Flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@echo "Flow: $(1) done"
endef

# Stage keys: a stage is redone when the content of its inputs changes, not their dates.
# The key file is only replaced when the new key differs.
# $(1) files, $(2) words, $(3) keys of earlier stages
define flow_key
	@mkdir -p $(@D)
	@( cd $(FLOW_REPO) && sha256sum $(1) | sed 's| .*/| |'; echo "$(2)"; cat $(3) /dev/null ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Flow: $(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

# Technology set-up
$(FLOW_STAMPS)/platform.key: flow-force
	$(call flow_key,$(FLOW_REPO)/flow/platform.tcl $(FLOW_HOME)/platforms/asap7/config.mk,$(FLOW_HOME))

$(FLOW_PLATFORM)/config.mk: $(FLOW_STAMPS)/platform.key
	$(call flow_step,platform,tclsh $(FLOW_REPO)/flow/platform.tcl $(FLOW_PLATFORM))

.PHONY: platform
platform: $(FLOW_PLATFORM)/config.mk

# Synthesis
$(FLOW_STAMPS)/synth.key: $(FLOW_STAMPS)/platform.key flow-force
	$(call flow_key,$(RTL_FILES) $(FLOW_REPO)/constraints/fabric_router.sdc $(SYNTH_SCRIPT_FILE),$(FLOW_MODE),$(FLOW_STAMPS)/platform.key)

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.key $(FLOW_PLATFORM)/config.mk
	@mkdir -p $(FLOW_SYNTH) $(FLOW_VIEWS)
	@printf '%s\n' $(RTL_FILES) > $(FLOW_SYNTH)/files.txt
	$(call flow_step,synth,$(call synth_run,$(FLOW_PLATFORM),$(FLOW_SYNTH),$(FLOW_SYNTH)/files.txt))
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW_SYNTH)/results.txt | sed 's/^/Flow: synth /'
	@cp $@ $(FLOW_VIEWS)/1_synth.v

.PHONY: synth
synth: $(FLOW_NETLIST)
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_NETLIST)

# Floorplan: outline, pins, scan swap, macros, taps and grid
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,outline.tcl dont_use.tcl floorplan.tcl pins.tcl \
  post_floorplan.tcl scan_swap.tcl outline_report.tcl macros.tcl tapcell.tcl pdn.tcl)

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/synth.key flow-force
	$(call flow_key,$(FLOW_REPO)/flow/config.mk $(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS),$(FLOW_STAMPS)/synth.key)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.key $(FLOW_NETLIST)
	@mkdir -p $(FLOW_WORK)
	$(call flow_step,floorplan,$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	@grep -h "^Outline:" $(FLOW_WORK)/logs/asap7/fabric_router/base/2_1_floorplan.log

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement: a first global placement, scan stitching, timing-driven global placement
PLACE_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,scan_stitch.tcl scan_enable_tree.tcl corner_release.tcl)

$(FLOW_STAMPS)/place.key: $(FLOW_STAMPS)/floorplan.key flow-force
	$(call flow_key,$(PLACE_SCRIPTS),$(FLOW_SETTINGS),$(FLOW_STAMPS)/floorplan.key)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.key $(FLOW_RESULTS)/2_floorplan.odb
	$(call flow_step,global_place,$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_step,detail_place,$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: global-place place
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb

# Placed design as DEF, for sign-off's early run and the floorplan check
$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(call flow_step,placed_def,DESIGN_DB=$< DEF_OUT=$@ $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/write_def.tcl)

.PHONY: placed-def
placed-def: $(FLOW_PLACED_DEF)

# Settings that the checks share with the flow
flow_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(FLOW_REPO)/flow/config.mk)
FLOW_CHECK_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) \
  NOTCH_WIDTH_SHARE=$(call flow_setting,NOTCH_WIDTH_SHARE) NOTCH_HEIGHT_SHARE=$(call flow_setting,NOTCH_HEIGHT_SHARE) \
  FLOW_MODE=func CHECK_REPORTS=$(FLOW_BUILD)/ci
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_NUM_CORES)
FLOW_CASES = $(FLOW_REPO)/tests/cases
FLOW_SDC = $(FLOW_REPO)/constraints/fabric_router.sdc
FLOW_GP_NETLIST = $(FLOW_VIEWS)/3_3_place_gp.v

# CI: the flow through global placement, then its checks; each fails the target
$(FLOW_GP_NETLIST): $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_step,gp_netlist,DESIGN_DB=$< NETLIST_OUT=$@ $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/write_netlist.tcl)

.PHONY: ci-place
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_GP_NETLIST)
	$(call flow_step,ci_checks_func,$(FLOW_CHECK_ENV) FLOW_MODE=func CHECK_SDC=$(FLOW_SDC) \
	  DESIGN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/ci_checks.tcl)
	@grep -h "^Check:" $(FLOW_LOGS)/ci_checks_func.log
	$(call flow_step,ci_checks_shift,$(FLOW_CHECK_ENV) FLOW_MODE=shift CHECK_SDC=$(FLOW_SDC) \
	  DESIGN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/ci_checks.tcl)
	@grep -h "^Check:" $(FLOW_LOGS)/ci_checks_shift.log
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_GP_NETLIST)

# Each deliberate fault under tests/cases must make the CI checks fail, with its own message
# $(1) name, $(2) constraints, $(3) edit script, $(4) message expected
define ci_fault
	@echo "Flow: CI fault $(1) started"
	@if $(FLOW_CHECK_ENV) CHECK_SDC=$(2) CHECK_EDIT=$(3) DESIGN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/ci_checks.tcl > $(FLOW_LOGS)/ci_fault_$(1).log 2>&1; then \
	  echo "Flow: CI fault $(1) passed the checks, which must fail"; exit 1; fi
	@grep -q "$(4)" $(FLOW_LOGS)/ci_fault_$(1).log || { echo "Flow: CI fault $(1) failed without '$(4)'"; exit 1; }
	@grep -h "Check: FAIL" $(FLOW_LOGS)/ci_fault_$(1).log | head -3
	@echo "Flow: CI fault $(1) failed as it must"
endef

.PHONY: ci-place-faults
ci-place-faults: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call ci_fault,unconstrained,$(FLOW_CASES)/ci_unconstrained.sdc,,check_setup finds gaps)
	$(call ci_fault,unmatched,$(FLOW_CASES)/ci_unmatched.sdc,,constraint message)
	$(call ci_fault,illegal_macro,$(FLOW_SDC),$(FLOW_CASES)/ci_illegal_macro.tcl,is turned R180)
	$(call ci_fault,open_supply,$(FLOW_SDC),$(FLOW_CASES)/ci_open_supply.tcl,supply pins are not connected)

# Floorplan and scan check of the placed design
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(FLOW_PLACED_DEF)
	$(call flow_step,check_floorplan,PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/check_floorplan.tcl)
	@grep -h "^Floorplan check:" $(FLOW_LOGS)/check_floorplan.log

check-floorplan-fault: $(FLOW_PLACED_DEF)
	@if PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< CHECK_EDIT=$(FLOW_CASES)/floorplan_faults.tcl \
	    $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "Flow: the floorplan check passed a spoiled design"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/check_floorplan_fault.log
	@echo "Flow: the floorplan check failed on the spoiled design, as it must"

# Cell check, and its run on a netlist with cells outside the lists
.PHONY: check-cells check-cells-fault
check-cells: $(FLOW_NETLIST) $(FLOW_PLACED_DEF)
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_NETLIST)
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_PLACED_DEF)

check-cells-fault: $(FLOW_PLATFORM)/config.mk
	@if tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_CASES)/cells_outside_lists.v; then \
	  echo "Flow: the cell check passed a netlist with barred cells"; exit 1; fi
	@echo "Flow: the cell check failed on the barred cells, as it must"

# Placed timing at the slow corner, in each mode
.PHONY: place-timing
place-timing: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/reports
	$(call flow_step,timing_func,$(FLOW_CHECK_ENV) FLOW_MODE=func CHECK_SDC=$(FLOW_SDC) DESIGN_DB=$< \
	  TIMING_REPORT=$(FLOW_BUILD)/reports/place_timing_func.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/report_timing.tcl)
	$(call flow_step,timing_shift,$(FLOW_CHECK_ENV) FLOW_MODE=shift CHECK_SDC=$(FLOW_SDC) DESIGN_DB=$< \
	  TIMING_REPORT=$(FLOW_BUILD)/reports/place_timing_shift.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/report_timing.tcl)
	@grep -h "^Timing:" $(FLOW_LOGS)/timing_func.log $(FLOW_LOGS)/timing_shift.log

# Picture of the placed design
.PHONY: place-picture
place-picture: $(FLOW_PLACED_DEF)
	$(call flow_step,picture,QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< \
	  PICTURE=$(FLOW_VIEWS)/3_place.png $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/picture.tcl)

# Tool commands, and the targets that only the tools' own commands make
include $(FLOW_REPO)/tools/tools.mk
