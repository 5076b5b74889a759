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

![Routed block](doc/routed.png)

The routed block of run r18 (the steps of `make signoff` from the clock
tree on, on run r15's placed database, as its record says): eight SRAMs in
the tiles of their lanes, logic and wiring in the channels and the gaps
between them, the north-east notch empty. The detailed route is clean.

The block is **not signed off**. In run r20 timing is met in both modes at
every corner (setup +0.093 ns at ss, hold +0.021 ns at ff), no net breaks
the antenna rule, and 28 of the sign-off command's checks pass with the
pending list as it now stands, among them the rule deck, LVS, routing,
gate-level simulation, clocks, power and IR. One stays open under its
pending row: slew on 234 pins at ss and 6 at tt, capacitance on one SRAM
output and one scan input without a buffer. The project's reports miss
skew within each clock by up to 0.06 ns at ss, the tree's segment budget,
and 66 cross-ratio endpoints at ss; insertion delay passes. No post-route
ECO step runs, and the outline is sized for 38% utilization against 46%.
Run r18's record holds r20 (runs/r18-antenna-step-and-signoff.rst); the
table below gives r18's figures where r20's are not stated.

## Targets and results

Figures of run r18 come from `make signoff-steps` (`signoff run --record` and the
project's reports) on extracted parasitics; figures through the SRAMs rest
on their typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, mode func | closed | +0.077 ns (r15: -0.607 ns, before the clk_h gate-enable multicycle); +0.302 ns on global-route parasitics after the route-repair stage | r18 |
| Setup at ss_100C_1v60, mode shift | closed | met | r18 |
| Hold at ff_n40C_1v95, mode func | closed | +0.026 ns, and met at tt | r18 |
| Hold at ff_n40C_1v95, mode shift | closed | +0.026 ns, and met at tt (r15: -0.027 ns) | r18 |
| Insertion delay, clk_s, clk_h, clk_q | at most 3.5 ns | 3.48, 3.49, 3.43 ns at ss on the sign-off parasitics; the tree to the gates takes 2.56 ns against its 1.9 ns budget | r18, clock report |
| Skew within a domain | at most 0.6 ns | 0.651, 0.653, 0.650 ns at ss; at ff within the limit, sign-off parasitics | r18, clock report |
| Skew on cross-ratio paths | at most 0.6 ns | 54 endpoints over at ss (50 from clk_h to clk_q, worst 0.798 ns; 4 from clk_s to clk_h, worst 0.644 ns); all within at ff, sign-off parasitics | r18, cross-ratio report |
| Starting utilization | 46% | 37.8% by the specification's measure (37.9% planned); at 45.5% the layout did not route (r08 to r10), and at 40.1% the detailed route took twice r11's iterations, so the outline is sized for 38% | r18 (`make floorplan-check`), r11 |
| Per-tile density at the floorplan | at most 60% | 48.1% in the worst tile | `make floorplan-check` at commit f6b2f1b |
| Static IR drop per rail | at most 2% | 0.24% on VDD and VSS, an estimate (SRAM power from its Liberty), at 99.2 mW | r18 |
| Latency, ADC register to I/Q port | at most 24 clk_s cycles, fixed | 20 in every bench run | r09 sign-off run (bench) |
| Throughput | one I/Q sample per clk_h cycle | 8,106 samples in 8,106 clk_h cycles | r09 sign-off run (bench) |
| Third and fifth harmonic rejection | at least 60 dB (bench) | 84.1 dB and 86.0 dB | r09 sign-off run (bench) |
| Half-band stopband from 27.5 f0 | at least 56 dB | 65.8 dB | model tests |
| Global route | no overflow | none, with the flow's settings | r11, r12, r15, r18 |
| Detailed route | no violation | none (routing check and the kit's rule deck) | r14, r15, r18 |
| LVS | layout matches the netlist | matched, the SRAMs as black boxes | r14, r15, r18 |
| Antenna rule | no net over | 1 net on met3 into a scan data input (2,950.75 against 2,947.76) | r18 |
| Slew and capacitance | within the Liberty and SDC limits | 557 pins over 0.75 ns at ss and 6 at tt (worst 1.37 ns, the region buffers of tile (0,0); 402 are antenna diode pins), 1 SRAM dout1 pin over capacitance (28.6 fF against 27.6) | r18 |
| Size | about 40,000 instances | 53,210 synthesized, 61,755 cells, 6,700 diodes and 16,520 taps in the routed block | r09 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r09 sign-off run |
| RTL coverage (lines, branches) | 90%, 90% | 100% of 702, 100% of 254 | r09 sign-off run |

Runs r01 to r20 are recorded in [runs/](runs/index.rst), and the sign-off
figures of run r20 in `runs/signoff.csv`, which `signoff run --record`
writes.

## RTL freeze

The RTL is frozen as it stands at commit 1ebd76c, from run r09 on. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit. The outline was first frozen at 1825.74 x 1827.84 um
(45.5%). Run r10 showed that the channels between the SRAMs cannot carry the
wiring at that size, so the outline is now sized for 38%:

| Figure | Value |
|---|---|
| Bounding box (W x H) | 1914.06 x 1917.60 um |
| North-east notch | 638.02 x 639.20 um |
| Die area | 3.263 mm2 for the L, 3.670 mm2 for the bounding box as sign-off reports it |
| Core area (the L less a 10 um margin) | 3.183 mm2 |
| SRAM area | 1.526 mm2 |
| Starting utilization (cells over the core less the SRAMs) | 37.9% against 46%, see above |

## Status

Closed: the specification, interface and review table; the bit-true model;
the full-size RTL, now frozen; the self-checking bench with its mutant and
coverage bars, and coverage in CI; the constraints for modes func and shift;
the L-shaped floorplan with its empty notch, SRAM placement, pin order,
power grid and scan chains; the hand-built clock tree; a complete `make
signoff` from an empty build folder (r15) whose route passes the rule deck,
LVS and the routing check; timing in both modes at every corner (r18),
repaired on global-route parasitics before the detailed route.

Open, each with its figure in `signoff/pending` (run r18): slew on 557 pins
at ss and 6 at tt, capacitance on one SRAM output, one scan input with no
buffer, and one antenna net 0.1% over its ratio. Most of the slew misses
are antenna diodes on long repeater nets across the SRAMs, put in after the
last slew repair, whose run in the route repair's antenna step stopped
with EST-0104; the flow now estimates parasitics after that step's diodes,
so that the repair runs, which no full run has used yet. The clock tree
misses skew by up to 0.053 ns at ss and its tree segment budget, and 54
cross-ratio endpoints exceed 0.6 ns at ss: the trunks still ran partly on
met1 and met2 against the clock layer range (review finding T3). The flow
now lifts the tree's long guides onto met3 and met4; on a route of r18's
database with it (run r19, OpenRCX parasitics) skew fell by 0.08 to 0.09 ns
and no cross-ratio endpoint missed, but no run has signed off with it yet. No
post-route ECO step runs: the stage now routes only the changed nets, but
its trials still met thousands of violations or shorts it could not
clear, and reset pins without access points (review finding T6).
Starting utilization is 37.8% against 46%.

## Building and testing

The test command is

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the four-state reset check in Icarus,
the flow through global placement with the constraint and floorplan checks,
`signoff run --early` on the legalized placement, and a scan flush through
the eight chains of that placement in Icarus. It takes about 9 minutes on 3
cores.

`make place` runs the flow through detailed placement (about 25 minutes on 12
threads, most of it in repair_design), and `make placed-timing` reads the placed
timing in both modes. `make route-repair` adds the clock tree and the
global route with its antenna repair, and then repairs timing on the
global route's database and parasitics, one corner and one mode a
session: slew, capacitance and setup at ss with a 0.4 ns margin, hold at ff
and tt in modes func (0.08 ns) and shift (0.12 and 0.2 ns), setup at ss
once more, and last the antennas on the final global routes (at a 50%
ratio margin) with slew and capacitance after their diodes. The detailed
route is followed by at most three antenna rounds. `make route`, `make eco`, `make finish` and `make views` continue to
the hand-off views. The ECO stage repairs slew, capacitance and setup at ss,
and hold at ff and tt, on extracted parasitics and routes the changed nets
again. No ECO step runs in `make signoff`: in trials its detailed route
began at 43,051 violations after 821 cell changes, and ended at 41 after
11 (review finding T6); the steps are listed in the Makefile. A step leaves the
database as it is where nothing misses. `make signoff` rebuilds everything from a clean build and
runs the sign-off command and the project's own reports; `make
signoff-steps` runs the same steps on what the build folder holds, redoing
a stage only where its inputs changed.

Tools the project needs, all used where they are installed:

- `signoff`, the project's sign-off command (configured in `signoff/`)
- OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow)
- Yosys with its built-in slang front end, Verilator, Icarus Verilog
- Python 3 with NumPy
- the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros (`PDK_ROOT`, default /opt/pdk)
- ImageMagick `convert`, for `make picture` and `make routed-picture` only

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
