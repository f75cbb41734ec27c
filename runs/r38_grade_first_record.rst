..  ---------------------------------------------------------------------------
..  r38_grade_first_record.rst  First record run of the 100 MHz grade
..  ---------------------------------------------------------------------------

==============================================
R38 First Record Run of the 100 MHz Grade
==============================================

R38 was ``make signoff PART=cocoon_rts40-100 SIGNOFF_FLAGS=--record`` on a
fresh clone of commit ac58d2f beside the locked limits, with an empty HOME.
It built the grade's layout from the RTL in about four minutes and stopped
before sign-off, at the router's report of the reset nets that switching
neighbours could flip.

.. code-block:: text

   Error: noise_report.tcl, 70 noise_report: the first trial counted 3 nets, the trials named 2: rst_n test_mode

The same layout had been timed by partial sign-off runs in the working copy
(``--only slack,clocks,electrical,sdc,constrained,exceptions,parasitics,corners``
with its own ``--out``, final DEF 76c763fd...), which give the figures
below.


1 Causes
========

The third net was a branch of the core reset tree. This layout moved the
whole core reset synchronizer, its bypass multiplexer included, to the
``rst_n`` pad at the south-west. The multiplexer drives the core reset
tree, so the tree's root moved about 500 um west, and one of its branches
(``reset_tree_repeater_2_0_3__01545__1_net3103``, from above bank 3 to a
buffer below it) was routed round the south macro row's end, 1,595 um of
wire against about 290 um between its ends. With the synchronizer's loads on
the pad's own net, the report's trials could not name it. With them on the
tree's root buffer (a working-copy run), the report named it at 0.65 of the
supply with 101.5 of 187.7 fF coupled.

Hold at the fast corner was +0.001 ns in sign-off, where the flow's final
timing read +0.018 ns.

================================  ==================  ==================
Figure (partial sign-off)         First layout        After the fixes
================================  ==================  ==================
Hold, fast corner                 +0.001 ns           +0.088 ns
Hold, slow corner                 +0.169 ns           +0.262 ns
Transmit output setup, slow       +0.214 ns           +0.222 ns
Transmit output hold, fast        +0.152 ns           +0.150 ns
Recovery at the core reset        +2.618 ns (slow),   +2.590 ns (slow),
synchronizer                      +1.578 ns (fast)    +1.562 ns (fast)
Reset nets flagged by the router  3                   2 (``rst_n`` and
                                                      ``test_mode``)
================================  ==================  ==================


2 Fixes
=======

* Only the synchronizer's two flops move to the pad (setting
  ``reset_sync_at_pad`` of the grade), on the reset tree's root buffer
  there. The bypass multiplexer stays where placement put it, so the core
  reset tree is built from the same place as in release 2.2.
* The ECO stage repairs hold again on the extracted wires with a margin of
  0.05 ns (setting ``eco_hold_margin``), which added or resized 71 cells.

Both are selected by the grade's settings. Releases 1.0 and 2.2 were built
again after the change and kept their final DEF hashes. The record run R39
follows on commit 8074a9e.

Two items stand open in ``signoff/pending`` on every layout of the grade:
sign-off's extraction reads the spare tie net ``spare_c34_lo_2`` in two
pieces (a 'tool:' row, with the own check ``split_nets`` in its place), and
the locked limit of 8.0 ns on the longest ``set_max_delay`` counts the
17.0 ns that the bound on the lane and ring reset paths reads from the core
clock edge (Specification, section 16.2).
