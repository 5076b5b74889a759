r25: SRAM pin buffers at the floorplan, draft routes and three stops
====================================================================

Run r25 was meant as the first ``make signoff`` from an empty build folder
with every change since run r24, on 14 threads. It stopped three times on
faults of the new changes, each fixed in its own commit, and the last
attempt continued with ``make signoff-steps`` over the earlier attempt's
placement. It is therefore not a clean run, and its figures stand beside
run r24's, not in place of them.

What changed since r24
----------------------

- SRAM pin buffers are placed with the tap cells on the free sites nearest
  each pin, fixed through global placement, and their pin nets are
  dont_touch (review finding T7). The west SRAM column stands 26 um inside
  the core edge, so that its west-edge address and control pins have rows
  beside them.
- Port buffering names ``sky130_fd_sc_hd__buf_2``. Without a cell named,
  ``buffer_ports`` in the global placement stage took the delay cell
  ``clkdlybuf4s15_1`` (140 inputs and 67 outputs in run r22), which no
  hold figure had asked for (review finding T8).
- The route stage's detailed route and the first clock leaf balance's
  route stop after seven iterations without antenna rounds, because the
  next balance removes all their wires. Only the last balance routes to
  the end, with up to five antenna rounds.
- The clock report lists the trunk, region and cluster stages, and the
  segment split is re-derived from the built tree (0.58, 2.44 and 0.48 ns).
- The SRAM pin report (``make sram-pin-report``) and the view check
  (``make views-check``) join the sign-off steps, and the timing models
  carry arcs for the clk_h and clk_q ports.

Stops and fixes
---------------

The first attempt (commit 5b4cf3a) stopped in repair_design after global
placement::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sram_input349/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _08803_

The buffers themselves had been marked dont_touch. Since 623f38e only
their pin nets are, and the buffers are fixed through global placement
only, so that the legalizer can move an upsized one.

The third attempt (commit a6da58d, from an empty folder; the second was
stopped at once to take the timing model change) stopped in the clock tree
stage::

   [WARNING DPL-0005] Overlap check failed (1).
    u_clocks.u_mux.u_mux (sky130_fd_sc_hd__mux2_8) overlaps TAP_TAPCELL_ROW_461_11001 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.

The clock tree script widens the clock mux to mux2_8 where placement left
it, and on this placement the mux2_2 stood beside a tap cell. The wider
mux is now legalized before it is locked (f2e110e). ``make
signoff-steps`` then continued from the third attempt's placement, and
stopped in the global route stage's antenna repair::

   [INFO GRT-0012] Found 1018 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_output105

repair_antennas stops on a dont_touch net that needs a diode, where the
resizer leaves one. The antenna repairs now open the SRAM pin nets and mark
them again afterwards (0e929f4), and the run continued from the clock tree.

SRAM pin buffers
----------------

At the floorplan all 656 buffers (the 40 SRAM inputs tied to a constant
need none) stood on free sites beside their pins, the farthest 97.6 um
away, an east-column side pin whose SRAM is flush with the core edge::

   sram pin buffers: 656, fixed, farthest 97.6 um from its pin

After repair_design and detailed placement, 101 of them stood more than
25 um from their pin: the legalizer moved the upsized ones up to about
40 um, and the twelve east-column side pins reach 85 to 124 um. On the
global routes lane 1's dout1[2] still read 36 fF on placement estimates
(limit 27.56 fF), because its global route detoured through the crowded
read side above the SRAM and the antenna repair put four diodes on it.
Fixing the buffers for the whole flow, with room left for upsizing, and
giving the SRAM pin nets priority in the global route are the next steps.

Route repair and routes
-----------------------

::

   route repair: setup at ss with flow.sdc, worst slack -0.517 ns on global-route parasitics, margin 0.4 ns; 172 setup endpoints, 8239 slew and 9 capacitance pins over
   route repair: worst slack 0.275 ns after; 0 setup endpoints, 2 slew and 8 capacitance pins over
   route repair: hold at ff with flow.sdc, worst slack -0.025 ns on global-route parasitics, margin 0.08 ns; 10 hold endpoints, 0 slew and 6 capacitance pins over
   route repair: antenna, 0 nets over the rule after; worst setup slack 0.311 ns, 0 slew and 8 capacitance pins over

The global route had no overflow (5,104,095 um of wire against r22's
4,938,937). The route stage's draft route ended after its seventh
iteration with 774 violations, in 28 minutes on 14 threads. The first
clock leaf balance, on that draft's extraction, and its own draft route::

   clock balance: 2249 sinks from 2.873 to 3.609 ns before
   clock balance: 157 leaf drivers swapped, 80 removed, 0 still outside the window
   eco: draft route of 7 iterations, antennas left to the next route

The second balance then measured the leaves on the first balance's draft
route, where they had moved much less than after r24's complete routes::

   clock balance: 2249 sinks from 2.944 to 3.344 ns before
   clock balance: 6 leaf drivers swapped, 16 removed, 0 still outside the window

Stage times
-----------

Elapsed time of each stage on 14 threads (the stages up to detailed
placement from the third attempt, the rest from the continuation):

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - r21 or r22 (12 threads)
   * - Synthesis
     - 2 min 30 s
     - 1 min 54 s (r22)
   * - Floorplan, macros, taps and SRAM pin buffers, grid
     - 1 min 37 s
     - 38 s (r22)
   * - Global placement
     - 2 min 52 s
     - 1 min 18 s (r22)
   * - repair_design after global placement
     - 31 min 6 s
     - 23 min 36 s (r22)
   * - Detailed placement
     - 1 min 56 s
     - 1 min 30 s (r22)
   * - Clock tree with its repair
     - 5 min 50 s
     - 3 min 44 s (r22)
   * - Global route with its antenna repair
     - 6 min 4 s
     - 6 min 10 s (r22)
   * - Route repair (seven steps)
     - 18 min 30 s
     - 14 min (r21)
   * - Detailed route
     - 28 min (draft of seven iterations)
     - 1 h 36 min with three antenna rounds (r22)
   * - First clock leaf balance with its route
     - 32 min (draft)
     - 1 h 28 min (r24)

Where the run stood
-------------------

The second balance's route, which routes every net to the end, began at
70,814 violations and stood at 96 after its sixteenth iteration and 283
after its seventeenth, when the session ended and stopped the run. Run
r24's corresponding route had been clean after 17 iterations. Its
antenna rounds, the setup and hold steps, the final stage, the views and
the sign-off steps did not run, so this run gives no sign-off, clock
report, cross-ratio or SRAM pin figure. The worst setup slack on the
first balance's draft route was +0.283 ns at ss on the ECO's own
extraction. The change in repair_design's time after global placement (31
minutes against r22's 24) was not traced; other jobs shared the
machine during it.

Not checked here: the draft routes' effect on the final skew, since the
last route did not finish; hold on the ports with buf_2 after the detailed
route; the views and the view check on this layout.
