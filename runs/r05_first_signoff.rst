..  ---------------------------------------------------------------------------
..  r05_first_signoff.rst  First whole sign-off run
..  ---------------------------------------------------------------------------

============================
R05 First Whole Sign-off Run
============================

Sign-off ran in full, both modes at the slow, typical and fast corners with
the kit's DRC and LVS, on the routed and filled layout of R04 (40 minutes on
10 cores). The verdict was SIGNOFF FAIL. The function checks passed: bench
(12 runs, 20 items), coverage (99.4% of lines, 99.1% of branches), mutants
(90% overall and 90% in control logic), and the goals on the workload's
figures.

.. code-block:: text

   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/GFil.d: 4 of '5.9. GFil.d : Min. GatPoly:filler space to Activ ...' at (45.20, 47.50) ...
   OPEN  lvs          24 of 25 items passed
           fail ports: 38 port faults: core_clk has no labelled shape, ...
   OPEN  routing      4 of 5 items passed
           fail opens: 38 of 33966 signal nets open: core_clk (port core_clk with no placed shape ...)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.0988 ns, u_core.u_link.u_deskew.link_locked$_DFFE_PN0P_/Q to
                u_core.u_link.g_lane[0].u_ebuf_read.read_pointer_gray[2]$_DFFE_PN0P_/D; 24 of 8621 endpoints miss
   OPEN  rtl, structure, equiv, crossings, power, ir, gatesim/final
           error run: yosys exited with 1: final.v:127273: ERROR: Failed to detect width for identifier \tie_low_472!

The failures fall into five causes, each with its fix:

1. The ports had no shapes, because the layout had no bond pads. The final
   stage now places a bond pad in front of every pad, which gives every port
   and every supply its terminal on a pad (routing opens, LVS ports,
   placement legality, and the grid's feed points).
2. The shared tie cells and their nets had the same names, which a Verilog
   netlist does not allow, so every check that reads the final netlist
   stopped. The nets are now named apart.
3. The four DRC markers are fill near the seal ring's corners. The fill now
   stays clear of the corners.
4. The core clock tree clocked the memories ahead of the registers (skew
   1.94 ns by sign-off's count), and 274 of 4,152 clock pins were over the
   150 ps slew limit at the typical corner.
5. Setup misses 1.10 ns on paths from the deskew at the centre of the north
   band to the read sides of lanes 0 and 3, about 700 um away, and 77 pins
   are over the slew limit and 32 over the capacitance limit.

========================================  ================================
Figure (slow corner unless named)         Value
========================================  ================================
Placed cells                              33,715
Die, core (um)                            2,480 x 2,192, 1,740 x 1,451.52
Utilization                               53.8%
Setup slack, func, slow                   -1.099 ns
Hold slack, func, fast                    +0.051 ns
Setup slack, scan, slow                   +9.096 ns
Clock latency, clock skew (sign-off)      1.959 ns, 1.937 ns
Router violations, DRC markers            0, 4
Wire length                               3.40 m
========================================  ================================

Not run to an answer in this run: equivalence, the RTL comparison, structure,
crossings, power, IR drop and the final netlist's gate simulation, all for
cause 2.
