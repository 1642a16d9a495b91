# Revision 1: its synthesis, and the patch on release 1.1's final netlist

REV1_BUILD = $(FLOW_REPO)/build/rev1
REV1_SYNTH_NETLIST = $(REV1_BUILD)/synth/fabric_router.v
REV1_PATCH = $(FLOW_REPO)/eco/revision_1.patch

# Synthesize revision 1 with the unchanged synthesis script, in a build of its own
.PHONY: rev1-synth
rev1-synth: $(FLOW_PLATFORM)/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk FLOW_BUILD=$(REV1_BUILD) FLOW_DESIGN=design.json synth
