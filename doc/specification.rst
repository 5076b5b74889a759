==========================
Stendal-HRC specification
==========================

Stendal-HRC (design and top module ``stendal_hrc``) is the harmonic-rejection
mixer corrector of a GNSS receiver. It takes the eight 10-bit ADC streams of
an eight-phase sampling mixer, removes the offset of each phase, corrects the
sampling skew and gain of each phase, recombines the phases into I/Q with
trimmed complex weights, and decimates by 2 to one 14-bit complex sample per
clk_h cycle. An LMS estimator reads captured windows of the corrected samples
and updates the skew and gain correction in the background. The receiver
carries two instances of the block, one for L1/E1 and one for L5/E5a, and no
part of the design depends on the band.

The block is one flat level on sky130hd with eight 256x32 SRAMs
(``sky130_sram_1kbyte_1rw1r_32x256_8``). Ports and registers are
specified in the interface document.

Data path
=========

Units
-----

Lane p (0 to 7) processes mixer phase p. The lane units are instantiated in
the generate loop ``gen_lane[p]``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Unit
     - Module
     - Count
     - Function
   * - Input
     - ``hrc_input``
     - 8
     - ADC port register, offset removal, saturation to 10 bits
   * - Fractional-delay FIR
     - ``hrc_fdfir``
     - 8
     - Three taps of 12 bits, 16-bit corrected sample
   * - Rotator
     - ``hrc_rotator``
     - 1
     - Eight complex 10-bit weights, I and Q sums of eight products
   * - Half-band
     - ``hrc_halfband``
     - 1
     - 19 constant taps, decimation by 2, 14-bit I/Q
   * - Coefficient bank
     - ``hrc_bank``
     - 8
     - Shadow and active copies of offset, taps and weight
   * - Capture
     - ``hrc_capture``
     - 8
     - Writes 512 corrected samples into the lane SRAM on clk_h
   * - Estimator slice
     - ``hrc_est_lane``
     - 8
     - Reads the lane SRAM on clk_q and accumulates the error terms
   * - Estimator
     - ``hrc_estimator``
     - 1
     - Capture and read sequencing, LMS update, new taps
   * - Register file
     - ``hrc_axil``
     - 1
     - AXI4-Lite slave, control, step size, status
   * - Clocks and resets
     - ``hrc_clocks``
     - 1
     - Scan clock mux, divider enables, reset synchronizers

The tap count is the parameter ``TAPS``, which is 3. Every module that has
the parameter stops elaboration at any other value, so the formulas below are
written for three taps only.

The block was planned at about 40,000 instances, with the tap count to be
chosen from the first full synthesis as the value whose count comes nearest.
At three taps the first full synthesis gave about 58,000 instances with the
kit's adder cells and about 102,000 with the flow's area script, on 0.58 to
0.61 mm2 of cells before scan replacement. The synthesis that is used now (the
speed script with the adder cells, and the prefix adders kept away from the
generic ABC pass) gives about 50,000 instances on 0.55 mm2. The rotator's sixteen multipliers
take about a quarter of the logic, and two or four taps move the count by less
than 10,000, so no tap count brings it near 40,000 and the count cannot
decide it. Three taps give the symmetric first-order fractional delay below,
which two taps cannot. The cell area, not the count, sizes the floorplan.

Requantization
--------------

The data path is bit-true. Word growth is removed after the FIR, after the
rotator and after the half-band by the requantization method of *Design of a
Down Converter for a Galileo Receiver*, sections 3.4 and 5.2.3. A negative
value is negated, rounded as a magnitude and negated again, so rounding is half
away from zero. The result saturates symmetrically.

``requant(v, drop, n)`` removes ``drop`` fraction bits from ``v`` and returns
an n-bit result::

   m = |v|
   r = (m + 2^(drop-1)) >> drop        (r = m when drop is 0)
   r = min(r, 2^(n-1) - 1)
   requant = sign(v) * r

``sat(v, n)`` is the same operation with ``drop`` 0. For example,
``requant(-5, 1, n)`` is -3 (-2.5 LSB rounds to -3), and a negative overflow
gives -(2^(n-1) - 1). No stage produces the most negative two's complement
code.

Input and offset removal
------------------------

Lane p takes bits [10p+9:10p] of ``adc_data`` as a signed 10-bit sample
a[n]. The offset-corrected sample is::

   x[n] = sat(a[n] - offset_p, 10)

with ``offset_p`` a signed 10-bit value in ADC LSB.

Fractional-delay FIR
--------------------

Each lane corrects its skew and gain with a three-tap FIR whose taps h[0],
h[1] and h[2] are signed 12-bit values in units of 1/1024 (1.0 is 1024)::

   y[n] = requant(h[0]*x[n+1] + h[1]*x[n] + h[2]*x[n-1], 4, 16)

The corrected sample y[n] is 16 bits in units of 1/64 ADC LSB. The nominal
taps are {0, 1024, 0}. A sample x before the first valid sample after a reset
is 0, because the delay line is cleared.

The taps are computed from a gain g (signed 12 bits, 1.0 is 1024) and a delay
d (signed 12 bits in units of 1/2048 sample, so the range is plus or minus
half a sample). The first-order fractional delay is::

   y = g * (x[n] - (d / 2048) * (x[n+1] - x[n-1]) / 2)

It removes a lateness of d/2048 sample, so a positive d corrects a lane that
samples late, and it gives the taps below. Since the magnitude of g*d is at
most 2047^2, the magnitude of c is at most 1023 and h[0] cannot saturate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tap
     - Value
   * - c
     - requant(g * d, 12, 12)
   * - h[0]
     - -c
   * - h[1]
     - g
   * - h[2]
     - c

Gain 1024 and delay 0 give the nominal taps, and (1100, 300) gives
{-81, 1100, 81}.

Rotator
-------

The rotator weights lane p with the complex weight (wi_p, wq_p), each signed
10 bits in units of 1/256, and sums the eight lanes::

   I[n] = requant(sum over p of wi_p * y_p[n], 10, 16)

   Q[n] = requant(sum over p of wq_p * y_p[n], 10, 16)

The nominal weights are wi_p = round(256 cos(2 pi p / 8)) and
wq_p = round(-256 sin(2 pi p / 8)).

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Lane p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - wi_p
     - 256
     - 181
     - 0
     - -181
     - -256
     - -181
     - 0
     - 181
   * - wq_p
     - 0
     - -181
     - -256
     - -181
     - 0
     - 181
     - 256
     - 181

With eight phases the third and fifth LO harmonics cancel in the sum, and the
first harmonics that pass are the seventh and ninth. The rejection is limited
by the weight quantization (181 for 181.02) to 85.4 dB for both the third and
the fifth harmonic, computed from the integer weights. At the I/Q outputs the
reference model measures 75.6 to 84.7 dB on 512-output records, limited by the
14-bit noise floor, and the testbench requires at least 60 dB. A lane tone of
amplitude A ADC LSB with nominal coefficients gives 64 A at the rotator output
and 16 A at the I/Q ports, with the positive frequency kept.

Half-band decimator
-------------------

The half-band filter runs on clk_h and is applied to I and Q alike. It has 19
taps hb[k], signed 16 bits in units of 1/32768, with hb[9] = 16384, hb[k] = 0
at even distance from the centre (k = 1, 3, 5, 7, 11, 13, 15, 17), and
hb[k] = hb[18-k].

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - k (and 18-k)
     - 0
     - 2
     - 4
     - 6
     - 8
   * - hb[k]
     - 9
     - -158
     - 743
     - -2444
     - 10042

The taps are an ideal half-band response under a Kaiser window with beta
6.706, rounded so that the odd-distance taps of one side sum to 8192. They sum
to 32768, so the DC gain is 1 and the response at fs/2 is zero. At
fs = 76.725 MHz the reference model measures at least 65.79 dB of attenuation
from 27.5 f0 (28.1325 MHz) to fs/2, against the 56 dB anti-alias rule of
*Design of a Down Converter for a Galileo Receiver*, section 1.3, and a
passband ripple of 0.0089 dB peak to peak up to 10 f0 (10.23 MHz).

For each kept index j the output is::

   iq_i = requant(sum over k of hb[k] * I[j-9+k], 17, 14)

and iq_q likewise from Q. The drop of 17 bits is 15 for the coefficient unit
and 2 for the step from 16 to 14 bits. The largest sum is
32767 * 43176, under 2^31, so a 32-bit accumulator cannot overflow. Only every
second index j is kept. The kept phase is fixed by the reset release, as stated
under latency.

Valid bit
---------

A valid bit travels with each sample from ``adc_valid`` through s0 to h2 and
drives ``iq_valid``. An output is valid only when all ADC samples that feed it
were valid, which is the 19 rotator outputs of its half-band window and the
three FIR inputs of each, samples n-10 to n+10 for an output centred on n. No
datapath soft reset may fall inside that span. After a gap in ``adc_valid`` or
a reset, ``iq_valid`` therefore stays low until 21 consecutive valid samples
have entered. ``iq_i`` and ``iq_q`` are 0 whenever ``iq_valid`` is 0.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 62

   * - Stage
     - Clock
     - Unit
     - Registered result
   * - s0
     - clk_s
     - Input
     - ADC port register on the west edge
   * - s1
     - clk_s
     - Input
     - Offset removed, carried to the lane's tile
   * - s2
     - clk_s
     - FIR
     - Tap products (radix-4 Booth) in carry-save form
   * - s3
     - clk_s
     - FIR
     - Rounded tap sum y
   * - s4
     - clk_s
     - Rotator
     - Weight products in carry-save form
   * - s5
     - clk_s
     - Rotator
     - Carry-save sum of each tile row
   * - s6
     - clk_s
     - Rotator
     - Resolved sum of each tile row
   * - s7
     - clk_s
     - Rotator
     - Final sum, requantized
   * - h1
     - clk_h
     - Half-band
     - Sample pair enters the delay line
   * - h2
     - clk_h
     - Half-band
     - Filtered and requantized, I/Q port register on the east edge

Latency is counted in clk_s cycles from the edge that loads ADC sample n into
s0 to the edge that presents at the ports the output whose half-band centre
tap is sample n, with nominal taps. Sample n reaches s1 at edge 1. The FIR
output y[n] also needs x[n+1], which reaches s1 at edge 2, so y[n] is in s3 at
edge 4 and I[n] in s7 at edge 8. The half-band window centred on n ends with
I[n+9], which is in s7 at edge 17. For a kept output edge 18 is a clk_h edge,
which loads I[n+8] and I[n+9] into the h1 delay line as a pair, and h2
presents the output at edge 20. The 10 cycles of group delay (one for the FIR,
nine for the half-band) are part of this count. The latency is 20 clk_s cycles
against the limit of 24, which leaves 4 cycles for an extra wiring stage if
placement needs one. It is the same after each reset, because the decimation
phase is set by the reset release. The kept outputs are those whose centre
sample was loaded into s0 at a clk_h rising edge, which ends a clk_s cycle
with ``phase_h`` at 1. The other phase would give 21 cycles.

Coefficient banks and swaps
===========================

Groups and owners
-----------------

The bank of each lane holds a shadow copy (clk_h) and an active copy (clk_s)
of its coefficients. Writers change only the shadow copy, and a swap copies a
whole group from shadow to active. The coefficients form two groups, each with
one writer at a time, a request and a clk_s strobe.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Group
     - Coefficients
     - Writer
   * - Software
     - offset_p, wi_p, wq_p
     - Software, always
   * - Tap
     - h_p[0] to h_p[2]
     - The estimator while STATUS.TAP_OWNER is 1, software while it is 0

A write by the writer that does not own the group answers SLVERR and changes
nothing. The shadow and active copies reset to the nominal set
(offsets 0, nominal taps, nominal weights). The calibration and datapath soft
resets keep both copies.

Swap request and staging
------------------------

A writer raises its swap request no earlier than one cycle of its clock after
its last shadow write. This keeps a strobe from copying a shadow that is still
being written. A software request is a SWAP write, taken at the clk_h edge R
at which the write completes (the edge that raises ``axi_bvalid``). The
estimator presents its request as a pulse one clk_h cycle long, taken at a
clk_h edge R in the same way. From R the request becomes a strobe on clk_s
that drives only the enables of the active copies' clock gates, eight loads per
group, within one clk_s cycle.

The strobe is staged with the pipeline, so that each sample meets one
coefficient set at all stages. Edges are counted in clk_s cycles from R, and
n0 is the ADC sample loaded into s0 at edge R+2.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Coefficients
     - Active copy loads at
     - First sample that uses the new set
   * - Offsets
     - R+2
     - a[n0], offset-corrected at edge R+3
   * - Taps
     - R+4
     - y[n0], whose products are registered at edge R+5
   * - Weights
     - R+6
     - I[n0] and Q[n0], whose products are registered at edge R+7

Earlier samples use the old set at the same stage. A tap swap alone
loads the taps at R+4, and y[n0] is then the first FIR output with the new
taps. Note that y[n0-1] already uses the new-offset sample x[n0] with the old
taps. Outputs whose half-band window spans n0 combine samples of both sets,
and the reference model reproduces them by applying each set per stage from n0
on.

Swap pending
------------

A group is pending from R until its last staged copy has loaded, that is
until R+6 for the software group and R+4 for the tap group. The state is shown
in STATUS.SW_PENDING and STATUS.TAP_PENDING. While a group is pending, a write
to any of its shadows and a second request for it answer SLVERR and change
nothing. A write completing at R+2, R+4 or R+6 (software group) or at R+2 or
R+4 (tap group) is therefore refused, and a write just after a request cannot
reach the set that is being swapped in. Because the slave takes one write at a
time, the next AXI write completes at R+6 at the earliest, so over AXI only the
software group can meet this rule. Requests of the two groups are
independent, and both are served when they arrive at the same edge.

Tap ownership
-------------

CTRL.AUTO selects the tap writer, but the owner shown in STATUS.TAP_OWNER
follows it only between complete estimator updates. TAP_OWNER takes the value
of AUTO at a clk_q edge where the estimator is idle or capturing, no tap swap
is pending and the estimator's request is low. Through read, update and the
following tap swap it holds. An update writes taps and raises the swap request
only when TAP_OWNER is 1, and it then writes all taps of all lanes even
if AUTO is cleared meanwhile. After clearing AUTO, software waits until
TAP_OWNER reads 0 before it writes taps. A tap swap that software has
requested always completes before the estimator takes over.

Capture and estimator
=====================

Capture
-------

Each lane has one SRAM behind ``hrc_sram``. Port 0 writes on clk_h and port 1
reads on clk_q. A capture fills all eight SRAMs with the same 512 consecutive
corrected samples y_p, taken from the s3 register, two per word over 256 clk_h
cycles. Word a holds sample 2a of the window in bits [15:0] and sample 2a+1 in
bits [31:16].

At each clk_h edge k of an open window, each lane registers the pair of
samples held in s3 after clk_s edges k-2 and k-1, and the SRAM writes it at
the next clk_h edge. A window therefore starts on a clk_h boundary. A
corrected sample is valid when all its FIR inputs were valid. A pair is
written only when both samples are valid in all eight lanes, and when the
software and tap pending flags, the datapath soft reset and the estimator's
own request were all low at edge k and at the two clk_h edges before it. A
pair that is not written restarts the window at address 0. In effect a window
is discarded when an invalid sample, a datapath soft reset or a swap of either
group falls inside it, and all samples of the next window already used the
new offsets and taps. The first sample of a window after a swap request taken
at R is at the earliest the one in s3 after edge R+8 (tap swap) or R+10
(software swap).

Skipping invalid samples instead would break the time adjacency that the skew
terms need, and a swap would put two sets into one window.

Read and error terms
--------------------

Once a window is full the estimator reads addresses 0 to 255 from all eight
SRAMs at the same address, so it sees the eight phases of one instant
together. Each lane slice registers the read word beside its SRAM before any
arithmetic, and its one multiplier takes a sample every two clk_q cycles. For
window sample n from 1 to 510, lane p forms::

   r_p[n] = ((y_(p-1)[n] + y_(p+1)[n]) * 181) >>> 8

   e_p[n] = y_p[n] - r_p[n]

   G_p = sum of (e_p[n] >>> 6) * (y_p[n] >>> 6)

   D_p = sum of (e_p[n] >>> 6) * ((y_p[n+1] - y_p[n-1]) >>> 6)

with lane indices modulo 8 and arithmetic shifts. r_p reconstructs phase p
from its two neighbours, 45 degrees away on either side. G_p and D_p fit in
32-bit accumulators, since their magnitudes stay under 2^29 and 2^30.

Update
------

A gain or delay shared by all lanes cannot be seen by the neighbour
reconstruction, and third and fifth harmonic content adds the same amount to
each G_p. The common part is therefore removed before the step::

   GC_p = G_p - ((G_0 + ... + G_7) >>> 3)

   DC_p = D_p - ((D_0 + ... + D_7) >>> 3)

   gain_p = sat(gain_p - ((GC_p + half(gain_shift)) >>> gain_shift), 12)

   delay_p = sat(delay_p + ((DC_p + half(delay_shift)) >>> delay_shift), 12)

where half(s) is 2^(s-1), or 0 for s of 0. The step is rounded because a
plain shift walks each estimate by half a unit per update. gain_shift and
delay_shift come from the STEP register and reset to 15 and 12, which suits a
lane level of about 105 ADC LSB rms. The loop gain scales with the lane power,
so one shift less per halving of the signal power keeps the same speed. The
estimates reset to gain 1024 and delay 0 and are readable in EST[p]. New taps
follow from each lane's gain and delay by the tap formula.

Both shifts of every lane in one update come from one STEP value. Which
update a STEP write reaches is given in the interface document, under
Requests that meet.

For a lane with gain error g_p and sampling lateness tau_p (in samples), the
estimates approach gain_p = K / g_p, with K chosen so that the mean of the
eight gains stays 1024, and delay_p = 2048 (tau_p - mean of tau).

The reference model's workload is the sum of the tones below. Lane p sees a
tone of LO harmonic m with an added phase of m 2 pi p / 8 and takes it with
its own gain, lateness and offset. Gaussian noise of 0.5 ADC LSB rms, which
repeats every 4096 samples, is added before the sample is rounded and clipped
to 10 bits. The lane level is about 105 ADC LSB rms.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - LO harmonic
     - Frequency (fs/4096)
     - Frequency (MHz)
     - Amplitude (ADC LSB)
     - Phase (rad)
   * - 1
     - 87
     - 1.630
     - 62
     - 0.3
   * - 1
     - -151
     - -2.828
     - 58
     - 1.9
   * - 1
     - 219
     - 4.102
     - 66
     - 4.1
   * - 1
     - -283
     - -5.301
     - 60
     - 2.6
   * - 1
     - 397
     - 7.436
     - 54
     - 5.5
   * - 1
     - -461
     - -8.635
     - 56
     - 0.8
   * - 3
     - 173
     - 3.241
     - 24
     - 1.2
   * - 5
     - -331
     - -6.200
     - 16
     - 3.7

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Lane p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Offset (LSB)
     - 12
     - -7
     - 3
     - -15
     - 9
     - 0
     - -4
     - 17
   * - Gain g_p
     - 1.000
     - 1.025
     - 0.980
     - 1.012
     - 0.970
     - 1.030
     - 0.990
     - 1.005
   * - Lateness tau_p
     - 0.000
     - 0.040
     - -0.030
     - 0.020
     - -0.045
     - 0.010
     - 0.035
     - -0.025

The figures below come from the reference model's tests (``make
model-test``), run with the block's window spacing. In automatic mode with no window discarded, windows
start 5252 clk_s cycles apart, so successive windows fall on different parts
of the workload's 4096-sample period, and the error left after an update
depends on where they fall.

On this workload, with OFFSET[p] holding the lane offsets of the table, STEP
at its reset value and the block in automatic mode from reset, the largest
gain error stays within 1.6% and the largest delay error within 0.028 sample
from update 6 to update 24, wherever the first window falls in the period
and whatever the noise draw. Over every first-window position of the period
and 16 noise draws the largest errors are 1.40% and 0.0265 sample, which
leaves a margin of two gain units and three delay units. The estimates do
not settle to constants. From update to update they wander by up to about 3
gain units and 13 delay units rms. With OFFSET left at 0 the offsets take
the gain error to about 3%.
These figures hold for this workload alone, because they depend on the
tones, harmonics, noise and offsets as well as on the gains and skews.

Over 256 workloads drawn at random from a wider class (eight fundamental
tones of equal amplitude, 105 ADC LSB rms in all, at frequencies within plus
or minus 0.25 cycle per sample with random phases, gains of 0.97 to 1.03,
lateness within plus or minus 0.045 sample, no offset or noise), 12 updates
leave a gain error of 0.2% to 3.6% (median 0.9%) and a delay error of 0.003
to 0.11 sample (median 0.014). The image of a 400 LSB tone near 0.02 or 0.1
cycle per sample goes from -34 to -68 dB before calibration to -42 to -89 dB
after. In 14 of the 256 workloads it rises at one of the two frequencies, by
up to 10 dB, each time from a level of -44.6 dB or lower.

In manual mode the estimates keep integrating while the taps stay, so they
drift with the same residual error.

Sequence
--------

The estimator is a stage machine on clk_q.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 50

   * - Stage
     - STATE
     - Length
     - Action
   * - IDLE
     - 0
     - Until CTRL.CAL_EN is 1
     - Left at the next clk_q edge
   * - CAPTURE
     - 1
     - 256 clk_h cycles, plus restarts
     - Window written, restarted by the rules above
   * - READ
     - 2
     - 1036 clk_q cycles
     - 256 words read, error terms accumulated
   * - SUM
     - 3
     - 17 clk_q cycles
     - Lane sums of G_p and D_p (35 bits)
   * - UPDATE
     - 3
     - 128 clk_q cycles, 16 per lane
     - Estimates updated and taps computed lane by lane from lane 0, tap
       shadows written when TAP_OWNER is 1, UPDATES incremented at the
       clk_q edge that ends the stage
   * - REQUEST
     - 3
     - 1 clk_q cycle
     - Tap swap requested, entered only when TAP_OWNER is 1

The first pair of a window is registered at the second clk_h edge after the
clk_q edge that enters CAPTURE, unless the capture rules restart the window.
WINDOW_FULL rises at the clk_h edge at which the SRAMs write the last pair,
and READ begins at the first clk_q edge after it. The request is taken by the
register file two clk_h edges after the clk_q edge that ends the last tap
write, and the next capture begins then. One update takes 5252 clk_s cycles
(68.4 us) in automatic mode and 5244 in manual mode when no window is
discarded. The EST registers change lane by lane during UPDATE, so they are
read while STATE is not 3, or after UPDATES has moved. Clearing CAL_EN
abandons a capture at the next clk_q edge, while a read or update that is
running finishes with its tap writes and request before the estimator goes
idle.

Clocks and modes
================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Source
     - Period
     - Sinks
   * - clk_s
     - Port ``clk_s``
     - 13.033 ns
     - Input, FIR, rotator, active copies, swap strobes, divider counter
   * - clk_h
     - Divide-by-2 enable on clk_s
     - 26.066 ns
     - Half-band, capture writes, AXI4-Lite, shadow copies
   * - clk_q
     - Divide-by-4 enable on clk_s
     - 52.132 ns
     - Estimator, capture reads
   * - scan_clk
     - Port ``scan_clk``
     - 40 ns
     - All registers in shift mode

The dividers are enables rather than divider flops. A two-bit clk_s counter
(``phase_count`` in ``hrc_clocks``) and one further flop give the enables
``div_h`` and ``div_q`` straight from registers. ``div_h`` is 1 in each clk_s
cycle that ends on a clk_h rising edge and ``div_q`` in each cycle that ends
on a clk_q rising edge. A clk_q edge is therefore also a clk_h edge. Both are
forced to 1 when ``scan_mode`` is 1. The port ``phase_h`` is bit 0 of
``phase_count``, which is ``div_h`` in func. A third enable, ``div_l``, is 1
in the clk_s cycles that do not end on a clk_h edge and is also forced to 1 in
scan mode. It clocks the capture register that holds the older sample of each
pair.

Each clk_h or clk_q register sits behind exactly one leaf clock gate
(``hrc_clock_gate``, a ``sky130_fd_sc_hd__sdlclkp`` cell) whose enable is the
divider enable AND the enable of its register group. A clk_s register sits
behind at most one gate. There is no other logic on a clock path. Gate
instance names end in ``_s``, ``_h`` or ``_q`` by clock, which is how the
constraints find them. The three clocks therefore share one tree from the pin
down to the leaf gates, and the rising edges of clk_h and clk_q are clk_s
rising edges one gate later. The constraints define clk_h and clk_q as
generated clocks on the gate outputs with edges {1 2 5} and {1 2 9} of clk_s,
high for one clk_s high phase (6.5 ns against the SRAM's minimum pulse width
of 0.9 ns).

One clock mux (``hrc_clock_mux``) beside the ``clk_s`` pin selects scan_clk
when ``scan_mode`` is 1. All gates take ``scan_en`` on their test enable. No
gate enable may be a constant 0 while ``scan_mode`` is 1, because timing
analysis then stops the clock at the gate and leaves its registers untimed in
shift, although the test enable opens the gate.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_s, clk_h, clk_q
   * - shift
     - 1
     - 1
     - scan_clk on all branches, dividers bypassed

Paths among clk_s, clk_h and clk_q are timed as the synchronous relation they
are, with no false path or clock group. A path between clk_s and clk_h or
clk_q gets one clk_s period, and a path between clk_h and clk_q one clk_h
period.

One multicycle is set, where the divider enable guarantees it. A clk_h
register reaches the enable of a clk_h leaf gate with two clk_s periods for
setup, and its hold is checked at the launch edge. Every clk_h gate's enable
is ``div_h`` AND its group's enable, and ``div_h`` alternates on every clk_s
cycle out of reset. A clk_h register launches only at a clk_s edge that ends a
cycle with ``div_h`` high, so every clk_h gate is closed at the next clk_s
edge whatever the register launched. The bench fails when ``phase_h``, which
is the same divider bit at a port, does not alternate. Without the multicycle
the AXI write decode into the tap gates of eight lanes had one clk_s period,
and run r15 missed it by 0.607 ns at ss.

Stage budgets
-------------

The budgets are logic and wire delay at ss_100C_1v60. A clk_s stage starts from
13.033 ns and loses 0.40 ns of uncertainty, 0.53 ns of setup and 0.79 ns of
clock-to-Q, which leaves 11.31 ns. The 5% late derate on the data path leaves
11.31 / 1.05 = 10.77 ns, and a skew allowance of 0.6 ns leaves about 10.2 ns.
At about 1.1 ns per full-adder level at ss, a clk_s stage holds about 8 adder
levels before wires. A resolved three-tap sum would need about 11 ns, so the
FIR reduces all tap products in one carry-save tree in s2 and leaves the
carry-propagate add, rounding and saturation to s3. Each tap's product takes
five radix-4 Booth rows of the 10-bit sample and one row for the negation
bits, so three taps and the rounding constant give 19 rows and six full-adder
levels (four taps, 25 rows, need seven). With one row per sample bit the 31
rows needed eight levels, which left no room for the wires after placement.

The rotator keeps each lane's weight products in carry-save form (s4). Every
product row is summed at the full 30-bit sum width with its Baugh-Wooley
constant, so the two halves of a product add up to the product itself modulo
2^30 and need no resolving add in the lane. s5 reduces the six halves of a
tile row (three lanes) to two in three full-adder levels after the wire from
the lanes, s6 resolves each tile row with one carry-propagate add, and s7 adds
the three row sums at the elbow.

The same arithmetic on 26.066 ns gives 24.35 / 1.05 - 0.6 = 22.6 ns, and clk_h
stages are held to 22 ns. A clk_q stage would have about 47 ns in func, but
the scan flops check their D pins in both modes, and shift times each
functional path again on the 40 ns scan_clk: 38.28 / 1.05 - 0.6 = 35.9 ns,
held to 34 ns for a clk_q stage. The SRAM read data is launched at scan_clk's
falling edge (20 ns), which leaves 20 - 0.40 - 0.53 = 19.1 ns for the SRAM's
access time with its 10% derate and the wire to the next register. For this
reason the read word is registered beside each SRAM before any arithmetic.

Cross-ratio paths are held to the faster clock's budget: 10.2 ns between clk_s
and either divided clock, and 22 ns between clk_h and clk_q.

Insertion delay and skew
------------------------

The insertion delay from the ``clk_s`` pin to any register clock pin must not
exceed 3.5 ns at ss, divider included. It is split into three segments, which
the clock report judges separately:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Segment
     - Budget
   * - Pin buffer and clock mux
     - 0.58 ns
   * - Trunk and tree to the leaf gates
     - 2.44 ns
   * - Leaf gate and its load
     - 0.48 ns
   * - Total
     - 3.5 ns

A register behind no gate is held to the sum of the last two, 2.92 ns from the
mux output.

The first split (1.0, 1.9 and 0.6 ns) was set before the tree existed. The
tree as built (run r24, sign-off parasitics at ss) takes 0.568 ns in the pin
buffer and mux, up to 0.902 ns in the trunk, 0.876 ns in the region stage and
1.259 ns in the cluster stage, and 0.471 ns in the leaf gate and its load.
The cluster stage carries the clock balance's delay cells, which hold every
leaf within a window around the latest branches, so the stage maxima do not
add up along one path and the tree to the gates peaks at 2.435 ns. The trunk
cannot be shorter, because it crosses up to 1.1 mm of the L from the notch
corner before its region buffers, and the two fixed segments are single
cells whose delays follow their own loads. The split therefore gives the pin
buffer and mux, and the leaf gate with its load, their measured delays
rounded up to 10 ps, and the tree takes the rest of the 3.5 ns. The total is
unchanged.

A second gate on a register's path (0.52 ns) would not fit, which is why the
divider enables are merged into the leaf gates.

Skew is limited to 0.6 ns within each clock and between launch and capture on
each cross-ratio path, after common-path pessimism removal with the sign-off
derates. In the worst case two registers share only the pin buffer and the
mux. On the tree of run r09 these took about 0.4 ns of the 3.27 ns insertion
at ss, so about 2.9 ns of each clock path is not common. The 5% early and late
derates on those parts add 2 x 0.05 x 2.9 = 0.29 ns, and the 0.3 ns allowed
across branches brings the total to 0.59 ns, just inside the limit. Registers
in one tile also share its trunk, which leaves more margin there. Had the
divided clocks left the tree at the root, the derates alone would take 0.28 to
0.35 ns.

The cross-ratio endpoint report lists each flop, latch, SRAM input and
clock-gate enable that a register of another clock among clk_s, clk_h and
clk_q reaches, with its setup and hold relation and the worst
capture-minus-launch clock arrival, and judges every one against 0.6 ns. A
gate enable is captured at the gate's own clock pin, ahead of the leaf
segment, and is judged on its full launch-to-capture difference. The gate
enables miss the limit at ss, because the launching control registers sit on
ordinary leaves, so the difference holds the gate and the leaf wire. The
miss stands open until the tree gives those registers an earlier clock.

Port budgets
------------

Port delays are counted from the mean clock arrival at the port registers, and
the minimum input and output delays are 0 ns. The margin left inside the block
is the period less the external delay, the 0.40 ns uncertainty and the setup
(0.53 ns) or clock-to-Q (0.79 ns) of the port register.

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 42

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``adc_data``, ``adc_valid``
     - clk_s
     - input 5.2 ns
     - 13.033 - 5.2 - 0.40 - 0.53 = 6.90 ns to s0
   * - ``iq_i``, ``iq_q``, ``iq_valid``
     - clk_h
     - output 13.0 ns
     - 26.066 - 13.0 - 0.40 - 0.79 = 11.88 ns from h2
   * - AXI inputs
     - clk_h
     - input 11.7 ns
     - 26.066 - 11.7 - 0.40 - 0.53 = 13.44 ns
   * - AXI outputs
     - clk_h
     - output 13.0 ns
     - 11.88 ns from their registers

``phase_h`` has a budget of its own, an output delay of 8.0 ns to clk_s,
which leaves 13.033 - 0.40 - 8.0 = 4.6 ns for clock-to-Q, the output buffer and
the run to the east edge. The scan ports are timed in both modes (5.2 ns in
and 8.0 ns out to clk_s in func, 10.0 ns each way to scan_clk in shift), and
the functional ports are timed again against scan_clk in shift, because the
scan flops check both their data and scan inputs in both modes.

A path from an AXI input to an AXI output would have
26.066 - 11.7 - 13.0 - 0.40 = 0.97 ns. For this reason the AXI ready, valid
and response outputs come straight from registers.

The correlator and the AXI interconnect run on the chip's clk_s. Since clk_h
is generated inside the block, ``phase_h`` marks the clk_s cycle that ends on
a clk_h edge, and they capture on that cycle.

Resets
======

``rst_n``
---------

``rst_n`` is active low and asserted asynchronously. While it is low the
divider counter is held, so clk_h and clk_q have no edges. One
``hrc_reset_sync`` per domain (``u_sync_s``, ``u_sync_h``, ``u_sync_q``)
releases it, each with two flops. The clk_h and clk_q synchronizers take the
clk_s synchronizer's output as their data input, which is a synchronous path.
Counting clk_s edges from the edge S at which the clk_s synchronizer
releases, the first clk_h edge is S+2 and the first clk_q edge S+4, so the
clk_h synchronizer releases at S+4 and the clk_q synchronizer at S+8. Each
domain runs from its next edge. The release order is fixed, and with it the
decimation phase. The synchronized ``rst_n`` is the only
signal on asynchronous clear pins.

Between S and S+4 the clk_s pipeline runs on the nominal active
coefficients, while the half-band, the shadow copies and the AXI slave are
still in reset. No request can arrive then, because the AXI ready outputs are
low. The valid bits refill as described under the valid bit, and ``iq_valid``
stays 0 until the half-band window holds valid samples. The estimator stays
idle until software sets CAL_EN.

Soft resets
-----------

CTRL holds two soft resets, each covering one function across its clocks. Each
is a level in the register file. Each affected domain clears its registers
synchronously while the level is 1, with the affected clock gates enabled. The
clk_h registers use the CTRL bit directly, and the clk_s registers use a copy
registered on clk_s one edge later. A clear lasts as long as the bit is set.
Two AXI writes are at least two clk_h cycles apart, which makes a clear last
at least one clk_q period.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Keeps
   * - CTRL.DP_RESET
     - s0 to h2 data and valid bits. ``iq_i``, ``iq_q`` and ``iq_valid``
       are 0 and ADC samples are dropped. A window being captured is
       discarded.
     - Shadow and active copies, a swap already taken, the estimates and
       the estimator stage
   * - CTRL.CAL_RESET
     - Capture (clk_h) and estimator (clk_q), both sides of their
       handshake. The window is discarded, the stage returns to IDLE,
       UPDATES returns to 0, and the gain and delay estimates return to
       1024 and 0.
     - Shadow and active copies, a pending tap swap, the data path, and
       TAP_OWNER, which follows CTRL.AUTO while the estimator is held idle

The calibration reset covers capture and estimator together, so neither side
can be left waiting for the other, and a capture cannot write into a window
that is being read. The register file, the AXI slave and ``hrc_clocks`` are
reset by ``rst_n`` alone, so a soft reset can always be cleared again and the
clock enables keep running. A swap request that was taken before DP_RESET was
set completes, while a SWAP write during DP_RESET is refused. The
estimator's tap request is served during DP_RESET.

CAL_RESET drops the estimator's tap request when the CTRL write that sets it
completes at R-4 or earlier, R being the clk_h edge that would take the
request, with edges counted in clk_s cycles as under Swap request and
staging. The tap shadows then hold new taps without a swap until the next
update. When CAL_RESET interrupts the tap writes of an update, some tap
shadows likewise hold new values. The next update rewrites all of them, and
in manual mode software must write all taps before it requests a tap swap.
When CAL_RESET falls with CAL_EN at 1, a capture begins at the next clk_q
edge.

Soft clears and synchronized resets are forced inactive while ``scan_mode`` is
1. The timing of each reset at the ports is given in the interface document.

Floorplan
=========

Outline
-------

The outline is an L, a bounding box W x H less a north-east notch of W/3 x H/3
that holds the synthesizer's loop filter beside the PLL. The notch has no rows,
no placement and no routing on any layer, and the hand-off LEF marks it.

The requirements ask for a starting utilization of 46%, defined as
standard-cell area at the floorplan (scan cells and taps included) over the
L-shaped core area less the SRAM footprints. One SRAM is 479.78 x 397.5 um,
or 0.1907 mm2, and eight take 1.526 mm2. The floorplan of the full design
holds 0.600 mm2 of cells after the 7,091 scan flops have replaced the plain
flops. Taps take 0.46 um in every 28 um of row, or 1.6% of the free area. The
L is 8/9 of its bounding box, and the core sits 10.12 um inside the outline
on the sides and 10.88 um at the top and bottom (22 sites and 4 rows). The
floorplan script widens a square outline in steps of three sites until the
core is large enough and rounds its thirds to whole sites and rows.

At 46% the channels between the SRAMs cannot carry the block's wiring. The
outline of 1825.74 x 1827.84 um (45.5% in the floorplan check) left 114,120
detailed-route violations, and with realistic layer adjustments its global
route overflowed by 10,679 before any repair or clock tree. At 42% the same
trial left 2,293 overflows and at 37.9% three. The flow therefore sets 38%:
an outline of 1914.06 x 1917.60 um with a notch of 638.02 x 639.20 um, an
L-shaped core of 3.183 mm2 and a planned utilization of 37.9% with taps. The
miss against 46% is listed with the sign-off results. The script repeats
this from the cell area of each synthesis.

Tiles
-----

The L is read as eight tiles of W/3 x H/3, numbered (column, row) from the
south-west corner, with (2,2) the notch. Lane p owns tile (p mod 3, p div 3),
with its SRAM, its lane logic and its estimator slice.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 16 16

   * - Tile
     - Lane
     - Shared logic
     - Cells (um2)
     - Density
   * - (0,0)
     - 0
     - Estimator update and register file, along the south strip
     - 76,471
     - 41.1%
   * - (1,0)
     - 1
     - Estimator update and register file, along the south strip
     - 76,427
     - 39.8%
   * - (2,0)
     - 2
     - Half-band, south part
     - 87,139
     - 46.9%
   * - (0,1)
     - 3
     - None
     - 69,845
     - 36.2%
   * - (1,1)
     - 4
     - Final rotator sum (elbow), end of the clock trunk
     - 69,795
     - 35.0%
   * - (2,1)
     - 5
     - Half-band, north part
     - 80,659
     - 43.4%
   * - (0,2)
     - 6
     - None
     - 69,790
     - 37.5%
   * - (1,2)
     - 7
     - None
     - 69,866
     - 37.6%

A tile is 0.408 mm2, and an SRAM with its 10 um keep-out takes 0.209 mm2 of
it. After the core margins 0.186 to 0.199 mm2 is left for cells. The cell areas
and densities above are those the floorplan script plans for each tile of the
38% outline, with the SRAM keep-outs out of the denominator, and no tile may
exceed 60% at the floorplan. The south-west tiles and the east arm carry the
shared units, and the worst of them is at 46.9%.

Each SRAM is placed in R0 or MX, because its met4 pins lie on the horizontal
edges. The lane logic sits beside the write corner (port 0 pins on the bottom
and left edges) and the estimator slice on the read side (port 1, top edge).
Macros keep at least 60 um apart (the channels between the SRAMs of a tile
row are about 200 um wide), their top edges follow the 6.9 um rule of thumb
for sky130 SRAM rows, and channel mouths get soft blockages. So does a
square round every SRAM corner, reaching 20 um beyond the 10 um keep-out,
where the wires down a channel meet those along an SRAM edge. The east column
is flush with the east core edge and lane 7 with the notch. The west column
stands 26 um inside the west core edge, which leaves a 16 um strip of rows
beside its keep-out for the buffers of the port 0 address and control pins
on its west edge, and the middle column is centred between the outer two.

Every SRAM signal pin that is not tied to a constant gets a buf_4 of its own,
placed with the tap cells on the free sites nearest the pin just outside the
keep-out. The buffers and their pin nets are fixed and marked dont_touch, so
placement works around them and no repair, legalization or ECO moves them.
The pin net then stays short enough that the SRAM's small gate area (0.06
um2 in the run-time LEF) needs no antenna diode, and an output pin drives one
buffer input. The east column's side pins (``addr1[1:3]`` and ``csb1``) reach
their buffers at the nearest corner, up to about 100 um away.

The ADC inputs are ordered on the west edge by the tile row of their lane, one
row per gap below the row's SRAM, so each bus runs along one row. The rotator
sums each row in s5 and s6 (lanes 0 to 2, 3 to 5, 6 and 7), and the three row sums
meet at the elbow in s7. The I/Q outputs and ``phase_h`` leave on the east
edge between the two east-arm SRAMs, and the AXI, reset and scan pins on the
south edge. The clock pins sit on the notch's south side at its west end,
which is the outline edge nearest the notch's south-west corner, and the clock
mux is locked beside the clk_s pin.

The clock tree is built by the flow's own script, not by the tree builder.
Beside the mux, one trunk buffer for each tile drives a single wire to that
tile. Each tile has four region buffers, and each region buffer drives
cluster buffers that serve at most 16 leaf drivers within 200 um. Every leaf gate is
cloned until each copy drives at most 8 registers within 40 um, and sits at
their centre. That keeps the load of a copy near 36 fF, under the 47 fF at
which sdlclkp_4 reaches the 150 ps clock pin slew that sign-off allows at the
typical corner. A clone keeps the clock suffix of its original
(``u_gate_line_3_h`` beside ``u_gate_line_h``), so the constraints find it.
Registers behind no gate get a clock buffer in the place of a gate. Delay
cells at the leaf drivers' clock inputs then bring every register's arrival
to within about 0.35 ns of the latest at ss. The first cut, a trunk to about
(0.46 W, 0.46 H) with the tree builder below it, missed insertion by up to
2.3 ns, because one level of the builder's tree drove long wires at fanout 13
and several gates drove registers spread over 600 to 1200 um.

Power
-----

The grid uses met1 rails, vertical met4 straps and horizontal met5 straps. The
SRAM rings are joined from met4 and met5, and signals use met1 to met4. The
met1 rails are 0.48 um wide and the straps 1.6 um wide. The met5 straps have
a pitch of 27.2 um for each net, and the met4 straps a pitch of 162.84 um, so
that a met4 strap of one net or the other stands every 81.42 um. Every met4
strap drops a stack of vias onto each rail it crosses, and at the stock met4
pitch of 27.14 um those stacks took enough met2 and met3 tracks to overflow
the channels between the SRAMs. The met5 straps are the block's supply pins,
and the estimate below assumes that the chip's grid joins them only at the
outline.

The static IR drop must not exceed 2% on each rail. At the ss supply of
1.60 V this is 32 mV on VDD and 32 mV on VSS. Sign-off analyses the drop at
the typical corner (1.80 V, so 36 mV) with the power of the sustained
workload. Logic current scales with the supply, so its drop as a fraction of
the supply is about the same at both corners. The SRAMs are taken at a fixed
power, so their current, and their drop as a fraction of the supply, is
(1.80 / 1.60)^2 = 1.27 times as large at ss as at the typical corner. Each SRAM is taken as 4 mW, so
the eight draw 32 mW. With the logic taken as 50 mW for this estimate, the
block draws 82 mW, or 51 mA at 1.60 V, about 17 nA per um2 of core. A met5
strap (0.0285 ohm per square, so 0.0178 ohm per um) then collects 0.46 uA per
um of length from its 27.2 um band. Fed at both ends over the core width of
1843 um, its drop peaks at i r L^2 / 8 = 3.5 mV in the middle, and fed from
one end only at 14 mV. A met1 rail (0.26 ohm per um) serves the rows on both
sides, about 92 nA per um, so over the 162.84 um between two straps of its
net it adds i r L^2 / 8, about 0.08 mV. The met4 straps add well under 1 mV. The
SRAM rings each take 2.5 mA from the roughly 14 met5 straps
that cross them. The drop within the block is counted from its met5 pins, and
the drop of the chip grid up to them belongs to the chip's share of the
budget.

DFT
===

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by location after global placement and balanced within 10%. The
chains hold the 7,091 scan flops of the floorplan, five chains of 886 and
three of 887, so one load takes about 35 us at 25 MHz. In RTL
``scan_in`` is read by nothing and ``scan_out`` is tied to 0. A chain stays
among the registers of one clock where it can. Where it passes between clk_s,
clk_h and clk_q registers, a lockup latch (``sky130_fd_sc_hd__dlxtn``) is
placed at the crossing, because the branches keep different insertion delays
in shift. Hold in shift is repaired like hold in func, and no chain ends on a
synchronizer's first stage.

Verification
============

The bit-true reference model (``model/``) implements the formulas of this
document on sample indices, without cycle timing, and its tests cover the
rounding and saturation boundaries, the half-band response, the harmonic
rejection and the convergence figures given above. The self-checking testbench
is written from this document and the interface document, and compares each
output with a reference of the data path written inside the bench. Each run is
selected by a ``+test=NAME`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Sustained multi-tone input with third and fifth harmonic content and
       per-phase errors in automatic mode over several updates, all outputs
       against the reference, throughput and latency figures, activity for
       power
   * - ``test=rejection``
     - Third and fifth harmonic rejection with nominal weights, full-scale
       rounding and saturation
   * - ``test=convergence``
     - EST moving toward the expected gain and delay for known errors
   * - ``test=swaps``
     - Active equals shadow after each swap, each output from one set per
       stage, SLVERR for a shadow write in each reachable cycle of the
       pending interval, requests of both groups in one write, the tap
       ownership handover
   * - ``test=axi``
     - Register access, byte strobes, error responses, same-cycle cases
   * - ``test=coefficients``
     - Byte-strobe writes to every shadow, tap writes refused while the
       estimator owns them, STATUS at the SWAP completion edge, active copies
       and outputs after each swap
   * - ``test=reset``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it
   * - ``test=dp_reset``
     - Datapath soft reset in mid-traffic, SWAP refused while it is held
   * - ``test=cal_reset``
     - STATUS read back to back through the first capture and read:
       WINDOW_FULL clear as the capture begins, READ at the read after
       WINDOW_FULL is seen in CAPTURE, and STATE 2 read over the whole read.
       Calibration soft reset during capture and during read, STEP refused,
       a full update afterwards equal bit for bit to the first update from
       ``rst_n``
   * - ``test=valid_gaps``
     - ``iq_valid`` low until 21 valid samples, window discarded on an
       invalid sample
   * - ``test=step_during_update``
     - STEP written during SUM, and raised and lowered between the
       rounding and the shift of a lane's gain or delay, every estimate of
       the update against the STEP that the update uses, the next update
       with the last STEP written

In every run, each STATUS word read over AXI is checked against WINDOW_FULL:
STATE 2 (READ) must read with WINDOW_FULL set and STATE 3 with it clear,
since a window is held from its last write until its read ends.

A separate four-state simulation (Icarus) checks that no control output of the
top is unknown after reset, and a scan shift simulation flushes all chains.

Two mutants of sign-off's draw survive every run, and no test has been
written that catches them. The reasoning below was worked by hand and not
proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no run shows it
   * - ``div_l`` of lane 0's capture stuck at 1 (``hrc_clocks``)
     - The early sample then also loads at the clk_h edges. A word still
       takes the sample loaded at the clk_s edge before it, unless the
       capture enable is low at that edge and high at the next. The enable
       is a clk_h register, so it cannot change between those two edges.
   * - ``clear`` of lane 0's FIR valid bits stuck at 0 (``hrc_fdfir``)
     - The two valid bits then empty one edge at a time. The rotator and the
       estimator see the difference only if ``clear`` lasts two clk_s edges
       or fewer. CTRL.DP_RESET stays set for at least two clk_h cycles,
       because the AXI slave takes no new write until the previous write's
       response has been accepted, so ``clear`` lasts at least four.

The targets are measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Target
     - Limit
     - Measured by
   * - Setup and hold, func and shift, ss_100C_1v60 and ff_n40C_1v95
     - Closed
     - Sign-off timing
   * - Insertion delay on clk_s, clk_h, clk_q
     - 3.5 ns
     - Clock report, per segment
   * - Skew within a clock and on each cross-ratio path
     - 0.6 ns
     - Clock report and cross-ratio endpoint report
   * - Utilization at the floorplan
     - 46%
     - Floorplan check
   * - Static IR drop per rail
     - 2%
     - Sign-off IR
   * - Latency, ADC input register to I/Q port
     - 24 clk_s cycles, fixed
     - Bench ``FIGURE latency_s_cycles`` in each run, minimum equal to maximum
   * - Throughput
     - One I/Q sample per clk_h cycle
     - Bench ``FIGURE iq_samples`` over ``FIGURE iq_window_h_cycles``
