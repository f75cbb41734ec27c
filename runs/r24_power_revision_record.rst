..  ---------------------------------------------------------------------------
..  r24_power_revision_record.rst  Record run of release 2.1
..  ---------------------------------------------------------------------------

=================================
R24 Record Run of Release 2.1
=================================

R24 was ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 24699d6, with an empty build folder and an empty HOME, 8
threads for every layout session and 10 jobs for sign-off. It built the
power revision from synthesis to the filled GDS, ran
``signoff/cocoon_rts40.toml`` in full, then the own checks on the layout
with the router's crosstalk list, the floorplan check and the Gray bus
table. It ended in **SIGNOFF PASS** with the core power goal met, and wrote
the part's 20 recorded figures into ``runs/signoff.csv``, the new
``core_power_mw`` among them. The whole took 136.2 minutes, of which the GDS
with its fill took about 40 and sign-off 83, most of them in its DRC. The final DEF has the
SHA-256 fcdfad77.... The clone had no locked limits beside it, so sign-off's
lock check had nothing to compare (N/A), while the lock passed in the
working checkout for the same files. The flow reproduced R23's layout: every
stage report of the flow and every figure of sign-off equal those of R23's
second attempt.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  bench        20 of 20 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  slack        36 of 36 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  power        8 of 8 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 1537 s
   PASS  lvs          26 of 26 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 4948 s
         note: not counted: 677 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts40: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals are the core power at the workload (31.00 mW, at most 35.9 mW),
the die area of the outline (5,877,600 um², met exactly), one echo sample
every 8 core cycles, and a pad-to-pad spread of 0 cycles across retrains.


2 Own Checks
============

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.422 ns, worst skew 0.151 ns
   PASS     clock_report routed fast   clock_report fast: reported, no limit at this corner
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.171 ns, worst skew 0.064 ns
   PASS     check_em                   check_em: VDD worst 18.6% of the limit; VSS worst 15.9% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets, none with coupled capacitance or routed wire

The floorplan check passed its 13 rules (utilization 54.5% after placement
in release 2.0's held core, aspect 1.068, 5 banks for 5 engines), and the
Gray bus table was written to ``doc/gray_skew_report_cocoon_rts40.rst``.
The core clock's figures with sign-off's parasitics at the slow corner are
2.619 ns of insertion and 0.507 ns of skew, within the specification's
limits of 3.5 ns and 0.6 ns, and 7 ps over the part's own aim of 0.5 ns
(``signoff/pending``, R23).


3 Power Before and After
========================

The tables below come from ``make power-table`` on the sign-off folders of
R21 (release 2.0's layout) and R24. In each, the core is sign-off's own
figure, ``power_mw - pad_power_mw``. By class:

=====================================  =========  =========  ========
Class                                  R21        R24        Change
=====================================  =========  =========  ========
SRAM macros, coefficient banks 0 to 4  11.17 mW   0.25 mW    -10.92
SRAM macro, capture memory             2.69 mW    2.69 mW    0
Flops and latches                      16.93 mW   14.33 mW   -2.60
Clock tree                             5.16 mW    5.00 mW    -0.16
Combinational cells                    8.94 mW    8.73 mW    -0.21
Core                                   44.88 mW   31.00 mW   -13.88
Pads                                   21.95 mW   21.95 mW   0
=====================================  =========  =========  ========

By unit, in mW:

=======================================  =====  =====  ========
Unit                                     R21    R24    Change
=======================================  =====  =====  ========
Coefficient banks 0 to 4                 12.80  1.48   -11.32
Engines 0 to 4                           18.49  18.04  -0.45
Capture line                             3.39   2.93   -0.46
``echo_sum``, ``doppler``, ``tx_lane``   2.35   2.10   -0.25
Link (lanes, buffers, deskew)            1.19   1.06   -0.13
Register file and ring interface         1.08   0.23   -0.85
Profile sequencer and echo control       0.40   0.11   -0.29
Clock tree                               5.16   5.02   -0.14
Reset tree, scan                         0.03   0.04   +0.01
Core                                     44.88  31.00   -13.88
=======================================  =====  =====  ========

Each bank macro now draws 0.05 mW, its leakage and the reads of the
refills. The copies' latch rows draw almost nothing, since they open only
in refills. The clock tree saved less than estimated (Specification, section
13.8).


4 Worst Paths
=============

The worst path of each clock in each mode at the slow corner (setup) and the
fast corner (hold) is listed below, from sign-off's reports. ``path`` is the
group of the set_max_delay bounds of the crossings and asynchronous inputs.
In both modes the worst setup path of CORE_CLK ends at a latch of the
copies, which borrows, so its slack is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Mode
     - Clock
     - Slack
     - Path
   * - func
     - CORE_CLK
     - 0 ns
     - ``g_engine[1].u_coef_bank.coefficient[6]`` to the latch of row 2, bit
       6 of engine 1's copy, setup, borrowing 1.256 ns of 6.597 ns
   * - func
     - TXCLK
     - +0.568 ns
     - ``u_tx_lane.tx_data[0]`` to the pin ``tx_data[0]``, setup
   * - func
     - RCLK
     - +11.775 ns
     - ``u_ring_if.shift_reg[47]`` to ``ring_out``, setup
   * - func
     - RXCLK0 to 3
     - +21.401 ns
     - ``rx1_data[2]`` to ``g_lane[1].u_lane_rx.rise_capture[2]``, setup
   * - func
     - path
     - +2.496 ns
     - ``scan_in[1]`` to ``g_engine[4].u_conv_engine.accumulator_q[6]``,
       setup
   * - func
     - CORE_CLK
     - +0.081 ns
     - ``u_capture_line.memory_value[2]`` to the capture memory, hold at the
       fast corner
   * - func
     - RCLK
     - +0.069 ns
     - ``u_ring_if.shift_reg[5]`` to ``hold_reg[5]``, hold at the fast
       corner
   * - func
     - RXCLK2
     - +0.124 ns
     - ``g_lane[2].u_lane_rx.rise_previous[0]`` to ``fall_retimed[0]``, hold
       at the fast corner
   * - func
     - TXCLK
     - +0.465 ns
     - ``u_tx_lane.tx_data[2]`` to the pin ``tx_data[2]``, hold at the fast
       corner
   * - scan
     - RXCLK0
     - +7.287 ns
     - ``scan_in[0]`` to ``g_lane[0].u_lane_rx.fall_capture[1]``, setup
   * - scan
     - CORE_CLK
     - 0 ns
     - the same latch as in func, setup
   * - scan
     - CORE_CLK
     - +0.081 ns
     - the same capture memory path as in func, hold at the fast corner

The bank 0 address path that set release 2.0's fast hold slack (+0.036 ns)
now has more margin, and the worst hold path of the chip is the ring's
shift register into its hold register. With the flow's extraction after the
ECO stage the worst setup slack of CORE_CLK at a flop is +1.194 ns.


5 Picture
=========

The picture ``layout_cocoon_rts40.png`` shows the routed layout of R24,
drawn from its final DEF by ``make readme-picture PART=cocoon_rts40``.


6 Not Checked or Open
=====================

* The release run with ``--release`` on the release commit, with the views
  and the rebuild of releases 1.0, 1.1 and 2.0 in its clone, was not made.
  CI rebuilt the three release layouts with their hashes on commit 241b1fe.
* The core clock's skew misses the part's own aim by 7 ps
  (``signoff/pending``).
* The own check ``reset_noise`` is open for the port nets ``rst_n`` and
  ``test_mode``, as its 'tool:' row in ``signoff/pending`` states.
* The stricter antenna deck was not run on this GDS.
* The fast-corner hold figures rest on the SRAMs' fast view at -55 C.
