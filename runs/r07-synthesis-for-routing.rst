r07: a synthesis that the channels can route
============================================

Runs r02 to r04 left a choice between two netlists. The area script met
clk_s after placement but overflowed global routing by 52,710, and the speed
script with the kit's adder cells overflowed by 9,191 but missed clk_s by
2.61 ns. The r03 placement was read again before anything was changed.

Its failing paths were all rotator resolves and row sums, and each one ran
through a chain of full-adder carries::

    u_rotator.gen_lane[6].saved_q[7]/Q     0.73
    _107237_/COUT (sky130_fd_sc_hd__fa_4)  1.21    4.59
    _107236_/COUT (sky130_fd_sc_hd__fa_2)  0.91    5.51
    _107235_/COUT (sky130_fd_sc_hd__fa_2)  0.98    6.48
    ...                                           -1.67 slack

The RTL writes every carry-propagate add as a Kogge-Stone prefix. Synthesized
alone, a 26-bit add had a longest path of 11 levels with ``synth -noabc``
and 32 with the generic ABC pass that ``synth`` runs by default, which
restructures the prefix into a ripple chain before the adder cells are
extracted. The area script had avoided this only because it was run with
``-noabc``.

Each script was then synthesized once more and timed on the netlist with the
Small wire load at ss_100C_1v60 (logic only, no placement).

.. list-table::
   :header-rows: 1

   * - Script
     - Adder cells
     - ``-noabc``
     - Instances
     - Cell area (mm2)
     - clk_s slack, logic only (ns)
   * - area (r04)
     - no
     - yes
     - 103,849
     - 0.609
     - +3.38
   * - speed (r03)
     - yes
     - no
     - 58,604
     - 0.575
     - +0.12
   * - speed
     - no
     - no
     - 72,646
     - 0.592
     - -4.79
   * - speed
     - no
     - yes
     - 73,179
     - 0.599
     - -3.65
   * - area
     - yes
     - yes
     - 65,415
     - 0.567
     - +0.63
   * - speed
     - yes
     - yes
     - 50,183
     - 0.547
     - +0.66

The speed script with adder cells and ``-noabc`` gives the fewest cells and
pins. Its only path under +2.0 ns was the FIR's tap-product tree in s2 (31
rows, eight full-adder levels at about 1.1 ns each), and the rotator's row
sum had +2.63 ns.

A global route of the r03 placement with met3 and met4 unadjusted and 0.2
kept on met1 and met2 showed how much the netlist decides::

    met1    304795   175563   57.60%    107
    met2    302487   190939   63.12%    471
    met3    293167   141612   48.30%     21
    met4    193513    65334   33.76%    178
    Total  1093962   573448   52.42%    777

against 33,403 for the area script's r04 placement with the same
adjustments.

Two RTL changes followed, neither of which changes a stage, the latency or
the staging of the coefficient swaps:

- The FIR forms each tap product from five radix-4 Booth rows of the sample
  and a row of negation bits, 19 rows for three taps, so the s2 tree has six
  full-adder levels instead of eight.
- The rotator's lane products stay in carry-save form at the full 30-bit sum
  width. s5 reduces the six halves of a tile row to two, and s6 resolves each
  row with one add, which removes sixteen 26-bit adders from the lanes.

The bench passed on the changed RTL (latency 20, 8,106 of 8,106 samples,
rejection 84.1 and 86.0 dB, unchanged), and the mutant run kept its two
survivors. The flow's synthesis settings are now ``ABC_AREA = 0``, the
platform's adder map and ``SYNTH_ARGS = -flatten -noabc``. The synthesized
netlist has 53,218 instances on 0.556 mm2 of cells.

Placement
---------

``make place`` at commit 1ebd76c (8 threads) derived an outline of
1822.98 x 1819.68 um with a notch of 607.66 x 606.56 um from 0.600 mm2 of
cells after scan replacement (46.2% with taps, worst tile 59.2%).
repair_design took 22 minutes, against 43 for r04. Placed timing at
ss_100C_1v60 with ideal clocks::

    func   wns max -0.77   tns max -34.98
           worst slack clk_s: -0.770 ns   clk_h: 3.220 ns   clk_q: 5.683 ns

Every failing endpoint is a register of the FIR's s2 tree (237 from
``u_input.sample``, 68 from ``u_fdfir.history``, 10 from ``u_bank.tap_active``).
The worst path spends 2.3 ns in a chain of clkbuf_1 and buf_1 cells that ABC
built for the Booth selects' fanout, then 8.0 ns in six fa_1 cells. A trial
``repair_timing -setup`` on the placed database brought the worst slack to
+0.01 ns by resizing alone, so the run went on to the clock tree.

Global route of the placed database, with different layer adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustment met1, met2, met3, met4
     - Overflow (met1, met2, met3, met4)
     - Usage
   * - 0.2, 0.2, 0, 0
     - 1,950 (371, 1,236, 144, 199)
     - 54.7%
   * - 0.3, 0.3, 0.1, 0
     - 12,395 (2,915, 7,853, 693, 934)
     - 63.9%
   * - 0.1, 0.05, 0, 0
     - 95 (13, 71, 4, 7)
     - 47.5%

Of the 1,950, 1,313 lay in cells of zero capacity at the edges of the SRAMs,
where their side pins are reached, and most of the rest in the channels
around the two middle SRAMs (lanes 1 and 4). The last setting was kept for
the flow.

Not run on this placement: mode shift placed timing, hold before the tree.
