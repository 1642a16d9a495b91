# Revision 1: its synthesis, and the patch on release 1.1's final netlist

REV1_BUILD = $(FLOW_REPO)/build/rev1
REV1_SYNTH_NETLIST = $(REV1_BUILD)/synth/fabric_router.v
REV1_PATCH = $(FLOW_REPO)/eco/revision_1.patch

# Synthesize revision 1 with the unchanged synthesis script, in a build of its own
.PHONY: rev1-synth
rev1-synth: $(REV1_SYNTH_NETLIST)

# Patch generation from release 1.1's final netlist and revision 1's synthesis
REV1_OLD_NETLIST ?= $(FLOW_VIEWS)/6_final.v
REV1_PATCH_BUILD = $(shell mkdir -p $(REV1_BUILD)/patch && cd $(REV1_BUILD)/patch && pwd -P)
REV1_PATCH_SCRIPT = python3 $(FLOW_REPO)/scripts/eco_patch.py
REV1_CHANGES = --change "g_port[2].=rtl/rtr_input_unit.sv, slot_routed of port 2 (twin_loop)" \
  --change "u_ahb_regs.=rtl/rtr_ahb_regs.sv, group_value of INFO, read data bit 8"

.PHONY: rev1-patch rev1-patch-check rev1-patch-fault
rev1-patch: $(FLOW_PLATFORM)/config.mk $(REV1_OLD_NETLIST) $(REV1_SYNTH_NETLIST)
	@[ -f $(REV1_OLD_NETLIST) ] || { echo "ECO patch: no final netlist $(REV1_OLD_NETLIST), run make final"; exit 1; }
	@[ -f $(REV1_SYNTH_NETLIST) ] || { echo "ECO patch: no netlist $(REV1_SYNTH_NETLIST), run make rev1-synth"; exit 1; }
	$(REV1_PATCH_SCRIPT) generate --old $(REV1_OLD_NETLIST) --new $(REV1_SYNTH_NETLIST) \
	  --liberty $(FLOW_PLATFORM)/lib/NLDM --lists $(FLOW_PLATFORM)/lists $(REV1_CHANGES) -o $(REV1_PATCH_BUILD)/revision_1.patch
	@if cmp -s $(REV1_PATCH_BUILD)/revision_1.patch $(REV1_PATCH); then echo "ECO patch: the regenerated patch equals eco/revision_1.patch"; \
	else diff $(REV1_PATCH) $(REV1_PATCH_BUILD)/revision_1.patch | head -20; echo "ECO patch: FAIL: the regenerated patch differs from eco/revision_1.patch"; exit 1; fi

# The committed patch applied to the final netlist, proved equal to revision 1's
# synthesis; the unpatched netlist must be found to differ
rev1-patch-check: $(FLOW_PLATFORM)/config.mk $(REV1_OLD_NETLIST) $(REV1_SYNTH_NETLIST)
	$(REV1_PATCH_SCRIPT) apply --old $(REV1_OLD_NETLIST) --patch $(REV1_PATCH) --new $(REV1_SYNTH_NETLIST) \
	  --liberty $(FLOW_PLATFORM)/lib/NLDM -o $(REV1_PATCH_BUILD)/6_final_rev1.v
	$(call equiv_paired,$(REV1_PATCH_BUILD)/equiv_patched,$(REV1_SYNTH_NETLIST),$(REV1_PATCH_BUILD)/6_final_rev1.v,patched netlist against revision 1,0)
	$(call equiv_paired,$(REV1_PATCH_BUILD)/equiv_unpatched,$(REV1_SYNTH_NETLIST),$(REV1_OLD_NETLIST),unpatched netlist against revision 1,1)
	@echo "ECO patch: PASS, the patched netlist equals revision 1 and the unpatched one differs from it"

# A deliberately wrong patch must fail the same proof
REV1_WRONG_PATCH = $(REV1_PATCH_BUILD)/revision_1_wrong.patch
rev1-patch-fault: $(FLOW_PLATFORM)/config.mk $(REV1_OLD_NETLIST) $(REV1_SYNTH_NETLIST)
	@sed -f $(FLOW_CASES)/eco_patch_wrong.sed $(REV1_PATCH) > $(REV1_WRONG_PATCH)
	@if cmp -s $(REV1_PATCH) $(REV1_WRONG_PATCH); then echo "ECO patch: the wrong patch equals the patch"; exit 1; fi
	@diff $(REV1_PATCH) $(REV1_WRONG_PATCH) | grep "^[<>]" || true
	$(REV1_PATCH_SCRIPT) apply --old $(REV1_OLD_NETLIST) --patch $(REV1_WRONG_PATCH) -o $(REV1_PATCH_BUILD)/6_final_wrong.v
	$(call equiv_paired,$(REV1_PATCH_BUILD)/equiv_wrong,$(REV1_SYNTH_NETLIST),$(REV1_PATCH_BUILD)/6_final_wrong.v,wrongly patched netlist against revision 1,1)
	@echo "ECO patch: the wrong patch failed the proof, as it must"
	@sed -f $(FLOW_CASES)/eco_patch_clock.sed $(REV1_PATCH) > $(REV1_PATCH_BUILD)/revision_1_clock.patch
	@if $(REV1_PATCH_SCRIPT) apply --old $(REV1_OLD_NETLIST) --patch $(REV1_PATCH_BUILD)/revision_1_clock.patch \
	    -o $(REV1_PATCH_BUILD)/6_final_clock.v > $(REV1_PATCH_BUILD)/clock_fault.log 2>&1; then \
	  echo "ECO patch: a patch that touches a clock net was applied, which must fail"; exit 1; fi
	@grep -q "clock or scan net" $(REV1_PATCH_BUILD)/clock_fault.log || { tail -3 $(REV1_PATCH_BUILD)/clock_fault.log; \
	  echo "ECO patch: the clock net patch failed without 'clock or scan net'"; exit 1; }
	@grep -h "FAIL" $(REV1_PATCH_BUILD)/clock_fault.log
	@echo "ECO patch: the patch that touches a clock net was refused, as it must be"
