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

The routed block of run r28 (the present RTL with the SRAM corner
blockages, through the post-route ECO): eight SRAMs in the tiles of their
lanes, logic and wiring in the channels and the strips between them, the
north-east notch empty.

The last passing sign-off is run r23's (SIGNOFF PASS, 28 checks passed,
among them the rule deck, LVS, routing, antennas, slew and capacitance,
gate-level simulation, equivalence, clocks, power, IR and slack). Run r24
added the post-route clock leaf balance, after which the skew within each
clock passes at ss and ff, and setup (+0.303 ns at ss) and hold (+0.052 ns
at ff) are met in both modes. Its sign-off fails on one SRAM output pin
over its capacitance limit (31.98 fF against 27.56) and ends SIGNOFF OPEN
with that pin listed as pending. The record is
runs/r24-clock-leaf-balance.rst.

The RTL has changed since run r24: an update takes both step shifts of every
lane from one STEP value, and any tap count other than three stops elaboration.
The cross-ratio report now judges clock-gate enables as well, and they miss
the limit at ss. Run r28 lays out the present RTL through sign-off, which
fails on setup at ss (-0.367 ns on four endpoints of lane 6's FIR), one
antenna net and six SRAM output pins over their capacitance limit (see
Status), so the block is not signed off. Rows below that name run r24
describe the layout of the previous RTL. Each miss stands in
`signoff/pending`.

## Targets and results

Figures of runs r18, r21, r22, r23, r24 and r28 come from `make signoff-steps` (`signoff run --record` and the
project's reports) on extracted parasitics; figures through the SRAMs rest
on their typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, mode func | closed | not met: -0.367 ns on 4 endpoints in lane 6's FIR, after a setup repair without rebuffering (RSZ-0074); the previous RTL's run r24 met it at +0.303 ns | r28 |
| Setup at ss_100C_1v60, mode shift | closed | met | r28 |
| Hold at ff_n40C_1v95, mode func | closed | met, and met at tt (r24: +0.052 ns, both modes' worst) | r28 |
| Hold at ff_n40C_1v95, mode shift | closed | met, and met at tt (r15: -0.027 ns) | r28 |
| Insertion delay, clk_s, clk_h, clk_q | at most 3.5 ns | within at ss and ff, the clock report passes (r24: 3.318, 3.288, 3.296 ns at ss, with the tree to the gates over its 1.9 ns budget) | r28, clock report |
| Skew within a domain | at most 0.6 ns | within at ss and ff, 0.383 ns late and 0.346 ns early on clk_q at ss (r24: 0.411, 0.371, 0.382 ns at ss) | r28, clock report |
| Skew on cross-ratio paths | at most 0.6 ns | not met at ss: 874 clock-gate enables over, worst 0.812 ns (clk_q to clk_s); every other endpoint within, worst 0.498 ns; at ff every endpoint within, on the sign-off parasitics (run r24's 0.552 ns left the gate enables out) | r28, cross-ratio report |
| Starting utilization | 46% | 37.8% by the specification's measure (37.9% planned); at 45.5% the layout did not route (r08 to r10), and at 40.1% the detailed route took twice r11's iterations, so the outline is sized for 38% | r24 (`make floorplan-check`), r11 |
| Per-tile density at the floorplan | at most 60% | 48.1% in the worst tile | `make floorplan-check` at commit f6b2f1b |
| Static IR drop per rail | at most 2% | 0.24% on VDD and VSS, an estimate (SRAM power from its Liberty), at 99.2 mW | r18 |
| Latency, ADC register to I/Q port | at most 24 clk_s cycles, fixed | 20 in every bench run | r09 sign-off run (bench) |
| Throughput | one I/Q sample per clk_h cycle | 8,106 samples in 8,106 clk_h cycles | r09 sign-off run (bench) |
| Third and fifth harmonic rejection | at least 60 dB (bench) | 84.1 dB and 86.0 dB | r09 sign-off run (bench) |
| Half-band stopband from 27.5 f0 | at least 56 dB | 65.8 dB | model tests |
| Global route | no overflow | none, with the flow's settings | r11, r12, r15, r18, r21, r22 |
| Detailed route | no violation | none (routing check and the kit's rule deck), also after the balance steps routed every net again | r14, r15, r18, r21, r22, r23, r24 |
| LVS | layout matches the netlist | matched, the SRAMs as black boxes | r14, r15, r18, r21, r22, r23, r24 |
| Antenna rule | no net over | 1 net over (net1381, ratio 414 against 400), left after the five antenna rounds of the ECO's setup step (r24: none) | r28 |
| Slew and capacitance | within the Liberty and SDC limits | 6 SRAM read-port outputs over their capacitance limit, worst lane 1's dout1[4] at 66.5 fF at ss against 27.56, on nets up to 184 um long with up to 11 diodes; slew within (r24: 1 pin, 31.98 fF) | r28 |
| Size | about 40,000 instances | 53,210 synthesized, 61,755 cells, 6,700 diodes and 16,520 taps in the routed block | r09 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors are listed in the specification's Verification section) | r09, r21, r22, r23 and r24 sign-off runs |
| RTL coverage (lines, branches) | 90%, 90% | 100% of 702, 100% of 254 | r09 sign-off run |

Runs r01 to r28 are recorded in [runs/](runs/index.rst), and the sign-off
figures of run r24 in `runs/signoff.csv`, which `signoff run --record`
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
power grid and scan chains; the hand-built clock tree with its post-route
leaf balance; a complete `make signoff-steps` from an empty build folder
(r21), r22 from its clock tree on, and r23 and r24 from the post-route ECO
on. Run r23's sign-off passed (SIGNOFF PASS). Run r24 meets setup and hold
in both modes at every corner, insertion delay, the skew within each clock
and the cross-ratio endpoints other than clock-gate enables, which its
report did not judge, at ss and ff, the antenna rule, the rule deck, LVS and
the routing check.

Open, each with its figure in `signoff/pending`: setup at ss in mode func,
one antenna net, six SRAM output pins over their capacitance limit, the
cross-ratio report's clock-gate enables at ss and 28 arcs of the ff timing
model that the views check finds about 0.2 ps off (run r28), starting
utilization (37.8% against 46%) and the outline goal of the limits (die
area 3,670,401 um2 against at most 3,340,000 um2, the same cause), the last
two from run r24. Run r28's clock report passes at ss and ff.

The block is not signed off while any row of `signoff/pending` stands.
Run r28 (runs/r28-sram-corner-keepouts.rst) lays out the present RTL with
soft blockages round the SRAM corners, where run r27's routes had stalled.
Its draft route left 261 violations after 28 minutes (r27: 1,587 after 51),
and the second clock leaf balance routed clean in 13 iterations, with its
antenna rounds. The ECO's setup step then stopped in repair_timing with
RSZ-0074 on a net whose tree it could not build from the global routes;
the repair now retries without buffer removal and then without
rebuffering, which left -0.151 ns on three endpoints of lane 6's FIR at
ss as estimated and -0.367 ns on four in sign-off. Steps 3 to 5 were
continued by hand on the second balance's database, and `make
signoff-steps` ran the rest. Hold is met in both modes at every corner.
Sign-off also lists one antenna net and six SRAM read-port outputs over
their capacitance limit. The ECO keeps each step's database and goes on
after the last step whose inputs are unchanged.

## Release

Release 1.0 has not been cut, because no clean `make signoff` run with the
present flow has finished. The release is cut from such a run, with
`signoff run signoff/stendal_hrc.toml --release` on its build.

## Building and testing

The test command is

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the four-state reset check in Icarus,
the tap count check (elaboration in Icarus must refuse TAPS of 2 and 4 and
accept 3), the flow through global placement with the constraint and floorplan checks,
`signoff run --early` on the legalized placement, and a scan flush through
the eight chains of that placement in Icarus. It takes about 9 minutes on 3
cores.

`make place` runs the flow through detailed placement, and `make placed-timing` reads
the placed timing in both modes. Each SRAM signal pin gets a buffer beside
it with the tap cells, fixed through global placement, and its pin net is
kept from repair (review finding T7). Before repair_design, the nets
with more than 500 loads (scan_en and the two bank resets) get a buffer
for each group of at most 40 loads nearby, which took that step from 30 to
under one minute on run r25's placement. `make route-repair` adds the clock
tree and the global route with its antenna repair, and then repairs timing
on the global route's database and parasitics, one corner and one mode a
session: slew (to 65% of its limit), capacitance and setup at ss with a
0.4 ns margin, hold at ff and tt in modes func (0.08 ns) and shift (0.12
and 0.2 ns), setup at ss once more, and last the antennas on the final
global routes (at a 50% ratio margin) with slew, capacitance and setup
(0.4 ns) after their diodes. `make route`, `make eco`, `make finish` and
`make views` continue to the hand-off views. The route stage's detailed
route stops after seven iterations, because its wires only feed the
extraction of the ECO's first clock leaf balance, which removes every
wire. The ECO balances the clock leaves twice on extracted parasitics,
each time routing every net again in its guides, the first time again as
a seven-iteration draft and the second time to the end with up to five
antenna rounds, whose routes stop after 16 iterations. Where a route leaves
at most 50 violations, the nets at them are routed again alone. It then
repairs slew, capacitance and setup at ss, and
hold at ff in both modes, on extracted parasitics and routes the changed
nets again, with the kept nets beside the changes and those whose wires
end on a pin at a worker boundary. A long wire that repair_design leaves
over the slew limit gets a buffer halfway along its route (review finding
T6). A step leaves the database as it is where nothing misses.

`make signoff` rebuilds everything from a clean build and runs the sign-off
command and the project's own reports: the clock report and the
cross-ratio report at ss and ff, the SRAM pin report at ss, tt and ff in
both modes, the floorplan check against 46%, the four-state reset check and
the scan flush. `make signoff-steps` runs the same steps on what the build
folder holds, redoing a stage only where its inputs changed. `make views`
writes the hand-off views into `build/views`: GDS, abstract LEF, timing
models at ss and ff, netlist, SPEF at ss and ff, the constraints of both
modes as written and resolved to plain SDC, and the pin order. `make
views-check`, one of the sign-off steps, holds those views to the routed
database, the pin order and the block's own timing at ss and ff (about 6
minutes on 2 threads).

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
| `tb/` | self-checking testbench (eleven runs) |
| `sim/` | behavioural model of the SRAM macro for simulation |
| `model/` | bit-true reference model, its tests and the vector generator |
| `tests/` | generated vectors, the four-state reset check, the tap count check, the floorplan check, the view check |
| `constraints/` | SDC for modes func and shift |
| `flow/` | ORFS configuration and Tcl hooks, pin order |
| `signoff/` | sign-off configuration, limits, own timing reports |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and records |
