..  ---------------------------------------------------------------------------
..  r20_five_engine_closing.rst  Closing run of the five-engine part
..  ---------------------------------------------------------------------------

=========================================
R20 Closing Run of the Five-Engine Part
=========================================

R20 was ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 0313921, with an empty build folder and an empty HOME, 8
threads for every layout session and 10 jobs for sign-off. It built the part
from synthesis to the filled GDS, ran ``signoff/cocoon_rts40.toml`` in full,
then the own checks on the layout with the router's crosstalk list, the
floorplan check and the Gray bus table. It ended in **SIGNOFF PASS** and
wrote the part's 19 recorded figures into ``runs/signoff.csv``. The whole
took 47.0 minutes, of which sign-off's DRC took 37.6. The final DEF (SHA-256
1c246ff4...) and every figure of sign-off equal those of R19, which ran on
the same flow in the working checkout, except the mutant draw's control
share (95% here, 90% in R19) and the simulation time.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    9 of 9 items passed, 83 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  clocks       31 of 31 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  power        8 of 8 items passed, 368 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  lvs          26 of 26 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the die area of the outline at RTL freeze (5,877,600 um²,
met exactly), one echo sample every 8 core cycles, and a pad-to-pad spread
of 0 cycles across retrains.


2 Own Checks
============

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.431 ns, worst skew 0.154 ns
   PASS     clock_report routed fast   clock_report fast: reported, no limit at this corner
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.175 ns, worst skew 0.056 ns
   PASS     check_em                   check_em: VDD worst 18.3% of the limit; VSS worst 19.2% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged in build/cocoon_rts40/final/cocoon_rts.odb: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets in build/cocoon_rts40/final/cocoon_rts.odb, none with coupled capacitance or routed wire

The floorplan check passed its 12 rules (utilization 52.8% after
placement, aspect 1.068, 5 banks for 5 engines), and the Gray bus table was
written to ``doc/gray_skew_report_cocoon_rts40.rst``.

The core clock's figures with sign-off's parasitics at the slow corner are
2.249 ns of insertion and 0.396 ns of skew, under the part's aim of 0.5 ns
and the limit of 0.6 ns. The lane clocks reach 0.917 ns at their
rising-edge flops and 2.062 ns at their falling-edge flops, with at most
0.146 ns of skew, and RCLK has 0.139 ns of skew.


3 Worst Paths
=============

The worst path of each clock in each mode at the slow corner (setup) and the
fast corner (hold) is listed below, from sign-off's reports. ``path`` is the
group of the set_max_delay bounds of the crossings and asynchronous inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Mode
     - Clock
     - Slack
     - Path
   * - func
     - TXCLK
     - +0.582 ns
     - ``u_tx_lane.tx_data[0]`` to the pin ``tx_data[0]``, setup
   * - func
     - CORE_CLK
     - +1.263 ns
     - ``u_reg_file.frame_address[9]`` to ``u_reg_file.doppler_step_reg[17]``,
       setup
   * - func
     - RCLK
     - +11.978 ns
     - ``u_ring_if.shift_reg[47]`` to ``ring_out``, setup
   * - func
     - RXCLK0 to 3
     - +21.466 ns
     - ``rx1_data[2]`` to ``g_lane[1].u_lane_rx.rise_capture[2]``, setup
   * - func
     - path
     - +2.404 ns
     - ``scan_in[1]`` to ``g_engine[3].u_coef_bank.memory_address[2]``, setup
   * - func
     - CORE_CLK
     - +0.036 ns
     - ``g_engine[0].u_coef_bank.memory_address[8]`` to bank 0's macro, hold
       at the fast corner
   * - func
     - TXCLK
     - +0.488 ns
     - ``u_tx_lane.tx_frame`` to the pin ``tx_frame``, hold at the fast corner
   * - func
     - RXCLK2
     - +0.128 ns
     - ``g_lane[2]`` read pointer synchronizer, ``stage_sync[1]`` to
       ``stage_meta[0]`` (the scan shift path), hold at the fast corner
   * - func
     - RCLK
     - +0.167 ns
     - ``u_ring_if.shift_reg[27]`` to ``shift_reg[14]``, hold at the fast
       corner
   * - scan
     - RXCLK0
     - +6.665 ns
     - ``scan_in[0]`` to ``g_lane[0].u_lane_rx.fall_capture[1]``, setup
   * - scan
     - CORE_CLK
     - +21.269 ns
     - ``scan_lockup_0_7`` to ``u_reset_sync_core.stage_meta``, setup
   * - scan
     - CORE_CLK
     - +0.036 ns
     - the same bank 0 address path as in func, hold at the fast corner

The fifth engine's sum does not appear among these paths. The worst setup
path of the whole chip is the transmit output, whose window is set by the
delay chains (Cocoon-RTS Integration Notes, section 13.3).


4 Congestion and Picture
========================

The global route's final report, before the repair at global route, is
below. The demand is against the capacity after the layer adjustments of
the flow, and every edge over it had free tracks left, so the detailed
route finished with no violation.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          311611         55001           17.65%             0 / 10 / 4504
   Metal3          552645         98943           17.90%             7 /  0 / 250
   Metal4          902714        120879           13.39%             0 /  3 / 796
   Metal5         1101076        130707           11.87%             2 /  0 / 92
   Total          2868046        405530           14.14%             9 / 13 / 5642
   Tightest area (1152.0, 1641.6) (1180.8, 1670.4) um: 134% of what detailed routing can fill; 0.7% of the die is above 100%.

The tightest area is the mouth of the 40 um channel between the capture
memory and bank 0 in the north row, the same place as in the four-engine
part. The picture ``layout_cocoon_rts40.png`` shows the routed layout,
drawn from the same final DEF.


5 Before and After
==================

The figures below compare R20 with the first layout of the part, made with
the four-engine settings (R18), and with release 1.1 (R15).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R18, four-engine settings
     - R20
     - Release 1.1
   * - Reset tree branches on the noise list
     - 6
     - 0
     - 0 (R15)
   * - CORE_CLK skew, flow's extraction
     - 0.385 ns
     - 0.356 ns
     - 0.441 ns (release 1.0's layout)
   * - CORE_CLK skew, sign-off's parasitics
     - not run
     - 0.396 ns
     - 0.504 ns (R15)
   * - Setup slack, func, slow
     - +0.575 ns (flow)
     - +0.582 ns
     - +0.742 ns (R15)
   * - Hold slack, fast
     - +0.055 ns (flow)
     - +0.036 ns
     - +0.074 ns (R15)
   * - Reset tree wire
     - 64,964 um
     - 54,716 um
     - --


6 Not Checked or Open
=====================

* The own check ``reset_noise`` is open for the port nets ``rst_n`` and
  ``test_mode``, as its 'tool:' row in ``signoff/pending`` states.
* The hold slack of +0.036 ns at the fast corner rests on the SRAMs' fast
  view at -55 C.
* The stricter antenna deck was not run on this GDS.
* The hand-off views were made in the release run R21, not here.
