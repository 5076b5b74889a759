#!/bin/sh
# usage, from the project root:
#   tests/reset_x/run.sh                   passes when no control output is unknown after reset
#   tests/reset_x/run.sh +reset_cycles=0   never asserts rst_n, so the outputs stay unknown and it exits 1
set -e
pdk_cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/reset_x"
mkdir -p "$work"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/reset_x.vvp" -s stendal_hrc_reset_x_tb \
  rtl/hrc_pkg.sv $(ls rtl/*.sv | grep -v rtl/hrc_pkg.sv) \
  sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  -l "$pdk_cells/primitives.v" -l "$pdk_cells/sky130_fd_sc_hd.v" \
  tests/reset_x/stendal_hrc_reset_x_tb.sv

vvp -n "$work/reset_x.vvp" "$@" > "$work/reset_x.log" 2>&1 || true
cat "$work/reset_x.log"
grep -qx "RESET_X PASS" "$work/reset_x.log"
! grep -q "RESET_X FAIL" "$work/reset_x.log"
