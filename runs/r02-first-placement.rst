r02, r03: first placement and global route
==========================================

Both runs used the RTL at TAPS = 3 on the designed floorplan: an outline of
1863.0 x 1860.5 um less a notch of 621.0 x 620.2 um, 46.1% starting
utilization by the specification's measure, SRAMs in their lanes' tiles, pins
from the committed pin order and eight scan chains stitched by location.
Global placement was not timing driven, because timing-driven placement runs
repair_design inside the placer and its first pass did not finish in 25
minutes. repair_design after global placement took 32 to 40 minutes in every
variant.

r02 used the area synthesis script and r03 the stock speed script with the
kit's adder cells. Placed timing at ss_100C_1v60 with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Instances after repair
     - clk_s WNS (ns)
     - clk_s TNS (ns)
     - GRT usage
     - Overflow (met1, met2, met3, met4)
   * - r02
     - 126,651
     - -0.02
     - -0.02
     - 78.3%
     - 53,360 (12,603, 33,350, 3,410, 3,997)
   * - r03
     - 79,898
     - -2.61
     - -59.6
     - 62.5%
     - 9,191 (1,328, 6,617, 237, 1,009)

r02 meets the placement gate of the plan (clk_s worst slack no worse than
-0.65 ns) in both modes. Its worst clk_s path is the row-2 partial sum of the
rotator (s5 to s6, 37 cells, 11.96 ns against 11.94 ns required, mostly a
nand2/o21ai carry chain), the stage the plan named to watch. In mode shift the
worst slack is 0.00 ns.

Neither netlist routes as placed. The SRAM obstructions cover met1 to met4
over each macro, met5 carries only the grid, so every signal runs in the
channels between the SRAMs, and the 46% starting utilization applies to the
area that holds all the wiring. met1 and met2 are 83 to 94% used while met4
is half free. The area script's netlist meets timing but has about 330,000
pins; the stock one has far fewer and misses clk_s by 2.6 ns.

Two faults showed in r02 and were fixed in the flow before the next run: 255
enable flops that ABC chose once edfxtp_1 was barred (edfxbp_1) became
sedfxbp and were left out of the chains, which the floorplan check caught
("chains hold 6864 of 7119 scan flops"); and the supply pins of 14,268 repair
buffers were left unconnected until a global_connect after repair was added.
The scan_en net (7,322 loads) was left unbuffered while the flow's SDC held it
at 0, so the flow now reads the func constraints with scan_en free.

Not run: clock tree, detailed routing, hold analysis.
