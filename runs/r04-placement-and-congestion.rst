r04: placement and global route at the CI commit
================================================

``make place placed-timing`` was run on a clean clone at commit ccfa211
(6 threads), then a global route of ``3_place.odb`` on met1 to met4 with the
stock layer adjustment of 0.2 and 30 congestion iterations. The first attempt
at ``make place`` on commit 03202db stopped in detailed placement
(``[ERROR DPL-0036] Detailed placement failed``) on a repair buffer that
repair_design had put inside the notch; the flow's maximum displacement of
600 um (commit c6c0c17) legalized it, and only that stage was rerun.

CI stops at global placement. Its first rehearsal failed in the floorplan
check, which read the unlegalized global placement::

    floorplan_check: FAIL 65 rows, cells, wires or pins in the notch
    floorplan_check: FAIL 7 rows or cells inside the keep-out of gen_lane\[0\].u_capture.u_sram.u_macro
    floorplan_check: FAIL 9 findings

CI now legalizes that placement (``flow/ci_legalize.tcl``, 6 s, largest move
530 um) before the floorplan check, the early sign-off and the scan flush,
and all three pass on the legalized copy.

Placed timing at ss_100C_1v60 with ideal clocks and placement parasitics::

    func   tns max 0.00   wns max 0.00
           worst slack clk_s: 0.781 ns   clk_h: 3.214 ns   clk_q: 5.568 ns
           asynchronous: 4.926 ns        path delay: 5.099 ns
    shift  tns max 0.00   wns max 0.00
           worst slack scan_clk: 16.698 ns

The worst clk_s paths are the rotator's resolve stage
(``u_rotator.gen_lane[6].saved_q[7]`` to ``resolved_q[25]``, 34 cells), the
row-2 partial sum and a FIR partial sum, all with 0.78 to 0.87 ns to spare.
repair_design took 43 minutes (6,591 slew and 131 capacitance violations,
5,026 buffers, 6,581 resized cells).

Global route::

    Layer   Resource   Demand   Usage    Overflow
    met1    360721     294760   81.71%   13970
    met2    316970     286850   90.50%   31668
    met3    241121     152369   63.19%    3445
    met4    147689      73268   49.61%    3627
    Total  1066501     807247   75.69%   52710

The congestion report lists 20,000 overflowed cells (28,677 of the overflow).
Sorted by place, 19,446 lie over the SRAMs and 2,771 in the notch, nearly all
in cells of zero capacity, and only 6,460 in the channels. The router has run
out of room in the channels and pushed wires across the blocked areas, so the
shortage is global and not a few hot spots. met3 and met4 keep spare tracks
while met1 and met2 are full. Cell padding or a local density change cannot
cure this alone.

What follows from it: the wiring demand of the netlist must fall, or the
channels must carry more of it on met3 and met4. The candidates, none of them
run yet, are a netlist with fewer pins (the stock synthesis overflowed by
9,191 in r03 but missed clk_s by 2.6 ns, which more pipelining of the rotator
within the latency limit could absorb), shorter inter-tile buses (a
register read mux in each lane instead of one mux over every shadow, active
and estimate register at the south edge), and global-route layer adjustments
that move demand from met2 to met3 and met4.

A second global route of the same placement tested the last of these alone:
no adjustment on met3 and met4, 0.2 kept on met1 and met2::

    met1    360721     276092   76.54%    8456
    met2    316970     267686   84.45%   19990
    met3    308662     184179   59.67%    2045
    met4    202644      92083   45.44%    2912
    Total  1188997     820040   68.97%   33403

Overflow fell by 37%, so moving demand to met3 and met4 helps, but met2 stays
over and the netlist's demand has to fall as well.

Not run: detailed routing, hold analysis, parasitic extraction.
