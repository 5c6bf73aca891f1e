# LONG BENCH RUNS
# Outside CI: make bench-long (about a minute after the build). drain_stall fills its held list through the
# append port from a zeroed table, where the sign-off bench plants all but its last 1,024 chunks in memory.

LONG_OUT = $(BUILD_DIR)/bench_long
LONG_FILES = $(shell $(PYTHON_EXE) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
LONG_PERIOD = $(shell $(PYTHON_EXE) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-long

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
