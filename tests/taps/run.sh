#!/bin/sh
# usage, from the project root: tests/taps/run.sh [TAPS ...]
# the block elaborates with three taps, and every other count must stop elaboration
set -e
pdk_cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/taps"
mkdir -p "$work"
status=0

for taps in ${@:-2 3 4}; do
  log="$work/taps_$taps.log"
  if iverilog -g2012 -DFUNCTIONAL -o "$work/taps_$taps.vvp" -s stendal_hrc -Pstendal_hrc.TAPS=$taps \
       rtl/hrc_pkg.sv $(ls rtl/*.sv | grep -v rtl/hrc_pkg.sv) \
       sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
       -l "$pdk_cells/primitives.v" -l "$pdk_cells/sky130_fd_sc_hd.v" > "$log" 2>&1; then
    elaborated=yes
  else
    elaborated=no
  fi

  refused=no
  grep -A1 "^ERROR: rtl/stendal_hrc.sv" "$log" | grep -q "only TAPS = 3 is supported" && refused=yes

  if [ "$taps" = 3 ] && [ $elaborated = yes ] && [ $refused = no ]; then
    echo "TAPS $taps: elaborates"
  elif [ "$taps" != 3 ] && [ $elaborated = no ] && [ $refused = yes ]; then
    echo "TAPS $taps: refused at elaboration"
  else
    echo "TAPS $taps: FAIL (elaborated $elaborated, refused $refused)"
    tail -n 5 "$log"
    status=1
  fi
done

exit $status
