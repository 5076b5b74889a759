r18: an antenna step on the final global routes, and sign-off
=============================================================

Run r18 starts from run r15's placed database and runs ``make
signoff-steps`` from the clock tree on, at commit a4ae548 with 12
threads. The inputs up to placement are those of r15, except
``constraints/func.sdc``, whose new multicycle the placement stages do
not read: they are not timing driven and repair slew, capacitance and
fanout only. Against r16 it adds three things:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - A buffer at every SRAM signal pin after the clock tree
     - 89e5389
   * - A last route-repair step, ``ss:flow/flow.sdc:antenna:50``, that
       repairs antennas on the final global routes and then slew and
       capacitance at ss
     - e6648bb, a4ae548
   * - At most three antenna rounds after the detailed route
       (``MAX_REPAIR_ANTENNAS_ITER_DRT = 3``)
     - e6648bb

A first start at e6648bb was stopped in its first detailed route pass,
because that commit wrote the antenna step into ``flow/route_repair.tcl``
but not into ``REPAIR_STEPS``, so the step had not run. a4ae548 added it
to the list, and the run started again from the global route stage's
database.

Why the antenna step
--------------------

Each route-repair step routes the block afresh, so the routes that the
detailed router follows are not the ones that the global route stage's
antenna repair checked, and the nets that repair adds were never checked.
Read on r15's global route database, a fresh global route put 305 nets
over the rule, although that database's own routes had been repaired at a
50% margin. The step ran in 5 minutes:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics, ss)
     - Before the step
     - After it
   * - Nets over the antenna rule (repaired at a 50% ratio margin)
     - 302
     - 2 (2,070 diodes in five rounds)
   * - Worst setup
     - +0.313 ns
     - +0.302 ns
   * - Slew and capacitance pins over
     - 6 and 2
     - 10 and 2

Its slew repair did not run: ``repair_design`` stopped with EST-0104
(inconsistent parasitics state), and the step printed that and went on,
as it is written to. The cause was read afterwards: the step estimates
parasitics before ``repair_antennas``, the diode edits are then pending,
and ``repair_design`` refuses to start. Estimating only after the diodes
lets it run (a scratch session on r18's database before the step: 25
buffers and 28 resizes, 4 antenna nets, 6 slew and 5 capacitance pins
left, setup +0.298 ns). That change came after r18 and is not part of
this run.

The rest of the route repair read as r17's (setup -0.474 ns before and
+0.313 ns after, hold +0.080, +0.114, +0.100 and +0.202 ns at ff and tt
in modes func and shift).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Antenna nets after it
     - Diodes put in
   * - 1 (20 iterations, 37 minutes)
     - 0
     - 167
     - 245
   * - 2
     - 0
     - 14
     - 23
   * - 3
     - 0
     - 2
     - 2
   * - 4
     - 0
     - 1
     - none (the limit of three rounds)

The stage took 68 minutes, against about three hours and six passes for
r15; r16, without the antenna step, had 355 antenna nets after its first
pass. The routed block holds 62,399 cells, 13,144 diodes, 20,439 taps and
125,112 fill and decap cells.

Sign-off
--------

``signoff run --record`` on the routed block ended SIGNOFF FAIL: 26 checks
passed, among them the rule deck, LVS, routing, gate-level simulation,
crossings, clocks, power and IR; ``slack`` failed only because nothing
failed under its pending row any more; ``antenna`` and ``electrical``
were open under their rows. With the slack row taken out of
``signoff/pending``, ``signoff run --only lock,slack,antenna,electrical``
on the same block passed slack and left the other two open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off parasitics)
     - r15
     - r18
   * - Worst setup, func at ss
     - -0.607 ns (63 endpoints)
     - +0.077 ns
   * - Worst hold (func and shift at ff)
     - -0.027 ns (shift, tt and ff)
     - +0.026 ns
   * - Slew pins over 0.75 ns, at ss and tt
     - 1,533 and 32
     - 557 and 6
   * - SRAM pins over capacitance
     - 5 (worst 88.1 fF)
     - 1 (28.6 fF against 27.6)
   * - Antenna nets
     - 1 (ratio 12,903 against 5,930, an SRAM input)
     - 1 (2,950.75 against 2,947.76, a scan data input)
   * - Ports with no buffer before logic
     - scan_in[0] and scan_in[1]
     - scan_in[1]
   * - Power
     - 99.1 mW
     - 99.2 mW

The 557 slew pins at ss sit on 58 nets, and 402 of them are diode pins.
The four nets with the most (33 to 46 pins each) are nets of the route
repair's repeaters that run straight across an SRAM to a single flop, and
carry up to 45 diodes; they were put in after the last slew repair. The
worst pins (1.37 ns) are the inputs of the region buffers of tile (0,0)
at the end of its trunk. scan_in[1] goes straight to its scan flop, as
scan_in[0] and scan_in[1] did in r15, whose pending row left that miss
out: r18's flow buffered no scan input, and the check passed only where
timing or slew repair had put a buffer on one.

The project's reports on the same parasitics:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - r15
     - r18
   * - Insertion, clk_s, clk_h, clk_q (limit 3.5 ns)
     - 3.54, 3.44, 3.46 ns
     - 3.48, 3.49, 3.43 ns
   * - Skew within each clock (limit 0.6 ns)
     - 0.78, 0.58, 0.77 ns
     - 0.651, 0.653, 0.650 ns
   * - Tree to the gates (budget 1.9 ns)
     - 2.59 ns
     - 2.56 ns
   * - Cross-ratio endpoints over 0.6 ns
     - 155 (worst 0.967 ns)
     - 54: 50 from clk_h to clk_q (worst 0.798 ns), 4 from clk_s to clk_h
       (worst 0.644 ns)

At ff every clock and cross-ratio figure passes. The floorplan check
reads 37.8% utilization against 46%, as before; the reset check and the
scan flush of all eight chains on the final netlist pass.

The clock tree's layers
-----------------------

The global route that r18's detailed route followed gave the trunks of
tiles (0,0), (1,0), (1,1) and (2,1) 505 to 1,049 um of met1 and met2
guides (summed box by box, pin cells included), and that of tile (2,0) 72
um, all of it pin access; the other trunks were not read. A hook that
lifts the clock tree's long guides from met1 and met2 to met3 and met4,
keeping their course, was tried on r18's repaired global route: it lifted 5,030 um in 71 guides of 7 nets (the trunks and two
region nets). Run r19 routed that database with the hook (``make route``
on 3 threads, in a build folder of its own, with the antenna rounds
after the detailed route skipped): its first pass ended clean, as r18's
did (68,300 violations at the start against r18's 68,480). Both routed
databases were then extracted with OpenRCX (the platform's rules, not
sign-off's extractor) and read by the project's reports at ss:

.. list-table::
   :header-rows: 1

   * - Figure at ss, OpenRCX parasitics
     - r18
     - r19 (lifted guides)
   * - Insertion, clk_s, clk_h, clk_q
     - 3.31, 3.27, 3.29 ns
     - 3.23, 3.20, 3.21 ns
   * - Skew within each clock
     - 0.540, 0.508, 0.576 ns
     - 0.457, 0.425, 0.482 ns
   * - Tree to the gates, clk_s
     - 2.38 ns
     - 2.31 ns
   * - Cross-ratio endpoints over 0.6 ns
     - 27 (worst 0.694 ns, clk_h to clk_q)
     - none (worst 0.596 ns)

OpenRCX reads r18's skew 0.11 ns below sign-off's parasitics (0.540
against 0.651 ns on clk_s), so these say how much the lift gains, not
what sign-off will read. The hook is in the flow from commit 1337564
(``PRE_DETAIL_ROUTE_TCL``); no run has taken it through the antenna rounds
or sign-off yet.

What is next
------------

- Estimate parasitics after the antenna step's diodes, so that its slew
  repair runs (commit 1eaed1d).
- A buffer on every scan input (``flow/port_buffers.tcl``, in the clock
  tree step since r18; tried on r18's placed database, where it put eight
  buf_2 cells 5 um inside the core beside their pins; no full run has
  used it yet).
- The clock tree's long guides on met3 and met4, for the skew and the
  cross-ratio misses at ss.

Run r20
-------

Run r20 started from r18's database after the global route stage, at
commit 10321e4, so the antenna step's slew repair ran (25 buffers and 28
resizes). Its detailed route took four passes, the first in 55 minutes
against r18's 37, and left no antenna net (159, 17 and 6 after the first
three passes). Sign-off ended SIGNOFF FAIL with 27 checks passed:
``antenna`` failed only because nothing failed under its pending row, which
is now removed, and ``electrical`` stayed open. Setup +0.093 ns at ss, hold
+0.021 ns at ff; 234 slew pins over at ss and 6 at tt (r18: 557 and 6);
lane 1's SRAM dout1[5] over its capacitance limit at every corner (62.7 fF
at ss); scan_in[1] unbuffered. The project's reports at ss: insertion
3.48, 3.49 and 3.43 ns, skew 0.648, 0.658 and 0.650 ns, and 66 cross-ratio
misses (59 from clk_h to clk_q, worst 0.807 ns). ``runs/signoff.csv`` is
r20's --record. r20 had neither the scan input buffers nor the clock guide
lift.
