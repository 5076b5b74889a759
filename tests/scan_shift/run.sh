#!/bin/sh
# usage: tests/scan_shift/run.sh [--length CHAIN=FLOPS]... [NETLIST [CHAIN_REPORT]]
#   NETLIST       gate netlist of stendal_hrc (or SCAN_NETLIST); by default it is written from the
#                 furthest placed database in $BUILD (or SCAN_ODB) into $BUILD/scan_shift
#   CHAIN_REPORT  scan_chains.rpt of the stitch (or SCAN_REPORT); by default from $BUILD
#   BUILD         build folder, by default build/ beside tests/; SCAN_WORK, by default $BUILD/scan_shift
#   --length 3=891 replaces the report's length of chain 3 (890), so chain 3 fails with "measured 890"
#                 and the script exits 1; a netlist copy with one SCD pin moved to another net fails too
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build}"
results="$build/results/sky130hd/stendal_hrc/base"
report="${SCAN_REPORT:-$build/reports/sky130hd/stendal_hrc/base/scan_chains.rpt}"
netlist="${SCAN_NETLIST:-}"
work="${SCAN_WORK:-$build/scan_shift}"
overrides=""

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

# arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --length)
      [ $# -ge 2 ] || fail "--length needs CHAIN=FLOPS"
      echo "$2" | grep -qx '[0-7]=[0-9][0-9]*' || fail "--length $2 is not CHAIN=FLOPS"
      overrides="$overrides $2"
      shift 2
      ;;
    -h|--help)
      awk 'NR > 1 && !/^#/ { exit } NR > 1' "$0"
      exit 0
      ;;
    *)
      break
      ;;
  esac
done
[ $# -ge 1 ] && netlist="$1"
[ $# -ge 2 ] && report="$2"
[ $# -le 2 ] || fail "too many arguments"

# inputs
pdk_cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="$root/sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
for file in "$report" "$pdk_cells/primitives.v" "$pdk_cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

if [ -z "$netlist" ]; then
  odb="${SCAN_ODB:-}"
  if [ -z "$odb" ]; then
    for stage in 6_final 5_route 4_cts 3_place 3_ci_legal; do
      if [ -f "$results/$stage.odb" ]; then
        odb="$results/$stage.odb"
        break
      fi
    done
  fi
  [ -n "$odb" ] && [ -f "$odb" ] || fail "missing placed database in $results"
  netlist="$work/stendal_hrc.v"
  echo "scan_shift: netlist from $odb"
  SCAN_ODB="$odb" SCAN_NETLIST="$netlist" openroad -exit -no_splash -threads 1 \
    "$root/tests/scan_shift/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || fail "missing $netlist"

# chain lengths from the report
# The length line of each chain must equal the number of flops listed for it.
# Lockup latches are listed too but add no cycle.
lengths=$(awk '
  $1 == "chain" && $3 ~ /^[shq]$/ { flops[$2]++ }
  $1 == "chain" && $3 == "length" { stated[$2] = $4 }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in stated)) { print "chain " chain " has no length line"; exit 1 }
      if (stated[chain] != flops[chain] + 0) {
        print "chain " chain " length " stated[chain] " but " flops[chain] + 0 " flops listed"; exit 1
      }
    }
    for (chain in stated) if (chain !~ /^[0-7]$/) { print "unexpected chain " chain; exit 1 }
    for (chain = 0; chain < 8; chain++) printf "%d=%d ", chain, stated[chain]
  }' "$report") || fail "$report: $lengths"

plusargs=""
for entry in $lengths; do
  chain=${entry%%=*}
  flops=${entry#*=}
  for override in $overrides; do
    [ "${override%%=*}" = "$chain" ] && flops=${override#*=}
  done
  plusargs="$plusargs +length$chain=$flops"
done
echo "scan_shift: $netlist"
echo "scan_shift: $report,$plusargs"

# compile and shift
# Icarus with the kit's functional models, whose flops give Q a unit delay,
# so a bit is never lost to a zero-delay race behind the clock buffers.
# Verilator on the same models had not compiled the design after 15 minutes.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/scan_shift.vvp" -s stendal_hrc_scan_shift_tb \
  "$sram_model" -l "$pdk_cells/primitives.v" -l "$pdk_cells/sky130_fd_sc_hd.v" \
  "$netlist" "$root/tests/scan_shift/stendal_hrc_scan_shift_tb.sv" > "$work/compile.log" 2>&1 ||
  { tail -n 20 "$work/compile.log"; fail "iverilog could not compile, see $work/compile.log"; }

vvp -n "$work/scan_shift.vvp" $plusargs > "$work/scan_shift.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '^FATAL: .*stendal_hrc_scan_shift_tb' -e '^ *Time: [0-9]* *Scope: ' "$work/scan_shift.log"
if [ $status -ne 0 ] || ! grep -qx "SCAN_SHIFT PASS" "$work/scan_shift.log" ||
   grep -q "SCAN_SHIFT FAIL" "$work/scan_shift.log"; then
  grep -q "SCAN_SHIFT FAIL" "$work/scan_shift.log" || echo "SCAN_SHIFT FAIL vvp exit status $status"
  exit 1
fi
