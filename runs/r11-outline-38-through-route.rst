r11: the 38% outline through placement, tree and routing
========================================================

Run r11 rebuilt the block from a clean build at commit 986d17b with
``make signoff NUM_CORES=12``, on the outline sized for 38% (1914.06 x
1917.60 um) and the met4 grid at a pitch of 162.84 um. It is the first run
whose global route has no overflow. Its detailed route came down to 88
violations and then stood there, and it was stopped in favour of run r12.

Placement and tree
------------------

Synthesis gave 53,218 cells. The floorplan script reported::

    floorplan: outline 1914.06 x 1917.60 um, notch 638.02 x 639.20 um
    floorplan: cells 599990 um2, SRAM 1525700 um2, L-shaped core 3182557 um2
    floorplan: planned utilization 37.9% with taps
    floorplan: planned tile density, worst 46.9%
    scan_stitch: 8 chains of 885 to 886 flops, 2 lockup latches

Placement took 22 minutes on 12 threads, 17 of them in repair_design
(4,936 slew and 122 capacitance violations, 3,441 buffers). The tree
script balanced every leaf driver to the latest arrival::

    clock balance round 1: target 3.402 ns, 2036 delay cells
    clock balance: 2289 delay cells

The target of 3.402 ns at ss on placement parasitics leaves 0.1 ns of the
3.5 ns insertion limit for the extracted wires, where r09's tree left 0.23
ns. Setup repair after the tree started at -0.922 ns and ended at +0.177 ns,
short of its 0.2 ns margin by one endpoint. Hold repair at ff, one mode a
session, added 11 buffers in mode func and 63 in mode shift, and left
+0.05 ns in both.

Global route
------------

The flow's global route (no layer adjustment, 50 rounds) ended without
overflow::

    met1    470510   186713   39.68%   0 /  0 /  0
    met2    515345   202779   39.35%   0 /  0 /  0
    met3    360637   101190   28.06%   0 /  0 /  0
    met4    257723    39640   15.38%   0 /  0 /  0
    Total  1604215   530322   33.06%   0 /  0 /  0

Antenna repair found 1,176 violations and inserted 7,540 diodes and 756
jumpers in five rounds, and left 18 nets in violation (ANT-0002). Setup at
ss on global-route parasitics read -0.62 ns. The worst path is a lane 6 FIR
partial sum whose last stage drives 0.23 pF through a buffer, so the ECO
stage's setup repair is expected to act.

Detailed route
--------------

The detailed route (``-droute_end_iter 64``) went much further than r09's.
Violations after each iteration, and the time each took on 12 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 5
     - 10
     - 14
     - 18
     - 20
     - 21
   * - Violations
     - 68,359
     - 43,463
     - 12,218
     - 2,943
     - 1,157
     - 439
     - 253
     - 194
     - 88
   * - Minutes
     - 3.9
     - 3.8
     - 4.6
     - 2.7
     - 4.2
     - 6.7
     - 29.4
     - 8.3
     - 7.2

From iteration 8 on the work sat in a few router workers, and the machine's
threads were mostly idle. The DRC report of iteration 20 placed 180 of the
194 violations in one 40 um square at the south-west corner of lane 4's SRAM
(717.14, 769.40), where channel A meets the gap between the SRAM rows::

    Metal Spacing  inst:gen_lane\[4\].u_capture.u_sram.u_macro net:u_rotator.gen_lane\[4\].saved_q\[51\]
                   bbox = (717.5200, 770.0200) - (717.7600, 770.0800) on Layer met3
    Metal Spacing  net:net1556 net:clock_trunk_1_1
                   bbox = (713.0700, 765.7800) - (713.1600, 765.8700) on Layer met1

At iteration 10 the same corner held 356 of 1,157, and the rest lay along
x 660 to 740 um between the two SRAM rows and at the corners of lane 1's
SRAM. That gap holds every lane's bank (run r10), and its cell density rose
from 0.45 after global placement to 0.59 after repair_design and 0.71 after
the tree, where the same gap in the west column rose from 0.39 to 0.48
(cell area over box area, taps and diodes included)::

    box 660-740 x 540-760 um   0.45 (3_3_place_gp)   0.59 (3_place)   0.71 (4_cts)   0.71 (5_1_grt)
    box 200-400 x 540-760 um   0.39 (3_3_place_gp)   0.45 (3_place)   0.47 (4_cts)   0.48 (5_1_grt)

The clock tree's leaf gates and 2,289 delay cells sit beside the bank
registers, so the flop-dense gap gains most. Wires that turn from the
channel into the gap then meet the densest cells at the SRAM's corner.

Iterations 21 to 25 all ended at 88 violations. The run was stopped there,
3 h 50 min into the detailed route, because run r12, which reserves room for
those cells in global placement, had routed clean meanwhile. Nothing after
the detailed route (ECO, fill, GDS, sign-off) was run on r11.

Trials beside the run
---------------------

A repeater half way along the longest trunk (review finding T3) was tried
on the CI placement of commit 986d17b, with the tree script alone and
placement parasitics at ss. The trunk of tile (0,0) runs 1,715 um from
the mux to the centre of its two region buffers::

    without repeater  slew u_clock_region_0_0_1/A  0.664   arrival 1.250
    with repeater     slew u_clock_region_0_0_1/A  0.304   arrival 1.620

The slew falls well inside 0.75 ns, but the tile's arrival rises by 0.37 ns,
and the latest tile sets the balance target of every register. On r11's
tree that would take insertion from 3.40 to about 3.77 ns, so the repeater
was not taken.

A build with the outline sized for 40% (``FLOORPLAN_UTILIZATION=40``,
review finding T5) ran beside r11 on the same commit. Its outline was
1887.84 x 1884.96 um with a notch of 629.28 x 628.32 um, at a planned
40.1% and a worst planned tile of 50.2%. Each placement was also routed
globally in a scratch session with the realistic adjustments of run r10
(0.45 on met1, 0.35 on met2, 0.1 on met3 and met4, 30 rounds), counting the
overflow in the congestion report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 38% (r11)
     - 40%
   * - Global route, flow settings
     - no overflow
     - no overflow
   * - Global route, realistic adjustments (overflow)
     - 1,470
     - 3,671
   * - Setup at ss, global-route parasitics
     - -0.62 ns
     - -1.17 ns
   * - Clock balance delay cells
     - 2,289
     - 2,344
   * - Detailed route after iterations 0, 3, 8, 11
     - 68,359, 12,218, 1,858, 803
     - 82,935, 20,327, 4,649, 1,490

The 40% build's detailed route was stopped after its eleventh iteration to
free the machine for r12. At 40% the route needs about twice the
iterations of 38% to reach the same count, and r11 itself did not finish,
so 38% stays.
