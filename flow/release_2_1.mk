# Release 2.1: revision 2 as a metal-only patch on release 2.0's routed layout

R21_BUILD ?= $(FLOW_REPO)/build/r21
R21_PATCH ?= $(FLOW_REPO)/eco/revision_2.patch
R21_REPAIR_PATCH ?=
R21_ECO_START = $(FLOW_REPO)/build/r2
R21_ECO_SPARES = $(FLOW_REPO)/runs/spares_2_0.csv
R21_SIGNOFF_CONFIG = signoff/fabric_router_2_1.toml
R21_SIGNOFF_DIR = $(FLOW_REPO)/build/signoff/fabric_router-2.1

# Routing layers of the patched nets, tried in order until one routes clean
R21_ROUTE_LAYERS ?= M2-M3 M2-M4

R21_ECO_SETTINGS = FLOW_BUILD=$(R21_BUILD) FLOW_DESIGN=designs/fabric_router_2_1.json DIE_SHAPE=L SPARE_CELLS=1 FINAL_STAGE=metal-eco \
  PLACE_SETUP_MARGIN=70 SIGNOFF_CONFIG=$(R21_SIGNOFF_CONFIG) SIGNOFF_RUN_DIR=$(R21_SIGNOFF_DIR) \
  LAYOUT_PICTURE=$(FLOW_REPO)/runs/layout_2_1.png SPARES_USED=$(FLOW_REPO)/runs/spares_2_1.csv \
  SPARES_STITCHED="$(shell sed -n 's/^\# Register map: .* = //p' $(R21_PATCH))" \
  R21_PATCH=$(abspath $(R21_PATCH)) $(if $(R21_REPAIR_PATCH),R21_REPAIR_PATCH=$(abspath $(R21_REPAIR_PATCH))) \
  R21_ROUTE_LAYERS="$(R21_ROUTE_LAYERS)"
R21_ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk -f $(FLOW_REPO)/flow/release_2_1.mk $(R21_ECO_SETTINGS)

# Any flow target on release 2.1's build, such as make r21-synth, r21-patch-check or r21-views
r21-%: flow-force
	@$(R21_ECO_MAKE) $*

# Steps of the stage, each on release 2.1's build
.PHONY: r21-eco-patch r21-eco-trim r21-eco-route r21-eco-splice r21-eco-drc r21-final r21-timing r21-check r21-check-fault r21-eco
r21-eco-patch:
	@$(R21_ECO_MAKE) spare-eco-patch
r21-eco-trim:
	@$(R21_ECO_MAKE) spare-eco-trim
r21-eco-route:
	@$(R21_ECO_MAKE) spare-eco-route
r21-eco-splice:
	@$(R21_ECO_MAKE) spare-eco-splice
r21-eco-drc:
	@$(R21_ECO_MAKE) spare-eco-drc
r21-final:
	@$(R21_ECO_MAKE) spare-eco-final
r21-timing:
	@$(R21_ECO_MAKE) spare-eco-timing
r21-check:
	@$(R21_ECO_MAKE) spare-eco-check
r21-check-fault:
	@$(R21_ECO_MAKE) spare-eco-check-fault

# The whole stage: layout, final files, timing and checks
r21-eco:
	@$(R21_ECO_MAKE) spare-eco-drc spare-eco-final spare-eco-timing spare-eco-check

# The whole stage and the faults on the test patch, in a build of its own
.PHONY: r21-eco-test
r21-eco-test:
	@$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk -f $(FLOW_REPO)/flow/release_2_1.mk r21-eco r21-check-fault \
	  R21_PATCH=$(FLOW_CASES)/spare_patch_buffer.patch R21_BUILD=$(FLOW_REPO)/build/r21_test

# The rules below run on the build that R21_ECO_MAKE names
SPARE_ECO = $(FLOW_BUILD)/eco
SPARE_ECO_FAULT = $(SPARE_ECO)/fault
SPARE_ECO_SCRIPTS = $(FLOW_REPO)/flow/scripts
SPARE_ECO_START_DB = $(R21_ECO_START)/orfs/results/asap7/fabric_router/base/6_final.odb
SPARE_ECO_START_SDC = $(R21_ECO_START)/results/6_final.sdc
SPARE_ECO_START_SPEF = $(R21_ECO_START)/results/6_final.spef
SPARE_ECO_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/$(call flow_setting,BUFFER_MACRO).lef
SPARE_ECO_PATCHES = $(R21_PATCH) $(R21_REPAIR_PATCH)
SPARE_ECO_CHECK = python3 $(SPARE_ECO_SCRIPTS)/spare_eco_check.py --start $(SPARE_ECO)/0_start.def \
  $(foreach patch,$(SPARE_ECO_PATCHES),--patch $(patch)) --lef $(SPARE_ECO_LEFS) --spares $(R21_ECO_SPARES)

# Run a step with its log and its time. A failed step's output is moved aside.
# $(1) log name, $(2) commands
define spare_eco_step
	@mkdir -p $(FLOW_LOGS) $(SPARE_ECO)
	@rm -f $@ $(basename $@)_failed$(suffix $@)
	@echo "Release 2.1: $(1) started, log in $(FLOW_LOGS)/eco_$(1).log"
	@start=$$(date +%s); ( $(2) ) > $(FLOW_LOGS)/eco_$(1).log 2>&1 || { \
	  if [ -f $@ ]; then mv $@ $(basename $@)_failed$(suffix $@); fi; \
	  echo "Release 2.1: $(1) failed, see $(FLOW_LOGS)/eco_$(1).log"; tail -20 $(FLOW_LOGS)/eco_$(1).log; exit 1; }; \
	  echo "Release 2.1: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Stage keys, on the contents of release 2.0's final layout, the patches and the scripts
$(FLOW_STAMPS)/spare_start.key: flow-force
	@for file in $(SPARE_ECO_START_DB) $(SPARE_ECO_START_SDC) $(SPARE_ECO_PATCHES); do \
	  [ -f $$file ] || { echo "Release 2.1: no $$file"; exit 1; }; done
	$(call flow_key,$(SPARE_ECO_START_DB) $(SPARE_ECO_START_SDC),,)

$(FLOW_STAMPS)/spare_patch.key: $(FLOW_STAMPS)/spare_start.key flow-force
	$(call flow_key,$(SPARE_ECO_PATCHES) $(SPARE_ECO_SCRIPTS)/eco_patch_apply.tcl $(SPARE_ECO_SCRIPTS)/write_def.tcl,$(FLOW_NUM_CORES),$(FLOW_STAMPS)/spare_start.key)

$(FLOW_STAMPS)/spare_trim.key: $(FLOW_STAMPS)/spare_patch.key flow-force
	$(call flow_key,$(SPARE_ECO_SCRIPTS)/spare_eco_wires.py $(SPARE_ECO_SCRIPTS)/def_routes.py,,$(FLOW_STAMPS)/spare_patch.key)

# The key reads the layers from the technology set-up, which must exist first:
# read before it, they come out empty and the next call routes again
$(FLOW_STAMPS)/spare_route.key: $(FLOW_STAMPS)/spare_trim.key $(FLOW_PLATFORM)/config.mk flow-force
	$(call flow_key,$(SPARE_ECO_SCRIPTS)/spare_eco_route.tcl $(SPARE_ECO_SCRIPTS)/route_markers.tcl,$(R21_ROUTE_LAYERS) \
	  $(call flow_setting,DETAILED_ROUTE_END_ITERATION) $(DIE_ENV) $(call platform_setting,MIN_ROUTING_LAYER) \
	  $(call platform_setting,MAX_ROUTING_LAYER),$(FLOW_STAMPS)/spare_trim.key)

$(FLOW_STAMPS)/spare_splice.key: $(FLOW_STAMPS)/spare_route.key flow-force
	$(call flow_key,$(SPARE_ECO_SCRIPTS)/read_routed_def.tcl $(SPARE_ECO_SCRIPTS)/spare_marks.tcl,,$(FLOW_STAMPS)/spare_route.key)

$(FLOW_STAMPS)/spare_final.key: $(FLOW_STAMPS)/spare_splice.key flow-force
	$(call flow_key,$(FINAL_SCRIPTS) $(FLOW_SDC),$(call flow_config_part,/^# Final report$$/,/^# Targets of the measurements/),$(FLOW_STAMPS)/spare_splice.key)

# Write release 2.0's final layout as DEF, the start of every comparison
$(SPARE_ECO)/0_start.def: $(FLOW_STAMPS)/spare_start.key
	$(call spare_eco_step,0_start,DESIGN_DB=$(SPARE_ECO_START_DB) DEF_OUT=$@ $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/write_def.tcl)

# Apply the patch and its repair lines, refusing any line that adds or removes a cell
$(SPARE_ECO)/1_patch.odb: $(FLOW_STAMPS)/spare_patch.key $(FLOW_PLATFORM)/config.mk
	@mkdir -p $(SPARE_ECO)
	@cat $(SPARE_ECO_PATCHES) > $(SPARE_ECO)/1_patch.patch
	$(call spare_eco_step,1_patch,PATCH_METAL_ONLY=1 PATCH_FILE=$(SPARE_ECO)/1_patch.patch PATCH_DB_IN=$(SPARE_ECO_START_DB) \
	  PATCH_DB_OUT=$@ PATCH_NETS=$(SPARE_ECO)/1_patch_nets.txt PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/eco_patch_apply.tcl && \
	  DESIGN_DB=$@ DEF_OUT=$(SPARE_ECO)/1_patch.def $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/write_def.tcl)
	@grep -h "^Patch:" $(FLOW_LOGS)/eco_1_patch.log

# Take the wires to the pins that left a net off it, and list the changed nets
$(SPARE_ECO)/2_trim.def: $(FLOW_STAMPS)/spare_trim.key $(SPARE_ECO)/0_start.def $(SPARE_ECO)/1_patch.odb
	$(call spare_eco_step,2_trim,python3 $(SPARE_ECO_SCRIPTS)/spare_eco_wires.py trim --start $(SPARE_ECO)/0_start.def \
	  --patched $(SPARE_ECO)/1_patch.def --lef $(SPARE_ECO_LEFS) --out $@ --nets $(SPARE_ECO)/2_route_nets.txt)
	@grep -h "^Patch wires:" $(FLOW_LOGS)/eco_2_trim.log | grep -v reading

# Route the changed nets with every other net held, asking for the lowest
# layers first. The router keeps each net's sound wires and mends what the
# trim left.
SPARE_ECO_ROUTE_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) $(DIE_ENV) \
  MIN_ROUTING_LAYER=$(call platform_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call platform_setting,MAX_ROUTING_LAYER) \
  DETAILED_ROUTE_END_ITERATION=$(call flow_setting,DETAILED_ROUTE_END_ITERATION) ROUTE_DEF_IN=$(SPARE_ECO)/2_trim.def \
  ROUTE_NETS=$(SPARE_ECO)/2_route_nets.txt ROUTE_DEF_OUT=$(SPARE_ECO)/3_route.def ROUTE_DRC_REPORT=$(SPARE_ECO)/3_route_drc.rpt

$(SPARE_ECO)/3_route.def: $(FLOW_STAMPS)/spare_route.key $(SPARE_ECO)/2_trim.def
	$(call spare_eco_step,3_route,for layers in $(R21_ROUTE_LAYERS); do \
	  echo "Patch route: routing on $$layers"; \
	  $(SPARE_ECO_ROUTE_ENV) ROUTE_LAYERS=$$layers $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/spare_eco_route.tcl && exit 0; \
	done; exit 1)
	@grep -h "^Patch route:" $(FLOW_LOGS)/eco_3_route.log

# Splice the routed nets' wires into the trimmed DEF, and read it back into the patched database
$(SPARE_ECO)/4_splice.odb: $(FLOW_STAMPS)/spare_splice.key $(SPARE_ECO)/3_route.def
	$(call spare_eco_step,4_splice,python3 $(SPARE_ECO_SCRIPTS)/spare_eco_wires.py splice --base $(SPARE_ECO)/2_trim.def \
	  --routed $(SPARE_ECO)/3_route.def --nets $(SPARE_ECO)/2_route_nets.txt --out $(SPARE_ECO)/4_splice.def && \
	  SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) SPARE_LIST=$(R21_ECO_SPARES) \
	  ROUTE_DB_IN=$(SPARE_ECO)/1_patch.odb ROUTE_DEF_IN=$(SPARE_ECO)/4_splice.def ROUTE_DB_OUT=$@ \
	  $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/read_routed_def.tcl)
	@grep -h "^Patch wires: [0-9]\|^Read back: PASS" $(FLOW_LOGS)/eco_4_splice.log

# Check the whole layout's design rules, antennas and wiring
$(SPARE_ECO)/5_drc.txt: $(SPARE_ECO)/4_splice.odb $(SPARE_ECO_SCRIPTS)/spare_eco_drc.tcl
	$(call spare_eco_step,5_drc,DESIGN_DB=$< DRC_REPORT=$(SPARE_ECO)/5_drc.rpt ANTENNA_REPORT=$(SPARE_ECO)/5_antennas.rpt \
	  $(DIE_ENV) $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/spare_eco_drc.tcl && grep -h "^Patch DRC:" $(FLOW_LOGS)/eco_5_drc.log > $@)
	@cat $@

.PHONY: spare-eco-patch spare-eco-trim spare-eco-route spare-eco-splice spare-eco-drc
spare-eco-patch: $(SPARE_ECO)/1_patch.odb
spare-eco-trim: $(SPARE_ECO)/2_trim.def
spare-eco-route: $(SPARE_ECO)/3_route.def
spare-eco-splice: $(SPARE_ECO)/4_splice.odb
spare-eco-drc: $(SPARE_ECO)/5_drc.txt

# Final files of a clean layout, as the flow makes them: the routed database goes in as the
# filled one, the stock report writes the final database, DEF and netlist,
# sign-off's extraction gives the SPEF, and the stock merge the GDS
SPARE_ECO_FINAL = $(SPARE_ECO)/6_final.txt

$(SPARE_ECO_FINAL): $(FLOW_STAMPS)/spare_final.key $(SPARE_ECO)/4_splice.odb $(SPARE_ECO)/5_drc.txt
	@mkdir -p $(FLOW_RESULTS) $(FLOW_VIEWS) $(FLOW_WORK)/reports/asap7/fabric_router/base
	@rm -f $@ $(addprefix $(FLOW_RESULTS)/6_final.,odb def v spef sdc gds)
	@cp $(SPARE_ECO)/4_splice.odb $(FLOW_RESULTS)/6_1_fill.odb
	@for stage in 5_route 6_1_fill; do cp $(SPARE_ECO_START_SDC) $(FLOW_RESULTS)/$$stage.sdc; done
	$(call spare_eco_step,6_report,$(FLOW_ORFS) do-6_final.sdc do-6_report)
	$(call spare_eco_step,6_extract,$(FLOW_EXTRACT_ENV) LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def SPEF_OUT=$(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_OPENROAD) $(SPARE_ECO_SCRIPTS)/extract.tcl)
	@grep -h "^Extraction:" $(FLOW_LOGS)/eco_6_extract.log
	$(call spare_eco_step,6_final_timing,PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
	  DESIGN_DB=$(FLOW_RESULTS)/6_final.odb SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef SPEF_FAST=$(FLOW_RESULTS)/6_final.spef \
	  TIMING_REPORT=$(FLOW_WORK)/reports/asap7/fabric_router/base/6_final_timing.rpt $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/final_report.tcl)
	@grep -h "^Final:" $(FLOW_LOGS)/eco_6_final_timing.log
	$(call spare_eco_step,6_gds,$(FLOW_ORFS) do-gds)
	@for view in odb def gds v spef sdc; do cp $(FLOW_RESULTS)/6_final.$$view $(FLOW_VIEWS)/6_final.$$view; done
	@grep -v '^#' $(R21_ECO_SPARES) > $(FLOW_VIEWS)/spares.csv
	@( cd $(FLOW_VIEWS) && sha256sum 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc ) > $@
	@echo "Release 2.1: final files in $(FLOW_VIEWS)"

.PHONY: spare-eco-final
spare-eco-final: $(SPARE_ECO_FINAL)

# Extracted timing of release 2.0 and of the patched layout, each mode at every corner
SPARE_ECO_TIMING_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
  PATCH_NETS=$(SPARE_ECO)/1_patch_nets.txt

$(SPARE_ECO)/timing.txt: $(SPARE_ECO_FINAL) $(SPARE_ECO_SCRIPTS)/spare_eco_timing.tcl
	@rm -f $@
	$(call spare_eco_step,timing,for mode in func shift; do \
	  $(SPARE_ECO_TIMING_ENV) DESIGN_DB=$(SPARE_ECO_START_DB) SPEF=$(SPARE_ECO_START_SPEF) TIMING_MODE=$$mode TIMING_LABEL=release_2.0 \
	    TIMING_TABLE=$(SPARE_ECO)/timing_start_$$mode.txt $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/spare_eco_timing.tcl || exit 1; \
	  $(SPARE_ECO_TIMING_ENV) DESIGN_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef TIMING_MODE=$$mode TIMING_LABEL=release_2.1 \
	    TIMING_TABLE=$(SPARE_ECO)/timing_result_$$mode.txt $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/spare_eco_timing.tcl || exit 1; \
	done)
	@( printf '%-10s %-6s %-3s %10s %10s\n' layout mode corner setup hold; \
	   cat $(foreach mode,func shift,$(SPARE_ECO)/timing_start_$(mode).txt $(SPARE_ECO)/timing_result_$(mode).txt) ) > $@
	@grep -h "^Timing:" $(FLOW_LOGS)/eco_timing.log

.PHONY: spare-eco-timing
spare-eco-timing: $(SPARE_ECO)/timing.txt
	@awk '$$4 + 0 < 0 || $$5 + 0 < 0 { bad = 1; print "Release 2.1: negative slack: " $$0 } / limits: / && !/ 0 max slew, 0 max capacitance, 0 max fanout/ { bad = 1; print "Release 2.1: " $$0 } \
	  END { exit bad }' $(SPARE_ECO)/timing.txt || { echo "Release 2.1: timing FAIL"; exit 1; }
	@echo "Release 2.1: timing PASS, every corner of both modes met, no limit violated"

# The stage's own check against release 2.0, and the spare check with spares in use
.PHONY: spare-eco-check
spare-eco-check: $(SPARE_ECO)/0_start.def $(SPARE_ECO_FINAL)
	@echo "Release 2.1: check started, log in $(FLOW_LOGS)/eco_check.log"
	@$(SPARE_ECO_CHECK) --result $(FLOW_VIEWS)/6_final.def > $(FLOW_LOGS)/eco_check.log 2>&1; status=$$?; \
	  grep -v "reading" $(FLOW_LOGS)/eco_check.log; exit $$status
	@SPARES_IN_USE=1 PLATFORM_DIR=$(FLOW_PLATFORM) SPARE_LIST=$(FLOW_VIEWS)/spares.csv SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) \
	  STAGE=release_2.1 DESIGN_DB=$(FLOW_VIEWS)/6_final.odb $(PNR_COMMAND) $(FLOW_REPO)/scripts/check_spares.tcl \
	  > $(FLOW_LOGS)/eco_spares.log 2>&1; status=$$?; grep -h "^Spares: .*\(used\|PASS\|FAIL\)" $(FLOW_LOGS)/eco_spares.log; exit $$status

# The check on spoiled copies of the result, where it must fail with its own
# message: $(1) case under tests/cases, $(2) message expected
define spare_eco_fault
	@mkdir -p $(SPARE_ECO_FAULT)
	@echo "Release 2.1: fault $(1) started, logs in $(FLOW_LOGS)/eco_fault_$(1)_*.log"
	@DESIGN_DB=$(FLOW_VIEWS)/6_final.odb CHECK_EDIT=$(FLOW_CASES)/$(1).tcl DEF_OUT=$(SPARE_ECO_FAULT)/$(1).def \
	  $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/spare_eco_spoil.tcl > $(FLOW_LOGS)/eco_fault_$(1)_spoil.log 2>&1 \
	  || { echo "Release 2.1: fault $(1) did not apply"; tail -5 $(FLOW_LOGS)/eco_fault_$(1)_spoil.log; exit 1; }
	@grep -h "^Fault:" $(FLOW_LOGS)/eco_fault_$(1)_spoil.log
	@if $(SPARE_ECO_CHECK) --result $(SPARE_ECO_FAULT)/$(1).def > $(FLOW_LOGS)/eco_fault_$(1)_check.log 2>&1; then \
	  echo "Release 2.1: the check passed the fault $(1), which must fail"; exit 1; fi
	@grep -q "$(2)" $(FLOW_LOGS)/eco_fault_$(1)_check.log || { echo "Release 2.1: the check failed on $(1) without '$(2)'"; exit 1; }
	@grep -h "FAIL" $(FLOW_LOGS)/eco_fault_$(1)_check.log | head -3
	@echo "Release 2.1: the check failed on fault $(1), as it must"
endef

.PHONY: spare-eco-check-fault
spare-eco-check-fault: $(SPARE_ECO)/0_start.def $(SPARE_ECO_FINAL)
	$(call spare_eco_fault,spare_eco_cell_moved,moved from)
	$(call spare_eco_fault,spare_eco_cell_added,was added)
	$(call spare_eco_fault,spare_eco_cell_removed,was removed)
	$(call spare_eco_fault,spare_eco_cell_resized,resized from)
	$(call spare_eco_fault,spare_eco_clock_pin,clock net .* changed: its pins)
	$(call spare_eco_fault,spare_eco_clock_wire,clock net .* changed: its wires)
	$(call spare_eco_fault,spare_eco_scan_pin,scan net .* changed (pins) and neither the patch nor the repair names it)
	$(call spare_eco_fault,spare_eco_scan_wire,scan net .* changed (wires) and neither the patch nor the repair names it)
	$(call spare_eco_fault,spare_eco_net_rerouted,routed again and neither the patch nor the repair names it)
	@echo "Release 2.1: fault spare_patch_cell started, a patch with a cell line"
	@if PATCH_METAL_ONLY=1 PATCH_FILE=$(FLOW_CASES)/spare_patch_cell.patch PATCH_DB_IN=$(SPARE_ECO_START_DB) \
	    PATCH_DB_OUT=$(SPARE_ECO_FAULT)/spare_patch_cell.odb PATCH_NETS=$(SPARE_ECO_FAULT)/spare_patch_cell_nets.txt \
	    PLATFORM_DIR=$(FLOW_PLATFORM) $(PNR_COMMAND) $(SPARE_ECO_SCRIPTS)/eco_patch_apply.tcl \
	    > $(FLOW_LOGS)/eco_fault_spare_patch_cell.log 2>&1; then \
	  echo "Release 2.1: the patch step took a cell line, which it must refuse"; exit 1; fi
	@grep -h "Patch: FAIL" $(FLOW_LOGS)/eco_fault_spare_patch_cell.log
	@echo "Release 2.1: the patch step refused the cell line, as it must"
	@echo "Release 2.1: fault spares_moved_one started on the result"
	@if SPARES_IN_USE=1 PLATFORM_DIR=$(FLOW_PLATFORM) SPARE_LIST=$(FLOW_VIEWS)/spares.csv SPARE_PREFIX=$(call flow_setting,SPARE_PREFIX) \
	    STAGE=release_2.1 DESIGN_DB=$(FLOW_VIEWS)/6_final.odb CHECK_EDIT=$(FLOW_CASES)/spares_moved_one.tcl \
	    $(PNR_COMMAND) $(FLOW_REPO)/scripts/check_spares.tcl > $(FLOW_LOGS)/eco_fault_spares_moved_one.log 2>&1; then \
	  echo "Release 2.1: the spare check passed a moved spare, which must fail"; exit 1; fi
	@grep -h "Spares: FAIL" $(FLOW_LOGS)/eco_fault_spares_moved_one.log
	@echo "Release 2.1: the spare check failed on the moved spare, as it must"

# The abstract against release 2.0's, with each difference shown
.PHONY: r21-abstract-compare
r21-abstract-compare:
	@$(R2_MAKE) $(R2_BUILD)/handoff/fabric_router.lef
	@$(R21_ECO_MAKE) $(R21_BUILD)/handoff/fabric_router.lef
	@if cmp -s $(R2_BUILD)/handoff/fabric_router.lef $(R21_BUILD)/handoff/fabric_router.lef; then \
	  echo "Views: release 2.1's abstract LEF is identical to release 2.0's"; \
	else diff $(R2_BUILD)/handoff/fabric_router.lef $(R21_BUILD)/handoff/fabric_router.lef | head -40; \
	  echo "Views: release 2.1's abstract LEF differs from release 2.0's in $$(diff $(R2_BUILD)/handoff/fabric_router.lef \
	    $(R21_BUILD)/handoff/fabric_router.lef | grep -c '^[<>]') lines, shown above"; fi

# Release 2.1 from a clean checkout to sign-off: release 2.0's final layout,
# which is the patch's base and the frozen check's start, then revision 2's
# synthesis, the patch and its proof, the metal-only stage with its checks and
# faults, and then sign-off beside the views and the own checks, which it does
# not read, and the worst paths. Each failure is reported, and the target fails
# at the end. The flow's placement and route measurements have no stage to
# measure here.
R21_MEASURES = views layout-picture scan-shift scan-shift-fault views-check views-check-fault clock-report clock-report-fault

.PHONY: signoff-2.1
signoff-2.1:
	@failed=""; \
	$(R2_MAKE) final || failed="$$failed release-2.0-final"; \
	for target in synth patch patch-check patch-fault; do $(R21_ECO_MAKE) $$target || failed="$$failed $$target"; done; \
	$(R21_ECO_MAKE) spare-eco-drc spare-eco-final spare-eco-timing spare-eco-check || failed="$$failed metal-only-stage"; \
	$(R21_ECO_MAKE) spare-eco-check-fault || failed="$$failed metal-only-faults"; \
	mkdir -p $(R21_BUILD)/logs; echo "Release 2.1: sign-off run started, log in $(R21_BUILD)/logs/signoff.log"; \
	( cd $(FLOW_REPO) && signoff run $(R21_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) ) > $(R21_BUILD)/logs/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory r21-abstract-compare || failed="$$failed abstract"; \
	for check in $(R21_MEASURES); do $(R21_ECO_MAKE) -j3 $$check || failed="$$failed $$check"; done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -3 $(R21_BUILD)/logs/signoff.log; \
	$(R21_ECO_MAKE) worst-paths || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "Release 2.1: failed:$$failed"; exit 1; fi; \
	echo "Release 2.1: signed off, and every measurement passed"
