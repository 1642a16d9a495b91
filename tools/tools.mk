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

# Equivalence of the last CI netlist (global placement) with the RTL. The
# checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below.
FLOW_EQUIV = $(shell mkdir -p $(FLOW_BUILD) && cd $(FLOW_BUILD) && pwd -P)/eqcheck
EQUIV_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
  $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: ci-equivalence
ci-equivalence: $(FLOW_GP_NETLIST) $(FLOW_NETLIST)
	@case "$(FLOW_EQUIV)" in /?*/eqcheck) ;; *) echo "Error: no build folder for the equivalence check"; exit 1;; esac
	@rm -rf $(FLOW_EQUIV) && mkdir -p $(FLOW_EQUIV)/in/lib $(FLOW_LOGS)
	@for lib in $(filter-out %fakeram% %FAKE%,$(EQUIV_LIBS)); do \
	  name=$$(basename $$lib .gz); if [ $$lib != $${lib%.gz} ]; then gunzip -c $$lib > $(FLOW_EQUIV)/in/lib/$$name; else cp $$lib $(FLOW_EQUIV)/in/lib/$$name; fi; done
	@echo "Flow: equivalence reference from the RTL"
	@$(SYNTH_EXE) ref --top fabric_router --remove-port scan_out \
	  --lib $(FLOW_EQUIV)/in/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(FLOW_EQUIV)/in/lib/fakeregfile_128x64.lib \
	  --findings $(FLOW_EQUIV)/in/ref.findings -o $(FLOW_EQUIV)/in/ref.v $(RTL_FILES) > $(FLOW_LOGS)/eqcheck_ref.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/eqcheck_ref.log; exit 1; }
	@tclsh $(TOOLS_DIR)/eqcheck_netlist.tcl $(FLOW_GP_NETLIST) $(FLOW_EQUIV)/in/net.v scan_out
	@cp -r $(FLOW_SYNTH)/stages $(FLOW_EQUIV)/in/stages
	@( echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'fabric_router'"; \
	   echo "verilog_design2_top: 'fabric_router'"; \
	   echo "liberty_files: [$$(cd $(FLOW_EQUIV) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'scan_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(FLOW_NUM_CORES)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'" ) > $(FLOW_EQUIV)/job.yaml
	@echo "Flow: equivalence check started, log in $(FLOW_EQUIV)/eqcheck.log"
	@cd $(FLOW_EQUIV) && $(EQUIV_EXE) --config job.yaml > $(FLOW_LOGS)/eqcheck.log 2>&1; status=$$?; \
	  tail -5 $(FLOW_LOGS)/eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "Flow: equivalence check FAILED (exit $$status)"; exit 1; fi
	@echo "Flow: equivalence check passed"
