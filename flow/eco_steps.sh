#!/bin/bash
# The ECO stage's steps (Makefile, target eco), each a session of
# flow/eco.tcl on RESULTS/5_route.odb. After each step its database is
# kept as 5_4_eco_N.odb with a key: the content of the stage's base
# database, of the scripts and constraints that the steps read, the thread
# count, and the steps up to N. A later run takes the last step whose key
# still matches and goes on from there, so a stopped stage loses only the
# step that was running. A failed step puts the base database back.
# usage: eco_steps.sh RESULTS LOG STEP...  (environment: OPENROAD, NUM_CORES,
# SRAM_LIB, FILL_CELLS, DONT_USE_CELLS, FLOW_HOME)
set -u
results=$1
log=$2
shift 2
base=$results/5_route.pre_eco.odb
odb=$results/5_route.odb
for name in OPENROAD NUM_CORES SRAM_LIB FLOW_HOME; do
  if [ -z "${!name:-}" ]; then
    echo "eco: FAIL $name is not set"
    exit 1
  fi
done

inputs=$( { md5sum < "$base"; cat flow/eco.tcl flow/clock_balance.tcl flow/global_route.tcl \
  flow/placement_padding.tcl flow/flow.sdc constraints/shift.sdc | md5sum; \
  echo "threads $NUM_CORES fill ${FILL_CELLS:-} dont_use ${DONT_USE_CELLS:-}"; } | md5sum | cut -d' ' -f1)
if [ -z "$inputs" ]; then
  echo "eco: FAIL no key for the inputs"
  exit 1
fi

# the last kept step whose key matches
count=$#
keys=()
prefix=""
for ((i = 1; i <= count; i++)); do
  prefix="$prefix ${!i}"
  keys[$i]=$(echo "$inputs$prefix" | md5sum | cut -d' ' -f1)
done
start=0
for ((i = 1; i <= count; i++)); do
  if [ -f "$results/5_4_eco_$i.odb" ] && [ -f "$results/5_4_eco_$i.key" ] \
     && [ "$(cat "$results/5_4_eco_$i.key")" = "${keys[$i]}" ]; then
    start=$i
  else
    break
  fi
done
for ((i = start + 1; i <= count + 8; i++)); do
  rm -f "$results/5_4_eco_$i.odb" "$results/5_4_eco_$i.key"
done

if [ "$start" -eq 0 ]; then
  cp "$base" "$odb"
  echo "eco: steps: ${*:-none}" > "$log"
else
  cp "$results/5_4_eco_$start.odb" "$odb"
  echo "eco: steps: $*; steps 1 to $start kept from an earlier run" >> "$log"
fi

for ((i = start + 1; i <= count; i++)); do
  IFS=: read -r corner sdc margin task iterations <<< "${!i}"
  echo "eco: step $i: ${!i}" >> "$log"
  if ! ECO_ODB=$odb ECO_THREADS=$NUM_CORES ECO_CORNER=$corner ECO_SDC=$sdc ECO_MARGIN=$margin \
       ECO_TASK=$task ECO_ROUTE_ITERATIONS=$iterations ECO_SRAM_LIB=$SRAM_LIB \
       FILL_CELLS="${FILL_CELLS:-}" DONT_USE_CELLS="${DONT_USE_CELLS:-}" PROJECT_DIR=$PWD \
       FLOW_DIR=$PWD/flow FLOW_HOME=$FLOW_HOME \
       $OPENROAD flow/eco.tcl >> "$log" 2>&1; then
    tail -n 20 "$log"
    cp "$base" "$odb"
    exit 1
  fi
  cp "$odb" "$results/5_4_eco_$i.odb"
  echo "${keys[$i]}" > "$results/5_4_eco_$i.key"
done
grep "^eco:" "$log"
