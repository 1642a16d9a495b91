# Tool commands of the flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_SDC_PROCS ?= /opt/signoff/sdc.tcl

# Synthesis
SYNTH_EXE ?= $(shell command -v gatesyn)
SYNTH_SCRIPT_FILE = $(TOOLS_DIR)/synth.tcl
SYNTH_COMMAND = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# Place and route, with OpenROAD's command line and Tcl
PNR_EXE ?= $(shell command -v laypnr)
PNR_COMMAND = $(PNR_EXE) -exit -no_init -threads $(FLOW_NUM_CORES)

# Tree builder bounds beyond OpenROAD's options: all skew, and slew at the registers
flow_tool_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(FLOW_REPO)/flow/config.mk)
CTS_TOOL_ARGS = -max_skew $(call flow_tool_setting,CTS_MAX_SKEW) -max_sink_slew $(call flow_tool_setting,CTS_MAX_SINK_SLEW)

# Equivalence
EQUIV_EXE ?= $(shell command -v eqcheck)

# Fail at once where a tool is missing, as a check that cannot run must fail
tools-present:
	@for tool in "$(SYNTH_EXE)" "$(PNR_EXE)" "$(EQUIV_EXE)"; do \
	  if [ -z "$$tool" ] || [ ! -x "$$tool" ]; then echo "Error: a flow tool is missing from PATH"; exit 1; fi; \
	done

# Synthesis of the RTL list at the slow corner
# $(1) platform folder, $(2) output folder, $(3) file with the RTL list
define synth_run
$(SYNTH_COMMAND) platform=$(1) out=$(2) sdc=$(FLOW_REPO)/constraints/fabric_router.sdc \
  signoff_sdc=$(SIGNOFF_SDC_PROCS) files=$(3) top=fabric_router threads=$(FLOW_NUM_CORES) $(4)
endef

.PHONY: tools-present

# Equivalence of the last CI netlist (global placement) with the RTL, in two
# steps: the RTL against the synthesized netlist, whose synthesis stages guide
# the search, then that netlist against the placed one, register by register.
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
EQUIV_BUILD ?= $(FLOW_REPO)/build/equiv
FLOW_EQUIV = $(shell mkdir -p $(EQUIV_BUILD) && cd $(EQUIV_BUILD) && pwd -P)
EQUIV_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
  $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# Job lines of both steps: scan_en is held at 0 (test_mode stays free), both
# clocks count, and the control rule is off, so glitches and crossings are not
# judged here
define equiv_job_common
echo "verilog_design1_top: 'fabric_router'"; \
echo "verilog_design2_top: 'fabric_router'"; \
echo "liberty_files: [$$(ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
echo "clock: ['clk', 'scan_clk']"; \
echo "control_rule: off"; \
echo "constants: {scan_en: 0}"; \
echo "threads: $(FLOW_NUM_CORES)"
endef

.PHONY: ci-equivalence
ci-equivalence: $(FLOW_GP_NETLIST) $(FLOW_NETLIST)
	@case "$(FLOW_EQUIV)" in /?*/equiv*) ;; *) echo "Error: no build folder for the equivalence check"; exit 1;; esac
	@rm -rf $(FLOW_EQUIV) && mkdir -p $(FLOW_EQUIV)/in/lib
	@for lib in $(filter-out %fakeram% %FAKE%,$(EQUIV_LIBS)); do \
	  name=$$(basename $$lib .gz); if [ $$lib != $${lib%.gz} ]; then gunzip -c $$lib > $(FLOW_EQUIV)/in/lib/$$name; else cp $$lib $(FLOW_EQUIV)/in/lib/$$name; fi; done

	@echo "Equivalence: reference from the RTL"
	@$(SYNTH_EXE) ref --top fabric_router --remove-port scan_out \
	  --lib $(FLOW_EQUIV)/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(FLOW_EQUIV)/in/lib/fakeregfile_128x64.lib \
	  --findings $(FLOW_EQUIV)/in/ref.findings -o $(FLOW_EQUIV)/in/ref.v $(RTL_FILES) > $(FLOW_EQUIV)/ref.log 2>&1 \
	  || { tail -5 $(FLOW_EQUIV)/ref.log; exit 1; }
	@tclsh $(TOOLS_DIR)/eqcheck_findings.tcl $(FLOW_EQUIV)/in/ref.findings $(FLOW_EQUIV)/golden_x.yaml

	@tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(FLOW_NETLIST) $(FLOW_EQUIV)/in/synth.v scan_out
	@tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(FLOW_GP_NETLIST) $(FLOW_EQUIV)/in/net.v scan_out
	@cp -r $(FLOW_SYNTH)/stages $(FLOW_EQUIV)/in/stages

# Write the RTL step: free registers, each power-up of the netlist one of the RTL's
	@cd $(FLOW_EQUIV) && ( \
	   echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	   $(equiv_job_common); \
	   echo "mode: replace"; \
	   cat golden_x.yaml; \
	   echo "coarse_cells: true"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 600"; \
	   echo "report_json: 'rtl_report.json'"; \
	   echo "log_file: 'rtl_eqcheck.log'" ) > rtl.yaml

# Write the placement step: registers paired by name, from the first frame
	@cd $(FLOW_EQUIV) && ( \
	   echo "input_paths: ['in/synth.v', 'in/net.v']"; \
	   $(equiv_job_common); \
	   echo "registers: paired"; \
	   echo "budget_wall_s: 300"; \
	   echo "report_json: 'place_report.json'"; \
	   echo "log_file: 'place_eqcheck.log'" ) > place.yaml

# Run both steps, and pass only on exit 0 of each
	@cd $(FLOW_EQUIV) && failed=""; \
	for step in rtl place; do \
	  echo "Equivalence: step $$step started, log in $(FLOW_EQUIV)/$$step.out"; \
	  start=$$(date +%s); \
	  $(EQUIV_EXE) --config $$step.yaml > $$step.out 2>&1; status=$$?; \
	  if grep -q "Verdict:" $$step.out; then grep -h "Verdict:" $$step.out | sed "s/^.*Verdict:/Equivalence: step $$step:/"; else tail -5 $$step.out; fi; \
	  echo "Equivalence: step $$step ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "Flow: equivalence check FAILED in step$$failed"; exit 1; fi
	@echo "Flow: equivalence check passed"

# Four-state reset check: no control output unknown after reset, in the
# simulator that runs four states; its fault run holds no reset and must fail
FOUR_STATE_EXE ?= $(shell command -v poppy)
FOUR_STATE_BUILD = $(FLOW_REPO)/build/reset_x
FOUR_STATE_DESIGN ?= design.json

.PHONY: four-state
four-state:
	@[ -n "$(FOUR_STATE_EXE)" ] || { echo "Error: the four-state simulator is missing from PATH"; exit 1; }
	@mkdir -p $(FOUR_STATE_BUILD)
	@( cd $(FLOW_REPO) && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(FOUR_STATE_DESIGN) && \
	   echo macros/fakeregfile_128x64.sv && echo tb/cells/icg_model.sv && echo tb/reset_x_tb.sv ) > $(FOUR_STATE_BUILD)/files.f
	@echo "Four-state: reset check started, log in $(FOUR_STATE_BUILD)/run.log"
	@cd $(FLOW_REPO) && $(FOUR_STATE_EXE) sim -f $(FOUR_STATE_BUILD)/files.f --top reset_x_tb --seed 1 \
	  > $(FOUR_STATE_BUILD)/run.log 2>&1 || { tail -5 $(FOUR_STATE_BUILD)/run.log; echo "Four-state: FAIL"; exit 1; }
	@grep -q "^BENCH PASS" $(FOUR_STATE_BUILD)/run.log || { echo "Four-state: FAIL, no pass line"; exit 1; }
	@grep "^reset_x:" $(FOUR_STATE_BUILD)/run.log
	@if cd $(FLOW_REPO) && $(FOUR_STATE_EXE) sim -f $(FOUR_STATE_BUILD)/files.f --top reset_x_tb --seed 1 \
	    +reset_cycles=0 > $(FOUR_STATE_BUILD)/fault.log 2>&1; then \
	  echo "Four-state: the run without reset passed, which it must not"; exit 1; fi
	@echo "Four-state: PASS, and the run without reset fails as it must"

# Equivalence of a netlist with a synthesized one, registers paired by name,
# as the placement step of ci-equivalence runs it. The call fails unless the
# checker exits with the status expected: 0 for equal, 1 for a difference found.
# $(1) work folder (real path, named equiv*), $(2) golden netlist, $(3) candidate netlist, $(4) label, $(5) status expected
define equiv_paired
	@case "$(1)" in /?*/equiv*) ;; *) echo "Error: no build folder for the equivalence check"; exit 1;; esac
	@for file in $(2) $(3); do [ -f $$file ] || { echo "Error: no netlist $$file"; exit 1; }; done
	@rm -rf $(1) && mkdir -p $(1)/in/lib
	@for lib in $(filter-out %fakeram% %FAKE%,$(EQUIV_LIBS)); do \
	  name=$$(basename $$lib .gz); if [ $$lib != $${lib%.gz} ]; then gunzip -c $$lib > $(1)/in/lib/$$name; else cp $$lib $(1)/in/lib/$$name; fi; done
	@tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(2) $(1)/in/golden.v scan_out
	@tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(3) $(1)/in/candidate.v scan_out
	@cd $(1) && ( \
	   echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	   $(equiv_job_common); \
	   echo "registers: paired"; \
	   echo "budget_wall_s: 900"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'" ) > job.yaml
	@echo "Equivalence: $(4) started, log in $(1)/run.out"
	@cd $(1) && start=$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > run.out 2>&1; status=$$?; \
	  if grep -q "Verdict:" run.out; then grep -h "Verdict:" run.out | sed "s/^.*Verdict:/Equivalence: $(4):/"; else tail -5 run.out; fi; \
	  grep -h "Found difference for PO:" run.out | head -3 | sed "s/^.*Found difference for PO:/Equivalence: differs at/"; \
	  echo "Equivalence: $(4) ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne $(5) ]; then echo "Equivalence: $(4) FAILED, exit $$status where $(5) is expected"; exit 1; fi
endef
