..  ---------------------------------------------------------------------------
..  r45_five_engine_topmetal2_ring.rst  Five-engine core ring at 5 um
..  ---------------------------------------------------------------------------

========================================================
R45 to R47 Five-Engine Core Ring's TopMetal2 Gap at 5 um
========================================================

The five-engine part, release 2.3's change on it and the 100 MHz grade kept
the core ring's VDD and VSS sides 4 um apart on both ring layers, after the
four-engine part had moved its TopMetal2 sides to 5 um (R43). Each side is
10 um wide, so the south and north sides break the kit's rule TM2.bR over
their whole run of 1,772 um, at y = 352.44 um and 2,017.62 um. The part's
settings set the gap to 4 um on purpose, to keep release 2.2's hash, and its
three sign-off configurations did not run the own deck that marks the rule,
so their ``drc`` check passed these layouts.

Failing case
============

Commit 5a09de2 adds the own deck ``signoff/rules/topmetal2_wide.drc`` to
``[decks]`` of ``cocoon_rts40.toml``, ``cocoon_rts40-eco.toml`` and
``cocoon_rts40-100.toml`` and changes no layout. In a clone of that commit
``make gds`` built the three layouts with the final DEFs of release 2.2
(cf96bc62...), release 2.3 (b1e94427...) and R40's layout of release 3.0
(85ef25e0...). ``signoff run ... --only drc`` failed on each of them with
the same two markers, after 1,979 s, 2,084 s and 1,980 s:

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 1979 s
         fail own/topmetal2_wide/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um,
         over a run of more than 50.0 um, is 5.0 um' at (1240.08, 2017.62) in cocoon_rts,
         (1240.08, 352.44) in cocoon_rts

Fix
===

Commit ec972ff removes the part's own ``ring_spacing``, so all three
configurations take the shared setting, 4 um on TopMetal1 and 5 um on
TopMetal2. The outer ring's TopMetal2 sides move out by 1 um, its
TopMetal1 sides and the TopMetal1 stripes reach 1 um further to meet them,
and the 50 TopVia2 arrays on those crossings move with them, as in R43.

Every stage up to detailed routing then differs from release 2.2's only in
these 154 SPECIALNETS lines. The flow's ECO stage,
whose repair and clock balancing read the extraction of the routed wires,
sized two buffers of the RXCLK2 tree one step larger
(``clkbuf_0__00263_`` to ``sg13g2_buf_8``, ``clkbuf_leaf_12__00263_`` to
``sg13g2_buf_4``) and rerouted the seven nets of that tree. Its count of 45
cells added, resized or moved is release 2.2's. The final DEF (1741537a...)
differs from release 2.2's in those lines and in the fillers beside the two
buffers, 274 lines in all. It is held by ``eco/start_cocoon_rts40.sha256``,
which the change of release 2.3 checks before its first edit. The grade's
outline reference was written again from it, and only its header line,
which names the DEF's hash, changed.

Runs
====

R45, R46 and R47 are ``make signoff`` with ``SIGNOFF_FLAGS=--record`` and
``PART=cocoon_rts40``, ``cocoon_rts40-eco`` and ``cocoon_rts40-100``, one
after the other on a fresh clone of commit ec972ff beside the locked
limits, with an empty HOME, 8 threads for the layout sessions and 10 jobs
for sign-off.

R45 ended in SIGNOFF PASS in 44 minutes, the own deck marking nothing:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 2130 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cocoon_rts40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its timing is R30's: setup +0.814 ns at the core clock's flops, +0.614 ns at
``tx_data[0]``, +14.552 ns at the ring's flops, +21.441 ns or more at the
lanes, hold +0.046 ns at the fast corner, and the copies' latches borrow
1.283 ns of 6.574 ns. Of the 20 recorded figures, four changed:

.. list-table:: Release 2.2 (R30) against R45
   :header-rows: 1

   * - Figure
     - R30
     - R45
   * - TopMetal2 ring gap
     - 4 um
     - 5 um
   * - Own deck, TM2.bR markers
     - 2
     - 0
   * - Cell area
     - 696,831 um2
     - 696,846 um2
   * - Core power at the workload
     - 30.4845 mW
     - 30.4851 mW
   * - Wire length
     - 2,795,310 um
     - 2,795,320 um
   * - Lanes' worst insertion, rising and falling edge (own)
     - 0.988 ns and 2.051 ns
     - 0.980 ns and 2.063 ns, both RXCLK2
   * - Gray buses of lane 2, skew slow and fast (own)
     - write 0.156 ns and 0.055 ns, read 0.042 ns fast
     - write 0.151 ns and 0.053 ns, read 0.041 ns fast

The own checks passed but ``reset_noise``, whose 'tool:' row stays open for
the port nets ``rst_n`` and ``test_mode``. The core clock's insertion and
skew (2.965 ns and 0.457 ns), RCLK's skew (0.152 ns), the current density
(VDD 14.8%, VSS 22.9% of the limit), utilization (54.8%), the latency probe
(32 cycles), the scan shift and the spare check gave R30's lines.

R46 rebuilt R45's layout with its hash and made release 2.3's change on it
with the same five spare cells of cluster c01. It ended in SIGNOFF PASS in
46 minutes, with the frozen check holding it to R45's layout and no cell
added, removed, resized or moved:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 186 s
   PASS  drc          4 of 4 items passed, 2279 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cocoon_rts40-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its final DEF (78d2c153...) differs from release 2.3's in the same 274
lines. The paths through the change on sign-off's parasitics are R34's:
setup +3.283 ns and hold +0.556 ns at the slow corner, hold +0.195 ns at
the fast one. The same netlist failed equivalence with release 2.2's
synthesis on the six profile registers, as it must. Its recorded figures
moved as R45's did (cell area 696,846 um2, core power 30.4897 mW against
R34's 30.4891 mW), and the own checks gave R34's lines but the same figures of
RXCLK2 and lane 2's Gray buses, with ``reset_noise`` open as before.

R47 built the grade from its RTL with the new ring. Its final DEF
(0b5a9936...) differs from R40's (85ef25e0...) only in the same 154
SPECIALNETS lines, since its ECO stage made the same choices as R40's. It
ended as R40 did, in SIGNOFF OPEN on the locked limit of the longest
maximum delay alone (its rows in ``signoff/pending``), in 49 minutes:

.. code-block:: text

   OPEN  sdc          26 of 27 items passed, 178 s
   PASS  drc          4 of 4 items passed, 2286 s
   SIGNOFF OPEN cocoon_rts40-100 (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

Its 20 recorded figures are R40's to the last digit, so the grade's rows of
``runs/signoff.csv`` did not change, and its own checks gave R40's lines,
the outline check among them, with ``reset_noise`` open as before. Its Gray
bus table differs from R40's only in the commit that it names. The tables
of R46 and R47 name commit ec972ff "with uncommitted changes", because the
clone then held the tables, pictures and ``runs/signoff.csv`` that the runs
before had written. No source file of the clone was changed.

Not run
=======

The stricter antenna deck was not run on the new GDS. Their Metal1 to
Metal5 are those of releases 2.2, 2.3 and R40's layout but for the RXCLK2
tree's seven nets. No hand-off views were written from these layouts,
which are not a release.
