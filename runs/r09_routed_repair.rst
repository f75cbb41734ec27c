..  ---------------------------------------------------------------------------
..  r09_routed_repair.rst  Repair on the routed database
..  ---------------------------------------------------------------------------

=================================
R09 Repair on the Routed Database
=================================

The last electrical misses of R08 were fixed by a stage of its own on the
routed database (``flow/eco.tcl``, commit ebcdb04). It extracts the routed
wires, repairs slew and load against limits 20% below the Liberty's and the
constraints' (the slow corner's wires carry 12% more capacitance than the
flow's nominal extraction), legalizes the new and resized cells, and routes
again only the nets whose cells changed.

A first try with 10% margins changed one cell and left the misses, because
the nets were below the tighter limit only at nominal. With 20% it resized 7
cells and added 15 buffers in 15 nets, and the router then left no violation:

.. code-block:: text

   eco: 22 cells added, resized or moved
   eco: 0 router violations
   eco: 0 antenna violations

Sign-off's electrical and slack checks on that layout (a run of those two
checks only, in a build folder of its own) then passed:

.. code-block:: text

   PASS  electrical   (all items but the pending row, which was then removed)
   PASS  slack        36 of 36 items passed
   figures: period_ns=11.429 setup_slack_ns=0.71442 hold_slack_ns=0.053387

The whole sign-off run on the rebuilt layout with this stage is R10.
