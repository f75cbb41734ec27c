============================
Cocoon-RTS Integration Notes
============================

Cocoon-RTS is a complete chip with its own pad ring, seal ring and fill. It
takes I/Q samples from a quad deserializer on four lanes, returns delayed,
convolved and Doppler-shifted echo samples on a three-pin transmit lane, and
is configured over a serial register ring. These notes give what the board,
the test set and chip integration need for release 1.1. Ports, registers and
behaviour are specified in the Cocoon-RTS Interface, and sizes, clocks and
floorplan in the Cocoon-RTS Specification.

Release 1.1 is the layout of release 1.0 with a metal-only ECO. The ECO
reroutes two branches of the core reset tree, which had crossed bank 3 the
long way round, through the gap beside the bank. It adds, removes, moves and
resizes no cell, and changes only wires and vias on Metal2 to Metal5. The
hand-off layout is the ECO's database, ``build/eco_metal/final/cocoon_rts``
(``.odb``, ``.def``, ``.gds``), made by ``make eco-signoff``. Run R15,
``make eco-signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
ebe9f63, signed it off with SIGNOFF PASS under ``signoff/cocoon_rts-eco.toml``,
whose frozen check held the ECO to the routed database of release 1.0. The
release run R16, ``make eco-signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 65a4fce, the commit of release 1.1, rebuilt the same layout
(the same final DEF) and ended in SIGNOFF PASS with R15's figures. The
releases and the runs that signed them off are listed in the Cocoon-RTS
Releases.

Release 1.0 is the layout of run R12, made at commit ceb8e35 by
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, and reproduced by
the release run R13 on commit 2c63a9b. R15 rebuilt it with R12's hash
before the ECO ran, and R17, ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit cf6882b, built and signed it off again with R12's
figures.

Releases 1.0 and 1.1 have the TopMetal2 sides of the core ring 4 um apart,
which breaks the kit's rule TM2.bR (section 8). From commit 5ccc0e0 on,
``make signoff`` builds release 1.0's layout with 5 um there, and ``make
eco-signoff`` runs the same ECO on it. The cells, signal wires and signal
vias are those of releases 1.0 and 1.1. R43 and R44, the two commands with
``--record`` on a fresh clone of commit 5ccc0e0, signed off these layouts
with SIGNOFF PASS and recorded the same figures as R12 and R15. ``make
release-1.0-layout release-1.1-layout`` builds releases 1.0 and 1.1 from
commit 65a4fce with their signed-off hashes, and CI runs it.

Release 2.0 adds the five-engine part ``cocoon_rts40``, built from the same
RTL, constraints and flow with ``make ... PART=cocoon_rts40``. Sections 1 to
12 describe release 1.1, and section 13 gives what differs for the
five-engine part, with the figures of its closing run R20. Releases 2.0 to
2.3 and 3.0 have the same 4 um gap on TopMetal2, and from commit ec972ff on
the five-engine part, its change and its grade are built with 5 um there
(section 13.7).

Figures named R12 below are those of release 1.0. The ECO changes no cell,
and R15 gave the same figures, to the digits given, except where a section
names R15. Every figure names the run that gave it, and figures marked
"own" come from the project's own checks on the same layout. The earlier
runs, R01 to R11, are described in the run records of the repository.


1 Supplies and Pads
===================

1.1 Supplies
------------

The chip has a core supply and an I/O supply. Their nominal values are
listed below.

=============  ==========  ================================================
Supply         Nominal     Pads
=============  ==========  ================================================
VDD, VSS       1.2 V       ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, one
                           pair on each edge
IOVDD, IOVSS   3.3 V       ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``, one
                           pair on each edge
=============  ==========  ================================================

Every supply pad must be bonded, because the IR-drop budget of 3% per rail
assumes that all four edges feed the core ring. The four pads of one supply
join one net inside the chip (VDD, VSS, IOVDD, IOVSS).

1.2 Pad List
------------

The chip has 54 pads, 38 for signals and 16 for supplies. Each pad has a
bond pad of 70 um by 70 um in front of it, on the die edge side. The table
below lists every pad in its edge's order, north and south from west to east,
east and west from south to north. The coordinates are those of the bond
pad's centre, with the origin at the lower-left corner of the die, taken from
the final layout of R12. Input pads are ``sg13g2_IOPadIn``, and the drive is
given for the output pads.

=====  ===  =====================  ===============  =======================  =====  ======  ======
Edge   No.  Instance               Port or net      Cell                     Drive  x (um)  y (um)
=====  ===  =====================  ===============  =======================  =====  ======  ======
north  1    ``u_pad_rx0_data_2``   ``rx0_data[2]``  ``sg13g2_IOPadIn``              373     2087
north  2    ``u_pad_rx0_data_1``   ``rx0_data[1]``  ``sg13g2_IOPadIn``              463     2087
north  3    ``u_pad_rx0_clk``      ``rx0_clk``      ``sg13g2_IOPadIn``              553     2087
north  4    ``u_pad_rx0_data_0``   ``rx0_data[0]``  ``sg13g2_IOPadIn``              643     2087
north  5    ``u_pad_vdd_north``    VDD              ``sg13g2_IOPadVdd``             736     2087
north  6    ``u_pad_rx1_data_2``   ``rx1_data[2]``  ``sg13g2_IOPadIn``              829     2087
north  7    ``u_pad_rx1_data_1``   ``rx1_data[1]``  ``sg13g2_IOPadIn``              919     2087
north  8    ``u_pad_rx1_clk``      ``rx1_clk``      ``sg13g2_IOPadIn``              1009    2087
north  9    ``u_pad_rx1_data_0``   ``rx1_data[0]``  ``sg13g2_IOPadIn``              1099    2087
north  10   ``u_pad_iovdd_north``  IOVDD            ``sg13g2_IOPadIOVdd``           1192    2087
north  11   ``u_pad_iovss_north``  IOVSS            ``sg13g2_IOPadIOVss``           1285    2087
north  12   ``u_pad_rx2_data_2``   ``rx2_data[2]``  ``sg13g2_IOPadIn``              1378    2087
north  13   ``u_pad_rx2_data_1``   ``rx2_data[1]``  ``sg13g2_IOPadIn``              1468    2087
north  14   ``u_pad_rx2_clk``      ``rx2_clk``      ``sg13g2_IOPadIn``              1558    2087
north  15   ``u_pad_rx2_data_0``   ``rx2_data[0]``  ``sg13g2_IOPadIn``              1648    2087
north  16   ``u_pad_vss_north``    VSS              ``sg13g2_IOPadVss``             1741    2087
north  17   ``u_pad_rx3_data_2``   ``rx3_data[2]``  ``sg13g2_IOPadIn``              1834    2087
north  18   ``u_pad_rx3_data_1``   ``rx3_data[1]``  ``sg13g2_IOPadIn``              1924    2087
north  19   ``u_pad_rx3_clk``      ``rx3_clk``      ``sg13g2_IOPadIn``              2014    2087
north  20   ``u_pad_rx3_data_0``   ``rx3_data[0]``  ``sg13g2_IOPadIn``              2104    2087
east   1    ``u_pad_tx_frame``     ``tx_frame``     ``sg13g2_IOPadOut30mA``  30 mA  2375    370
east   2    ``u_pad_tx_data_2``    ``tx_data[2]``   ``sg13g2_IOPadOut30mA``  30 mA  2375    460
east   3    ``u_pad_tx_clk``       ``tx_clk``       ``sg13g2_IOPadOut30mA``  30 mA  2375    550
east   4    ``u_pad_tx_data_1``    ``tx_data[1]``   ``sg13g2_IOPadOut30mA``  30 mA  2375    640
east   5    ``u_pad_tx_data_0``    ``tx_data[0]``   ``sg13g2_IOPadOut30mA``  30 mA  2375    730
east   6    ``u_pad_iovdd_east``   IOVDD            ``sg13g2_IOPadIOVdd``           2375    820
east   7    ``u_pad_iovss_east``   IOVSS            ``sg13g2_IOPadIOVss``           2375    910
east   8    ``u_pad_vdd_east``     VDD              ``sg13g2_IOPadVdd``             2375    1244
east   9    ``u_pad_vss_east``     VSS              ``sg13g2_IOPadVss``             2375    1578
south  1    ``u_pad_rst_n``        ``rst_n``        ``sg13g2_IOPadIn``              374     105
south  2    ``u_pad_trigger``      ``trigger``      ``sg13g2_IOPadIn``              464     105
south  3    ``u_pad_ring_clk``     ``ring_clk``     ``sg13g2_IOPadIn``              558     105
south  4    ``u_pad_ring_in``      ``ring_in``      ``sg13g2_IOPadIn``              648     105
south  5    ``u_pad_ring_load``    ``ring_load``    ``sg13g2_IOPadIn``              738     105
south  6    ``u_pad_ring_out``     ``ring_out``     ``sg13g2_IOPadOut16mA``  16 mA  828     105
south  7    ``u_pad_vdd_south``    VDD              ``sg13g2_IOPadVdd``             922     105
south  8    ``u_pad_test_mode``    ``test_mode``    ``sg13g2_IOPadIn``              1016    105
south  9    ``u_pad_scan_en``      ``scan_en``      ``sg13g2_IOPadIn``              1106    105
south  10   ``u_pad_scan_in_0``    ``scan_in[0]``   ``sg13g2_IOPadIn``              1196    105
south  11   ``u_pad_scan_in_1``    ``scan_in[1]``   ``sg13g2_IOPadIn``              1286    105
south  12   ``u_pad_scan_in_2``    ``scan_in[2]``   ``sg13g2_IOPadIn``              1376    105
south  13   ``u_pad_scan_in_3``    ``scan_in[3]``   ``sg13g2_IOPadIn``              1466    105
south  14   ``u_pad_vss_south``    VSS              ``sg13g2_IOPadVss``             1560    105
south  15   ``u_pad_scan_out_0``   ``scan_out[0]``  ``sg13g2_IOPadOut16mA``  16 mA  1654    105
south  16   ``u_pad_scan_out_1``   ``scan_out[1]``  ``sg13g2_IOPadOut16mA``  16 mA  1744    105
south  17   ``u_pad_scan_out_2``   ``scan_out[2]``  ``sg13g2_IOPadOut16mA``  16 mA  1834    105
south  18   ``u_pad_scan_out_3``   ``scan_out[3]``  ``sg13g2_IOPadOut16mA``  16 mA  1924    105
south  19   ``u_pad_iovdd_south``  IOVDD            ``sg13g2_IOPadIOVdd``           2018    105
south  20   ``u_pad_iovss_south``  IOVSS            ``sg13g2_IOPadIOVss``           2108    105
west   1    ``u_pad_core_clk``     ``core_clk``     ``sg13g2_IOPadIn``              105     370
west   2    ``u_pad_vdd_west``     VDD              ``sg13g2_IOPadVdd``             105     733
west   3    ``u_pad_iovdd_west``   IOVDD            ``sg13g2_IOPadIOVdd``           105     1096
west   4    ``u_pad_iovss_west``   IOVSS            ``sg13g2_IOPadIOVss``           105     1186
west   5    ``u_pad_vss_west``     VSS              ``sg13g2_IOPadVss``             105     1549
=====  ===  =====================  ===============  =======================  =====  ======  ======

A pad is 80 um wide and 180 um deep, and the bond pads of neighbouring pads
are at least 90 um apart, centre to centre. Each lane's clock pad sits
between its data pads, and ``tx_clk`` between the transmit data pads, so a
clock and its data see the same pad type and nearly the same wire. The I/O
supply pair of the east edge sits beside the transmit pads, which switch
30 mA into 10 pF.


2 Clocks
========

2.1 Clock Inputs
----------------

The clocks that the board must supply are listed below. Every clock was
timed with a 50% duty cycle, and no other duty cycle was timed.

===========  ===============  ===========================================
Port         Frequency        Source
===========  ===============  ===========================================
core_clk     87.5 MHz         Board reference
rxN_clk      10.9375 MHz      Deserializer, from the same reference, any
                              phase
ring_clk     25 MHz or less   Host, free-running, asynchronous
===========  ===============  ===========================================

The lane clocks have exactly one eighth of the core clock's average
frequency, because they are derived from the same reference, and they are
asynchronous to it in phase (Interface, section 1.1). ``ring_clk`` must run
for the register ring to work, also while no frame is sent, because the
responses cross back on it. In scan mode the tester drives all six clock
pads from one 20 MHz source (section 6).

2.2 Lane Clock Phase and Wander
-------------------------------

The phase of each lane clock is arbitrary and wanders slowly (Interface,
section 1.1). The Interface sets no limit on the wander itself. The wander
is part of the lane delay, so every lane must stay inside the lane delay rule
of section 4 with its wander included, and the default release offset then
holds every marker in the window (Interface, section 3.9).

The testbench draws the lane clocks as follows (Top-Level Testbench,
section 1). Each run starts every lane at a random delay of 0.5 to 30.5
core cycles, not a whole number of cycles, and some runs then set their own.
On top of it the lane wanders 0.3 core cycles (3.4 ns) either side in a sine
of 40 us period with a random phase for each lane, or 0.2 core cycles in the
``late_marker`` run. Each
half-word changes 3.0 to 20.5 ns after its lane clock edge. The long retrain
run at commit b9ec660 (section 11) covered lane delays of 0.40 to 30.60 core
cycles with this wander.

2.3 Forwarded Transmit Clock
----------------------------

``tx_clk`` is the core clock (TXCLK), taken from a branch of the CORE_CLK
tree beside the east pads and sent out through a ``sg13g2_IOPadOut30mA``
pad, the same pad type and load as the transmit data. The receiver captures
``tx_data`` and ``tx_frame`` on the rising edge of ``tx_clk`` after the
launch, with 5.1 ns setup and 0.8 ns hold (Interface, section 1.2). At the
pins every transition of ``tx_data`` and ``tx_frame`` must then land between
0.85 ns and 5.99 ns after the TXCLK rising edge (Specification, section
3.1).

Sign-off of R12 puts the transitions inside that window. The setup slack
of +0.742 ns at the slow corner (``tx_data[2]``) places the latest
transition 5.24 ns after the edge, and the hold slack of +0.423 ns at the
fast corner (``tx_data[2]``) places the earliest at 1.27 ns.

Each transmit output carries a fixed chain of delay cells
(``sg13g2_dlygate4sd3_1``, trimmed with ``sg13g2_dlygate4sd1_1``) between
its launching flop and the pad driver, because into 10 pF a data pad falls
faster than the clock pad rises at the fast corner. The flow places and
sizes the chains after clock tree synthesis, timing one corner at a time.
The chains of the R12 layout are listed below with their delays as that
flow step reported them, before routing. The chain was not timed at the
typical corner.

==============  ======================  ==========  ==========
Port            Chain and trim cells    Fast        Slow
==============  ======================  ==========  ==========
``tx_data[0]``  6 and 2                 1.61 ns     3.96 ns
``tx_data[1]``  6 and 2                 1.61 ns     3.96 ns
``tx_data[2]``  6 and 0                 1.48 ns     3.67 ns
``tx_frame``    6 and 2                 1.60 ns     3.95 ns
==============  ======================  ==========  ==========


3 Reset and Release Window
==========================

The pad-to-pad delay is fixed from one reset to the next only when ``rst_n``
is released at the right phase. The source launches its multiframes (32 lane
words, 256 core cycles) at a fixed phase of the board reference, and the
release of ``rst_n`` at the pin must fall inside the ``rst_n`` window, which
is counted from the core clock edge at which the source launches a multiframe
(Interface, sections 3.1 and 3.9). ``rst_n`` must be low for at least 200 ns
with every clock running before the release. The link constants that set the
release are listed below.

==============================  ==========================================
Constant                        Value
==============================  ==========================================
``rst_n`` window                5 ns to 9 ns after the launching core edge
Multiframe                      32 lane words, 256 core cycles
E0                              16
Release window                  d = 3 to 42 core cycles
Default release offset R        E0 + 38 = 54 (RELEASE_OFFSET reset value)
==============================  ==========================================

After a release inside the window, every later multiframe launch falls on
the core clock edge that starts the cycle with F = 254. A lane with zero
lane delay then shows its marker at P = E0, and lane delays of 0 to 31 core
cycles put every marker at P = E0 to E0 + 31, with one cycle of
synchronizer uncertainty either side. Every marker is in the window for R =
E0 + 35 to E0 + 41, and the reset value of RELEASE_OFFSET is the centre of
that range (Interface, section 3.9).

The testbench releases ``rst_n`` 5.2 to 8.8 ns after the launching edge in
its runs. Its ``rst`` run also releases it at 5.0 ns, at 9.0 ns and at one
random point in each sixth of the window between, and every lock must keep R
at 54 and the pad-to-pad delay at 115 core cycles (Top-Level Testbench,
section 3). The run passed in R12 on the RTL and on both netlists. If the
release moves against the launch, the marker positions move with it and the
release offset must be set again.


4 Board Rules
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
     - Inside the ``rst_n`` window of section 3, after at least 200 ns low
       with every clock running.
   * - Lane delay
     - 0 to 31 core cycles from the source's multiframe launch to the lane
       clock edge that carries word 0, for every lane, with 4 cycles added
       for a lane received in the other half-word alignment (Interface,
       section 3.9).
   * - Lane data
     - Change 3.0 ns at the earliest and 20.5 ns at the latest after each
       edge of their lane clock.
   * - ``trigger``
     - High for at least 25 ns and low for at least 25 ns.
   * - Ring frames
     - ``ring_in`` and ``ring_load`` change 0 to 18 ns after a rising edge
       of ``ring_clk``, and ``ring_load`` edges are at least 49 RCLK cycles
       apart.
   * - Output load
     - 10 pF or less on every output.
   * - Input transition
     - 1.0 ns or faster at every input.
   * - ``test_mode``, ``scan_en``
     - Tied low, or driven low, in functional operation.

The source's multiframe launch must keep a fixed phase to the board reference
that also drives ``core_clk``.


5 Bring-Up
==========

After power-up the chip is brought into service in the order below. Each
step is done over the register ring, with the register names of the
Interface, section 5.

1. Hold ``rst_n`` low with all clocks running, then release it inside the
   window of section 3. The first ring response is all zeros.
2. Let the source send training on all lanes. Wait until STATUS shows
   LANE_ALIGNED = 0xF and LINK_LOCKED = 1. The source may then change to
   data at a multiframe boundary.
3. Read MARKER_POSITION and check that every lane's marker lies in the
   window of the default release offset. Change RELEASE_OFFSET only if the
   board's lane delays need it, and wait until STATUS shows LINK_LOCKED = 1.
4. With RUN = 0, write the coefficients of every profile that will be used,
   then PROFILE_RANGE, PROFILE, RANGE_DELAY, OUTPUT_SHIFT and DOPPLER_STEP.
5. Clear the sticky STATUS bits by writing 1 to them, then set CONTROL.RUN.

The coefficient banks are not cleared by any reset and hold unknown values
after power-up, so step 4 must cover every bin of every profile in use. A
lane can later be retrained alone through LANE_CONTROL. The source must then
send training on that lane until STATUS shows it aligned again, and the echo
delay is the same as before. A lane that reports BUFFER_ERROR must be
retrained in this way before the link is used again.


6 Test Mode and Scan
====================

The chip has full scan through four chains, from ``scan_in[i]`` to
``scan_out[i]``. The SRAMs are not in the chains and their BIST is not used.
The chains of the R12 layout are listed below (own, ``scripts/scan_shift.sh``).

=======  =====  ===================
Chain    Flops  Shift cycles
=======  =====  ===================
0        1,036  1,035
1        1,036  1,036
2        1,036  1,036
3        1,036  1,036
=======  =====  ===================

Chain 0 starts on falling-edge flops and ends on rising-edge ones, so it
returns the pattern one shift cycle before its flop count. Eight lockup
latches (``scan_lockup_*``, ``sg13g2_dllrq_1``) sit where a chain changes
clock domain. In R12 a functional simulation of the routed netlist without
delays, shifting at 20 MHz, returned the pattern on all four chains over
3,200 shift cycles with no error.

A test uses the pins as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Use
   * - ``test_mode``
     - 1 for the whole test. It bypasses the reset synchronizers, so
       ``rst_n`` drives every flop's reset directly, and it enables the scan
       outputs. ``scan_out`` stays low while ``test_mode`` is 0.
   * - ``scan_en``
     - 1 shifts the chains, and 0 captures. The clock gates are open while
       ``scan_en`` is 1.
   * - ``rst_n``
     - 1 during shift.
   * - Clocks
     - All six clock pads from one source at 20 MHz (50 ns) or less for
       the shift.
   * - ``scan_in[3:0]``
     - Change 0 to 15 ns after the rising edge of the scan clock at the pins.
   * - ``scan_out[3:0]``
     - Valid from 15 ns before the next rising edge, with 0 ns hold after
       it.

The scan mode of the constraints times the shift alone, with ``scan_en``,
``test_mode`` and ``rst_n`` held at 1. R12 signed it off with a setup slack
of +7.96 ns at the slow corner and a hold slack of +0.074 ns at the fast
corner.

A capture cycle (``scan_en`` = 0 with ``test_mode`` = 1) pulses one clock
domain at a time: CORE_CLK with TXCLK, one RXCLK, or RCLK. Within a domain,
the capture paths are the functional ones, which the functional mode times.
Crossings between domains are timed only as crossings, bounded and with no
hold check, so two domains are never pulsed in one capture.


7 Power and IR Drop
===================

The power of R12 at the workload is listed below. Sign-off computed it at
the typical corner (``typ_1p20V_25C``, 1.2 V and 25 C) in the functional
mode, with the typical views of the cells, pads and SRAMs and the typical
parasitics. The activity comes from the testbench's ``workload`` run (seed
1), which sign-off simulated on the final netlist without cell delays and
counted from 365,371 ns to 609,453 ns, the steady echo between the figures
``echo_start_ns`` and ``echo_end_ns`` that the run prints. The activity file
is ``build/signoff/cocoon_rts/activity/activity.tcl``. Glitch power is left
out, because the simulation has no cell delays.

=============================  ==========
Part                           Power
=============================  ==========
Total                          59.91 mW
Pads                           21.73 mW
Sequential cells               14.41 mW
SRAM macros                    12.03 mW
Combinational cells            7.31 mW
Clock tree                     4.44 mW
Leakage (in the total)         0.009 mW
=============================  ==========

The static IR drop of R12 is listed below. Sign-off took the workload's
power of the core, 38.2 mW from VDD at 1.2 V, with ideal supplies at the
four VDD and the four VSS bond pad pins on TopMetal2. The pads' own current
is left out, and IOVDD and IOVSS were not analysed, because they feed no
logic cell or macro. The limit is 3% of 1.2 V, 36 mV, on each rail.

=====  ===============  ===============
Rail   Worst drop       Mean drop
=====  ===============  ===============
VDD    3.89 mV (0.32%)  3.07 mV
VSS    3.42 mV (0.28%)  2.61 mV
=====  ===============  ===============

On the currents of the same analysis the supply grid carries at most 33.7%
(VDD) and 20.8% (VSS) of the DC current density limits of the technology
LEF (own, ``scripts/check_em.py``, R12). No power figure was made at the
slow or the fast corner.


8 GDS
=====

The GDS of the ECO layout is ``build/eco_metal/final/cocoon_rts.gds``,
written by ``make eco-signoff`` (through ``make eco-layout``) from the ECO's
DEF with the same merge, seal ring and fill as the GDS of the layout before
the ECO, ``build/final/cocoon_rts.gds`` (``make gds``). Its one top cell is
``cocoon_rts``, with a database unit of 1 nm. The die measures 2,480 um by
2,192 um with its origin at the lower-left corner, and the seal ring's
boundary lies on the die outline. Signals are routed on Metal2 to Metal5,
and neither R12 nor R15 has a signal wire on Metal1, TopMetal1 or TopMetal2.
The fill of Metal1 to Metal5 is laid anew around the ECO's wires, and its
count differs from R12's by less than 0.2% on each layer. The fill above
Metal5 is the same. The layers above Metal5 are used as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Use
   * - TopMetal1
     - Vertical power grid stripes, 4 um wide at a pitch of 75.6 um, the
       vertical sides of the core ring, 10 um wide with 4 um spacing, the
       bond pads and the seal ring. Fill of 6 um squares, 18,317 in R12 and
       R43.
   * - TopMetal2
     - Horizontal power grid stripes, 4 um wide at a pitch of 75.6 um, the
       horizontal sides of the core ring, 10 um wide with 5 um spacing (4 um
       in releases 1.0 and 1.1), the bond pads with the supply terminals and
       the seal ring. Fill of 6 um squares, 17,650 in R12 and R43.
   * - TopVia1, TopVia2
     - Power grid, core ring, bond pads and seal ring
   * - Passiv
     - Openings over the 54 bond pads, and a ring along the seal ring
   * - dfpad
     - The 54 bond pads

The GDS of R15 passed the sign-off checks ``drc`` (3 of 3 items, with the
kit's KLayout deck of 863 rules with density and no marker outside the
kit's cells) and ``lvs`` (26 of 26 items, no open or short), as that of R12
did with 119,161 instances, 33,039 nets and 42 ports compared.
Both treat the kit's I/O cells, fillers, corner cells, bond pads and SRAMs
as black boxes. The 677 DRC markers inside them, where a bond pad meets its
I/O cell, are not counted. Sign-off's ``antenna`` check passed, and a
stricter copy of the kit's antenna deck (``make eco-antenna-strict``, and
``make antenna-strict`` for release 1.0), in which a diode protects a gate
only from the metal layer that joins it, found no marker over its 31 rules in
the GDS of R12 nor in that of the ECO's final DEF of R15.

The kit's deck runs its rule TM2.bR, but marks no gap between two TopMetal2
lines that are both wider than 5 um. The south and north sides of the core
ring in releases 1.0 and 1.1 are such gaps, 4 um wide over 1,772 um.
Sign-off's ``drc`` check therefore also runs the rule as an own deck,
``signoff/rules/topmetal2_wide.drc``, which marks those two gaps in the GDS
of release 1.0. The GDS of R43 and R44, with 5 um there, passed ``drc``
with 4 of 4 items, the own deck among them. Their Metal1 to Metal5 are those
of R12 and R15, and the stricter antenna deck was not run on them.


9 Hand-Off Views
================

``make eco-views``, run after ``make eco-signoff``, writes the views of
the ECO layout below into ``build/eco_metal/views/`` together with
``MANIFEST``, which holds the hash of the final DEF, the sign-off verdict and
a hash of every view. It fails when sign-off's parasitics or report are
missing, or when the report is of another final DEF. The views of release
1.1 were made from the R16 layout in the clone of R16, and their
``MANIFEST`` names commit 65a4fce, the ECO's final DEF and the sign-off
verdict PASS. ``make views`` writes those of release 1.0 into
``build/views/`` after ``make signoff``. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Corner or mode
     - Made from
   * - ``cocoon_rts.v``
     - all
     - The routed netlist without supply pins, with pads, bond pads and
       scan, written from the final database.
   * - ``cocoon_rts_power.v``
     - all
     - The same netlist with the supply pins (VDD, VSS, IOVDD, IOVSS).
   * - ``cocoon_rts.lef``
     - all
     - Abstract of the die, 2,480 um by 2,192 um, with the 38 signal pins
       on the pads' Metal5 pins and the four supplies on their bond pads
       (TopMetal2), written from the final database.
   * - ``cocoon_rts_func.sdc``
     - ``func``
     - The functional constraints as the layout was timed after the clock
       tree, with propagated clocks.
   * - ``cocoon_rts_scan.sdc``
     - ``scan``
     - The scan shift constraints, written in the same way.
   * - ``cocoon_rts_<corner>.spef``
     - each corner
     - A copy of sign-off's extraction of that corner
       (``build/signoff/cocoon_rts-eco/parasitics/<corner>.spef``).
   * - ``cocoon_rts_<corner>.lib``
     - each corner, ``func``
     - A timing model written in a session that holds only that corner's
       Liberty of cells, pads and SRAMs and that corner's SPEF view, with
       the functional constraints.
   * - GDS and DEF
     - all
     - ``build/eco_metal/final/cocoon_rts.gds`` (section 8) and
       ``build/eco_metal/final/cocoon_rts.def``, copied into the views'
       folder under the part's name by the views target since release
       2.0.
   * - Gray bus report
     - slow, fast
     - ``doc/gray_skew_report.rst`` (section 10).
   * - Retrain simulation
     - RTL, netlists
     - The testbench's retrain run (section 11).

The three corners take the kit's views below. The SRAMs have a fast view
only at 1.32 V and -55 C, so the fast corner pairs -40 C cells and pads with
-55 C macros (Specification, section 2).

===================  ===================  ========================  ===================
Corner               Cells                Pads                      SRAMs
===================  ===================  ========================  ===================
``slow_1p08V_125C``  ``slow_1p08V_125C``  ``slow_1p08V_3p0V_125C``  ``slow_1p08V_125C``
``typ_1p20V_25C``    ``typ_1p20V_25C``    ``typ_1p2V_3p3V_25C``     ``typ_1p20V_25C``
``fast_1p32V_m40C``  ``fast_1p32V_m40C``  ``fast_1p32V_3p6V_m40C``  ``fast_1p32V_m55C``
===================  ===================  ========================  ===================

Sign-off extracts the layout once with the kit's nominal rules and writes
each corner's SPEF with its capacitance unit scaled. The slow SPEF states
``*C_UNIT 1.12 PF``, the typical one ``1 PF`` and the fast one ``0.88 PF``,
so a reader must apply the unit to see the corner. The 38 signal port nets
carry no parasitics, because a port joins its pad inside the pad cell.

The timing model leaves out path exceptions given with ``-through`` or
``-to``, so it can be tighter than sign-off's timing. Its voltage map gives
IOVDD the core voltage of its corner.

These figures rest on the SRAMs' -55 C fast view: the fast Liberty view, the
fast-corner slack of R12 (hold +0.074 ns in both modes, and the transmit hold
slack of +0.423 ns behind the earliest transition of section 2.3), the
fast-corner delays of the transmit delay chains, and the fast rows of the
Gray bus report. The SPEF views, the power and the IR drop do not.


10 Gray Pointer Bus Report
==========================

``doc/gray_skew_report.rst`` is generated by ``make gray-report``, which
``make eco-signoff`` runs last on the ECO's layout. ``make signoff`` writes
the table of release 1.0 into ``build/reports/gray_skew_report.rst``. It holds one row for each of the 8 Gray pointer
buses (the write pointer from lane to core and the read pointer from core to
lane, for each of the four lanes) at each of 2 corners, slow and fast, 16
rows in all. A row gives the worst bit, which is the latest delay from the
launching register's clock pin to the D pin of the first synchronizer stage,
and the skew over the four bits and both transitions, each with its limit
(8.0 ns and 1.5 ns) and margin. The delays come from the own check
``scripts/gray_skew.tcl`` on sign-off's SPEF of each corner.

In R15 the worst bit is 0.455 ns and the worst skew 0.122 ns at the slow
corner, and 0.183 ns and 0.044 ns at the fast corner, as in R12. The
report's source line names the ECO layout of commit 65a4fce, which is the
R16 layout, the same as R15's.


11 Retrain Simulation
=====================

The retrain simulation shows that the pad-to-pad delay stays the same across
lane retrains. It is the testbench's ``retrain`` run, which
``tests/run_bench.sh`` runs with every other entry of the bench, on seeds 1
and 2. A single run is repeated with ``build/tb/obj/cocoon_tb +test=retrain
+seed=N +period_ns=11.4286``, and ``+retrains=N`` sets the number of
retrains (7 by default). ``make retrain-long`` runs 1,000 retrains on each
of 16 seeds, 16,000 in all (Top-Level Testbench, section 4.1).

Each retrain takes single lanes, sets of lanes or all four (every third
retrain, from the first on), after moving their lane delays to new random
values of 0.40 to 30.60 core cycles. Every second retrain also inverts the
clocks of the retrained lanes. An inverted clock adds half a lane period (4
core cycles) to the lane delay, and the drawn values count it. The lanes
wander as in section 2.2, each with a random wander phase, and each run also
draws the ring clock's period (39.9 to 40.1 ns) and phase and releases
``rst_n`` 5.2 to 8.8 ns after the launching edge. An impulse through a
one-bin profile measures the pad-to-pad delay after the first lock and after
every retrain, and the run fails on any spread.

The figures of the retrain simulation are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Bench, R12
     - Long run at commit b9ec660
   * - Retrains
     - 7 on each of 2 seeds
     - 16,000 over 16 seeds, 8,000 of them inverting
   * - Locks measured
     - 16
     - 16,016
   * - Pad-to-pad delay
     - 115 core cycles
     - 115 core cycles at every lock
   * - Spread
     - 0
     - 0
   * - Design simulated
     - RTL, synthesized and final netlists
     - RTL only, the same as in release 1.0

Sign-off runs every entry of the bench on the RTL (check ``bench``) and on
the synthesized and the final netlist (check ``gatesim``), each netlist from
three random starts and from all ones, with cells taken from Liberty without
delay. The figures of 115 cycles and a spread of 0 are those of the RTL runs.
On the netlists the runs pass, and a run fails when the spread differs from
0 (``retrain``) or a lock gives other than 115 cycles (``rst``). In R12 both
checks passed on every run.


12 Known Limits
===============

The open weaknesses of release 1.1 are listed below. The first fails the
own deck that sign-off's ``drc`` check runs from commit 5ccc0e0 on (section
8), the second is an open own check, and none of the others fails a
sign-off check.

* Releases 1.0 and 1.1 as released break the kit's rule TM2.bR on the
  south and north sides of the core ring, 4 um apart where 5 um is asked
  (``cocoon_rts:drc:rule/TM2.bR``, 2 markers, at (1240.08, 352.44) and
  (1240.08, 1839.96)). The layouts from commit 5ccc0e0 on have 5 um there
  (section 8).
* The router flags the port nets ``rst_n`` and ``test_mode`` at 0.72 of the
  supply as nets ahead of reset pins that switching neighbours could flip.
  Its figure comes from the bond pads alone: the nets have no routed wire,
  its extraction gives them no coupling, and the flag stays with every other
  bond pad removed (``runs/r14_reset_eco.rst``). Release 1.0 had the same
  two flags beside the two reset tree branches that the ECO rerouted. The
  board's driver and bond wire hold these nets, and a glitch on them would
  come from the board.
* Four mutants survive that the testbench notes argue are equivalent at the
  pins, by reasoning alone, because the sign-off's proof proved none of them
  (Top-Level Testbench, section 6). R12 caught 28 of 30 mutants over all
  modules and 18 of 20 in control logic. The ``ebuf_read.v`` line 111
  mutant is caught by the ``late_marker`` run.
* The fast corner pairs -40 C cells and pads with the SRAMs' -55 C views,
  the only fast views that the kit has (section 9). In R12, 23 hold
  endpoints in each mode lie within 0.1 ns of their limit at the fast
  corner. 18 of them are SRAM inputs, whose timing rests on those views, and
  5 are scan inputs of flops (``SCD`` pins).
* The core clock's skew is 0.504 ns in R15 (0.503 ns in R12) against its
  limit of 0.6 ns (own, ``scripts/clock_report.tcl``, slow corner). The
  earliest registers are the transmit flops on their own branch beside the
  east pads.
* The transmit delay chains are 1.48 to 1.61 ns at the fast corner and 3.67
  to 3.96 ns at the slow one (section 2.3), longer than the plan's estimate
  of about 1.3 ns and 2.9 ns (Specification, section 3.1).
* The ``late_marker`` run reaches both edges of the release window with lane
  delays of 1.5 to 40.5 cycles, so its longest lane lies beyond the 31
  cycles of the board rule (section 4, Top-Level Testbench, section 3).
* The core-side occupancy error is one event for each excursion, and an
  excursion already under way when the link locks is not reported again and
  does not end that lock (Interface, section 3.3). The Interface states it
  as the design behaves, and the ``late_marker`` run checks it.

The points below were not checked, or were checked in part.

* DRC and LVS take the kit's I/O cells, SRAMs and bond pads as black boxes,
  and sign-off's antenna check skips the inputs of the bond pads and the
  output pads, whose LEF gives no gate area.
* Power is known at the typical corner only and leaves glitch power out. The
  IR drop leaves the pads' own current out and does not analyse IOVDD and
  IOVSS.
* Only the 50% duty cycle of the clocks was timed, and a scan capture cycle
  only within one clock domain (section 6).
* The Liberty views leave out exceptions with ``-through`` or ``-to``
  (section 9).


13 Five-Engine Part
===================

The five-engine part ``cocoon_rts40`` has a fifth convolution engine and a
fifth coefficient bank, so it convolves over 40 bins and holds six SRAM
macros. Its pins, pad list, clocks, modes, pin timing, registers and ring
frame are those of release 1.1, except the ID register and the coefficient
address range (Interface, sections 5 and 6). The part was laid out by ``make
layout PART=cocoon_rts40`` in its own build folder ``build/cocoon_rts40``
and signed off by the closing run R20, ``make signoff PART=cocoon_rts40
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 0313921 with an empty
HOME, under ``signoff/cocoon_rts40.toml``. The release run R21 on commit
58a9997 rebuilt the same final DEF and passed with R20's figures. Every
figure below is R20's.

13.1 Differences from Release 1.1
---------------------------------

The items that differ between the two parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1 (``cocoon_rts``)
     - Release 2.0 (``cocoon_rts40``)
   * - Engines, bins, SRAM macros
     - 4, 32, 5
     - 5, 40, 6
   * - ID register
     - 0xC0C00401
     - 0xC0C00501
   * - Coefficient addresses
     - 0x1000 to 0x17FF
     - 0x1000 to 0x19FF
   * - Die
     - 2,480 x 2,192 um
     - 2,480 x 2,370 um
   * - Core
     - 1,740 x 1,451.52 um
     - 1,740 x 1,629.18 um
   * - Placed cells
     - 32,783
     - 37,975
   * - Power at the workload, typical
     - 59.9 mW
     - 66.8 mW
   * - Reset tree routing
     - Release 1.0's tree, with two branches rerouted by the metal-only
       ECO
     - Ways only through the gaps inside the macro rows; every net of the
       reset trees routed first within 1.3 times its shortest way, on
       Metal2 to Metal4
   * - Transmit clock branch
     - Two levels above the transmit flops' leaf
     - On the tree net whose arrival meets the other registers' median
   * - CORE_CLK insertion and skew, slow (own)
     - 2.310 ns and 0.504 ns
     - 2.249 ns and 0.396 ns
   * - Capture read to the transmit pads
     - 32 core cycles
     - 32 core cycles

The macro rows follow the plan: the capture memory, bank 0 and bank 1 in
the north row (R0, pins south), and bank 4, bank 3 and bank 2 in the south
row (MX, pins north). The tap line runs as a U through engines 0 to 4, each
beside its bank.

13.2 Die and Pads
-----------------

The die is 2,480 um by 2,370 um (5,877,600 um²), the outline that the 52%
rule gave on the part's own first synthesis (Specification, section 12.5).
The pad list of section 1.2 holds unchanged, in the same order on each
edge, with the same bond pads. The east and west edges are 178 um longer,
and the pad ring fills the extra length with I/O fillers. The GDS is
``build/cocoon_rts40/final/cocoon_rts.gds``, with its one top cell
``cocoon_rts``, seal ring and fill as in section 8.

13.3 Transmit Window
--------------------

Sign-off of R20 puts every transition of ``tx_data`` and ``tx_frame``
between 1.34 ns and 5.41 ns after the TXCLK rising edge, inside the window
of 0.85 ns to 5.99 ns of section 2.3. The setup slack is +0.582 ns at the
slow corner (``tx_data[0]``) and the hold slack +0.488 ns at the fast corner
(``tx_frame``). The delay chains of the part are listed below with their
delays as the flow reported them before routing.

==============  ======================  ==========  ==========
Port            Chain and trim cells    Fast        Slow
==============  ======================  ==========  ==========
``tx_data[0]``  6 and 4                 1.73 ns     4.30 ns
``tx_data[1]``  6 and 3                 1.67 ns     4.13 ns
``tx_data[2]``  6 and 2                 1.61 ns     3.96 ns
``tx_frame``    6 and 2                 1.61 ns     3.96 ns
==============  ======================  ==========  ==========

13.4 Power and IR Drop
----------------------

The power of R20 at the workload is listed below, taken as in section 7 at
the typical corner from the ``workload`` run of the five-engine bench, on
the final netlist.

=============================  ==========
Part                           Power
=============================  ==========
Total                          66.84 mW
Pads                           21.95 mW
Sequential cells               16.93 mW
SRAM macros                    13.86 mW
Combinational cells            8.94 mW
Clock tree                     5.16 mW
Leakage (in the total)         0.011 mW
=============================  ==========

The static IR drop of R20, with ideal supplies at the four VDD and the four
VSS bond pad pins, is listed below against the limit of 36 mV (3%) on each
rail. The grid carries at most 18.3% (VDD) and 19.2% (VSS) of the DC current
density limits of the technology LEF (own, ``scripts/check_em.py``).

=====  ===============  ===============
Rail   Worst drop       Mean drop
=====  ===============  ===============
VDD    4.06 mV (0.34%)  3.30 mV
VSS    4.01 mV (0.33%)  3.13 mV
=====  ===============  ===============

13.5 Scan Chains
----------------

The four chains hold 1,200, 1,200, 1,200 and 1,199 flops, with 8 lockup
latches, against the limit of 1,250. The scan shift simulation of the routed
netlist (``scripts/scan_shift.sh``) passes every chain, and ``scan_out`` is
low outside test mode.

13.6 Hand-Off Views
-------------------

``make views PART=cocoon_rts40``, after ``make signoff PART=cocoon_rts40``,
writes the views of section 9 into ``build/cocoon_rts40/views/``. They were
made from the R21 layout in the clone of R21, and their ``MANIFEST`` names
commit 58a9997, the final DEF and the sign-off verdict PASS. They are named
after the part so that they cannot be taken for release 1.1's:
``cocoon_rts40.gds`` and ``cocoon_rts40.def`` (copies of the final GDS and
DEF), ``cocoon_rts40.lef``, ``cocoon_rts40.v``, ``cocoon_rts40_power.v``,
``cocoon_rts40_func.sdc``, ``cocoon_rts40_scan.sdc``, and
``cocoon_rts40_<corner>.spef`` and ``cocoon_rts40_<corner>.lib`` for each
corner. The top cell inside them keeps the name ``cocoon_rts``. The Gray bus
report of the part is ``doc/gray_skew_report_cocoon_rts40.rst``.

13.7 Known Limits
-----------------

The limits of section 12 hold for the five-engine part as well, except the
core clock's skew, which is 0.396 ns. The router still flags the port nets
``rst_n`` and ``test_mode`` from their bond pads, and no branch of the reset
trees. The hold slack at the fast corner, +0.036 ns at bank 0's address
input, is half the four-engine part's and rests on the SRAMs' -55 C view.
Releases 2.0 to 2.3 and R40's layout of release 3.0 have the core ring's
TopMetal2 sides 4 um apart, so the first limit of section 12 holds for them
too, at (1240.08, 352.44) and (1240.08, 2017.62) on their die. The own deck
marks these two gaps in the GDS of releases 2.2 and 2.3 and of R40's layout
(``cocoon_rts40:drc:rule/TM2.bR``, ``cocoon_rts40-eco:drc:rule/TM2.bR``,
``cocoon_rts40-100:drc:rule/TM2.bR``, in R45's record). From commit
ec972ff on, the configurations of all three run the own deck, and their
layouts have 5 um there (R45 to R47). Those layouts are not a release.


14 Power Revision
=================

Release 2.1 is a power revision of the five-engine part ``cocoon_rts40``.
Its pins, pad list, die, core, macro placement, clocks, modes, pin timing,
registers, ring frame and latency are those of release 2.0 (section 13).
Inside, each coefficient bank keeps a latch copy of one profile and leaves
its SRAM deselected while the copy holds the applied profile, and the
registers loaded once per output sample or only by ring writes run on gated
clocks (Specification, section 13). The changes are selected by the define
``COCOON_LOW_POWER`` in the part's design description and by the part's
layout settings. The part's record run R26, ``make signoff PART=cocoon_rts40
SIGNOFF_FLAGS=--record`` on a fresh clone of commit ec4d16e with an empty
HOME, gave every figure below.

14.1 Differences from Release 2.0
---------------------------------

The items that differ between the two releases of the part are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.0 (R20)
     - Release 2.1 (R26)
   * - Core power at the workload, typical
     - 44.89 mW
     - 30.98 mW
   * - Power at the workload, with the pads
     - 66.84 mW
     - 52.93 mW
   * - Latches of the coefficient copies
     - none
     - 1,120, in 40 rows of 28
   * - Clock gates
     - 5 (tap segments)
     - 80 (5 tap segments, 40 rows, 35 load gates)
   * - Flops on the scan chains
     - 4,799
     - 4,942
   * - Cells placed (sign-off), utilization after placement
     - 37,975, 52.8%
     - 40,956, 54.5%
   * - CORE_CLK insertion and skew, slow (own)
     - 2.249 ns and 0.396 ns
     - 2.563 ns and 0.452 ns
   * - Hold slack at the fast corner
     - +0.036 ns
     - +0.065 ns

14.2 Power and IR Drop
----------------------

The power of R26 at the workload is listed below, taken as in section 7 at
the typical corner from the ``workload`` run of the five-engine bench, on
the final netlist.

=============================  ==========
Part                           Power
=============================  ==========
Total                          52.93 mW
Pads                           21.95 mW
Sequential cells               14.33 mW
Combinational cells            8.79 mW
Clock tree                     4.92 mW
SRAM macros                    2.94 mW
Leakage (in the total)         0.012 mW
=============================  ==========

The static IR drop of R26, with ideal supplies at the four VDD and the four
VSS bond pad pins, is 2.93 mV (0.24%) at worst against the limit of 36 mV
(3%) on each rail. The grid carries at most 18.6% (VDD) and 15.9% (VSS) of
the DC current density limits of the technology LEF (own,
``scripts/check_em.py``). The grid is that of release 2.0.

14.3 Test
---------

The four chains hold 1,236, 1,236, 1,236 and 1,234 flops, against the limit
of 1,250, through the same pads as before. The copies add their valid bits,
tags and refill control to the chains. The scan shift simulation of the
routed netlist (``scripts/scan_shift.sh``) passes every chain, and
``scan_out`` is low outside test mode.

The 1,120 latches of the copies are storage, like the SRAMs, and are not on
a chain. They are written only through the functional refill path, and are
tested by a functional pattern: load coefficients over the ring, run, and
compare the output samples after the first refill, which reuse every row.
During scan shift all row gates are open (``scan_en`` drives their test
enable), so the rows take the shifted data of the banks' read registers and
hold nothing of use after test. The chip reset that must follow test clears
every valid bit, so the first sample after RUN = 1 refills the copies from
the macros.

Every clock gate has its test enable on ``scan_en``, so every gated register
shifts in scan mode. The load gates of registers with an asynchronous reset
also open while the core reset is low.

14.4 Timing
-----------

A row of a copy opens for the first half of the cycle in which the read
register holds its word, and closes on the falling edge, so sign-off times
each latch as one that borrows from its closing edge. Sign-off's setup
slack of 0 ns at every corner is that of a borrowing latch. In R26 the
latch of sign-off's worst setup path at the slow corner (engine 1, row 2)
borrows 1.256 ns of the 6.597 ns that its open phase allows. The worst setup
slack at an output is that of ``tx_data[0]``, +0.568 ns, as in release 2.0.
The setup and hold checks of the clock gates' enables are among sign-off's
setup and hold checks, which pass at every corner. The worst hold slack is
+0.065 ns at the fast corner, from the ring's shift register into its hold
register (RCLK).

The core clock reaches its registers in 2.112 ns to 2.563 ns at the slow
corner, a skew of 0.452 ns against the part's aim of 0.5 ns. The ECO stage
has moved the ring request gate's clock pin off a 1,172 um leaf wire onto
the tree net beside it (Specification, section 13.9).

14.5 Hand-Off Views
-------------------

``make views PART=cocoon_rts40``, after ``make signoff PART=cocoon_rts40``,
writes the views of section 13.6 for release 2.1 with the same names. The
release run R27 made them from its layout, whose final DEF is R26's
(SHA-256 35b7606a...), and from sign-off's parasitics of that run. Their
``MANIFEST`` names commit 60d2f5b and the verdict PASS.

14.6 Known Limits
-----------------

The limits of section 13.7 hold, except the following.

* A profile change costs two output samples of macro reads in every bank
  before the copies are reused, and ``echo_sum`` keeps a free clock.
* The copies' rows hold nothing of use after scan shift, so a chip reset
  must follow test, as for every register.


15 Spare-Cell Base
==================

Release 2.2 is release 2.1 of the five-engine part with spare cells in its
base layers, so that a fault found after the masks are made can be fixed in
metal alone. Its pins, pad list, die, core, macro placement, clocks, modes,
pin timing, registers, ring frame, latency and function are those of
release 2.1 (section 14). Forty clusters of 13 gates, one scan flop and five
tie cells are placed after global placement, and the rest of the layout is
built again around them (Specification, section 14). The part's record run
R30, ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit d8dc7a9 with an empty HOME, gave every figure below.

15.1 Differences from Release 2.1
---------------------------------

The items that differ between the two layouts of the part are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.1 (R26)
     - Release 2.2 (R30)
   * - Spare cells
     - none
     - 40 clusters: 520 gates, 40 scan flops, 200 tie cells
   * - Cells placed (sign-off), utilization after placement
     - 40,956, 54.5%
     - 41,435, 54.8%
   * - Core power at the workload, typical
     - 30.98 mW
     - 30.48 mW
   * - CORE_CLK insertion and skew, slow (own)
     - 2.563 ns and 0.452 ns
     - 2.965 ns and 0.457 ns
   * - Hold slack at the fast corner
     - +0.065 ns
     - +0.046 ns
   * - Flops off the scan chains
     - none
     - the 40 spare flops
   * - Final DEF (SHA-256)
     - 35b7606a...
     - cf96bc62...

Sign-off's worst setup slack at the slow corner in the functional mode,
without the paths that a set_max_delay bounds, is +0.814 ns at the core
clock's flops, +0.614 ns at ``tx_data[0]`` (TXCLK), +14.552 ns at the ring
clock's flops and +11.758 ns at ``ring_out``, and +21.441 ns or more at the
lane clocks' flops (``make slack-table PART=cocoon_rts40``). The copies'
latches borrow at most 1.283 ns of the 6.574 ns that their open phase
allows.

15.2 Metal-Only Changes
-----------------------

A change on the spares keeps the base layers of release 2.2: no cell is
added, removed, resized or moved, and the fill of the base layers stays.
Only wires and vias on the signal layers change, Metal1 to Metal5 and Via1
to Via4, with the metal fill on those layers made again around them. The
power grid on TopMetal1 and TopMetal2 stays as it is. A spare pin is
freed by cutting its wire to the cluster's tie cell, and a tie whose loads
are all taken is left open. Any cell of the design can be reached, but an
output of an existing cell can drive a spare only where its load allows.

A spare flop that a change uses takes the following connections.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Connection
   * - CLK
     - An ungated leaf net of the core clock tree near the flop, whose
       other loads are flops clocked every cycle. The core clock's skew
       must be reported again against the part's aim of 0.5 ns.
   * - RESET_B
     - The nearest leaf of the core reset tree, whose source is the core
       reset synchronizer. The leaf keeps its routing rules (length limit,
       Metal2 to Metal4).
   * - SCD, SCE
     - The chain place ahead of the flop nearest it on the same clock leaf
       (Specification, section 14.3): SCD takes that flop's former scan
       input, that flop's SCD takes the spare's Q, and SCE takes its scan
       enable net. The chain grows by one flop.
   * - D, Q
     - The function of the change.

A change must show the following before its masks are ordered.

* The final netlist is proved equal to the changed RTL, synthesized from a
  design description of its own that carries the change's define, so that
  release 2.2 still builds with its hash.
* Sign-off's frozen check holds the change to release 2.2's final DEF: the
  same cells in the same places and the same base layers.
* Setup and hold pass in both modes at the slow and the fast corner with
  sign-off's parasitics, each corner's views written in a run of its own.
* Routing, antennas (mended with metal alone, since no diode can be added),
  DRC and LVS pass on the changed GDS.
* The scan shift simulation passes through the lengthened chain, and the
  bench passes on the changed RTL and the final netlist, with the rule of
  the change.

The trial of the change planned for release 2.3 (Specification, section
14.6) on a copy of release 2.2's routed database used cluster c01 beside
the profile sequencer's step logic: three inverters, two NOR2, one AOI21
and the flop, which took the leaf ``clknet_leaf_114__00231_`` and stood
ahead of a coefficient bank's flop in chain 0, then 1,237 flops long. The
router added or rerouted the nets with no violation. Its new nets are 53 um
long or shorter, and the longest rerouted net is the existing write enable
of PROFILE_RANGE, 617 um, which was long before. Through the change the
setup slack is 3.725 ns at the slow corner, and the hold slack 0.553 ns at
the slow and 0.197 ns at the fast corner, with the flow's own extraction.
Sign-off's equivalence and RTL checks proved the trial's netlist equal to a
copy of the RTL with the change (R28, on the layout of R30). The trial is not part of release
2.2.

15.3 Hand-Off Views
-------------------

``make views PART=cocoon_rts40`` writes the views of section 13.6 for
release 2.2 with the same names, and the map of spares,
``cocoon_rts40_spares.csv``: one line for each of the 760 spare cells with
its cell, cluster and placement, written from the final DEF by
``scripts/spare_map.py``. ``make spare-picture PART=cocoon_rts40`` marks
the clusters over the final placement. The release run R31 made them from
its layout, whose final DEF is R30's (SHA-256 cf96bc62...), and from
sign-off's parasitics of that run. Their ``MANIFEST`` names commit f17302b
and the verdict PASS.

15.4 Known Limits
-----------------

The limits of section 14.6 hold. The spare flops hold an unknown value and
are not tested by scan until a change takes them. The spare gates are
tested only by the change that uses them.



16 Range-Write Change, Release 2.3
==================================

Release 2.3 (configuration ``cocoon_rts40-eco``) is release 2.2 with the
range-write rule of the profile sequencer made in metal alone
(Specification, section 15, and Interface, section 8.2). Die, pads, pins,
cells and their places, fill cells, supply grid, clocks, modes, latency and
throughput are release 2.2's, so the die and package drawings, the board
and the hand-off views other than the netlist, the parasitics and the
Liberty timing stay valid. Software that writes PROFILE_RANGE while running
and relies on the old walk from the profile in use must change: on 2.3 the
next step gives FIRST.

16.1 The Change
---------------

The change follows the rules of section 15.2 with one difference: the
changed RTL, bench and model are a patch (``eco/range_write.patch``) that
make applies to a copy of the released sources, and the change's own design
description names that copy, so no define of the change enters the
released sources and their synthesis stays release 2.2's. It takes the
cells below from cluster c01, which lies beside the profile sequencer's
step logic above the south macro row.

============  ========================  ==============================================
Cell          Instance                  Connection
============  ========================  ==============================================
scan flop     ``spare_c01_sdfrbpq_0``   flag, CLK on ``clknet_leaf_114__00231_``,
                                        chain 0 ahead of a coefficient bank flop
AOI21         ``spare_c01_a21oi_0``     flag hold
NOR2          ``spare_c01_nor2_0``      flag next state with the datapath reset
inverter      ``spare_c01_inv_0``       compare with LAST, true polarity
NOR2          ``spare_c01_nor2_1``      first-profile select
============  ========================  ==============================================

16.2 Spares Left
----------------

Every other cluster is intact, and cluster c01 keeps its other gates: two
inverters, two NAND2, one AOI21, two O21AI, one XNOR2 and one MUX2, with
their inputs still tied. Cluster c01 lies about 260 um from the profile
sequencer's own registers, beside its step logic above the south row, so
it is not among the clusters that the spare check counts near the unit.
The intact spares within 150 um of the unit's placed cells, in 7 clusters,
are listed below (spare check on R34's layout).

====================  =====
Cell                  Count
====================  =====
``sg13g2_inv_1``      21
``sg13g2_nand2_1``    13
``sg13g2_nor2_1``     12
``sg13g2_a21oi_1``    12
``sg13g2_o21ai_1``    12
``sg13g2_xnor2_1``    7
``sg13g2_mux2_1``     7
``sg13g2_sdfrbpq_1``  7
====================  =====

A next change of the profile sequencer's registers finds its flop and
about 90 gates there, and one of its step logic finds the rest of cluster
c01 and the grid clusters around it.


17 Speed Grade of 100 MHz, Release 3.0
======================================

Release 3.0 (configuration ``cocoon_rts40-100``) is the five-engine part
with its core clock at 100 MHz (Specification, section 16, and Interface,
section 11). Die, pads, pad order, pins, core and macro places, register
map, function with the released profile rule, and latency and throughput in
core cycles are those of release 2.2, so the die and package drawings and
the board stay valid. The board must drive ``core_clk`` at 100 MHz and the
deserializer's lanes at 12.5 MHz, and can read the transmit lane with the
same pin timing in nanoseconds. Everything else is a layout of its own: cell
places, the spare clusters' places, the clock and reset trees and the
hand-off views.

17.1 Board Timing
-----------------

The port budgets in nanoseconds are those of section 1.2 of the Interface.
The margins that the grade's record run R40 gives at the pins are listed
below.

====================================  =================================  =====================
Interface                             Check                              Margin
====================================  =================================  =====================
``tx_data[2:0]``, ``tx_frame``        output setup, slow corner          +0.217 ns
``tx_data[2:0]``, ``tx_frame``        output hold, fast corner           +0.157 ns
``rst_n`` release, 5 to 9 ns          recovery at the core reset         +2.435 ns slow,
after the core clock edge             synchronizer                       +1.466 ns fast
``rst_n`` release                     removal at the same flops          +2.921 ns slow,
                                                                         +4.060 ns fast
``rxN_data``                          setup, slow corner                 +16.215 ns
``ring_out``                          output setup, slow corner          +12.111 ns
====================================  =================================  =====================

The board must release ``rst_n`` inside its window of 5 ns to 9 ns after
the core clock edge that launches a multiframe, as for every release, since
the synchronizer then takes it on the next edge and the frame counter keeps
its phase to the source. At 100 MHz the window ends 1.0 ns before that
edge at the pins. The synchronizer's flops stand beside the ``rst_n`` pad
so that the release reaches them in one buffer.

17.2 Power
----------

At the workload, typical corner, the grade draws 56.28 mW, of which 21.89 mW
is in the pads and 34.39 mW in the core, against the grade's goal of
41.0 mW (R40). The static IR drop is 0.29% (3.49 mV) and the grid's worst
current density is 20.6% of the technology LEF's limit on VDD and 20.1% on
VSS, with the supply pads of release 2.2.

17.3 Spare Cells
----------------

The grade has release 2.2's 40 clusters by the same rules, at places of its
own, since its cells are placed again at 10 ns. A grid point that only a
unit cluster crowded moved to the nearest clear place, so the count stays
40. A metal-only change of the grade is mapped on its own layout and its
own spare map (``cocoon_rts40-100_spares.csv``), not on release 2.2's.

17.4 Hand-Off Views
-------------------

``make views PART=cocoon_rts40-100``, after ``make signoff
PART=cocoon_rts40-100``, writes the views of section 13.6 named after the
grade (``cocoon_rts40-100.gds`` and so on) into
``build/cocoon_rts40-100/views/``, with the spare map and a ``MANIFEST``
that names the commit, the final DEF and the sign-off verdict. The release
run R41 made them at commit cb6d233 from R40's layout (final DEF
85ef25e0...), and their MANIFEST gives the verdict FAIL of the release bar,
whose one failing item is the locked maximum-delay limit of section 17.5.
The Gray bus report of the grade is
``doc/gray_skew_report_cocoon_rts40-100.rst``.

17.5 Known Limits
-----------------

* The bound on the paths from ``rst_n`` to the lane and ring reset
  synchronizers reads 17.0 ns from the core clock edge (8.0 ns from the
  pin), and the locked limit on the longest maximum delay counts 8.0 ns,
  so sign-off's constraint check stays open on that item.
* On earlier layouts of the grade (R38, R39), sign-off's extraction read one
  spare tie net in two pieces, although its wires touched. The own check
  ``split_nets`` is kept for it. R40's layout has no such net.
* The fast-corner figures rest on the SRAMs' only fast view, at -55 C.
