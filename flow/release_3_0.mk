# Release 3.0: the 1 GHz speed grade of revision 2, laid out afresh on release 2.0's L

R30_BUILD = $(FLOW_REPO)/build/r30
R30_DESIGN = designs/fabric_router_3_0.json
R30_SIGNOFF_CONFIG = signoff/fabric_router_1g.toml
R30_SIGNOFF_DIR = $(FLOW_REPO)/build/signoff/fabric_router-3.0
R30_CLK_PERIOD_PS = 1000

# Setup margin at placement, in ps
R30_PLACE_SETUP_MARGIN = 70

R30_SETTINGS = FLOW_BUILD=$(R30_BUILD) FLOW_DESIGN=$(R30_DESIGN) CLK_PERIOD_PS=$(R30_CLK_PERIOD_PS) DIE_SHAPE=L SPARE_CELLS=1 \
  PLACE_SETUP_MARGIN=$(R30_PLACE_SETUP_MARGIN) SIGNOFF_CONFIG=$(R30_SIGNOFF_CONFIG) SIGNOFF_RUN_DIR=$(R30_SIGNOFF_DIR) \
  CONGESTION_PICTURE=$(FLOW_REPO)/runs/congestion_3_0.png PLACE_PICTURE=$(FLOW_REPO)/doc/place_3_0.png \
  LAYOUT_PICTURE=$(FLOW_REPO)/runs/layout_3_0.png
R30_MAKE = $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk $(R30_SETTINGS)

# Any flow target on release 3.0's build, such as make r30-place or r30-final
r30-%: flow-force
	@$(R30_MAKE) $*
