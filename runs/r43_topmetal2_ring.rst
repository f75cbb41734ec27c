..  ---------------------------------------------------------------------------
..  r43_topmetal2_ring.rst  Core ring's TopMetal2 gap widened to 5 um
..  ---------------------------------------------------------------------------

=============================================
R43 and R44 Core Ring's TopMetal2 Gap at 5 um
=============================================

The core ring's VDD and VSS sides are 10 um wide. In releases 1.0 and 1.1
they are 4 um apart on both ring layers, TopMetal1 (west and east sides) and
TopMetal2 (south and north sides). The kit's rule TM2.bR asks 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um, so the south
and north sides break it over their whole run of 1,772 um. TopMetal1 has no
such rule. Sign-off's run of the kit's deck executes TM2.bR and marks
nothing there. The kit's rule measures a separation between the layer and
its wide part, which marks a narrow line beside a wide one but no gap
between two wide lines. The same formula, tried on the own deck's test
case, marked only the narrow-beside-wide gap.

Fix
===

``ring_spacing`` is now 4 um on TopMetal1 and 5 um on TopMetal2, for the
four-engine part. Only the outer ring's TopMetal2 sides move outward, by
1 um, and the ring's via stacks to the Metal1 rails on the TopMetal1 sides
stay where they were. The five-engine part keeps 4 um on both layers, so that release 2.2's
layout, which release 2.3 starts from and the 100 MHz grade holds, keeps
its hash.

The rule is run as an own deck of sign-off's ``drc`` check,
``signoff/rules/topmetal2_wide.drc``, in ``cocoon_rts.toml`` and
``cocoon_rts-eco.toml``. It measures the space of TopMetal2 over runs of
more than 50 um and keeps each gap with one side along a part wider than
5 um. A ``--only drc`` run of sign-off on release 1.0's GDS, with the deck
added, failed on it:

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 1505 s
         fail own/topmetal2_wide/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um,
         over a run of more than 50.0 um, is 5.0 um' at (1240.08, 1839.96) in cocoon_rts,
         (1240.08, 352.44) in cocoon_rts

``tests/cases/topmetal2_wide_case.py`` (in ``run_checks.sh --selftest``)
draws six cases and passes only when the deck marks the two that break the
rule, wide beside wide and narrow beside wide, at 4 um over 200 um and 60 um.
A deck that measures wide lines alone missed the narrow case, and one that
keeps every long gap also marked two narrow lines 4.26 um apart and two
narrow lines that end on a wide one.

Runs
====

R43 is ``make signoff SIGNOFF_FLAGS=--record`` and R44 ``make eco-signoff
SIGNOFF_FLAGS=--record``, one after the other on a fresh clone of commit
5ccc0e0 with an empty HOME. The synthesized netlist kept release 1.0's hash
(9d67be5b...). The final DEF before the ECO (0beb3580...) differs from
release 1.0's (4fe8fe4a...) only in the SPECIALNETS section. The outer ring's
two TopMetal2 sides lie 1 um further out, its two TopMetal1 sides and the 23
TopMetal1 stripes reach 1 um further to meet them, and the 50 TopVia2 arrays
on those crossings (46 on the stripes, 4 at the corners) move with them. Its
components, signal nets and the rest of its power grid are the same.

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1613 s
   SIGNOFF PASS cocoon_rts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 19 figures that R43 recorded are R12's to the last digit, so
``runs/signoff.csv`` did not change. Every own check passed, with R12's
lines: the Gray buses at 0.455 ns and 0.122 ns (slow) and 0.183 ns and
0.044 ns (fast), the grid at 33.7% (VDD) and 20.8% (VSS) of its current
density limits, the scan shift, and 52.7% utilization. The fill above Metal5
has R12's counts, 18,317 squares on TopMetal1 and 17,650 on TopMetal2.

R44 found the same two reset tree branches in the router's report of the new
layout and rerouted them as release 1.1's ECO did, under a limit of 541 um
and 602 um. Its final DEF (459c28a1...) differs from release 1.1's
(e0f723f1...) in the same SPECIALNETS lines alone. The frozen check held it
to R43's layout, and its 19 recorded figures are R15's.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 210 s
   PASS  drc          4 of 4 items passed, 1770 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cocoon_rts-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks gave R15's lines, with ``reset_noise`` open for the port nets
``rst_n`` and ``test_mode`` (its row in ``signoff/pending``) and
``reset_noise_uncoupled`` passing. The Gray bus table that it wrote,
``doc/gray_skew_report.rst``, differs from R16's only in the commit that it
names. The two runs took 33 and 35 minutes.

.. list-table:: Release 1.0 (R12) against R43
   :header-rows: 1

   * - Figure
     - R12
     - R43
   * - TopMetal2 ring gap
     - 4 um
     - 5 um
   * - Own deck, TM2.bR markers
     - 2
     - 0
   * - Setup slack, slow corner
     - +0.742 ns
     - +0.742 ns
   * - Hold slack
     - +0.074 ns
     - +0.074 ns
   * - Sign-off's ``drc`` items
     - 3 of 3
     - 4 of 4

Not run
=======

The stricter antenna deck was not run on the new GDS, whose Metal1 to
Metal5 are R12's and R15's. The five-engine part's layouts were not checked
against TM2.bR. Its power grid stage, built for the 100 MHz grade at commit
5ccc0e0, has the same 4 um gap on TopMetal2, at y = 352.44 um and
2,017.62 um over 1,772 um.
