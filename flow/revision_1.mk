# Revision 1: the patch applied to release 1.1's routed database

REV1_ECO = $(REV1_BUILD)/eco
REV1_REPAIR = $(REV1_ECO)/repair
REV1_LOGS = $(REV1_BUILD)/logs
REV1_STAMPS = $(REV1_BUILD)/stamps
REV1_FAULT = $(REV1_BUILD)/eco_fault
REV1_START_DB = $(FLOW_RESULTS)/6_final.odb
REV1_START_SDC = $(FLOW_RESULTS)/6_final.sdc
REV1_SCRIPTS = $(FLOW_REPO)/flow/scripts
REV1_LISTS = $(addprefix $(FLOW_PLATFORM)/lists/,logic.txt tie.txt scan.txt hold.txt clock_gate.txt filler.txt)
REV1_ECO_CHECK = python3 $(REV1_SCRIPTS)/eco_patch_check.py --fillers $(FLOW_PLATFORM)/lists/filler.txt \
  --lef $(foreach flavor,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Run a step with its log and its time. A failed step's database is moved aside.
# $(1) log name, $(2) commands
define rev1_step
	@mkdir -p $(REV1_LOGS) $(REV1_ECO)
	@rm -f $@ $(basename $@)_failed$(suffix $@)
	@echo "Revision 1: $(1) started, log in $(REV1_LOGS)/$(1).log"
	@start=$$(date +%s); ( $(2) ) > $(REV1_LOGS)/$(1).log 2>&1 || { \
	  if [ -f $@ ]; then mv $@ $(basename $@)_failed$(suffix $@); fi; \
	  echo "Revision 1: $(1) failed, see $(REV1_LOGS)/$(1).log"; tail -20 $(REV1_LOGS)/$(1).log; exit 1; }; \
	  echo "Revision 1: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Stage keys, on the contents of release 1.1's database, the patch and the scripts
$(REV1_STAMPS)/eco_start.key: $(FLOW_RESULTS)/6_final.def flow-force
	$(call flow_key,$(REV1_START_DB) $(REV1_START_SDC),,)

$(REV1_STAMPS)/eco_patch.key: $(REV1_STAMPS)/eco_start.key flow-force
	$(call flow_key,$(REV1_PATCH) $(REV1_SCRIPTS)/eco_patch_apply.tcl $(REV1_LISTS),$(FLOW_NUM_CORES),$(REV1_STAMPS)/eco_start.key)

$(REV1_STAMPS)/eco_place.key: $(REV1_STAMPS)/eco_patch.key flow-force
	$(call flow_key,$(REV1_SCRIPTS)/eco_patch_place.tcl,,$(REV1_STAMPS)/eco_patch.key)

$(REV1_STAMPS)/eco_route.key: $(REV1_STAMPS)/eco_place.key flow-force
	$(call flow_key,$(REV1_SCRIPTS)/eco_patch_route.tcl,,$(REV1_STAMPS)/eco_place.key)

$(REV1_STAMPS)/eco_fill.key: $(REV1_STAMPS)/eco_route.key flow-force
	$(call flow_key,$(REV1_SCRIPTS)/eco_patch_fill.tcl,,$(REV1_STAMPS)/eco_route.key)

$(REV1_STAMPS)/repair.key: $(REV1_STAMPS)/eco_fill.key flow-force
	$(call flow_key,$(ECO_SCRIPTS) $(FLOW_SDC),$(call flow_setting,HOLD_DELAY_CELLS) $(call flow_setting,EXTRACTION_CUT_RESISTANCE),$(REV1_STAMPS)/eco_fill.key)

# Apply the patch: new nets and cells, pins connected, cells dropped, supply pins joined
$(REV1_ECO)/1_patch.odb: $(REV1_STAMPS)/eco_patch.key
	$(call rev1_step,1_patch,PATCH_FILE=$(REV1_PATCH) PATCH_DB_IN=$(REV1_START_DB) PATCH_DB_OUT=$@ \
	  PATCH_NETS=$(REV1_ECO)/1_patch_nets.txt PLATFORM_DIR=$(FLOW_PLATFORM) $(PNR_COMMAND) $(REV1_SCRIPTS)/eco_patch_apply.tcl)
	@grep -h "^Patch:" $(REV1_LOGS)/1_patch.log

# Place the new cells beside their loads, every other cell locked
$(REV1_ECO)/2_place.odb: $(REV1_STAMPS)/eco_place.key $(REV1_ECO)/1_patch.odb
	$(call rev1_step,2_place,STEP_DB_IN=$(REV1_ECO)/1_patch.odb STEP_DB_OUT=$@ $(PNR_COMMAND) $(REV1_SCRIPTS)/eco_patch_place.tcl)
	@grep -h "^Patch place:" $(REV1_LOGS)/2_place.log

# Route the changed nets again
$(REV1_ECO)/3_route.odb: $(REV1_STAMPS)/eco_route.key $(REV1_ECO)/2_place.odb
	$(call rev1_step,3_route,STEP_DB_IN=$(REV1_ECO)/2_place.odb STEP_DB_OUT=$@ PATCH_NETS=$(REV1_ECO)/1_patch_nets.txt \
	  ROUTE_WORK=$(REV1_ECO) $(PNR_COMMAND) $(REV1_SCRIPTS)/eco_patch_route.tcl)
	@grep -h "^Patch route:" $(REV1_LOGS)/3_route.log

# Fill the rows again
$(REV1_ECO)/4_fill.odb: $(REV1_STAMPS)/eco_fill.key $(REV1_ECO)/3_route.odb
	$(call rev1_step,4_fill,STEP_DB_IN=$(REV1_ECO)/3_route.odb STEP_DB_OUT=$@ PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(PNR_COMMAND) $(REV1_SCRIPTS)/eco_patch_fill.tcl)
	@grep -h "^Patch fill:" $(REV1_LOGS)/4_fill.log

# The flow's own ECO on the patched layout, called as the eco target calls it
$(REV1_ECO)/5_repair.odb: $(REV1_STAMPS)/repair.key $(REV1_ECO)/4_fill.odb
	$(call rev1_step,5_repair,$(FLOW_EXTRACT_ENV) $(DIE_ENV) EXTRACT_COMMAND="$(FLOW_OPENROAD) $(FLOW_REPO)/flow/scripts/extract.tcl" \
	  HOLD_DELAY_CELLS="$(call flow_setting,HOLD_DELAY_CELLS)" ECO_DB_IN=$(REV1_ECO)/4_fill.odb \
	  ECO_DB_OUT=$@ ECO_REPORT=$(REV1_REPAIR)/eco_report.txt $(PNR_COMMAND) $(FLOW_REPO)/flow/scripts/eco.tcl)
	@touch $@
	@cp $(REV1_START_SDC) $(REV1_ECO)/5_repair.sdc
	@grep -h "^ECO:" $(REV1_LOGS)/5_repair.log

.PHONY: rev1-eco-patch rev1-eco-place rev1-eco-route rev1-eco-fill rev1-eco-repair
rev1-eco-patch: $(REV1_ECO)/1_patch.odb
rev1-eco-place: $(REV1_ECO)/2_place.odb
rev1-eco-route: $(REV1_ECO)/3_route.odb
rev1-eco-fill: $(REV1_ECO)/4_fill.odb
rev1-eco-repair: $(REV1_ECO)/5_repair.odb

# Layouts as DEF for the check
$(REV1_ECO)/0_start.def: $(REV1_STAMPS)/eco_start.key
	$(call rev1_step,start_def,DESIGN_DB=$(REV1_START_DB) DEF_OUT=$@ $(PNR_COMMAND) $(REV1_SCRIPTS)/write_def.tcl)

$(REV1_ECO)/%.def: $(REV1_ECO)/%.odb
	$(call rev1_step,$*_def,DESIGN_DB=$< DEF_OUT=$@ $(PNR_COMMAND) $(REV1_SCRIPTS)/write_def.tcl)

# Check the filled and the repaired layout against release 1.1
.PHONY: rev1-eco rev1-eco-check rev1-eco-fault
rev1-eco-check: $(REV1_ECO)/0_start.def $(REV1_ECO)/4_fill.def $(REV1_ECO)/5_repair.def
	@echo "Revision 1: check of 4_fill started, log in $(REV1_LOGS)/check_fill.log"
	@$(REV1_ECO_CHECK) --placed --start $(REV1_ECO)/0_start.def --result $(REV1_ECO)/4_fill.def --patch $(REV1_PATCH) \
	  > $(REV1_LOGS)/check_fill.log 2>&1; status=$$?; grep -v " routed again (" $(REV1_LOGS)/check_fill.log; exit $$status
	@echo "Revision 1: check of 5_repair started, log in $(REV1_LOGS)/check_repair.log"
	@$(REV1_ECO_CHECK) --placed --start $(REV1_ECO)/0_start.def --result $(REV1_ECO)/5_repair.def --patch $(REV1_PATCH) \
	  --repair-report $(REV1_REPAIR)/eco_report.txt > $(REV1_LOGS)/check_repair.log 2>&1; status=$$?; \
	  grep -v " routed again (" $(REV1_LOGS)/check_repair.log; exit $$status

rev1-eco: rev1-eco-check
	@echo "Revision 1: layout in $(REV1_ECO)/5_repair.odb"

# The stage on each test patch under tests/cases, each in a build of its own
REV1_TEST_CASES = buffers hold_drop setup_delay

.PHONY: rev1-eco-test
rev1-eco-test:
	@for case in $(REV1_TEST_CASES); do \
	  echo "Revision 1: test patch $$case"; \
	  $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk rev1-eco REV1_PATCH=$(FLOW_CASES)/eco_patch_$$case.patch \
	    REV1_BUILD=$(FLOW_REPO)/build/rev1_test/$$case || exit 1; \
	done

# The apply and the check on deliberately wrong patches, where the check must
# fail with its own message
# $(1) case name under tests/cases, $(2) message expected
define rev1_fault
	@mkdir -p $(REV1_FAULT)/$(1) $(REV1_LOGS)
	@echo "Revision 1: fault $(1) started, logs in $(REV1_LOGS)/fault_$(1)_*.log"
	@PATCH_FILE=$(FLOW_CASES)/eco_patch_$(1).patch PATCH_DB_IN=$(REV1_START_DB) PATCH_DB_OUT=$(REV1_FAULT)/$(1)/1_patch.odb \
	  PATCH_NETS=$(REV1_FAULT)/$(1)/1_patch_nets.txt PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(PNR_COMMAND) $(REV1_SCRIPTS)/eco_patch_apply.tcl > $(REV1_LOGS)/fault_$(1)_apply.log 2>&1 \
	  || { echo "Revision 1: fault $(1) did not apply"; tail -5 $(REV1_LOGS)/fault_$(1)_apply.log; exit 1; }
	@DESIGN_DB=$(REV1_FAULT)/$(1)/1_patch.odb DEF_OUT=$(REV1_FAULT)/$(1)/1_patch.def \
	  $(PNR_COMMAND) $(REV1_SCRIPTS)/write_def.tcl > $(REV1_LOGS)/fault_$(1)_def.log 2>&1 \
	  || { echo "Revision 1: fault $(1) gave no DEF"; exit 1; }
	@if $(REV1_ECO_CHECK) --start $(REV1_ECO)/0_start.def --result $(REV1_FAULT)/$(1)/1_patch.def \
	    --patch $(FLOW_CASES)/eco_patch_$(1).patch > $(REV1_LOGS)/fault_$(1)_check.log 2>&1; then \
	  echo "Revision 1: the check passed the fault $(1), which must fail"; exit 1; fi
	@grep -q "$(2)" $(REV1_LOGS)/fault_$(1)_check.log || { echo "Revision 1: the check failed on $(1) without '$(2)'"; exit 1; }
	@grep -h "Patch check: FAIL" $(REV1_LOGS)/fault_$(1)_check.log | head -3
	@echo "Revision 1: the check failed on fault $(1), as it must"
endef

# The buffers case's filled layout, checked against a patch that lacks its gate
REV1_FAULT_LAYOUT = $(FLOW_REPO)/build/rev1_test/buffers/eco/4_fill.def
REV1_OVERLOAD = $(FLOW_REPO)/build/rev1_test/setup_overload

rev1-eco-fault: $(REV1_ECO)/0_start.def
	$(call rev1_fault,clock_pin,FAIL clock net clknet_leaf_307__016533_ has other pins)
	$(call rev1_fault,pin_conflict,is not on net eco1_net_1)
	$(call rev1_fault,scan_pin,FAIL scan net _011015_ has other scan pins)
	@$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk REV1_PATCH=$(FLOW_CASES)/eco_patch_buffers.patch \
	  REV1_BUILD=$(FLOW_REPO)/build/rev1_test/buffers $(REV1_FAULT_LAYOUT)
	@echo "Revision 1: fault gate_left_out started, log in $(REV1_LOGS)/fault_gate_left_out_check.log"
	@if $(REV1_ECO_CHECK) --placed --start $(REV1_ECO)/0_start.def --result $(REV1_FAULT_LAYOUT) \
	    --patch $(FLOW_CASES)/eco_patch_gate_left_out.patch > $(REV1_LOGS)/fault_gate_left_out_check.log 2>&1; then \
	  echo "Revision 1: the check passed the fault gate_left_out, which must fail"; exit 1; fi
	@grep -q "net eco1_net_3 routed again, and neither the patch nor the repair names it" $(REV1_LOGS)/fault_gate_left_out_check.log \
	  || { echo "Revision 1: the check failed on gate_left_out without the wires of eco1_net_3"; exit 1; }
	@grep -h "Patch check: FAIL" $(REV1_LOGS)/fault_gate_left_out_check.log | head -5
	@echo "Revision 1: the check failed on fault gate_left_out, as it must"
	@echo "Revision 1: fault setup_overload started, a patch 200 ps late that the repair cannot mend"
	@if $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk REV1_PATCH=$(FLOW_CASES)/eco_patch_setup_overload.patch \
	    REV1_BUILD=$(REV1_OVERLOAD) rev1-eco-repair > $(REV1_LOGS)/fault_setup_overload.log 2>&1; then \
	  echo "Revision 1: the stage passed the fault setup_overload, which must fail"; exit 1; fi
	@grep -q "ECO: FAIL the repairs left setup" $(REV1_LOGS)/fault_setup_overload.log \
	  || { echo "Revision 1: the stage failed on setup_overload without the ECO's setup failure"; tail -5 $(REV1_LOGS)/fault_setup_overload.log; exit 1; }
	@grep -h "ECO: FAIL\|ECO: after, slow" $(REV1_LOGS)/fault_setup_overload.log
	@echo "Revision 1: the stage failed on fault setup_overload, as it must"
