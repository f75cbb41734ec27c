..  ---------------------------------------------------------------------------
..  r16_release_1_1.rst  Release run of release 1.1
..  ---------------------------------------------------------------------------

==================================
R16 Release Run of Release 1.1
==================================

``make eco-signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
65a4fce, the commit of release 1.1, with an empty build folder and an empty
HOME, 8 threads for every layout session and 10 jobs for sign-off. With
``--release`` the command allows nothing open and compares the run's figures
with those that R15 recorded in ``runs/signoff.csv``. The run took 1,463 s.

.. code-block:: text

   sha256sum --check eco/release-1.0.sha256
   build/final/cocoon_rts.def: OK
   noise_report: 4 flagged, build/eco_metal/start/noise.rpt
   noise_report: 2 flagged, build/eco_metal/noise.rpt
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 160 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  lvs          26 of 26 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cocoon_rts-eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks gave the same lines as in R15, with ``reset_noise`` open as
``signoff/pending`` lists, and ``make gray-report`` wrote the Gray bus report
again, now naming commit 65a4fce. ``make eco-views`` then wrote the hand-off
views in the same clone with an empty HOME, and their ``MANIFEST`` names
commit 65a4fce and the sign-off verdict PASS.

The run rebuilt R15's layout exactly: the release 1.0 layout with the DEF
that R12 signed off, and the ECO's final DEF with the same SHA-256 as R15's
(e0f723f1...). Of sign-off's figures only the RTL simulation time differs
(5.3 s against 6.7 s). Commit 8a0a894, between R15 and this run, changed
only the ECO's timing report and its picture script, and the DEF shows that
the layout did not change with it.

Not run in R16: the stricter antenna deck, which ran on a GDS of the same
final DEF (R15's record), and ``make retrain-long``, whose RTL is that of
release 1.0.
