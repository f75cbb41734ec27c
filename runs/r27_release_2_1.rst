..  ---------------------------------------------------------------------------
..  r27_release_2_1.rst  Release run of release 2.1
..  ---------------------------------------------------------------------------

================================
R27 Release Run of Release 2.1
================================

``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit 60d2f5b, the commit of release 2.1, beside the locked limits,
with an empty build folder and an empty HOME, 8 threads for every layout
session and 10 jobs for sign-off. With ``--release`` the command allows
nothing open and compares the run's figures with the record that R26 wrote
into ``runs/signoff.csv``. The run ended in **SIGNOFF PASS**, with the lock
and the record among the checks that passed. The whole took 68.8
minutes. In the same clone, ``make release-1.0-layout release-1.0-hash-case
release-1.1-layout release-2.0-layout`` rebuilt the three earlier releases'
layouts while sign-off ran, and ``make views PART=cocoon_rts40`` then wrote
the hand-off views.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 184 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  corners      12 of 12 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  grid         11 of 11 items passed, 248 s
   PASS  crossings    9 of 9 items passed, 271 s
   PASS  bench        20 of 20 items passed, 392 s
   PASS  constrained  19 of 19 items passed, 404 s
   PASS  clocks       31 of 31 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 405 s
   PASS  sdc          27 of 27 items passed, 405 s
   PASS  macros       11 of 11 items passed, 525 s
   PASS  routing      5 of 5 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  power        8 of 8 items passed, 848 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  lvs          26 of 26 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 1960 s
           note: not counted: 677 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS cocoon_rts40: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is R26's (SHA-256 35b7606a...). Of the 129 figures in
sign-off's report, all but the run time of the RTL simulation equal R26's.

The own checks gave the lines below.

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.422 ns, worst skew 0.152 ns
   PASS     clock_report routed fast   clock_report fast: reported, no limit at this corner
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.171 ns, worst skew 0.064 ns
   PASS     check_em                   check_em: VDD worst 18.6% of the limit; VSS worst 15.9% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets, none with coupled capacitance or routed wire


2 Earlier Releases Still Build
==============================

The four make targets took 6.7 minutes. Release 1.0's synthesized netlist
and final DEF and release 1.1's final DEF were rebuilt by the four-engine
flow of this commit, and release 2.0's final DEF by its own commit 58a9997
in a fresh clone under ``build/release-2.0``:

.. code-block:: text

   build/synth/cocoon_rts.v: OK
   build/final/cocoon_rts.def: OK
   PASS release 1.0 hash case: build/final/cocoon_rts.def: FAILED
   build/eco_metal/final/cocoon_rts.def: OK
   build/cocoon_rts40/final/cocoon_rts.def: OK

Release 1.0's final DEF therefore has R12's hash (4fe8fe4a...), release
1.1's has R15's (e0f723f1...) and release 2.0's has R20's (1c246ff4...).
The hash case shows that the step fails on a DEF with one line added.


3 Hand-Off Views
================

``make views PART=cocoon_rts40`` wrote the views below into
``build/cocoon_rts40/views`` from the final database and sign-off's
parasitics of R27. Its ``MANIFEST`` begins as follows.

.. code-block:: text

   Hand-off views of cocoon_rts40 (top cocoon_rts), made at commit 60d2f5b
   Layout: build/cocoon_rts40/final/cocoon_rts.def, sha256 35b7606a3debb395954eaafbd8a7277932cb48071044c4f158b5c6b635814e43
   Parasitics: build/signoff/cocoon_rts40/parasitics, sign-off verdict PASS
   cocoon_rts40.gds  cocoon_rts40.def  cocoon_rts40.lef  cocoon_rts40.v  cocoon_rts40_power.v
   cocoon_rts40_func.sdc  cocoon_rts40_scan.sdc
   cocoon_rts40_<corner>.spef and .lib for slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C

The GDS copy has the SHA-256 858549bc.... It has the size of R26's GDS,
and 2,436 of its bytes differ, the first of them in the library header's
time stamp. Sign-off's DRC and LVS passed on this GDS in R27.


4 Not Run Here
==============

The whole sign-off of the four-engine part was not run again at this
commit. Its layouts are the signed-off ones by their hashes. The stricter
antenna deck ran outside this run on R26's GDS, which is written from the
same final DEF (``PASS antenna_strict: 0 markers over 31 rules``, 44.7
minutes). The fast-corner hold figures rest on the SRAMs' fast view at -55
C.
