..  ---------------------------------------------------------------------------
..  r22_release_1_1_rebuilt.rst  Release 1.1 signed off again after release 2.0
..  ---------------------------------------------------------------------------

===================================================
R22 Release 1.1 Signed Off Again after Release 2.0
===================================================

``make eco-signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
9898490, after release 2.0, with an empty build folder and an empty HOME, 8
threads for every layout session and 10 jobs for sign-off. It rebuilt the
four-engine part with the flow scripts that now also serve the five-engine
part, the layout of release 1.0, the metal-only ECO of release 1.1 and its
GDS, and signed off ``signoff/cocoon_rts-eco.toml`` against the record of
R15. The whole took 30.6 minutes.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 225 s
   PASS  bench        20 of 20 items passed, 79 s
   PASS  lvs          26 of 26 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cocoon_rts-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's final DEF has R12's hash (4fe8fe4a...) and the ECO's final DEF
R15's (e0f723f1...). The testbench is the sharper one of release 2.0, with
the same workload run, so the record held. The own checks gave R15's lines:
CORE_CLK within its limits, the Gray buses at 0.455 ns and 0.122 ns (slow)
and 0.183 ns and 0.044 ns (fast), the grid at 33.7% and 20.8% of its current
density limits, the scan shift passing, ``reset_noise`` open for the two
port nets and ``reset_noise_uncoupled`` passing. The Gray bus table that the
run wrote differs from ``doc/gray_skew_report.rst`` (R16) only in the commit
it names, and the repository keeps R16's.

The whole sign-off of release 1.0's own configuration was not run again.
