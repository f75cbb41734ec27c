..  ---------------------------------------------------------------------------
..  r04_first_route.rst  First routed layout at four engines
..  ---------------------------------------------------------------------------

======================================
R04 First Routed Layout, Four Engines
======================================

With the lane gates in their regions (R03) the flow ran from synthesis to a
filled GDS without a stop, at commit ea6011d. The router left no violations
and no antenna faults, and the whole flow took about 13 minutes on 8
threads, 7 of them for the metal fill of the GDS.

.. code-block:: text

   detail_route: 0 router violations
   detail_route: 0 antenna violations
   final: func_slow  setup -0.284 ns, tns -0.835 ns, hold 0.207 ns, tns 0.000 ns
   final: func_fast  setup 3.710 ns, tns 0.000 ns, hold 0.039 ns, tns 0.000 ns
   final: scan_slow  setup 8.965 ns, tns 0.000 ns, hold 0.207 ns, tns 0.000 ns
   final: 14 slew, 95 capacitance, 0 fanout violations

The own clock report (``scripts/clock_report.tcl``) on this layout showed
that the core clock tree misses its skew target. The earliest core clock pin
is a coefficient bank's memory clock and the latest the read side of a lane's
elastic buffer:

.. code-block:: text

   CORE_CLK  rise    3636      3.073      1.371    1.558        3.5      0.6  FAIL
   CORE_CLK  rise  earliest 1.515 ns at ...g_engine[3].u_coef_bank.u_coef_memory.u_macro/A_CLK
   CORE_CLK  rise  latest   3.073 ns at ...g_lane[1].u_ebuf_read.write_seen[1]$_DFF_PN0_/CLK

Every lane clock and the ring clock met their targets, and so did the Gray
pointer buses (worst bit 1.100 ns and worst skew 0.601 ns at the slow corner,
against 8.0 ns and 1.5 ns). The tree builder puts the memory clock pins on a
tree of their own, which is clocked ahead of the registers. The flow's clock
stage is being changed to hang them on the register tree.

==============================  =========================
Figure                          Value (slow corner)
==============================  =========================
Placed cells (sign-off count)   26,788 in the netlist
Router violations               0
Worst setup, func, flow STA     -0.284 ns
Worst hold, func, fast          +0.039 ns
CORE_CLK insertion, skew        3.073 ns, 1.558 ns
RXCLK worst insertion, skew     1.638 ns, 0.414 ns
RCLK skew                       0.142 ns
Gray buses, worst bit and skew  1.100 ns, 0.601 ns
==============================  =========================

The sign-off run on this layout is in R05.
