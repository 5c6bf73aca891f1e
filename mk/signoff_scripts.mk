# OWN SIGN-OFF SCRIPTS
# Outside CI. Each check has a selftest target that passes only when the check fails on its bad input.

RESULTS = $(DESIGN_DIR)/results
SCRIPTS_OUT = $(BUILD_DIR)/scripts
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
VVP = vvp -n

# $(1) a variable of the flow, as the flow sets it for this design
flow_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: scan-sim scan-sim-selftest scan-sim-cfg-mux reset-sim reset-sim-selftest clock-figures clock-figures-selftest \
	clock-stages signoff signoff-command signoff-scripts rtl-synth rtl-synth-selftest netlist-compare netlist-compare-selftest \
	scripts-selftest

# CELL MODELS
CELL_MODELS = $(SCRIPTS_OUT)/cell_models.v
MACRO_MODELS = $(wildcard models/fake*.v)

CELL_LIBRARIES = $(foreach lib,$(call flow_value,SLOW_LIB_FILES),$(if $(findstring /asap7sc7p5t_,$(lib)),$(lib)))

$(CELL_MODELS): scripts/liberty_models.py flow/config.mk
	mkdir -p $(SCRIPTS_OUT)
	python3 scripts/liberty_models.py $@ $(CELL_LIBRARIES)

# Only buffers, inverters, the clock mux gate, clock gates and flops work in the shift models.
SHIFT_MODELS = $(SCRIPTS_OUT)/shift_models.v

$(SHIFT_MODELS): scripts/liberty_models.py flow/config.mk
	mkdir -p $(SCRIPTS_OUT)
	python3 scripts/liberty_models.py --keep '^(BUF|INV|CKINV|HB|AO22x|TIE)' $@ $(CELL_LIBRARIES)

# SCAN SHIFT
# The chain lengths that the stitch printed must equal the lengths seen at scan_out. A chain that is still
# unknown at the end after more edges than the longest stitched chain has fails. The relink after the clock tree
# (flow/scan_reorder.tcl) keeps each chain's flops, so the lengths printed at the stitch stay final.
SCAN_ODB ?= $(RESULTS)/3_3_place_gp.odb
SCAN_STITCH_LOG ?= $(DESIGN_DIR)/logs/3_3_place_gp.log
SCAN_EDIT ?=
SCAN_OUT ?= $(SCRIPTS_OUT)/scan

scan-sim: $(SHIFT_MODELS)
	mkdir -p $(SCAN_OUT)
	QUIRE_ODB=$(SCAN_ODB) QUIRE_NETLIST=$(SCAN_OUT)/netlist.v $(OPENROAD) scripts/write_netlist.tcl > $(SCAN_OUT)/netlist.log
	$(if $(SCAN_EDIT),sed -i -f $(SCAN_EDIT) $(SCAN_OUT)/netlist.v)
	iverilog -g2012 -o $(SCAN_OUT)/scan.vvp -s scan_shift_tb scripts/scan_shift_tb.sv $(SCAN_OUT)/netlist.v \
	  $(SHIFT_MODELS) $(MACRO_MODELS)
	sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(SCAN_STITCH_LOG) > $(SCAN_OUT)/stitched.txt
	$(VVP) $(SCAN_OUT)/scan.vvp +scan_flops=$$(grep -c -E '^ *SDFH' $(SCAN_OUT)/netlist.v) \
	  +max_length=$$(sort -n -k 2 $(SCAN_OUT)/stitched.txt | tail -n 1 | cut -d ' ' -f 2) | tee $(SCAN_OUT)/scan.log
	sed -n 's/^PASS chain \([0-9]*\): length \([0-9]*\),.*/\1 \2/p' $(SCAN_OUT)/scan.log > $(SCAN_OUT)/measured.txt
	diff $(SCAN_OUT)/stitched.txt $(SCAN_OUT)/measured.txt
	grep -q '^PASS scan shift' $(SCAN_OUT)/scan.log

# The first SI pin of the netlist is cut loose, so its chain never shows a known bit.
scan-sim-selftest:
	! $(MAKE) --no-print-directory scan-sim SCAN_EDIT=tests/cases/scan_cut_chain.sed SCAN_OUT=$(SCRIPTS_OUT)/scan_cut
	grep -q '^FAIL chain [0-9]*: scan_out\[[0-9]*\] still unknown' $(SCRIPTS_OUT)/scan_cut/scan.log
	@echo "PASS scan-sim-selftest: a cut chain fails"

# A sign-off mutant that the bench cannot see, B2 of the cfg root multiplexer tied low, shows in shift mode: the cfg
# chain never clocks, so it must stay unknown.
scan-sim-cfg-mux:
	! $(MAKE) --no-print-directory scan-sim SCAN_EDIT=tests/cases/scan_cfg_mux_stuck.sed SCAN_OUT=$(SCRIPTS_OUT)/scan_cfg_mux
	grep -q '^FAIL chain [0-9]*: scan_out\[[0-9]*\] still unknown' $(SCRIPTS_OUT)/scan_cfg_mux/scan.log
	@echo "PASS scan-sim-cfg-mux: the cfg chain stays unknown with B2 of the cfg root multiplexer tied low"

# RESET
# Every flop and macro word starts unknown. Three storage arrays that are never reset (RESET_STORAGE) reach control
# only through reconvergent gates, which stay unknown although the real value is fixed, so whatever of them is
# still unknown at the release is set to a pattern instead. Each pattern must pass, and the control outputs must
# agree between the patterns, so a real dependence on that storage still fails.
# With RESET_ODB the netlist is written from that database, as for the scan shift.
RESET_ODB ?=
RESET_OUT ?= $(SCRIPTS_OUT)/reset
RESET_NETLIST ?= $(if $(RESET_ODB),$(RESET_OUT)/netlist.v,$(RESULTS)/1_2_yosys.v)
RESET_EDIT ?=
RESET_STORAGE ?= tests/cases/reset_storage.txt
RESET_PATTERNS = low high random
RESET_DIFFER = /^>/ && !seen[$$3]++ { print "FAIL " $$3 ": differs between storage patterns low and " p " at " $$2 " ps" }

reset-sim: $(CELL_MODELS)
	mkdir -p $(RESET_OUT)
	$(if $(RESET_ODB),QUIRE_ODB=$(RESET_ODB) QUIRE_NETLIST=$(RESET_NETLIST) $(OPENROAD) scripts/write_netlist.tcl \
	  > $(RESET_OUT)/netlist.log)
	$(if $(RESET_EDIT),sed -i -f $(RESET_EDIT) $(RESET_NETLIST))
	python3 scripts/reset_storage.py $(RESET_NETLIST) $(CELL_MODELS) $(RESET_OUT)/storage.v $(RESET_STORAGE)
	iverilog -g2012 -o $(RESET_OUT)/reset.vvp -s reset_tb -s reset_storage scripts/reset_tb.sv \
	  $(RESET_OUT)/storage.v $(RESET_NETLIST) $(CELL_MODELS) $(MACRO_MODELS)
	rm -f $(RESET_OUT)/reset.log $(RESET_OUT)/trace_*.txt
	for pattern in $(RESET_PATTERNS); do \
	  $(VVP) $(RESET_OUT)/reset.vvp +storage=$$pattern +seed=7 +trace=$(RESET_OUT)/trace_$$pattern.txt \
	    | tee -a $(RESET_OUT)/reset.log; \
	done
	for pattern in $(RESET_PATTERNS); do \
	  test -s $(RESET_OUT)/trace_$$pattern.txt || echo "FAIL trace: none for pattern $$pattern"; \
	  diff $(RESET_OUT)/trace_low.txt $(RESET_OUT)/trace_$$pattern.txt \
	    | awk -v p=$$pattern '$(RESET_DIFFER)'; \
	done | tee -a $(RESET_OUT)/reset.log
	test $$(grep -c '^PASS reset' $(RESET_OUT)/reset.log) -eq $(words $(RESET_PATTERNS))
	! grep -q '^FAIL' $(RESET_OUT)/reset.log

# A copy of the RTL without the reset of s_axil_bvalid's register goes through the flow's synthesis. Unlisted,
# the register stays unknown. Listed as storage, it takes each pattern at the release and the patterns disagree.
# In a netlist written from a database, the same register with its data input cut must stay unknown.
RESET_BAD = $(SCRIPTS_OUT)/reset_bad
RESET_SELFTEST_ODB ?= $(RESULTS)/6_final.odb

reset-sim-selftest:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)/rtl
	cp rtl/*.sv $(RESET_BAD)/rtl/
	sed -f tests/cases/reset_bvalid_unreset.sed rtl/csr_block.sv > $(RESET_BAD)/rtl/csr_block.sv
	! cmp -s rtl/csr_block.sv $(RESET_BAD)/rtl/csr_block.sv
	$(MAKE) --no-print-directory synth BUILD_DIR=$(RESET_BAD)/build \
	  VERILOG_FILES="$(sort $(addprefix $(RESET_BAD)/,$(wildcard rtl/*.sv)))"
	! $(MAKE) --no-print-directory reset-sim RESET_ODB= RESET_NETLIST=$(RESET_BAD)/build/quire_rlm/results/1_2_yosys.v \
	  RESET_OUT=$(RESET_BAD)/sim
	grep -q '^FAIL s_axil_bvalid: x' $(RESET_BAD)/sim/reset.log
	! $(MAKE) --no-print-directory reset-sim RESET_ODB= RESET_NETLIST=$(RESET_BAD)/build/quire_rlm/results/1_2_yosys.v \
	  RESET_OUT=$(RESET_BAD)/sim_listed RESET_STORAGE="$(RESET_STORAGE) tests/cases/reset_bvalid_storage.txt"
	! grep -q '^FAIL s_axil_bvalid: x' $(RESET_BAD)/sim_listed/reset.log
	grep -q '^FAIL s_axil_bvalid: differs between storage patterns' $(RESET_BAD)/sim_listed/reset.log
	@echo "PASS reset-sim-selftest: an unreset s_axil_bvalid register fails, unknown or listed"
	! $(MAKE) --no-print-directory reset-sim RESET_ODB=$(RESET_SELFTEST_ODB) RESET_OUT=$(RESET_BAD)/sim_final \
	  RESET_EDIT=tests/cases/reset_bvalid_open.sed
	grep -q '^FAIL s_axil_bvalid: x' $(RESET_BAD)/sim_final/reset.log
	@echo "PASS reset-sim-selftest: s_axil_bvalid's register with its data input cut fails ($(notdir $(RESET_SELFTEST_ODB)))"

# CLOCK TREE
# Each corner is measured in a session of its own. The typical corner, whose Liberty the flow does not load,
# judges the clock-pin slew and the port register window only.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= constraints/func.sdc
CLOCK_EDIT ?=
CLOCK_SPEF ?=
CLOCK_OUT ?= $(SCRIPTS_OUT)/clock
CLOCK_ENV = QUIRE_ODB=$(CLOCK_ODB) QUIRE_SPEF=$(CLOCK_SPEF) QUIRE_SDC=$(CLOCK_SDC) QUIRE_EDIT=$(CLOCK_EDIT) \
	QUIRE_SET_RC=$(call flow_value,SET_RC_TCL)

clock-figures:
	mkdir -p $(CLOCK_OUT)
	$(CLOCK_ENV) QUIRE_CORNER=slow QUIRE_LIBS="$(call flow_value,SLOW_LIB_FILES)" \
	  $(OPENROAD) scripts/clock_figures.tcl > $(CLOCK_OUT)/slow.log 2>&1; \
	slow=$$?; \
	$(CLOCK_ENV) QUIRE_CORNER=fast QUIRE_LIBS="$(call flow_value,FAST_LIB_FILES)" \
	  $(OPENROAD) scripts/clock_figures.tcl > $(CLOCK_OUT)/fast.log 2>&1; \
	fast=$$?; \
	$(CLOCK_ENV) QUIRE_CORNER=typical QUIRE_LIBS="$(subst _SS_,_TT_,$(call flow_value,SLOW_LIB_FILES))" \
	  $(OPENROAD) scripts/clock_figures.tcl > $(CLOCK_OUT)/typical.log 2>&1; \
	typical=$$?; \
	for corner in slow fast typical; do \
	  grep -E '^(PASS|FAIL) |figures missed|^NOTE .*cfg_clk_out pin' $(CLOCK_OUT)/$$corner.log || tail -n 20 $(CLOCK_OUT)/$$corner.log; \
	done; \
	test $$slow -eq 0 && test $$fast -eq 0 && test $$typical -eq 0

# The worst AXI4-Lite and irq slack against cfg_clk_out at SS and FF, inputs and outputs apart, one corner a
# session, for the integration notes (a report; the sign-off command's slack check judges these paths)
port-slack:
	mkdir -p $(CLOCK_OUT)
	$(CLOCK_ENV) QUIRE_CORNER=SS QUIRE_LIBS="$(call flow_value,SLOW_LIB_FILES)" \
	  $(OPENROAD) scripts/port_slack.tcl > $(CLOCK_OUT)/port_slack_SS.log 2>&1
	$(CLOCK_ENV) QUIRE_CORNER=FF QUIRE_LIBS="$(call flow_value,FAST_LIB_FILES)" \
	  $(OPENROAD) scripts/port_slack.tcl > $(CLOCK_OUT)/port_slack_FF.log 2>&1
	grep -h '^PORT ' $(CLOCK_OUT)/port_slack_SS.log $(CLOCK_OUT)/port_slack_FF.log

# The stages of the earliest and latest sink of each clock at the slow corner, derated as the SDC says
clock-stages:
	mkdir -p $(CLOCK_OUT)
	$(CLOCK_ENV) QUIRE_CORNER=slow QUIRE_LIBS="$(call flow_value,SLOW_LIB_FILES)" \
	  $(OPENROAD) scripts/clock_stages.tcl > $(CLOCK_OUT)/stages.log 2>&1
	grep -v -E '^\[(WARNING|INFO)' $(CLOCK_OUT)/stages.log

# Every cell swapped to SLVT must fail the SLVT share, and a port register clocked late must fail the port
# register window.
clock-figures-selftest:
	! $(MAKE) --no-print-directory clock-figures CLOCK_EDIT=tests/cases/clock_slvt_swap.tcl \
	  CLOCK_OUT=$(SCRIPTS_OUT)/clock_slvt
	grep -q '^FAIL SLVT cell share' $(SCRIPTS_OUT)/clock_slvt/slow.log
	@echo "PASS clock-figures-selftest: an all-SLVT netlist fails"
	! $(MAKE) --no-print-directory clock-figures CLOCK_EDIT=tests/cases/clock_port_late.tcl \
	  CLOCK_OUT=$(SCRIPTS_OUT)/clock_port
	grep -q '^FAIL slow core_clk port register window' $(SCRIPTS_OUT)/clock_port/slow.log
	@echo "PASS clock-figures-selftest: a port register clocked late fails"
	! $(MAKE) --no-print-directory clock-figures CLOCK_EDIT=tests/cases/clock_forward_cut.tcl \
	  CLOCK_OUT=$(SCRIPTS_OUT)/clock_forward
	grep -q '^FAIL slow cfg_clk_out pin arrival: not measured' $(SCRIPTS_OUT)/clock_forward/slow.log
	@echo "PASS clock-figures-selftest: a cut cfg_clk_out fails"

# FULL SIGN-OFF
# The flow to GDS by stages, each kept while its inputs are unchanged, then the sign-off command and, beside it,
# the own checks on the final database. Each check runs even when an earlier one fails, and the last line fails if
# any of them did. The sign-off command has a target of its own, because make -n runs every line that holds
# $(MAKE).
MISSES = $(BUILD_DIR)/signoff_misses.txt

signoff:
	rm -rf $(SCRIPTS_OUT) $(MISSES)
	scripts/flow_stages.sh $(BUILD_DIR) $(NUM_CORES)
	$(MAKE) --no-print-directory -j 2 signoff-command signoff-scripts
	if [ -s $(MISSES) ]; then echo "FAIL signoff:" $$(cat $(MISSES)); exit 1; fi
	@echo "PASS signoff"

signoff-command:
	signoff run signoff/quire_rlm.toml -j $(NUM_CORES) --record --out $(BUILD_DIR)/signoff/full || echo "signoff run" >> $(MISSES)

# THE RTL AGAINST THE SYNTHESIZED NETLIST
# Beside make netlist-compare, for the sign-off command's rtl check on the final netlist, which stays open in
# signoff/pending (its 'tool:' row): that check's verdict varies from run to run on the same netlist, and it has
# not passed on any netlist after global route, whose logic make netlist-compare finds equal to the tree's. The
# command's own rtl check runs here on the synthesized netlist, which the full run's equiv check compares with the
# final one. The configuration is the project's, with only the database changed.
RTL_SYNTH_OUT = $(BUILD_DIR)/rtl_synth
RTL_SYNTH_ODB = $(RESULTS)/1_synth.odb

rtl-synth:
	rm -rf $(RTL_SYNTH_OUT)
	mkdir -p $(RTL_SYNTH_OUT)
	sed -e 's#^odb = .*#odb = "$(RTL_SYNTH_ODB)"#' -e '1i name = "quire_rlm"' signoff/quire_rlm.toml \
	  > $(RTL_SYNTH_OUT)/quire_rlm.toml
	grep -qx 'odb = "$(RTL_SYNTH_ODB)"' $(RTL_SYNTH_OUT)/quire_rlm.toml
	test -s $(RTL_SYNTH_ODB)
	signoff run $(RTL_SYNTH_OUT)/quire_rlm.toml --only rtl --out $(RTL_SYNTH_OUT)/signoff > $(RTL_SYNTH_OUT)/signoff.log 2>&1; \
	  tail -n 1 $(RTL_SYNTH_OUT)/signoff.log
	python3 scripts/rtl_stand_in.py $(RTL_SYNTH_OUT)/signoff/report.json

# The rtl check's report on trial_14's global-route database, where it failed, must fail.
rtl-synth-selftest:
	! python3 scripts/rtl_stand_in.py tests/cases/rtl_report_grt.json
	@echo "PASS rtl-synth-selftest: a failing rtl report fails"

# THE FINAL NETLIST AGAINST THE TREE'S
# The final netlist must hold every logic cell of the tree stage's with the same function and the same sources
# through buffers, and any logic cell it adds must copy one of them (scripts/netlist_compare.py). It shows where the
# rtl check's failure from global route on does not come from; the selftest rewires one input pin in memory, then
# one input of an added copy, and must fail each time.
COMPARE_BEFORE ?= $(RESULTS)/4_cts.odb
COMPARE_AFTER ?= $(RESULTS)/6_final.odb

netlist-compare:
	mkdir -p $(SCRIPTS_OUT)
	QUIRE_BEFORE=$(COMPARE_BEFORE) QUIRE_AFTER=$(COMPARE_AFTER) openroad -python -exit scripts/netlist_compare.py 2>&1 \
	  | grep -v '^\[WARNING' | tee $(SCRIPTS_OUT)/netlist_compare.log | tail -n 4
	grep -q '^PASS netlist-compare' $(SCRIPTS_OUT)/netlist_compare.log

netlist-compare-selftest:
	mkdir -p $(SCRIPTS_OUT)
	QUIRE_SELFTEST=1 QUIRE_BEFORE=$(COMPARE_BEFORE) QUIRE_AFTER=$(COMPARE_AFTER) openroad -python -exit \
	  scripts/netlist_compare.py 2>&1 | grep -v '^\[WARNING' > $(SCRIPTS_OUT)/netlist_compare_selftest.log; true
	grep -q '^FAIL netlist-compare' $(SCRIPTS_OUT)/netlist_compare_selftest.log
	@echo "PASS netlist-compare-selftest: a rewired input pin fails"
	QUIRE_SELFTEST=copy QUIRE_BEFORE=$(COMPARE_BEFORE) QUIRE_AFTER=$(COMPARE_AFTER) openroad -python -exit \
	  scripts/netlist_compare.py 2>&1 | grep -v '^\[WARNING' > $(SCRIPTS_OUT)/netlist_compare_copy.log; true
	grep -q '^  added logic cell .* copies no cell' $(SCRIPTS_OUT)/netlist_compare_copy.log
	grep -q '^FAIL netlist-compare' $(SCRIPTS_OUT)/netlist_compare_copy.log
	@echo "PASS netlist-compare-selftest: a logic copy with a rewired input fails"

signoff-scripts:
	$(MAKE) --no-print-directory rtl-synth || echo rtl-synth >> $(MISSES)
	$(MAKE) --no-print-directory netlist-compare || echo netlist-compare >> $(MISSES)
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(RESULTS)/6_final.odb || echo scan-sim >> $(MISSES)
	$(MAKE) --no-print-directory reset-sim RESET_ODB=$(RESULTS)/6_final.odb || echo reset-sim >> $(MISSES)
	$(MAKE) --no-print-directory bench-long || echo bench-long >> $(MISSES)
	$(MAKE) --no-print-directory clock-figures CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef || echo clock-figures >> $(MISSES)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QUIRE_ODB=$(RESULTS)/6_final.odb QUIRE_FINAL=1 \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || echo check-floorplan >> $(MISSES)

scripts-selftest: rtl-synth-selftest netlist-compare-selftest scan-sim-selftest scan-sim-cfg-mux reset-sim-selftest clock-figures-selftest
