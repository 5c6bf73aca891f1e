#!/bin/bash
# Runs the flow stage by stage from the repository root. A stage is skipped when its key, a hash over the key of
# the stage before, its own input files, the flow settings and the tool versions, equals the key saved with its
# database. File dates are never read, so a fresh checkout of the same content resumes where a run stopped.
# Usage: scripts/flow_stages.sh BUILD_DIR NUM_CORES [LAST_STAGE]
set -euo pipefail

build_dir=$1
cores=$2
last_stage=${3:-finish}
results=$build_dir/quire_rlm/results
times=$build_dir/stage_times.csv
mkdir -p "$results"
[ -f "$times" ] || echo "stage,status,seconds,started" > "$times"

# TOOLS AND SETTINGS
# The Makefile's own lines that reach the flow count too: the cells not to use and the flow's command line.
tools_key=$( {
  openroad -version 2>&1
  yosys -V 2>&1
  klayout -v 2>&1
  echo "cores $cores"
  sed -n '/^DONT_USE =/p;/^ORFS =/,/^$/p' Makefile
  sed -n '/^shift-hold-force:/,/^$/p;/^route-keep:/,/^$/p;/^eco-route:/,/^$/p' mk/stages.mk
} | sha256sum | cut -c1-64)

content_key() {
  # the key of the stage before, then every listed file with its content
  local previous=$1
  shift
  {
    echo "$previous"
    for path in "$@"; do
      find "$path" -type f | LC_ALL=C sort | while read -r file; do
        echo "$file"
        sha256sum < "$file"
      done
    done
  } | sha256sum | cut -c1-64
}

run_stage() {
  local name=$1 output=$2 targets=$3
  shift 3
  local key
  key=$(content_key "$previous_key" flow/config.mk "$@")
  previous_key=$key
  if [ -f "$results/$output" ] && [ -f "$results/$name.key" ] && [ "$(cat "$results/$name.key")" = "$key" ]; then
    echo "=== $name unchanged, kept"
    echo "$name,kept,0,$(date -u +%FT%TZ)" >> "$times"
  else
    rm -f "$results/$name.key"
    echo "=== $name from $(date -u +%T)"
    local started
    started=$(date +%s)
    for target in $targets; do
      make --no-print-directory BUILD_DIR="$build_dir" NUM_CORES="$cores" "$target"
    done
    echo "$name,run,$(( $(date +%s) - started )),$(date -u -d @"$started" +%FT%TZ)" >> "$times"
    echo "$key" > "$results/$name.key"
  fi
  if [ "$name" = "$last_stage" ]; then
    exit 0
  fi
}

# STAGES
previous_key=$tools_key
run_stage synth 1_synth.odb "flow-do-yosys-canonicalize flow-do-yosys flow-do-1_synth" \
  rtl models constraints flow/synth_canonicalize.tcl
run_stage floorplan 2_floorplan.odb "flow-do-floorplan" \
  flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
run_stage place 3_place.odb "flow-do-place" \
  flow/clock_place.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/place_repair.tcl
run_stage cts 4_cts.odb "flow-do-cts shift-hold-force" \
  flow/cts_pre.tcl flow/clock_tree.tcl flow/cts_post.tcl flow/clock_pad.tcl flow/grt_pre.tcl flow/scan_reorder.tcl \
  flow/shift_hold.tcl
run_stage grt 5_1_grt.odb "flow-do-5_1_grt" \
  flow/grt_pre.tcl
run_stage route 5_2_drt.odb "flow-do-5_2_route route-keep" \
  flow/route_pre.tcl
run_stage eco 5_2_route.odb "eco-route" \
  flow/eco.tcl flow/eco_slew.tcl flow/port_buffers.tcl flow/eco_shift.sdc flow/cut_keepout.tcl
run_stage vt 5_2_vt_4.odb "vt-touchup" \
  flow/eco_vt.tcl mk/stages.mk
run_stage fill 5_route.odb "flow-do-5_3_fillcell flow-do-5_route flow-do-5_route.sdc"
run_stage finish 6_final.gds "flow-do-finish flow-do-gds"
