..  ---------------------------------------------------------------------------
..  r36_release_2_3.rst  Release run of release 2.3
..  ---------------------------------------------------------------------------

================================
R36 Release Run of Release 2.3
================================

``make signoff PART=cocoon_rts40-eco SIGNOFF_FLAGS=--release`` ran on a
fresh clone of commit d16e4b7, the commit of R34's record and of release
2.3, beside the locked limits, with an empty build folder and an empty
HOME, 8 threads for every layout session and 10 jobs for sign-off. It
rebuilt release 2.2's layout (``build/cocoon_rts40/final/cocoon_rts.def:
OK`` against R30's hash), made the patched copy, its synthesis and the
change, and ran sign-off, the own checks, the floorplan check, the Gray bus
table, the change's paths and the equivalence against release 2.2's
synthesis. With ``--release`` sign-off allows nothing open and compares
the run's figures with those that R34 wrote into ``runs/signoff.csv``. The
run ended in **SIGNOFF PASS** and took 22.9 minutes on an otherwise idle
machine (R34 took 84.8 minutes beside other runs).

R35, the first release run on the same commit, was cut off when its
machine was shut down, and its log did not survive. It is not counted.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  bench        20 of 20 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  crossings    9 of 9 items passed, 89 s
   PASS  electrical   19 of 19 items passed, 89 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  corners      12 of 12 items passed, 90 s
   PASS  grid         11 of 11 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  frozen       9 of 9 items passed, 141 s
   PASS  clocks       31 of 31 items passed, 166 s
   PASS  constrained  19 of 19 items passed, 166 s
   PASS  sdc          27 of 27 items passed, 166 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  power        8 of 8 items passed, 348 s
   PASS  macros       11 of 11 items passed, 380 s
   PASS  routing      5 of 5 items passed, 416 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  rtl          7 of 7 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  lvs          26 of 26 items passed, 856 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS cocoon_rts40-eco: 31 passed; not applicable: rebuilt, levels, faults

The final DEF is R34's (SHA-256 b1e94427...), and every figure that the
record check compares equals R34's: core power 30.489 mW, hold +0.056 ns,
setup 0 ns at the copies' latches, 18,745 timed endpoints, 36 exceptions,
cell area 696,830 um2. The frozen check counted 0 cells added, removed,
resized or moved and 36 nets rerouted, as in R34. Coverage (99.68% of
lines, 99.29% of branches) and the mutant draw (26 of 30, 16 of 20 in
control logic) are R34's. The GDS hash (9af1d6c3...) is not among the
figures compared.

The equivalence of the same netlist against release 2.2's synthesis failed
on the six profile registers, as in R34:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 26 s
           fail registers: 6 of 6102 registers' next states differ from the synthesised netlist:
           u_core.u_echo_path.u_profile_seq.profile[0], u_core.u_echo_path.u_profile_seq.profile[1], ...
   PASS eco-equiv-released: the changed netlist differs from release 2.2's synthesis


2 Own Checks and Paths
======================

The own checks gave R34's lines. The reset noise row was tried again and
flags the same two port nets.

.. code-block:: text

   PASS     reset_x_check              no unknown output from reset to the end of the run, range_written known from the reset release
   PASS     latency_probe              capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   every insertion and skew within its limit
   PASS     gray_skew routed slow      8 buses, worst bit 0.514 ns, worst skew 0.156 ns
   PASS     gray_skew routed fast      8 buses, worst bit 0.203 ns, worst skew 0.055 ns
   PASS     check_em                   VDD worst 14.8% of the limit; VSS worst 22.9% of the limit
   PASS     scan_shift                 every chain returns the pattern after its length, scan_out is low outside test mode,
                                       spare_c01_sdfrbpq_0 carries its bit at stage 1176 of chain 0
   PASS     spares                     39 intact clusters and the used cluster c01, 5 used cells wired in, ...
   OPEN     reset_noise                2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      2 flagged nets, none with coupled capacitance or routed wire

The floorplan check passed its 13 rules (54.8%). The change's paths on
sign-off's parasitics were those of R34.

=========  ==============  ==============
Corner     Worst setup     Worst hold
=========  ==============  ==============
slow       +3.283 ns       +0.556 ns
fast       +8.347 ns       +0.195 ns
=========  ==============  ==============


3 Earlier Releases and the Lock
===============================

In the same clone, ``make release-1.0-layout release-1.0-hash-case
release-1.1-layout release-2.0-layout release-2.1-layout
release-2.2-layout`` rebuilt the earlier releases in 6.4 minutes, 1.0 and
1.1 from this checkout and 2.0, 2.1 and 2.2 each in a fresh clone of its
own commit. The hash case
changes release 1.0's DEF and sees the check fail.

=======  ========  ===================================================  ======
Release  Commit    File checked                                         Result
=======  ========  ===================================================  ======
1.0      2c63a9b   synthesized netlist 9d67be5b..., DEF 4fe8fe4a...     OK
1.1      65a4fce   DEF e0f723f1...                                      OK
2.0      58a9997   DEF 1c246ff4...                                      OK
2.1      60d2f5b   DEF 35b7606a...                                      OK
2.2      f17302b   DEF cf96bc62...                                      OK
=======  ========  ===================================================  ======

``signoff run --only lock`` passed for ``cocoon_rts``, ``cocoon_rts-eco``,
``cocoon_rts40`` and ``cocoon_rts40-eco``, each into its own output
folder, and ``signoff lock`` gave LOCK PASS (0 of 140 locked files missing
or changed).


4 Hand-Off Views
================

``make views PART=cocoon_rts40-eco`` then wrote the views into
``build/cocoon_rts40-eco/views``: GDS, DEF, abstract LEF, netlists with and
without supplies, the constraints of both modes, sign-off's parasitics and
a timing model at each of three corners, each model in a session of its own
corner, and the spare map with the five cells of cluster c01 marked used.
The MANIFEST names commit d16e4b7 and the final DEF b1e94427.... The clock
to output of ``tx_data[0]`` in the three models rises from 4.22 ns (fast)
to 6.16 ns (typical) and 9.99 ns (slow) at the smallest load, so no model
carries another corner's delays.


5 Not Checked
=============

The stricter antenna deck was not run on this run's GDS (R32 ran it on the
same final DEF). The locked bench still cannot fail on release 2.3's RTL
(``range_rule_locked_bench``, open).
