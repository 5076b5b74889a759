# Stendal-HRC

Stendal-HRC is the harmonic-rejection mixer corrector of a GNSS receiver. It
takes the eight 10-bit ADC streams of an eight-phase sampling mixer at clk_s
(76.725 MHz), removes each phase's offset, corrects its sampling skew and
gain with a three-tap fractional-delay FIR, recombines the phases into I/Q
with trimmed complex weights so that the third and fifth LO harmonics cancel,
and decimates by 2 through a 19-tap half-band to one 14-bit complex sample per
clk_h cycle. An LMS estimator on clk_q reads captured windows of the corrected
samples from eight 256x32 SRAMs and updates the skew and gain correction. An
AXI4-Lite slave holds the weights, step size and status. The block is one flat
sky130hd level, `stendal_hrc`, implemented with OpenROAD-flow-scripts and the
project's own Tcl hooks on an L-shaped outline.

![Placed block with its clock tree](doc/placed.png)

Detailed placement with the hand-built clock tree from run r08 (commit
f838ae4): eight SRAMs in the tiles of their lanes, logic in the channels, the
north-east notch empty.

The block is **not signed off**. It is placed at ss with setup met after the
clock tree, its tree meets the insertion and skew limits, and hold is met at
ff, all on placement parasitics. Global route leaves 540 overflows, antenna
repair was running, and detailed routing, GDS and the full sign-off run have
not been done.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, mode func | closed | worst slack +0.16 ns after the tree and setup repair, placement parasitics | r08, `make hold` at f838ae4 |
| Setup at ss_100C_1v60, mode shift | closed | not measured on this netlist (scan_clk +16.7 ns at r04) | r04 |
| Hold at ff_n40C_1v95, mode func | closed | worst slack +0.05 ns after one-corner hold repair (28 buffers), placement parasitics | r08 |
| Hold at ff_n40C_1v95, mode shift | closed | not measured on this netlist | none |
| Insertion delay, clk_s, clk_h, clk_q | at most 3.5 ns | 3.47, 3.46, 3.45 ns at ss, placement parasitics | r08 |
| Skew within a domain | at most 0.6 ns | 0.27, 0.26, 0.25 ns at ss and 0.15, 0.16, 0.13 ns at ff | r08 |
| Skew on cross-ratio paths | at most 0.6 ns | every register endpoint within the limit at ss and ff; clock-gate enables up to 0.98 ns, listed and not judged | r08 |
| Starting utilization | 46% | 45.5% by the specification's measure (the next outline step gives 46.1% and a tile over 60%) | `make ci` at 11a60d2 |
| Per-tile density at the floorplan | at most 60% | 59.2% in the worst tile | `make ci` at 11a60d2 |
| Static IR drop per rail | at most 2% | not measured | none |
| Latency, ADC register to I/Q port | at most 24 clk_s cycles, fixed | 20 in every bench run | `make ci` at 11a60d2 |
| Throughput | one I/Q sample per clk_h cycle | 8,106 samples in 8,106 clk_h cycles | `make ci` at 11a60d2 |
| Third and fifth harmonic rejection | at least 60 dB (bench) | 84.1 dB and 86.0 dB | `make ci` at 11a60d2 |
| Half-band stopband from 27.5 f0 | at least 56 dB | 65.8 dB | model tests |
| Global route | no overflow | 540, left to the detailed router | r08 |
| Size | about 40,000 instances | 53,218 synthesized, 74,224 after the tree | r07, r08 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make ci` at 11a60d2 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% | `signoff run --only coverage` at 8a55837 |

Runs r01 to r08 are recorded in [runs/](runs/index.rst).

## Status

Closed: the specification, interface and review table; the bit-true model;
the full-size RTL; the self-checking bench with its mutant and coverage bars;
the constraints for modes func and shift; the L-shaped floorplan with its
empty notch, SRAM placement, pin order, power grid and scan chains; a
synthesis with half the cells of the first one (run r07); the hand-built
clock tree within its insertion and skew limits, and setup and hold after it
on placement parasitics (run r08).

Open: the global route leaves 540 overflows, most at the SRAM edges, for the
detailed router; antenna repair (about 1,400 violations before repair) was
still running when this was written; detailed routing, GDS, the full
`make signoff` run, the hand-off views on a routed database and RTL freeze
follow. The clock report still misses the plan's segment budgets (the tree
segment takes 2.6 ns against 1.9 because the balancing delay cells sit ahead
of the gates), which is listed in `signoff/pending`. The FIR's s2 stage has
only about 0.2 ns to spare at ss after the tree, before the 5% derate of
sign-off.

## Building and testing

The test command is

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the four-state reset check in Icarus,
the flow through global placement with the constraint and floorplan checks,
`signoff run --early` on the legalized placement, and a scan flush through
the eight chains of that placement in Icarus. It takes about 15 minutes on 4
cores.

`make place` runs the flow through detailed placement (about 50 minutes on 8
cores, most of it in repair_design), and `make placed-timing` reads the placed
timing in both modes. `make hold` adds the clock tree and the one-corner hold
repair, and `make route`, `make eco`, `make finish` and `make views` continue
to the hand-off views. The ECO stage repairs setup at ss and hold at ff on
extracted parasitics, one corner and mode a session, and leaves the database
as it is where nothing misses. `make signoff` rebuilds everything from a clean
build and runs the sign-off command and the project's own reports.

Tools the project needs, all used where they are installed:

- `signoff`, the project's sign-off command (configured in `signoff/`)
- OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow)
- Yosys with its built-in slang front end, Verilator, Icarus Verilog
- Python 3 with NumPy
- the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros (`PDK_ROOT`, default /opt/pdk)
- ImageMagick `convert`, for `make picture` only

`build/` holds every generated file and is never committed.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (ten runs) |
| `sim/` | behavioural model of the SRAM macro for simulation |
| `model/` | bit-true reference model, its tests and the vector generator |
| `tests/` | generated vectors, the four-state reset check, the floorplan check |
| `constraints/` | SDC for modes func and shift |
| `flow/` | ORFS configuration and Tcl hooks, pin order |
| `signoff/` | sign-off configuration, limits, own timing reports |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
