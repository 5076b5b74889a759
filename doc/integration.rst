=============================
Stendal-HRC integration notes
=============================

``stendal_hrc`` is a flat sky130hd hard block that corrects the eight ADC
streams of the sampling mixer and delivers one 14-bit complex sample per
clk_h cycle to the correlator. The receiver holds two instances of it, one
for L1/E1 and one for L5/E5a, and both are placed from the same views. The
ports and registers are specified in *Stendal-HRC interface* and the function
in *Stendal-HRC specification*. Each figure below names the run that
measured it.

Outline and pins
================

The outline is an L-shaped region, a bounding box of 1914.06 x 1917.60 um
less a north-east notch of 638.02 x 639.20 um whose corner lies at
(1276.04, 1278.40) um (run r24). The notch holds the digital loop filter of
the synthesizer beside the PLL. The block has no rows, cells, wires or pins
in it, and the abstract obstructs it on met1 to met5, which ``make views``
checked in run r24.

Signals use met1 to met4, and the supply grid uses met4 and met5. Pins are
1 um deep, on met3 along the vertical edges and on met2 along the horizontal
edges. Their order is set by the pin order file, and the positions below are
those of run r24.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 52

   * - Edge
     - Layer
     - Position (um)
     - Ports
   * - West
     - met3
     - y 22.8 to 1376.0
     - ``adc_data`` in three groups by the tile row of the lane (lanes 0 to
       2, 3 to 5, 6 and 7 from south to north), with ``adc_valid`` between
       bits 44 and 45
   * - East
     - met3
     - y 611.7 to 690.5
     - ``phase_h``, ``iq_valid``, ``iq_i``, ``iq_q``, between the two
       SRAMs of the east arm
   * - South
     - met2
     - x 843.0 to 1071.1
     - ``scan_in``, ``scan_mode``, ``scan_en``, ``rst_n``, AXI4-Lite,
       ``scan_out``
   * - Notch, south side
     - met2
     - x 1297.0 and 1298.8, y 1278.4
     - ``clk_s``, ``scan_clk``, at the west end next to the clock mux

Hand-off views
==============

``make views`` continues the flow to the finished database and writes the
views into ``build/views``. The parasitics and the timing model of each
corner are written in separate sessions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``stendal_hrc.gds``
     - Layout, with the standard cell and SRAM layouts of the kit merged
       and no metal fill
   * - ``stendal_hrc.lef``
     - Abstract with the notch obstructed and the supply pins on met5
   * - ``stendal_hrc_ss.lib``
     - Timing model at ss_100C_1v60, mode func
   * - ``stendal_hrc_ff.lib``
     - Timing model at ff_n40C_1v95, mode func
   * - ``stendal_hrc.v``
     - Routed netlist with the scan chains and the eight SRAM instances
   * - ``stendal_hrc_ss.spef``
     - Parasitics extracted at maximum RC, for ss_100C_1v60
   * - ``stendal_hrc_ff.spef``
     - Parasitics extracted at minimum RC, for ff_n40C_1v95
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of modes func and shift, as the block reads them
   * - ``stendal_hrc_func.sdc``, ``stendal_hrc_shift.sdc``
     - The same constraints resolved to plain SDC
   * - ``pin_order.cfg``
     - Pin order by edge and gap between the SRAMs

The timing models have one clock pin, ``clk_s``. They are written with the
generated clocks removed, so the registers of clk_h and clk_q are reached
from ``clk_s`` through their leaf gates with the same latency, and the
ports timed by clk_h and clk_q (``iq_*``, ``axi_*`` and the scan ports of
the chains on those clocks) get arcs related to ``clk_s`` as well. Such an
arc holds only on the clk_s edges that ``phase_h`` marks for clk_h, so the
chip times these ports with a multicycle of 2 against clk_s, which is the
relation that the correlator and the AXI interconnect already follow. The
models carry no OCV derate, and the chip's timing applies its own derate to
them as to any cell. Without it, the models would be optimistic against the
block's own derated timing by up to 0.24 ns on an input constraint and 0.28
ns on a clock-to-output arc at ss, and by up to 0.08 ns and 0.10 ns at ff
(the view check on models written from run r24's database). The board's driving cell and the 10 fF output load of
the block's constraints are left out of the models, and the supplies are
not listed as pins. The models give ``rst_n`` a setup arc to clk_s,
although its release is synchronized inside the block.

``func.sdc`` and ``shift.sdc`` are the block's own constraints. They source
the helper of the installed sign-off command (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, so they can be read only where that command is
installed. ``stendal_hrc_func.sdc`` and ``stendal_hrc_shift.sdc`` hold the
same constraints written out by OpenSTA with the reference pins of the port
delays resolved, for use at the chip level.

The views of run r24 come from a layout that is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check (run r24)
     - Result
   * - Setup at ss_100C_1v60, modes func and shift
     - +0.303 ns and +4.451 ns worst slack
   * - Hold at ff_n40C_1v95, modes func and shift
     - +0.052 ns worst slack
   * - Rule deck, routing check, antennas, LVS
     - Clean (the SRAMs are black boxes in the rule deck and LVS)
   * - Capacitance
     - 1 pin over, the SRAM output ``dout1[11]`` of lane 1 at 31.98 fF
       against 27.56 fF at ss

Clocks and port timing
======================

``clk_s`` (76.725 MHz) from the chip PLL is the only functional clock input.
clk_h and clk_q are made inside the block by divider enables in the leaf
clock gates, and no clock leaves the block. The port budgets are given in
*Stendal-HRC interface*, section Timing at the ports. The constraints count
them from the clock arrival at the register nearest the mean arrival of the
block's registers, measured from the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Mode
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - clk_s
     - func
     - 2.922
     - 1.608
     - 1.049
   * - clk_h
     - func
     - 2.922
     - 1.606
     - 1.050
   * - clk_q
     - func
     - 2.936
     - 1.616
     - 1.057
   * - scan_clk
     - shift
     - 3.297
     - 1.808
     - 1.181

These are the mean arrivals of run r24. At ss the registers behind the
ports arrive within 0.185 ns (clk_s), 0.145 ns (clk_h) and 0.125 ns (clk_q)
of the mean. The budgets therefore assume that the registers at the other
end of each port see clk_s at the same time as the mean of the block, which
is later than the ``clk_s`` pin by the figures above. A chip register whose
clock arrives earlier than that gains the difference on the inputs of the
block and loses it on the outputs and on input hold. The clk_s tree of the
chip must reach the ``clk_s`` pin ahead of those registers by about the mean
arrival, or the difference must be taken out of the external part of the
budgets.

``phase_h`` is 1 in the clk_s cycle that ends on a clk_h rising edge. The
correlator and the AXI interconnect run on clk_s and use ``phase_h`` as a
clock enable. Their registers that capture ``iq_*`` and the AXI outputs, and
those that drive the AXI inputs, load only at the clk_s edge that ends a
cycle with ``phase_h`` at 1, which is a clk_h edge inside the block. Each
transfer then has one clk_h period, and the chip constraints can give these
paths a multicycle of two clk_s periods for setup, with hold at the launch
edge, because the enable guarantees it. Without the enable, the interconnect
would see each AXI handshake twice and the correlator each sample twice.
``phase_h`` is timed as a clk_s output and can drive the enable directly.

Reset
=====

``rst_n`` is active low and asserted asynchronously, and it need not be
aligned with any clock. While it is low, the AXI ready and valid outputs,
``iq_*`` and ``phase_h`` are 0, ADC samples are ignored, and clk_h and clk_q
have no edges.

The release is synchronized inside the block by one two-flop synchronizer
per clock, and clk_s must run for it to complete. clk_s is released first,
clk_h four clk_s cycles later and clk_q eight cycles later. The order is
fixed, and with it the decimation phase. The first AXI transfer can be taken
eight clk_s cycles after the clk_s release. The exact edges are given in
*Stendal-HRC interface*, section Reset at the ports.

The two soft resets in CTRL each cover one function across its clocks. The
AXI slave, the register file and the clock dividers are reset by ``rst_n``
alone. ``phase_h`` keeps running during a soft reset, and a CTRL write can
always clear it.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Seen at the ports
     - Unaffected
   * - CTRL.DP_RESET
     - ``iq_i``, ``iq_q`` and ``iq_valid`` are 0 and ADC samples are
       dropped. ``iq_valid`` returns once 21 valid samples have entered
       after the reset is cleared and have passed the pipeline. SWAP writes
       answer SLVERR.
     - AXI slave, coefficient copies, estimates
   * - CTRL.CAL_RESET
     - STEP writes answer SLVERR. STATUS.STATE, WINDOW_FULL and UPDATES
       read 0, and EST reads its reset value.
     - Data path, ``iq_*``, AXI slave, coefficient copies

Band copies
===========

The two instances have the same netlist and layout, and no pin or register
selects a band. ID reads 0x4852_4301 in both, and software tells them apart
by their address in the AXI map of the chip. The settings that can differ
between the copies are written by software into each copy from the
calibration of that copy:

- OFFSET[p], the offset of each ADC phase
- WEIGHT[p], the trimmed complex weights
- TAP[p][k] in manual mode (CTRL.AUTO at 0 and STATUS.TAP_OWNER read as 0)
- STEP, whose shifts follow the signal level at the ADC of that copy (the
  reset values suit about 105 ADC LSB rms per lane, and one shift less keeps
  the same speed for each halving of the signal power)
- CTRL.AUTO and CTRL.CAL_EN

The specification gives no value that depends on the band.

Power
=====

The supply nets are VDD and VSS. The grid has met1 rails under the rows,
vertical met4 straps and horizontal met5 straps, and the SRAM rings are
joined from met4 and met5. The met5 straps are the supply pins. In the
abstract of run r24 they are 1.6 um wide and alternate between VDD and VSS
at 13.6 um intervals, from y = 23.68 um (VSS) and y = 37.28 um (VDD). Below
the notch they run from x = 10.12 um to x = 1903.94 um (46 on VDD, 47 on
VSS), and above it to x = 1274.44 um (23 on each net).

The drop below was analysed with the chip grid joined to both ends of each
strap. The west ends, and the east ends below the notch, lie in the
10.12 um margin at the outline, which the abstract leaves free on met5, and
the chip grid must join all of them. The east ends of the straps above the
notch face the notch, which the abstract obstructs on met5. They can be
joined only by a connection across the notch that the loop filter allows.
With those 23 straps per net fed from the west end alone, the drop was not
measured.

The static drop of run r24 was analysed at the typical corner (1.80 V) with
the 102 mW of the sustained workload and ideal supplies at both ends of the
met5 straps (138 points on VDD, 140 on VSS).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Rail
     - Worst drop
     - Of the supply
     - Of the 2% limit
   * - VDD
     - 4.45 mV
     - 0.247%
     - 12%
   * - VSS
     - 4.48 mV
     - 0.249%
     - 12%

The drop of the chip grid up to the strap ends adds to these figures and
must stay within the remaining 1.75% on each rail. The drop at the ss
supply (1.60 V) was not measured.

Scan
====

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
stitched by location after global placement. In mode shift ``scan_mode`` and
``scan_en`` are both 1, and in mode func both are 0. They are static.

``scan_mode`` selects ``scan_clk`` at the clock mux beside the ``clk_s`` pin
and forces the divider enables high, and all registers then shift on
``scan_clk`` (25 MHz). It also holds the synchronized and soft resets
inactive. ``rst_n`` must stay high in shift, because it still clears the
reset synchronizer flops, which sit in chains 1, 3 and 5. ``scan_en`` puts
the scan flops on their scan inputs and opens the clock gates through their
test enables.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Chain
     - Length
     - Registers by clock
     - Lockup latch
   * - 0 and 1
     - 886
     - clk_s
     - None
   * - 2
     - 887
     - clk_s
     - None
   * - 3
     - 886
     - 194 clk_s, then 692 clk_h
     - ``scan_lockup_3_0``, clk_s to clk_h
   * - 4
     - 886
     - 865 clk_h, then 21 clk_q
     - ``scan_lockup_4_1``, clk_h to clk_q
   * - 5 and 7
     - 887
     - clk_q
     - None
   * - 6
     - 886
     - clk_q
     - None

The chains hold 7,091 flops. The lengths are those of the stitch report and
of the scan flush of run r24 through the final netlist, which passed on all
eight chains with ``rst_n`` held high. The lockup latches
(``sky130_fd_sc_hd__dlxtn``) are open while the launching clock is low,
because the clk_s, clk_h and clk_q branches keep their different insertion
delays in shift. The SRAMs are not in any chain. Capture (``scan_mode`` 1
with ``scan_en`` 0) has no constraints and was not timed, and no test
patterns have been generated.

Estimates and figures not measured
==================================

The SRAM (``sky130_sram_1kbyte_1rw1r_32x256_8``) has a typical Liberty only.
Its delays get a 10% derate each way at all corners, and timing figures of
paths that start or end at an SRAM are estimates. For power, each SRAM is
taken as 4 mW on top of the 0.17 mW that its Liberty gives for the
workload (run r24). The power and the IR drop are therefore estimates too.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Figure
     - Value
     - Basis
   * - Slack of paths at the SRAM pins
     - Included in the slacks above (run r24)
     - Estimate, typical SRAM Liberty with 10% derate
   * - Power at tt_025C_1v80, sustained workload
     - 102 mW, of which 33.3 mW in the SRAMs (run r24)
     - Estimate, SRAMs at 4 mW each plus their Liberty figure
   * - Static IR drop, VDD and VSS
     - 0.247% and 0.249% (run r24)
     - Estimate, SRAM power as above, typical corner only
   * - Static IR drop at ss_100C_1v60
     - Not measured
     -
   * - Static IR drop with the straps above the notch fed from the west
       end only
     - Not measured
     -
   * - Timing in scan capture
     - Not measured
     -
   * - Metal density
     - Not checked
     - No fill in the GDS
   * - SRAM interior in the rule deck and LVS
     - Not checked
     - Black boxes, with the layout of the kit
