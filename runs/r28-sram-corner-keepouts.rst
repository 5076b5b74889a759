r28: soft blockages round the SRAM corners
==========================================

Run r28 lays out the present RTL with one floorplan change: a soft
placement blockage round every SRAM corner. It started as ``make route
NUM_CORES=12 PYTHON_EXE=/opt/eda/bin/python3`` at commit c1d43c6 in a fresh
clone of main, whose ``build/`` is a link to a copy of run r27's build
folder. The RTL and every input up to the macro placement are those of run
r27, which began from an empty folder, so synthesis and the first two
floorplan steps were up to date by content and the flow started again at
the tap cell step. After the route stage the clone moved to commit 152566d
(the ECO steps kept one by one, no other change to a stage's inputs) and
ran ``make signoff-steps`` with the same settings.

Cause and fix
-------------

Run r27's routes were about twice as slow as run r26's. Its draft route
left 1,587 violations, most of them in a few squares of 50 um: 201 at the
south-east corner of lane 3's SRAM, 140 at that of lane 4's, 129 at the
south-west corner of lane 1's. The 290 left after its second balance's
capped route all lay within 25 um of the corners of lanes 1 and 4. At each
such corner a channel between two SRAMs opens into a strip of logic. The
wires that run down the channel meet those that follow the SRAM's edge to
its pins, and the global placer had put cells right up to the corner,
beyond the 10 um halo (the layout picture of r27's route shows the
bundles crossing there).

Global-route layer adjustments, the usual cure for a slow detailed route,
did not serve here. With 0.3, 0.2, 0.05 and 0 on met1 to met4, r27's clock
tree database left 136 overflows after 50 rounds and 7% more wire, because
the channels have no spare tracks; region adjustments at the corners gave
capacities that wrapped round (26 million on met1) and 1,014 overflows.

flow/tapcell.tcl now puts a soft blockage on a square round every SRAM
corner, reaching 20 um beyond the halo (``CORNER_KEEPOUT_UM``), 32 squares
in all. The placement density rose from 0.614 to 0.632 and the global
route had no overflow (5,142,604 um of wire against 5,080,987 um).

.. list-table::
   :header-rows: 1

   * - Route
     - r28
     - r27
   * - Route stage draft, violations after iterations 3 to 7
     - 8,954, 2,404, 961, 502, 261
     - 12,584 after iteration 3, 1,587 after 7
   * - Route stage draft, elapsed
     - 30 min 32 s
     - 51 min 19 s
   * - First balance, draft after 7 iterations
     - 267
     - 1,822
   * - Second balance, route to the end
     - clean after 13 iterations
     - 224 after 16 iterations, stopped
   * - Antenna rounds of the second balance (nets, diodes, iterations to clean)
     - 159, 242, 13; 21, 43, 6; then 1 net in each of three more
     - not reached

Of the draft's 261 violations, 78 still lay at the south-east corner of
lane 3's SRAM and 60 at (675, 650), in the strip below lane 4's.

Stage times
-----------

Elapsed time of each stage on 12 threads, from the stage logs and their
dates. A CI rehearsal (niced, eight threads) shared the machine from 22:49
to 22:59, during global route and route repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - r28
     - r27
   * - Tap cells with the corner blockages and SRAM pin buffers, grid
     - 45 s
     - in the floorplan's 1 min 22 s
   * - Global placement
     - 1 min 23 s
     - 1 min 28 s
   * - repair_design after global placement
     - 1 min 46 s
     - 2 min 1 s
   * - Detailed placement
     - 1 min 35 s
     - 1 min 55 s
   * - Clock tree with its repair
     - 4 min 32 s
     - 5 min 49 s
   * - Global route with its antenna repair
     - 6 min 5 s
     - 7 min 46 s
   * - Route repair (seven steps)
     - 15 min
     - 29 min 22 s
   * - Detailed route (draft of seven iterations)
     - 30 min 32 s
     - 51 min 19 s
   * - First clock leaf balance with its draft route
     - 29 min
     - 56 min

Route repair started from a better global route than run r27's and ended
in the same place:

::

    route repair: setup at ss with flow.sdc, worst slack -0.573 ns on global-route parasitics, margin 0.4 ns; 165 setup endpoints, 9273 slew and 13 capacitance pins over
    route repair: worst slack -0.106 ns after; 2 setup endpoints, 26 slew and 12 capacitance pins over
    route repair: setup at ss with flow.sdc, worst slack -0.093 ns on global-route parasitics, margin 0.3 ns; 1 setup endpoints, 0 slew and 11 capacitance pins over
    route repair: worst slack -0.011 ns after; 1 setup endpoints, 0 slew and 14 capacitance pins over
    route repair: antenna, 0 nets over the rule after; worst setup slack -0.015 ns, 0 slew and 11 capacitance pins over

Clock leaf balances
-------------------

The first balance found the sinks at 2.814 to 3.311 ns at ss and moved
them to 2.827 to 3.214 ns (63 leaf drivers swapped, 22 removed). The
second found 2.828 to 6.306 ns. The sink at 6.306 ns is the clock pin of
``gen_lane[6].u_input.port_sample[4]``, the one load of
``u_clock_delay5684`` in the strip west of lane 3's SRAM, on a 40 um leaf
net. The draft route's extraction gave that net a delay that no wire of
its length has, so the balance removed the delay cell and put the register
on the cluster net, where it reads 2.682 ns as estimated, below the window
(2.843 to 3.203 ns). The balance counts a removed driver's sinks as inside
the window, so its line ``0 still outside the window`` is wrong for this
leaf. After the second balance the sinks read 2.682 to 3.218 ns (8 drivers
swapped, 7 removed). Both are weaknesses of the balance, listed here and
not mended: it trusts a draft's extraction of a single net, and it does not
check a removal against the window.

Setup repair and RSZ-0074
-------------------------

The ECO's setup step (ss, margin 0.05 ns) began at -0.456 ns on five
endpoints of lane 6's FIR (``partial_q[21]`` and its neighbours) and
stopped inside repair_timing:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_49773_/X' and net '_18889_' at grid (24150, 721050): found route to 1 pins, expected 10

The step failed, the stage put its base database back, and ``make
signoff-steps`` ended with every later step failed. Steps 1 and 2 had been
kept (5_4_eco_1.odb and 5_4_eco_2.odb). Four changes to flow/eco.tcl were
tried, each by running steps 3 to 5 by hand on step 2's database with the
recipe's own commands (``run_eco_rest.sh`` beside the build): setting the
parasitics source to placement before the repair, keeping the net
dont_touch, and ``-skip_buffering`` each stopped in the same place, before
the first move. With ``-skip_buffer_removal`` the repair moved on and then
stopped on a second net (``net6724`` behind ``wire6725``); with both
options it ended at -0.151 ns on three endpoints, resizing five cells.
The net's wire and its 26 guides were intact in the database, so the
cause lies in how the global router rebuilds a net's route from a read
database's guides, and was not traced further. The commits that follow
keep the last form (commit 73a0824): repair_timing runs as before, and on
RSZ-0074 again without buffer removal and then without rebuffering.

Because flow/eco.tcl changed, the keys of steps 1 and 2 no longer match
the script, and a ``make signoff-steps`` now redoes the whole ECO. The
balance path of the script is the same at every one of these commits, so
steps 1 and 2 stand as the present script would make them; the hand
continuation touched the ECO stamp before ``make signoff-steps`` ran the
rest.

Clock-gate enables on cross-ratio paths
---------------------------------------

The tree of this run is built as in run r27, so its gate enables still miss
the 0.6 ns cross-ratio limit at ss. On this run's clock tree database
(placement parasitics) the report ended ``FAIL cross-ratio report at ss``
with 430 misses, worst 0.767 ns (clk_h to clk_s gate enables), and passed
at ff. A study on that database and on run r27's first-balance database
with its extraction, outside the flow, counted 49 clk_h and clk_q registers
that launch an over-limit gate enable. Each can take a clock arrival that
keeps all its cross-ratio endpoints within 0.6 ns, 0.1 to 0.6 ns earlier
than now. Such a register must stay behind a leaf gate of its own clock,
so a prototype gave each a copy of its leaf gate fed from an earlier tree
point (the cluster buffer's input, or a balance delay cell's input,
directly or through a clkbuf_2). On the clock tree database that left 3
misses at ss, worst 0.605 ns, all from ``u_estimator.tap_owner`` to
clk_h ``tap_shadow`` registers. The gate enables came within by only 5 to
6 ps, ordinary cross-ratio pairs lost 0.1 to 0.18 ns, 17 removal checks
at ff fell below the 0.05 ns hold margin (worst -0.01 ns), and the copies
put 77 more pins over their slew or capacitance limit. ``tap_owner`` and
CTRL bit 1, whose windows are under 0.1 ns wide, would need a second
register. The post-route leaf balance would also have to leave the new
clock nets alone. None of this is in the flow; the miss stays in
``signoff/pending``.

Sign-off
--------

After the setup step the extraction read -0.367 ns at ss. The hold steps
at ff found nothing to repair (+0.091 ns in func, +0.087 ns in shift, on
the ECO's extraction), and ``make signoff-steps`` then ran the final
stage, the views and ``signoff run --record``, which ended:

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net1381 on met1 at u_estimator.gen_estimate[6].delay_value[1]$_DFF_PN0_/D (ratio 414.02, at most 400.00)
    OPEN  electrical   13 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 6 pins over; worst gen_lane[1].u_capture.u_sram.u_macro/dout1[4] 66.5 fF (at most 27.56), gen_lane[1].u_capture.u_sram.u_macro/dout1[13] 62.1 fF (at most 27.56)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.3673 ns (at least 0), gen_lane[6].u_bank.tap_active[35]$_DFF_PN0_/Q to gen_lane[6].u_fdfir.partial_q[21]$_DFF_PN0_/D; 4 of 16784 endpoints miss, by 0.7596 ns in all
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 3.681e+06 (at most 3.34e+06)
    SIGNOFF FAIL stendal_hrc (not signed off): 24 passed; failed: antenna, slack; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The rule deck, LVS, the routing check, gate-level simulation, power, IR
drop, design, size, structure, bench, mutants, RTL, grid, macros,
crossings, placement, equivalence, parasitics, corners, coverage,
exceptions, clocks, constraints and the SDC passed. ``runs/signoff.csv``
holds the run's figures. The SRAM pin report at ss in mode func
lists the six overloaded outputs, all on read ports (dout1): lane 1's
dout1[4] (66.50 fF, 4 diodes, 173 um), dout1[13] (62.10 fF, 11 diodes,
184 um), dout1[12] (38.07 fF) and dout1[2] (34.37 fF), lane 3's dout1[1]
(44.34 fF) and lane 0's dout1[1] (39.38 fF). Why these nets run so far
from their pins to their buffers was not traced. The three misses stand
in ``signoff/pending`` with these figures.

Not checked
-----------

The project's own reports after sign-off: the clock report passed at ss
and ff (skew within each clock 0.383 ns late and 0.346 ns early on clk_q
at ss, against 0.6 ns), and the cross-ratio report passed at ff and
failed at ss with 874 misses, all gate enables (worst 0.812 ns, clk_q to
clk_s). The views check failed with 28 misses, every one a clock-to-output
arc of the ff timing model that differs from the block's own timing by
about 0.2 ps (``axi_awready``: model 1.34407 ns, block 1.34386 ns), over
the check's tolerance; its cause was not traced. The SRAM pin reports at
the other corners and modes, the floorplan check and the reset and scan
simulations were still running when this record was written and are not
given here. The die area read 3,681,000 um2 against run r24's 3,670,401
um2 on the same outline, which was not looked into. The effect of the corner blockages was judged on this one placement
against run r27's; no run with another seed or blockage size was made.
The cause of RSZ-0074 in the global router's routes of a read database was
not traced, and the setup repair without rebuffering may leave the setup
miss for sign-off to show.
