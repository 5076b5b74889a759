r13 and r14: the post-route ECO stage, and the sign-off steps on r12's layout
=============================================================================

Run r12 routed clean, but its ECO stage stopped in the first setup repair,
so ``make signoff`` gave no figures. Run r13 takes r12's build folder on
from its routed database with the ECO stage made to work, through every
step that ``make signoff`` runs after the route. It is ``make
signoff-steps NUM_CORES=14`` at commit 880ae67 on r12's build folder. The
flow's inputs (RTL, constraints and hooks, mirrored by content) were the
same as r12's except ``flow/eco.tcl`` and ``flow/hold_repair.tcl``, so
every stage up to the route was up to date and only the ECO stage and the
steps after it ran. The hold stage's script change (the cells barred from
repair) was not rerun; r12's hold stage had used none of those cells.

The ECO stage on a routed database
----------------------------------

Scratch sessions on a copy of r12's routed database met five obstacles in
turn, each fixed in ``flow/eco.tcl`` before the run:

.. list-table::
   :header-rows: 1

   * - Obstacle
     - Cause
     - Fix
   * - Signal 11 in ``grt::GlobalRouter::addDirtyNet`` at the first resize
     - With routed wires in the database, the resizer updates a changed
       net's parasitics through the global router, which a read database
       has not initialized.
     - ``est::set_parasitics_src placement`` after the extracted SPEF is
       read: changed nets get placement estimates, the others keep their
       extracted parasitics.
   * - GRT-0029 on ``wire1015/X`` after a resize
     - The session had no list of cells barred from repair, and the
       resizer chose the kit's probe buffer, whose output is on met5.
     - ``set_dont_use`` with the flow's list (the platform's probe and
       power-domain cells and the project's), passed in by make; the hold
       stage gets the same list.
   * - DRT-1010, non-orthogonal wires on hundreds of nets
     - The extractor rewrites the wires of the database that it reads in
       an order that the detailed router then misreads.
     - Extraction runs in a session of its own on the database as
       written, and the ECO session reads its SPEF.
   * - DRT-1231 on a register's reset pin, on a net that the repair had
       not touched
     - Not settled. The pin's net kept its wire, and the router found no
       access pattern for the pin inside its worker.
     - The ECO follows its changes with an incremental global route, so
       that kept nets keep the guides they were routed in; nets whose pins
       get new access points are routed again (in this run all 1,716 such
       pins were on new or resized cells, whose nets were rerouted anyway);
       and on DRT-1231 the named pin's net is routed again, up to five
       times. A scratch session with the incremental route alone still met
       DRT-1231 on the same pin; the run met none. Which change avoided it
       was not isolated.
   * - Padding check failure on three tie cells beside SRAMs
     - repair_design gives SRAM inputs tie cells of their own, which the
       legalizer places beside the macro where the tie cell padding
       cannot be kept.
     - The placement is checked again without the padding, and the cells
       are listed; the padding only guards against npc.2, which the rule
       deck judges.

Repair and route
----------------

Setup at ss was -1.313 ns on the extracted wires before the stage. Slew and
capacitance repair came first (842 slew, 13 capacitance and 5 fanout
violations; 714 cells resized, 73 buffers inserted), then setup repair,
which ended at +0.060 ns on those estimates. The legalizer moved only the
821 new and resized cells, and 2,418 nets lost their wires.

The detailed router then routed the whole block again, not only those
nets: its first pass ended at 71,569 violations and the block's wire length
(3.81 m, as in r12's first route). In this OpenROAD a detailed route after
any change costs as much as the first route, so every ECO step costs a full
route and an antenna round. The hold steps at ff were therefore taken out
of ``ECO_STEPS`` (they stay in a comment beside it): hold was repaired
before routing in both modes with a 50 ps margin.

.. list-table:: Detailed route of the ECO stage, violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 5
     - 10
     - 12
     - 15
     - 17
     - 20
     - 21 to 26
     - 27 to 41
     - 42
   * - r13 ECO stage
     - 71,569
     - 40,661
     - 8,930
     - 1,496
     - 500
     - 169
     - 113
     - 366
     - 23
     - 11 (met1 shorts)
     - 1
     - 0
   * - r12 first route
     - 65,034
     -
     - 9,607
     - 1,031
     - 178
     - 103
     - 29
     -
     -
     -
     -
     - (0 at 16)

The route took 42 iterations, about 85 minutes by the clock on 14
threads, against the 16 iterations (58 minutes on 6 threads) of r12's
first route. The stage's antenna check
then found 159 nets in violation (227 pins), where r12's first route had
left 236; one repair round inserted 315 diodes, and the stage began its
second detailed route of the whole block.

Its make was stopped once the ECO stage had begun that antenna round (see
r14 below), so that the sign-off steps after it would not run, and the ECO
session was left to finish. The second route ended clean, and 18 nets
(23 pins) were left over the antenna rule. The fill cells went in, and
the stage's last placement check then stopped it with the same padding
failure on the three tie cells beside the SRAMs that its first check had
listed and passed over::

    eco: 18 nets break the antenna rule
    [WARNING DPL-0011] Padding check failed (3).
     gen_lane\[6\].u_capture.u_sram.u_macro_19
    [ERROR DPL-0033] detailed placement checks failed.

So the stage wrote no database, and r13 gives no extracted slack after the
ECO and no sign-off figures. ``flow/eco.tcl`` now makes both checks the
same way, and writes the database aside (``*.eco_failed.odb``) if the check
without the padding fails too.


r14: the sign-off steps on r12's routed layout
----------------------------------------------

With r13's ECO stage still routing, a copy of r12's build folder, taken
before the ECO stage had written anything, was given the ECO stage's stamp
by hand, and ``make signoff-steps NUM_CORES=10`` at commit 880ae67 ran
every step after it: the flow's ``finish``, the hand-off views, ``signoff
run signoff/stendal_hrc.toml --record``, the clock and cross-ratio reports
at ss and ff, the floorplan check against 46%, the four-state reset check
and the scan flush. It is the first complete run of those steps on a
routed layout since r09, and the first with the DRC and LVS decks since
then. The layout is r12's, with no post-route repair. It took 30 minutes.

::

    SIGNOFF FAIL stendal_hrc (not signed off): 23 passed; failed: routing, drc, lvs;
        open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  routing  6 of 7: nothing fails under the pending row stendal_hrc:routing: remove the row
    FAIL  drc      3 of 4: nothing fails under the pending row stendal_hrc:drc: remove the row
    FAIL  lvs     10 of 11: nothing fails under the pending row stendal_hrc:lvs: remove the row
    OPEN  antenna     3 nets on met4 into lane 6's SRAM addr1 pins (17,068 against 13,233 at worst)
    OPEN  electrical  6,217 pins over 0.75 ns of slew at ss (worst 2.09 ns); 13 over capacitance
    OPEN  slack       setup func ss -1.31 ns (222 endpoints); hold from scan_in[1]: shift tt -0.032,
                      shift ff -0.010, func tt -0.00003 ns
    figures: power_mw=97.95 setup_slack_ns=-1.3128 hold_slack_ns=-0.031852 wire_length_um=3.789e+06

Routing, DRC and LVS failed only because the pending list still said that
they miss: the rule deck found nothing (density is not among its checks)
and LVS matched the netlist, with the SRAMs as black boxes. Those three
rows were removed. The other misses are the ones r12's partial read
showed, now confirmed by the full run: setup at ss on the AXI write
address into the tap clock gates' enables, slew and capacitance, three
antenna nets at one SRAM, and hold from a scan input port by up to 32 ps
at the typical corner, which the hold stage does not repair (it repairs at
ff). That hold miss comes from the clock tree. The input delay of
scan_in[1] follows the clock at a reference register, which sees its
clock at 1.80 ns at tt, while the capturing register in lane 0 sees its
clock at 2.19 ns, through the region stage of tile (1,0) (0.91 ns at tt),
the same stage that sets insertion at ss (review finding T3). The port
drives the scan input 0.12 ns after the reference clock, so hold misses by
32 ps. The project's own steps gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock report
     - FAIL at ss (insertion 3.59 ns, skew 0.71 ns, tree to gates 2.66 ns
       against 1.9), PASS at ff
   * - Cross-ratio report
     - FAIL at ss (243 of 1,574 endpoints over 0.6 ns, worst 0.894 ns),
       PASS at ff (worst 0.285 ns)
   * - Floorplan check against 46%
     - FAIL, 37.8%
   * - Four-state reset check
     - PASS
   * - Scan flush on the final netlist
     - PASS, eight chains of 885 and 886 bits

``runs/signoff.csv`` holds this run's figures. r13's ECO stage had taken
setup at ss to +0.060 ns on its estimates, after repair_design had
worked on the 842 slew and 13 capacitance violations that it found, so the next complete run is
r13's, once a detailed route after the ECO ends with the antennas
repaired.
