Runs
====

Each row is one run of the flow on the full-size block (TAPS = 3, all eight
lanes and SRAMs). Timing is at ss_100C_1v60 in mode func unless stated, with
ideal clocks before the clock tree. Records of the runs that decided
something are listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Instances
   * - r01
     - area script, TAPS 2, 3, 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.554, 0.610, 0.654
     - 92,853, 102,352, 110,796
   * - r02
     - area script (ABC_AREA, no adder map, -noabc)
     - detailed placement, global route tried
     - -0.02
     - -0.02
     - not run
     - 53,360
     - not run
     - 0.660
     - 126,651
   * - r03
     - stock speed script and adder cells
     - detailed placement, global route tried
     - -2.61
     - -59.6
     - not run
     - 9,191
     - not run
     - 0.623
     - 79,898
   * - r04
     - area script, commit ccfa211
     - detailed placement, global route
     - 0.00 (clk_s +0.78)
     - 0.00
     - not run
     - 52,710
     - not run
     - 0.66
     - 103,849 before taps and repair
   * - r05
     - r04 with the stock clock tree
     - clock tree, no repair
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 0.66
     - as r04 plus the tree
   * - r06
     - r04 with the designed tree's first cut
     - clock tree, no repair
     - not read
     - not read
     - not read
     - n/a
     - not run
     - 0.66
     - as r04 plus the tree
   * - r07
     - speed script, adder cells, -noabc; commit 1ebd76c
     - detailed placement, global route tried
     - -0.77 (FIR s2), +0.01 after a trial setup repair
     - -35.0
     - not run
     - 95 (met1 0.1, met2 0.05, met3 and met4 0)
     - not run
     - 0.56 synthesized
     - 53,218 synthesized
   * - r08
     - r07 with the hand-built tree; commits f838ae4, 11a60d2
     - clock tree, hold repair, global route, antenna repair started
     - +0.16 after the tree (placement parasitics)
     - 0.00
     - +0.05 at ff after 28 buffers
     - 540
     - not run
     - 0.71 after the tree
     - 74,224 after the tree
   * - r09
     - r07's, frozen; leaf groups of 8, no global-route adjustment; commits 43d5528 to ee4f42c
     - detailed route stopped after two iterations, GDS, whole sign-off run
     - +0.05 after the tree (placement parasitics); -3.54 at sign-off on the unfinished routing
     - -453.4 at sign-off
     - -0.35 at ff at sign-off (97 endpoints); +0.05 after hold repair
     - 390 (3,651 with the r08 adjustments)
     - 114,120 after two iterations
     - 0.77 before fill
     - 61,755 logic, 6,700 diodes, 16,520 taps
   * - r10
     - r09's, frozen; met4 straps at 162.84 um; commit 6ad65b3
     - global-route trials from r09's placement, then the flow to detailed route, stopped in its first iteration
     - +0.11 after the tree (placement parasitics)
     - 0.00
     - +0.05 at ff after 15 (func) and 53 (shift) buffers
     - trials 10,679 with met1 0.45, met2 0.35, met3 and met4 0.1 (18,980 with the stock met4 pitch); flow 182 with no adjustment
     - 63,610 at 60% of the first iteration (r09: 75,732)
     - 0.62 placed, before repair
     - 53,210 synthesized
   * - r11
     - r10's with the outline sized for 38% (1914.06 x 1917.60 um); rebuilt at commit 986d17b
     - detailed route, stopped at iteration 25
     - -0.62 at global route; +0.18 after the tree (placement parasitics)
     - -30.74 at global route
     - +0.05 at ff after 11 (func) and 63 (shift) buffers
     - none
     - 88 after iterations 21 to 25 (router)
     - 0.60 at the floorplan
     - 77,358 after repair_design
   * - r12
     - r11's with one site of padding in global placement; the flow of commit f6b2f1b
     - routed; ECO stage crashed; finished without it and read by ``signoff run`` without drc and lvs
     - -1.31 at sign-off; -0.53 at global route; +0.16 after the tree (placement parasitics)
     - -106.1 at sign-off (222 endpoints); -25.68 at global route
     - -0.010 at ff in mode shift (2 endpoints); func met
     - none
     - none (routing check); 3 antenna nets; decks not run
     - 0.762 (sign-off, final)
     - not read
   * - r13
     - r12's build folder taken on by ``make signoff-steps`` at commit 880ae67, with the ECO stage working
     - ECO stage: repair, legalization, a detailed route of the whole block (42 iterations, clean), an antenna round and a second clean route; stopped by its last placement check before writing the database
     - +0.060 on the ECO's estimates after repair (-1.313 before)
     - n/a
     - not read
     - n/a
     - none after both routes; 159 antenna nets after the first, 18 after the antenna round
     - not read
     - 821 cells new or resized by the ECO
   * - r14
     - r12's routed database, the ECO stage's stamp written by hand, ``make signoff-steps`` at commit 880ae67
     - finish, views and the whole sign-off (``signoff run --record``, own reports, floorplan, reset and scan checks)
     - -1.31 at sign-off (222 endpoints)
     - -106.1 at sign-off
     - -0.032 at tt and -0.010 at ff in mode shift, from scan_in[1]
     - none
     - none (rule deck and routing check); LVS matched; 3 antenna nets
     - 0.762 (sign-off, final)
     - 68,820 placed cells
   * - r15
     - ``make cts`` at 58cde8a, then ``make signoff-steps`` at 0520768 with the ECO stage's steps emptied by f709a3f, on an empty build folder
     - the whole flow with timing repair on global-route parasitics before the detailed route, four region buffers a tile, no post-route ECO; whole sign-off
     - -0.607 at sign-off (63 endpoints); +0.325 at global route after repair
     - -16.65 at sign-off
     - -0.027 at tt and ff in mode shift, from axi_araddr[10]
     - none
     - none (rule deck and routing check); LVS matched; 1 antenna net
     - 0.788 (sign-off, final)
     - 61,653 cells and 12,677 diodes, fill and taps aside
   * - r16
     - r15's placed database, ``make signoff-steps`` at 8c52f6b (8 threads)
     - clock tree with trunk buffers 60 um out, route repair after the antenna repair, detailed route and antenna rounds; not finished
     - +0.303 at global route after repair (with the clk_h gate-enable multicycle)
     - not read
     - +0.080 at ff, func, on global-route parasitics
     - none
     - first and second detailed route passes clean; 355 and 61 antenna nets after them
     - not read
     - not read
   * - r17
     - as r16 with SRAM pin buffers and clock tree guides, at ca44b16 (7 threads)
     - as r16; not finished
     - +0.313 at global route after repair
     - not read
     - +0.080 at ff, func, on global-route parasitics
     - none
     - 3, 6 and 9 shorts left after the first three passes (trunks across two SRAMs); 311 and 48 antenna nets
     - not read
     - not read (696 SRAM pin buffers added)
   * - r18
     - r15's placed database, ``make signoff-steps`` at a4ae548 (12 threads)
     - r16's flow with SRAM pin buffers, an antenna step at the end of the route repair and three antenna rounds after the detailed route; whole sign-off
     - +0.077 at sign-off; +0.302 at global route after repair
     - 0 at sign-off
     - +0.026 at ff, func and shift, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; 1 antenna net (0.1% over)
     - 0.797 (sign-off, final)
     - 62,399 cells and 13,144 diodes, fill and taps aside
   * - r19
     - r18's repaired global route, ``make route`` with the clock guide lift (3 threads), antenna rounds skipped
     - first detailed route pass only
     - not read
     - not read
     - not read
     - none
     - first pass clean; skew at ss on OpenRCX parasitics 0.457 to 0.482 ns against r18's 0.508 to 0.576
     - not read
     - not read
   * - r20
     - r18's database after the global route stage, ``make signoff-steps`` at 10321e4 (12 threads), so with the antenna step's slew repair running
     - route repair, detailed route and whole sign-off
     - +0.093 at sign-off; +0.298 at global route after repair
     - 0 at sign-off
     - +0.021 at ff, func and shift, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; no antenna net
     - not read
     - not read (the antenna step's slew repair added 25 buffers)
   * - r21
     - empty build folder, ``make signoff-steps`` at 4fc8ad2 (12 threads), with the scan input buffers, the antenna step's slew repair and the clock guide lift
     - whole flow and whole sign-off
     - -0.064 at sign-off (2 endpoints); +0.200 at global route after repair
     - -0.101 at sign-off
     - +0.024 at ff, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; 1 antenna net
     - 0.799 (sign-off, final)
     - 53,210 synthesized
   * - r22
     - r21's placement, ``make signoff-steps`` from the clock tree step at b63afa1 (12 threads), with the region buffers within the trunk's reach, slew repaired to 65% of its limit, setup repaired after the antenna step's diodes and five antenna rounds
     - clock tree to the whole sign-off
     - +0.305 at sign-off; +0.290 at global route after repair
     - 0 at sign-off
     - +0.032, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; no antenna net
     - 0.826 (sign-off, final)
     - 53,210 synthesized
   * - r23
     - r22's routed database, ``make signoff-steps`` from the post-route ECO at f50e585 (10 threads): setup and slew at ss with the long-wire buffer on the route, hold at ff in both modes
     - post-route ECO to the whole sign-off, SIGNOFF PASS
     - +0.290 at sign-off
     - 0 at sign-off
     - +0.027, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; no antenna net
     - 0.826 (sign-off, final)
     - 53,210 synthesized

   * - r24
     - r22's routed database, ``make signoff-steps`` from the post-route ECO at 56b38c3 (12 threads): the clock leaf balance twice, each routing every net again (the first in an earlier invocation at cf1d548), then setup and slew at ss and hold at ff in both modes
     - post-route ECO to the whole sign-off, SIGNOFF FAIL (electrical: one SRAM pin's capacitance)
     - +0.303 at sign-off
     - 0 at sign-off
     - +0.052, at sign-off
     - none
     - none (rule deck and routing check); LVS matched; no antenna net
     - 0.827 (sign-off, final)
     - 53,210 synthesized
   * - r25
     - ``make signoff`` from an empty build folder at a6da58d (14 threads), stopped in the clock tree (DPL-0033); ``make signoff-steps`` from its placement at f2e110e, stopped in the global route's antenna repair (ODB-0373); again at 0e929f4 from the clock tree
     - post-route ECO (see the record)
     - +0.311 after the route repair, global-route parasitics
     - not read
     - +0.080 at ff after the route repair, global-route parasitics
     - none
     - 774 after the draft route (seven iterations), as planned
     - not read
     - 53,210 synthesized
   * - r26
     - ``make signoff`` from an empty build folder at a52a7b9 (14 threads), one invocation
     - stopped in the ECO's first antenna round of the second balance (see the record)
     - +0.283 after the first clock leaf balance, ECO extraction
     - not read
     - +0.080 at ff after the route repair, global-route parasitics
     - none
     - 0 after the second balance's route; 1 met1 short for 48 iterations of the first antenna round's route
     - not read
     - 53,210 synthesized

   * - r27
     - ``make route``, then ``make signoff-steps`` from an empty build folder, present RTL (be18a97, then bb6bd1f and 546eb03, 12 threads)
     - stopped in the ECO's second clock leaf balance (see the record)
     - -0.487 after the first clock leaf balance, ECO extraction
     - not read
     - +0.088 at ff after the route repair, global-route parasitics
     - none
     - 1,822 after the first balance's draft route; 224 after 16 iterations of the second balance's route; 290 after 12, then about 500 after its nets were routed alone
     - not read
     - 54,325 synthesized

   * - r28
     - r27's build through the macro placement, ``make route`` at c1d43c6 with the SRAM corner blockages, then ``make signoff-steps`` at 152566d; ECO steps 3 to 5 by hand at 73a0824 on step 2's database (12 threads)
     - ECO repair steps (see the record)
     - -0.151 on 3 endpoints after the setup step without rebuffering, ECO estimate; -0.456 before it
     - not read
     - +0.081 at ff after the route repair, global-route parasitics
     - none
     - 261 after the draft route; 267 after the first balance's draft; 0 after 13 iterations of the second balance's route and after each antenna round
     - not read
     - 54,325 synthesized

Records
-------

- `r01-first-synthesis.rst <r01-first-synthesis.rst>`_: instance counts at TAPS 2, 3 and 4, and why TAPS stays 3
- `r02-first-placement.rst <r02-first-placement.rst>`_: runs r02 and r03, the first placements and global routes
- `r04-placement-and-congestion.rst <r04-placement-and-congestion.rst>`_: placement at the CI commit and where the overflow lies
- `r05-stock-clock-tree.rst <r05-stock-clock-tree.rst>`_: a stock clock tree read by the clock and cross-ratio reports
- `r06-designed-clock-tree.rst <r06-designed-clock-tree.rst>`_: the first cut of the designed tree and what it still misses
- `r07-synthesis-for-routing.rst <r07-synthesis-for-routing.rst>`_: the synthesis script, the Booth FIR and the carry-save rotator that cut the netlist in half
- `r08-tree-and-route.rst <r08-tree-and-route.rst>`_: the hand-built clock tree, hold repair with one corner, and the global route
- `r09-leaf-groups-and-route.rst <r09-leaf-groups-and-route.rst>`_: leaf groups for clock pin slew, the global route without adjustments, the first detailed route, GDS and sign-off run, and RTL freeze
- `r10-channel-demand-and-grid.rst <r10-channel-demand-and-grid.rst>`_: what crosses the channels between the SRAMs, placement and floorplan trials at global route, and the sparser met4 grid
- `r11-outline-38-through-route.rst <r11-outline-38-through-route.rst>`_: the 38% outline through global and detailed routing, where the detailed route stalls, the trunk repeater and the 40% outline
- `r12-placement-padding.rst <r12-placement-padding.rst>`_: padding in global placement, a clean detailed route, and the steps after it
- `r13-post-route-eco.rst <r13-post-route-eco.rst>`_: runs r13 and r14, the ECO stage made to run on a routed database, what a post-route detailed route costs, and the first complete sign-off steps on a routed layout since r09
- `r15-repair-before-route.rst <r15-repair-before-route.rst>`_: timing repair on global-route parasitics before the detailed route, the four-region clock tree routed, why post-route routes rerouted everything, and where the remaining misses come from
- `r16-gate-enables-and-clock-guides.rst <r16-gate-enables-and-clock-guides.rst>`_: runs r16 and r17, the clk_h gate-enable multicycle, why the trunks leave met3 and met4, SRAM pin buffers and clock tree guides that crossed the SRAMs
- `r18-antenna-step-and-signoff.rst <r18-antenna-step-and-signoff.rst>`_: an antenna step on the final global routes, a 68-minute detailed route, and a sign-off with timing met and slew, one antenna net and the clock skew still open
- `r21-full-run-and-eco-trials.rst <r21-full-run-and-eco-trials.rst>`_: the whole flow from an empty build folder with the scan input buffers, the antenna step's slew repair and the clock guide lift, its sign-off, the SRAM pin nets after route repair, and post-route ECO trials on its routed database
- `r22-trunk-reach-and-slew-margin.rst <r22-trunk-reach-and-slew-margin.rst>`_: region buffers within the trunk's reach, slew repaired to 65% of its limit before the detailed route, setup after the antenna step's diodes, five antenna rounds, and a sign-off with timing and antennas met and 3 slew pins open
- `r23-eco-route-and-signoff-pass.rst <r23-eco-route-and-signoff-pass.rst>`_: the ECO's open net after its antenna round, the long-wire buffer placed on the route, and the first passing sign-off, with the clock skew and cross-ratio reports still open
- `r24-clock-leaf-balance.rst <r24-clock-leaf-balance.rst>`_: why the clock leaves are balanced on the routed database, the balance run twice with every net routed again, the ECO route stopped on congested guides, and the skew and cross-ratio reports passing with one SRAM pin over its capacitance limit
- `r25-sram-pin-buffers-and-draft-routes.rst <r25-sram-pin-buffers-and-draft-routes.rst>`_: the SRAM pin buffers placed at the floorplan, buf_2 port buffers, draft routes where the next balance removes the wires, three stops on the way and the stage times
- `r26-clean-signoff-run.rst <r26-clean-signoff-run.rst>`_: the first ``make signoff`` from an empty build folder at one commit, its stage times, the cause of repair_design's time after global placement, and the leaf buffers that remove it
- `r27-present-rtl-layout.rst <r27-present-rtl-layout.rst>`_: the present RTL from an empty build folder, stage times with the leaf buffers, slower routes, the cross-ratio report with gate enables judged, and why the nets at 290 leftover violations cannot be routed alone
- `r28-sram-corner-keepouts.rst <r28-sram-corner-keepouts.rst>`_: soft blockages round the SRAM corners, where r27's routes stalled, routes twice as fast and clean, the ECO steps kept one by one, and the setup step's RSZ-0074
