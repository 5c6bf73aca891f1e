# MUTANT PROOFS
# Outside CI: make proofs (about a minute), make proofs-selftest (about two). Each proof adds a check to a copy of
# one module and runs PDR from a start of zeros (scripts/mutant_proof.sh). A check under formal/ asserts that a
# value which a mutant changes equals its changed form in every reachable state, so that mutant changes no
# output. A check under tests/cases/ describes a change that does show and must fail.

PROOF_OUT = $(BUILD_DIR)/proofs
TRACKER_EVENTS = formal/drain_tracker_events.sv

.PHONY: proofs proofs-selftest

# The quiet term's window_open read as 1, the drain tracker's clear on an eviction alone moved from entry 15 to 14
# or dropped for entry 1, and the cfg root multiplexer with B2 tied low, in functional mode only.
proofs:
	rm -rf $(PROOF_OUT)/window_open $(PROOF_OUT)/evict_clear_moved $(PROOF_OUT)/evict_clear_dropped $(PROOF_OUT)/cfg_mux
	scripts/mutant_proof.sh $(PROOF_OUT)/window_open flush_sequencer formal/window_open_stuck.sv
	scripts/mutant_proof.sh $(PROOF_OUT)/evict_clear_moved drain_tracker formal/evict_clear_moved.sv $(TRACKER_EVENTS)
	scripts/mutant_proof.sh $(PROOF_OUT)/evict_clear_dropped drain_tracker formal/evict_clear_dropped.sv $(TRACKER_EVENTS)
	scripts/mutant_proof.sh $(PROOF_OUT)/cfg_mux clk_mux formal/cfg_mux_select_stuck.sv formal/clk_mux_functional.sv
	@echo "PASS proofs: four mutants change no output"

# Each bad check must end in a counterexample, not in an error or a time-out. The drain tracker's counterexample
# cannot be replayed, because the witness names its arrays differently from the model, so PDR's own verdict is read
# there. The cfg root multiplexer's check must also fail with test_mode free, which is the shift mode that the
# functional proof leaves out.
proofs-selftest:
	rm -rf $(PROOF_OUT)/bad_*
	! scripts/mutant_proof.sh $(PROOF_OUT)/bad_window_good flush_sequencer tests/cases/proof_window_good_stuck.sv
	grep -q 'DONE (FAIL' $(PROOF_OUT)/bad_window_good/sby.log
	! scripts/mutant_proof.sh $(PROOF_OUT)/bad_evict_way drain_tracker tests/cases/proof_evict_way_ignored.sv \
	  $(TRACKER_EVENTS)
	grep -q 'engine_0 (abc pdr) returned FAIL' $(PROOF_OUT)/bad_evict_way/sby.log
	! scripts/mutant_proof.sh $(PROOF_OUT)/bad_cfg_mux_clock clk_mux tests/cases/proof_cfg_mux_clock_stuck.sv \
	  formal/clk_mux_functional.sv
	grep -q 'DONE (FAIL' $(PROOF_OUT)/bad_cfg_mux_clock/sby.log
	! scripts/mutant_proof.sh $(PROOF_OUT)/bad_cfg_mux_shift clk_mux formal/cfg_mux_select_stuck.sv
	grep -q 'DONE (FAIL' $(PROOF_OUT)/bad_cfg_mux_shift/sby.log
	@echo "PASS proofs-selftest: every bad check ends in a counterexample"
