..  ---------------------------------------------------------------------------
..  r13_release.rst  Release run of release 1.0
..  ---------------------------------------------------------------------------

==================================
R13 Release Run of Release 1.0
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
2c63a9b, the commit of release 1.0, with an empty build folder and an empty home
folder, 8 threads for every layout stage and 10 jobs for sign-off. With
``--release`` the command allows nothing open and compares the run's figures
with ``runs/signoff.csv``, which the closing run R12 recorded. The run took
26.5 minutes from the empty build folder, 18 of them for DRC.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          26 of 26 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cocoon_rts: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed on the same layout, as in R12, and ``make gray-report``
wrote the Gray bus report again, now naming commit 2c63a9b. ``make views``
then wrote the hand-off views from this run, also with the empty home
folder.

The run rebuilt R12's layout exactly. The final DEF has the same SHA-256
(4fe8fe4a...), and the GDS differs from R12's only in its time stamps (the
library's and 406 structures' start records). Of sign-off's 128 figures
only the RTL simulation time differs (6.6 s against 6.0 s), so every figure
of R12's record, its worst paths, and the stricter antenna deck's result on
R12's GDS hold for the release. Release 1.0 is commit 2c63a9b. A tag made
on it after this run was not kept, because only the branch lands, so the
releases are named by commit in ``doc/releases.rst``.

Not run in R13: the stricter antenna deck (run on R12's GDS, whose content
is the same) and ``make retrain-long``, which ran at b9ec660 on the release's
RTL. The bench has changed since only in the ``late_marker`` run and in an
option of its lane sources that the retrain run leaves off.
