=======================
Stendal-HRC interface
=======================

This document specifies what is seen at the ports and registers of
``stendal_hrc``. The function behind them is given in the specification.

Ports
=====

All ports are scalars or packed vectors. Data ports are signed two's
complement. The clock pins sit on the south side of the notch, at its west
end.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_s``
     - in
     - 1
     -
     - Notch
     - Master clock, 76.725 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Notch
     - Test clock, 25 MHz, used when ``scan_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - async
     - South
     - Reset, active low, asserted asynchronously
   * - ``scan_mode``
     - in
     - 1
     - static
     - South
     - Selects scan_clk, bypasses the dividers, holds all resets inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - South
     - Shift enable and test enable of all clock gates
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - South
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - South
     - Scan chain outputs
   * - ``adc_data``
     - in
     - 80
     - clk_s
     - West
     - Phase p in bits [10p+9:10p], one sample per phase per cycle
   * - ``adc_valid``
     - in
     - 1
     - clk_s
     - West
     - 1 when ``adc_data`` holds a sample
   * - ``iq_i``
     - out
     - 14
     - clk_h
     - East
     - In-phase output
   * - ``iq_q``
     - out
     - 14
     - clk_h
     - East
     - Quadrature output
   * - ``iq_valid``
     - out
     - 1
     - clk_h
     - East
     - 1 when ``iq_i`` and ``iq_q`` hold a valid sample
   * - ``phase_h``
     - out
     - 1
     - clk_s
     - East
     - 1 in the clk_s cycle that ends on a clk_h rising edge
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``
     - in
     - 1, 12
     - clk_h
     - South
     - Write address channel
   * - ``axi_awready``
     - out
     - 1
     - clk_h
     - South
     - Write address channel
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - clk_h
     - South
     - Write data channel
   * - ``axi_wready``
     - out
     - 1
     - clk_h
     - South
     - Write data channel
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     - 1, 2
     - clk_h
     - South
     - Write response channel
   * - ``axi_bready``
     - in
     - 1
     - clk_h
     - South
     - Write response channel
   * - ``axi_arvalid``, ``axi_araddr[11:0]``
     - in
     - 1, 12
     - clk_h
     - South
     - Read address channel
   * - ``axi_arready``
     - out
     - 1
     - clk_h
     - South
     - Read address channel
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - clk_h
     - South
     - Read data channel
   * - ``axi_rready``
     - in
     - 1
     - clk_h
     - South
     - Read data channel

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``adc_data``, ``adc_valid``
     - clk_s
     - 0, 5.2 ns
     -
   * - ``iq_i``, ``iq_q``, ``iq_valid``
     - clk_h
     -
     - 0, 13.0 ns
   * - ``axi_*``
     - clk_h
     - 0, 11.7 ns
     - 0, 13.0 ns
   * - ``phase_h``
     - clk_s
     -
     - 0, 8.0 ns
   * - ``scan_in``, ``scan_out`` (func)
     - clk_s
     - 0, 5.2 ns
     - 0, 8.0 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - scan_clk
     - 0, 10.0 ns
     - 0, 10.0 ns
   * - ``rst_n``
     - none
     - Pin to the synchronizers within 6.0 ns, no hold check
     -

In mode shift the functional ports keep the delays of mode func, taken
against scan_clk.

Delays count from the mean clock arrival at the port registers. clk_h is
generated inside the block, so the receiver of ``iq_*`` and the AXI master
run on clk_s and transfer in the clk_s cycle in which ``phase_h`` is 1.
``adc_data`` is taken in each clk_s cycle, and the block does not stall the
ADC. One I/Q sample is presented per clk_h cycle while the input is valid.
The AXI ready, valid and response outputs are driven straight from
registers.

AXI4-Lite slave
===============

The slave has a 12-bit byte address and 32-bit data, and there are no
``prot`` ports. It takes one write and one read at a time, and the write
address and write data may arrive in either order or together. Timing below
is counted in clk_h edges.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Timing
   * - Write address or data taken
     - At an edge where ``axi_awvalid`` and ``axi_awready`` (or ``axi_wvalid``
       and ``axi_wready``) are both 1. The ready falls at that edge and stays
       low until the response has been taken.
   * - Write takes effect
     - At the first edge after both have been taken, the completion edge C.
       The register changes and ``axi_bvalid`` rises with ``axi_bresp`` at C.
   * - Read address taken
     - At an edge where ``axi_arvalid`` and ``axi_arready`` are both 1.
   * - Read data
     - ``axi_rvalid``, ``axi_rdata`` and ``axi_rresp`` are loaded at the next
       edge, with the register contents from before that edge.
   * - Response taken
     - At an edge where ``axi_bready`` (or ``axi_rready``) is 1 with the
       valid. The ready outputs rise again at that edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Response
     - Cause
   * - OKAY (0b00)
     - A read of a mapped address, or an accepted write
   * - SLVERR (0b10)
     - A read of an unmapped address (data 0), a write to an unmapped or
       read-only address, or a write refused by the write rules. A refused
       write changes nothing.

An address whose two low bits are not 0 is unmapped. Byte strobes apply per
byte lane of each field. The SWAP bits are written only when ``axi_wstrb[0]``
is 1.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 18 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4852_4301
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - Soft resets, mode and enable
   * - 0x008
     - SWAP
     - WO
     - 0x0000_0000
     - Swap requests, reads 0
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - Swap, ownership and estimator state
   * - 0x010
     - STEP
     - RW
     - 0x0000_0C0F
     - LMS step shifts
   * - 0x100 + 4p
     - OFFSET[p]
     - RW
     - 0x0000_0000
     - Offset shadow of lane p
   * - 0x140 + 4p
     - WEIGHT[p]
     - RW
     - nominal
     - Weight shadow of lane p
   * - 0x200 + 16p + 4k
     - TAP[p][k]
     - RW
     - nominal
     - Tap k shadow of lane p, k from 0 to 2
   * - 0x300 + 4p
     - EST[p]
     - RO
     - 0x0000_0400
     - Gain and delay estimates of lane p
   * - 0x400 + 4p
     - ACT_OFFSET[p]
     - RO
     - 0x0000_0000
     - Active offset of lane p
   * - 0x440 + 4p
     - ACT_WEIGHT[p]
     - RO
     - nominal
     - Active weight of lane p
   * - 0x500 + 16p + 4k
     - ACT_TAP[p][k]
     - RO
     - nominal
     - Active tap k of lane p, k from 0 to 2

An address not listed is unmapped, including the TAP and ACT_TAP slots with
k of 3. Bits outside the listed fields read 0 and ignore writes, and a signed
field reads back with zeros above it. The nominal reset values are
0x0000_0400 for TAP[p][1] and ACT_TAP[p][1], 0 for the other taps, and the
following for WEIGHT[p] and ACT_WEIGHT[p].

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane p
     - 0
     - 1
     - 2
     - 3
   * - Reset
     - 0x0000_0100
     - 0x034B_00B5
     - 0x0300_0000
     - 0x034B_034B
   * - Lane p
     - 4
     - 5
     - 6
     - 7
   * - Reset
     - 0x0000_0300
     - 0x00B5_034B
     - 0x0100_0000
     - 0x00B5_00B5

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - DP_RESET
     - 0
     - Datapath soft reset while 1
   * - 1
     - CAL_RESET
     - 0
     - Calibration soft reset while 1
   * - 2
     - AUTO
     - 0
     - 1 hands the taps to the estimator, 0 to software
   * - 3
     - CAL_EN
     - 0
     - 1 runs the estimator

SWAP
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Function
   * - 0
     - SW_SWAP
     - Writing 1 requests a swap of the offsets and weights
   * - 1
     - TAP_SWAP
     - Writing 1 requests a swap of the taps (software owner only)

Writing 0 to a bit has no effect.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Function
   * - 0
     - SW_PENDING
     - Software group swap pending
   * - 1
     - TAP_PENDING
     - Tap group swap pending
   * - 3:2
     - STATE
     - Estimator stage: 0 IDLE, 1 CAPTURE, 2 READ, 3 SUM, UPDATE or REQUEST
   * - 4
     - WINDOW_FULL
     - A full window is held, from its last write until its read ends
   * - 5
     - TAP_OWNER
     - 1 while the estimator owns the taps
   * - 31:16
     - UPDATES
     - Completed estimator updates, wrapping, cleared by CAL_RESET

STEP
----

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Function
   * - 4:0
     - gain_shift
     - 15
     - Right shift of the gain term
   * - 12:8
     - delay_shift
     - 12
     - Right shift of the skew term

Coefficient registers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Field
   * - OFFSET[p], ACT_OFFSET[p]
     - 9:0
     - offset_p, signed, ADC LSB
   * - WEIGHT[p], ACT_WEIGHT[p]
     - 9:0
     - wi_p, signed, 1/256
   * - WEIGHT[p], ACT_WEIGHT[p]
     - 25:16
     - wq_p, signed, 1/256
   * - TAP[p][k], ACT_TAP[p][k]
     - 11:0
     - h_p[k], signed, 1/1024
   * - EST[p]
     - 11:0
     - gain_p, signed, 1/1024
   * - EST[p]
     - 27:16
     - delay_p, signed, 1/2048 sample

A shadow register reads back the shadow copy. The active copies change only
through a swap.

Write rules
===========

A write is refused with SLVERR, and changes nothing, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Refused while
   * - TAP[p][k], SWAP.TAP_SWAP
     - STATUS.TAP_OWNER is 1
   * - OFFSET[p], WEIGHT[p], SWAP.SW_SWAP
     - STATUS.SW_PENDING is 1
   * - TAP[p][k], SWAP.TAP_SWAP
     - STATUS.TAP_PENDING is 1
   * - SWAP
     - CTRL.DP_RESET is 1
   * - STEP
     - CTRL.CAL_RESET is 1

Each rule is judged on the state just before the completion edge C. The
pending and owner rules refuse a SWAP bit only when it is written with 1, and
a SWAP write with both bits set is refused as a whole when either bit is
refused. A SWAP write that requests nothing answers OKAY, except during
DP_RESET. CTRL can always be written, so a soft reset can always be cleared.
The shadow copies are not in any soft reset and accept writes during both.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read data of an address loaded at the edge at which a write to it
       takes effect
     - The read returns the value from before the write.
   * - AXI write and read of different addresses at the same edge
     - Both are served, and the order is free.
   * - Software write to a tap while TAP_OWNER is 1
     - SLVERR, the tap is unchanged.
   * - CTRL.AUTO cleared during READ, SUM, UPDATE or REQUEST
     - The update writes all taps and requests their swap. TAP_OWNER falls at
       the first clk_q edge in IDLE or CAPTURE after that swap has loaded,
       and software tap writes are refused until then.
   * - CTRL.AUTO set during a read, or while a software tap swap is pending
     - That update writes no taps, and a pending swap completes with the
       software taps. TAP_OWNER rises at the first clk_q edge in IDLE or
       CAPTURE with no tap swap pending.
   * - SW_SWAP and the estimator's tap request at the same edge
     - Both are served, each by the strobe of its group.
   * - SW_SWAP and TAP_SWAP in one write
     - Both are served when neither is refused, else the write is refused
       as a whole.
   * - Shadow write completing from the swap request until the group's last
       staged load
     - SLVERR, the shadow is unchanged. The set swapped in is the one present
       at the request.
   * - Second request for a pending group
     - SLVERR.
   * - SWAP written while CTRL.DP_RESET is 1
     - SLVERR, no swap. A swap taken before DP_RESET was set completes.
   * - STEP written while CTRL.CAL_RESET is 1
     - SLVERR, STEP unchanged.
   * - Shadow written during either soft reset
     - Accepted, since the copies are not in soft reset.
   * - Capture requested while a window is held for reading
     - The capture begins only after the read and update have released the
       window and no tap swap is pending. No SRAM is written while its window
       is held.
   * - Swap strobe, datapath soft reset or invalid sample during a capture
     - The window restarts at address 0.
   * - CTRL.CAL_EN cleared during a capture
     - No pair is registered after C. The capture is abandoned at the next
       clk_q edge, and a window that has filled by that edge is dropped too.
       WINDOW_FULL falls one clk_h cycle after STATE reads 0.
   * - CTRL.CAL_EN cleared during a read or update
     - The update finishes with its tap writes and request, then the
       estimator goes idle.
   * - STEP written while the estimator reads, sums or updates
     - A STEP write that completes before the clk_q edge ending the first
       clk_q cycle of SUM (the cycle after STATE changes from 2 to 3) is used
       by the running update, and one that completes at that edge or later
       from the next update. Both shifts of every lane come from that one
       value.

Reset at the ports
==================

Edges are counted in clk_s cycles. S is the edge at which the clk_s
synchronizer releases after ``rst_n`` rises, and C and D are the clk_h edges
at which the CTRL writes that set and clear a soft reset take effect.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Seen at the ports
   * - ``rst_n`` low
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are 0, so no transfer is accepted. ``iq_i``, ``iq_q``,
       ``iq_valid`` and ``phase_h`` are 0, and ADC samples are ignored. The
       registers return to their reset values.
   * - ``rst_n`` release
     - The clk_s pipeline runs from S+1, and ``phase_h`` is first 1 in the
       cycle ending at S+2. The AXI ready outputs rise at S+6, so the first
       transfer is taken at S+8. ``iq_valid`` stays 0 until 21 valid ADC
       samples have entered and the first kept output has passed the
       pipeline.
   * - CTRL.DP_RESET
     - The stages s0 to h2 are cleared at C+2 and held clear until D
       (clk_h stages) and D+1 (clk_s stages). ``iq_i``, ``iq_q`` and
       ``iq_valid`` are 0 from C+2. The first ADC sample taken after the
       reset is the one loaded into s0 at D+2. With valid samples from then
       on, the first valid output is centred on sample D+12 and appears at
       D+32. The AXI slave stays live, and SWAP writes answer SLVERR.
   * - CTRL.CAL_RESET
     - The data path and ``iq_*`` are unaffected. STEP writes answer SLVERR.
       From the first clk_q edge after C, STATUS.STATE, WINDOW_FULL and
       UPDATES read 0 and EST reads gain 1024 and delay 0. Read data loaded
       at that edge or earlier can still show the old values.

In scan mode (``scan_mode`` 1) the synchronized and soft resets are held
inactive, and the functional outputs are not specified.
