=====================
Design review results
=====================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below was shown with a concrete failing case and led to a
change in the plan or the specification. Findings R1 to R11 come from the
first review and S1 to S4 from a second review of the plan. Bench runs are
named by their plusargs. Findings T1 to T8 come from the runs of the block
as built, read against the requirements and the plan, and each names the run
that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scan flops check their D pins in shift as well, on the 40 ns
       scan_clk. A clk_q stage planned at 44 ns misses by about 8 ns, and
       an SRAM read launched at scan_clk's fall has about 19 ns left.
     - High
     - clk_q stages held to 34 ns and clk_h stages to 22 ns. Each SRAM's
       read word is registered beside the SRAM before any arithmetic.
     - Sign-off timing in mode shift at ss_100C_1v60, placed timing in
       shift
   * - R2
     - A soft reset of capture alone during a read restarts the writes at
       twice the read rate, meets the reader at one address on one edge and
       mixes two captures in one update. A reset of the estimator alone loses
       the release, and capture waits forever.
     - High
     - One calibration soft reset clears capture and estimator together,
       both sides of the handshake, and discards the window.
     - test=cal_reset (during capture and during read, then a full update)
   * - R3
     - The estimator's swap request and its last tap write arrive at one
       edge, and the clk_s strobe copies the shadow before the clk_h shadow
       has taken the tap. Each update lands one update late.
     - Medium
     - A writer raises its request no earlier than one cycle of its clock
       after its last shadow write.
     - test=swaps (active equals shadow after each swap)
   * - R4
     - An estimator swap lands while software is writing the eight weights,
       so half the lanes run on new weights and half on old ones. Same-cycle
       tap writes by AXI and the estimator had no winner.
     - Medium
     - Two swap groups with one owner each, SLVERR for the other writer,
       and a capture starts only after a tap swap has taken effect.
     - test=swaps, test=axi, test=coefficients
   * - R5
     - A datapath soft reset leaves ``iq_valid`` high on a mix of old samples
       and zeros, an AXI swap during the reset is answered OKAY and lost, and
       a soft reset of the divider stops clk_h with no way to clear it.
     - Medium
     - A valid bit from ``adc_valid`` to ``iq_valid``, SLVERR for a write to
       a field whose logic is in soft reset, and the clocks, AXI slave and
       register file reset by ``rst_n`` alone.
     - test=reset, test=dp_reset, test=cal_reset
   * - R6
     - Port buffer, mux, a divider gate, four tree levels, leaf gate and
       leaf buffer come to 4.45 ns with derate for a clk_h sink 2.25 mm
       from the root, against 3.5 ns.
     - High
     - Divider enables merged into the leaf gates, a segment budget of
       1.0, 1.9 and 0.6 ns, and the root at the notch corner with a trunk to
       the centre of the L.
     - Clock report at ss after clock tree synthesis
   * - R7
     - The clk_s period less uncertainty, setup, clock-to-Q, derate and skew
       leaves 10.2 ns, not 11, and a four-tap sum needs about 11 ns.
       Cross-ratio paths get one period of the faster clock.
     - Medium
     - Budgets of 10.2, 22 and 34 ns, cross-ratio paths held to the faster
       clock's budget, and the tap products kept in carry-save form until
       s3, which fits two to four taps in the same stages. The enables of
       the clk_h leaf gates take two clk_s periods from clk_h registers,
       because div_h closes every clk_h gate in the cycle after a clk_h
       edge (run r15 missed the AXI tap decode by 0.607 ns on one period).
       Run r18, with the multicycle, met setup at ss at +0.077 ns on the
       sign-off parasitics.
     - Placed timing at ss in both modes, sign-off timing, the bench's
       phase_h check
   * - R8
     - The tiles left no room for the shared units. The half-band in one tile
       reached 66%, and the estimator with the register file 108% of one
       tile.
     - Medium
     - An estimator slice in each lane tile, the half-band across both
       east-arm tiles, the update logic and register file along the south
       strip, and at most 60% in any tile.
     - Floorplan check, per-tile density
   * - R9
     - With the divided clocks leaving the tree at the root, 5% derates on
       the uncommon part cost 0.28 to 0.35 ns of the 0.6 ns skew limit
       even with balanced trees.
     - Medium
     - One tree down to the leaf gates, so pessimism removal covers most of
       the insertion, and a tree target of 0.3 ns across branches.
     - Cross-ratio endpoint report at ss and ff
   * - R10
     - All coefficients changing at one edge make five rotator outputs and
       about 12 I/Q samples match neither the old nor the new set.
     - Medium
     - Strobe staged with the pipeline, and the first sample that uses each
       new set stated in the specification.
     - test=swaps, test=workload (all outputs against the reference)
   * - R11
     - The plan rounded half up and saturated to the two's complement range,
       which gives -2 instead of -3 at -2.5 LSB and -8192 instead of -8191.
     - Medium
     - Round half away from zero and saturate symmetrically after the FIR,
       the rotator and the half-band.
     - Reference model tests at the boundaries, test=rejection at full
       scale
   * - S1
     - Software requests a weight swap and at once writes the next set. The
       write reaches a weight shadow before the staged weight load, so the
       new active set holds one weight of the next set, and active still
       equals shadow.
     - Medium
     - From the request until the last staged load, a write to any shadow
       of the group answers SLVERR.
     - test=swaps (a write in each reachable cycle of the pending
       interval)
   * - S2
     - Soft resets reach asynchronous clear pins, where only their release
       is timed. A datapath clear arriving late at h2 changes ``iq_*`` after
       the port budget, and a calibration clear near a bank edge can corrupt
       taps, while sign-off and simulation stay clean.
     - High
     - Soft resets are synchronous clears, held while the CTRL bit is 1
       with the affected gates enabled. Asynchronous clear pins carry only
       the synchronized ``rst_n``.
     - Sign-off timing (the clears are timed paths), test=dp_reset,
       test=cal_reset
   * - S3
     - An ``adc_valid`` gap, a datapath reset or an offset swap during a
       capture puts invalid samples or two sets into the window, and the
       estimator learns a false gain or skew from it.
     - Medium
     - The window is discarded and restarted on an invalid sample, a
       datapath soft reset or a strobe of either swap group.
     - test=valid_gaps (invalid samples, a software swap and a tap swap
       during a capture), test=dp_reset (datapath soft reset during a
       capture).
   * - S4
     - Software clears AUTO while the estimator has written half of the
       lanes' taps, then writes a tap and requests a swap. The swap mixes
       both owners' taps, or the estimator overwrites the software taps, or
       it waits forever.
     - Medium
     - Ownership changes only between complete estimator updates, shown in
       STATUS.TAP_OWNER, with SLVERR for software tap writes until then.
     - test=swaps (AUTO cleared during a read), test=axi
   * - T1
     - A leaf gate copy or ungated buffer may drive 24 registers within
       150 um. At tt_025C_1v80 that is 43 to 59 fF of clock pins before any
       wire, and sdlclkp_4 and clkbuf_4 reach 150 ps of output slew at about
       47 fF. The worst leaf of run r08 (0.76 ns of gate and load at ss)
       drives 0.08 to 0.13 pF, or 0.23 to 0.39 ns of slew at tt, against
       sign-off's 150 ps for clock pins at the typical corner.
     - High
     - Leaf groups cut to 8 registers within 40 um, about 36 fF with wire.
       The worst clock pin slew at tt on the r09 tree is 0.126 ns with
       placement parasitics, and the gate and load segment fell to 0.48 ns
       at ss.
     - Sign-off clocks check (clock pin slew at the typical corner)
   * - T2
     - The tree met insertion at ss with 0.03 ns to spare (3.47 ns, run
       r08) on placement estimates at nominal wire RC. Sign-off extracts the
       slow corner with maximum RC, about 11% above nominal. On the branch
       whose trunk buffer drives about 1950 um (0.43 pF) that adds about
       0.16 ns, so insertion reaches about 3.63 ns. Only the pin and mux are
       common to all tiles, so the worst cross-ratio difference rises from
       0.53 to about 0.59 ns, and the far-end slew of that trunk from 0.66 to
       0.73 ns against the 0.75 ns limit.
     - High
     - The smaller leaf groups of T1 took insertion to 3.27 ns at ss on
       placement parasitics (run r09), which leaves 0.23 ns for the extracted
       wires. The global router already keeps clock nets on met3 and met4,
       the platform's clock layers. On the unfinished routing of r09 the
       extracted insertion is about 5 ns, which says nothing yet about a
       routed tree.
     - Clock report and cross-ratio report at ss and ff on the sign-off
       parasitics
   * - T3
     - At the 38% outline the trunk from the root to tile (0,0) runs about
       2,170 um on one clkbuf_16. On r10's tree its far-end slew read
       0.715 ns at ss on placement parasitics, so the longer trunk and
       extracted RC take it to about 0.80 to 0.87 ns against the 0.75 ns
       limit. Insertion (3.27 ns on r09) gains about 0.05 to 0.08 ns and
       sits at the 3.5 ns limit once extracted.
     - High
     - Open. A repeater half way along the trunk of tile (0,0), 1,715 um
       from the mux to its region buffers, cut the far-end slew at ss from
       0.664 to 0.304 ns on the CI placement (placement parasitics), but
       added 0.37 ns to that tile's arrival. The latest tile sets the
       balance target of every register, so insertion would pass 3.5 ns,
       and the repeater was not adopted. A wider wire on the trunk nets,
       which lowers the slew without another stage, is the next fix to
       try.
     - Clock report on run r12 (finished without the ECO stage): insertion
       3.59 ns at ss against 3.5, skew 0.71 ns against 0.6, so still open.
       The latest register's clock path on r12's extracted wires shows
       where the time goes: the region buffer of tile (1,0) drives 19
       cluster buffers over 0.505 pF and takes 1.52 ns at ss, with 0.76 ns
       of slew into the clusters (1.00 ns on placement parasitics, which
       therefore understate this stage by half). A trial tree with four
       loads a buffer above the clusters, up to one buffer a tile, raised
       the balance target on placement parasitics from 3.19 to 3.58 ns
       (three levels in place of one), so it was not adopted. Read on
       global-route parasitics after a fresh global route, the latest
       register's clock arrives at 3.23 ns on r12's tree and at 3.53 ns on
       the trial's, so the trial is worse there too; and those parasitics
       understate r12's extracted insertion (3.59 ns) by 0.36 ns, so a
       tree that is to pass once extracted needs that much margin at
       global route. Four region buffers a tile in place of two, with one
       region level as before, took the latest arrival on global-route
       parasitics from 3.23 to 3.01 ns (spread 0.43 to 0.37 ns) and the
       balance target from 3.19 to 3.05 ns; six a tile gave 3.06 and
       3.08 ns. ``flow/cts.tcl`` now builds four, which with the 0.36 ns
       gap above would put extracted insertion near 3.37 ns; no routed
       layout has this tree yet. Where the gap comes from, read on r12's
       routed database and its sign-off parasitics at ss: the trunks of
       tiles (1,0), (1,1) and (2,0) run 683, 804 and 264 um on met1 and
       met2, although their global-route guides hold them on met3 and met4
       except at the pins; the others run under 100 um there. The trunk of
       tile (1,0) leaves its guide's met4 column in the channel between
       lanes 4 and 5 and runs 603 um down met2: 1,508 ohms extracted, 0.43
       ns of wire delay, and 0.57 ns of slew at the buffer against 0.97 ns
       at the region buffers, which then take 1.1 ns. All eight trunk
       buffers stand within 30 um of the mux at the notch corner, where
       their eight wires leave together. Keeping the trunks off met1 and
       met2 (a wide-wire rule, or trunk buffers spread out of the corner)
       is the next fix to try. Run r15 routed the four-region tree: at ss
       insertion 3.54, 3.44 and 3.46 ns and skew 0.78, 0.58 and 0.77 ns on
       the sign-off parasitics, so still open; the trunks of tiles (1,0),
       (2,0) and (2,1) ran 969, 1,007 and 672 um on met1 and met2, and two
       region nets over 600 um.
       Run r18 (trunk buffers 60 um out from the mux): insertion 3.48,
       3.49 and 3.43 ns, now within the limit, and skew 0.651, 0.653 and
       0.650 ns at ss, so still open by about 0.05 ns; the tree to the
       gates takes 2.56 ns against its 1.9 ns budget, and the worst slew
       in the block (1.37 ns) is at the region buffers of tile (0,0), at
       the end of its trunk. The global route that r18's detailed route
       followed gave the trunks of tiles (0,0), (1,0), (1,1) and (2,1)
       505 to 1,049 um of met1 and met2 guides (summed box by box, pin
       cells included), and that of tile (2,0) 72 um, all of it pin
       access; the other trunks were not read. A hook that moves each long met1 or met2
       guide of the tree's trunk and region nets to met3 or met4 along
       the same course (5,030 um in 71 guides of 7 nets) is in the flow
       since commit 1337564: run r19 routed r18's global route with it,
       clean in one pass, and on OpenRCX parasitics at ss its skew read
       0.457, 0.425 and 0.482 ns against r18's 0.540, 0.508 and 0.576 ns on
       the same extractor, with no cross-ratio miss against 27. Sign-off's
       parasitics read r18 0.11 ns higher, so the finding stays open until
       a run signs off with the hook. Run r21, the whole flow with the
       hook, on the sign-off parasitics at ss: skew 0.560, 0.565 and
       0.699 ns, so clk_s and clk_h now pass; insertion 3.407, 3.408 and
       3.505 ns, clk_q over by 5 ps on eight registers; 57 cross-ratio
       misses (worst 0.724 ns), 31 of them launched by one clk_h register;
       the region buffers of tile (0,0) at 0.995 ns of slew and those of
       tile (1,0) at 0.78 ns. A repeater at the region centre of the five
       tiles beyond 1 mm raised the balance target at the clock tree step
       from 3.18 to 3.52 ns, so a wide-wire rule on the trunks is still the
       fix to try. A first trial of it (0.6 um on met3 and met4) routed r21's
       global route clean in 47 minutes, and OpenROAD then crashed writing
       the routes, so it gave no figure. Read again on r21's sign-off
       parasitics, the trunk buffer of tile (0,0) drove 0.555 pF and its
       own output slew was already 0.835 ns: the slew followed the load,
       not the wire's resistance, so a wider wire would not lower it.
       ``flow/cts.tcl`` now moves a region buffer more than 1,100 um from
       its trunk buffer to 1,100 um, so that the region buffer drives the
       rest of the way (balance target 3.15 ns on r21's placement against
       3.18; a trunk buffer for each pair of regions gave 3.23 to 3.28 ns
       and mid-trunk repeaters 3.50 ns). Run r22 with it, at ss on the
       sign-off parasitics: no clock pin over the slew limit; insertion
       3.395, 3.385 and 3.425 ns, now within the limit for all three
       clocks; skew 0.642, 0.622 and 0.671 ns, each over at one sink; the
       tree to the gates 2.43 to 2.47 ns against 1.9; 100 cross-ratio
       misses (worst 0.738 ns), 86 of them from clk_h to clk_q and
       launched by u_axil.gain_shift[4] (65) and u_axil.ctrl[1] (21). So
       the slew part is closed and skew stays open. The post-route ECO now
       balances the leaf drivers twice on extracted parasitics, routing
       every net again each time (``flow/clock_balance.tcl``). Run r24 at
       ss on the sign-off parasitics: skew 0.411, 0.371 and 0.382 ns,
       insertion 3.318, 3.288 and 3.296 ns, and no cross-ratio endpoint
       over the limit (worst 0.552 ns; 0.189 ns at ff). Closed for
       insertion, slew and skew. The tree to the gates took 2.42 to 2.44
       ns against the first 1.9 ns budget. Read stage by stage on r24, the
       trunk takes up to 0.902 ns, the region stage 0.876 ns and the
       cluster stage with the balance's delay cells 1.259 ns, and none of
       them can be shortened without a new tree. The split in the
       specification is re-derived from the built tree (0.58 ns for the pin
       buffer and mux, 2.44 ns for the tree, 0.48 ns for the leaf gate), the
       3.5 ns total unchanged, and the clock report lists the three stages.
   * - T4
     - The drop analysis is fed at the met5 straps' ends, and those move
       with the outline. A feed file from the 45.5% outline left seven met5
       straps of the 38% outline without a feed point.
     - Medium
     - ``signoff/power_sources.toml`` regenerated from r11's placement, and
       ``make power-sources`` on the rebuilt r11 placement gave the same
       file. The target is still run by hand, after a change of outline.
     - Sign-off ir on run r11
   * - T5
     - The utilization target of 46% is missed at 37.9%, and only 42% and
       37.9% were tried between, each on one placement.
     - Low
     - Listed in ``signoff/pending``. A build at 40.1% beside run r11
       routed globally without overflow under the flow's settings, but with
       realistic adjustments overflowed 3,671 times against 1,470 at 37.9%,
       and its detailed route needed about twice the iterations of r11's to
       reach the same count. The outline stays at 38%.
     - Floorplan check of run r12; the 40% build in the record of run r11
   * - T6
     - The post-route ECO stage stopped in its first resize on a routed
       database (signal 11, run r12), so no layout had been repaired after
       routing. Once it ran (run r13), each of its steps cost a detailed
       route of the whole block: this OpenROAD's router routes every net
       again after a change (71,569 violations in the first pass after
       821 cell changes, 42 iterations to none), and the new route brings
       new antenna violations (159 nets).
     - High
     - ``flow/eco.tcl`` runs on a routed database (five obstacles and their
       fixes in the record of runs r13 and r14). Read again on a copy of
       r12's routed database: the incremental global route that follows
       the changes destroys the wires of every net when it ends (72,393
       nets had wires before it and none after), which is why the router
       routed the whole block. The stage now detaches the kept wires
       around it and takes the guides off kept nets, and the router then
       routes only the changed nets (65,984 guides in place of 568,527).
       Repeating r13's 821 changes that way still began at 43,051
       violations, since kept wires cross the resized cells, and stopped
       on reset pins of kept nets without access points (DRT-1231) three
       times. A hold step at tt in mode shift with an 0.1 ns margin, 11
       buffers, met DRT-1231 on three reset nets in turn (each net then
       routed afresh), and its route ended after 64 iterations at 41
       violations, 36 of them shorts between a rerouted net and a kept
       one, which the router cannot move without guides; 48 minutes on 4
       threads. So no ECO step runs in ``make signoff``. Setup, slew and
       hold at ff and tt are repaired on global-route parasitics before
       the detailed route instead (``flow/route_repair.tcl``, run r15).
       Open: guides kept on the nets near the changes, so that the router
       can move them, and the reset pins' access. The stage now routes
       again every kept net with a wire within 1 um of a changed cell (273
       nets for 23 changes on r21's routed database), but its trials there
       still stopped on DRT-1231 on reset pins of kept nets, each stop
       costing a new pin access and route, so the reset pins' access
       stays open (run r21). A route of two nets with a wide-wire rule and
       no cell change stopped on the same pin, an sdfrtp RESET_B beside a
       tap cell that ``pin_access`` alone gives three access points, so
       the stop comes from repairing kept wires, not from the changes.
       Read on r22's routed database, where a trial of the setup step
       stopped on seven such pins in turn: the reset net of
       u_halfband.odd_i[20] runs along the RESET_B bar on met1 and its wire
       is split at x = 1400.7 um, a boundary of the first iteration's
       routing workers (seven global-route cells of 6.9 um), while the
       bar's access points stand at 1397.17, 1400.47 and 1400.61 um. The
       worker right of the boundary finds the pin through the wire's end
       and no access point in its box. ``flow/eco.tcl`` now routes again
       every kept net that ends on a pin at a worker boundary with all of
       the pin's access points across it (45 nets on r22's routed
       database, all seven stopped pins among them), and the trial's
       detailed route then ran clean in seven iterations without a stop.
       With the ECO steps on in ``make signoff-steps`` (run r22), the route
       again ran clean, but sign-off found one net open after it
       (capture_write_address[0], an SRAM input net), and the stage's new
       long-wire buffer, moved by the legalizer out of an SRAM, left its
       net at 1.03 ns of slew against 0.82 ns before. The net had lost its
       wire to a diode of the ECO's antenna round, and as a kept net it had
       no guides, so the router left it alone. Such nets now get their
       guides back before that round's route, an open net stops the stage,
       and the long-wire buffer goes halfway along the routed wire, 10 um
       clear of the macros. With the steps on, run r23's ECO routed clean
       and its sign-off passed (SIGNOFF PASS), slew included. Closed for
       repairs of this size (a few cells). A change set of hundreds of
       cells still does not route clean with the other wires kept (run r23's
       clock leaf trials), so the clock leaf balance routes every net
       again (run r24).
     - ECO log of run r13; sign-off of run r14; ECO and sign-off of runs
       r22, r23 and r24
   * - T7
     - Each SRAM signal pin had a buffer of its own, placed after global
       placement and legalized with the other cells. By the clock tree 63
       of them stood more than 30 um from their pin (run r22), and in run
       r24 lane 1's dout1[11] drove 75 um of wire and three antenna diodes,
       31.98 fF against its 27.56 fF limit. The west column's port 0
       address and control pins, on the edge flush with the core margin,
       reached buffers up to 232 um away, and lane 0's addr0[4:6] took 11
       diodes each. In all, 13 SRAM pin nets carried diodes.
     - High
     - The buffers go in with the tap cells on the free sites nearest each
       pin, fixed and marked dont_touch with their pin nets, and the west
       column stands 26 um inside the core edge so that its side pins have
       rows beside them. At the floorplan the farthest buffer is 97.6 um
       from its pin (an east-column side pin, whose SRAM stays flush), and
       36 pin nets are no longer 150 to 232 um long. After detailed
       placement in run r25, 101 stood more than 25 um away (the legalizer
       moves upsized ones up to about 40 um), and lane 1's dout1[2] took
       four diodes on a global route that detoured through the crowded
       read side, so the finding stays open.
     - SRAM pin report at ss, tt and ff in both modes in ``make signoff``
       (run r24's database fails it with 14 misses); run r25
   * - T8
     - Port buffering took the kit's delay cell clkdlybuf4s15_1 for every
       input and output port (140 and 67 of them, run r22), because no
       buffer cell was named. A port register's hold is repaired after the
       clock tree like any other, so the delay was not asked for anywhere.
     - Low
     - The flow names sky130_fd_sc_hd__buf_2 for port buffering, and hold
       at the ports is left to the hold repair steps.
     - Hold at ff and tt in sign-off; run r25

