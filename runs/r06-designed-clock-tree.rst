r06: first designed clock tree
==============================

The stock tree of r05 was read path by path before anything was changed.
Three causes stood out:

- The tree builder moved the clock mux from beside the clk_s pin, at
  (1262, 1227), to about (920, 730), so the port's driver ran 850 um of wire
  and the pin and mux took 1.2 to 1.8 ns against 1.0 ns.
- It put the 202 leaf gates on a tree of their own, apart from the 111
  ungated registers, and padded the gate branches with delay buffers (one
  clk_h branch had a chain of 30 clkbuf_16).
- The gates sat where the placer left them, away from many of their loads.

``flow/cts.tcl`` (PRE_CTS_TCL) now sizes every leaf gate to sdlclkp_4 under
its own name and moves it to the centre of its loads, sizes the mux to
mux2_8 and locks it beside the pin. CTS_ARGS adds ``-no_insertion_delay``,
so the gates and the ungated registers form one level of one tree. Each tree
was built on the r04 placement (commit ccfa211) without timing repair and read
by the project's reports with placement parasitics, one corner per session.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at ss, clk_s / clk_h / clk_q (ns)
     - Pin and mux / tree to gates / gate and load at ss (ns)
     - Skew at ss (ns)
     - Skew at ff (ns)
     - Cross-ratio worst at ss / ff (ns)
   * - stock (r05)
     - 6.62 / 14.32 / 14.88
     - 1.84 / 11.0 / 2.64
     - 1.61 / 2.25 / 3.37
     - 0.63 / 0.92 / 1.44
     - 9.22 / 3.57
   * - gates moved, mux sized, stock arguments
     - not read: 990 delay buffers
     -
     -
     -
     -
   * - as above with -no_insertion_delay
     - 5.43 / 6.00 / 6.07
     - 1.20 / 3.03 / 2.30
     - 1.63 / 2.11 / 2.15
     - 0.64 / 0.85 / 0.86
     - 1.58 / 0.64
   * - as above, mux locked at the pin (committed)
     - 5.12 / 5.68 / 5.76
     - 0.70 / 3.22 / 2.30
     - 1.63 / 2.11 / 2.15
     - 0.64 / 0.85 / 0.86
     - 1.58 / 0.64

A root buffer inserted by hand on ``clk_root`` made the tree builder skip the
net (CTS-0105), so a hand-built trunk must be tapped with ``-clk_nets``.
Smaller sink clusters (10 sinks, 100 um, buffers every 200 um) gave a
cross-ratio worst of 1.38 ns at ss and 0.56 ns at ff but worse clk_s skew and
clk_q insertion, and were not kept.

The committed tree still misses every target: insertion by 1.6 to 2.3 ns and
skew by up to 1.6 ns at ss. In its worst paths the mux takes 0.70 ns, the
third level of the top tree 0.84 ns by itself (fanout 13 with long wires to
the cluster buffers), then the gate 0.4 to 0.5 ns and 0 to 4 buffers below
it. Several gates drive registers spread over 600 to 1200 um
(``u_halfband.u_gate_line_h``, ``u_estimator.u_gate_update_q`` and the
estimator slices' gates), which gives most of the remaining skew. The next
steps are a trunk and region buffers placed by hand, tapped with
``-clk_nets``, taps for the deep gate subtrees ahead of the shallow ones, and
gates split by region where their registers are spread.

The POST_CTS_TCL hook (``flow/cts_repair.tcl``) was then started on this tree
through the flow's ``do-cts``, with the slow and fast corners loaded. It read
the SDC again with propagated clocks and found no setup violation, but 7,198
endpoints that miss hold, the worst by 3.0 ns (TNS -12,952 ns), mostly scan
hops (SCD) and half-band and estimator registers whose launching branch is
that much earlier::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 7198 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -3.006 | -12952.328 | u_estimator.skew_total[32]$_SDFFCE_PP0P_/SCD

After 2,470 iterations and about 700 buffers the worst was still -2.95 ns,
so hold repair by buffers alone is not a way out: the skew of the tree has to
fall first. The repair did not finish within the session and its result is
not used.

Not run: routing.
