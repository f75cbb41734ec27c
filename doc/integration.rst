============================
Cocoon-RTS Integration Notes
============================

Cocoon-RTS is a complete chip with its own pad ring, seal ring and fill. It
takes I/O samples from a quad deserializer on four lanes, returns delayed,
convolved and Doppler-shifted echo samples on a three-pin transmit lane, and
is configured over a serial register ring. These notes give what the board
and the test set must provide. Ports, registers and behaviour are specified
in the Cocoon-RTS Interface, and sizes, clocks and floorplan in the
Cocoon-RTS Specification.


1 Supplies and pads
===================

The chip has a core supply and an I/O supply. Their nominal values are
listed below.

=========  ==========  ====================================================
Supply     Nominal     Pads
=========  ==========  ====================================================
VDD, VSS   1.2 V       ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, one pair
                       per side
IOVDD,     3.3 V       ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``, one
IOVSS                  pair per side
=========  ==========  ====================================================

Every supply pad must be bonded, because the IR-drop budget of 3% per rail
assumes all four sides feed the core ring. Signal inputs use
``sg13g2_IOPadIn``. The transmit outputs use ``sg13g2_IOPadOut30mA`` and the
other outputs ``sg13g2_IOPadOut16mA``. The pad order on each edge is given in
the Specification, section 6.3.


2 Board rules
=============

The chip meets its timing and its deterministic latency only when the board
keeps the rules below. The pin timing behind them is in the Interface,
section 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - ``rst_n`` release
     - Released at the pin inside the ``rst_n`` window after the core clock
       edge at which the source launches a multiframe (Interface, section
       3.1). Low for at least 200 ns with every clock running.
   * - Lane delay
     - 0 to 31 core cycles from the source's multiframe launch to the lane
       clock edge that carries word 0, for every lane, with 4 cycles added
       for a lane received in the other half-word alignment (Interface,
       section 3.9).
   * - ``trigger``
     - High for at least 25 ns and low for at least 25 ns.
   * - Ring frames
     - ``ring_load`` edges at least 49 RCLK cycles apart.
   * - Output load
     - 10 pF or less on every output.
   * - Input transition
     - 1.0 ns or faster at every input.
   * - ``test_mode``, ``scan_en``
     - Tied low, or driven low, in functional operation.

The source's multiframe launch must keep a fixed phase to the board reference
that also drives ``core_clk``. If the release of ``rst_n`` moves against that
launch, the marker positions move with it and the release offset must be set
again.


3 Clock sources
===============

The clocks the board must supply are listed below.

===========  ===============  ================================================
Port         Frequency        Source
===========  ===============  ================================================
core_clk     87.5 MHz         Board reference
rxN_clk      10.9375 MHz      Deserializer, from the same reference, any phase
ring_clk     25 MHz or less   Host, free-running, asynchronous
===========  ===============  ================================================

``tx_clk`` is the core clock forwarded through an output pad. The receiver
of the transmit lane captures ``tx_data`` and ``tx_frame`` on its rising
edge. ``ring_clk`` must run for the register ring to work, also while no
frame is sent, because the responses cross back on it.

In scan mode the tester drives all six clock pads from one 20 MHz source.


4 Bring-up
==========

After power-up the chip is brought into service in the order below. Each
step is done over the register ring, with the register names of the
Interface, section 5.

1. Hold ``rst_n`` low with all clocks running, then release it at the phase
   that the board rule gives. The first ring response is all zeros.
2. Let the source send training on all lanes. Wait until STATUS shows
   LANE_ALIGNED = 0xF and LINK_LOCKED = 1. The source may then change to
   data at a multiframe boundary.
3. Read MARKER_POSITION and check that every lane's marker lies in the
   window of the default release offset. Change RELEASE_OFFSET only if the
   board's lane delays need it, and wait for the lock again.
4. With RUN = 0, write the coefficients of every profile that will be used,
   then PROFILE_RANGE, PROFILE, RANGE_DELAY, OUTPUT_SHIFT and DOPPLER_STEP.
5. Clear the sticky STATUS bits by writing 1 to them, then set CONTROL.RUN.

The coefficient banks are not cleared by any reset and hold unknown values
after power-up, so step 4 must cover every bin of every profile in use. A
lane can later be retrained alone through LANE_CONTROL. The source must then
send training on that lane until STATUS shows it aligned again, and the echo
delay is the same as before. A lane that reports BUFFER_ERROR must be
retrained in this way before the link is used again.


5 Hand-off views
================

The views handed over are listed below. The Makefile builds them from a
clean checkout under ``build/``, the layout with ``make gds`` and the views
made from it with ``make views``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents and place
   * - GDS
     - Full chip with pad ring, seal ring and fill,
       ``build/final/cocoon_rts.gds``
   * - DEF
     - Final layout, ``build/final/cocoon_rts.def``
   * - LEF
     - Abstract of the chip, ``build/views/``
   * - Liberty
     - One file per corner (slow, typical, fast), ``build/views/``
   * - Netlist
     - Final gate-level Verilog with pads and scan, ``build/views/``
   * - SPEF
     - Extracted parasitics of the final layout, ``build/views/``
   * - SDC
     - One file per mode (``func``, ``scan``), ``build/views/``. The
       sources are in ``constraints/``.
   * - Gray bus report
     - Bit-to-bit skew and launch-to-capture delay of every Gray pointer
       bus at both corners
   * - Retrain simulation
     - The testbench's retrain run, which shows the pad-to-pad delay
       identical across retrains

The fast-corner Liberty and timing pair -40 C cells with the SRAMs' -55 C
views, which are the only fast views the PDK has.


6 Test mode and scan
====================

The chip has full scan through four chains of 1,250 flops or fewer, from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are not in the chains and their
BIST is not used. A test uses the pins as follows:

* ``test_mode`` = 1 for the whole test. It bypasses the reset synchronizers,
  so ``rst_n`` drives every flop's reset directly, and it enables the scan
  outputs.
* ``scan_en`` = 1 shifts the chains, and ``scan_en`` = 0 captures. The clock
  gates are open while ``scan_en`` is 1.
* ``rst_n`` = 1 during shift.
* Inputs may change up to 15 ns after a scan clock edge at the pins, and
  outputs are valid from 15 ns before the next edge, with the clock at
  20 MHz or less.

``scan_out`` stays low while ``test_mode`` is 0. The chains' exact lengths
and their order are set when the chains are stitched after placement, and
each run's figures are in runs/.
