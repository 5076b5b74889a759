r01: first synthesis and the choice of TAPS
===========================================

The full RTL was synthesized by the flow (slang front end, ABC_AREA = 1, empty
adder map, SYNTH_ARGS = -noabc, ABC clock period 13,033 ps) at TAPS = 2, 3
and 4, set through the top's parameter in separate builds.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Instances (8 SRAMs included, before scan and taps)
     - Cell area without SRAMs (um2)
   * - 2
     - 92,853
     - 554,000
   * - 3
     - 102,352
     - 610,400
   * - 4
     - 110,796
     - 654,000

The same RTL at TAPS = 3 with the flow's stock synthesis (speed script and the
kit's full and half adders) gave 58,234 instances and 578,600 um2. The
instance count therefore follows the synthesis script by a factor of 1.75 at
about equal area, and no value of TAPS comes near the planned 40,000. The
rotator's sixteen multipliers are about a quarter of the logic.

TAPS = 2 gives the count nearest 40,000, but it was not chosen. A two-tap
fractional-delay filter can only interpolate between two samples, so it needs
a common half-sample delay on every lane and droops by 0.8 dB at the 10 f0
band edge (cos(pi x 10.23 / 76.725)), against a half-band passband that is
flat to 0.005 dB. The model and the estimator's tap formula are written for a
centred three-tap filter. TAPS stays 3, and the cell area, not the instance
count, sizes the floorplan.

Not run: equivalence of the TAPS = 2 and 4 builds, and any bench run at
those values.
