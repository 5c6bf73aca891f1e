# HAND-OFF VIEWS
# From the flow's final database in $(RESULTS), or another folder with the same file names (make handoff
# RESULTS=...). make -j2 runs two OpenROAD sessions at a time, about 3 GB each.

RESULTS ?= $(DESIGN_DIR)/results
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DESIGN = quire_rlm
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS FF
HANDOFF_KEEPOUT = 25x25
HANDOFF_SLACK_TOLERANCE = 2
HANDOFF_THREADS = 1
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# $(1) corner
handoff_libs = $(call flow_value,$(if $(filter SS,$(1)),SLOW,FAST)_LIB_FILES)

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
	$(HANDOFF_DIR)/$(HANDOFF_DESIGN).physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib)

.PHONY: handoff handoff-check handoff-sdc-check handoff-lef-check handoff-liberty-check handoff-selftest \
	handoff-sdc-selftest handoff-lef-selftest handoff-liberty-selftest

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_DIR)

# GDS
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# NETLISTS, ABSTRACT AND PARASITICS
# The netlists, the LEF and the SPEF of each corner come from one session.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(RESULTS)/6_final.odb scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	QUIRE_ODB=$< QUIRE_OUT=$(HANDOFF_DIR) QUIRE_DESIGN=$(HANDOFF_DESIGN) QUIRE_KEEPOUT=$(HANDOFF_KEEPOUT) \
	  QUIRE_RCX_RULES=$(call flow_value,RCX_RULES) QUIRE_CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }
	grep -q '^VIEWS written' $(HANDOFF_WORK)/views.log

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v $(HANDOFF_DIR)/$(HANDOFF_DESIGN).physical.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(corner).spef): \
		$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
	test -s $@

# CONSTRAINTS
# Each mode is read as sign-off reads it, one corner a session, and written back with every name resolved. The
# session's own worst slack is the flow's reference for the SDC check.
$(HANDOFF_WORK)/%.sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef constraints/flow.sdc constraints/func.sdc \
		constraints/shift.sdc scripts/handoff_sdc.tcl
	QUIRE_MODE=$(basename $*) QUIRE_CORNER=$(subst .,,$(suffix $*)) QUIRE_OUT=$(HANDOFF_WORK) \
	  QUIRE_LIBS="$(call handoff_libs,$(subst .,,$(suffix $*)))" QUIRE_ODB=$(RESULTS)/6_final.odb \
	  QUIRE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(subst .,,$(suffix $*)).spef QUIRE_ROOT=$(CURDIR) \
	  QUIRE_SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$*.log; exit 1; }
	grep -q '^SDC written' $(HANDOFF_WORK)/$*.log

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(mode).$(corner).sdc))

# One SDC for each mode, with one reference pin for each clock that serves both corners
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%.$(corner).sdc) \
		scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --mode $* \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/$*.$(corner).sdc $(HANDOFF_WORK)/$*.$(corner).arrivals) \
	  $@ > $(HANDOFF_WORK)/$*.references
	cat $(HANDOFF_WORK)/$*.references

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, so the views are written without it.
$(HANDOFF_WORK)/func.undriven.sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).func.sdc
	grep -v '^set_driving_cell ' $< > $@

$(HANDOFF_WORK)/written.%.lib: $(HANDOFF_WORK)/func.undriven.sdc scripts/handoff_liberty.tcl
	QUIRE_CORNER=$* QUIRE_LIBS="$(call handoff_libs,$*)" QUIRE_ODB=$(RESULTS)/6_final.odb \
	  QUIRE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$*.spef QUIRE_SDC=$< QUIRE_LIBRARY=$(HANDOFF_DESIGN)_$* \
	  QUIRE_DESIGN=$(HANDOFF_DESIGN) QUIRE_LIBERTY=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty.$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/liberty.$*.log; exit 1; }
	grep -q '^LIBERTY written' $(HANDOFF_WORK)/liberty.$*.log

# The block without port budgets, derates, uncertainty or driving cells, as write_timing_model reads it
$(HANDOFF_WORK)/func.flat.sdc: $(HANDOFF_WORK)/func.undriven.sdc
	grep -v -E '^set_(input_delay|output_delay|timing_derate|clock_uncertainty) ' $< > $@

# write_timing_model builds each clock-to-output table from the last driver's own table, as if the block's
# output net were a lumped load on that driver. Through the resistance of a long output net an external load
# costs far more (54 ps for 10 fF on scan_out[12] at FF), so these tables are replaced by the flat block's
# arrival and slew at the port under each external load below, in fF.
HANDOFF_OUTPUT_LOADS = 0 1.44 2.88 5.76 11.52 23.04 46.08 92.16

$(HANDOFF_WORK)/output_loads.%.tsv: $(HANDOFF_WORK)/func.flat.sdc scripts/handoff_output_loads.tcl
	QUIRE_CORNER=$* QUIRE_LIBS="$(call handoff_libs,$*)" QUIRE_ODB=$(RESULTS)/6_final.odb \
	  QUIRE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$*.spef QUIRE_SDC=$< QUIRE_LOADS="$(HANDOFF_OUTPUT_LOADS)" \
	  QUIRE_OUT=$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_output_loads.tcl > $(HANDOFF_WORK)/output_loads.$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/output_loads.$*.log; exit 1; }
	grep -q '^OUTPUT LOADS written' $(HANDOFF_WORK)/output_loads.$*.log
	mv $@.part $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/written.$(corner).lib $(HANDOFF_WORK)/output_loads.$(corner).tsv)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_WORK)/written.%.lib $(HANDOFF_WORK)/output_loads.%.tsv \
		scripts/handoff_liberty_outputs.py
	python3 scripts/handoff_liberty_outputs.py --liberty $< --loads $(word 2,$^) --out $@.part \
	  > $(HANDOFF_WORK)/outputs.$*.log || { cat $(HANDOFF_WORK)/outputs.$*.log; exit 1; }
	grep -q '^OUTPUT TABLES written' $(HANDOFF_WORK)/outputs.$*.log
	head -n 1 $(HANDOFF_WORK)/outputs.$*.log
	mv $@.part $@

# CHECKS
handoff-check: handoff-sdc-check handoff-lef-check handoff-liberty-check

# SDC: worst setup and hold slack of a plain sta run on the hand-off netlist, SPEF and SDC, each mode and corner,
# against the flow's own STA, or against the sign-off report figures when HANDOFF_SIGNOFF names a sign-off run
# folder. HANDOFF_SDC_EDIT is a sed script applied to the SDC first.
HANDOFF_SIGNOFF ?=
HANDOFF_SDC_EDIT ?=
HANDOFF_SDC_OUT ?= $(HANDOFF_WORK)/sdc_check
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

handoff-sdc-check: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(mode).sdc)
	mkdir -p $(HANDOFF_SDC_OUT)
	for mode in $(HANDOFF_CHECK_MODES); do \
	  cp $(HANDOFF_DIR)/$(HANDOFF_DESIGN).$$mode.sdc $(HANDOFF_SDC_OUT)/$$mode.sdc; \
	  $(if $(HANDOFF_SDC_EDIT),sed -i -f $(HANDOFF_SDC_EDIT) $(HANDOFF_SDC_OUT)/$$mode.sdc;) \
	done
	$(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	  QUIRE_LIBS="$(call handoff_libs,$(corner))" QUIRE_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
	  QUIRE_DESIGN=$(HANDOFF_DESIGN) QUIRE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$(corner).spef \
	  QUIRE_SDC=$(HANDOFF_SDC_OUT)/$(mode).sdc \
	  $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_OUT)/$(mode).$(corner).log 2>&1;))
	python3 scripts/check_handoff_slack.py --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	  $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF)) \
	  $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	    --check $(mode) $(corner) $(HANDOFF_SDC_OUT)/$(mode).$(corner).log \
	    --reference $(mode) $(corner) $(HANDOFF_WORK)/$(mode).$(corner).log)) > $(HANDOFF_SDC_OUT)/check.log; \
	  status=$$?; cat $(HANDOFF_SDC_OUT)/check.log; exit $$status

# The setup uncertainty of core_clk is dropped from the functional SDC.
handoff-sdc-selftest:
	! $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_EDIT=tests/cases/handoff_dropped_uncertainty.sed \
	  HANDOFF_SDC_OUT=$(HANDOFF_WORK)/sdc_selftest HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=SS
	grep -q '^FAIL func SS setup worst slack' $(HANDOFF_WORK)/sdc_selftest/check.log
	@echo "PASS handoff-sdc-selftest: a dropped setup uncertainty fails"

# LEF: every pin on the edge and layer that flow/pins.tcl gives it, the pin counts of the integration notes, and
# the keep-out as an obstruction on every routing and cut layer of the kit.
HANDOFF_LEF ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef

handoff-lef-check: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF_LEF) --pins flow/pins.tcl --notes doc/integration.rst \
	  --netlist $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v --design $(HANDOFF_DESIGN) --tech-lef $(call flow_value,TECH_LEF)

# append_valid is moved off the west edge and the keep-out obstruction on V4 is removed.
handoff-lef-selftest: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
	sed -f tests/cases/handoff_moved_pin.sed $< > $(HANDOFF_WORK)/moved_pin.lef
	! $(MAKE) --no-print-directory handoff-lef-check HANDOFF_LEF=$(HANDOFF_WORK)/moved_pin.lef \
	  > $(HANDOFF_WORK)/lef_selftest.log 2>&1
	cat $(HANDOFF_WORK)/lef_selftest.log
	grep -q '^FAIL pin append_valid .* expected west' $(HANDOFF_WORK)/lef_selftest.log
	grep -q '^FAIL keep-out is no obstruction on V4' $(HANDOFF_WORK)/lef_selftest.log
	@echo "PASS handoff-lef-selftest: a moved pin and a missing obstruction fail"

# LIBERTY: each model's setup, hold and clock-to-output figures at every port, timed by sta through a wrapper
# netlist, against the same figures of the flat block at that corner. The flat block is read without port
# budgets, derates, uncertainty or driving cells, as the model is written. Ports timed against cfg_clk have
# no arc, because the clock is generated inside the block and a model arc can only name a port. Clock-to-output
# tables hold the flat block's own figures at the loads above, so on outputs the check covers the tables'
# assembly, their index and the interpolation between loads, not the timing engine.
HANDOFF_MODEL_EDIT ?=
HANDOFF_MODEL_OUT ?= $(HANDOFF_WORK)/liberty_check
HANDOFF_CONSTRAINT_TOLERANCE = 1
HANDOFF_OUTPUT_TOLERANCE = 5
HANDOFF_UNMODELLED = cfg_clk

$(HANDOFF_WORK)/flat.%.tsv: $(HANDOFF_WORK)/func.flat.sdc scripts/handoff_port_timing.tcl
	QUIRE_CORNER=$* QUIRE_LIBS="$(call handoff_libs,$*)" QUIRE_ODB=$(RESULTS)/6_final.odb \
	  QUIRE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).$*.spef QUIRE_SDC=$< QUIRE_OUT=$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_port_timing.tcl > $(HANDOFF_WORK)/flat.$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/flat.$*.log; exit 1; }
	grep -q '^PORT TIMING written' $(HANDOFF_WORK)/flat.$*.log
	mv $@.part $@

$(HANDOFF_WORK)/wrapper.v: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v $(HANDOFF_WORK)/func.flat.sdc scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py --netlist $< --design $(HANDOFF_DESIGN) --sdc $(HANDOFF_WORK)/func.flat.sdc \
	  --out-netlist $@ --out-sdc $(HANDOFF_WORK)/wrapper.sdc

handoff-liberty-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat.$(corner).tsv \
		$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib) $(HANDOFF_WORK)/wrapper.v
	mkdir -p $(HANDOFF_MODEL_OUT)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$corner.lib $(HANDOFF_MODEL_OUT)/$$corner.lib; \
	  $(if $(HANDOFF_MODEL_EDIT),sed -i -f $(HANDOFF_MODEL_EDIT) $(HANDOFF_MODEL_OUT)/$$corner.lib;) \
	  QUIRE_CORNER=$$corner QUIRE_LIBS=$(HANDOFF_MODEL_OUT)/$$corner.lib QUIRE_NETLIST=$(HANDOFF_WORK)/wrapper.v \
	    QUIRE_TOP=$(HANDOFF_DESIGN)_wrapper QUIRE_SDC=$(HANDOFF_WORK)/wrapper.sdc QUIRE_OUT=$(HANDOFF_MODEL_OUT)/$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff_port_timing.tcl > $(HANDOFF_MODEL_OUT)/$$corner.log 2>&1 \
	    && grep -q '^PORT TIMING written' $(HANDOFF_MODEL_OUT)/$$corner.log || status=1; \
	  python3 scripts/check_handoff_liberty.py --name "Liberty check $$corner" --sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN).func.sdc \
	    --flat $(HANDOFF_WORK)/flat.$$corner.tsv --model $(HANDOFF_MODEL_OUT)/$$corner.tsv \
	    --tolerance setup $(HANDOFF_CONSTRAINT_TOLERANCE) --tolerance hold $(HANDOFF_CONSTRAINT_TOLERANCE) \
	    --tolerance output $(HANDOFF_OUTPUT_TOLERANCE) --unmodelled $(HANDOFF_UNMODELLED) \
	    > $(HANDOFF_MODEL_OUT)/$$corner.check || status=1; \
	  cat $(HANDOFF_MODEL_OUT)/$$corner.check; \
	done; \
	exit $$status

# Every constraint of append_valid in both models is changed to 999 ps.
handoff-liberty-selftest:
	! $(MAKE) --no-print-directory handoff-liberty-check HANDOFF_MODEL_EDIT=tests/cases/handoff_changed_arc.sed \
	  HANDOFF_MODEL_OUT=$(HANDOFF_WORK)/liberty_selftest
	grep -q '^FAIL setup append_valid rise against core_clk: model 999.0 ps' $(HANDOFF_WORK)/liberty_selftest/SS.check
	@echo "PASS handoff-liberty-selftest: a changed arc fails"

handoff-selftest: handoff-sdc-selftest handoff-lef-selftest handoff-liberty-selftest
