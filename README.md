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

![Legalized global placement of stendal_hrc](doc/placed.png)

Legalized global placement from `make ci` at commit fef476b: eight SRAMs in
the tiles of their lanes, logic in the channels, the north-east notch empty.

The block is **not signed off**. It is placed on its designed floorplan with
placed setup timing met at ss in both modes, but its global route overflows,
the first cut of the designed clock tree misses its insertion and skew
targets, and no routing or full sign-off run exists yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, mode func | closed | worst slack 0.00 ns (clk_s +0.78, clk_h +3.21, clk_q +5.57) at placement, ideal clocks | r04, `make place placed-timing` at ccfa211 |
| Setup at ss_100C_1v60, mode shift | closed | worst slack 0.00 ns (scan_clk +16.7) at placement, ideal clocks | r04 |
| Hold at ff_n40C_1v95, both modes | closed | not measured (no clock tree) | none |
| Insertion delay, clk_s, clk_h, clk_q | at most 3.5 ns | 5.12, 5.68, 5.76 ns at ss, first cut of the designed tree, no repair | r06 |
| Skew within a domain and on cross-ratio paths | at most 0.6 ns | 1.63 to 2.15 ns within, 1.58 ns cross-ratio at ss (0.64 ns at ff) | r06 |
| Starting utilization | 46% | 46.0% by the specification's measure | `make ci` at fef476b |
| Per-tile density at the floorplan | at most 60% | 58.2% in the worst tile | `make ci` at fef476b |
| Static IR drop per rail | at most 2% | not measured | none |
| Latency, ADC register to I/Q port | at most 24 clk_s cycles, fixed | 20 in every bench run | `make ci` at fef476b |
| Throughput | one I/Q sample per clk_h cycle | 8,106 samples in 8,106 clk_h cycles | `make ci` at fef476b |
| Third and fifth harmonic rejection | at least 60 dB (bench) | 84.1 dB and 86.0 dB | `make ci` at fef476b |
| Half-band stopband from 27.5 f0 | at least 56 dB | 65.8 dB | model tests |
| Global route | no overflow | 52,710, mostly routes pushed over the SRAMs | r04 |
| Size | about 40,000 instances | 103,849 at the floorplan (taps excluded), 5,026 buffers added by repair | r04 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make ci` at fef476b |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% | `signoff run --only coverage` at 8a55837 |

Runs r01 to r06 are recorded in [runs/](runs/index.rst).

## Status

Closed: the specification, interface and review table; the bit-true model;
the full-size RTL; the self-checking bench with its mutant and coverage bars;
the constraints for modes func and shift; the L-shaped floorplan with its
empty notch, SRAM placement, pin order, power grid and scan chains; placed
timing within the plan's gate of -0.65 ns in both modes.

Open: the design does not route yet. met1 and met2 carry most of the demand
in the channels between the SRAMs, whose obstructions cover met1 to met4, and
the router pushes the excess over the SRAMs and the notch (run r04). The
first cut of the designed clock tree (gates moved to their loads, one level
of gates and ungated registers, mux locked at the pin) halves the stock
tree's insertion but still misses 3.5 ns of insertion and 0.6 ns of skew
(runs r05 and r06), and the repair after it finds 7,198 hold misses of up to
3.0 ns that buffers do not cure. Routing, GDS, the full sign-off run and the
hand-off views follow once global route is clean and the tree is balanced.
The instance count is 2.6 times the planned 40,000, because the flow's area
synthesis script maps to small gates and the datapath holds 40 multipliers.

## Building and testing

The test command is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`, the
four-state reset check in Icarus, the flow through global placement with the
constraint and floorplan checks, `signoff run --early` on the legalized
placement, and a scan flush through the eight chains of that placement in
Icarus. It takes about 16 minutes on 8 cores. `make place` runs the flow
through detailed placement (about 55 minutes, most of it in repair_design),
and `make placed-timing` reads the placed timing in both modes.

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
