# Revision 1: final database, extraction, GDS, hand-off views and sign-off

REV1_VARIANT ?= rev1
REV1_STAMPS = $(REV1_BUILD)/stamps
REV1_LOGS = $(REV1_BUILD)/logs
REV1_RESULTS = $(FLOW_WORK)/results/asap7/fabric_router/$(REV1_VARIANT)
REV1_REPORTS = $(FLOW_WORK)/reports/asap7/fabric_router/$(REV1_VARIANT)
REV1_VIEWS = $(REV1_BUILD)/results
REV1_REPAIRED_DB ?= $(REV1_BUILD)/eco/5_repair.odb
REV1_REPAIRED_KEY ?= $(REV1_STAMPS)/repair.key
REV1_FINAL = $(addprefix $(REV1_VIEWS)/,1_synth.v 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc)
REV1_HANDOFF = $(REV1_BUILD)/handoff
REV1_SIGNOFF_CONFIG = signoff/fabric_router_rev1.toml
REV1_SIGNOFF_DIR = $(FLOW_REPO)/build/signoff/fabric_router-rev1

# Revision 1's netlist, synthesized in its own build; the synthesis is keyed by content
$(REV1_SYNTH_NETLIST): flow-force
	@$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk FLOW_BUILD=$(REV1_BUILD) FLOW_DESIGN=designs/fabric_router_2_0.json $@

# Final database of the repaired layout, as the flow's final stage makes it,
# in the flow variant of revision 1
$(REV1_STAMPS)/final.key: flow-force
	$(call flow_key,$(FINAL_SCRIPTS),$(call flow_config_part,/^# Final report$$/,/^# Targets of the measurements/),$(REV1_REPAIRED_KEY))

$(REV1_RESULTS)/6_final.def: $(REV1_STAMPS)/final.key $(REV1_REPAIRED_DB)
	@mkdir -p $(REV1_RESULTS) $(REV1_REPORTS)
	@cp $(REV1_REPAIRED_DB) $(REV1_RESULTS)/5_route.odb
	@cp $(FLOW_RESULTS)/5_route.sdc $(REV1_RESULTS)/5_route.sdc
	$(call flow_step,rev1_final,$(FLOW_ORFS) FLOW_VARIANT=$(REV1_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call flow_step,rev1_extract,$(FLOW_EXTRACT_ENV) LAYOUT_DEF=$@ SPEF_OUT=$(REV1_RESULTS)/6_final.spef \
	  $(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/extract.tcl)
	@grep -h "^Extraction:" $(FLOW_LOGS)/rev1_extract.log
	$(call flow_step,rev1_final_timing,PLATFORM_DIR=$(FLOW_PLATFORM) BUFFER_MACRO=$(call flow_setting,BUFFER_MACRO) FLOW_SDC_FILE=$(FLOW_SDC) \
	  DESIGN_DB=$(REV1_RESULTS)/6_final.odb SPEF_SLOW=$(REV1_RESULTS)/6_final.spef SPEF_FAST=$(REV1_RESULTS)/6_final.spef \
	  TIMING_REPORT=$(REV1_REPORTS)/6_final_timing.rpt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/final_report.tcl)
	@grep -h "^Final:" $(FLOW_LOGS)/rev1_final_timing.log | sed 's/^Final:/Final (revision 1):/'

$(REV1_RESULTS)/6_final.gds: $(REV1_RESULTS)/6_final.def
	$(call flow_step,rev1_gds,$(FLOW_ORFS) FLOW_VARIANT=$(REV1_VARIANT) do-gds)

$(REV1_FINAL): $(REV1_RESULTS)/6_final.gds $(REV1_SYNTH_NETLIST)
	@mkdir -p $(REV1_VIEWS)
	@cp $(REV1_SYNTH_NETLIST) $(REV1_VIEWS)/1_synth.v
	@for view in def gds v spef sdc; do cp $(REV1_RESULTS)/6_final.$$view $(REV1_VIEWS)/6_final.$$view; done
	@echo "Flow: revision 1's final views in $(REV1_VIEWS)"

.PHONY: rev1-final
rev1-final: $(REV1_FINAL)

# The flow's view and check targets, run on revision 1's final views. Its
# GDS is marked old, so that none of release 1.1's stages is remade for them.
REV1_VIEW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk -o $(REV1_RESULTS)/6_final.gds \
  FLOW_RESULTS=$(REV1_RESULTS) FLOW_VIEWS=$(REV1_VIEWS) FLOW_HANDOFF=$(REV1_HANDOFF) FLOW_HANDOFF_WORK=$(REV1_BUILD)/handoff_work \
  FLOW_LOGS=$(REV1_LOGS) FLOW_MEASURE=$(REV1_BUILD)/measure WORST_PATHS=$(REV1_BUILD)/worst_paths \
  SIGNOFF_RUN_DIR=$(REV1_SIGNOFF_DIR)
REV1_CHECKS = clock-report scan-shift views-check views-check-fault

.PHONY: rev1-views rev1-abstract-same rev1-checks
rev1-views: $(REV1_FINAL)
	@$(REV1_VIEW_MAKE) -j$(FLOW_CHECK_JOBS) views

# The pins, outline and obstructions of the block do not change with revision 1
rev1-abstract-same: rev1-views $(FLOW_HANDOFF)/fabric_router.lef
	@if cmp -s $(FLOW_HANDOFF)/fabric_router.lef $(REV1_HANDOFF)/fabric_router.lef; then \
	  echo "Views: revision 1's abstract LEF is identical to release 1.1's"; \
	else diff $(FLOW_HANDOFF)/fabric_router.lef $(REV1_HANDOFF)/fabric_router.lef | head -20; \
	  echo "Views: FAIL revision 1's abstract LEF differs from release 1.1's"; exit 1; fi

rev1-checks: $(REV1_FINAL)
	@failed=""; for check in $(REV1_CHECKS); do $(REV1_VIEW_MAKE) -j$(FLOW_CHECK_JOBS) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "Flow: revision 1 failed:$$failed"; exit 1; fi

# Revision 1 from release 1.1's final layout to sign-off. Each failure is
# reported, and the target fails at the end.
.PHONY: signoff-rev1
signoff-rev1: $(REV1_FINAL)
	@failed=""; \
	for check in rev1-patch rev1-patch-check rev1-patch-fault rev1-eco-fault rev1-abstract-same rev1-checks; do $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk $$check || failed="$$failed $$check"; done; \
	echo "Flow: revision 1's sign-off run started, log in $(REV1_LOGS)/signoff.log"; mkdir -p $(REV1_LOGS); \
	( cd $(FLOW_REPO) && signoff run $(REV1_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) ) > $(REV1_LOGS)/signoff.log 2>&1 || failed="$$failed signoff"; \
	tail -3 $(REV1_LOGS)/signoff.log; \
	$(REV1_VIEW_MAKE) worst-paths || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "Flow: revision 1 failed:$$failed"; exit 1; fi; \
	echo "Flow: revision 1's sign-off and every measurement passed"
