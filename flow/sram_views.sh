#!/bin/sh
# usage: flow/sram_views.sh OUTPUT_DIR
set -eu

output=${1:?usage: flow/sram_views.sh OUTPUT_DIR}
macro=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$output"

# lef with antenna gate area on every input pin
# The kit's LEF states no antenna values, so the router cannot see long
# nets into the macro. 0.06 um2 per input lets repair_antennas act on them.
awk '
  /^ *DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; added++; next }
  { print }
  END { print added > "/dev/stderr" }
' "$kit/lef/$macro.lef" > "$output/$macro.lef" 2> "$output/lef.count"
inputs=$(grep -c 'DIRECTION INPUT' "$kit/lef/$macro.lef")
if [ "$(cat "$output/lef.count")" != "$inputs" ] || [ "$inputs" -eq 0 ]; then
  echo "sram_views: antenna area added to $(cat "$output/lef.count") of $inputs input pins" >&2
  exit 1
fi
rm "$output/lef.count"

# typical liberty without the pin slew limit
# Address and mask pins carry max_transition 0.04 ns, which no kit cell
# drives at the slow corner, so repair_design stops on them. The SDC sets
# a real limit for these pins instead.
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$output/$macro.lib"
removed=$(( $(grep -c 'max_transition' "$kit/lib/${macro}_TT_1p8V_25C.lib") - $(grep -c 'max_transition' "$output/$macro.lib") ))
if [ "$removed" -ne 3 ]; then
  echo "sram_views: expected 3 pin slew limits (addr0, wmask0, addr1), removed $removed" >&2
  exit 1
fi
