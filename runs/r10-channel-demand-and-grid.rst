r10: what fills the channels, and a sparser met4 grid
======================================================

Run r09 left 114,120 detailed-route violations, nearly all on met1 and met2
in the channels between the SRAMs. This record reads where that demand comes
from, and tries placements, floorplans and grids at global route before any
further detailed route.

What crosses the channels
-------------------------

The global-route guides of r09 were counted where they cross a horizontal
line through each vertical channel, halfway up each SRAM row (channel A at
x 490 to 673 um, channel B at x 1153 to 1336 um)::

    A_row0  width 183  met2 428 (tracks 397)  met4 131 (tracks 265)
    A_row1  width 183  met2 468 (tracks 397)  met4 167 (tracks 265)
    A_row2  width 237  met2 473 (tracks 515)  met4 123 (tracks 343)
    B_row0  width 183  met2 423 (tracks 397)  met4 111 (tracks 265)
    B_row1  width 183  met2 362 (tracks 397)  met4  89 (tracks 265)

Of the 2,775 crossings, the largest groups by the named registers at either
end were these, with the lane numbers folded together::

    311  gen_lane[*].u_bank      => gen_lane[*].u_fdfir
    264  gen_lane[*].u_est_lane  => gen_lane[*].u_est_lane
    233  gen_lane[*].u_bank      => u_rotator.gen_lane[*]
    203  gen_lane[*].u_fdfir     => gen_lane[*].u_fdfir
    163  u_estimator             => u_estimator
    146  u_estimator             => gen_lane[*].u_est_lane
    137  gen_lane[*].u_input     => gen_lane[*].u_fdfir

Most of the traffic runs inside one lane. The placer does not keep a lane in
its tile. It gathers like units of all lanes instead: every bank lies
between x 500 and 1180 um and y 200 and 690 um, near the register file,
every estimator slice lies in the north half, and every lane's rotator
products lie in the east arm. A lane's taps, samples and products then cross
the SRAM rows to reach each other. The global route's wire length is about
twice the placement's half-perimeter length (5.6 m against 2.85 m), because
nets whose pins lie on both sides of an SRAM go round it.

Trials at global route
----------------------

Each trial ran in a scratch session from r09's ``3_2_place_iop.odb``:
global placement, legalization, and a global route with adjustments of 0.45
on met1, 0.35 on met2 and 0.1 on met3 and met4, and 30 rip-up rounds. There
was no repair, tree or antenna step, so the figures compare the trials with
each other and not with a flow run. Two placements of the same netlist from
different starts differed by up to 17%.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement or floorplan
     - met4 strap pitch (um)
     - Overflow
     - Wire length (m)
   * - t0
     - as the flow (routability-driven, density 0.605)
     - 27.14
     - 18,980
     - 5.58
   * - t3, t4
     - each lane's cells started in its tile
     - 27.14
     - 19,567, 16,274
     - 5.60, 5.37
   * - t6
     - the read-mux and sum-mux inputs cut from the netlist
     - 27.14
     - 20,883
     - 5.17
   * - t7
     - density 0.5, not routability-driven
     - 27.14
     - 16,673
     - 5.24
   * - p1
     - t0's placement
     - 81.42
     - 12,026
     - 5.43
   * - p2
     - t7's placement
     - 81.42
     - 11,451
     - 5.17
   * - p4
     - t0's placement
     - 162.84
     - 10,679
     - 5.39
   * - r1
     - RTL with lane-local read and sum muxes
     - 162.84
     - 10,387
     - 5.52
   * - v2a
     - SRAM columns 0 and 1 60 um apart, rows 100 um apart
     - 162.84
     - 35,224
     - 5.85

Lane regions (``odb::dbRegion`` with a group per lane) stopped global
placement in three forms: tiles less streets, tiles less free zones, and
the same with the SRAMs cut out. Each region's utilization was reported as
negative (``Fixed instances area: 433220.493 um^2`` for every region), the
overflow of every region stayed fixed, and the placer ended with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Cells started in their tiles (t3, t4), or moved there after a first
placement and placed again with a high initial density penalty, went back
to the same gathering within 200 iterations. So did the banks with the read
and sum muxes cut out of the netlist (t6). The pull comes from the shared
buses and strobes as much as from the two muxes. The RTL change that forms
each lane's read word and sum inside the lane (r1) passed the bench,
coverage, mutants and an equivalence check against the frozen RTL, but it
did not change the overflow, so it was not taken.

Moving the middle SRAM column next to the west column and closing the rows
up (v2a) tripled the overflow. The logic then sits in one corridor and the
top strip, and the SRAM pins of six lanes reach it through 100 um slots.

The power grid
--------------

Each met4 strap of the stock grid drops a via stack onto every met1 rail it
crosses. Those stacks block met2 tracks under the strap and met3 tracks
across it, at a strap every 13.57 um. With the same placement as t0, a met4
pitch of 81.42 um took the overflow from 18,980 to 12,026 and 162.84 um to
10,679, with 48,000 and 60,000 more track units on met2 to met4. Sign-off's
``ir`` check on r09's final database with the grid rebuilt at each pitch::

    met4 pitch 27.14 um   ir_drop_pct 0.200   (r09)
    met4 pitch 54.28 um   ir_drop_pct 0.225
    met4 pitch 81.42 um   ir_drop_pct 0.239
    met4 pitch 162.84 um  ir_drop_pct 0.330

``flow/pdn.tcl`` now uses 162.84 um.

The flow with the sparser grid
------------------------------

``make place``, ``make hold`` and ``make route`` were run again at 45.5%
with the new grid. After the tree, setup repair ended at +0.11 ns against
its 0.2 ns margin, and hold repair added 15 buffers in mode func and 53 in
mode shift. The flow's global route (no adjustment, 50 rounds) ended with
182 overflows against r09's 390, on 7% more capacity::

    met1    375027   197029   52.54%    17
    met2    422752   224127   53.02%    67
    met3    298634   131622   44.07%    77
    met4    211521    56414   26.67%    21
    Total  1307934   609192   46.58%   182

Antenna repair inserted 8,021 diodes and 966 jumpers in its five rounds.
The detailed route was stopped during its first iteration, when it reported
63,610 violations at 60% of the die against r09's 75,732 at the same point.
The grid helps, but not by the factor that a route to zero needs.

Utilization
-----------

The same trial as p4 (routability-driven placement, met4 pitch 162.84 um)
was run on larger outlines, each from a new floorplan of the same netlist:

.. list-table::
   :header-rows: 1

   * - Utilization at the floorplan
     - Outline (um)
     - Overflow
   * - 45.5% (r09's outline)
     - 1825.74 x 1827.84
     - 10,679
   * - 42%
     - 1864.38 x 1868.64
     - 2,293
   * - 37.9%
     - 1914.06 x 1917.60
     - 3

Three outlines, three percent apart in width, span the whole range from a
layout that cannot route to one that routes globally with room. A 100-round
global route of p4's placement still left 6,631 overflows and 132 nets over
the SRAMs or the notch, so more rip-up rounds do not close the gap at 45.5%.
The requirements' 46% starting utilization is therefore given up for
routability. ``flow/config.mk`` sets 38%, and the miss stands in
``signoff/pending`` with its cause. Run r11 takes the block through the flow
at that outline.
