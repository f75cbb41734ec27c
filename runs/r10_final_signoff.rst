..  ---------------------------------------------------------------------------
..  r10_final_signoff.rst  Whole sign-off run after the routed repair
..  ---------------------------------------------------------------------------

=============================
R10 Whole Sign-off Run, Pass
=============================

The layout was rebuilt from synthesis with the repair stage of R09 (flow at
commit ebcdb04, RTL at the freeze, d099e23), and sign-off ran in full with
``--record``: both modes at the slow, typical and fast corners, the kit's DRC
and LVS, 12 cores, about 36 minutes. The verdict was SIGNOFF PASS, with
nothing on the pending list.

.. code-block:: text

   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       34 of 34 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          (no marker outside the kit's cells)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``scripts/run_checks.sh --layout``) on this run's layout and
current files all passed.

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 1.202 ns, worst skew 0.605 ns
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.375 ns, worst skew 0.144 ns
   PASS     check_em                   check_em: VDD worst 45.5% of the limit; VSS worst 22.4% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length

The table below gives the main figures of the run.

=========================================  =================================
Figure                                     Value
=========================================  =================================
Setup slack, func, slow                    +0.714 ns
Setup slack, scan, slow                    +7.728 ns
Hold slack, fast (both modes)              +0.053 ns
Static IR drop, worst rail                 0.36% (4.3 mV)
Power at the workload (typical corner)     60.2 mW
Placed cells                               32,405
Utilization after routing                  53.0%
DRC markers, router violations             0, 0
Wire length                                2.70 m
CORE_CLK insertion, skew (own, slow)       2.141 ns, 0.291 ns
RXCLK insertion, skew (own, slow, worst)   2.242 ns (falling edge), 0.170 ns
RCLK skew (own, slow)                      0.118 ns
Gray buses, worst bit and skew, slow       1.202 ns, 0.605 ns
=========================================  =================================

Not checked by this run: the stricter antenna deck of the closing notes (the
kit's own antenna rules and sign-off's ``antenna`` check passed), and the
inside of the kit's I/O cells, SRAMs and bond pads, which LVS and DRC take as
black boxes. The fast-corner SRAM views are at -55 C, the only ones the kit
ships.
