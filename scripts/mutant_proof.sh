#!/bin/bash
# Proves a check on a module from a start of zeros, under any inputs. A mutant check asserts that the value which
# a mutant changes equals its changed form in every reachable state, so the mutant follows the module's own
# trajectory and changes no output.
# Usage: scripts/mutant_proof.sh OUT MODULE CHECK [WRAPPER]
# CHECK holds assertions that go at the end of the module's body. WRAPPER is a file under formal/ whose module of
# the same name instantiates MODULE and constrains its inputs.
set -euo pipefail

mkdir -p "$1"
out=$(cd "$1" && pwd)
module=$2
check=$3
wrapper=${4:-}

# CHECKED COPY
if [ "$(tail -n 1 "rtl/$module.sv")" != "endmodule" ]; then
  echo "FAIL rtl/$module.sv does not end with endmodule"
  exit 1
fi
# The module's own assertions are checked by the bench and left out here, so only the check is proved.
{ head -n -1 "rtl/$module.sv" | sed '/^ *assert property (.*);$/d'; cat "$check"; echo endmodule; } > "$out/$module.sv"
if [ "$(grep -c '\bassert\b' "$out/$module.sv")" != "$(grep -c '\bassert\b' "$check")" ]; then
  echo "FAIL an assertion of rtl/$module.sv spans lines and was not left out"
  exit 1
fi

top=$module
files="rtl/quire_pkg.sv $out/$module.sv rtl/cg_cell.sv $(ls models/cells/*.v | tr '\n' ' ')"
if [ -n "$wrapper" ]; then
  top=$(basename "$wrapper" .sv)
  files="$files $wrapper"
fi

# A clock gate holds a latch, so a module with one models every clock as a free input that may toggle at any
# step. Other modules step on their one clock.
clocks=off
if grep -q '\bcg_cell\b' "rtl/$module.sv"; then
  clocks=on
fi

# PROOF
cat > "$out/proof.sby" <<SBY
[options]
mode prove
multiclock $clocks
timeout ${PROOF_SECONDS:-1800}

[engines]
abc pdr

[script]
read_slang --top $top $(for file in $files; do echo -n "$(basename "$file") "; done)
hierarchy -top $top
setundef -zero -init

[files]
$(for file in $files; do realpath "$file"; done)
SBY

sby -f -d "$out/run" "$out/proof.sby" > "$out/sby.log" 2>&1 || true
grep -E 'DONE|ERROR|Assert|failed|summary: (Elapsed|engine)' "$out/sby.log" | tail -n 6
grep -q 'DONE (PASS' "$out/sby.log"
