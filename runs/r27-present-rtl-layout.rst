r27: the present RTL from an empty build folder
===============================================

Run r27 lays out the RTL as it stands after two estimator mends: an update
holds both step shifts as STEP stood when SUM began, and any tap count
other than three stops elaboration. It started as ``make clean`` and ``make
route NUM_CORES=12 PYTHON_EXE=/opt/eda/bin/python3`` at commit be18a97, in a
fresh clone of main whose ``build/`` is a link to an empty folder. After the
route stage the clone moved to commit 16b6cf9 and ran ``make signoff-steps``
with the same settings. Every stage up to the ECO was up to date by content,
because commits between the two touched only documents, comments, tests,
the cross-ratio report and the ECO script. The clone moved to commit bb6bd1f while the ECO's first step ran, so
the later steps read that commit's ECO script. The first step's draft route
takes no path that bb6bd1f changed. The second step was stopped after 16
route iterations (see below), and steps 2 to 5 were started again by hand
at commit 546eb03 on the database that step 1 had written, with the ECO
recipe's own commands and a route capped at 12 iterations. That was stopped
too, at 21:25, and the run ended there.

Stage times
-----------

Elapsed time of each stage on 12 threads, from the stage logs and their
dates. Two other jobs shared the machine for part of the time: a
sign-off function run on two threads (15:47 to 16:05) and a test of the
ECO's leftover-violation route on three threads (17:00 to 17:56).

.. list-table::
   :header-rows: 1

   * - Stage
     - r27
     - r26
   * - Synthesis
     - 2 min 15 s
     - 1 min 49 s
   * - Floorplan, macros, taps and SRAM pin buffers, grid
     - 1 min 22 s
     - 1 min 17 s
   * - Global placement
     - 1 min 28 s
     - 1 min 30 s
   * - repair_design after global placement, with the leaf buffers
     - 2 min 1 s
     - 22 min 40 s
   * - Detailed placement
     - 1 min 55 s
     - 1 min 34 s
   * - Clock tree with its repair
     - 5 min 49 s
     - 4 min 49 s
   * - Global route with its antenna repair
     - 7 min 46 s
     - 6 min 23 s
   * - Route repair (seven steps)
     - 29 min 22 s
     - 18 min 14 s
   * - Detailed route (draft of seven iterations)
     - 51 min 19 s
     - 27 min 18 s
   * - First clock leaf balance with its draft route
     - 56 min
     - 30 min
   * - Second clock leaf balance, route to the end
     - stopped after 16 iterations and 2 h (224 violations)
     - 70 min with its extraction, clean after 35 iterations
   * - Second clock leaf balance, route capped at 12 iterations, then the
       leftover nets routed alone
     - 77 min to 290 violations, then 12 iterations to about 500, stopped
     - not run

The leaf buffers before repair_design took that step from 22 min 40 s to
2 min. The routes took about twice as long as run r26's.

Route repair and routes
-----------------------

The placement is new, because the leaf buffers of the fanout trees and the
changed estimator move every cell. Synthesis gave 54,325 cells against
53,210 in run r26. The previous RTL (commit 43a3774) synthesized on the same
machine gives 53,218, so the ten flops of the held shifts changed ABC's
mapping across the whole netlist (every cell type's count moved), not only
the estimator. Timing on the global route's parasitics started worse than in run
r26 and ended just short of the margin:

::

    route repair: setup at ss with flow.sdc, worst slack -2.091 ns on global-route parasitics, margin 0.4 ns; 170 setup endpoints, 9035 slew and 10 capacitance pins over
    route repair: worst slack -0.093 ns after; 1 setup endpoints, 50 slew and 11 capacitance pins over
    route repair: hold at ff with flow.sdc, worst slack -0.005 ns on global-route parasitics, margin 0.08 ns; 5 hold endpoints, 35 slew and 7 capacitance pins over
    route repair: worst slack 0.088 ns after; 0 hold endpoints, 35 slew and 7 capacitance pins over
    route repair: setup at ss with flow.sdc, worst slack -0.056 ns on global-route parasitics, margin 0.3 ns; 1 setup endpoints, 36 slew and 10 capacitance pins over
    route repair: worst slack -0.019 ns after; 1 setup endpoints, 0 slew and 12 capacitance pins over
    route repair: antenna, 385 nets over the rule on the final global routes, ratio margin 50%

The global route had no overflow (5,080,987 um, against 5,104,095 um in
run r26). The route stage's draft ended with 1,587 violations after seven
iterations (run r26: 774), 1,291 of them shorts, 1,071 on met1. They lie in
the logic between the SRAMs, spread over many nets, with no net or cell
type standing out. The first clock leaf balance moved the sinks from 2.780
to 3.248 ns to 2.802 to 3.237 ns at ss (96 leaf drivers swapped, 3
removed), and its draft route ended with 1,822 violations. Setup on that
draft's extracted parasitics read -0.487 ns at ss (run r26: +0.283 ns) on
four endpoints, all in lane 6's FIR. The worst path runs from
``gen_lane[6].u_fdfir.history[13]`` through five full adders and then
through five buf_12 wire repeaters (1.6 ns) to ``partial_q[46]``, so a cell
of that FIR was placed far from its neighbours. The ECO's setup step after
the balances is there to repair it.

The second balance found the sinks at 2.827 to 3.243 ns and moved them to
2.830 to 3.237 ns (29 leaf drivers swapped, 2 removed). Its route to the end
read 75,609 violations in its first iteration, 392 after its twelfth and 224
after its sixteenth, and its ninth and later iterations took 8 to 10
minutes each, so it was stopped after two hours. Started again with the
same balance (the counts repeated exactly) and the route capped at 12
iterations, it left 290 violations. The ECO then routed the 520 nets at
them, with 43 nets whose wires end on a pin at a worker boundary, alone:

::

    eco: 290 violations left, 520 nets at them or ending on a pin at a worker boundary (43) are routed again alone (attempt 1)
    [INFO DRT-0199]   Number of violations = 7620.
    [INFO DRT-0199]   Number of violations = 2657.
    ...
    [INFO DRT-0199]   Number of violations = 507.

Ripped out of a full block whose other wires stay, those nets find no room
and end with more violations than they started from. The second balance
therefore routes to the end again, and the nets at leftover violations are
routed alone only while at most 50 are left, as after an antenna round's
capped route, where run r26 kept a single short for 48 iterations.

Cross-ratio report with the gate enables judged
-----------------------------------------------

The report now judges clock-gate enables against 0.6 ns like every other
endpoint. On this run's clock tree database (placement parasitics, ss) it
ended ``FAIL cross-ratio report at ss: 427 misses``, every miss a gate
enable, worst 0.763 ns. On the database of the first clock leaf balance,
with the extraction of its draft route:

.. list-table::
   :header-rows: 1

   * - Pair and kind
     - ss
     - ff
   * - clk_q to clk_s, 1,008 gate enables
     - 0.901 ns
     - 0.295 ns
   * - clk_h to clk_s, 555 gate enables
     - 0.890 ns
     - 0.280 ns
   * - clk_q to clk_h, 325 endpoints
     - 0.525 ns
     - 0.182 ns
   * - clk_s to clk_h, 382 endpoints
     - 0.516 ns
     - 0.180 ns
   * - clk_h to clk_q, 278 endpoints
     - 0.493 ns
     - 0.163 ns
   * - clk_h to clk_s, 531 endpoints
     - 0.434 ns
     - 0.158 ns

At ss 886 gate enables are over the limit, on the tap, weight and offset
gates of the banks, the estimator lanes' stream, skew, gain and word gates,
the half-band's line gates and the estimator's update gates. They are
launched by 19 control registers (CTRL bits 0 and 1 with 282 of the rows,
TAP_OWNER with 206, the estimator's stage, read and load strobes, the AXI
write strobe and the clk_q reset synchronizer) that sit on ordinary leaves, while
the gate captures at its own clock pin, ahead of the gate cell and the leaf
wire. The difference therefore holds that leaf segment. A tree that gives
those launching registers an earlier clock is not built yet. The miss
stands in ``signoff/pending``.

Leftover violations
-------------------

Run r26's route after its first antenna round kept one met1 short from its
twelfth to its sixtieth iteration. The ECO's antenna rounds now stop their
routes after 16 iterations. After the main route and each round's route,
the nets at each violation left, the nets with a pin within 3 um of it and
the nets whose wires end on a pin at a worker boundary are routed again
alone, the other nets keeping their wires without guides, up to three
times and, after the result above, only while at most 50 violations are
left. On this run's route-stage database, ten of its violations gave 10
nets, a first attempt without the worker-boundary nets stopped with
DRT-1231 on net2881, and with them (39 nets) the route went on. That test
did not converge, since the other 1,577 violations of the draft lay between
kept wires, so it shows only that the step runs. The report reader failed,
as it must, on a copy of the report with one added line and on one with an
unknown net.

Not checked
-----------

The run gives no sign-off figure. It did not reach the antenna rounds, the
repair steps after the balances (setup stood at -0.487 ns at ss), the
finish stage, the views or any sign-off step, so the mends of the
estimator and the stricter cross-ratio report are not yet signed off on a
layout. The leftover-violation routes after an antenna round, with few
violations, were not exercised. The routes of this placement are about
twice as slow as run r26's, and the cause was not traced beyond the
different netlist and the even spread of the draft's violations.
