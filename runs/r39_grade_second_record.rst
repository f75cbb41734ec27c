..  ---------------------------------------------------------------------------
..  r39_grade_second_record.rst  Second record run of the 100 MHz grade
..  ---------------------------------------------------------------------------

===============================================
R39 Second Record Run of the 100 MHz Grade
===============================================

R39 was ``make signoff PART=cocoon_rts40-100 SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 8074a9e beside the locked limits, with an empty HOME.
The layout, its GDS and the router's crosstalk report (``rst_n`` and
``test_mode`` only) were built, and sign-off ran in full. It failed.

.. code-block:: text

   ERROR power        0 of 1 items passed, 59 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=10.0, ...
   FAIL  equiv        4 of 6 items passed, 311 s
           fail outputs: 1 of 6 outputs differ from the synthesised netlist: tx_clk
           fail registers: 4 of 6103 registers' next states differ from the synthesised netlist: u_core.u_echo_path.u_tx_lane.tx_data[0], ...
   FAIL  gatesim      12 of 24 items passed, 391 s
           fail final/test=workload,period_ns=10.0: fails from seed1, seed2, seed3, ones: BENCH FAIL no tx_frame within 64 core cycles of the rst_n release ...
   FAIL  rtl          4 of 6 items passed, 412 s
           fail outputs: 4 of 6 outputs differ from the RTL: tx_clk, tx_data[0], tx_data[1], tx_data[2]

Lock, design, bench at 10 ns, coverage, mutants, size, structure,
crossings, placement, macros, grid, routing, antenna, DRC, LVS and the
timing checks passed, with the slack figures of the working-copy layout in
R38's table. The goals check stopped on the missing core power figure.
Parasitics and the constraint check stayed open on their pending rows. Of
the own checks, the clock report failed with CORE_CLK skew 0.638 ns at the
slow corner, since the transmit flops hung on the gated net; every other
own check passed, with ``reset_noise`` open on its row.

.. code-block:: text

   SIGNOFF FAIL cocoon_rts40-100 (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, goals; open: parasitics, sdc


1 Causes
========

* The transmit branch. The clock tree stage hangs the transmit flops and
  the ``tx_clk`` pad on a buffer of their own and moves that buffer to the
  tree net whose arrival comes nearest the registers' median. At 10 ns the
  nearest was ``clknet_0__00279_``, the output of the Doppler phase
  accumulator's clock gate, so TXCLK and the transmit flops ran only while
  that gate was open. Timing passed, since a gated clock is still a clock,
  but the netlist no longer matched the RTL and the gate-level bench saw no
  ``tx_frame``. Release 2.2's tree had offered an ungated net
  (``clknet_6_52__f__00231_``).
* The power workload. The common configuration named the workload run
  ``test=workload``, but the grade's runs carry ``+period_ns=10.0``, so the
  run's name is ``test=workload,period_ns=10.0``.


2 Fixes
=======

* The grade's setting ``tx_tap_ungated`` keeps the transmit branch off any
  net with a clock gate above it (``behind_clock_gate`` in
  ``flow/cts.tcl``). The branch now taps ``clknet_6_45__f__00231_``.
  Releases 1.0 and 2.2 keep their hashes, since the setting is off for
  them.
* The power workload moves with the modes into
  ``signoff/cocoon_rts.modes.toml``, which the parts at 87.5 MHz include,
  and the grade's configuration names its own run.

A partial run on the new layout in the working copy (``--only
equiv,rtl,gatesim,power,ir`` with the timing checks, its own ``--out``)
passed each of them, with the constraint check open on its row. Sign-off's
extraction then read every net whole, so the pending row for the split tie
net went. The own check ``split_nets`` stays in the own checks. The record
run R40 follows on commit faebb3a.

Partial and whole runs before R39 had timed only the layout, so the stopped
transmit clock was not seen until the equivalence check. Before a record
run of a new layout, equivalence and gate simulation now run in the partial
run as well.
