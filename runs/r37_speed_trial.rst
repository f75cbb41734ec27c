..  ---------------------------------------------------------------------------
..  r37_speed_trial.rst  Release 2.2's layout timed at 100 MHz
..  ---------------------------------------------------------------------------

==========================================
R37 Trial of the 100 MHz Grade on 2.2
==========================================

R37 is the trial of the 100 MHz grade (Specification, section 16.4): sign-off's
timing of release 2.2's routed layout against the grade's limits and
constraints, with the failing endpoints sorted into classes. It ran as ``make
speed-trial PART=cocoon_rts40-100`` in the working copy at commit ac58d2f,
which rebuilt nothing, checked release 2.2's final DEF against R30's hash
(``build/cocoon_rts40/final/cocoon_rts.def: OK``), ran ``signoff run
signoff/cocoon_rts40-100.toml -D layout=build/cocoon_rts40`` with the
timing, parasitics and constraint checks (8 jobs, into
``build/cocoon_rts40-100/trial``) and then ``scripts/speed_trial.tcl`` at
each corner in a session of its own on sign-off's DEF and parasitics.


1 Failing Endpoints
===================

At the slow corner 19 endpoints fail in five classes. The fast corner has
none (worst hold +0.046 ns). Depth counts the cells after the launch, and
the wire share is the part of the data path's delay in wire arcs, a
driver's delay into its load counting as cell delay.

=================================  ================================  =====  ========  =======  ======
Start unit                         End unit                          Count  Worst     Depth    Wire %
=================================  ================================  =====  ========  =======  ======
u_tx_lane                          ``tx_data[2:0]`` (output setup)   3      -0.772    10-11    0
u_tx_lane                          ``tx_frame`` (output setup)       1      -0.608    10       0
u_reg_file                         u_reg_file                        12     -0.574    13-16    2-4
``rst_n`` (recovery)               u_reset_sync_core                 2      -0.118    28       3-4
u_echo_control                     u_doppler (``phase[31]``)         1      -0.019    47       1
=================================  ================================  =====  ========  =======  ======

Fifteen more endpoints have less than 0.3 ns: six from the coefficient banks
into the engines (worst +0.014 ns, depth 34 to 41), eight in the register
file (+0.030 ns) and one into its step clock gate (+0.120 ns).

The classes and their causes are as follows.

* Transmit outputs. The data land 5.150 to 5.372 ns after the TXCLK edge at
  the slow corner, against 4.60 ns, because the chain was sized for the
  window at 87.5 MHz. At the fast corner they land 1.313 to 1.415 ns after
  it, inside. The chain is resized for the grade (Specification, section
  16.3).
* Register file, from ``frame_address[10]`` to the response data and
  ``retrain_start_reg[0]``. Not deep: the worst path spends 1.38 ns in the
  address flop driving 241 fF and 1.76 ns in a ``sg13g2_nand3_1`` driving
  154 fF with a 2.1 ns edge, which costs 0.71 ns of setup time at the
  capturing flop. The placement estimate shows this path at +1.668 ns, so
  only the extracted wires show the miss. A repair on sign-off's
  parasitics resizes six cells (below).
* Core reset synchronizer. The release runs through the reset tree's 3.3 ns
  of repeaters to the synchronizer at (880, 507) um. The grade places it
  beside the ``rst_n`` pad on the pad's own net (Specification, section
  16.2).
* Doppler phase accumulator (``phase[31]``), 47 cells deep and 19 ps short.
  This is the one class deep in logic, the 32-bit add of the one-cycle
  phase loop behind the run and datapath reset controls. Synthesis of
  release 2.2 mapped it for 11.43 ns. The grade's own synthesis maps it for
  10 ns, and the class is first judged there, in R38, before any retiming.

The layout with the RTL of release 2.2 at 10 ns is that of R38, where every
class is judged again.


2 Transmit Window
=================

The landing times of the data after the TXCLK edge at the pins, on release
2.2's chain, are listed below. The window is 0.85 to 4.60 ns.

===============  ============  ============  ==========================
Pin              Slow, late    Fast, early   Result
===============  ============  ============  ==========================
``tx_data[0]``   5.372         1.415         late by 0.772 ns at slow
``tx_data[1]``   5.238         1.357         late by 0.638 ns at slow
``tx_data[2]``   5.150         1.313         late by 0.550 ns at slow
``tx_frame``     5.208         1.330         late by 0.608 ns at slow
===============  ============  ============  ==========================

The delays of the unshared clock and data segments of ``tx_data[0]``,
which section 16.3 of the Specification lists, come from the same run's
``output_setup`` and ``output_hold`` paths.


3 Area of the Repair
====================

``scripts/speed_trial.tcl`` also ran ``repair_timing -setup`` with a margin
of 0.05 ns on release 2.2's routed database in memory, at the slow corner,
with the transmit outputs and the ``rst_n`` paths left out. The estimates
are below. Hold was not timed again, and nothing was written.

=========================  ================  =================  ==========================
Parasitics                 Cells             Area               Worst setup slack after
=========================  ================  =================  ==========================
placement estimate         34 added, 715     -187 um2           +0.668 ns (nothing fails
                           resized                              before the repair)
sign-off's extraction      6 resized         +15 um2            +0.068 ns (13 fixed)
=========================  ================  =================  ==========================

The six cells are the address flop (``sg13g2_sdfrbpq_1`` to ``_2``), a
fanout buffer and four gates on the same paths. No retiming was needed for
these classes, so the repair takes no measurable area and release 2.2's
54.8% stays within the grade's band. The layout of R38 placed at 54.9%.


4 Reset Window of the Released Parts
====================================

``make reset-window`` timed the path from ``rst_n`` to the core reset
synchronizer of releases 2.2 and 1.0 against the grade's window (input delay
5.0 ns minimum and 9.0 ns maximum against CORE_CLK at the pins), at their
own period of 11.4286 ns, on their own constraints with the ``rst_n``
exceptions removed and on their sign-off parasitics, one corner a session.
Neither release was changed. Recovery is against the next edge and removal
against the launching edge.

=========  ======  ============  ============  ============  ================
Release    Corner  Recovery      Removal       Insertion     Next edge taken
=========  ======  ============  ============  ============  ================
2.2        slow    +1.268 ns     +5.142 ns     2.659 ns      yes
2.2        fast    +1.773 ns     +4.988 ns     1.199 ns      yes
1.0        slow    +0.592 ns     +5.911 ns     1.871 ns      yes
1.0        fast    +1.330 ns     +5.468 ns     0.804 ns      yes
=========  ======  ============  ============  ============  ================

Both released parts take the release on the next edge at both corners at
87.5 MHz, so their pad-to-pad delay does not move with the release inside
the window. No miss is listed against them. At 10 ns the same path of
release 2.2 misses recovery by 0.118 ns at the slow corner, as section 1
shows.
