..  ---------------------------------------------------------------------------
..  r17_release_1_0_rebuilt.rst  Release 1.0 signed off again after 1.1
..  ---------------------------------------------------------------------------

=============================================
R17 Release 1.0 Signed Off After Release 1.1
=============================================

Release 1.1 split the sign-off configuration of the chip into the settings
that every layout shares (``signoff/cocoon_rts.common.toml``) and the files
of each layout, and changed the Makefile and the own checks around the ECO.
R17 shows that release 1.0 is still built and signed off as before:
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit cf6882b,
with an empty build folder and an empty HOME, 8 threads for every layout
stage and 10 jobs for sign-off. It took 1,467 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cocoon_rts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS run_checks
   PASS gray_report: 8 buses at 2 corners, worst bit 0.455 ns, worst skew 0.122 ns, written to build/reports/gray_skew_report.rst

The final DEF has R12's SHA-256 (4fe8fe4a...), the record of R12 was met,
and of sign-off's figures only the RTL simulation time differs from R13's
(6.1 s against 6.6 s). The own checks passed on the layout, and the Gray bus
table of release 1.0 went into the build folder, so the committed report
stays that of release 1.1.

Not run in R17: the hand-off views of release 1.0 and the stricter antenna
deck, whose results for this layout are those of R13 and R12.
