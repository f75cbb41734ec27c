..  ---------------------------------------------------------------------------
..  r15_release_1_1.rst  Sign-off of the metal-only ECO, release 1.1
..  ---------------------------------------------------------------------------

==============================================================
R15 Sign-off of the Metal-Only ECO from a Clean Checkout
==============================================================

R15 signs off release 1.1. ``make eco-signoff SIGNOFF_FLAGS=--record`` ran
on a fresh clone of commit ebe9f63, which holds attempt D of the ECO
(``r14_reset_eco.rst``), with an empty build folder and an empty HOME, 8
threads for every layout session and 10 jobs for sign-off. It took 2,803 s,
of which the layout of release 1.0 and the ECO took under two minutes, the
ECO's GDS 7 minutes and sign-off 38 minutes. The figures were written to
``runs/signoff.csv`` under the name ``cocoon_rts-eco``, beside those of
release 1.0.

Make first rebuilt the layout of release 1.0 and checked it against the
final DEF that R12 signed off, then ran the router's report, the ECO and the
report again:

.. code-block:: text

   sha256sum --check eco/release-1.0.sha256
   build/final/cocoon_rts.def: OK
   noise_report: 4 flagged, build/eco_metal/start/noise.rpt
   eco: rst_n has no routed wire and stays as it is
   eco: test_mode has no routed wire and stays as it is
   eco: reset_tree_repeater_1_1_5__00419__1_net2387, 1769.6 um of wire, shortest way 415.5 um, limit 541 um
   eco: reset_tree_repeater_1_1_4__00419__1_net2386, 1618.4 um of wire, shortest way 462.4 um, limit 602 um
   eco: 0 router violations, 0 antenna violations
   eco: reset_tree_repeater_1_1_5__00419__1_net2387 now has 485.2 um of wire
   eco: reset_tree_repeater_1_1_4__00419__1_net2386 now has 539.8 um of wire
   noise_report: 2 flagged, build/eco_metal/noise.rpt

Sign-off of ``signoff/cocoon_rts-eco.toml``, which includes the locked
limits, holds the ECO to the release database in its ``[frozen]`` table and
sets the ECO's goals of no cell added, removed, resized or moved:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed, 174 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       34 of 34 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      5 of 5 items passed, 498 s
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed, 524 s
   PASS  lvs          26 of 26 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 2256 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` passed on the netlist, the clock tree, the base layers with the
fill cells, the pins, the outline and the four layers from TopVia1 up. Its
figures, which the goals bound, are listed below.

==================  ======
Figure              R15
==================  ======
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       34
==================  ======

The own checks on the ECO's layout passed, and ``reset_noise`` is open for
the two port nets as ``signoff/pending`` lists. ``make gray-report`` wrote
``doc/gray_skew_report.rst`` from the ECO's layout.

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.455 ns, worst skew 0.122 ns
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.183 ns, worst skew 0.044 ns
   PASS     check_em                   check_em: VDD worst 33.7% of the limit; VSS worst 20.8% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged in build/eco_metal/final/cocoon_rts.odb: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets in build/eco_metal/final/cocoon_rts.odb, none with coupled capacitance or routed wire
   PASS run_checks


1 Against Release 1.0
=====================

The slack of every mode and corner is listed below against R12, from
sign-off's figures. No slack moved by more than 0.5 ps.

==============  ======  =============  =============  =============  =============
Check           Mode    R12, slow      R15, slow      R12, fast      R15, fast
==============  ======  =============  =============  =============  =============
Setup           func    +0.742 ns      +0.742 ns      +3.791 ns      +3.791 ns
Setup           scan    +7.964 ns      +7.964 ns      +8.245 ns      +8.245 ns
Hold            func    +0.252 ns      +0.252 ns      +0.074 ns      +0.074 ns
Hold            scan    +0.252 ns      +0.252 ns      +0.074 ns      +0.074 ns
==============  ======  =============  =============  =============  =============

The other figures that moved are listed below. Power, IR drop, current
density, the Gray buses, the RXCLK and RCLK trees, the cell count and area
and the latency stayed the same to the digits given in the README.

=========================================  ================  ================
Figure                                     R12               R15
=========================================  ================  ================
CORE_CLK insertion and skew (own, slow)    2.309, 0.503 ns   2.310, 0.504 ns
Wire length                                2,202,414 um      2,200,084 um
Wire capacitance, slow corner              379.71 pF         379.38 pF
Nets flagged by the router (own)           4                 2 (ports)
=========================================  ================  ================

The hand-off views were written from R15's layout and parasitics by ``make
eco-views`` in the same clone, with an empty HOME. Their ``MANIFEST`` names
commit ebe9f63, the ECO's final DEF (SHA-256 e0f723f1...) and the sign-off
verdict PASS. The stricter antenna deck (``make eco-antenna-strict``) found
no marker over its 31 rules in the ECO's GDS, built in the working folder
from the same final DEF.


2 Open and Not Checked
======================

* ``reset_noise`` is open: the router flags the port nets ``rst_n`` and
  ``test_mode`` at 0.72 of the supply from their bond pads alone
  (``r14_reset_eco.rst``, section 1), and ``reset_noise_uncoupled`` stands
  in for it.
* Sign-off's routing check held the nets with a non-default rule, the reset
  trees among them, to the LEF's spacing and not to their own rule's, as its
  note says. The rerouted branches keep their rule of three times the
  spacing as far as the router kept it, which was not measured.
* The release run with ``--release`` was not part of R15. It is R16
  (``r16_release_1_1.rst``).
