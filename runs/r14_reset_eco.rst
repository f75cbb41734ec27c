..  ---------------------------------------------------------------------------
..  r14_reset_eco.rst  Metal-only ECO of the reset tree, release 1.1
..  ---------------------------------------------------------------------------

=====================================================
R14 Metal-Only ECO of the Reset Tree, Release 1.1
=====================================================

Release 1.0 left nets ahead of reset pins on the router's list of nets that
switching neighbours could flip. This record gives the cause, the metal-only
ECO that takes the reset tree's branches off that list, its attempts, and
R14, the first whole sign-off run of the ECO from a clean checkout:
``make eco-signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
0d1b3ff (attempt B below), with an empty build folder and an empty HOME, 8
threads for every layout session and 10 jobs for sign-off. R14 passed, and
showed that the ECO had moved the core clock's latest arrival by 27 ps.
Attempt D mended that, and R15 (``r15_release_1_1.rst``) signed it off.


1 What Was Flagged and Why
==========================

The router's report on the final database of release 1.0
(``tools/noise_report.tcl``, written to ``build/eco_metal/start/noise.rpt``)
lists four nets, given below with the coupled share of their capacitance
from the router's extraction.

===============================================  =========  ===========  ===========  ============
Net                                              Flagged    Total        Coupled      Routed wire
===============================================  =========  ===========  ===========  ============
``rst_n`` (port)                                 0.72       1,638.6 fF   0.0 fF       none
``test_mode`` (port)                             0.72       1,638.6 fF   0.0 fF       none
``reset_tree_repeater_1_1_5__00419__1_net2387``  0.68       207.2 fF     128.6 fF     1,769.6 um
``reset_tree_repeater_1_1_4__00419__1_net2386``  0.65       187.4 fF     108.6 fF     1,618.4 um
===============================================  =========  ===========  ===========  ============

R11 and R12 counted two nets at 0.68 of the supply, from the warning of the
routed repair stage. That stage comes before the final stage places the bond
pads, and the two port nets are flagged only once their bond pads are there.
Release 1.0 therefore had four flagged nets, not two.

The two tree nets are branches of the core domain's reset tree. Each joins a
``sg13g2_buf_16`` repeater 13 um above bank 3 (y = 726 um) to a
``sg13g2_buf_8`` leaf buffer below it (y = 495 um). The bank takes Metal1 to
Metal4 and the horizontal Metal5 straps, so no vertical layer crosses it. The
router led both branches north to y = 936 um, west past the end of the south
macro row at x = 680 um, down into the south band at y = 395 um and back
east, four times the length of the way through the 40 um gap east of the
bank. On that way 1,243 um and 1,267 um of the two branches ran within 1 um
of 44 and 45 other nets on the same layer. The strongest of them are the
register ring's hold and shift registers and the register file's frame and
response fields in the south band. Their clock, RCLK, is asynchronous to the
core, so no timing window keeps their edges apart from the reset. The
strongest are listed below, with the branches named by the ends of their
net names.

=========  =====================================  ==========  ============
Branch     Neighbour                              Coupling    Parallel run
=========  =====================================  ==========  ============
net2387    ``_00844_`` (D of ``hold_reg[39]``)    13.2 fF     251.5 um
net2387    ``net5281`` (frame address 11)         11.8 fF     213.7 um
net2387    ``u_reg_file.frame_data[1]``           5.1 fF      91.6 um
net2386    ``u_ring_if.hold_reg[42]``             7.6 fF      137.3 um
net2386    ``_00827_`` (D of ``hold_reg[32]``)    6.1 fF      111.3 um
net2386    ``u_reg_file.response_data[16]``       6.0 fF      43.2 um
=========  =====================================  ==========  ============

The parallel runs count wire of another net on the same layer within 1 um,
centre to centre, of the branch, measured from the DEF by
``scripts/parallel_runs.py``.

The two port nets have no routed wire. A port's net is the bond pad and the
pad's own pin, which join inside the pad cells, and the extraction gives
each 1,638.6 fF to ground and no coupling at all. Trials in a scratch
session of the router on the release database, each undone after it, showed
where the flag comes from. The session is not kept.

==============================================  ====================
Trial                                           ``rst_n``
==============================================  ====================
As built                                        0.72
Every other bond pad removed                    0.72
Its bond pad disconnected                       not flagged
A ``sg13g2_buf_4`` driving cell on the port     0.73
An input transition of 0.1 ns for 1.0 ns        0.72
==============================================  ====================

The router's figure rests on the bond pad itself, not on a neighbour, and
no wire of Metal1 to Metal5 reaches these nets. A second ECO with buffers
could not reach them either, because no cell can stand between the board
and the pad. Both stay flagged and are listed in ``signoff/pending`` under
the own check ``reset_noise`` with a reason that starts with 'tool:'. The
own check ``reset_noise_uncoupled`` stands in for it: it fails on a flagged
net that has coupled capacitance or routed wire.


2 The ECO
=========

``eco/reset_reroute.tcl`` reads the router's report, keeps the flagged nets
that have routed wire and works out each one's shortest way from the macro
boxes of the database. A way that crosses a macro row bends through the
nearest gap of the row or past its end, which gives 415.5 um and 462.4 um
through the gap east of bank 3. Each net gets a length limit of 1.3 times
that way (541 um and 602 um), under which the router routes it ahead of the
other nets and moves those that stand in the way. Its wires are taken off,
and an incremental global route and a detailed route lay it again with its
spacing rule of three times the normal spacing, with antenna repair by metal
alone. The script stops on any router or antenna violation and on any cell
that was added, removed, moved or changed. It writes the database, DEF,
netlists and extraction into ``build/eco_metal/final``, and ``flow/gds.py``
writes the GDS with seal ring and fill as for release 1.0. The ECO takes a
few seconds and the GDS about 7 minutes.

The attempts are listed below, each on the routed database of release 1.0.
The clock figure is the latest CORE_CLK arrival at the slow corner from
``scripts/clock_report.tcl`` on the ECO's own extraction, 2.154 ns on
release 1.0 in the same measure. The ports stay flagged in every attempt.

==  ==============================================  ============  =======  =========  ==========
..  Attempt                                         Branches      Tree     Rerouted   Clock
                                                                  nets
                                                                  flagged
==  ==============================================  ============  =======  =========  ==========
A   Fixed limit of 600 um, branches routed first    494, 497 um   none     37 nets    not run
B   Limit of 1.3 times the shortest way             494, 497 um   none     37 nets    2.161 ns
C   B, and the 811 clock nets also routed first     494, 497 um   none     37 nets    2.161 ns
D   B, with the branches kept to Metal2 to Metal4   485, 539 um   none     34 nets    2.154 ns
==  ==============================================  ============  =======  =========  ==========

Attempt A was a trial outside the flow. B was committed at 0d1b3ff and
signed off by R14 (section 3). Its DEF is the same as A's, since both
limits lie above the length that the router reached. Sign-off's extraction
of B moved the latest CORE_CLK register, the address register of bank 3
(``g_engine[3].u_coef_bank.memory_address[7]``), from 2.309 ns to 2.336 ns,
and the clock's skew from 0.503 ns to 0.530 ns. The branches had taken
Metal5 along the top and bottom edges of bank 3, where the core clock's
nets run on Metal5 too: ``clknet_6_10__f__00199_`` gained 5.15 fF of
coupling to one branch and ``clknet_2_0__f__00199_`` 2.21 fF to the other,
and the router moved three clock nets by 1.7 to 9.5 um to make way.
Attempt C routed the clock nets first as well and gave the same DEF as B,
because routing a net first does not hold one that is already routed.
Attempt D keeps the branches off Metal5, which leaves those clock nets
0.09 fF of coupling to the branches and their capacitance within 1 fF of
release 1.0, and the clock's latest arrival as it was. D is the committed
ECO (commit ebe9f63). No further metal-only attempt was made for the two
port nets, because they have no metal of their own to change.

The two branches before and after the ECO (attempt D) are shown below,
over the south macro row with bank 3 left of centre (``make
eco-pictures``).

.. image:: r14_branches.png
   :width: 800
   :alt: The two reset tree branches before (left) and after the ECO (right)

The figures of the two branches are listed below, before the ECO and after
attempt D, from the router's extraction with couplings and from the DEF.

=====================================  ==============  ==============
Figure                                 Release 1.0     ECO (D)
=====================================  ==============  ==============
Routed wire, net2387                   1,769.6 um      485.2 um
Routed wire, net2386                   1,618.4 um      539.8 um
Parallel run within 1 um, net2387      1,242.5 um      515.8 um
Parallel run within 1 um, net2386      1,267.0 um      617.8 um
Neighbours within 1 um, each           44, 45          30, 32
Total capacitance, net2387             207.2 fF        60.3 fF
Total capacitance, net2386             187.4 fF        66.3 fF
Coupled capacitance, net2387           128.6 fF        49.2 fF
Coupled capacitance, net2386           108.6 fF        52.5 fF
Strongest neighbour, each              13.2, 7.6 fF    4.7, 3.5 fF
Flagged, each                          0.68, 0.65      no
=====================================  ==============  ==============


3 Sign-off Run R14 (Attempt B)
==============================

R14 ran ``make eco-signoff SIGNOFF_FLAGS=--record`` in 2,588 s. Make
rebuilt the layout of release 1.0 from its unchanged scripts and checked its
final DEF against the hash that R12 signed off (``eco/release-1.0.sha256``):

.. code-block:: text

   sha256sum --check eco/release-1.0.sha256
   build/final/cocoon_rts.def: OK
   noise_report: 4 flagged, build/eco_metal/start/noise.rpt
   eco: reset_tree_repeater_1_1_5__00419__1_net2387, 1769.6 um of wire, shortest way 415.5 um, limit 541 um
   eco: reset_tree_repeater_1_1_4__00419__1_net2386, 1618.4 um of wire, shortest way 462.4 um, limit 602 um
   eco: 0 router violations, 0 antenna violations
   noise_report: 2 flagged, build/eco_metal/noise.rpt

Sign-off of ``signoff/cocoon_rts-eco.toml`` passed, with the frozen release
database and the ECO's goals:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 198 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  lvs          26 of 26 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

Every own check passed but ``reset_noise``, which is open in
``signoff/pending`` for the two port nets, and the Gray bus report was
written from the ECO's layout. Against R12, setup slack moved by less than
2 ps in every mode and corner, hold slack by less than 1 ps, and power, IR
drop and current density stayed the same to the figures given in the
README. The core clock's latest arrival and skew moved as given in section
2, and R14's figures were not kept, since R15 recorded those of attempt D.


4 Not Checked
=============

* The router's list is its own estimate. No check of sign-off measures
  crosstalk on reset nets, and no simulation with coupling was run.
* The port nets' flag was traced by trials in the router, not by a
  simulation of the board's driver, bond wire and pad.
* The stricter antenna deck was not run on the GDS of attempt B. R15's
  record gives its result on attempt D.
