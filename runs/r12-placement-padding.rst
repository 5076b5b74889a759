r12: room in global placement for the tree and repair cells
==========================================================

Run r11's detailed route stalled at the south-west corner of lane 4's SRAM,
in the gap between the SRAM rows where repair_design and the clock tree had
taken the cell density from 0.45 after global placement to 0.71. Run r12 is
r11's commit (986d17b) with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1`` given
to make, which is the flow of commit f6b2f1b. It was built from an empty
build folder with ``make route NUM_CORES=6``, beside r11, and then taken on
through the remaining steps of ``make signoff`` one by one on 12 threads.

Placement and tree
------------------

With one site of padding on each side of every cell, the placer's lower
bound rose from 0.45 to 0.55 and its target density from 0.515 to 0.605.
The padding is not kept after global placement, so the legalized cells
have room beside them for the repair buffers, clock gate copies and delay
cells that come later.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - repair_design buffers after placement
     - 3,441
     - 3,480
   * - Clock balance target at ss, placement parasitics
     - 3.402 ns
     - 3.191 ns
   * - Clock balance delay cells
     - 2,289
     - 1,709
   * - Setup after the tree, placement parasitics
     - +0.177 ns
     - +0.161 ns
   * - Hold buffers, mode func and mode shift
     - 11 and 63
     - 55 and 22
   * - Global route usage, met1 / met2 / met3 / met4
     - 39.7 / 39.4 / 28.1 / 15.4%
     - 40.7 / 39.7 / 28.4 / 14.1%
   * - Global route overflow
     - none
     - none
   * - Antenna repair: diodes, jumpers, nets left
     - 7,540, 756, 18
     - 6,587, 821, 15

The lower balance target follows from the tree: with cells spread more
evenly, the leaf groups and the region buffers' loads are smaller.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 10
     - 11
     - 12
     - 15
   * - r11
     - 68,359
     - 12,218
     - 2,943
     - 1,157
     - 803
     - 645
     - 426
   * - r12
     - 65,034
     - 9,607
     - 1,031
     - 178
     - 103
     - 29
     - 0

r12's detailed route ended clean after 16 iterations in 58 minutes. The
flow's antenna check then found nets still in violation, inserted diodes
and routed again, starting from 15,119 violations.
