..  ---------------------------------------------------------------------------
..  r41_release_3_0.rst  Release run of release 3.0
..  ---------------------------------------------------------------------------

================================
R41 Release Run of Release 3.0
================================

R41 was ``make signoff PART=cocoon_rts40-100 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit cb6d233, the release commit, beside the locked limits,
with an empty HOME. It rebuilt the grade from the RTL, ran sign-off with the
release bars, the own checks, the floorplan check and the Gray bus report,
and then the releases before it and the hand-off views, in the same clone.

.. code-block:: text

   FAIL  sdc          26 of 27 items passed, 159 s
           fail limits/func: set_max_delay: 17 (at most 8) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL cocoon_rts40-100 (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults
   PASS run_checks

The final DEF is R40's (SHA-256 85ef25e0...), and every figure that the
record check compares lies within 2% of R40's. A release allows no open
item, so the one check that R40 left open on its pending row, the locked
limit of 8.0 ns on the longest maximum delay against the grade's 17.0 ns
from the clock edge on the lane and ring reset paths, fails here. Every
other check passed, the DRC deck without its extra rules, which sign-off
leaves out of a release of over 10,000 cells (R40 ran them and passed).
Every own check passed but ``reset_noise``, open on its row. Release 3.0
is therefore released from this layout but not signed off, as the
README says.


1 Releases Before
=================

In the same clone, ``make release-1.0-layout release-1.0-hash-case
release-1.1-layout release-2.0-layout release-2.1-layout release-2.2-layout
release-2.3-layout`` rebuilt release 1.0's netlist and final DEF and release
1.1's final DEF from this checkout, and releases 2.0, 2.1, 2.2 and 2.3 each
from its own commit (58a9997, 60d2f5b, f17302b, d16e4b7) in a fresh clone.
Every one matched its hash in ``eco/``, and the hash case failed as it must
on a changed DEF. ``signoff run --only lock`` passed for all five
configurations with their own ``--out``, and ``signoff lock`` gave LOCK PASS.


2 Hand-Off Views
================

``make views PART=cocoon_rts40-100`` wrote the grade's views from this
layout and sign-off's parasitics of this run, each corner's timing model in
a session of its own. The MANIFEST names commit cb6d233, the final DEF
85ef25e0... and the verdict FAIL of the release bars. The timing models
differ by corner as they must: the first entry of ``tx_data[0]``'s rise
table is 3.696 ns (fast), 5.383 ns (typical) and 8.710 ns (slow).

The sign-off run took about 28 minutes, of which the DRC deck took 15, beside a CI run in another clone.
