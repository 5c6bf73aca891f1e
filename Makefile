FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR ?= $(CURDIR)/build
DESIGN_DIR = $(BUILD_DIR)/quire_rlm

# The platform sets its own list of cells not to use, so the flow's list goes on make's command line.
# DFFHQx4 has no scan twin; the SDFH and ICG cells stay usable once the scan swap has placed them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	QUIRE_ROOT=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	WORK_HOME=$(DESIGN_DIR) \
	RESULTS_DIR=$(DESIGN_DIR)/results \
	LOG_DIR=$(DESIGN_DIR)/logs \
	REPORTS_DIR=$(DESIGN_DIR)/reports \
	OBJECTS_DIR=$(DESIGN_DIR)/objects

.PHONY: synth floorplan place detail-place cts shift-hold route finish congestion-map ci ci-function ci-flow ci-early ci-crossings check-floorplan-selftest clean-flow layout-picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement only; the later placement steps stay with the full flow.
place: floorplan
	$(ORFS) $(DESIGN_DIR)/results/3_3_place_gp.odb

# Placement with repair_design and detailed placement, as the clock tree takes it.
detail-place: place
	$(ORFS) $(DESIGN_DIR)/results/3_place.odb

# Clock tree, routing, and the final database with its GDS.
cts: detail-place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(DESIGN_DIR)/results/4_2_shift_hold.stamp

# Hold repair in shift mode (flow/shift_hold.tcl), once for each new tree, on the tree's database in place
$(DESIGN_DIR)/results/4_2_shift_hold.stamp: $(DESIGN_DIR)/results/4_1_cts.odb
	QUIRE_ROOT=$(CURDIR) QUIRE_ODB=$(DESIGN_DIR)/results/4_cts.odb \
	  QUIRE_SLOW_LIBS="$(call flow_value,SLOW_LIB_FILES)" QUIRE_FAST_LIBS="$(call flow_value,FAST_LIB_FILES)" \
	  QUIRE_SET_RC="$(call flow_value,SET_RC_TCL)" QUIRE_DONT_USE="$(DONT_USE)" \
	  QUIRE_HOLD_MARGIN="$(call flow_value,HOLD_SLACK_MARGIN)" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/shift_hold.tcl > $(DESIGN_DIR)/logs/4_2_shift_hold.log 2>&1
	grep -E 'worst slack|RSZ-00(32|64|46)' $(DESIGN_DIR)/logs/4_2_shift_hold.log
	touch $@

shift-hold: $(DESIGN_DIR)/results/4_2_shift_hold.stamp

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro, an open supply pin or
# any other miss of the floorplan targets.
PLACED = $(DESIGN_DIR)/results/3_3_place_gp.odb
CHECK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QUIRE_ODB=$(PLACED)

# A mode whose check fails passes CI only while signoff/pending lists it under constraints_MODE.
ci-flow: place
	for mode in func shift; do \
	  $(CHECK_ENV) QUIRE_SDC=constraints/$$mode.sdc openroad -no_init -no_splash -exit flow/check_constraints.tcl \
	    > $(DESIGN_DIR)/logs/ci_$$mode.log 2>&1 && grep -q '^CHECK done' $(DESIGN_DIR)/logs/ci_$$mode.log \
	    && ! grep -E 'WARNING STA-[0-9]+\] .*not found|^Warning: There (is|are) ' $(DESIGN_DIR)/logs/ci_$$mode.log; \
	  if [ $$? -ne 0 ]; then \
	    grep -E 'not found|^Warning: There' $(DESIGN_DIR)/logs/ci_$$mode.log | head -20; \
	    if grep -q "^constraints_$$mode " signoff/pending; then echo "LISTED MISS constraints_$$mode"; else exit 1; fi; \
	  fi; \
	done
	$(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# CI: the sign-off command's function checks (coverage among them), the flow through global placement, the early
# constraint checks, and the command's crossings check on the placed database.
ci: ci-function ci-flow ci-early ci-crossings

ci-function:
	signoff run signoff/quire_rlm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early:
	signoff run signoff/quire_rlm.toml --early $(PLACED) --out build/signoff/ci_early

# The sign-off command's crossings check on the placed database, whose registers carry the names that synthesis
# gave them, so that a [[crossing]] name that the netlist no longer holds fails in CI. The configuration is the
# project's, with only the database changed. The command does not search shift mode, which only shifts the chains.
CI_CROSSINGS = $(BUILD_DIR)/ci_crossings

ci-crossings: place
	rm -rf $(CI_CROSSINGS)
	mkdir -p $(CI_CROSSINGS)
	sed -e 's#^odb = .*#odb = "$(PLACED)"#' -e '1i name = "quire_rlm"' signoff/quire_rlm.toml > $(CI_CROSSINGS)/quire_rlm.toml
	grep -qx 'odb = "$(PLACED)"' $(CI_CROSSINGS)/quire_rlm.toml
	signoff run $(CI_CROSSINGS)/quire_rlm.toml --only crossings --out $(CI_CROSSINGS)/signoff

# Congestion map of the placed design: a global route, then the route guides per gcell against its tracks.
CONGESTION_OUT = $(BUILD_DIR)/congestion
PYTHON_EXE ?= python3

congestion-map:
	mkdir -p $(CONGESTION_OUT)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QUIRE_ODB=$(DESIGN_DIR)/results/3_place.odb QUIRE_OUT=$(CONGESTION_OUT) \
	  QUIRE_THREADS=$(NUM_CORES) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  openroad -no_init -no_splash -exit scripts/congestion_dump.tcl > $(CONGESTION_OUT)/route.log 2>&1
	grep -A 9 'Final congestion report' $(CONGESTION_OUT)/route.log
	$(PYTHON_EXE) scripts/congestion_picture.py $(CONGESTION_OUT) doc/pictures/congestion.png 400 520

# The floorplan check must fail when an append pin is moved to the east edge.
check-floorplan-selftest:
	$(CHECK_ENV) QUIRE_SELFTEST=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Any stage of the flow by its own target name, without the dependency chain (make flow-do-cts)
flow-%:
	$(ORFS) $*

clean-flow:
	rm -rf $(DESIGN_DIR)

-include mk/*.mk

# Picture of the final database with the worst setup path of each clock at SS (doc/pictures/final.png).
PICTURE_OUT = $(BUILD_DIR)/picture

layout-picture:
	mkdir -p $(PICTURE_OUT)
	QUIRE_ODB=$(DESIGN_DIR)/results/6_final.odb QUIRE_BOXES=$(PICTURE_OUT)/boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl > $(PICTURE_OUT)/dump.log 2>&1
	QUIRE_ODB=$(DESIGN_DIR)/results/6_final.odb QUIRE_SPEF=$(DESIGN_DIR)/results/6_final.spef \
	  QUIRE_SDC=constraints/func.sdc QUIRE_PATHS=$(PICTURE_OUT)/paths.txt \
	  QUIRE_LIBS="$(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/worst_paths.tcl > $(PICTURE_OUT)/paths.log 2>&1
	grep '^WORST ' $(PICTURE_OUT)/paths.log
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_OUT)/boxes.txt doc/pictures/final.png 260 337 $(PICTURE_OUT)/paths.txt
