..  ---------------------------------------------------------------------------
..  r21_release_2_0.rst  Release run of release 2.0
..  ---------------------------------------------------------------------------

================================
R21 Release Run of Release 2.0
================================

``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit 58a9997, the commit of release 2.0, with an empty build
folder and an empty HOME, 8 threads for every layout session and 10 jobs for
sign-off. With ``--release`` the command allows nothing open and compares
the run's figures with the record that R20 wrote into ``runs/signoff.csv``.
The run ended in **SIGNOFF PASS**, with the record among the 30 checks that
passed. The whole took 32.3 minutes. In the same clone, ``make views
PART=cocoon_rts40`` then wrote the hand-off views, and ``make
release-1.0-layout release-1.1-layout`` rebuilt the four-engine part's
released layouts.


1 Sign-Off Report
=================

.. code-block:: text

   PASS  bench        20 of 20 items passed, 69 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  lvs          26 of 26 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cocoon_rts40: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is R20's (SHA-256 1c246ff4...), and so are all of sign-off's
figures of the layout. Only the figures of the testbench differ, because the
bench at the release commit has the sharper ``lane_reset`` run of commit
c75b5e2: 99.66% of lines and 99.26% of branches covered (R20: 99.43% and
99.08%), and 90% of the control mutants caught (R20: 95%, with the same
draw and a proof that stops after about a minute). The workload run and its
figures are unchanged.

The own checks gave the same lines as in R20: the latency probe 32 cycles,
every clock within its limits, the Gray buses at 0.431 ns and 0.154 ns
(slow) and 0.175 ns and 0.056 ns (fast), the grid at 18.3% and 19.2% of its
current density limits, the scan shift passing, ``reset_noise`` open for the
two port nets as ``signoff/pending`` states, and ``reset_noise_uncoupled``
passing. The Gray bus table ``doc/gray_skew_report_cocoon_rts40.rst`` was
written anew and differs from R20's only in the commit that it names.


2 Hand-Off Views
================

``make views PART=cocoon_rts40`` wrote the views below into
``build/cocoon_rts40/views`` in 10 seconds, from the final database and
sign-off's parasitics of R21. Its ``MANIFEST`` names commit 58a9997, the
final DEF's hash and the sign-off verdict PASS. Each timing model was
written in a session with its own corner's views alone, and the models' first
output delay of ``tx_data[0]`` falls from 9.40 ns (slow) through 5.80 ns
(typical) to 3.98 ns (fast).

.. code-block:: text

   Hand-off views of cocoon_rts40 (top cocoon_rts), made at commit 58a9997
   Layout: build/cocoon_rts40/final/cocoon_rts.def, sha256 1c246ff42796ea83d9e462f3f5607e4ce3f48f5643137d76e52d5db215724b63
   Parasitics: build/signoff/cocoon_rts40/parasitics, sign-off verdict PASS
   cocoon_rts40.lef  cocoon_rts40.v  cocoon_rts40_power.v  cocoon_rts40_func.sdc  cocoon_rts40_scan.sdc
   cocoon_rts40_<corner>.spef and .lib for slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C

The views target of commit 58a9997 left the GDS and the DEF under their
flow names in ``build/cocoon_rts40/final``. Commit cfee05d copies them into
the views' folder as ``cocoon_rts40.gds`` and ``cocoon_rts40.def`` and lists
them in ``MANIFEST``. That target was tried in the clone of R21 on the same
layout: the GDS copy has the SHA-256 c7d8a1f7..., the DEF copy the final
DEF's, and every other view the same hash as before.


3 Release 1.1 Still Builds
==========================

``make release-1.0-layout release-1.1-layout`` in the same clone rebuilt
the four-engine part from synthesis, the layout of release 1.0 and the
metal-only ECO of release 1.1 in 1.3 minutes, and checked both final DEFs
against the hashes in ``eco/``:

.. code-block:: text

   sha256sum --check eco/release-1.0.sha256
   build/final/cocoon_rts.def: OK
   sha256sum --check eco/release-1.1.sha256
   build/eco_metal/final/cocoon_rts.def: OK

Release 1.0's final DEF therefore has R12's hash (4fe8fe4a...) and release
1.1's has R15's (e0f723f1...). CI makes the same check on every landing,
and checks that the step fails on a DEF with one line added.


4 Not Run Here
==============

The whole sign-off of the four-engine part was not run again at this
commit, and its stricter antenna deck neither. The four-engine layouts are
the signed-off ones by their hashes.

The stricter antenna deck ran on the five-engine part's GDS outside this
run, in the working checkout, on a GDS written from the same final DEF
(1c246ff4...): ``scripts/antenna_strict.py`` took 26.5 minutes and reported
``PASS antenna_strict: 0 markers over 31 rules``.
