r05: a stock clock tree on the r04 placement
============================================

To get a first reading of insertion delay and skew, the flow's stock
``clock_tree_synthesis`` was run on the r04 placement with
SKIP_CTS_REPAIR_TIMING = 1 (2.7 minutes), and the project's clock and
cross-ratio reports were read on ``4_cts.odb`` with placement parasitics, one
corner per session. This tree is not the designed one of the specification:
the tree builder treated the 202 leaf gates and SRAM clock pins on
``clk_root`` as macro sinks and built a separate tree for them, and the 111
ungated clk_s registers got another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss (ns)
     - Tree to gates at ss (ns)
     - Skew at ss (ns)
     - Skew at ff (ns)
   * - clk_s
     - 6.62
     - 3.74
     - 1.61
     - 0.63
   * - clk_h
     - 14.32
     - 10.85
     - 2.25
     - 0.92
   * - clk_q
     - 14.88
     - 11.01
     - 3.37
     - 1.44

The pin buffer and mux take 1.84 ns at ss against a budget of 1.0 ns. The
cross-ratio report finds 1,574 endpoints between the three clocks, every one
constrained, with launch-to-capture differences up to 9.2 ns at ss
(clk_s to clk_h) against the 0.6 ns limit::

    clk_s to clk_h    382 endpoints, worst skew 9.219 ns (limit 0.6)
    clk_h to clk_s    531 endpoints, worst skew 8.342 ns (limit 0.6)
    clk_q to clk_h    325 endpoints, worst skew 2.400 ns (limit 0.6)
    clk_h to clk_q    335 endpoints, worst skew 2.035 ns (limit 0.6)
    FAIL cross-ratio report at ss: 1357 misses

Both reports fail, as they should on this tree. The designed tree (a trunk
from the notch corner to the centre of the L, the leaf gates balanced as one
level, the segment budget of the specification) is the next step, and the
reports are its acceptance test.
