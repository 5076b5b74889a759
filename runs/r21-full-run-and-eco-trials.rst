r21: the whole flow from an empty build folder, and post-route ECO trials
=========================================================================

Run r21 is ``make signoff-steps`` on an empty build folder at commit
4fc8ad2, with 12 threads. It is the first run from synthesis on that
carries the three changes that runs r18 to r20 tried one at a time: a
buffer at every scan input (b7cff62), the route repair's antenna step
with its slew repair running (1eaed1d), and the lift of the clock tree's
long guides onto met3 and met4 (1337564).

The run took 3 h 22 min: synthesis and placement 29 minutes, the clock
tree 4, the global route and its repair 21, the detailed route with its
antenna rounds 2 h and the sign-off steps 28 minutes.

Route repair and detailed route
-------------------------------

The route repair's lines::

    route repair: setup at ss with flow.sdc, worst slack -0.472 ns on global-route parasitics, margin 0.4 ns; 150 setup endpoints, 7858 slew and 4 capacitance pins over
    route repair: worst slack 0.331 ns after; 0 setup endpoints, 18 slew and 3 capacitance pins over
    ...
    route repair: antenna, 308 nets over the rule on the final global routes, ratio margin 50%
    route repair: antenna, 108 slew and 2 capacitance pins over after the diodes
    route repair: antenna, 3 nets over the rule after; worst setup slack 0.200 ns, 3 slew and 3 capacitance pins over

The first detailed route pass took 68 minutes (39 iterations, the last 25
of them on one violation). The three antenna rounds after it found 170, 19
and 7 nets and inserted 270, 27 and 17 diodes, and each following pass
ended clean. The flow does not check the last pass.

Sign-off
--------

``signoff run --record`` ended SIGNOFF FAIL with 26 checks passed, two
failed and one open::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net2672 on met3 at _65294_/A (ratio 861.92, at most 400.00)
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 358 pins over; worst u_clock_region_0_0_1/A 0.9948 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.064489 ns (at least 0), gen_lane[5].u_bank.tap_active[2]$_DFF_PN0_/Q to gen_lane[5].u_fdfir.partial_q[7]$_DFF_PN0_/D; 2 of 16694 endpoints miss, by 0.101 ns in all

The rule deck, LVS, routing, gate-level simulation, equivalence, clocks,
power and IR drop pass, and so do the reset check and the scan flush of
all eight chains. The floorplan check fails on utilization (37.8% against
46%), as in every run since r11.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Setup at ss, mode func
     - +0.093 ns
     - -0.064 ns on 2 endpoints
   * - Hold at ff
     - +0.021 ns
     - +0.024 ns
   * - Slew pins over 0.75 ns at ss (of them diode pins)
     - 234
     - 358 (247)
   * - Slew pins over at tt
     - 6
     - 0
   * - SRAM output over its capacitance limit
     - lane 1's dout1[5], 62.7 fF
     - none
   * - Scan inputs without a buffer
     - 1
     - 0
   * - Antenna nets
     - 0
     - 1
   * - Worst slew at the region buffers of tile (0,0)
     - 1.37 ns
     - 0.995 ns
   * - Skew within clk_s, clk_h, clk_q at ss
     - 0.648, 0.658, 0.650 ns
     - 0.560, 0.565, 0.699 ns
   * - Insertion delay of clk_s, clk_h, clk_q at ss
     - 3.48, 3.49, 3.43 ns
     - 3.407, 3.408, 3.505 ns
   * - Cross-ratio endpoints over 0.6 ns at ss
     - 66 (worst 0.807 ns)
     - 57 (worst 0.724 ns)

The clock guide lift took clk_s and clk_h within the skew limit, and the
region buffers of tile (0,0) from 1.37 to 0.995 ns, but the trunks of
tiles (0,0) and (1,0) still run more than 2 mm from their buffers beside
the mux and break the slew limit at their far ends. clk_q now misses its
insertion limit by 5 ps on eight of lane 4's read_word registers, and its
skew on one sink. 31 of the 57 cross-ratio misses are launched by a single
register, u_axil.gain_shift[4], whose clock arrives late against the
estimator's clk_q registers that it feeds.

The antenna net is a net of a route repair repeater (a buf_12) that runs
to lane 7's capture registers, where its four diodes stand, and on to two
buffers 375 um east, which have none. The setup miss is new: r20 met setup
on the same repair, and the route repair's last figure was +0.200 ns on
global-route parasitics after the antenna step's diodes.

SRAM pin nets
-------------

The SRAM output that broke its capacitance limit in r20 was read on r21's
database after the route repair. All 696 SRAM signal pins had a buffer of
their own after the clock tree step, but after the repair 22 pin nets had
more than their buffer on them. On some outputs the repair had put a
chain of up to five repeaters between the SRAM pin and its buffer, 30 um
away, because the global route of that short net ran a detour of 150 to
200 um around the SRAM's pin edge, where the output pins stand on met4.
On the SRAMs beside the die edge, the pins on the outer side reach their
buffers 150 to 210 um away around the macro's corner, and carry up to 11
diodes. In r21 none of them broke a limit at sign-off.

Trunk repeaters
---------------

A repeater at the centre of each tile's region buffers, for the five tiles
whose regions lie more than 1 mm from their trunk buffer, was tried at the
clock tree step on r21's placed database. It raised the clock balance
target from 3.180 to 3.522 ns on placement parasitics (2,290 delay cells
against 1,764), because the repeated tiles became the latest and every
other register is padded to them. The same repeater on tile (0,0) had
added 0.37 ns there on the CI placement (review finding T3), so it was not
taken, and the ECO trial below that also put repeaters on four trunks was
not carried on.

ECO trials
----------

The ECO stage (``flow/eco.tcl``) was tried on copies of r21's routed
database, with two changes to the stage as it stood:

- Every net with a wire or via on li1 to met2 within 1 um of a changed
  cell is routed again in its own guides, because kept wires that cross a
  changed cell cannot be moved by the router.
- The setup step repairs slew and capacitance even when setup is met, with
  the case analysis on scan_mode lifted, as the route repair does.

Both trials ran the setup step at ss (margin 0.05 ns), the first on 3
threads and the second on 4 with a repeater on each clock trunk whose
loads saw more than 0.7 ns::

    eco: setup at ss with flow.sdc, worst slack -0.064 ns before, 358 slew and capacitance pins over
    eco: 273 kept nets with wires beside a changed cell
    eco: 23 cells new, resized or moved, 36 kept pins with new access points, 359 nets to route again

    eco: clock net clock_trunk_0_0, loads at 0.995 ns, repeater at 445.752 373.477
    eco: 4 clock repeaters
    eco: 26 cells new, resized or moved, 32 kept pins with new access points, 420 nets to route again

Slew repair fixed 39 nets with 19 resized cells and 2 buffers, and the
setup repair reached +0.158 ns on its estimates. Both detailed routes
then stopped on reset pins of kept nets without an access point
(DRT-1231), as r12's trials did. The first stopped in its first
iteration on u_halfband.odd_i[20], where the second trial stopped too.
With that pin's net routed afresh, it began at 8,589 violations, came down
to 3,053 in three iterations and stopped on
gen_lane[4].u_bank.tap_active[16]. Each stop costs
a new pin access and route, about 15 minutes on 3 threads. The first
trial's third route then ran 42 iterations without a stop but stayed
between 3,062 and 3,242 violations from its fourth iteration on, and it
was stopped after an hour in all, before it wrote its violation report,
so the kinds of violation were not read. Neither trial reached a clean
route, so no ECO step runs in ``make signoff``, and the clock repeaters
were taken out of the script again.

DRT-1231 does not come from the ECO's cell changes. A third trial changed
no cell: it gave the trunk nets of tiles (0,0) and (1,0) a wide-wire rule
(0.6 um on met3 and met4), removed their wires and routed them again on
r21's routed database. Its first iteration stopped on the same pin,
u_halfband.odd_i[20]'s RESET_B, whether the other nets kept their guides
or not, after about 160 violations around the wide nets. Read by
``pin_access`` alone, that pin and gen_lane[4].u_bank.tap_active[16]'s
have three access points each. Both are RESET_B pins of sdfrtp flops that
abut a tap cell on their left, and both nets are reset nets with their
wires kept. So the router fails on such a pin when it has to repair a kept
net whose wires it did not route in that run, and the next step is to
find which access it then looks for. The wide-wire trial gave no slew
figure.

Wide trunks
-----------

Review finding T3 names a wide-wire rule on the trunks as the fix to try
for their slew. On a copy of r21's build folder from the global route stage
on, the clock lift hook also gave the eight trunk nets a rule of 0.6 um
width and 0.3 um spacing on met3 and met4, and ``make route`` ran with the
antenna rounds skipped (12 threads). The detailed route went from 69,545
violations after its first iteration to none in 47 minutes, about r21's
pace, and OpenROAD then stopped with signal 11 while writing the routes to
the database::

    [INFO DRT-0180] Post processing.
    Signal 11 received
     2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool) in /usr/local/bin/openroad.bin

The rule had layer rules for met3 and met4 only, while the trunks reach
their pins on met1 and met2. That this caused the crash is a guess that
was not tested, and no slew or skew figure came from the trial. The
extraction that ``flow/eco.tcl`` runs (OpenRCX with the kit's via
resistances) gave the same clock report on r21's routed database as
sign-off's parasitics (insertion 3.407, 3.408 and 3.505 ns at ss), so a
next trial can be judged without a whole sign-off run.
