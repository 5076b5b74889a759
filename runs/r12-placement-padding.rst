r12: room in global placement for the tree and repair cells
==========================================================

Run r11's detailed route stalled at the south-west corner of lane 4's SRAM,
in the gap between the SRAM rows where repair_design and the clock tree had
taken the cell density from 0.45 after global placement to 0.71. Run r12 is
r11's commit (986d17b) with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1`` given
to make, which is the flow of commit f6b2f1b. It was built from an empty
build folder with ``make route NUM_CORES=6``, beside r11, and then taken on
through the remaining steps of ``make signoff`` one by one on 12 threads.

Placement and tree
------------------

With one site of padding on each side of every cell, the placer's lower
bound rose from 0.45 to 0.55 and its target density from 0.515 to 0.605.
The padding is not kept after global placement, so the legalized cells
have room beside them for the repair buffers, clock gate copies and delay
cells that come later.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - repair_design buffers after placement
     - 3,441
     - 3,480
   * - Clock balance target at ss, placement parasitics
     - 3.402 ns
     - 3.191 ns
   * - Clock balance delay cells
     - 2,289
     - 1,709
   * - Setup after the tree, placement parasitics
     - +0.177 ns
     - +0.161 ns
   * - Hold buffers, mode func and mode shift
     - 11 and 63
     - 55 and 22
   * - Global route usage, met1 / met2 / met3 / met4
     - 39.7 / 39.4 / 28.1 / 15.4%
     - 40.7 / 39.7 / 28.4 / 14.1%
   * - Global route overflow
     - none
     - none
   * - Antenna repair: diodes, jumpers, nets left
     - 7,540, 756, 18
     - 6,587, 821, 15

The lower balance target follows from the tree: with cells spread more
evenly, the leaf groups and the region buffers' loads are smaller.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 10
     - 11
     - 12
     - 15
   * - r11
     - 68,359
     - 12,218
     - 2,943
     - 1,157
     - 803
     - 645
     - 426
   * - r12
     - 65,034
     - 9,607
     - 1,031
     - 178
     - 103
     - 29
     - 0

r12's detailed route ended clean after 16 iterations in 58 minutes. The
flow's antenna check then found nets still in violation, inserted diodes
and routed again, starting from 15,119 violations.

The flow's antenna check after the detailed route then found nets still in
violation, and its post-route antenna repair (up to five passes of diodes
and a full detailed route each) took over. The first pass inserted 665
diodes and routed again from 15,119 violations to none; the second found 50
nets still in violation, inserted 258 diodes and routed again from 5,220;
that route stood at 88 violations for more than 15 minutes an iteration,
like r11's. Each pass leaves some nets that its diodes do not cure, and
each route after it must clear the disturbance the diodes make in the
densest places, so this loop and not the first route is now the slowest
step.
The fifth pass left 6 nets in violation, and the route stage ended with
``5_route.odb`` about 3 h 45 min after the build began.

The ECO stage
-------------

The ECO stage read the routed database, extracted it and found setup at ss
1.31 ns short, and then stopped inside its first setup repair::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1.313 | -142.9 | -106.1 | 253 | gen_lane\[2\].u_bank.u_gate_tap_10_h.u_icg/GATE
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The first resize calls the global router's callback, which the session has
never given a route. The script rebuilds the global route only after the
repair, because an incremental route had stopped on resized cells before
(GRT-0029). With the ECO stage failed, the remaining steps of ``make
signoff`` failed on the missing final database, so that invocation gives
no figures.

A scratch session on the same database, with the ECO stage's extracted
parasitics, showed the cause and the next obstacle. The plain repair
crashed the same way. With ``set_routing_layers -signal met1-met4 -clock
met3-met4`` and ``global_route -start_incremental`` ahead of it, the repair
ran, and took setup from -1.31 to -0.62 ns in ten moves. It then stopped on
the incremental router's parasitic update::

    [ERROR GRT-0029] Pin wire1015/X does not have geometries below the max routing layer (met4).
    [WARNING EST-0165] Exception during parasitic update: GRT-0029.

The earlier GRT-0029 stops of the incremental route may have had the same
missing layer setting. ``flow/eco.tcl`` is unchanged until a whole round,
with its detailed route, has been seen to work.

Sign-off read without the ECO stage
-----------------------------------

To read the routed layout in the time left, a copy of the build was taken
through the flow's ``finish`` from ``5_route.odb``, skipping the ECO stage,
and ``signoff run`` was given that copy's final database, with every layout
and timing check but ``drc`` and ``lvs`` (and none of the RTL checks, which
CI runs). The project's clock and cross-ratio reports then read its
parasitics::

    PASS  grid  placement  crossings  macros  parasitics  corners  routing  clocks  power  ir
    FAIL  antenna      3 nets, met4 into lane 6's SRAM addr1 pins (ratio 17,068 against 13,233)
    FAIL  electrical   6,217 pins over 0.75 ns of slew at ss, worst 2.09 ns; 13 over capacitance
    FAIL  slack        setup func ss -1.31 ns, 222 endpoints; hold shift ff -0.010 ns, 2 endpoints
    figures: power_mw=97.95 setup_slack_ns=-1.3128 hold_slack_ns=-0.031852 (ir_drop_pct 0.27)

.. list-table::
   :header-rows: 1

   * - Report at ss (ff)
     - clk_s
     - clk_h
     - clk_q
     - Limit
   * - Insertion (ns)
     - 3.586 (1.274)
     - 3.588 (1.274)
     - 3.512
     - 3.5
   * - Pin and mux / tree to gates / gate and load (ns)
     - 0.483 / 2.659 / 0.470
     - 0.483 / 2.659 / 0.467
     - 0.483 / 2.655 / 0.455
     - 1.0 / 1.9 / 0.6
   * - Skew, late (ns)
     - 0.713 (0.226)
     - 0.699 (0.220)
     - 0.662
     - 0.6

The cross-ratio report counts 1,574 endpoints. At ss 243 exceed 0.6 ns, the
worst 0.894 ns from clk_h to clk_q. At ff all are within the limit (worst
0.285 ns). Routing, clock pin slew and port skew now pass where r09 failed
them. The misses left are what the ECO stage exists for (setup, slew, hold
of a few tens of picoseconds), three antenna nets at one SRAM, and the
clock tree, whose extracted insertion and skew exceed their limits by about
0.1 ns, as review findings T2 and T3 predicted. Nothing here was signed
off, and ``drc`` and ``lvs`` were not run on r12.
