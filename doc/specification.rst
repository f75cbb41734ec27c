=========================
Cocoon-RTS Specification
=========================

Cocoon-RTS is a radar target and clutter echo synthesizer built as one flat
chip in IHP SG13G2 with its own pad ring. It goes into radar test sets, one
chip for each simulated receive channel. Four deserializer lanes bring in
12-bit I/Q samples at 10.9375 MS/s. Each sample is delayed by a programmed
range delay, convolved over 32 range bins (40 in the five-engine part) with
a fading profile, rotated for Doppler and sent out on a three-pin transmit
lane. The core clock is 87.5 MHz, so one sample arrives and one echo sample
leaves every 8 core cycles.

The RTL top ``cocoon_rts`` holds the pad cells and one instance ``u_core`` of
``cocoon_core``. The design is laid out flat. Everything seen at the pins and
in the registers is given in the Cocoon-RTS Interface document, which this
specification does not repeat.

The Cocoon-RTS Block Implementation Specification plans five convolution
engines, which is where its figures of 40 bins and six SRAM macros come
from, and lets trial synthesis set four to six engines (section Function).
The design is built as two parts from the same RTL, which differ only in the
engine count ``NUM_ENGINES``. Releases 1.0 and 1.1 carry four engines,
because four bring the placed design nearest the planned size of about
32,000 cells (section 6.1). The five-engine part is the design at its
planned size. The two parts are listed below.

================  =======  ====  ===========  =====================  ===========
Part              Engines  Bins  SRAM macros  Coefficient addresses  ID register
================  =======  ====  ===========  =====================  ===========
``cocoon_rts``    4        32    5            0x1000 to 0x17FF       0xC0C00401
``cocoon_rts40``  5        40    6            0x1000 to 0x19FF       0xC0C00501
================  =======  ====  ===========  =====================  ===========

The make variable ``PART`` selects the part, for example ``make synth
PART=cocoon_rts40``, and is ``cocoon_rts`` when it is not given. Each part
has its own design description (``design.json`` and
``designs/cocoon_rts40.json``), sign-off configuration and build folder
(``build`` and ``build/cocoon_rts40``), so neither part's stages reuse or
remove the other's results. The derivative's description defines
``COCOON_ENGINES`` = 5, which the RTL top passes to the ``NUM_ENGINES``
parameter of ``cocoon_core``. Without the define the RTL builds four
engines. The define must reach synthesis, equivalence, the testbench and
every project simulation of the part, and no bench overrides the parameter.

Sections 1 to 11 describe the four-engine part, and they hold for the
five-engine part as well except where section 12 gives its own figures.


1 Operation
===========

In normal operation the lanes train on the source's training pattern, the
link locks at the release offset R, and the datapath runs with CONTROL.RUN
set. Every 8 core cycles the link hands one rebuilt sample to the capture
delay line, which stores it and returns the sample written RANGE_DELAY
samples earlier. The delayed sample enters a 32-bin tap line shared by four
convolution engines. Each engine multiplies its 8 bins by the coefficients of
the current profile from its own bank, and the four partial sums are added,
shifted, rotated by the Doppler phase and sent out as 8 words of 3 bits.

A trigger pulse steps the fading profile, and all banks change profile on
the same output sample. Registers and coefficients are written over the
register ring from the host. A lane can be retrained alone, and the pad-to-pad
delay is the same after every retrain because the release cycle is tied to
the frame counter and not to the lanes' arrival.


2 Clocks and modes
==================

Every clock enters through an input pad. The clocks are listed below with
their periods at the pins and their setup uncertainty, which is 3% of each
period. Hold uncertainty is 0.05 ns for every clock.

=========  ===========  ==========================  =========  ===========
Clock      Port         Functional period           Scan       Setup unc.
=========  ===========  ==========================  =========  ===========
CORE_CLK   core_clk     11.4286 ns (87.5 MHz)       50 ns      0.3429 ns
TXCLK      tx_clk       CORE_CLK forwarded, ÷1      50 ns      0.3429 ns
RXCLK0..3  rxN_clk      91.4286 ns (10.9375 MHz)    50 ns      2.7429 ns
RCLK       ring_clk     40 ns (25 MHz)              50 ns      1.2 ns
=========  ===========  ==========================  =========  ===========

In the functional mode ``func`` the lane clocks and RCLK are asynchronous to
CORE_CLK and to each other, and ``test_mode`` and ``scan_en`` are held at 0.
In the scan shift mode ``scan`` the tester drives all six clock pads from one
20 MHz source, so the six clocks are timed as one synchronous group with
1.5 ns setup uncertainty. ``scan`` holds ``test_mode`` = 1, ``scan_en`` = 1
and ``rst_n`` = 1. There are no divided clocks. Logic at the sample rate runs
on CORE_CLK with enables.

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and hold
and at the fast corner (1.32 V, -40 C) for hold, with 5% OCV derates and
extracted parasitics. The PDK's SRAM views exist only at 1.32 V and -55 C,
so the fast corner pairs -40 C cells and pads with -55 C macros. Every
fast-corner figure in these documents carries that mix.

Every input pad sees a 1.0 ns transition from the board. With it, an input
pad passes a rising edge in about 0.15 ns and a falling edge in about 1.1 ns
at the slow corner, which matters for the lane clocks (section 7).


3 Port budgets
==============

The pin timing of every interface is given in the Cocoon-RTS Interface,
section 1.2. The constraints apply it as the budgets below, each counted from
the clock edge at its pin.

.. list-table::
   :header-rows: 1
   :widths: 26 14 28 32

   * - Ports
     - Edge
     - Clock
     - Budget (func)
   * - ``rxN_data[2:0]``
     - north
     - RXCLKN, both edges
     - input 3.0 ns min, 20.5 ns max
   * - ``tx_data[2:0]``, ``tx_frame``
     - east
     - TXCLK rising
     - output -0.8 ns min, 5.1 ns max
   * - ``ring_in``, ``ring_load``
     - south
     - RCLK rising
     - input 0 ns min, 18.0 ns max
   * - ``ring_out``
     - south
     - RCLK rising
     - output 0 ns min, 20.0 ns max
   * - every port in ``scan``
     -
     - its scan clock
     - input and output 0 ns min, 15.0 ns max

Every output drives 10 pF in both modes. The transmit pads are
``sg13g2_IOPadOut30mA`` and the other outputs ``sg13g2_IOPadOut16mA``. A
4 mA pad would take about 8.6 ns with a 14 ns edge into 10 pF at the slow
corner, which no budget here can carry. The output pads' own capacitance
limits lie below 10 pF, so their pad pins are listed as macro pins in the
sign-off configuration. ``scan_out`` is forced low outside ``test_mode`` and
is constant in ``func``. ``trigger`` and ``rst_n`` are asynchronous and are
bounded by a maximum delay of 8.0 ns with the hold check cut.

3.1 Transmit window
-------------------

At the pins every ``tx_data`` and ``tx_frame`` transition must land inside a
window after the TXCLK rising edge. The earliest time is the board's hold and
the hold uncertainty, 0.8 + 0.05 = 0.85 ns. The latest is the period less the
board's setup and the setup uncertainty, 11.4286 - 5.1 - 0.3429 = 5.99 ns.

TXCLK is taken from the CORE_CLK tree at a branch beside the east pads and
leaves through the same pad type and load as the data. The data are launched
on the rising edge by flops beside the pads. Into 10 pF a data pad falls
about 0.4 ns faster than the clock pad rises at the fast corner, so without
help the data would change about 0.4 ns before the clock edge at the pins,
1.25 ns short of the window. The data paths therefore carry a fixed chain of
delay cells of about 1.3 ns at the fast corner, which is about 2.9 ns at the
slow corner and leaves about 2 ns of setup margin there.

The chain is placed by a flow script beside the pads, sized from timing at
one corner at a time, and kept out of timing repair. Repair with both corners
loaded would mix the forwarded clock's latency of about 6.8 ns at the slow
corner with about 3.1 ns at the fast one.

3.2 Lane inputs
---------------

The lane pins are edge-aligned, so a half-word launched after one edge of
the lane clock is captured by the opposite edge, half a period (45.71 ns)
later. Setup then has 45.71 - 20.5 - 2.74 = 22.5 ns, less the lane clock's
insertion delay. Hold has the 3.0 ns minimum input delay less the lane
clock's delay beyond its pad, because the data and clock pads cancel, so
each lane's tree is kept small and inside its lane's band.


4 Units and pipeline
====================

Data flow from the north edge to the east edge through the units below.
Each unit is one or more RTL modules, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit (modules)
     - Clock
     - Function
   * - ``lane_rx`` (x4)
     - RXCLKN
     - DDR capture of three pins into one 6-bit word per lane clock cycle,
       half-word alignment and marker search, write side of the elastic
       buffer with a 4-bit Gray write pointer
   * - ``ebuf_read`` (x4)
     - CORE_CLK
     - Synchronized write pointer, Gray read pointer, read multiplexer
       qualified by the write pointer, buffer error detection
   * - ``deskew``
     - CORE_CLK
     - Frame counter, marker positions, window check, hold and release at R,
       lock checks, sample rebuild every 8 cycles
   * - ``retrain_control``
     - CORE_CLK
     - Handshake that resets both sides of one lane's buffer
   * - ``capture_line``, ``capture_memory``
     - CORE_CLK
     - Two samples per 64-bit word in the 2048x64 macro, one write and one
       delayed read per sample
   * - ``tap_segment``, ``conv_engine`` (x4)
     - CORE_CLK
     - 8 bins of the tap line per engine, one complex 12x12 multiply per
       cycle, shift by the coefficient's exponent, 8-product accumulate in a
       one-cycle loop
   * - ``coef_bank``, ``coef_memory`` (x4)
     - CORE_CLK
     - One 512x32 macro per engine, 64 profiles of 8 bins, read once per
       cycle at {profile, bin}
   * - ``profile_seq``
     - CORE_CLK
     - Trigger synchronizer, profile step and write, one profile for all banks
       per output sample
   * - ``echo_sum``
     - CORE_CLK
     - Sum over the engines, output shift with rounding, saturation to
       12 bits and a guard bit
   * - ``doppler``, ``sine_table``
     - CORE_CLK
     - 32-bit phase accumulator in a one-cycle loop, quarter-wave table,
       complex rotator, rounding and saturation to 12 bits
   * - ``tx_lane``
     - CORE_CLK
     - 8 words of 3 bits per sample, ``tx_frame`` on word 0
   * - ``ring_if``
     - RCLK
     - 48-bit shift register, holding register, posted responses, request
       toggle
   * - ``reg_file``
     - CORE_CLK
     - Registers, ring request and acknowledge toggles, memory access and
       refusal

The link units sit in ``link`` and the datapath units in ``echo_path``. The
wrappers ``synchronizer``, ``reset_sync`` and ``clock_gate`` hold every
crossing flop, reset synchronizer and clock gate.

A bank's read data leave only about 4 ns of the period after the macro's
6.5 ns clock-to-output, so each bank's output is registered by flops at its
pins with no logic between. The capture macro's 9.1 ns clock-to-output
leaves almost nothing, so its read data are captured on the second edge after
the read as a two-cycle path. The capture line issues no access in the cycle
after a read, and an assertion in ``capture_line`` checks this.

4.1 Latency budget
------------------

The pipeline is budgeted against the Block Implementation Specification's
limit of 40 core cycles from capture-memory read to the transmit pads
(section Interfaces and floorplan). The count runs from
the edge that issues the capture read of the newest sample of an output
sample to the last transmit word at the pads, the output pad included. The
planned stages are listed below.

====================================================  ===========
Stage                                                 Core cycles
====================================================  ===========
Capture read and data register (two-cycle read)       2
Unpack and tap line entry                             2
Tap multiplexer, multiply, shift, 8-cycle accumulate  12
Sum over the engines and output rounding              3
Doppler rotator, rounding and saturation              5
Word alignment, 8 words and the output pad            10
Total                                                 34
====================================================  ===========

The output pad takes about 4 ns, which fits in the last cycle. The 6 cycles
between the plan and the limit are the margin for stages added in timing
closure.

The RTL as built takes 32 core cycles in simulation, 2 fewer than the plan
and 8 within the limit. Counted from the capture memory's own read edge
instead of the edge that issues the read, it is 31 cycles.


5 Memories
==========

All five macros are the PDK's single-port SRAMs behind RTL wrappers, with
``A_DLY`` tied to 1 and the BIST inputs held inactive. Their slow-corner
figures are listed below.

====================  ==================================  ================  ==========
Instance              Macro                               Size (um)         Clock to Q
====================  ==================================  ================  ==========
capture memory        RM_IHPSG13_1P_2048x64_c2_bm_bist    784.48 x 626.70   9.1 ns
bank 0 .. 3           RM_IHPSG13_1P_512x32_c2_bm_bist     416.64 x 191.34   6.5 ns
====================  ==================================  ================  ==========

The capture memory holds 4,096 samples of 24 bits, two to a word, which sets
the longest range delay of 4,095 samples. A bank holds 64 profiles of 8
coefficients of 32 bits.


6 Floorplan
===========

6.1 Core size
-------------

The core width is set by the north macro row, which holds the capture memory
and banks 0 and 1 side by side with 40 um between macros and at least 20 um
to the core edge:

   784.48 + 2 x 416.64 + 2 x 40 + 2 x 20 = 1,737.8 um

so the core is 1,740 um wide. The south row holds bank 3 (west) and bank 2
(east) in 2 x 416.64 + 40 = 873.3 um. Five engines would put three banks
there in 1,330 um, which also fits. Six engines would need four,
4 x 416.64 + 3 x 40 + 2 x 20 = 1,827 um, and a core about 1,830 um wide.

The core height is set for 52% starting utilization, counting standard cells
after scan replacement and the macros over the core area. The macros take

   784.48 x 626.70 + 4 x 416.64 x 191.34 = 0.811 mm²

With the synthesized netlist and its scan flops, 52% gives a height of
1,451.52 um, 384 rows of 3.78 um. The aspect is then 1,740 / 1,451.52 =
1.199, just inside the limit of 1.2:1, which alone allows no height below
1,450 um. After placement the utilization is 52.8%.

The engine count of releases 1.0 and 1.1 was chosen from the placed design.
The two candidates are compared below against the planned size of about
32,000 cells.

==============  ====  ===========  ============
Engines         Bins  SRAM macros  Placed cells
==============  ====  ===========  ============
4 (chosen)      32    5            31,917
5 (set aside)   40    6            37,162
==============  ====  ===========  ============

The plan's estimate for five engines, 0.890 mm² of macros and 0.56 mm² of
cells, gave a core about 1,600 um high. The five-engine part now built
takes its outline from its own synthesis (section 12.5).

6.2 Regions
-----------

The core is divided into the regions below, following the data flow from
the lane pads in the north to the transmit pads in the east.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - north band, about 170 um
     - ``lane_rx`` 0 to 3 under their own pads, both sides of each elastic
       buffer with its synchronizers, ``deskew`` at the centre
   * - north macro row
     - capture memory (west), bank 0, bank 1 (east), all R0 with pins
       facing south
   * - centre
     - capture controller under the capture memory, engines 0 and 1 under
       banks 0 and 1, engines 2 and 3 over banks 2 and 3
   * - south macro row
     - bank 3 (west), bank 2 (east), both MX with pins facing north
   * - south-east
     - ``echo_sum``, ``doppler`` and ``tx_lane`` beside the transmit pads
   * - south band, about 150 um, and south-west
     - ``ring_if``, ``reg_file``, ``profile_seq``, reset synchronizers and
       the CORE_CLK entry

Every macro is placed in R0 or MX, because its pins all lie on its bottom
edge in R0, so the pins face the logic that uses them. Macros are 40 um
apart and at least 20 um from the core edge, and each keeps a halo free of
standard cells.

The tap line runs from the capture controller through engines 0, 1, 2 and
3, a U from the north row down to the south row. Each engine holds its
own 8 bins, so only one 24-bit bus passes between neighbouring engines.

6.3 Pad ring
------------

Each signal port has its own pad, and every side carries one core supply
pair (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) and one I/O supply pair
(``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``). The pads of each edge are
listed below in order, north and south from west to east, east and west from
south to north. The lane pads are named by bit, so ``rx0_data_2`` is
``rx0_data[2]``.

.. list-table::
   :header-rows: 1
   :widths: 9 61 10 10 10

   * - Edge
     - Pads, in order
     - Signal
     - Supply
     - Length (um)
   * - north
     - ``rx0_data_2 rx0_data_1 rx0_clk rx0_data_0``, ``vdd``,
       ``rx1_data_2 rx1_data_1 rx1_clk rx1_data_0``, ``iovdd iovss``,
       ``rx2_data_2 rx2_data_1 rx2_clk rx2_data_0``, ``vss``,
       ``rx3_data_2 rx3_data_1 rx3_clk rx3_data_0``
     - 16
     - 4
     - 1,600
   * - east
     - ``tx_frame tx_data_2 tx_clk tx_data_1 tx_data_0``,
       ``iovdd iovss``, ``vdd``, ``vss``
     - 5
     - 4
     - 720
   * - south
     - ``rst_n trigger``, ``ring_clk ring_in ring_load ring_out``, ``vdd``,
       ``test_mode scan_en scan_in_0 .. scan_in_3``, ``vss``,
       ``scan_out_0 .. scan_out_3``, ``iovdd iovss``
     - 16
     - 4
     - 1,600
   * - west
     - ``core_clk`` in the southernmost slot, ``vdd``, ``iovdd iovss``,
       ``vss``
     - 1
     - 4
     - 400

Each lane's clock pad sits between its data pads, and ``tx_clk`` between the
transmit data pads, so a clock and its data see the same pad and nearly the
same wire. The I/O supply pair of the east edge sits beside the transmit
pads, which switch 30 mA into 10 pF.

A pad is 80 um wide and 180 um deep, and a corner cell is 180 um square. The
bond pads and the seal ring take 140 um outside the pads, and the gap g
between the pads and the core is 50 um, which holds the core power ring and
the wires to the pads. The die side is therefore

   die side = core side + 2 x (50 + 180 + 140) = core side + 740 um

so the die is 2,480 um wide for the 1,740 um core and, rounded up to whole
microns, 2,192 um high for the 1,451.52 um core. The longest edges need 20 x 80 = 1,600 um of pads, and an
edge row between the corners is core side + 2 x 50 = 1,840 um long, so the
die is set by the core and not by the pads. The gaps between pads are filled
with the PDK's I/O fillers. The reference clock enters at the south-west
corner because the board comes from the previous part.


7 Clock trees
=============

The CORE_CLK pad sits at the south-west corner, and its tree must reach the
north-east lane band. A trunk of large buffers carries the clock from the
pad to the core centre, and a tree with a skew bound starts there. The macro
clock pins hang on the register tree, and clock gates are tree cells. The
insertion budget is about 0.4 ns in the pad, 0.9 ns in the trunk and 1.6 ns
in the distribution, 2.9 ns against the 3.5 ns target. The read sides of the
elastic buffers are the farthest sinks. TXCLK leaves from a branch beside
the east pads.

Each lane clock tree stays inside its lane's part of the north band, and the
RCLK tree stays in the south band. The targets at the slow corner are listed
below.

==========  ======================  =============
Tree        Insertion from the pad  Skew
==========  ======================  =============
CORE_CLK    3.5 ns or less          0.6 ns or less
RXCLKN      3.5 ns or less          0.5 ns or less
RCLK        no target               0.8 ns or less
==========  ======================  =============

Insertion and skew are measured for each clock edge on the registers of that
edge. The lane trees clock the DDR capture flops on both edges, and the
falling edge reaches its flops about 0.9 ns after the rising edge reaches
its own, because of the input pad. This offset is not skew between registers
of one edge.


8 Crossings
===========

Each crossing ends in a ``synchronizer`` instance or is qualified by one,
and is bounded by a maximum delay of 8.0 ns without clock latency, with the
hold check cut. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Crossing
     - Scheme
   * - Write pointer, RXCLKN to CORE_CLK, and read pointer, CORE_CLK to
       RXCLKN (8 Gray buses of 4 bits)
     - Two-flop synchronizer per bus, both ends in the lane's band
   * - Elastic buffer entries to the core read multiplexer
     - Qualified by the synchronized write pointer
   * - Lane aligned status and lane overflow flag, RXCLKN to CORE_CLK
     - Synchronizer
   * - Retrain request, CORE_CLK to RXCLKN, and its acknowledge back
     - Synchronizer
   * - Ring request toggle and frame, RCLK to CORE_CLK, and acknowledge
       toggle and response back
     - Synchronizer for the toggles, qualified for the held frame and
       response
   * - ``trigger``
     - Synchronizer
   * - ``rst_n``
     - One reset synchronizer per domain

Every Gray bus must keep its bit-to-bit skew at 1.5 ns or less, and each bit
within 8.0 ns from launch to capture.

8.1 Protocol model
------------------

The elastic buffer and the lane retrain handshake are model-checked with a
small Murphi model of one lane, run by ``make model``. Each rule of the model
is one edge of one clock, so the two clocks interleave freely, and a
synchronizer's first flop may resolve every bit that changed since its last
edge to the old or the new value. The model checks that the reader never
takes an entry that was not written since the last retrain, receives the
words in order, and never sees a pointer distance above 8. It also checks
that neither side ever sees the other's pointer move backwards or past the
writer, and that the handshake always completes. Two broken variants must
fail: a lane-side reset without the read side, and a read pointer cleared
together with the request.

The second variant was the first design of the handshake. The model showed
that the lane could then see the read pointer move backwards while it was
still writing, and flag an overflow that never happened. The read pointer
is now cleared only when the core sees the acknowledge (Interface,
section 3.8). The results of the model are listed below.

=======================================  ==========================================
Variant                                  Result
=======================================  ==========================================
Handshake as built                       No error in 435,897 states and 3,417,678
                                         rules fired
Lane-side reset alone                    Fails as it must: the core sees the write
                                         pointer move backwards
Read pointer cleared with the request    Fails as it must: the lane sees the read
                                         pointer move backwards
=======================================  ==========================================

The model leaves out the word contents (an entry carries only the write
pointer it was written at), lane alignment, the deskew and the release
offset, and the core-side error events. The chip reset is only its start
state. Where the lane side clears its read pointer synchronizer in reset,
the RTL instead takes the synchronized pointer as 0 while the acknowledge is
high, which the lane sees the same way.


9 Reset and test
================

``rst_n`` resets every clock domain through its own reset synchronizer:
core, each lane and the ring. Assertion is asynchronous and release follows
two flops of the domain's clock. The lane retrain and the datapath reset are
synchronous and internal. What each reset covers is given in the Cocoon-RTS
Interface, section 9. Registers that only carry data have no reset.

Full scan uses mux-D scan flops, which replace every flop after the
floorplan. Four chains are stitched by location after global placement,
balanced to 1,250 flops or fewer each. The rules for the chains are:

* A lockup latch is inserted at every change of clock domain along a chain,
  so the lane and RCLK flops can join core chains.
* The two stages of a synchronizer stay consecutive in a chain, and no chain
  ends on a synchronizer stage.
* ``scan_out[i]`` is the end of chain i ANDed with ``test_mode``, so it is
  low outside test mode.
* Clock gates are the PDK's gate with a test enable, tied to ``scan_en``.
* In ``test_mode`` the reset synchronizers are bypassed, so the tester
  controls every reset from ``rst_n``.


10 Power
========

The grid uses Metal1 rails under the cell rows, Metal5 straps over the
macros, whose supply pins run vertically on Metal4, vertical TopMetal1 and
horizontal TopMetal2 stripes, and a core ring on TopMetal1 and TopMetal2 fed
by the core supply pads on all four sides. Signals route on Metal1 to
Metal5.

Static IR drop must be 3% or less on each rail, 36 mV of the 1.2 V supply,
with the supply pads as the only sources. The currents must stay within the
DC current density limits of the technology LEF.


11 Targets and measurement
==========================

Each target and the check that measures it are listed below. The scripts
are the project's own and lie in ``scripts/``, and ``scripts/run_checks.sh``
runs those that apply to what has been built. The sign-off checks are named
as the sign-off command reports them, and its configuration is in
``signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Target
     - Measured by
   * - Setup and hold in both modes, slow and fast corner, with OCV
     - Sign-off ``slack``, ``corners`` and ``parasitics`` on the routed
       layout
   * - Port budgets, slew, capacitance and fanout
     - Sign-off ``sdc``, ``constrained``, ``exceptions`` and ``electrical``
   * - Every crossing and asynchronous input on a listed scheme
     - Sign-off ``crossings``
   * - CORE_CLK and RXCLKN insertion and skew, RCLK skew
     - ``scripts/clock_report.tcl`` on the routed layout, each edge on its
       own registers, judged at the slow corner
   * - Gray bus skew of 1.5 ns, 8.0 ns per bit
     - ``scripts/gray_skew.tcl``, at both corners
   * - Capture read to transmit pads, 40 core cycles or fewer
     - ``scripts/latency_probe.sh``, in simulation of the RTL
   * - Chip outputs known after ``rst_n`` from any start
     - ``scripts/reset_x_check.sh``, four-state simulation from an all-X
       start
   * - Function, bit-exact to the Interface
     - Sign-off ``bench`` (the testbench runs), ``coverage``, ``mutants``
       and ``gatesim``
   * - Netlists equal to the RTL
     - Sign-off ``equiv`` and ``rtl``, and equivalence of the placed
       netlist in CI
   * - One echo sample every 8 core cycles
     - Sign-off goal on the workload run's ``cycles_per_sample``
   * - Pad-to-pad delay identical across retrains
     - Sign-off goal on the retrain run's ``latency_spread_cycles``, 0
   * - Synthesized netlist within the cell ceiling
     - Sign-off ``size``, against the cell count in the sign-off limits
   * - Static IR drop of 3% per rail
     - Sign-off ``power`` and ``ir``
   * - DC electromigration
     - ``scripts/check_em.py`` on the current files of the sign-off IR check
   * - 52% starting utilization, aspect of 1.2:1 or less, keep-outs, pin
       sides, macro rows and orientations
     - ``scripts/check_floorplan.py``, in CI on the placed layout
   * - Four scan chains of 1,250 flops or fewer, lockup latches,
       synchronizer stages, gated ``scan_out``
     - ``scripts/check_scan.py``, called by the floorplan check
   * - Legal placement, macros, supply grid, routing and antennas
     - Sign-off ``placement``, ``macros``, ``grid``, ``routing`` and
       ``antenna``
   * - DRC and LVS with no waiver
     - Sign-off ``drc`` and ``lvs`` on the final GDS

Each script fails when it cannot run, and has bad cases under
``tests/cases/`` that it must fail. Fast-corner timing rests on the SRAMs'
-55 C views (section 2). Figures that rest on a typical-only or abstract
model are marked as estimates in runs/.


12 Five-engine part
===================

The five-engine part ``cocoon_rts40`` is built from the same RTL,
constraints and flow as the four-engine part, with ``NUM_ENGINES`` = 5. Its
ports, clocks, modes, pin timing, units and crossings are those of sections
2 to 10. The tap line holds 40 bins, a fifth engine and a fifth coefficient
bank are added, and the chip holds six SRAM macros. The figures that change
are given below.

12.1 Bin sum
------------

The largest product of one bin is 2\ :sup:`23` in magnitude (a sample and a
coefficient that are both -2048 in I and Q). One engine's result therefore
stays within 8 x 2\ :sup:`23` = 2\ :sup:`26`, and the sum S over 40 bins
within 40 x 2\ :sup:`23` = 335,544,320, below 2\ :sup:`29`. The widths that
``conv_engine`` and ``echo_sum`` carry are listed below. None of them can
overflow at five engines, so the output shift always sees the exact sum.

==================================  ==========  ============================
Value                               Width       Largest magnitude, 5 engines
==================================  ==========  ============================
Engine result A(e)                  28 bits     2\ :sup:`26`
Sum of a pair of engine results     29 bits     2\ :sup:`27`
Total S                             31 bits     335,544,320
Doubled total 2S, before the shift  32 bits     671,088,640
Output T, rounded and saturated     13 bits     4,096
==================================  ==========  ============================

The output shift rounds and saturates as given in the Interface, section
7.3. ``echo_sum`` shifts 2S right by OUTPUT_SHIFT, adds one and halves the
result, which equals adding 2\ :sup:`k-1` before a shift by k and needs no
separate adder. T carries 13 bits, one more than the output sample. This
guard bit passes a sum of up to twice the output's full scale to the Doppler
rotator, which saturates to 12 bits only after the rotation.

An OUTPUT_SHIFT of 17 keeps the largest coherent sum inside 13 bits in both
parts (2,560 at 40 bins, 2,048 at 32 bins). A profile taken over from the
four-engine part gives the same output when bank 4 holds zeros for it.

12.2 Sum pipeline
-----------------

``echo_sum`` adds the engine results in pairs: engines 0 and 1, engines 2
and 3, and engine 4 with a constant zero. The odd result thus passes through
the same pair register as the others and arrives with them. One
``echo_sum`` serves I and one serves Q. Its register stages are listed below
and are the same at four and five engines.

=====  ==============================  ======================================
Stage  Register                        Work before the register
=====  ==============================  ======================================
1      Pair sums, 29 bits              A(0) + A(1), A(2) + A(3), A(4) + 0
2      Total S, 31 bits                Sum of the three pair sums
3      Shifted total and range flags   2S >>> k, compare with the 13-bit range
4      T, 13 bits                      Increment, halve, saturate
=====  ==============================  ======================================

At five engines the second stage adds three pair sums instead of two, which
is one more adder level inside the same cycle.

12.3 Bank 4 and the profile step
--------------------------------

Bank 4 is a fifth ``coef_bank`` with its own 512x32 macro and serves bins 32
to 39. On the ring it takes addresses 0x1800 to 0x19FF, and it follows the
same access rules as banks 0 to 3 (Interface, sections 5 and 6). The ID
register reads 0xC0C00501.

The register file decodes a coefficient address as a bank only when its bank
index, bits [11:9], is below ``NUM_ENGINES``. Addresses 0x1A00 to 0x1FFF,
the coefficient addresses of banks 5 to 7, therefore return BAD_ADDRESS
whatever RUN and DP_RESET are. Such an access reaches no bank, is never
reported as REFUSED and changes nothing.

``profile_seq`` drives one profile index to all five banks. Every
``coef_bank`` copies it into the same local register and loads it into the
macro address at the same ``bank_start`` cycle, so all five banks read the
new profile from the same output sample on. The index fans out to one more
bank than in the four-engine part and passes through no added register.

12.4 Latency
------------

The count rule of section 4.1 and its limit of 40 core cycles apply
unchanged. The engines work in parallel on their own bins and ``echo_sum``
keeps its four stages, so the fifth engine adds no cycle. The stages of the
RTL at five engines are listed below, counted from the edge that issues the
capture read of the newest sample.

=========================================================  ===========
Stage                                                      Core cycles
=========================================================  ===========
Capture read and data register (two-cycle read)            3
Tap line entry                                             1
Tap multiplexer, multiply, complex sum, block shift        4
8-bin accumulate and result register                       9
Sum over the engines, output shift, rounding, saturation   4
Doppler rotator, rounding and saturation                   2
8 transmit words and the output pad                        9
Total                                                      32
=========================================================  ===========

The rotator takes 2 cycles because the sine and cosine are looked up from
the angle while the sum is still in the engines. A simulation of the RTL
with five engines, with all five banks written and a unit coefficient at
bin 0, gives 32 core cycles, the same as four engines and 8 within the
limit.

12.5 Memories and floorplan
---------------------------

The six macros are the capture memory and banks 0 to 4, of the types listed
in section 5. They take

   784.48 x 626.70 + 5 x 416.64 x 191.34 = 890,233 um²

The north macro row is unchanged, so the core stays 1,740 um wide. The
south row holds bank 4 (west), bank 3 and bank 2 (east), all MX with pins
facing north, in 3 x 416.64 + 2 x 40 = 1,329.9 um. Engines 2 to 4 sit over
banks 2 to 4, and the tap line runs from the capture controller through
engines 0 to 4, a U from the north row to the south row. The other regions
are those of section 6.2.

The core height follows the 52% rule of section 6.1 on the part's own first
synthesis. That netlist held 34,300 cells at the floorplan, 4,799 of them
flops, with a cell area of 583,484 um² after scan replacement. The core area
is then

   (583,484 + 890,233) / 0.52 = 2,834,071 um²

which at 1,740 um width needs a height of 1,628.78 um, rounded up to 431
rows of 3.78 um, 1,629.18 um. The aspect is 1,740 / 1,629.18 = 1.07. With
the pad ring of section 6.3 the die is 1,740 + 740 = 2,480 um wide and
1,629.18 + 740 = 2,369.18 um high, 2,370 um after rounding up to whole
microns. The die area is 2,480 x 2,370 = 5,877,600 um². The pad table of
section 6.3 is unchanged. The north and south edges need 1,600 um of pads in
an edge row of 1,840 um, and the east edge 720 um in 1,729.18 um, so the die
is still set by the core.

The 431 rows leave only 0.40 um of height, about 365 um² of cells, before
the rule asks for one more row, which would make the die 2,373 um high.
The outline is therefore fixed at the part's RTL freeze, as a sign-off goal
on the die area in its configuration, and not before. The synthesized
netlist must stay below the part's cell ceiling of 74,324 cells, twice the
37,162 placed cells of the engine-count run (section 6.1).

12.6 Clock and reset trees
--------------------------

The core is 178 um taller than the four-engine part's and bank 4 stands at
the south-west, so the core clock's latest sinks move away from the root
while the transmit branch stays beside the east pads. The five-engine tree
is therefore built for a skew of 0.5 ns or less at the slow corner, inside
the target of 0.6 ns. The transmit branch is not hung a fixed number of
levels above the transmit flops' leaf. It is tapped on the tree net within
400 um of the branch that brings the transmit flops nearest the median
arrival of the other registers, so that they are neither the earliest nor
the latest sinks. The tree stage reports the core clock's skew against the
aim of 0.5 ns.

Bank 4 stands over the register ring's pads, so a reset branch taken round
the west end of the south row would run beside the ring's wires, whose
clock is asynchronous to the core. The reset trees therefore plan their
repeaters only in the 40 um gaps between a row's own macros, and the routing
stages give every net of the reset trees a length limit of 1.3 times its
shortest way through those gaps, route them ahead of the other nets, and
keep them on Metal2 to Metal4, below the core clock's Metal5. These are the
rules of release 1.1's metal-only ECO, built into the flow of this part
alone, because the four-engine part's layouts must keep their signed-off
hashes.

12.7 Scan
---------

Full scan follows section 9 unchanged, with four chains of 1,250 flops or
fewer each. The 4,799 flops of the first synthesis give about 1,200 flops
for each chain. The chain lengths are checked on the part's placed layout.

12.8 Power
----------

The estimate below was made before the part's layout existed. It scales the measured power of the four-engine part at the workload, 59.9 mW
at the typical corner in releases 1.0 and 1.1 (Cocoon-RTS Integration
Notes, section 7), by the share that the engines and their banks take of
it. The flops of the engines and their banks (9.75 mW) and the bank macros
(9.34 mW) are summed from the sign-off power check's figure for each
instance of the release 1.1 layout. Combinational cells and the clock tree
keep no hierarchy in the netlist, so the engines are given the same share of
them (7.95 mW of 11.75 mW) as of the flops (9.75 mW of 14.41 mW). The four
engines then take 27.0 mW, 6.76 mW each, and the fifth engine adds one such
share. The figures are listed below.

=========================================  ================  ================
Part of the power                          Four engines,     Five engines,
                                           release 1.1       estimate
=========================================  ================  ================
Engines and their banks                    27.0 mW           33.8 mW
Rest of the core                           11.1 mW           11.1 mW
Pads                                       21.7 mW           21.7 mW
Total                                      59.9 mW           66.7 mW
=========================================  ================  ================

The core's own power from VDD, which the IR drop analysis takes, rises from
38.2 mW to about 44.9 mW. Sign-off's power check on the part's own layout in
its closing run R20 measured 66.8 mW at the workload, with 21.95 mW in the
pads (Cocoon-RTS Integration Notes, section 13.4).



13 Power revision of the five-engine part
=========================================

Release 2.1 lowers the core power of ``cocoon_rts40`` on the same part.
Its ports, pads, die and core, macro placement, clocks, modes, function at
the pins, latency (32 cycles) and throughput (8 cycles per sample) are those
of release 2.0. The changes are selected by the define
``COCOON_LOW_POWER`` in the part's design description and by the part's
layout settings, so the four-engine part and the layouts of releases 1.0,
1.1 and 2.0 are built as before.

13.1 Where release 2.0's power goes
-----------------------------------

Sign-off's power check on release 2.0's layout (run R21, the final DEF of
R20) gives 66.84 mW at the workload at the typical corner, 21.95 mW of it
in the pads. The core takes the other 44.88 mW. The table below splits the
core by the classes of sign-off's check. It is made by ``make power-table``
(``scripts/power_table.py``) from the check's power of each instance, and
every class equals sign-off's figure.

=====================================  =========  =======
Class                                  Power      Share
=====================================  =========  =======
SRAM macros, coefficient banks 0 to 4  11.17 mW   24.9%
SRAM macro, capture memory             2.69 mW    6.0%
Flops and latches                      16.93 mW   37.7%
Clock tree                             5.16 mW    11.5%
Combinational cells                    8.94 mW    19.9%
Core                                   44.88 mW   100%
=====================================  =========  =======

The next table splits the core by unit. Flops and macros go by their
hierarchical names. A cell without one goes to the unit of the registers
that its output reaches first, and every cell found a unit.

=======================================  =====  ==========  =====  =============  =====
Unit                                     Macro  Sequential  Clock  Combinational  Total
=======================================  =====  ==========  =====  =============  =====
Coefficient banks 0 to 4                 11.17  1.50        0      0.13           12.80
Engines 0 to 4                           0      10.56       0      7.93           18.49
Capture line                             2.69   0.60        0      0.11           3.39
``echo_sum``, ``doppler``, ``tx_lane``   0      1.93        0      0.42           2.35
Link (lanes, buffers, deskew)            0      1.07        0      0.13           1.19
Register file and ring interface         0      0.89        0      0.19           1.08
Profile sequencer and echo control       0      0.37        0      0.02           0.40
Clock tree                               0      0           5.16   0              5.16
Reset tree, scan                         0      0.02        0      0.01           0.03
Core                                     13.86  16.93       5.16   8.94           44.88
=======================================  =====  ==========  =====  =============  =====

All figures are in mW. A bank holds its macro and its address and read
registers, and an engine its tap segment and multiply-accumulate. A bank macro draws 36.0 pJ per read in the kit's
typical view and is read on every core cycle while the echo runs, 2.23 mW
each. A flop that is clocked on every cycle draws about 3.4 µW from its
clock pin alone, whether its data change or not, and about 6.3 µW when they
change on most cycles, as in the engines. A flop behind a clock gate that
opens once per output sample draws about 0.85 µW (the tap segments). The
names of 905 flops show a hold multiplexer. Of these, 562 load once per
output sample and 343 only on a ring access (1.90 mW and 1.05 mW).

13.2 Target
-----------

The core power at the workload must be 35.9 mW or less, 20% below release
2.0's 44.89 mW (R20, the same figure as above rounded). Sign-off computes
it as a goal on the figure ``core_power_mw`` = ``power_mw`` -
``pad_power_mw`` in the part's configuration. Corner, mode, workload run
and window (``echo_start_ns`` to ``echo_end_ns`` of the bench's
``workload`` run) are those of release 2.0. The pads draw their power into
the 10 pF board loads at the transmit rate, which the function sets, and
are left as they are.

13.3 Fixes and their estimates
------------------------------

Three fixes are made. Their estimates below are taken from the tables of
section 13.1.

1. Coefficient reuse (section 13.4). The workload's 40 actions change the
   applied profile about once in three actions and rewrite the banks about
   once in 27, so about 15 of the window's 2,955 output samples need a
   refill, 0.5%. The bank macros then save 11.11 mW and the banks' read
   registers, which load only after a read, 0.96 mW. The latch array
   draws little besides leakage, since its rows open only during refills,
   but its read multiplexers switch on every cycle, about 0.35 mW for the
   five banks. The net saving is about 11.8 mW.
2. Clock gating by load enable (section 13.5). The 562 flops that load
   once per output sample save seven eighths of their clock power, 1.59
   mW, and the 343 that load only on a ring access nearly all of it, 1.05
   mW. One gate for each group of registers costs about 2.5 µW. The net
   saving is about 2.4 mW.
3. The clock tree behind the new gates. The buffers below a gate toggle
   only when it opens, about 0.85 mW counting the leaf buffers alone and
   1.2 mW counting every level.

Together they give an estimate of about 29.8 mW, 6 mW inside the target.
The plan's own figures (about 10 mW for fix 1 and 3 to 5 mW for fixes 2 and
3) agree in sum. The measured figures of the part's closing run are in
section 13.8.

13.4 Coefficient reuse
----------------------

Each ``coef_bank`` keeps a copy of the eight coefficients of one profile
(28 bits each: I and Q mantissas and the shift, without the spare bits),
with a 6-bit tag and a valid bit. At each output sample's start, the cycle
in which the bank would issue its first read, it compares the profile
applied to that sample with the tag.

* On a hit (valid set, tag equal, and no refill of another profile still
  writing the rows) the macro stays deselected for the sample's eight
  reads, and the engine takes each bin's coefficient from the copy, in
  the same cycle in which it would have taken it from the read register.
* On a miss the bank reads the macro as in release 2.0 and the engine
  takes the read register's words. The same reads refill the copy, one
  row per bin, and two cycles after the eighth row is written the tag
  takes the sample's profile and valid is set.

The read that a slot longer than eight cycles adds at bin 0 goes to the
macro, as before. Since valid is set two cycles after the next sample's
start, a profile change costs two samples of reads in every bank, and the
third sample on hits. Each row of the copy is written while the read
register holds that bin's word, so the rows take exactly the words that the
engine used. The output at the pins is that of release 2.0 in every cycle.

Valid is cleared in four ways, each on its own:

=========================================  ===================================
Event                                      Effect on the copy
=========================================  ===================================
Chip reset (``rst_n`` low)                 Valid and tag cleared at once, the
                                           refill in progress is cancelled
Datapath reset (CONTROL.DP_RESET = 1)      Valid and tag held at 0 while the
                                           bit is 1, the refill is cancelled
Ring write to the bank                     Valid cleared, and a refill that
                                           is still finishing is cancelled
Refill cut off before its last row         Valid cleared in the cycle after
                                           the row sequence breaks
=========================================  ===================================

Nothing else clears valid. A run start (RUN 0 to 1) keeps a valid copy, so
a bank whose copy holds the applied profile reuses it from the first sample
after the start. The memories keep their contents through both resets, as
before.

The hazards of the copy and their outcomes are listed below. Every outcome
is the same at the pins as in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hazard
     - Outcome
   * - PROFILE write or trigger step while RUN = 1
     - The new profile is applied at a boundary as in release 2.0. That
       sample misses in all five banks together, which read the macro, so
       every bank uses the new profile from the same output sample. The
       next sample refills again and the third one hits.
   * - Step that arrives during a refill
     - The refill finishes with the profile applied at its own start. The
       step applies at the next boundary and that sample misses. A step
       back to the tagged profile while the rows are still being rewritten
       also misses.
   * - Coefficient write between a stop and a start
     - The write clears the bank's valid bit. The first sample after RUN =
       1 misses in that bank, which reads the new coefficient, while the
       other banks may reuse their copies. Writes are refused while RUN =
       1 or DP_RESET = 1, and a refused write changes nothing.
   * - Chip reset in mid-refill
     - Valid and tag are cleared and the refill is cancelled. After RUN =
       1 the first sample misses and refills from the macros, whose
       contents survive the reset.
   * - Datapath reset in mid-refill
     - As the chip reset. The profile sequencer and PROFILE are not reset,
       so the first sample after the release reads the macro at the same
       profile.
   * - Slot shorter than eight cycles during a refill
     - A write of RELEASE_OFFSET while running can move the sample phase
       (Interface, section 10), and a refill then ends before its last
       row. The rows hold two profiles under the old tag, so valid is
       cleared and the next sample of that profile refills. The output
       samples next to the phase step are not defined, as in release 2.0.
   * - Ring read of a bank while RUN = 0
     - Served from the macro as before. The copy and valid are not
       touched.
   * - Scan shift
     - The row gates are open while ``scan_en`` = 1, so the rows take
       whatever the read registers shift. Valid and tag are scan flops
       and hold shifted data. A chip reset must follow test, as for every
       other register, and it clears valid.

13.5 Clock gating by load enable
--------------------------------

Registers that load once per output sample or only on a ring access run on
a clock from the ``clock_gate`` wrapper (the kit's gate, with its test
enable on ``scan_en``) in place of a hold multiplexer. Each gate feeds at
least 8 flops. The synthesized netlist holds 35 such gates over 1,106 flops,
besides the 5 gates of the tap segments (960 flops) and the 40 row gates of
the copies. The groups are listed below.

==========================  =====  =====  =====================================
Unit                        Gates  Flops  Enable
==========================  =====  =====  =====================================
Register file               7      161    Frame taken, response ready, a write
                                          of the register
Ring interface (RCLK)       1      48     ``ring_load``
Echo control                1      62     Boundary or datapath reset
Doppler                     2      120    Boundary or reset, and the three
                                          cycles after the angle moves
Capture line                6      159    Ring request, memory access, write
                                          location, delayed sample, read data
Deskew                      5      56     A lane's marker seen (4 gates), the
                                          sample rebuild phase
Profile sequencer           2      28     Trigger edge, profile step or write
Engines                     5      280    The last accumulate of a sample
Coefficient banks           5      160    The cycle after a macro read
Coefficient read-back       1      32     Ring access to a bank done
==========================  =====  =====  =====================================

A gate whose registers have an asynchronous reset also opens while the
core's reset is asserted. The reset acts without a clock, but a simulation
that starts with the reset already low sees no falling edge on which to
apply it. ``echo_sum`` and the Doppler products keep a free clock, because
their inputs change on the engines' timing and an enable would have to be
rebuilt from it. The lane receivers and the synchronizers are not gated.

13.6 Latch array, area and floorplan
------------------------------------

A copy in flops would not fit. Release 2.0 places at 52.8% of its 2,834,773
um² core, so the floorplan check's band of 50% to 55% leaves 62,400 um² of
cells, and 1,120 scan flops with read multiplexers take about 90,000 um².
The copy is therefore a latch array behind the wrapper ``coef_copy``: eight
rows of 28 ``sg13g2_dlhq_1`` cells (30.84 um² each) in ``latch_row``, each
row written through its own clock gate and read through a multiplexer on the
bin index. The five copies hold 1,120 latches, 34,545 um².

A row's gate opens for the first half of the cycle in which the read register
holds that row's word, and the row closes on the falling edge. A latch is
therefore written through in the first half of a cycle and timed as a latch
that borrows from its closing edge. The engine reads a row only on a hit,
when no row is written. The latches are listed under sign-off's structure
allowances with this reason. A refill opens one row gate in each of eight
cycles, so the array draws only its leakage while it is reused.

The floorplan stage holds release 2.0's core for this part (setting
``core_hold``) instead of sizing it from the netlist, so the die stays 2,480
x 2,370 um, the locked outline. The part's synthesis gives 633,060 um² of
cells after scan replacement at the floorplan, 53.7% of the core with the
macros, where the 52% rule that sized this outline for release 2.0 would ask
for a core 1,684 um high. After placement the cells take 54.5% (the
floorplan check's figure), inside the band of 50% to 55%.

13.7 Scan
---------

Full scan stays for every flop but the spares of release 2.2 (section 14.3),
with four chains through the same pads. The
copies add their valid bits, tags and refill control, 140 flops, and the
part holds 4,942 flops. The latches are storage,
like the SRAMs, and are not on a chain. The scan stage leaves latches of
``u_coef_copy`` off the chains by name and stops on any other latch, and
the scan check counts only lockup latches (which open on the low phase) as
chain members.

The array is written only through the functional refill path: a ring write
loads the macro, and a running sample that misses copies the macro's eight
words of the applied profile into the rows. It is tested the same way, by a
functional pattern that loads coefficients, runs, and compares the output
samples that follow a refill, since a wrong bit in a row changes the output
of every sample that reuses it. During scan shift the row gates are open,
so the rows take the shifted data of the read registers and hold nothing of
use after test.

13.8 Measured power
-------------------

Sign-off's power check on the layout of the part's record run R26 gives
52.93 mW at the workload, 21.95 mW of it in the pads as before, so the core
takes 30.98 mW against the target of 35.9 mW, 31.0% below release 2.0. The
table below sets the classes of ``make power-table`` beside those of
section 13.1. The clock tree and combinational figures of the table differ
from sign-off's by 1.2% and 0.7%, because a few cells in the clock network
are counted by their place in it, and the core total is sign-off's.

=====================================  =========  =========  ========
Class                                  R21        R26        Change
=====================================  =========  =========  ========
SRAM macros, coefficient banks 0 to 4  11.17 mW   0.25 mW    -10.92
SRAM macro, capture memory             2.69 mW    2.69 mW    0
Flops and latches                      16.93 mW   14.33 mW   -2.60
Clock tree                             5.16 mW    4.98 mW    -0.18
Combinational cells                    8.94 mW    8.73 mW    -0.21
Core                                   44.88 mW   30.98 mW   -13.90
=====================================  =========  =========  ========

By unit, in the grouping of section 13.1, the core's power is as below.

=======================================  =====  ==========  =====  =============  =====  =====
Unit                                     Macro  Sequential  Clock  Combinational  R26    R21
=======================================  =====  ==========  =====  =============  =====  =====
Coefficient banks 0 to 4                 0.25   1.12        0      0.11           1.48   12.80
Engines 0 to 4                           0      10.09       0      7.95           18.04  18.49
Capture line                             2.69   0.15        0      0.09           2.93   3.39
``echo_sum``, ``doppler``, ``tx_lane``   0      1.69        0      0.41           2.10   2.35
Link (lanes, buffers, deskew)            0      0.94        0      0.13           1.06   1.19
Register file and ring interface         0      0.22        0      0.01           0.23   1.08
Profile sequencer and echo control       0      0.11        0      0.01           0.11   0.40
Clock tree                               0      0           4.98   0.02           5.00   5.16
Reset tree, scan                         0      0.02        0      0.02           0.04   0.03
Core                                     2.94   14.33       4.98   8.73           30.98  44.88
=======================================  =====  ==========  =====  =============  =====  =====

The copies save what section 13.3 foresaw in the macros, 10.9 mW, and each
bank macro now draws 0.05 mW for its refills and leakage. The flops save 2.6
mW, less than the 3.4 mW estimated for the gated registers and the banks'
read registers, and the clock tree saves only 0.18 mW of the 0.85 to 1.2 mW
estimated. The tree below the new gates is small, while the clock pins of
the 75 new gates and the 140 added flops draw on every cycle.

13.9 Clock gates on the routed tree
-----------------------------------

The tree builder balances the gated branches against the flow's estimate
of the wires, and it may cluster a gate's clock pin with sinks far from the
gate. In the routed layout of R24 the register file's ring request gate
hung on a tree buffer 1,172 um away, beside the Doppler unit's gates. That
wire took 52 ps with the flow's nominal extraction and 88 ps at the slow
corner's maximum RC, so the gate's 49 registers came 0.09 ns after the
latest ungated register at sign-off, while the flow saw them level with
it. The core clock's skew was 0.507 ns against the aim of 0.5 ns.

The ECO stage therefore moves the clock pin of every gate fed over more than
800 um of leaf wire to the ungated tree net within 400 um whose arrival at
its load nearest the gate comes closest to the gate's own arrival, and
routes both nets again (setting ``eco_clock_retap``). The gate keeps the
balance that the tree builder gave it and loses the long wire. In this
part only the request gate qualifies, since the next longest gate wire is
410 um, and it moves to the net of the ring response gate, 9 um away. With
sign-off's parasitics at the slow corner the core clock's skew is then
0.452 ns and its insertion delay 2.563 ns (R26).


14 Spare cells of the five-engine part
======================================

Release 2.2 adds spare cells to the layout of release 2.1 so that a small
functional change can be made in metal alone, after the base layers are
made. The RTL (``COCOON_LOW_POWER`` as released), function, pins, die, core,
macro places, clocks, modes and every target of release 2.1 stay as they
are. Only the layout changes. The spares are added after global placement
by the stage ``flow/spares.tcl``, which runs for this part alone (setting
``place_spares``), and every later stage is redone.

14.1 Clusters and ties
----------------------

A cluster holds the cells below, 214 um² with its ties. Forty clusters add
520 gates, 40 flops and 200 tie cells, 8,560 um² in all.

======================  =====  ======================================
Cell                    Count  Inputs tied
======================  =====  ======================================
``sg13g2_inv_1``        3      low
``sg13g2_nand2_1``      2      low
``sg13g2_nor2_1``       2      low
``sg13g2_a21oi_1``      2      low
``sg13g2_o21ai_1``      2      low
``sg13g2_xnor2_1``      1      low
``sg13g2_mux2_1``       1      low
``sg13g2_sdfrbpq_1``    1      CLK, D, SCD and SCE low, RESET_B high
``sg13g2_tielo``        4      none (tie cell)
``sg13g2_tiehi``        1      none (tie cell)
======================  =====  ======================================

Every spare input is tied to a tie cell of its own cluster, and no tie cell
drives more than 8 pins, the kit's default fanout limit that sign-off's
electrical check applies. The 32 low pins of a cluster take four tie-low
cells and the flop's RESET_B one tie-high cell. Every spare output is left
open. The flop's clock pin is tied low and is not on the clock tree, so the
spare flop holds an unknown value and draws only leakage. The gates, the
tie cells and the tie nets are dont_touch, so no repair buffers or resizes
them. The flops are kept by their names, without dont_touch, because the
tree builder stops on a dont_touch flop. Instances are named
``spare_c<NN>_<kind>_<i>`` (``spare_c01_nor2_1`` is the second NOR2 of
cluster c01) and tie nets ``spare_c<NN>_lo_<i>`` and ``spare_c<NN>_hi_0``.

14.2 Places
-----------

Ten clusters stand beside the control units, where functional fixes usually
land, and thirty on a grid over the rest of the standard-cell area.

================  ========  ===============================================
Unit              Clusters  Anchors
================  ========  ===============================================
``profile_seq``   4         its registers, its step logic above the south row
``reg_file``      2         its registers, its distant next-state logic
``ring_if``       2         its registers, its distant next-state logic
``echo_control``  2         its registers, its distant next-state logic
grid              30        200 um pitch
================  ========  ===============================================

Synthesis keeps the names of a unit's registers only, and the placer may put
part of their next-state logic far from them. The profile sequencer's
registers sit in the south band, while the logic that selects the next
profile sits above the south macro row, beside the banks' address registers
that it feeds. A unit's clusters therefore go in turn to the centre of its
registers and to the centre of the gates that drive their D pins from more
than 100 um away, each at the nearest place, on a 25 um search grid, whose
30 um square keeps clear of every macro's halo by 10 um, of the north lane
band, of the transmit delay chains (200 um from the east core edge beside
the transmit pads) and of the clusters placed before. The grid points that
meet the same rules take the other thirty. A cluster inside a placement
region joins its group, so that the legalizer keeps it there. Detailed
placement then legalizes the cells of each cluster around its centre.

14.3 Test
---------

The spare flops are the only flops off the scan chains. The chain checks
(``scripts/check_scan.py``, which the floorplan check and the scan shift
simulation use) exempt flops named ``spare_c<NN>_`` and report how many
stand off the chains. The chains keep four of 1,250 flops or fewer.

A change that takes a spare flop joins it to the chain of its clock leaf in
the same metal change. The flop's SCD takes the net that fed the SCD of the
chain flop nearest it on the same ungated core clock leaf, that flop's SCD
takes the spare's Q, and the spare's SCE takes that flop's scan enable net.
Both flops then share one leaf, so the shift path needs no lockup latch, and
the chain grows by one flop.

14.4 Area and checks
--------------------

The cells take 54.8% of the core after detailed placement with the spares
(54.5% without them in release 2.1), inside the floorplan check's band of
50% to 55%. The 52% rule sized this outline for release 2.0, and release
2.2 keeps that die.

The own check ``scripts/check_spares.py`` reads the final DEF and netlist
and fails unless every cluster holds the cells of section 14.1, every spare
input sits directly on a tie of its own cluster with 8 loads or fewer, no
spare output is loaded and no spare clock is on any other net than its tie.
It also counts the spare cells whose centres lie within 150 um (Manhattan)
of a placed cell of ``profile_seq`` and fails unless each kind that the
change of section 14.6 takes is there at least twice more than it takes.
The map of spares, one line for each spare cell with its cluster and place,
is written from the final DEF into the hand-off views by
``scripts/spare_map.py``.

14.5 Clock tree on the routed wires
-----------------------------------

The tree builder balances the core clock's tree on placement estimates,
which take a straight way between cells. With the spares in place it put
the south-west branch point in the south band, and that branch's nets
crossed the south macro row twice round its ends, so engine 4 and the south
band came about 0.3 ns after the rest once the wires were routed. Sign-off's
parasitics gave a skew of 0.694 ns (R29). The ECO stage therefore evens out
the routed trees again on the extracted wires (setting
``eco_clock_balance``), with an aim of 0.35 ns in the flow's nominal
extraction, which sign-off's slow corner at maximum RC turns into some
0.45 ns. The balancing holds back the early branches, so the insertion delay
grows to about 2.97 ns, inside the target of 3.5 ns.

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
flow's timer gives their nets no transition and the repairs pass them by,
while sign-off holds their slew to the limits as well. The ECO stage lifts
these cases for its electrical repair and puts them back after it (setting
``eco_repair_held_nets``).

14.6 Planned change of the profile step
---------------------------------------

Release 2.2 steps the profile as release 2.1 does (section 12.3 and the
Cocoon-RTS Interface): a step at a boundary gives FIRST when the profile
equals LAST and the profile plus one otherwise, so after PROFILE_RANGE is
reprogrammed while running, a profile outside the new range walks up
through unrelated profiles, wrapping at 63, before it reaches LAST. The
change planned for release 2.3 adds one flag to ``profile_seq``, not present
in release 2.2:

* A write to PROFILE_RANGE sets the flag at the end of the cycle in which
  the register takes the write.
* The chip reset, the datapath reset and any boundary at which a step or a
  PROFILE write is applied clear it. A PROFILE_RANGE write in the same cycle
  as such a boundary sets the flag, so the new range is not lost.
* A step applied with the flag set gives FIRST. A PROFILE write pending at
  the same boundary takes precedence, as it does over a step today.

In gates the change takes one spare flop for the flag, on an ungated leaf
of the core clock and on the core reset, and six spare gates: three
inverters, two NOR2 and one AOI21. The flag's next state is the write
enable of PROFILE_RANGE ORed with the flag held by neither a step nor the
datapath reset, and the compare with LAST that selects FIRST is ORed with
the flag. ``make spare-trial PART=cocoon_rts40`` maps this change onto a
copy of release 2.2's routed database as a trial, routes it, times it at
both corners and proves it with sign-off's equivalence and RTL checks
against a copy of the RTL with the change (``eco/spare_trial_rtl.patch``).
Its result is in the record of release 2.2's runs. Release 2.3 makes the
change in a revised form, with the datapath reset ahead of the write and
four gates (section 15).



15 Range-Write Rule of Release 2.3
==================================

Release 2.3 is configuration ``cocoon_rts40-eco``: the layout of release
2.2 with one functional change made in metal alone on its spare cells.
After PROFILE_RANGE is written, the next applied step gives FIRST. Release
2.2 compares the profile with LAST only, so a profile outside a range that
was written while running walks up through unrelated profiles, wrapping at
63, before it reaches LAST. The rule with its cycles and every case where it
meets another request is in section 8.2 of the Cocoon-RTS Interface. The
die, pins, cells, clocks, modes, latency, throughput and every target and
own aim of release 2.2 are kept.

15.1 Sources
------------

The released RTL, testbench, model and scripts stay as they are, so make
rebuilds the five-engine part's layout without the change (release 2.2's,
with the core ring's TopMetal2 sides 5 um apart from commit ec972ff on). The
change is the patch ``eco/range_write.patch``, which make applies to a copy
of the RTL, the testbench, the model and the four-state bench in
``build/cocoon_rts40-eco/source`` (``make eco-source
PART=cocoon_rts40-eco``). The design description
``designs/cocoon_rts40-eco.json`` names that copy, and the copy is
synthesized for the equivalence check alone.

The patch adds the flag ``range_written`` to ``profile_seq``, on the free
core clock with the chip reset, and brings it the register file's write
enable of PROFILE_RANGE and the datapath reset. Its next state is

   range_written' = not datapath_reset and (range_write or (range_written and not applied))

where ``applied`` is a boundary at which a step or a PROFILE write is
applied. The compare that selects FIRST takes ``range_written or profile =
LAST``. The datapath reset takes precedence over the write, so the flag is
held clear for as long as the reset is. The trial of release 2.2 (section
14.6) let the write win, which left one cycle after a write during the
datapath reset in which a boundary would still give FIRST. The form chosen
here has no such cycle and takes two gates fewer.

15.2 Spare cells used
---------------------

The ECO script ``eco/range_write.tcl`` finds every object by query on
release 2.2's routed database: the gate of ``written``, ``step_pending``
and the boundary that gives not-applied, the compare with LAST at the
first-profile select, the enable of the PROFILE_RANGE register's clock gate
and the true datapath reset behind the inverter on its register's stored
complement. It takes the cluster whose flop lies nearest in sum to the
drivers of these nets and the select's loads. The cells used are listed
below.

========================  =====================  ==========  ================================================
Instance                  Cell                   Role        Connection
========================  =====================  ==========  ================================================
``spare_c01_sdfrbpq_0``   ``sg13g2_sdfrbpq_1``   flag        D from flag_next, Q to the select and the chain
``spare_c01_a21oi_0``     ``sg13g2_a21oi_1``     flag_hold   not (flag and not-applied, or range write)
``spare_c01_nor2_0``      ``sg13g2_nor2_1``      flag_next   not (flag_hold or datapath reset)
``spare_c01_inv_0``       ``sg13g2_inv_1``       equal       profile = LAST
``spare_c01_nor2_1``      ``sg13g2_nor2_1``      select      not (equal or flag), to the compare's loads
========================  =====================  ==========  ================================================

The flop takes the ungated core clock leaf of the nearest scan flop on such
a leaf (``clknet_leaf_114__00231_``), the nearest leaf of the core reset
tree, and that flop's place in its chain: its SCD takes the net that fed the
neighbour's SCD, the neighbour's SCD takes its Q, and its SCE takes the
neighbour's scan enable. Both flops share one leaf, so the shift path needs
no lockup latch, and chain 0 grows from 1,236 to 1,237 flops. The tie-high
cell of cluster c01 keeps its place and drives nothing now. No cell is
added, removed, resized or moved, and no supply wire is touched. Routing
keeps to Metal2 to Metal5 and mends antennas with metal alone.

15.3 Proof
----------

``make signoff PART=cocoon_rts40-eco`` rebuilds the five-engine part's
layout, checks its final DEF against its signed-off hash
(``eco/start_cocoon_rts40.sha256``) before the first edit, makes the
change, writes the GDS with seal ring, fill and bond pads, and signs off
with ``signoff/cocoon_rts40-eco.toml``. That configuration includes the
part's locked limits and adds a frozen table (start at that final DEF, base
layers, clock tree, pins and outline kept, the spare flop as the
clock tree's one exception, TopVia1 to TopMetal2 frozen) and goals of zero
cells added, removed, resized and moved, with core power at 35.9 mW or
less. Equivalence compares the final netlist with the synthesis of the
patched copy, and the RTL check with the patched RTL. The same netlist
against release 2.2's synthesis fails on the six profile registers, which
``make eco-equiv-released`` shows. The own checks run on the change's
layout, the scan shift showing the used flop's bit and the four-state
check showing the flag known from the reset release.

Both rules are tested. The patched bench expects the rule of release 2.3 by
default and the released rule with ``+range_rule=released``, and its
profile run reaches every set and clear of the flag and each case of the
Interface's section 8.2. ``make range-rule-tests`` runs it both ways on
both RTLs. The locked bench passes on both RTLs, because none of its runs
steps the profile after a PROFILE_RANGE write without a PROFILE write in
between, so it cannot tell the two rules apart (section 15.4).

15.4 Known limits
-----------------

* The locked bench cannot fail on the rule of release 2.3, as stated
  above. The patched bench at the released rule stands in for it, and the
  row ``range_rule_locked_bench`` in ``signoff/pending`` keeps the item
  open.
* The spare check proves that every other spare is intact and that the used
  cells are wired in. It does not check where the used flop's clock, reset
  and scan enable come from. The equivalence, frozen and scan shift checks
  cover those.

16 Speed Grade of 100 MHz, Release 3.0
======================================

Release 3.0 is configuration ``cocoon_rts40-100``, a second speed grade of
the five-engine part for receive channels of up to 12.5 MS/s. The core clock
runs at 100 MHz, one echo sample leaves every 8 core cycles (80 ns) and the
lane clocks run at 12.5 MHz. Function, register map, ports, pins, pads, pad
order, die, core, macro places, the 40 spare clusters and the latency in core
cycles are those of release 2.2, with the released profile rule. The
range-write rule of release 2.3 is not part of this grade. What changes is
timing: the constraints, the layout's closure and the settings that 10 ns
needs. The part is selected by ``PART=cocoon_rts40-100``, which picks the
design description ``designs/cocoon_rts40-100.json``, the constraints
``constraints/cocoon_rts40-100_func.sdc``, the settings
``flow/settings_cocoon_rts40-100.tcl`` after those of the five-engine part,
and the build folder ``build/cocoon_rts40-100``. The RTL and its defines are
those of release 2.2, so every other part's netlist and final DEF keep their
hashes.

16.1 Clocks and budgets
-----------------------

The grade's clocks in ``func`` are listed below. ``scan`` is unchanged at
50 ns on every clock pad. Every port budget keeps its value in nanoseconds,
because the deserializer's, the transmit receiver's and the register ring's
figures are board figures.

============  ==================  ===================  ========================
Clock         Period              Setup uncertainty    Source
============  ==================  ===================  ========================
CORE_CLK      10.0 ns (100 MHz)   0.3 ns               ``core_clk``
TXCLK         10.0 ns             0.3 ns               generated on ``tx_clk``
RXCLK0 to 3   80.0 ns (12.5 MHz)  2.4 ns               ``rx0_clk`` .. ``rx3_clk``
RCLK          40.0 ns             1.2 ns               ``ring_clk``
============  ==================  ===================  ========================

A core-clock path has 9.7 ns where it had 11.086 ns. The lane inputs keep
40.0 - 20.5 - 2.4 = 17.1 ns of setup less the lane clock's insertion, and
the crossings' bound of 8.0 ns stays below one core period. The latch borrow
limit of the coefficient copies falls with the half period to about
5.86 ns.

16.2 Reset window
-----------------

The board releases ``rst_n`` 5.0 ns to 9.0 ns after the core clock edge that
launches a multiframe, and the core reset synchronizer must take the release
on the next edge at every corner. Otherwise the frame counter, and with it
the pad-to-pad delay of 115 cycles, moves by one cycle. At 10 ns only 1.0 ns
remains before that edge, plus the core clock's insertion at the
synchronizer. The grade therefore times ``rst_n`` as an input of CORE_CLK in
``func``, with an input delay of 5.0 ns minimum and 9.0 ns maximum at the
pin, so sign-off checks recovery and removal at both flops of
``u_core.u_reset_sync_core`` at both corners.

On release 2.2's layout the release reaches that synchronizer through the
reset tree in about 3.3 ns at the slow corner, 0.12 ns too late at 10 ns.
The grade's clock tree stage places the synchronizer's two flops in the
first rows beside the ``rst_n`` pad, and the reset tree hangs them on its
root buffer there, ahead of the repeaters, so the release reaches them with
the pad's and one buffer's delay. The bypass multiplexer, which drives the
core reset tree, stays where placement put it. With the multiplexer at the
pad as well, the whole core reset tree started at the pad, and one branch
was routed round the south macro row's end (1,595 um of wire, flagged by
the router's crosstalk list).

The lane and ring reset synchronizers release on clocks that have no relation
to the core clock, so only the delay from the pin to them is bounded, at
8.0 ns. A bound from an input port counts from the clock edge and includes
the port's input delay, so the constraint reads 9.0 + 8.0 = 17.0 ns. The
locked limit on the longest ``set_max_delay`` (8.0 ns) counts that figure,
so sign-off's constraint check fails on it. The item stands in
``signoff/pending`` as a limit that misstates the specification for a
clocked input, and the release notes say so.

16.3 Transmit window
--------------------

At the pins each ``tx_data`` and ``tx_frame`` transition must land between
0.8 + 0.05 = 0.85 ns and 10.0 - 5.1 - 0.3 = 4.60 ns after the TXCLK rising
edge, a window of 3.75 ns (5.14 ns at 87.5 MHz). The transmit stage is
designed for at least 0.15 ns at each end at both corners, so the data must
land between 1.00 ns at the fast corner and 4.45 ns at the slow corner.

The forwarded clock and the launching flops hang on one branch buffer
(``tx_clock_branch``), so everything up to its output is shared and its
on-chip variation is taken back. The segments that are not shared are
listed below, with their delays on release 2.2's layout under sign-off's
extraction and 5% derates (slow: data late, clock early; fast: data early,
clock late), from the trial of section 16.5.

==========================================  ========  ========  ===============
Segment after the branch buffer's output    Slow      Fast      Variation share
==========================================  ========  ========  ===============
Clock: branch net and ``tx_clk`` pad        3.920     1.917     0.21 / 0.09
Data: flop clock to output, with its wire   0.399     0.147     0.02 / 0.01
Data: delay chain (2.2: 7 + 1 cells)        4.644     1.756     0.22 / 0.09
Data: pad driver                            0.144     0.053     0.01 / 0.00
Data: ``tx_data`` pad into 10 pF            4.106     1.376     0.20 / 0.07
Landing time (data less clock)              5.372     1.415
==========================================  ========  ========  ===============

The variation share is the 5% of each segment's nominal delay that the
derates add to the slow end or take from the fast end. The pads give 0.41 ns
of the slow end's 0.66 ns and cannot be removed. Without a chain the data
land 0.728 ns (slow) and -0.341 ns (fast) after the edge.

The plan took the chain as about 2.9 ns slow and 1.3 ns fast, a ratio of
2.2, which left 0.07 ns at each end and 0.25 ns to be found elsewhere. The
chain on release 2.2's layout is 4.64 ns slow and 1.76 ns fast, a ratio of
2.64 with the derates, and it is this ratio that gives the 0.25 ns: holding
the fast end at 1.00 ns needs 1.341 ns of chain at the fast corner, which is
3.54 ns at the slow corner and lands the slow end at 4.27 ns. Balanced, the
chain leaves about 0.20 ns at each end. Every cell of the kit has a ratio
between 2.3 and 2.5 without the derates, so no other cell does better, and
the ratio of the whole chain sets the margin:

   m = (r·(F0 - 0.85) + (4.60 - S0)) / (1 + r)

with F0 and S0 the landing times without a chain and r the chain's ratio.

The chain is built from three kinds of delay cell, ``sg13g2_dlygate4sd3_1``
(about 0.24 ns fast, 0.59 ns slow), ``sg13g2_dlygate4sd1_1`` (0.08 ns,
0.20 ns) and ``sg13g2_dlygate4sd2_1`` (0.12 ns, 0.32 ns), since the first two
alone step the fast end by 0.08 ns and leave at best 0.155 ns. The flow's
sizing reads the placement estimate, which on release 2.2's layout read the
transmit hold 0.04 ns higher and the setup 0.05 ns lower than sign-off, so
the chain is sized to make the smaller of the two margins as large as it
can be after those offsets, and the stage stops if that margin is under
0.15 ns. On the grade's layout (R40) sign-off gave +0.157 ns at the fast end
and +0.217 ns at the slow end.

16.4 Closure
------------

The trial times release 2.2's routed layout with the grade's constraints and
sign-off's extraction, and sorts the failing paths into classes by start and
end unit, logic depth and wire share (``make speed-trial
PART=cocoon_rts40-100``, run R37). A class that is deep in logic is fixed by
retiming inside the 8-cycle sample schedule, under a define that only this
part selects. A class whose delay is in weak drive and wire is left to
placement and repair at 10 ns. The RTL of release 2.2 needed no retiming
(section 16.5), so the grade's synthesis reads the same sources and defines
as release 2.2.

The die, core and macro places are held for the board, so the repair at
10 ns must fit the fixed core of 2,834,773 um2. The grade's band of placed
utilization is 50% to 57% (the other parts 50% to 55%), with routability
shown by the global route's overflow. The floorplan check also compares the
die, core, every macro's box and orientation and the pad order on each edge
with release 2.2's outline (``designs/cocoon_rts40_outline.txt``, written
by ``scripts/outline_reference.py`` from the five-engine part's final DEF,
which keeps it), and fails on any difference.

The 40 spare clusters are placed by the rules of release 2.2. A grid point
that only a unit cluster crowds moves to the nearest clear place until the
count of 40 is reached, since at 10 ns the units land elsewhere and one more
grid point met a unit cluster.

16.5 Trial
----------

On release 2.2's layout at 10 ns, 19 endpoints failed at the slow corner in
five classes (run R37): the transmit outputs (landing up to 5.372 ns after
the edge), the register file's read from the frame address to the response
data (13 to 16 cells, but 1.4 ns in one flop driving 241 fF and 1.8 ns in a
small gate driving 154 fF), the core reset synchronizer's recovery
(-0.118 ns through the reset tree), and the Doppler phase accumulator
(47 cells, -0.019 ns). None failed at the fast corner. The first three are
fixed in layout, as sections 16.2 and 16.3 give, and a repair on sign-off's
parasitics resized six cells of the register file class (+15 um2). The
phase accumulator is the one class deep in logic. The grade's own synthesis
maps it for 10 ns, and on the grade's layout (R40) it is no longer among the
paths with less than 0.3 ns, so no retiming was made and the RTL is release
2.2's.

16.6 Power
----------

Core power at the workload (``power_mw - pad_power_mw``) has a goal of
41.0 mW or less in ``signoff/cocoon_rts40-100.toml``, the energy per echo
sample of release 2.1's 35.9 mW at 87.5 MHz.
