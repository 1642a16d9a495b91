# Flow from RTL to the placed design

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
# Thread count: results repeat exactly only at the same count, so it counts into every stage key
FLOW_NUM_CORES ?= 8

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
# Design description: release 1.1 by default, revision 1 with FLOW_DESIGN = designs/fabric_router_2_0.json,
# revision 2 with designs/fabric_router_2_1.json, revision 3 with design.json
FLOW_DESIGN ?= designs/fabric_router_1_1.json
RTL_FILES ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_REPO)/$(FLOW_DESIGN)))

# Fabric clock period in ps, which the constraints read: the 900 MHz block's by default
CLK_PERIOD_PS ?= 1111
export CLK_PERIOD_PS

# Scan enable tree kept as built, 1 or 0
SCAN_ENABLE_DONT_TOUCH ?= 0
export SCAN_ENABLE_DONT_TOUCH

# Settings that may come from the command line count into the stage keys
FLOW_SETTINGS = CLK_PERIOD_PS=$(CLK_PERIOD_PS) SCAN_ENABLE_DONT_TOUCH=$(SCAN_ENABLE_DONT_TOUCH) FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH) FLOORPLAN_HEIGHT=$(FLOORPLAN_HEIGHT) PLACE_DENSITY=$(PLACE_DENSITY) FLOW_MODE=$(FLOW_MODE) \
  FLOW_NUM_CORES=$(FLOW_NUM_CORES) DIE_SHAPE=$(DIE_SHAPE) SPARE_CELLS=$(SPARE_CELLS) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)

FLOW_ORFS = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_REPO)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_BUILD=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_NUM_CORES) OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  $(if $(FLOORPLAN_WIDTH),FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH)) $(if $(FLOORPLAN_HEIGHT),FLOORPLAN_HEIGHT=$(FLOORPLAN_HEIGHT)) \
  $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY)) $(if $(DIE_SHAPE),DIE_SHAPE=$(DIE_SHAPE)) \
  $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS)) $(if $(PLACE_SETUP_MARGIN),PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN))

# Run a step with its log, and tell where it stands
# $(1) log name, $(2) commands
define flow_step
	@mkdir -p $(FLOW_LOGS)
	@echo "Flow: $(1) started, log in $(FLOW_LOGS)/$(1).log"
	@( $(2) ) > $(FLOW_LOGS)/$(1).log 2>&1 || { echo "Flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@echo "Flow: $(1) done"
endef

# Settings of config.mk between two lines, for the key of the stages that read them.
# $(1) first line, $(2) last line as sed addresses, or none for the end of the file
flow_config_part = config:$(shell sed -n '$(1),$(if $(2),$(2),$$)p' $(FLOW_REPO)/flow/config.mk | sha256sum | cut -c1-16)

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
	$(call flow_key,$(RTL_FILES) $(FLOW_REPO)/constraints/fabric_router.sdc $(SYNTH_SCRIPT_FILE),$(FLOW_MODE) $(FLOW_NUM_CORES) $(CLK_PERIOD_PS),$(FLOW_STAMPS)/platform.key)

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
  post_floorplan.tcl scan_swap.tcl outline_report.tcl macros.tcl tapcell.tcl pdn.tcl layer_rc.tcl)

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/synth.key flow-force
	$(call flow_key,$(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS) $(call flow_config_part,1,/^# Clock tree$$/),$(FLOW_STAMPS)/synth.key)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.key $(FLOW_NETLIST)
	@mkdir -p $(FLOW_WORK)
	$(call flow_step,floorplan,$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	@grep -h "^Outline:" $(FLOW_WORK)/logs/asap7/fabric_router/base/2_1_floorplan.log

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement: a first global placement, scan stitching, timing-driven global placement
PLACE_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,scan_stitch.tcl post_global_place.tcl scan_enable_tree.tcl spare_cells.tcl \
  corner_release.tcl)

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

# Cell check of the synthesized netlist and the placed DEF
.PHONY: check-cells check-cells-final check-cells-fault
check-cells: $(FLOW_NETLIST) $(FLOW_PLACED_DEF)
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_NETLIST)
	@tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_PLACED_DEF)

# The same on the final netlist and DEF, which are read as they stand and
# never built here, so a build without them fails
check-cells-final: $(FLOW_PLATFORM)/config.mk
	@failed=0; for view in $(FLOW_VIEWS)/6_final.v $(FLOW_VIEWS)/6_final.def; do \
	  tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $$view || failed=1; done; \
	  if [ $$failed -ne 0 ]; then echo "Flow: the cell check failed on the final netlist or DEF"; exit 1; fi

# Netlists that the cell check must fail: cells outside every list, listed
# cells in the wrong role, and SLVT over 28%. Each failure must name the words given.
# $(1) case, $(2) words expected
define cells_fault
	@mkdir -p $(FLOW_LOGS)
	@echo "Flow: cell fault $(1) started"
	@if tclsh $(FLOW_REPO)/scripts/check_cells.tcl $(FLOW_PLATFORM)/lists $(FLOW_CASES)/$(1).v > $(FLOW_LOGS)/cells_fault_$(1).log 2>&1; then \
	  echo "Flow: the cell check passed $(1), which must fail"; exit 1; fi
	@for word in $(2); do grep "Cells: FAIL" $(FLOW_LOGS)/cells_fault_$(1).log | grep -q -- "$$word" \
	  || { echo "Flow: the cell check failed on $(1) without naming $$word"; exit 1; }; done
	@grep -h "Cells: FAIL" $(FLOW_LOGS)/cells_fault_$(1).log
	@echo "Flow: the cell check failed on $(1), as it must"
endef

check-cells-fault: $(FLOW_PLATFORM)/config.mk
	$(call cells_fault,cells_outside_lists,u_regular_vt u_no_scan_twin)
	$(call cells_fault,cells_wrong_role,clock-tree.*HB1xp67.*clkbuf_0_clk clock-tree.*TIEHIx1.*clkbuf_leaf_2_clk hold-repair.*DECAPx2.*hold14)
	$(call cells_fault,cells_slvt_share,SLVT.28.6%)

# Placed timing at the slow corner, in each mode
.PHONY: place-timing
place-timing: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/reports
	$(call flow_step,timing_func,$(FLOW_CHECK_ENV) FLOW_MODE=func CHECK_SDC=$(FLOW_SDC) DESIGN_DB=$< \
	  TIMING_REPORT=$(FLOW_BUILD)/reports/place_timing_func.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/report_timing.tcl)
	$(call flow_step,timing_shift,$(FLOW_CHECK_ENV) FLOW_MODE=shift CHECK_SDC=$(FLOW_SDC) DESIGN_DB=$< \
	  TIMING_REPORT=$(FLOW_BUILD)/reports/place_timing_shift.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/report_timing.tcl)
	@grep -h "^Timing:" $(FLOW_LOGS)/timing_func.log $(FLOW_LOGS)/timing_shift.log

# Picture of the placed design for the documents: macros, outline and pins
PLACE_PICTURE = $(FLOW_REPO)/doc/place.png

.PHONY: place-picture
place-picture: $(FLOW_PLACED_DEF)
	$(call flow_step,place_picture,PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$< PICTURE=$(PLACE_PICTURE) PICTURE_WIDTH=480 \
	  $(or $(PYTHON_EXE),python3) $(FLOW_REPO)/flow/scripts/place_picture.py)
	@grep -h "^Picture:" $(FLOW_LOGS)/place_picture.log

# Picture of the routed design with its spare cells marked
LAYOUT_PICTURE ?= $(FLOW_REPO)/runs/layout.png

.PHONY: layout-picture
layout-picture: $(FLOW_FINAL)
	$(call flow_step,layout_picture,PLATFORM_DIR=$(FLOW_PLATFORM) PLACED_DEF=$(FLOW_VIEWS)/6_final.def PICTURE=$(LAYOUT_PICTURE) \
	  PICTURE_WIDTH=640 SPARE_PREFIX=$(if $(filter 1,$(SPARE_CELLS)),$(call flow_setting,SPARE_PREFIX)) SPARES_USED=$(SPARES_USED) \
	  $(or $(PYTHON_EXE),python3) $(FLOW_REPO)/flow/scripts/place_picture.py)
	@grep -h "^Picture:" $(FLOW_LOGS)/layout_picture.log

# Clock tree, with timing repair behind it
CTS_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,cts.tcl post_cts.tcl scan_order.tcl)

$(FLOW_STAMPS)/cts.key: $(FLOW_STAMPS)/place.key flow-force
	$(call flow_key,$(CTS_SCRIPTS),$(call flow_config_part,/^# Clock tree$$/,/^# Global route$$/) $(CTS_TOOL_ARGS),$(FLOW_STAMPS)/place.key)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(call flow_step,cts,$(FLOW_ORFS) do-4_1_cts do-4_cts)
	@grep -h "^Clock:" $(FLOW_WORK)/logs/asap7/fabric_router/base/4_1_cts.log

.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

# Global route, with timing repair on its parasitics
GRT_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,pre_global_route.tcl grt_parasitics.tcl)

$(FLOW_STAMPS)/grt.key: $(FLOW_STAMPS)/cts.key flow-force
	$(call flow_key,$(GRT_SCRIPTS),$(call flow_config_part,/^# Global route$$/,/^# Detailed route/),$(FLOW_STAMPS)/cts.key)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.key $(FLOW_RESULTS)/4_cts.odb
	$(call flow_step,global_route,$(FLOW_ORFS) do-5_1_grt)
	@tclsh $(FLOW_REPO)/scripts/route_overflow.tcl $(FLOW_WORK)/logs/asap7/fabric_router/base/5_1_grt.log \
	  || { mv $@ $(@:.odb=-overflow.odb); exit 1; }

.PHONY: global-route
global-route: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed route and filler cells. The routed database is kept under its own
# name, so that the ECO can be redone alone.
ROUTE_SCRIPTS = $(addprefix $(FLOW_REPO)/flow/scripts/,write_def.tcl detail_route_def.tcl read_routed_def.tcl spare_marks.tcl post_detail_route.tcl route_markers.tcl)
ROUTER_SETTING = $(or $(DETAILED_ROUTER),$(call flow_setting,DETAILED_ROUTER))
DIE_SETTING = $(or $(DIE_SHAPE),$(call flow_setting,DIE_SHAPE))
DIE_ENV = DIE_SHAPE=$(DIE_SETTING) NOTCH_WIDTH_SHARE=$(call flow_setting,NOTCH_WIDTH_SHARE) \
  NOTCH_HEIGHT_SHARE=$(call flow_setting,NOTCH_HEIGHT_SHARE)

$(FLOW_STAMPS)/route.key: $(FLOW_STAMPS)/grt.key flow-force
	$(call flow_key,$(ROUTE_SCRIPTS),$(call flow_config_part,/^# Detailed route$$/,/^# Final report$$/) $(ROUTER_SETTING),$(FLOW_STAMPS)/grt.key)

$(FLOW_RESULTS)/5_route_pre_eco.odb: $(FLOW_STAMPS)/route.key $(FLOW_RESULTS)/5_1_grt.odb
	@case "$(ROUTER_SETTING) $(DIE_SETTING)" in flow\ *) ;; "openroad L") ;; \
	  *) echo "Flow: DETAILED_ROUTER $(ROUTER_SETTING) with DIE_SHAPE $(DIE_SETTING) is not a flow option"; exit 1;; esac
	$(if $(filter openroad,$(ROUTER_SETTING)),$(flow_openroad_route),$(call flow_step,detail_route,$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
	@mv $(FLOW_RESULTS)/5_route.odb $@

# OpenROAD's detailed router on the L die, which the flow's router cannot
# close. The globally routed design goes out as DEF with the flow's own
# guides, and the routed DEF comes back into the flow's database for fill.
FLOW_OPENROAD_ROUTE = $(FLOW_BUILD)/openroad_route
OPENROAD_ROUTE_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) \
  MIN_ROUTING_LAYER=$(call platform_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call platform_setting,MAX_ROUTING_LAYER) \
  DETAILED_ROUTE_END_ITERATION=$(call flow_setting,DETAILED_ROUTE_END_ITERATION) \
  ROUTE_DEF_IN=$(FLOW_OPENROAD_ROUTE)/5_1_grt.def ROUTE_GUIDES=$(FLOW_RESULTS)/route.guide \
  ROUTE_DRC_REPORT=$(FLOW_OPENROAD_ROUTE)/5_route_drc.rpt ROUTE_DEF_OUT=$(FLOW_OPENROAD_ROUTE)/5_2_route.def
OPENROAD_ROUTE = openroad -exit -no_init -threads $(call flow_setting,DETAILED_ROUTE_THREADS)

define flow_openroad_route
	@mkdir -p $(FLOW_OPENROAD_ROUTE)
	$(call flow_step,route_def,DESIGN_DB=$(FLOW_RESULTS)/5_1_grt.odb DEF_OUT=$(FLOW_OPENROAD_ROUTE)/5_1_grt.def \
	  $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/write_def.tcl)
	$(call flow_step,openroad_route,$(OPENROAD_ROUTE_ENV) $(OPENROAD_ROUTE) $(FLOW_REPO)/flow/scripts/detail_route_def.tcl)
	@grep -h "^Route:" $(FLOW_LOGS)/openroad_route.log | tail -2
	@cp $(FLOW_OPENROAD_ROUTE)/5_route_drc.rpt $(FLOW_WORK)/reports/asap7/fabric_router/base/5_route_drc.rpt
	$(call flow_step,route_read_back,$(if $(filter 1,$(SPARE_CELLS)),SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) SPARE_LIST=$(FLOW_VIEWS)/spares.csv) \
	  ROUTE_DB_IN=$(FLOW_RESULTS)/5_1_grt.odb ROUTE_DEF_IN=$(FLOW_OPENROAD_ROUTE)/5_2_route.def \
	  ROUTE_DB_OUT=$(FLOW_RESULTS)/5_2_route.odb $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/read_routed_def.tcl)
	@grep -h "^Read back:" $(FLOW_LOGS)/route_read_back.log | tail -1
	$(call flow_step,fill_cells,$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
endef

# The OpenROAD route and its read-back on deliberate faults, where each must
# fail: cells covered on every routing layer, cut to a few nets and three
# rounds so that it takes a minute, and a routed DEF that lost wires
FLOW_ROUTE_FAULT = $(FLOW_OPENROAD_ROUTE)/fault

.PHONY: openroad-route-fault
openroad-route-fault: $(FLOW_RESULTS)/5_route_pre_eco.odb
	@mkdir -p $(FLOW_ROUTE_FAULT)
	@if $(OPENROAD_ROUTE_ENV) DETAILED_ROUTE_END_ITERATION=3 CHECK_EDIT=$(FLOW_CASES)/route_covered_cells.tcl \
	    ROUTE_DRC_REPORT=$(FLOW_ROUTE_FAULT)/5_route_drc.rpt ROUTE_DEF_OUT=$(FLOW_ROUTE_FAULT)/5_2_route.def \
	    $(OPENROAD_ROUTE) $(FLOW_REPO)/flow/scripts/detail_route_def.tcl > $(FLOW_LOGS)/openroad_route_fault.log 2>&1; then \
	  echo "Flow: the route passed covered cells, which must fail"; exit 1; fi
	@grep -h "Route: FAIL" $(FLOW_LOGS)/openroad_route_fault.log
	@echo "Flow: the route failed on the covered cells, as it must"
	@if CHECK_EDIT=$(FLOW_CASES)/route_wires_lost.tcl ROUTE_DB_IN=$(FLOW_RESULTS)/5_1_grt.odb \
	    ROUTE_DEF_IN=$(FLOW_OPENROAD_ROUTE)/5_2_route.def ROUTE_DB_OUT=$(FLOW_ROUTE_FAULT)/5_2_route.odb \
	    $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/read_routed_def.tcl > $(FLOW_LOGS)/route_read_back_fault.log 2>&1; then \
	  echo "Flow: the read-back passed a DEF that lost wires, which must fail"; exit 1; fi
	@grep -h "Read back: FAIL" $(FLOW_LOGS)/route_read_back_fault.log
	@echo "Flow: the read-back failed on the DEF that lost wires, as it must"

.PHONY: route
route: $(FLOW_RESULTS)/5_route_pre_eco.odb

# Extraction as sign-off runs it, for the ECO, the final report and the measurements
FLOW_EXTRACT_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) \
  EXTRACTION_CUT_RESISTANCE="$(call flow_setting,EXTRACTION_CUT_RESISTANCE)" FLOW_SDC_FILE=$(FLOW_SDC)

# ECO on the extracted layout: limits, setup and hold, and the touched nets
# routed again. Its result is 5_route.odb, which the final stage reads; the
# result of a failed ECO is moved aside.
ECO_SCRIPTS = $(addprefix $(FLOW_REPO)/,flow/scripts/eco.tcl flow/scripts/layer_rc.tcl scripts/timing_setup.tcl \
  flow/scripts/extraction_setup.tcl flow/scripts/extract.tcl flow/scripts/route_markers.tcl)
FLOW_ECO = $(FLOW_BUILD)/eco

$(FLOW_STAMPS)/eco.key: $(FLOW_STAMPS)/route.key flow-force
	$(call flow_key,$(ECO_SCRIPTS) $(FLOW_SDC),$(call flow_setting,HOLD_DELAY_CELLS) $(call flow_setting,EXTRACTION_CUT_RESISTANCE),$(FLOW_STAMPS)/route.key)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.key $(FLOW_RESULTS)/5_route_pre_eco.odb
	$(call flow_step,eco,$(FLOW_EXTRACT_ENV) $(DIE_ENV) EXTRACT_COMMAND="$(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/extract.tcl" \
	  HOLD_DELAY_CELLS="$(call flow_setting,HOLD_DELAY_CELLS)" ECO_DB_IN=$(FLOW_RESULTS)/5_route_pre_eco.odb \
	  ECO_DB_OUT=$@ ECO_REPORT=$(FLOW_ECO)/eco_report.txt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/eco.tcl \
	  || { if [ -f $@ ]; then mv $@ $(@:.odb=_eco_failed.odb); fi; exit 1; })
	@touch $@
	@grep -h "^ECO:" $(FLOW_LOGS)/eco.log

.PHONY: eco
eco: $(FLOW_RESULTS)/5_route.odb

# Final database, extraction, reports, DEF and GDS, copied to the names that sign-off reads
FLOW_FINAL = $(addprefix $(FLOW_VIEWS)/6_final.,def gds v spef sdc)

FINAL_SCRIPTS = $(addprefix $(FLOW_REPO)/,flow/scripts/pre_final_report.tcl flow/scripts/final_report.tcl \
  flow/scripts/extraction_setup.tcl flow/scripts/extract.tcl scripts/timing_setup.tcl)

$(FLOW_STAMPS)/final.key: $(FLOW_STAMPS)/eco.key flow-force
	$(call flow_key,$(FINAL_SCRIPTS),$(call flow_config_part,/^# Final report$$/,/^# Targets of the measurements/),$(FLOW_STAMPS)/eco.key)

# The stock report's own extraction is replaced by the one that sign-off runs,
# and the final timing is read on that.
$(FLOW_RESULTS)/6_final.def: $(FLOW_STAMPS)/final.key $(FLOW_RESULTS)/5_route.odb
	$(call flow_step,final,$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call flow_step,extract,$(FLOW_EXTRACT_ENV) LAYOUT_DEF=$@ SPEF_OUT=$(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/extract.tcl)
	@grep -h "^Extraction:" $(FLOW_LOGS)/extract.log
	$(call flow_step,final_timing,PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
	  DESIGN_DB=$(FLOW_RESULTS)/6_final.odb SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef SPEF_FAST=$(FLOW_RESULTS)/6_final.spef \
	  TIMING_REPORT=$(FLOW_WORK)/reports/asap7/fabric_router/base/6_final_timing.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/final_report.tcl)
	@grep -h "^Final:" $(FLOW_LOGS)/final_timing.log

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(call flow_step,gds,$(FLOW_ORFS) do-gds)

# A metal-only release takes its final files from its own stage on an earlier
# release's layout (flow/release_2_1.mk), never from this flow's stages
FINAL_STAGE ?= flow
ifeq ($(FINAL_STAGE),metal-eco)
$(FLOW_FINAL): $(FLOW_BUILD)/eco/6_final.txt
	@[ -f $@ ] || { echo "Flow: $@ is missing after the metal-only stage"; exit 1; }
else
$(FLOW_FINAL): $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(FLOW_VIEWS)
	@for view in def gds v spef sdc; do cp $(FLOW_RESULTS)/6_final.$$view $(FLOW_VIEWS)/6_final.$$view; done
	@echo "Flow: final views in $(FLOW_VIEWS)"
endif

.PHONY: final
final: $(FLOW_FINAL)

# Congestion map of the global route, for the run records. The flow's router
# keeps no gcell usage, so OpenROAD's global router routes the same placed
# database again with the flow's layers and adjustments.
FLOW_CONGESTION = $(FLOW_BUILD)/congestion
CONGESTION_PICTURE ?= $(FLOW_REPO)/runs/congestion.png
platform_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(FLOW_PLATFORM)/config.mk)

.PHONY: congestion-map
congestion-map: $(FLOW_RESULTS)/5_1_grt.odb
	@mkdir -p $(FLOW_CONGESTION)
	$(call flow_step,grt_def,DESIGN_DB=$< DEF_OUT=$(FLOW_CONGESTION)/5_1_grt.def $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/write_def.tcl)
	$(call flow_step,congestion,PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) \
	  ROUTED_DEF=$(FLOW_CONGESTION)/5_1_grt.def HEATMAP_CSV=$(FLOW_CONGESTION)/heatmap.csv \
	  MIN_ROUTING_LAYER=$(call platform_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call platform_setting,MAX_ROUTING_LAYER) GRT_LAYER_ADJUSTMENT=$(call flow_setting,GRT_LAYER_ADJUSTMENT) \
	  GRT_UPPER_LAYER_ADJUSTMENT=$(call flow_setting,GRT_UPPER_LAYER_ADJUSTMENT) \
	  QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/congestion_map.tcl)
	@grep -h "GRT-0096" -A 12 $(FLOW_LOGS)/congestion.log | grep -E "^(M[2-7]|Total)"
	@ROUTED_DEF=$(FLOW_CONGESTION)/5_1_grt.def HEATMAP_CSV=$(FLOW_CONGESTION)/heatmap.csv PICTURE=$(CONGESTION_PICTURE) \
	  python3 $(FLOW_REPO)/flow/scripts/congestion_map.py

# Measurements of the final layout, each failing where its figure misses the
# target. The -fault targets run them on the deliberate faults under tests/cases,
# where they must fail.
FLOW_MEASURE = $(FLOW_BUILD)/measure
FLOW_MEASURE_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
  LAYER_RC_FILE=$(FLOW_REPO)/flow/scripts/layer_rc.tcl WORK_DIR=$(FLOW_MEASURE) \
  SPEF_SLOW=$(FLOW_VIEWS)/6_final.spef SPEF_FAST=$(FLOW_VIEWS)/6_final.spef
CLOCK_LIMITS = CLOCK_SKEW_LIMIT=$(call flow_setting,CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(call flow_setting,CLOCK_INSERTION_LIMIT)
RC_LIMITS = LAYER_RC_LIMIT=$(call flow_setting,LAYER_RC_LIMIT) PATH_DELAY_LIMIT=$(call flow_setting,PATH_DELAY_LIMIT) PATH_COUNT=100

.PHONY: clock-report clock-report-fault
clock-report: $(FLOW_FINAL)
	$(call flow_step,clock_report_func,$(FLOW_MEASURE_ENV) $(CLOCK_LIMITS) CLOCK_MODE=func LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def \
	  $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/clock_report.tcl)
	@grep -h "^Clock report:" $(FLOW_LOGS)/clock_report_func.log
	$(call flow_step,clock_report_shift,$(FLOW_MEASURE_ENV) $(CLOCK_LIMITS) CLOCK_MODE=shift LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def \
	  $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/clock_report.tcl)
	@grep -h "^Clock report:" $(FLOW_LOGS)/clock_report_shift.log

clock-report-fault: $(FLOW_FINAL)
	@if $(FLOW_MEASURE_ENV) $(CLOCK_LIMITS) CLOCK_MODE=func LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def CHECK_EDIT=$(FLOW_CASES)/clock_tree_bypass.tcl \
	    $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report_fault.log 2>&1; then \
	  echo "Flow: the clock report passed a bypassed tree, which must fail"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/clock_report_fault.log
	@echo "Flow: the clock report failed on the bypassed tree, as it must"

.PHONY: rc-correlation rc-correlation-fault
rc-correlation: $(FLOW_FINAL) $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_step,rc_layers,$(FLOW_MEASURE_ENV) $(FLOW_EXTRACT_ENV) $(RC_LIMITS) LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def \
	  EXTRACTED_SPEF=$(FLOW_VIEWS)/6_final.spef WORK_DIR=$(FLOW_MEASURE)/layers $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/rc_layers.tcl)
	@grep -h "^RC layers:" $(FLOW_LOGS)/rc_layers.log | grep -v "extracting with"
	$(call flow_step,rc_paths,$(FLOW_MEASURE_ENV) $(RC_LIMITS) DESIGN_DB=$(FLOW_RESULTS)/5_1_grt.odb \
	  $(PNR_COMMAND) $(FLOW_REPO)/scripts/rc_correlation.tcl)
	@grep -h "^RC correlation:" $(FLOW_LOGS)/rc_paths.log

# How far two halves of a layer's nets may differ by chance, from the table
# that the layer step of rc-correlation writes
.PHONY: rc-split
rc-split:
	@test -s $(FLOW_MEASURE)/layers/layer_nets.csv || { echo "Flow: no $(FLOW_MEASURE)/layers/layer_nets.csv; run rc-correlation first"; exit 1; }
	@python3 $(FLOW_REPO)/scripts/rc_split.py --limit $(call flow_setting,LAYER_RC_LIMIT) $(FLOW_MEASURE)/layers/layer_nets.csv \
	  > $(FLOW_MEASURE)/layers/split.txt; status=$$?; cat $(FLOW_MEASURE)/layers/split.txt; exit $$status

# Global against detailed route length on the nets of the worst setup paths and
# on all signal nets, split into its parts. ROUTE_EXCESS_RUN names the run in the table.
ROUTE_EXCESS_TABLE ?= $(FLOW_REPO)/runs/route_excess.rst
ROUTE_EXCESS_RUN ?= the current build

.PHONY: route-excess
route-excess: $(FLOW_FINAL) $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_step,route_excess,$(FLOW_MEASURE_ENV) PATH_COUNT=100 GLOBAL_DB=$(FLOW_RESULTS)/5_1_grt.odb \
	  ROUTED_DB=$(FLOW_RESULTS)/6_final.odb WORK_DIR=$(FLOW_MEASURE)/excess $(PNR_COMMAND) $(FLOW_REPO)/scripts/route_excess.tcl)
	@grep -h "^Route excess:" $(FLOW_LOGS)/route_excess.log
	@python3 $(FLOW_REPO)/scripts/route_excess.py $(FLOW_MEASURE)/excess --run "$(ROUTE_EXCESS_RUN)" \
	  --extracted $(FLOW_VIEWS)/6_final.spef -o $(ROUTE_EXCESS_TABLE)

# Error of the worst setup paths at global route against extraction, split by
# stage into cell and wire delay and by cause. PATH_ERROR_RUN names the run in
# the table, and the three layout files may be taken from a kept run.
PATH_ERROR_TABLE ?= $(FLOW_REPO)/runs/path_error.rst
PATH_ERROR_RUN ?= the current build
PATH_ERROR_GLOBAL_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
PATH_ERROR_ROUTED_DB ?= $(FLOW_RESULTS)/6_final.odb
PATH_ERROR_SPEF ?= $(FLOW_VIEWS)/6_final.spef
PATH_ERROR_WORK = $(FLOW_MEASURE)/path_error

.PHONY: path-error path-error-fault
path-error: $(PATH_ERROR_GLOBAL_DB) $(PATH_ERROR_ROUTED_DB) $(PATH_ERROR_SPEF)
	$(call flow_step,path_error,$(FLOW_MEASURE_ENV) PATH_COUNT=100 ERROR_PATH_COUNT=10 GLOBAL_DB=$(PATH_ERROR_GLOBAL_DB) \
	  ROUTED_DB=$(PATH_ERROR_ROUTED_DB) SPEF_SLOW=$(PATH_ERROR_SPEF) SPEF_FAST=$(PATH_ERROR_SPEF) WORK_DIR=$(PATH_ERROR_WORK) \
	  $(PNR_COMMAND) $(FLOW_REPO)/scripts/path_error.tcl)
	@grep -h "^Path error:" $(FLOW_LOGS)/path_error.log
	@python3 $(FLOW_REPO)/scripts/path_error.py split $(PATH_ERROR_WORK) --run "$(PATH_ERROR_RUN)" -o $(PATH_ERROR_TABLE)

# The split on the reports of path-error with one report's row broken over two lines
path-error-fault:
	@test -f $(PATH_ERROR_WORK)/extracted_0.rpt || { echo "Flow: no reports in $(PATH_ERROR_WORK), run make path-error first"; exit 1; }
	@rm -rf $(PATH_ERROR_WORK)_fault && cp -r $(PATH_ERROR_WORK) $(PATH_ERROR_WORK)_fault
	@sed -i -f $(FLOW_CASES)/path_error_split_row.sed $(PATH_ERROR_WORK)_fault/extracted_0.rpt
	@if python3 $(FLOW_REPO)/scripts/path_error.py split $(PATH_ERROR_WORK)_fault --run fault > $(FLOW_LOGS)/path_error_fault.log 2>&1; then \
	  echo "Flow: the path error split passed a broken report, which must fail"; exit 1; fi
	@grep -q "does not parse" $(FLOW_LOGS)/path_error_fault.log || { echo "Flow: the path error split failed without 'does not parse'"; exit 1; }
	@grep -h "FAIL" $(FLOW_LOGS)/path_error_fault.log
	@echo "Flow: the path error split failed on the broken report, as it must"

rc-correlation-fault: $(FLOW_FINAL)
	@if $(FLOW_MEASURE_ENV) $(FLOW_EXTRACT_ENV) $(RC_LIMITS) LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def EXTRACTED_SPEF=$(FLOW_VIEWS)/6_final.spef \
	    LAYER_RC_FILE=$(FLOW_CASES)/layer_rc_off.tcl WORK_DIR=$(FLOW_MEASURE)/fault \
	    $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/rc_layers.tcl > $(FLOW_LOGS)/rc_fault.log 2>&1; then \
	  echo "Flow: the layer RC check passed a layer file that is off, which must fail"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/rc_fault.log
	@echo "Flow: the layer RC check failed on the layer file that is off, as it must"

# Each stage's margin against the slack lost from it to the extracted layout
STAGE_DATABASES = place=$(FLOW_RESULTS)/3_place.odb cts=$(FLOW_RESULTS)/4_cts.odb grt=$(FLOW_RESULTS)/5_1_grt.odb
STAGE_MARGINS = place=$(or $(PLACE_SETUP_MARGIN),$(call flow_setting,PLACE_SETUP_MARGIN)) cts=$(call flow_setting,CTS_SETUP_MARGIN) grt=$(call flow_setting,GRT_SETUP_MARGIN)
stage_word = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))

.PHONY: stage-margins stage-margins-fault
stage-margins: $(FLOW_FINAL) $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_step,stage_signoff,$(FLOW_MEASURE_ENV) STAGE=signoff ENDPOINT_COUNT=100 DESIGN_DB=$(FLOW_RESULTS)/6_final.odb \
	  $(PNR_COMMAND) $(FLOW_REPO)/scripts/stage_margins.tcl)
	@grep -h "^Stage margins:" $(FLOW_LOGS)/stage_signoff.log
	@failed=0; for stage in place cts grt; do \
	  case $$stage in place) db=$(call stage_word,place,$(STAGE_DATABASES)); margin=$(call stage_word,place,$(STAGE_MARGINS));; \
	    cts) db=$(call stage_word,cts,$(STAGE_DATABASES)); margin=$(call stage_word,cts,$(STAGE_MARGINS));; \
	    grt) db=$(call stage_word,grt,$(STAGE_DATABASES)); margin=$(call stage_word,grt,$(STAGE_MARGINS));; esac; \
	  $(FLOW_MEASURE_ENV) STAGE=$$stage STAGE_MARGIN=$$margin ENDPOINT_COUNT=100 DESIGN_DB=$$db \
	    $(PNR_COMMAND) $(FLOW_REPO)/scripts/stage_margins.tcl > $(FLOW_LOGS)/stage_$$stage.log 2>&1 || failed=1; \
	  grep -h "^Stage margins:" $(FLOW_LOGS)/stage_$$stage.log; done; \
	  if [ $$failed -ne 0 ]; then echo "Flow: a stage margin misses"; exit 1; fi

stage-margins-fault: $(FLOW_FINAL)
	@if $(FLOW_MEASURE_ENV) STAGE=grt STAGE_MARGIN=$(call stage_word,grt,$(STAGE_MARGINS)) ENDPOINT_COUNT=100 \
	    DESIGN_DB=$(call stage_word,grt,$(STAGE_DATABASES)) STAGE_EDIT=$(FLOW_CASES)/stage_optimistic.tcl \
	    $(PNR_COMMAND) $(FLOW_REPO)/scripts/stage_margins.tcl > $(FLOW_LOGS)/stage_fault.log 2>&1; then \
	  echo "Flow: the stage margins passed an optimistic estimate, which must fail"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/stage_fault.log
	@echo "Flow: the stage margins failed on the optimistic estimate, as it must"

# Scan shift through every chain of the routed netlist, and through one whose chain is cut
.PHONY: scan-shift scan-shift-fault
scan-shift: $(FLOW_FINAL)
	$(call flow_step,scan_shift,SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) SPARES_STITCHED="$(SPARES_STITCHED)" \
	  NETLIST=$(FLOW_VIEWS)/6_final.v WORK_DIR=$(FLOW_BUILD)/scan_sim $(FLOW_REPO)/scripts/scan_shift_sim.sh)
	@grep -h "^Scan shift: \(PASS\|FAIL\)" $(FLOW_LOGS)/scan_shift.log

scan-shift-fault: $(FLOW_FINAL)
	@if SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) SPARES_STITCHED="$(SPARES_STITCHED)" NETLIST=$(FLOW_VIEWS)/6_final.v \
	    WORK_DIR=$(FLOW_BUILD)/scan_sim_fault NETLIST_EDIT=$(FLOW_CASES)/scan_chain_break.pl \
	    $(FLOW_REPO)/scripts/scan_shift_sim.sh > $(FLOW_LOGS)/scan_shift_fault.log 2>&1; then \
	  echo "Flow: the scan shift passed a cut chain, which must fail"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/scan_shift_fault.log
	@echo "Flow: the scan shift failed on the cut chain, as it must"

# The ECO stage on a copy of the routed layout spoiled on purpose: setup,
# hold and slew broken and their nets routed again, where it must repair
# every violation and leave the router none
FLOW_ECO_SPOIL = $(FLOW_BUILD)/eco_spoil

.PHONY: eco-spoil
eco-spoil: $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(FLOW_ECO_SPOIL)
	$(call flow_step,eco_spoil,$(FLOW_EXTRACT_ENV) $(DIE_ENV) SPOIL_DB_IN=$(FLOW_RESULTS)/5_route.odb \
	  SPOIL_DB_OUT=$(FLOW_ECO_SPOIL)/spoiled.odb $(PNR_COMMAND) $(FLOW_CASES)/eco_spoil.tcl)
	@grep -h "^ECO spoil:" $(FLOW_LOGS)/eco_spoil.log
	$(call flow_step,eco_spoil_repair,$(FLOW_EXTRACT_ENV) $(DIE_ENV) EXTRACT_COMMAND="$(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/extract.tcl" \
	  HOLD_DELAY_CELLS="$(call flow_setting,HOLD_DELAY_CELLS)" ECO_DB_IN=$(FLOW_ECO_SPOIL)/spoiled.odb \
	  ECO_DB_OUT=$(FLOW_ECO_SPOIL)/repaired.odb ECO_REPORT=$(FLOW_ECO_SPOIL)/eco_report.txt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/eco.tcl)
	@grep -h "^ECO:" $(FLOW_LOGS)/eco_spoil_repair.log

# The split of the router's markers on a report with markers off the notch's
# edge and between nets, which must count as violations
.PHONY: route-markers-fault
route-markers-fault:
	@tclsh $(FLOW_CASES)/route_markers_fault.tcl

# Spare cells at each stage after their placement: none removed, resized or
# moved, inputs still tied and outputs still open; and the check on a layout
# that lost one and on one where one moved, where it must fail
SPARE_STAGES = place=$(FLOW_RESULTS)/3_place.odb cts=$(FLOW_RESULTS)/4_cts.odb grt=$(FLOW_RESULTS)/5_1_grt.odb \
  route=$(FLOW_RESULTS)/5_route.odb final=$(FLOW_RESULTS)/6_final.odb
SPARE_CHECK_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) SPARE_LIST=$(FLOW_VIEWS)/spares.csv SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX)

.PHONY: spares-check spares-check-fault
spares-check: $(FLOW_FINAL)
	@failed=0; for stage_db in $(SPARE_STAGES); do stage=$${stage_db%%=*}; db=$${stage_db#*=}; \
	  $(SPARE_CHECK_ENV) STAGE=$$stage DESIGN_DB=$$db $(PNR_COMMAND) $(FLOW_REPO)/scripts/check_spares.tcl \
	    > $(FLOW_LOGS)/spares_$$stage.log 2>&1 || failed=1; \
	  grep -h "^Spares: \(PASS\|FAIL\)" $(FLOW_LOGS)/spares_$$stage.log || { echo "Spares: FAIL $$stage printed no verdict"; failed=1; }; done; \
	  if [ $$failed -ne 0 ]; then echo "Flow: the spare cells changed"; exit 1; fi

spares-check-fault: $(FLOW_FINAL)
	@for case in spares_lost_one spares_moved_one spares_lost_dont_touch spares_flop_dont_touch; do \
	  if $(SPARE_CHECK_ENV) STAGE=final DESIGN_DB=$(FLOW_RESULTS)/6_final.odb CHECK_EDIT=$(FLOW_CASES)/$$case.tcl \
	      $(PNR_COMMAND) $(FLOW_REPO)/scripts/check_spares.tcl > $(FLOW_LOGS)/spares_fault_$$case.log 2>&1; then \
	    echo "Flow: the spare check passed $$case, which must fail"; exit 1; fi; \
	  grep -h "Spares: FAIL" $(FLOW_LOGS)/spares_fault_$$case.log | head -2 | grep . \
	    || { echo "Flow: the spare check failed on $$case without 'Spares: FAIL'"; exit 1; }; \
	  echo "Flow: the spare check failed on $$case, as it must"; done

# Global route overflow check on a log that overflows
.PHONY: route-overflow-fault
route-overflow-fault:
	@if tclsh $(FLOW_REPO)/scripts/route_overflow.tcl $(FLOW_CASES)/grt_overflow.log > $(FLOW_LOGS)/overflow_fault.log 2>&1; then \
	  echo "Flow: the overflow check passed a log that overflows, which must fail"; exit 1; fi
	@grep -h "FAIL" $(FLOW_LOGS)/overflow_fault.log
	@echo "Flow: the overflow check failed on the log that overflows, as it must"

# Everything from a clean checkout to GDS, sign-off and the measurements. Each
# failure is reported, and the target fails at the end.
SIGNOFF_CONFIG ?= signoff/fabric_router.toml
SIGNOFF_ARGS ?=

# Sessions of one product or check side by side, once the layout is built. The
# stages to GDS run one step at a time whatever -j is given, since each stage's
# steps are separate goals of one make of the flow scripts.
FLOW_CHECK_JOBS ?= 3
FLOW_PRODUCTS = views congestion-map place-picture $(if $(filter 1,$(SPARE_CELLS)),layout-picture)
FLOW_CHECKS = check-cells-final clock-report rc-correlation stage-margins scan-shift views-check clock-report-fault rc-correlation-fault \
  stage-margins-fault route-overflow-fault scan-shift-fault views-check-fault \
  $(if $(filter 1,$(SPARE_CELLS)),spares-check spares-check-fault) $(if $(filter L,$(DIE_SHAPE)),eco-spoil route-markers-fault)

.PHONY: signoff-all
signoff-all: $(FLOW_FINAL)
	@failed=""; \
	for check in $(FLOW_PRODUCTS) $(FLOW_CHECKS); do $(MAKE) --no-print-directory -j$(FLOW_CHECK_JOBS) -f $(FLOW_REPO)/flow/flow.mk $$check || failed="$$failed $$check"; done; \
	echo "Flow: sign-off run started, log in $(FLOW_LOGS)/signoff.log"; \
	( cd $(FLOW_REPO) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) ) > $(FLOW_LOGS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	tail -3 $(FLOW_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk worst-paths || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "Flow: failed:$$failed"; exit 1; fi; \
	echo "Flow: sign-off and every measurement passed"

# The ten worst setup and hold paths of each mode, timed on sign-off's extraction
SIGNOFF_RUN_DIR ?= $(FLOW_REPO)/build/signoff/fabric_router
SIGNOFF_PARASITICS = $(SIGNOFF_RUN_DIR)/parasitics
WORST_PATHS = $(FLOW_BUILD)/worst_paths

.PHONY: worst-paths
worst-paths: $(FLOW_FINAL)
	$(call flow_step,worst_paths,PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
	  $(if $(filter 1,$(SPARE_CELLS)),SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX)) \
	  $(if $(SPARES_USED),THROUGH_CELLS="$$(grep -v '^\#' $(SPARES_USED) | tail -n +2 | cut -d, -f1 | tr '\n' ' ')") \
	  LAYOUT_DEF=$(FLOW_VIEWS)/6_final.def SPEF_SS=$(SIGNOFF_PARASITICS)/SS.spef SPEF_FF=$(SIGNOFF_PARASITICS)/FF.spef \
	  WORK_DIR=$(WORST_PATHS) $(FLOW_OPENROAD) $(FLOW_REPO)/scripts/worst_paths.tcl)
	@python3 $(FLOW_REPO)/scripts/worst_paths.py $(WORST_PATHS) --signoff-report $(SIGNOFF_RUN_DIR)/report.json \
	  -o $(WORST_PATHS)/worst_paths.rst
	@echo "Flow: worst paths in $(WORST_PATHS)/worst_paths.rst"

# Tool commands, and the targets that only the tools' own commands make
include $(FLOW_REPO)/tools/tools.mk


# Sizing: synthesis at the candidate buffer depths, for the choice of BUFFER_DEPTH
SIZING_DEPTHS ?= 64 112 128
SIZING = $(FLOW_BUILD)/sizing

.PHONY: sizing
sizing: $(FLOW_PLATFORM)/config.mk
	@mkdir -p $(SIZING)
	@printf '%s\n' $(RTL_FILES) > $(SIZING)/files.txt
	@for depth in $(SIZING_DEPTHS); do \
	  echo "Sizing: BUFFER_DEPTH $$depth"; \
	  $(call synth_run,$(FLOW_PLATFORM),$(SIZING)/$$depth,$(SIZING)/files.txt,depth=$$depth) > $(SIZING)/$$depth.log 2>&1 || { echo "Sizing: depth $$depth failed"; exit 1; }; \
	  grep -E '^(cells|registers|area)' $(SIZING)/$$depth/results.txt | sed "s/^/Sizing: depth $$depth /"; \
	done

# Hand-off views: the routed netlist, the parasitics at each corner, stand-alone
# constraints of each mode, the L-shaped abstract, and a setup and a hold
# timing view of each mode at each corner
FLOW_HANDOFF = $(FLOW_BUILD)/handoff
FLOW_HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) \
  NOTCH_WIDTH_SHARE=$(call flow_setting,NOTCH_WIDTH_SHARE) NOTCH_HEIGHT_SHARE=$(call flow_setting,NOTCH_HEIGHT_SHARE) \
  VIEWS_DIR=$(FLOW_HANDOFF) VIEW_WORK=$(FLOW_HANDOFF_WORK) FINAL_DEF=$(FLOW_VIEWS)/6_final.def FINAL_SPEF=$(FLOW_VIEWS)/6_final.spef

# Timing views are named fabric_router_SS_setup.lib in mode func and
# fabric_router_shift_SS_setup.lib in mode shift: $(1) mode, $(2) corner
view_stem = fabric_router_$(if $(filter func,$(1)),,$(1)_)$(2)
TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach check,setup hold,\
  $(FLOW_HANDOFF)/$(call view_stem,$(mode),$(corner))_$(check).lib)))
HANDOFF_VIEWS = $(addprefix $(FLOW_HANDOFF)/fabric_router,.gds .def .v .lef $(addprefix _,$(addsuffix .sdc,$(VIEW_MODES))) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) $(TIMING_VIEWS)

$(FLOW_HANDOFF)/fabric_router.%: $(FLOW_FINAL)
	@mkdir -p $(@D)
	cp $(FLOW_VIEWS)/6_final.$* $@

# The flow extracts with the kit's one rules file, so each corner gets the nominal extraction
$(FLOW_HANDOFF)/fabric_router_%.spef: $(FLOW_FINAL)
	@mkdir -p $(@D)
	cp $(FLOW_VIEWS)/6_final.spef $@

$(FLOW_HANDOFF)/fabric_router_%.sdc: $(FLOW_FINAL) $(FLOW_SDC)
	$(call flow_step,views_sdc_$*,mkdir -p $(FLOW_HANDOFF) $(FLOW_HANDOFF_WORK) && $(VIEWS_ENV) VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=$(FLOW_SDC) \
	  $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/write_views.tcl)
	@grep -h "^Views:" $(FLOW_LOGS)/views_sdc_$*.log

$(FLOW_HANDOFF)/fabric_router.lef: $(FLOW_FINAL)
	$(call flow_step,views_abstract,mkdir -p $(FLOW_HANDOFF) $(FLOW_HANDOFF_WORK) && $(VIEWS_ENV) VIEW_STEP=abstract \
	  ABSTRACT_RAW=$(FLOW_HANDOFF_WORK)/fabric_router_raw.lef $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/write_views.tcl && \
	  python3 $(FLOW_REPO)/flow/scripts/abstract_l.py --def $(FLOW_VIEWS)/6_final.def \
	  --notch-width-share $(call flow_setting,NOTCH_WIDTH_SHARE) --notch-height-share $(call flow_setting,NOTCH_HEIGHT_SHARE) \
	  --horizontal-layer M5 --vertical-layer M4 $(FLOW_HANDOFF_WORK)/fabric_router_raw.lef $@)
	@grep -h "^Abstract:" $(FLOW_LOGS)/views_abstract.log

# One session writes both views of a mode at a corner; the stem is SS or shift_SS
view_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
view_corner = $(lastword $(subst _, ,$(1)))

$(FLOW_HANDOFF)/fabric_router_%_setup.lib $(FLOW_HANDOFF)/fabric_router_%_hold.lib: $(addprefix $(FLOW_HANDOFF)/fabric_router_,$(addsuffix .sdc,$(VIEW_MODES))) \
    $(FLOW_REPO)/flow/scripts/write_views.tcl
	$(call flow_step,views_timing_$*,$(VIEWS_ENV) VIEW_STEP=timing VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_SDC=$(FLOW_HANDOFF)/fabric_router_$(call view_mode,$*).sdc $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/write_views.tcl)
	@grep -h "^Views:" $(FLOW_LOGS)/views_timing_$*.log

.PHONY: views views-check views-check-abstract views-check-fault
views: $(HANDOFF_VIEWS)
	@ls $(FLOW_HANDOFF)

# Each view read back in a fresh session: the abstract against the DEF, and
# each timing view against the block's own timing in the check that it serves,
# failing where the view is optimistic
VIEW_CHECKS = views-check-abstract $(foreach mode,$(VIEW_MODES),$(addprefix views-check-$(mode)-,$(VIEW_CORNERS)))

views-check: $(VIEW_CHECKS)

views-check-abstract: $(HANDOFF_VIEWS)
	$(call flow_step,views_read_abstract,$(VIEWS_ENV) READ_STEP=abstract $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/read_views.tcl)
	@grep -h "^Read back:" $(FLOW_LOGS)/views_read_abstract.log

# The block's slack at every port, and the wrapper for the views; the stem is func-SS
read_mode = $(firstword $(subst -, ,$(1)))
read_corner = $(lastword $(subst -, ,$(1)))

$(FLOW_HANDOFF_WORK)/block_%.txt: $(HANDOFF_VIEWS) $(FLOW_REPO)/flow/scripts/read_views.tcl
	$(call flow_step,views_read_block_$*,$(VIEWS_ENV) READ_STEP=block VIEW_MODE=$(call read_mode,$*) VIEW_CORNER=$(call read_corner,$*) \
	  VIEW_SDC=$(FLOW_HANDOFF)/fabric_router_$(call read_mode,$*).sdc BLOCK_TABLE=$@ $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/read_views.tcl)
	@grep -h "^Read back:" $(FLOW_LOGS)/views_read_block_$*.log

# Read one timing view against the block: $(1) stem, $(2) check, $(3) view
view_read = $(VIEWS_ENV) READ_STEP=model VIEW_MODE=$(call read_mode,$(1)) VIEW_CORNER=$(call read_corner,$(1)) \
  VIEW_CHECK=$(2) VIEW_LIB=$(3) VIEW_SDC=$(FLOW_HANDOFF)/fabric_router_$(call read_mode,$(1)).sdc \
  BLOCK_TABLE=$(FLOW_HANDOFF_WORK)/block_$(1).txt $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/read_views.tcl
view_file = $(FLOW_HANDOFF)/$(call view_stem,$(call read_mode,$(1)),$(call read_corner,$(1)))_$(2).lib

.PRECIOUS: $(FLOW_HANDOFF_WORK)/block_%.txt

views-check-%: $(FLOW_HANDOFF_WORK)/block_%.txt
	$(call flow_step,views_read_$*_setup,$(call view_read,$*,setup,$(call view_file,$*,setup)))
	@grep -h "^Read back: .* view against the block" $(FLOW_LOGS)/views_read_$*_setup.log
	$(call flow_step,views_read_$*_hold,$(call view_read,$*,hold,$(call view_file,$*,hold)))
	@grep -h "^Read back: .* view against the block" $(FLOW_LOGS)/views_read_$*_hold.log

# The read-back on a hold view whose one arc is made optimistic, where it must fail
VIEW_FAULT = $(FLOW_HANDOFF_WORK)/fabric_router_SS_hold_fault.lib

views-check-fault: $(FLOW_HANDOFF_WORK)/block_func-SS.txt
	@tclsh $(FLOW_CASES)/views_hold_optimistic.tcl $(FLOW_HANDOFF)/fabric_router_SS_hold.lib $(VIEW_FAULT)
	@if $(call view_read,func-SS,hold,$(VIEW_FAULT)) > $(FLOW_LOGS)/views_check_fault.log 2>&1; then \
	  echo "Flow: the read-back passed an optimistic hold view, which must fail"; exit 1; fi
	@grep -q "optimistic for hold" $(FLOW_LOGS)/views_check_fault.log || { echo "Flow: the read-back failed without 'optimistic for hold'"; exit 1; }
	@grep -h "FAIL" $(FLOW_LOGS)/views_check_fault.log
	@echo "Flow: the read-back failed on the optimistic hold view, as it must"

# Revision 2's patch in spare cells, on release 2.0's final netlist
ifeq ($(FLOW_DESIGN),designs/fabric_router_2_1.json)
include $(FLOW_REPO)/flow/revision_2_patch.mk
endif

# Revision 1, made on release 1.1's routed layout. Its synthesis runs this
# file again on designs/fabric_router_2_0.json, in a build of its own, without these targets.
ifeq ($(FLOW_DESIGN),designs/fabric_router_1_1.json)
include $(FLOW_REPO)/flow/revision_1_patch.mk
include $(FLOW_REPO)/flow/revision_1.mk
include $(FLOW_REPO)/flow/revision_1_final.mk
endif
