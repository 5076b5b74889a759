r09: smaller leaf groups, global route without adjustments, detailed route
==========================================================================

The block was rebuilt from an empty build folder on a new machine with
``make place``, ``make hold`` and ``make route`` (8 threads). The RTL is the
r07 netlist's (commit 1ebd76c) and is frozen from this run on. The
floorplan is that of commit 11a60d2 (45.8% planned, outline 1825.74 x
1827.84 um).

Placement
---------

Placed timing at ss in mode func, ideal clocks, placement parasitics, after
repair_design (3,886 buffers, 5,126 cells resized)::

    worst slack clk_s: -1.135 ns
    tns max -44.08
    worst slack scan_clk: 16.778 ns   (mode shift)

As in r07, every path within 1 ns of the worst runs through the FIR's s2
stage (Booth select and six full-adder levels, about 1.2 to 1.8 ns each at
ss).

Clock tree
----------

Sign-off holds register clock pins to 150 ps of slew at the typical corner.
A review of the r08 tree (finding T1 in the review table) showed that a
sdlclkp_4 reaches that slew at about 47 fF, while a copy of r08 drove up to
24 registers within 150 um, 43 to 59 fF of pins before any wire.
``flow/cts.tcl`` now cuts every leaf group to 8 registers within 40 um,
gated or not. The tree has about three times as many leaf drivers, and the
balance step needs more delay cells::

    clock balance round 1: target 3.196 ns, 1832 delay cells
    clock balance: 1991 delay cells

Setup repair after the tree (margin 0.2 ns) ended at -0.148 ns against that
margin, so about +0.05 ns of slack at ss with placement parasitics. Hold
repair with the fast corner alone added 21 buffers in mode func and 50 in
mode shift, and left +0.05 ns in both.

.. list-table:: Clock report on the tree, placement parasitics
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - Limit
   * - Insertion at ss, clk_s / clk_h / clk_q (ns)
     - 3.47 / 3.46 / 3.45
     - 3.27 / 3.23 / 3.22
     - 3.5
   * - Tree to gates / gate and load / ungated tree at ss (ns)
     - 2.60 / 0.76 / 2.91
     - 2.42 / 0.48 / 2.67
     - 1.9 / 0.6 / 2.5
   * - Skew at ss, clk_s / clk_h / clk_q (ns)
     - 0.27 / 0.26 / 0.25
     - 0.35 / 0.30 / 0.30
     - 0.6
   * - Worst clock pin slew at tt (ns)
     - not read
     - 0.126
     - 0.150 (sign-off)

The cross-ratio report passes at ss and ff. Clock-gate enables, which it
lists and does not judge, reach 0.75 ns at ss.

Global route
------------

With the adjustments of r08 (0.1 on met1, 0.05 on met2, none above), the
global route ended with 3,651 overflows::

    met1    324419   202552   62.44%   912
    met2    348010   227167   65.28%  1927
    met3    284050   142962   50.33%   432
    met4    186420    60685   32.55%   380
    Total  1142899   633366   55.42%  3651

Of the 4,201 overflowing gcells in the congestion report, 3,521 had no
capacity at all: 164 nets ran straight over the SRAMs (2,697 gcells) and
through the notch (650 gcells). One of them joins a cell west of the centre
SRAM to a register east of it, 540 um apart. The channels beside the
centre SRAM were full, so the rip-up rounds found no cheaper path. Three
global routes of the same database in a scratch session (no pin access)
separated the causes:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - met1 / met2 adjustment
     - Overflow
   * - met3 and met4 (the platform's)
     - 0.1 / 0.05
     - 3,519
   * - met1 to met4
     - 0.1 / 0.05
     - 3,489
   * - met1 to met4
     - 0 / 0
     - 387

The clock layers change nothing, and the adjustments are what matter.
``flow/global_route.tcl`` now sets no adjustment on any layer, and the stage
gets 50 rip-up rounds. The flow's global route then ended with 390
overflows, which are left to the detailed router::

    met1    375235   210164   56.01%    37
    met2    377017   223662   59.32%   169
    met3    284050   126310   44.47%   113
    met4    186420    54223   29.09%    71
    Total  1222722   614359   50.25%   390

Antenna repair
--------------

In r08 the second round of antenna repair had not ended when the machine was
replaced. Each round reroutes the repaired nets through the overflow that the
route left, with the route's 30 rip-up rounds. ``flow/antenna_repair.tcl``
now gives those reroutes 5 rounds and ``-allow_congestion``, and the five
rounds took 11 minutes::

    [INFO GRT-0012] Found 1452 antenna violations.
    [INFO GRT-0302] Inserted 690 jumpers for 586 nets.
    [INFO GRT-0015] Inserted 3978 diodes.
    ...
    [INFO GRT-0015] Inserted 258 diodes.
    [INFO ANT-0002] Found 23 net violations.

The five rounds inserted 6,700 diodes and 872 jumpers. 23 nets are left
for the detailed router's own repair and for sign-off's antenna check.

Detailed route
--------------

The first detailed route (64 iterations planned) ended its first iteration
after 32 minutes with 159,592 violations, nearly all shorts and spacing on
met1 and met2::

    Viol/Layer      mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing      0  10694      0   9952      0   3264      0    171
    Recheck            0   5628      0   3579      0   1849      0    780
    Short              3  73884    154  36602     24   9920     25   2732

The second iteration stood at 151,602 after 10 minutes, and the run was
stopped. The 390 overflows of the global route understate the demand,
because with no adjustment the global router counts every met1 and met2
track as free, although the rails and the pin access of the cells take a
part of them. With the adjustments of r08 the same demand overflowed by
3,651. The channels between the SRAMs hold more wire than met1 to met4 can
carry there. The global placer packs the logic to its target density of
0.67 in those channels, and the leaf groups, delay cells and diodes of this
run added about 11,000 cells to them.

To reach GDS and a whole sign-off run in this pass, the detailed route was
run again from the global route with ``DETAILED_ROUTE_ARGS="-droute_end_iter
1 -verbose 1"`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on make's command line.
It ran two iterations (26 minutes for the second) and left 114,120
violations::

    Viol/Layer      mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing      0   9444      0   7444      0   2322      0    149
    Short              0  63042     52  25519     11   4904      5   1011

The finish stage was run by the flow's own target, without the ECO stage of
``make finish``, because an extraction of a layout with that many shorts
gives the repair nothing to work from. The ECO script ran once on a copy of
the global-route database, with placement estimates in place of extraction
and its detailed route left out: setup repair at ss resized 92 cells and
inserted 6 buffers, and the global route after it completed. Its detailed
route has not run.

Sign-off
--------

``make signoff-run`` (``signoff run --record``, 10 jobs) on this layout ended
SIGNOFF FAIL after 40 minutes, of which the DRC deck took 39. What passed:
lock, design, bench, coverage (100% of 702 lines and 254 branches), mutants (29 of 30 and 19 of
20, the two survivors of earlier runs), gatesim, size (53,210 cells),
structure, crossings, equiv, rtl, placement, macros, grid, power, corners,
parasitics, sdc, constrained and exceptions. What failed, with the first
lines of each::

    FAIL  routing      4 of 21 items passed
          rules/Metal_Spacing/met1: 8529 ... met2: 7025 ... met3: 2195 ... met4: 145
    FAIL  lvs          8 of 10 items passed
          shorts: 1356 shorts
          macro/sky130_sram_1kbyte_1rw1r_32x256_8: 4 faults at the macro's edge
    FAIL  antenna      230 nets break an antenna rule (worst met3 ratio 718.44, at most 400)
    FAIL  slack        setup/func/ss_100C_1v60: -3.5379 ns, 517 of 16602 endpoints
                       hold/func/ff_n40C_1v95: -0.35274 ns, 97 of 16596 endpoints
                       hold/shift/ff_n40C_1v95: -0.35274 ns, 98 of 16556 endpoints
                       removal/func/tt_025C_1v80: -0.020392 ns, 8 endpoints
    FAIL  electrical   slew/func/ss_100C_1v60: 10741 pins over, worst 9.947 ns
                       capacitance/func/ss_100C_1v60: 72 pins over, u_clock_trunk_0_1/X 1300 fF (at most 1017)
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk_s: 1.216 ns (at most 0.5), 63 of 88 port registers
                       slew/func/tt_025C_1v80: 160.85 ps (at most 150), 3 of 7083 pins
    FAIL  drc          3 of 18 items passed
                       m1.2: 7741, m2.2: 6241, m3.2: 1970, m1.7: 828, m2.7: 271, ct.2: 180, m4.2: 76
    ERROR ir           power.sources: ['met5', 10.92, 1833.28] lies on no wire of VDD

The drop analysis stopped because ``signoff/power_sources.toml`` still held
the feed points of an earlier outline. It was written again from this
placement by ``make power-sources``, and ``signoff run --only ir`` then
passed with 0.20% of drop on VDD (3.7 mV) and 0.18% on VSS, an estimate
because the SRAMs' power comes from their Liberty. The run recorded 23
figures in ``runs/signoff.csv``, among them 102.4 mW of power on the
sustained workload.

The other steps of ``make signoff`` ran on the same database. ``make
write-views`` wrote the GDS, LEF (the notch marked on met1 to met5), netlist,
SDC, pin order, and Liberty and SPEF for ss and ff, one corner a session. The
scan flush passed on the final netlist, 257 bits through each of the eight
chains (885 or 886 cells long), and so did the four-state reset check and the
floorplan check on the placed database.

The project's clock report on the sign-off parasitics at ss shows what the
unfinished routing does to the tree. Insertion reaches 4.99, 5.03 and 4.95 ns
on clk_s, clk_h and clk_q, nearly all of it in the segment from the mux to
the gates (4.17 ns against 1.9), and skew reaches 2.0 ns. The trunk of tile
(0,1) alone loads its buffer with 1,300 fF. The cross-ratio report lists
1,574 cross-ratio endpoints at ss, 345 of them over 0.6 ns, the worst 1.87
ns from clk_q to clk_h. The hold misses (tap shadow to active copies,
clk_h to clk_s) and the port-register skew follow from the same arrival
differences. These figures are to be read again on a routed layout before
any of them is acted on.

RTL freeze
----------

The RTL is frozen from this run on, as it stands at commit 1ebd76c. The
outline that goes with it is the 45.8% step of the floorplan script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 1825.74 x 1827.84 um
   * - North-east notch
     - 608.58 x 609.28 um
   * - Die area (the L)
     - 2.966 mm2
   * - Core area (the L less the margins)
     - 2.890 mm2
   * - SRAM area
     - 1.526 mm2
   * - Starting utilization, the specification's measure
     - 45.5% (target 46%)

Next
----

The layout has to route before its timing means anything. The picture of
this run shows the two vertical channels between the SRAM columns full of
met2 and met4, and the violations lie in those channels and in the centre
tile. A trial placement with the density addon at 0 in place of 0.10
(``PLACE_DENSITY_LB_ADDON``), routed globally with the r08 adjustments,
gave 4,759 overflows against 3,651 (scratch build, commit ee4f42c with that
one setting), so spreading the logic over more of the channels adds wire
faster than it frees tracks. The demand itself has to fall, or the vertical
channels have to widen. Whatever the next run changes has to be judged at
global route with adjustments that leave room for the rails and pin access,
before any detailed route.
