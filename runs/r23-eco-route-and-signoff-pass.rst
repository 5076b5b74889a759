r23: the ECO's long-wire buffer and open nets, and a passing sign-off
=====================================================================

Run r23 is ``make signoff-steps`` with 10 threads at commit f50e585, on
run r22's build folder. Every stage up to the detailed route was up to
date, so the run is the post-route ECO from r22's routed database
(``5_route.pre_eco.odb``), the final stage, the hand-off views and the
sign-off steps. The ECO took 14 minutes (the setup and slew step at ss;
both hold steps at ff found nothing to repair) and the whole run 40
minutes. Its sign-off failed only in electrical, whose pending row no
longer covered a failure:

::

   FAIL  electrical   19 of 20 items passed, 214 s
           fail pending/*: nothing fails under the pending row stendal_hrc:electrical: remove the row

With the row removed (dc56713), ``make signoff-run`` on the same build
folder gave the first passing sign-off of the block:

::

   SIGNOFF PASS stendal_hrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The reset check and the scan flush passed (eight chains of 885 and 886
bits, no error). The utilization check failed at 37.8% against 46%, as
listed in its pending row.

The open net after r22's ECO
----------------------------

With the ECO steps on, r22's sign-off had found capture_write_address[0]
with no wire. A copy of the ECO with the open nets counted after each
step showed every net routed after the first detailed route, and this
net open after the antenna round:

::

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.

repair_antennas placed ANTENNA_13554 at (1015.68, 753.44) um, beside the
ECO's new buffer, and took away the wires of the kept nets over it. The
ECO clears the guides of every kept net, so that the router leaves them
alone, and a kept net without wire or guides is not routed at all. The
ECO now gives such nets their guides back before the antenna round's
route (8 nets in r23), and stops with FAIL when any net with two or more
pins has no wire before the database is written. The check failed on the
database that r22's ECO had written (``eco: FAIL 1 nets without a wire
after the route: {capture_write_address\[0\]}``).

The long-wire buffer
--------------------

net1044 runs from repeater wire1045 at (1338, 680) um north past lane 4's
SRAM to y = 1169 um, west above the SRAM and back south to repeater
wire1044 at (697, 996) um. The buffer at the straight line's middle,
(1016.1, 837.8) um, lay inside that SRAM, and the legalizer moved it below
the SRAM, where the rest of the route stayed as long: wire1044/A read
1.027 ns. The buffer now goes on the routed wire's shortest way from
driver to load, at the point nearest its middle that lies 10 um clear of
every macro, (1207.1, 1160.9) um, and wire1044/A reads 0.530 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, ss unless stated
     - r22 (no ECO step)
     - r23
   * - Sign-off
     - SIGNOFF OPEN, electrical pending
     - SIGNOFF PASS, 28 passed
   * - Setup, worst slack
     - +0.305 ns
     - +0.290 ns
   * - Hold at ff, worst slack
     - +0.032 ns
     - +0.027 ns
   * - Slew pins over the limit
     - 3 (worst 0.817 ns)
     - 0
   * - Skew within clk_s, clk_h, clk_q (late)
     - 0.642, 0.622, 0.671 ns
     - 0.657, 0.637, 0.686 ns
   * - Cross-ratio endpoints over 0.6 ns
     - 100 (worst 0.738 ns)
     - 144 (worst 0.754 ns)
   * - Insertion delay, clk_s, clk_h, clk_q
     - 3.395, 3.385, 3.425 ns
     - 3.410, 3.401, 3.441 ns
   * - Cell area, power
     - 0.826 mm2, 101.9 mW
     - 0.826 mm2, 101.9 mW

Every clock arrival past the clock mux reads about 15 ps later than in
r22 (the tree to the gates 2.482 ns against 2.466 ns on clk_s), which
moved the skew and cross-ratio figures. The cause was not traced. At ff
the clock report and the cross-ratio report pass.

Of the 144 cross-ratio misses, 112 run from clk_h to clk_q (67 launched by
u_axil.gain_shift[4] and 45 by u_axil.ctrl[1]), 20 from clk_q to clk_h, 9
from clk_s to clk_h and 3 from clk_h to clk_s.

Clock leaf balance trials
-------------------------

The skew and cross-ratio misses sit in the leaves of the tree. On r22's
routed database and sign-off parasitics the 2,201 leaf sinks (gate inputs
plus the gate's own delay, and registers without a gate) arrive from
2.753 to 3.423 ns at ss. Of the 2,090 leaf gates, 1,909 hang on a driver
of their own (clkbuf_2 1,021, clkdlybuf4s15_1 700, clkdlybuf4s25_1 188)
and 181 directly on clkbuf_16 cluster buffers, whose sinks arrive from
2.914 to 3.276 ns. A script (``flow/clock_balance.tcl``, not in the flow
at f50e585) swaps each leaf driver whose sinks lie outside a window
around the middle of the cluster buffers' sinks for the delay cell or
clock buffer that brings them nearest that middle, and takes the driver
out where even clkbuf_4 leaves its sinks late. Read by the timer on the
database so changed, with r22's sign-off parasitics (the removed drivers'
nets not extracted again, so the figures are estimates):

.. list-table::
   :header-rows: 1

   * - Window half width (ns)
     - Drivers swapped, removed
     - Cross-ratio report at ss
     - Skew within clk_s (late)
   * - 0.14
     - 626, 88
     - pass, worst 0.551 ns
     - 0.363 ns
   * - 0.18
     - 382, 69
     - pass, worst 0.551 ns
     - not run
   * - 0.21
     - 257, 34
     - pass, worst 0.572 ns
     - not run
   * - 0.24
     - 173, 12
     - 1 miss, worst 0.603 ns
     - not run
   * - 0.28
     - 97, 3
     - 14 misses, worst 0.623 ns
     - 0.556 ns

The tree's segment budget missed at every width. The ECO could not route
these changes with the other wires kept, on a copy of r22's
``5_route.pre_eco.odb``:

- At 0.14 ns, 4,389 nets were routed again, 35,391 violations stood
  after the first pass, the route stopped once with DRT-1231 on
  gen_lane[4].u_bank.tap_shadow[35]'s RESET_B (its net was then routed
  again), and about 1,800 violations, shorts on met1 and met2 between new
  and kept wires, were left by the 30th iteration. It was stopped.
- At 0.22 ns (238 changes, 1,562 nets), the first pass left 16,012
  violations, the same DRT-1231 stop followed, and 919 were left after
  59 iterations. It was stopped.
- At 0.28 ns (97 changes, 655 nets), the route ended with 46 violations,
  and the antenna round's route stopped on guides marked congested by the
  incremental global route:

  ::

     [ERROR DRT-0352] Input route guides are congested.

A change set of this size therefore needs every net routed again.
