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

Records
-------

.. toctree::
   :maxdepth: 1

   r01-first-synthesis
   r02-first-placement
