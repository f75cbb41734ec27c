..  ---------------------------------------------------------------------------
..  r19_five_engine_signoff.rst  First whole sign-off run of the five-engine part
..  ---------------------------------------------------------------------------

====================================================
R19 First Whole Sign-Off Run of the Five-Engine Part
====================================================

R19 was ``make signoff PART=cocoon_rts40`` in the working checkout, on the
layout of R18 with the part's own settings. The files were those of commit
c5efdc0, with the outline goal that landed in bacc166 and the testbench
changes that landed in 94ae078 while they were still being written. It
rebuilt the GDS, ran ``signoff/cocoon_rts40.toml`` with 10 jobs, then the own
checks on the layout with the router's crosstalk list, the floorplan check
and the Gray bus table. The whole took 41.8 minutes, of which DRC took 40.7
minutes of sign-off's run and LVS 19.6, side by side.

Before it, the lock was tried both ways: with the configuration as
committed, ``signoff run --only lock`` passed, and with a copy that named
itself ``cocoon_rts40`` and included ``cocoon_rts.limits.toml`` instead, it
failed (``1 locked limits files of this name are not included:
signoff/cocoon_rts40.limits.toml``).


1 Result
========

Every check passed but ``record``, which could not pass, since
``runs/signoff.csv`` held no row of the part yet. The lines of the report
are below.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  lvs          26 of 26 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 2439 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cocoon_rts40: run once with --record, and commit it
   SIGNOFF FAIL cocoon_rts40 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The own checks all passed, with ``reset_noise`` open as its row in
``signoff/pending`` says: the router flags only the port nets ``rst_n`` and
``test_mode``, and ``reset_noise_uncoupled`` passed.

.. code-block:: text

   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.431 ns, worst skew 0.154 ns
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.175 ns, worst skew 0.056 ns
   PASS     check_em                   check_em: VDD worst 18.3% of the limit; VSS worst 19.2% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged in build/cocoon_rts40/final/cocoon_rts.odb: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets in build/cocoon_rts40/final/cocoon_rts.odb, none with coupled capacitance or routed wire


2 Figures
=========

The main figures of R19 are listed below next to release 1.1's (R15).
Timing is sign-off's with its own extraction and 5% on-chip variation.

=================================  ===============  ===============
Figure                             R19, 5 engines   R15, 4 engines
=================================  ===============  ===============
Setup slack, func, slow            +0.582 ns        +0.742 ns
Setup slack, scan, slow            +6.665 ns        +7.964 ns
Hold slack, fast                   +0.036 ns        +0.074 ns
Hold slack, slow                   +0.212 ns        +0.252 ns
CORE_CLK insertion, slow (own)     2.249 ns         2.310 ns
CORE_CLK skew, slow (own)          0.396 ns         0.504 ns
Power at the workload, typical     66.8 mW          59.9 mW
Static IR drop, worst rail         0.34%            0.32%
Placed cells                       37,975           32,783
Utilization after routing          53.5%            53.6%
Die                                2,480 x 2,370    2,480 x 2,192
=================================  ===============  ===============

The core clock's skew with sign-off's parasitics, 0.396 ns, is 0.040 ns
above the flow's own reading of the same layout (R18), and within the
part's aim of 0.5 ns. Its earliest register is ``bin_count[1]`` of engine 4
(1.853 ns) and its latest ``sample_step[24]`` of the echo control
(2.249 ns). The hold slack at the fast corner is half the four-engine
part's, at an SRAM input, and rests on the SRAMs' -55 C views.


3 What Followed
===============

The record was written by the closing run from a clean checkout (R20), with
``--record``. Nothing of the layout changed.
