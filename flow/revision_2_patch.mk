# Revision 2: the patch in spare cells on release 2.0's final netlist

R2_RESULTS = $(FLOW_REPO)/build/r2/results
R21_OLD_NETLIST = $(R2_RESULTS)/6_final.v
R21_OLD_DEF = $(R2_RESULTS)/6_final.def
R21_RECIPE = $(FLOW_REPO)/eco/revision_2.recipe
R21_PATCH ?= $(FLOW_REPO)/eco/revision_2.patch
R21_SPARES_USED = $(FLOW_REPO)/runs/spares_2_1.csv
R21_PATCH_BUILD = $(shell mkdir -p $(FLOW_BUILD)/patch && cd $(FLOW_BUILD)/patch && pwd -P)
R21_PATCH_SCRIPT = python3 $(FLOW_REPO)/scripts/spare_patch.py
R21_APPLY = $(R21_PATCH_SCRIPT) apply --old $(R21_OLD_NETLIST) --spares $(FLOW_REPO)/runs/spares_2_0.csv

.PHONY: patch patch-check patch-fault
define r21_inputs
	@[ -f $(R21_OLD_NETLIST) ] || { echo "Spare patch: no netlist $(R21_OLD_NETLIST), run make r2-final"; exit 1; }
	@[ -f $(FLOW_NETLIST) ] || { echo "Spare patch: no netlist $(FLOW_NETLIST)"; exit 1; }
endef

# Generate the patch and the list of spares used, and compare them with the committed ones
patch: $(FLOW_NETLIST)
	$(r21_inputs)
	$(R21_PATCH_SCRIPT) generate --old $(R21_OLD_NETLIST) --def $(R21_OLD_DEF) --spares $(FLOW_REPO)/runs/spares_2_0.csv \
	  --recipe $(R21_RECIPE) -o $(R21_PATCH_BUILD)/revision_2.patch --list $(R21_PATCH_BUILD)/spares_2_1.csv
	@status=0; for pair in "$(R21_PATCH_BUILD)/revision_2.patch $(FLOW_REPO)/eco/revision_2.patch" \
	    "$(R21_PATCH_BUILD)/spares_2_1.csv $(R21_SPARES_USED)"; do \
	  set -- $$pair; if cmp -s $$1 $$2; then echo "Spare patch: the regenerated $$(basename $$2) equals the committed one"; \
	  else diff $$2 $$1 | head -20; echo "Spare patch: FAIL the regenerated $$(basename $$2) differs from the committed one"; status=1; fi; \
	done; exit $$status

# The patch applied, checked on random patterns and proved equal to revision 2's
# synthesis, with the lock register paired to its spare flop by name; the
# unpatched netlist must be found to differ
patch-check: $(FLOW_NETLIST)
	$(r21_inputs)
	$(R21_APPLY) --patch $(R21_PATCH) --rename --new $(FLOW_NETLIST) --liberty $(FLOW_PLATFORM)/lib/NLDM \
	  -o $(R21_PATCH_BUILD)/6_final_rev2_proof.v
	$(call equiv_paired,$(R21_PATCH_BUILD)/equiv_patched,$(FLOW_NETLIST),$(R21_PATCH_BUILD)/6_final_rev2_proof.v,patched netlist against revision 2,0)
	$(call equiv_paired,$(R21_PATCH_BUILD)/equiv_unpatched,$(FLOW_NETLIST),$(R21_OLD_NETLIST),unpatched netlist against revision 2,1)
	@echo "Spare patch: PASS, the patched netlist equals revision 2 and the unpatched one differs from it"

# Wrong patches: one that the proof must fail, and ones that the apply step must refuse
R21_WRONG = $(R21_PATCH_BUILD)/revision_2_wrong.patch
patch-fault: $(FLOW_NETLIST)
	$(r21_inputs)
	@sed -f $(FLOW_CASES)/spare_patch_wrong.sed $(R21_PATCH) > $(R21_WRONG)
	@if cmp -s $(R21_PATCH) $(R21_WRONG); then echo "Spare patch: the wrong patch equals the patch"; exit 1; fi
	@diff $(R21_PATCH) $(R21_WRONG) | grep "^[<>]" || true
	$(R21_APPLY) --patch $(R21_WRONG) --rename -o $(R21_PATCH_BUILD)/6_final_wrong.v
	$(call equiv_paired,$(R21_PATCH_BUILD)/equiv_wrong,$(FLOW_NETLIST),$(R21_PATCH_BUILD)/6_final_wrong.v,wrongly patched netlist against revision 2,1)
	@echo "Spare patch: the wrong patch failed the proof, as it must"
	@for case in cell clock scan; do \
	  sed -f $(FLOW_CASES)/spare_patch_$$case.sed $(R21_PATCH) > $(R21_PATCH_BUILD)/revision_2_$$case.patch; \
	  if $(R21_APPLY) --patch $(R21_PATCH_BUILD)/revision_2_$$case.patch -o $(R21_PATCH_BUILD)/6_final_$$case.v \
	      > $(R21_PATCH_BUILD)/fault_$$case.log 2>&1; then \
	    echo "Spare patch: the $$case fault was applied, which must fail"; exit 1; fi; \
	  grep -h "FAIL" $(R21_PATCH_BUILD)/fault_$$case.log; \
	  echo "Spare patch: the $$case fault was refused, as it must be"; done
