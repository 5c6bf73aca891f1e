# LONG BENCH RUNS
# Outside CI: make bench-long (about a minute after the build). drain_stall fills its held list through the
# append port from a zeroed table, where the sign-off bench plants all but its last 1,024 chunks in memory.

LONG_OUT = $(BUILD_DIR)/bench_long
LONG_FILES = $(shell $(PYTHON_EXE) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
LONG_PERIOD = $(shell $(PYTHON_EXE) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-long bench-sweep-starved

bench-long:
	rm -rf $(LONG_OUT)
	mkdir -p $(LONG_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j 2 --Mdir $(LONG_OUT)/obj --top-module quire_rlm_tb -o bench \
	  models/fake*.v models/cells/*.v $(LONG_FILES) > $(LONG_OUT)/build.log 2>&1 || { tail -n 20 $(LONG_OUT)/build.log; exit 1; }
	/usr/bin/time -f 'drain_stall from an empty table: %e s' -o $(LONG_OUT)/time.txt \
	  $(LONG_OUT)/obj/bench +verilator+seed+1 +test=drain_stall +from_empty +max_cycles=800000 \
	  +period_ns=$(LONG_PERIOD) > $(LONG_OUT)/drain_stall.log 2>&1 || true
	grep -E '^count hold|^FIGURE cycles|^appended|CHECK FAILED' $(LONG_OUT)/drain_stall.log
	cat $(LONG_OUT)/time.txt
	grep -q '^BENCH PASS$$' $(LONG_OUT)/drain_stall.log
	! grep -q -E 'BENCH FAIL|%Error' $(LONG_OUT)/drain_stall.log

# FLUSH SWEEP FROM A STARVED ALLOCATOR
# Outside CI and make signoff: an open miss. flush_sweep_starved starves an opening after its install evicted the
# only list with chunks, so only the table sweep could free pointers, and the sweep cannot start. It fails at
# present (signoff/pending, flush_sweep).
SWEEP_STARVED_OUT = $(BUILD_DIR)/bench_sweep_starved

bench-sweep-starved:
	rm -rf $(SWEEP_STARVED_OUT)
	mkdir -p $(SWEEP_STARVED_OUT)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 --Mdir $(SWEEP_STARVED_OUT)/obj \
	  --top-module quire_rlm_tb -o bench models/fake*.v models/cells/*.v $(LONG_FILES) \
	  > $(SWEEP_STARVED_OUT)/build.log 2>&1 || { tail -n 20 $(SWEEP_STARVED_OUT)/build.log; exit 1; }
	$(SWEEP_STARVED_OUT)/obj/bench +verilator+seed+1 +test=flush_sweep_starved \
	  > $(SWEEP_STARVED_OUT)/flush_sweep_starved.log 2>&1 || true
	grep -E '^flush_sweep_starved|CHECK FAILED' $(SWEEP_STARVED_OUT)/flush_sweep_starved.log
	grep -q '^BENCH PASS$$' $(SWEEP_STARVED_OUT)/flush_sweep_starved.log
