# Fabric router build

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/release_2_0.mk
include flow/release_2_1.mk
include flow/release_3_0.mk
include flow/revision_3.mk
include formal/model.mk

SIGNOFF_CONFIG = signoff/fabric_router.toml

.PHONY: help bench bench-3.0 bench-2.0 bench-1.1 bench-faults bench-revision-faults ci signoff signoff-1.1 signoff-releases

help:
	@echo "make bench      testbench runs on revision 3's RTL"
	@echo "make bench-3.0  testbench runs on release 3.0's design file (revision 2)"
	@echo "make bench-2.0  testbench runs on revision 1's RTL, that of releases 1.2 and 2.0"
	@echo "make bench-1.1  testbench runs on release 1.1's RTL"
	@echo "make bench-faults  edited copies of the RTL that the bench's own checks must stop"
	@echo "make bench-revision-faults  the runs of the two faults mended in revision 3, which must fail on revision 2"
	@echo "make model      Murphi models of the credit protocol and the buffer pipeline"
	@echo "make synth      synthesis and the cell-list check"
	@echo "make place      floorplan and placement"
	@echo "make final      every stage to GDS, the ECO stage included"
	@echo "make check-cells-final  the cell-list check on the final netlist and DEF, each instance against its role's list"
	@echo "make ci         the checks that run on every landing"
	@echo "make rev1-patch revision 1's ECO patch generated again and compared with eco/revision_1.patch"
	@echo "make rev1-patch-check  the patch applied to the final netlist and proved equal to revision 1's synthesis"
	@echo "make rev1-eco   revision 1's patch on release 1.1's routed layout, and its check"
	@echo "make rev1-eco-fault  the patch check on wrong patches, where it must fail"
	@echo "make views      hand-off views of the routed block: GDS, DEF, netlist, SPEF, SDC, LEF, Liberty for setup and hold"
	@echo "make views-check  each view read back in a fresh session, failing where a timing view is optimistic"
	@echo "make signoff    both parts of revision 3 from a clean checkout: release 2.2 at 900 MHz, then release 3.1 at 1 GHz"
	@echo "make signoff-2.2  release 2.2 alone: layout, views, own measurements and sign-off"
	@echo "make signoff-3.1  release 3.1 alone, with release 2.2's layout as its frozen start"
	@echo "make signoff-1.1  release 1.1: every stage from a clean checkout to GDS, the views and own measurements, then sign-off"
	@echo "make signoff-rev1  revision 1: synthesis, patch, ECO layout, views, checks and sign-off on release 1.1's layout"
	@echo "make signoff-releases  both of the above in one piece"

# Testbench runs on revision 3's RTL, on revision 2's, on revision 1's and on release 1.1's
bench:
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS))

bench-3.0:
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --design designs/fabric_router_3_0.json

bench-2.0:
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --design designs/fabric_router_2_0.json

bench-1.1:
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --design designs/fabric_router_1_1.json

# Edited copies of the RTL, each of which must be stopped by the check that it
# names. BENCH_FAULT_JOBS cases run side by side, each in its own folder.
BENCH_FAULT_CASES = $(sort $(wildcard tests/cases/bench_*.sed))
BENCH_FAULT_JOBS ?= 1

bench-faults:
	@$(MAKE) --no-print-directory -k -O -j$(BENCH_FAULT_JOBS) $(addprefix bench-fault/,$(BENCH_FAULT_CASES)) \
	  || { echo "bench faults not caught: see the FAIL lines above"; exit 1; }
	@echo "every bench fault was caught by its check"

bench-fault/%:
	@bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --fault $* || { echo "FAIL bench fault $* was not caught"; exit 1; }

# The runs of the faults that revision 3 mends, on revision 2's design file, where
# each must be stopped by its own check: the bench's line for the transmit fields
# in reset, and the output unit's deficit assertion for the weight write
BENCH_DEFICIT_LINE = $(shell grep -n 'live |-> spent < round_quantum' rtl/rtr_output_unit.sv | cut -d: -f1)

bench-revision-faults:
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --design designs/fabric_router_3_0.json \
	  --expect "tx fields not 0 while tx_valid is 0, cycle 3 after rst_n fell" main:reset_sideband
	bash tb/run_bench.sh $(if $(BENCH_JOBS),--jobs $(BENCH_JOBS)) --design designs/fabric_router_3_0.json \
	  --expect "rtr_output_unit.sv:$(BENCH_DEFICIT_LINE): Assertion failed" main:weight_edge

# Checks of every landing
ci:
	sh scripts/ci.sh

# Both parts of revision 3, one sign-off run at a time. Each failure is
# reported, and the target fails at the end.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-2.2 || failed="$$failed release-2.2"; \
	$(MAKE) --no-print-directory signoff-3.1 || failed="$$failed release-3.1"; \
	if [ -n "$$failed" ]; then echo "Revision 3: failed:$$failed"; exit 1; fi; \
	echo "Revision 3: both parts signed off"

# Release 1.1: every stage to GDS, the views and own measurements, then the sign-off command
signoff-1.1: signoff-all

# Releases 1.1 and 1.2 in one piece: release 1.1's layout and sign-off, then
# revision 1 on that layout. Each failure is reported, and the target fails at the end.
signoff-releases:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1.1 || failed="$$failed release-1.1"; \
	$(MAKE) --no-print-directory signoff-rev1 || failed="$$failed revision-1"; \
	if [ -n "$$failed" ]; then echo "Releases: failed:$$failed"; exit 1; fi; \
	echo "Releases: both signed off"
