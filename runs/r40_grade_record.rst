..  ---------------------------------------------------------------------------
..  r40_grade_record.rst  Record run of the 100 MHz grade, release 3.0
..  ---------------------------------------------------------------------------

=====================================================
R40 Record Run of the 100 MHz Grade, Release 3.0
=====================================================

R40 was ``make signoff PART=cocoon_rts40-100 SIGNOFF_FLAGS=--record`` on a
fresh clone of commit faebb3a beside the locked limits, with an empty HOME,
8 threads for the layout sessions and 10 jobs for sign-off. It built the
grade from the RTL to the GDS, ran sign-off of
``signoff/cocoon_rts40-100.toml`` in full, the own checks on the layout, the
floorplan check and the Gray bus report. Its final DEF has the SHA-256
85ef25e0..., the same as the working copy's layout that the partial runs
after R39 timed.

.. code-block:: text

   SIGNOFF OPEN cocoon_rts40-100 (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record
   PASS run_checks

The one open check is the locked limit on the longest maximum delay
(section 3). Every own check passed but ``reset_noise``, open on its row as
for every part. The record check wrote the run's 20 figures to
``runs/signoff.csv``, the grade's first.


1 Layout
========

Synthesis for 10 ns gave 35,942 cells with 4,942 flops. The layout keeps
release 2.2's core of 1,740 x 1,629.18 um and die of 2,480 x 2,370 um, and
placed at 54.9% (band 50% to 57%). The floorplan check found die, core, the
six macros and the order of the 54 pads equal to release 2.2's outline. The
40 spare clusters stood by release 2.2's rules, with one grid point moved by
50 um clear of a unit cluster. The global route ended with 1,488 gcell edges
over their adjusted capacity by 4,225 tracks, all with free tracks (release
2.2: 1,684 edges, 5,512 tracks), and the detailed route with no violation.

The stages that the grade changes did the following.

* Clock tree. The transmit branch tapped ``clknet_6_45__f__00231_`` (2.428 ns
  against the registers' median of 2.312 ns), an ungated net. The core reset
  synchronizer's two flops stand beside the ``rst_n`` pad on the reset
  tree's root buffer.
* Transmit chains. One corner a session, the chains took 3 + 3 + 3 cells
  (``tx_data[0]``), 5 + 2, 4 + 4 and 4 + 4 of the chain, trim and fine
  kinds, for an expected hold of +0.197 to +0.224 ns at the fast corner and
  setup of +0.106 to +0.142 ns at the slow corner in the placement estimate,
  which is +0.16 ns or more at each end after the offsets to sign-off.
* ECO stage. Hold repaired again on the extracted wires with 80 cells
  added, resized or moved, and the CORE_CLK spread of the registers 0.367 ns
  in the flow's extraction.


2 Figures
=========

The timing at the grade's constraints, from sign-off's extraction with 5%
derates, is below.

=========================================  ====================  ====================
Figure                                     Slow corner           Fast corner
=========================================  ====================  ====================
Worst setup at CORE_CLK flops              +0.106 ns             +5.967 ns
Latch borrow of the coefficient copies     1.432 of 5.798 ns     0.763 of 5.747 ns
Worst setup at TXCLK (transmit outputs)    +0.217 ns             +2.735 ns
Transmit window, landing after TXCLK       4.383 ns at the       1.007 ns at the
                                           latest                earliest
Worst setup at RCLK flops, ``ring_out``    +15.211, +12.111 ns   +18.233, +16.005 ns
Worst setup at RXCLK0 to 3                 +16.215 ns            +16.326 ns
Hold                                       +0.287 ns             +0.044 ns
Recovery at the core reset synchronizer    +2.435 ns             +1.466 ns
Removal at the core reset synchronizer     +2.921 ns             +4.060 ns
=========================================  ====================  ====================

The reset figures come from ``make reset-window PART=cocoon_rts40-100`` on the
same layout and its own sign-off parasitics, which give sign-off's recovery
slack to the picosecond. The release arrives 9.277 ns after the edge at the
slow corner and is taken on the edge at 10 ns. The slow corner's worst
flop path is the register file's read (``response_data[25]``), the class of
the trial, now 13 cells with resized drivers.

The own checks gave CORE_CLK insertion 2.595 ns and skew 0.457 ns (rising
edge, 4,435 registers), RXCLK insertion at most 2.192 ns (falling-edge
flops) and skew at most 0.062 ns, RCLK skew 0.127 ns, Gray buses at most
0.516 ns a bit and 0.117 ns of skew (slow), latency 32 cycles at 10 ns,
scan chains of 1,236, 1,236, 1,236 and 1,234 flops, 40 intact spare
clusters with 7 within 150 um of the profile sequencer, current density at
20.6% (VDD) and 20.1% (VSS) of the limit, and the router's crosstalk list
with the ports ``rst_n`` and ``test_mode`` only. Core power at the
workload is 34.39 mW (56.28 mW less 21.89 mW in the pads) against the goal
of 41.0 mW, and the IR drop 0.29% (3.49 mV).

The trial's classes, judged again on this layout with ``scripts/speed_trial.tcl``
on the run's own output, leave no failing endpoint at either corner. Below
0.3 ns at the slow corner stand one register file path (+0.106 ns) and the
four transmit outputs (+0.217 to +0.249 ns). The Doppler phase path is above
0.3 ns.

============================  ============================  ============================
Class (R37)                   Release 2.2's layout (R37)    Grade's layout (R40)
============================  ============================  ============================
Transmit outputs              -0.772 ns, 4 fail             +0.217 ns
Register file read            -0.574 ns, 12 fail            +0.106 ns
Core reset synchronizer       -0.118 ns (recovery), 2 fail  +2.435 ns
Doppler phase accumulator     -0.019 ns, 1 fails            above +0.3 ns
Hold, fast corner             +0.046 ns                     +0.044 ns
============================  ============================  ============================


3 Open Items
============

* ``sdc``: the locked limit on the longest ``set_max_delay`` is 8.0 ns, and
  the grade's bound on the paths from ``rst_n`` to the lane and ring reset
  synchronizers reads 17.0 ns, because ``rst_n`` is timed against CORE_CLK
  with a 9.0 ns input delay and a bound from a clocked port takes that in.
  The paths meet it. The row in ``signoff/pending`` gives the reason, and
  the release stays not signed off while the limit stands.
* ``reset_noise``: the router flags the port nets ``rst_n`` and
  ``test_mode`` at 0.72 of the supply from their bond pads alone, as in
  every release. ``reset_noise_uncoupled`` passed in its place.
* Coverage and mutants ran on release 2.2's RTL, which the grade keeps,
  with the bench at 10 ns: lines 99.68%, branches 99.28%, 26 of 30 mutants
  caught over all modules and 15 of 20 in control logic (one more proved
  equivalent). The nine survivors (in ``coef_copy.v``, ``coef_memory.v``,
  ``coef_bank.v`` twice, ``retrain_control.v``, ``doppler.v``,
  ``lane_rx.v`` twice and ``echo_path.v``) are listed in the run's report.
  The draw differs from release 2.2's runs, and these survivors were not
  given new tests in this release.
* The stricter antenna deck was not run on this GDS.

The run took about 47 minutes, of which the DRC deck took 37.
