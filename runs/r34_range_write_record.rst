..  ---------------------------------------------------------------------------
..  r34_range_write_record.rst  Record run of release 2.3
..  ---------------------------------------------------------------------------

==================================
R34 Record Run of Release 2.3
==================================

``make signoff PART=cocoon_rts40-eco SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit bdf068a beside the locked limits, with an empty build
folder and an empty HOME, 8 threads for every layout session and 10 jobs
for sign-off. It rebuilt release 2.2's layout (``build/cocoon_rts40/final/
cocoon_rts.def: OK`` against R30's hash), made the patched copy and its
synthesis, made the change, wrote the GDS and ran sign-off, the own checks,
the floorplan check, the Gray bus table, the change's paths on sign-off's
parasitics, the equivalence against release 2.2's synthesis and the picture
of the changed nets. The run ended in **SIGNOFF PASS** and took 84.8
minutes. Its final DEF has the SHA-256 b1e94427..., the same as the working
copy's layout of R32.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  grid         11 of 11 items passed, 124 s
   PASS  bench        20 of 20 items passed, 131 s
   PASS  crossings    9 of 9 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  corners      12 of 12 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  macros       11 of 11 items passed, 276 s
   PASS  frozen       9 of 9 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 305 s
   PASS  clocks       31 of 31 items passed, 306 s
   PASS  sdc          27 of 27 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 694 s
   PASS  power        8 of 8 items passed, 710 s
   PASS  routing      5 of 5 items passed, 732 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  lvs          26 of 26 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 3354 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts40-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals were met as below. The frozen check held the layout to release
2.2's final DEF, with the flag flop as the clock tree's one exception, and
counted 36 nets rerouted, the change's own and the neighbours that the
router moved aside.

==========================  ==========  ==============
Figure                      Goal        R34
==========================  ==========  ==============
cells_added                 0           0
cells_removed               0           0
cells_resized               0           0
cells_moved                 0           0
core_power_mw               35.9        30.49
die_area_um2                5,877,600   5,877,600
bench_cycles_per_sample     8           8.0
latency spread (cycles)     0           0
==========================  ==========  ==============

Against release 2.2 (R30) the figures moved only where the change reaches:
core power 30.49 mW for 30.48 mW, hold +0.056 ns for +0.046 ns at the fast
corner (+0.145 ns for +0.146 ns at the slow one), and the synthesis of the
patched copy has 35,354 cells. The placed cells (41,435), cell area, IR
drop (0.26%, 3.12 mV) and the coverage (99.68% of lines, 99.29% of
branches) are R30's. The mutant draw caught 26 of 30 and 16 of 20 in
control logic, with no mutant in the new lines.

The equivalence against release 2.2's synthesis failed as it must:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 56 s
           fail registers: 6 of 6102 registers' next states differ from the synthesised netlist:
           u_core.u_echo_path.u_profile_seq.profile[0], u_core.u_echo_path.u_profile_seq.profile[1], ...
   PASS eco-equiv-released: the changed netlist differs from release 2.2's synthesis


2 Timing
========

Setup slack by clock at flops and ports, from sign-off's reports without
the paths that a set_max_delay bounds (``make slack-table``), is below for
the slow corner. CORE_CLK, TXCLK and RCLK are R30's to 1 ps.

========  ====================  =======================================
Clock     Worst setup slack     Endpoint
========  ====================  =======================================
CORE_CLK  +0.814 ns             ``u_reg_file.response_data[17]``
TXCLK     +0.614 ns             ``tx_data[0]``
RCLK      +14.551 ns, +11.759   ``u_ring_if.shift_reg[17]``, ``ring_out``
RXCLK0-3  +21.441 ns or more    lane capture flops
========  ====================  =======================================

The largest latch borrow is 1.283 ns of 6.574 ns at the slow corner, in a
coefficient copy's row of engine 1, as in R30. The paths through the
change, in the router's timer on sign-off's parasitics at one corner a
session (``make eco-paths``), are below.

=========  ==============  ==============  ===================================
Corner     Worst setup     Worst hold      Hold endpoint
=========  ==============  ==============  ===================================
slow       +3.283 ns       +0.556 ns       SCD of the chain flop behind the flag
fast       +8.347 ns       +0.195 ns       SCD of the chain flop behind the flag
=========  ==============  ==============  ===================================

The setup path runs from the PROFILE_RANGE decode in the register file
over the 616 um write enable through the AOI21 and NOR2 to the flag's D.
No hold repair was needed, so no spare gate was spent on it.


3 Own Checks
============

The own checks on the layout passed but the open tool row.

.. code-block:: text

   PASS     reset_x_check              no unknown output from reset to the end of the run, range_written known from the reset release
   PASS     latency_probe              capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   every insertion and skew within its limit
   PASS     gray_skew routed slow      8 buses, worst bit 0.514 ns, worst skew 0.156 ns
   PASS     clock_report routed fast   reported, no limit at this corner
   PASS     gray_skew routed fast      8 buses, worst bit 0.203 ns, worst skew 0.055 ns
   PASS     check_em                   VDD worst 14.8% of the limit; VSS worst 22.9% of the limit
   PASS     scan_shift                 every chain returns the pattern after its length, scan_out is low outside test mode,
                                       spare_c01_sdfrbpq_0 carries its bit at stage 1176 of chain 0
   PASS     spares                     39 intact clusters and the used cluster c01, 5 used cells wired in, ties, outputs and
                                       clocks of the other spare cells clean, 91 intact spare gates in 7 clusters within 150 um
                                       of u_core.u_echo_path.u_profile_seq.
   OPEN     reset_noise                2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      2 flagged nets, none with coupled capacitance or routed wire

The core clock's insertion is 2.966 ns and its skew 0.458 ns at the slow
corner (R30: 2.965 ns and 0.457 ns), with the flag flop on its leaf. The
floorplan check passed its 13 rules on release 2.2's placement, which the
change keeps (54.8%). The chains are 1,237, 1,236, 1,236 and 1,234 flops.
The intact spares within 150 um of the profile sequencer's cells, left for
a next change, are 21 inverters, 13 NAND2, 12 NOR2, 12 AOI21, 12 O21AI, 7
XNOR2, 7 MUX2 and 7 flops in 7 clusters.

The stricter antenna deck ran on the working copy's GDS of the same final
DEF (R32): 0 markers over 31 rules. It was not run on this run's GDS.


4 Not Checked
=============

The locked bench passes on release 2.3's RTL, so it is not seen failing on
the new rule (``range_rule_locked_bench``, open). The flow's picture of the
changed nets is ``runs/change_cocoon_rts40-eco.png``.
