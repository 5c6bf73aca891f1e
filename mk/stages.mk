# FLOW BY STAGES
# Each stage keeps a content key beside its database (scripts/flow_stages.sh), so a run that stopped resumes at
# the first stage whose inputs changed. Times by stage go to build/stage_times.csv.
.PHONY: flow-stages shift-hold-force route-keep eco-route vt-touchup

flow-stages:
	scripts/flow_stages.sh $(BUILD_DIR) $(NUM_CORES) $(LAST_STAGE)

shift-hold-force:
	rm -f $(DESIGN_DIR)/results/4_2_shift_hold.stamp
	$(MAKE) --no-print-directory $(DESIGN_DIR)/results/4_2_shift_hold.stamp

# The router's own result is kept as 5_2_drt.odb, so the ECO always starts from it and can be run again.
route-keep:
	cp $(DESIGN_DIR)/results/5_2_route.odb $(DESIGN_DIR)/results/5_2_drt.odb

# THRESHOLD-VOLTAGE TOUCH-UP
# The ECO's result is kept as 5_2_eco.odb with the ECO's key, so the touch-up always starts from the routed ECO
# and can be run again alone. Two rounds of the two modes, each in a session of its own with the mode's sign-off
# SDC, then write 5_2_route.odb for the fill stage. The ECO's extraction of the same wires serves every session.
VT_RESULTS = $(DESIGN_DIR)/results
VT_ENV = QUIRE_SLOW_LIBS="$(call flow_value,SLOW_LIB_FILES)" QUIRE_FAST_LIBS="$(call flow_value,FAST_LIB_FILES)" \
  QUIRE_DONT_USE="$(DONT_USE)" QUIRE_VT_SPEF=$(VT_RESULTS)/5_2_eco.spef \
  QUIRE_VT_SLEW_TARGET=304 QUIRE_VT_HOLD_MARGIN=2 QUIRE_VT_SETUP_GUARD=30 \
  QUIRE_VT_SETUP_TARGET=5 QUIRE_VT_HOLD_GUARD=15
VT_PASSES = 1:func 2:shift 3:func 4:shift

vt-touchup:
	if ! cmp -s $(VT_RESULTS)/eco.key $(VT_RESULTS)/5_2_eco.key; then \
	  cp $(VT_RESULTS)/5_2_route.odb $(VT_RESULTS)/5_2_eco.odb && cp $(VT_RESULTS)/eco.key $(VT_RESULTS)/5_2_eco.key; fi
	rm -f $(VT_RESULTS)/5_2_vt_*.odb
	set -e; input=$(VT_RESULTS)/5_2_eco.odb; for pass in $(VT_PASSES); do \
	  number=$${pass%%:*}; mode=$${pass#*:}; \
	  $(VT_ENV) QUIRE_VT_IN=$$input QUIRE_VT_OUT=$(VT_RESULTS)/5_2_vt_$$number.odb QUIRE_VT_SDC=constraints/$$mode.sdc \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco_vt.tcl > $(DESIGN_DIR)/logs/5_2_vt_$$number.log 2>&1; \
	  grep -E '^VT [a-z]+ (before|after)|^VT [a-z]+:' $(DESIGN_DIR)/logs/5_2_vt_$$number.log; \
	  input=$(VT_RESULTS)/5_2_vt_$$number.odb; done; \
	cp $$input $(VT_RESULTS)/5_2_route.odb

eco-route:
	QUIRE_ROOT=$(CURDIR) QUIRE_ECO_IN=$(DESIGN_DIR)/results/5_2_drt.odb QUIRE_ECO_OUT=$(DESIGN_DIR)/results/5_2_route.odb \
	  QUIRE_ECO_SPEF=$(DESIGN_DIR)/results/5_2_eco.spef QUIRE_ECO_DRC=$(DESIGN_DIR)/reports/5_2_eco_drc.rpt \
	  QUIRE_SLOW_LIBS="$(call flow_value,SLOW_LIB_FILES)" QUIRE_FAST_LIBS="$(call flow_value,FAST_LIB_FILES)" \
	  QUIRE_SET_RC="$(call flow_value,SET_RC_TCL)" QUIRE_DONT_USE="$(DONT_USE)" \
	  QUIRE_ECO_HOLD_MARGIN="$(call flow_value,QUIRE_ECO_HOLD_MARGIN)" QUIRE_RCX_RULES="$(call flow_value,RCX_RULES)" \
	  QUIRE_FASTROUTE_TCL="$(call flow_value,FASTROUTE_TCL)" \
	  QUIRE_ROUTER_GCELL_FACTOR="$(call flow_value,QUIRE_ROUTER_GCELL_FACTOR)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco.tcl > $(DESIGN_DIR)/logs/5_2_eco.log 2>&1
	grep -E '^ECO |worst slack' $(DESIGN_DIR)/logs/5_2_eco.log
