=============================
Stendal-HRC integration notes
=============================

``stendal_hrc`` is placed flat in the receiver, once per band (L1/E1 and
L5/E5a). Both copies are the same design and the same layout. These notes
cover what the chip level must provide and what it receives. Ports and
registers are specified in the interface document.

Outline and pins
================

The outline is an L: a bounding box of 1914.06 x 1917.60 um less a
north-east notch of 638.02 x 639.20 um, one third of its width and height. The notch holds the
synthesizer's digital loop filter beside the PLL. The block has no rows,
cells, wires or pins in the notch, and the hand-off LEF covers it with an
obstruction on every layer, so the chip's router can use it for its own
wiring above the loop filter only where the chip allows.

Pins are placed from the committed pin order (``flow/pin_order.cfg``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``adc_data`` grouped by tile row (lanes 0 to 2 south, 3 to 5 middle,
       6 and 7 north), ``adc_valid``
   * - East
     - ``iq_i``, ``iq_q``, ``iq_valid``, ``phase_h``
   * - South
     - AXI4-Lite, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - Notch, south side
     - ``clk_s``, ``scan_clk``

Signals use met1 to met4. Pins are on met2 and met3.

Clocks
======

``clk_s`` comes from the chip PLL and is the only functional clock input.
clk_h and clk_q are made inside the block by leaf clock gates, so the block
has no clock outputs. ``phase_h`` is high in the clk_s cycle that ends on a
clk_h rising edge. The correlator and the AXI interconnect run on clk_s and
take I/Q and AXI responses on the cycle that ``phase_h`` marks, and they
present AXI requests in the same phase. The port budgets count from the mean
clock arrival at the block's registers, so the chip's clk_s tree must deliver
the pin about as early as the registers it launches from and captures into at
the chip level.

``scan_clk`` is muxed onto all three trees when ``scan_mode`` is 1. In that
mode the dividers are bypassed, every register shifts on scan_clk, and the
functional outputs carry no meaning.

Constraints
===========

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's
constraints by mode. They read the same file before and after the clock tree
(``clock_tree_built``) and take their port budgets through the sign-off
command's ``at_mean_arrival``. The budgets are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Clock
   * - ``adc_*``
     - input 5.2 ns
     - clk_s
   * - ``iq_*``
     - output 13.0 ns
     - clk_h
   * - ``axi_*``
     - input 11.7 ns, output 13.0 ns
     - clk_h
   * - ``phase_h``
     - output 8.0 ns
     - clk_s
   * - ``rst_n``
     - at most 6.0 ns to the synchronizers, asynchronous
     - none

Reset
=====

``rst_n`` is asserted asynchronously and released inside the block by one
synchronizer per domain, clk_s first. The first AXI transfer is accepted 8
clk_s cycles after the clk_s synchronizer releases. No transfer is accepted
while ``rst_n`` is low.

Power
=====

The supply nets are VDD and VSS, and their pins are the met5 straps. The chip's grid
is expected to join them where its straps meet the block's met5 straps at the
outline. Each SRAM is taken as 4 mW for the drop analysis, and the drop
inside the block is held to its share of the 2% budget from its met5 pins.

Hand-off views
==============

The hand-off views (GDS, LEF, Liberty timing model, netlist, SPEF and SDC)
are built from the routed database by the Makefile. The block is not routed
yet, so none of them exists in a released form.
