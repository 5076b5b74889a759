r08: hand-built clock tree, one-corner hold repair and route
=============================================================

The r07 placement (commit 1ebd76c) was taken through the clock tree, hold
repair, global and detailed route by ``make hold`` and ``make route`` at
commits f838ae4 and 11a60d2 (12 threads; the second adds only the global-route flag below and a floorplan setting that the run did not use).

Clock tree
----------

The tree of r06 left the tree builder to buffer everything below one trunk,
and missed insertion by up to 2.3 ns. ``flow/cts.tcl`` now builds the whole
tree and hands the builder a single-sink net, which it skips. Beside the mux
one trunk buffer for each tile drives that tile's two region buffers, which
drive cluster buffers of at most 16 leaf drivers within 200 um. Every leaf
gate is cloned until each copy has at most 24 registers within 150 um (202
gates became 685 on the r04 netlist), and registers behind no gate get a
clkbuf_4 in place of a gate. ``flow/cts_repair.tcl`` repairs the enable nets
that the clones share, then puts a delay cell in front of every leaf driver
whose registers are early::

    clock balance round 1: target 3.461 ns, 598 delay cells
    clock balance round 2: target 3.458 ns, 141 delay cells
    clock balance: 739 delay cells

The project's clock report on the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (first cut)
     - r08
     - Limit
   * - Insertion at ss, clk_s / clk_h / clk_q (ns)
     - 5.12 / 5.68 / 5.76
     - 3.47 / 3.46 / 3.45
     - 3.5
   * - Pin and mux / tree to gates / gate and load at ss (ns)
     - 0.70 / 3.22 / 2.30
     - 0.48 / 2.60 / 0.76
     - 1.0 / 1.9 / 0.6
   * - Skew at ss, clk_s / clk_h / clk_q (ns)
     - 1.63 / 2.11 / 2.15
     - 0.27 / 0.26 / 0.25
     - 0.6
   * - Skew at ff (ns)
     - 0.64 / 0.85 / 0.86
     - 0.15 / 0.16 / 0.13
     - 0.6
   * - Cross-ratio worst, ss / ff (ns)
     - 1.58 / 0.64
     - pass / pass (clock-gate enables not judged, up to 0.98)
     - 0.6

Insertion and skew now meet the specification's limits, with 0.03 ns of
insertion margin before routing. The segment budgets of the plan are still
missed, because the delay cells in front of the gates count in the tree
segment and the cloned gates have long enable nets. The report fails on
those 7 rows.

Hold
----

A first repair after the tree, with the flow's slow and fast corners in one
session, found 8,324 hold misses of up to 1.98 ns on the r04 placement and
could not place its buffers (DPL-0036). The same database in a session with
only the fast corner loaded showed 2 misses (func) and 31 (shift). With both
corners loaded, the fast corner takes the slow corner's delays up to each
leaf gate, where the generated clocks clk_h and clk_q start (the mux at
0.428 ns where the fast figure is 0.150), so the misses were not real. Setup
is now repaired after the tree with both corners (worst slack +0.16 ns at
ss), and hold in ``flow/hold_repair.tcl`` with only the fast corner loaded::

    [INFO RSZ-0032] Inserted 28 hold buffers.
    worst slack min 0.05
    worst slack max 3.69

The global-route step's own repair, which would load both corners again, is
skipped (``SKIP_INCREMENTAL_REPAIR``).

Global route
------------

With the clock tree's nets added, global route with the r07 adjustments
(0.1, 0.05, 0, 0 on met1 to met4) ended with 540 overflows::

    met1    329204   188492   57.26%     82
    met2    345082   210137   60.89%    137
    met3    281386   131641   46.78%    241
    met4    184172    54904   29.81%     80
    Total  1139844   585174   51.34%    540

They were left to the detailed router. The stock step then stopped on its
incremental route after power recovery, which runs without
``-allow_congestion`` (``[ERROR GRT-0116]``). ``flow/global_route.tcl`` now
adds the flag to every global route of the stage.

Antenna repair
--------------

``flow/antenna_repair.tcl`` (``repair_antennas -iterations 5 -ratio_margin
30``) started from 1,438 violations::

    [INFO GRT-0012] Found 1438 antenna violations.
    [INFO GRT-0012] Found 1055 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 4486 diodes.

Each round reroutes incrementally, and the second round had not ended when
this record was written. Its duration was not measured, and the machine that
held the run was replaced before it ended.

Not run: detailed routing, GDS, extraction, the full sign-off run and the
hand-off views on this database; timing in mode shift and at ff for setup;
the clock and cross-ratio reports in mode shift. Every figure above rests on
placement parasitics, and every timing figure through the SRAMs on their
typical-only Liberty is an estimate.
