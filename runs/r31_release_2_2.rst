..  ---------------------------------------------------------------------------
..  r31_release_2_2.rst  Release run of release 2.2
..  ---------------------------------------------------------------------------

================================
R31 Release Run of Release 2.2
================================

``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit f17302b, the commit of release 2.2, beside the locked limits,
with an empty build folder and an empty HOME, 8 threads for every layout
session and 10 jobs for sign-off. With ``--release`` the command allows
nothing open and compares the run's figures with the record that R30 wrote
into ``runs/signoff.csv``. The run ended in **SIGNOFF PASS**, with the lock
and the record among the checks that passed. The whole took 51.2 minutes.
In the same clone, ``make release-1.0-layout release-1.0-hash-case
release-1.1-layout release-2.0-layout release-2.1-layout`` rebuilt the four
earlier releases' layouts while the layout of 2.2 was built (8.9 minutes),
and ``make views PART=cocoon_rts40`` then wrote the hand-off views.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         11 of 11 items passed, 120 s
   PASS  crossings    9 of 9 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  bench        20 of 20 items passed, 148 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  corners      12 of 12 items passed, 149 s
   PASS  macros       11 of 11 items passed, 219 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  clocks       31 of 31 items passed, 327 s
   PASS  sdc          27 of 27 items passed, 337 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  power        8 of 8 items passed, 628 s
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  routing      5 of 5 items passed, 657 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 1130 s
   PASS  lvs          26 of 26 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS cocoon_rts40: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is R30's (SHA-256 cf96bc62...). Of the 129 figures in
sign-off's report, all but the run time of the RTL simulation equal R30's.
The GDS was written again by the same merge and fill (7d82b0be..., R30's
dd1910e4...), and its hash is not among the figures compared.

The own checks gave the lines below, and the floorplan check passed its 13
rules (54.8% after placement).

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.514 ns, worst skew 0.156 ns
   PASS     clock_report routed fast   clock_report fast: reported, no limit at this corner
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.203 ns, worst skew 0.055 ns
   PASS     check_em                   check_em: VDD worst 14.8% of the limit; VSS worst 22.9% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   PASS     spares                     check_spares: 40 clusters of 760 spare cells, ties, outputs and clocks clean,
                                       7 clusters within 150 um of u_core.u_echo_path.u_profile_seq.
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets, none with coupled capacitance or routed wire


2 Earlier Releases and the Lock
===============================

Each earlier release's layout was rebuilt in the same clone and checked
against the hash that its sign-off passed.

=======  ===============================================  =========
Release  Rebuilt                                          Hash
=======  ===============================================  =========
1.0      synthesized netlist and final DEF (this commit)  OK
1.0      hash step on a changed DEF                       fails, as it must
1.1      final DEF of the metal-only ECO (this commit)    OK
2.0      final DEF of commit 58a9997 in a fresh clone      OK (R20)
2.1      final DEF of commit 60d2f5b in a fresh clone      OK (R26)
=======  ===============================================  =========

In the same clone, ``signoff run --only lock`` with its own ``--out``
passed for ``signoff/cocoon_rts.toml``, ``signoff/cocoon_rts-eco.toml`` and
``signoff/cocoon_rts40.toml``, and ``signoff lock`` gave LOCK PASS (0 of
140 locked files missing or changed).


3 Hand-Off Views
================

``make views PART=cocoon_rts40`` wrote the views of release 2.2 into
``build/cocoon_rts40/views/`` from sign-off's parasitics of this run. The
``MANIFEST`` names commit f17302b, the final DEF cf96bc62... and the
verdict PASS, and lists ``cocoon_rts40_spares.csv``, the map of spares:
one line for each of the 760 spare cells with its cell, cluster and place,
after a line that names its generator and the layout, and the column
names.
