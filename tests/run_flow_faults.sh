#!/usr/bin/env bash
# each patch of tests/cases/flow_faults, applied to a copy of the flow, must stop its stage of the partition
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
root=$PWD
work=$root/$build/checks/flow_faults
source=$root/$build/gstm_bank_group
kit=$FLOW_HOME/platforms/asap7
export LEVEL=gstm_bank_group THREADS=${THREADS:-4} TOP_LAYER=M5
export MACRO_LEFS=$kit/lef/fakeram_256x128.lef MACRO_LIBS=$kit/lib/NLDM/fakeram_256x128.lib
rm -rf "$work"
mkdir -p "$work"

# stage of each case, and the message that must stop it
cases="
clean floorplan -
clean pdn -
unconstrained_endpoint floorplan endpoints are unconstrained
unmatched_constraint floorplan constraints match nothing
overlapping_macro floorplan illegal macro placements
macro_outside_core floorplan illegal macro placements
floating_rails pdn Check connectivity failed
unconnected_supply_pin pdn instance supply pins are unconnected
"

failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# a stage runs in its own copy of the flow, from the partition's netlist or scan checkpoint
run_stage() {
  local name=$1 stage=$2 directory=$work/$1.$2
  mkdir -p "$directory/results"
  cp -r flow "$directory/flow"
  if [ "$name" != clean ]; then
    patch -s -p1 -d "$directory" < "tests/cases/flow_faults/$name.patch" || return 2
  fi
  case $stage in
    floorplan) cp "$source/1_synth.v" "$directory/results/" ;;
    pdn) cp "$source/2_2_scan.odb" "$directory/results/" ;;
  esac
  (cd "$directory" && RESULTS=$directory/results openroad -exit -no_init -no_splash \
    "flow/gstm_bank_group/$stage.tcl" > "$directory/log" 2>&1)
}

for input in "$source/1_synth.v" "$source/2_2_scan.odb"; do
  [ -f "$input" ] || { echo "FAIL no $input: run make gstm_bank_group-scan"; exit 1; }
done

while read -r name stage message; do
  [ -n "$name" ] || continue
  run_stage "$name" "$stage"
  status=$?
  log=$work/$name.$stage/log
  if [ "$name" = clean ]; then
    [ "$status" -eq 0 ] && echo "ok clean $stage passes" || { fail "clean $stage stopped"; tail -5 "$log"; }
  elif [ "$status" -eq 2 ]; then
    fail "$name: the patch does not apply"
  elif [ "$status" -eq 0 ]; then
    fail "$name: $stage passed"
  elif ! grep -q -- "$message" "$log"; then
    fail "$name: $stage stopped without '$message'"
    tail -3 "$log"
  else
    echo "ok $name: $(grep -m1 -- "$message" "$log")"
  fi
done <<< "$cases"

echo "$failures failures"
[ "$failures" -eq 0 ]
