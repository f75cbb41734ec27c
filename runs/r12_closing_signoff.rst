..  ---------------------------------------------------------------------------
..  r12_closing_signoff.rst  Whole sign-off from a clean checkout, recorded
..  ---------------------------------------------------------------------------

=================================================
R12 Closing Sign-off Run from a Clean Checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
ceb8e35, with an empty build folder, 8 threads for every layout stage and 10
jobs for sign-off, under the locked limits that hold the die outline of the
RTL freeze as a goal. The flow holds the fixes of R11 and removes six clock
buffers that drove nothing once the transmit flops had moved to their own
branch. The layout took about 8 minutes to GDS and sign-off about 38. The
figures were written to ``runs/signoff.csv``. A first attempt with
``--release --record`` together was refused by the command, because a
release compares the figures with the record, so this run records them and
the release run R13 compares against them.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       34 of 34 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``scripts/run_checks.sh --layout``) on this run's layout
passed, and ``make gray-report`` wrote ``doc/gray_skew_report.rst`` from it.

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.455 ns, worst skew 0.122 ns
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.183 ns, worst skew 0.044 ns
   PASS     check_em                   check_em: VDD worst 33.7% of the limit; VSS worst 20.8% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode


1 Worst Paths
=============

The table gives the worst setup path of every clock at the slow corner and
the worst hold path at the fast corner, in each mode, as sign-off's
``setup.rpt`` and ``hold.rpt`` list them. The split of each path into cell
delay, wire delay and clock skew comes from timing the same path again with
its input pins shown, on sign-off's layout, parasitics and constraints
(OpenSTA). "Port" marks a path whose budget is a port delay. Times in ns.

======  =====  ========  =======  ========================================  ======================================  ===============
Mode    Check  Clock     Slack    Start                                     End                                     Dominant part
======  =====  ========  =======  ========================================  ======================================  ===============
func    setup  CORE_CLK  +2.243   reg_file.frame_address[11]                reg_file.response_data[27]              cell, 7.65
func    setup  TXCLK     +0.742   tx_lane.tx_data[2]                        port tx_data[2]                         cell, 9.15 (chain and pad)
func    setup  RXCLK0    +21.439  port rx0_data[2]                          lane 0 rise_capture[2]                  port, 20.5 input delay
func    setup  RXCLK1    +21.612  port rx1_data[2]                          lane 1 rise_capture[2]                  port, 20.5 input delay
func    setup  RXCLK2    +21.705  port rx2_data[0]                          lane 2 rise_capture[0]                  port, 20.5 input delay
func    setup  RXCLK3    +21.440  port rx3_data[0]                          lane 3 rise_capture[0]                  port, 20.5 input delay
func    setup  RCLK      +11.728  ring_if.shift_reg[47]                     port ring_out                           cell, 6.16 (pad)
func    recov  resets    +6.718   reset_sync_core.stage_sync                tx_lane.remaining[16]                   cell, 3.75 (tree)
func    hold   CORE_CLK  +0.074   engine 1 coef_bank.memory_address[1]      engine 1 bank, A_ADDR[1]                cell, 0.44
func    hold   TXCLK     +0.423   tx_lane.tx_data[2]                        port tx_data[2]                         cell, 3.18
func    hold   RXCLK0    +0.147   lane 0 fall_capture[0]                    scan_lockup_0_0                         cell, 0.15
func    hold   RXCLK1    +0.142   lane 1 storage[7][5]                      lane 1 storage[7][6] (scan input)       cell, 0.14
func    hold   RXCLK2    +0.141   lane 2 storage[2][2]                      lane 2 storage[2][4] (scan input)       cell, 0.14
func    hold   RXCLK3    +0.163   lane 3 write_pointer_gray[2]              lane 3 word_count[2] (scan input)       cell, 0.15
func    hold   RCLK      +0.160   ring_if.shift_reg[10]                     ring_if.shift_reg[11]                   cell, 0.14
func    remov  resets    +0.361   reset_sync_rx1.stage_sync                 lane 1 state[0]                         cell, 0.38
scan    setup  CORE_CLK  +20.652  scan_lockup_0_6                           reg_file.frame_data[11]                 cell, 1.82
scan    setup  TXCLK     +28.256  tx_lane.tx_data[2]                        port tx_data[2]                         cell, 9.15
scan    setup  RXCLK0    +7.964   port scan_in[0]                           lane 0 fall_capture[1]                  port, 15.0 input delay
scan    setup  RXCLK1    +20.940  scan_lockup_0_5                           reset_sync_rx1.stage_meta               skew, 1.24
scan    setup  RXCLK2    +19.884  scan_lockup_3_7                           lane 2 u_sync_request.stage_meta        skew, 2.05
scan    setup  RXCLK3    +21.513  lane 3 fall_capture[0]                    reset_sync_rx3.stage_meta               skew, 1.21
scan    setup  RCLK      +21.024  scan_lockup_0_4                           ring_if.shift_reg[15]                   skew, 1.11
scan    hold   TXCLK     +1.223   tx_lane.tx_data[2]                        port tx_data[2]                         cell, 3.18
scan    hold   others    as func  the same paths as in func                 the same paths as in func               as func
======  =====  ========  =======  ========================================  ======================================  ===============

Instance names leave out ``u_core.``, ``u_echo_path.`` and ``u_link.`` and the
registers' suffixes. In scan mode every clock pad carries the 20 MHz scan
clock, and the lockup latches open on the falling edge, half a period later,
so the skew between the core tree and the lane and ring trees sets those
paths, with some 20 ns to spare. The hold paths of scan mode are those of
func, with the same slacks, because hold does not depend on the period, but
for the transmit ports, whose minimum output delay is 0 ns in scan mode
against -0.8 ns in func.

At the fast corner, 23 hold endpoints in each mode lie within 0.1 ns of
their limit. 18 are SRAM inputs (address and data pins of the banks of
engines 0 to 3 and of the capture memory), whose timing rests on the kit's
-55 C fast view, and 5 are scan inputs of flops in engine 2 and the echo
control (``SCD`` pins on direct shift paths). No other class of endpoint
comes within 0.1 ns.


2 Figures against R10
=====================

The table compares the run with R10, the last passing run, whose flow had
the crosstalk cures off.

=========================================  ==============  ==============
Figure                                     R10             R12
=========================================  ==============  ==============
Crosstalk cures                            off             on
Setup slack, func, slow                    +0.714 ns       +0.742 ns
Setup slack, scan, slow                    +7.728 ns       +7.964 ns
Hold slack, fast (both modes)              +0.053 ns       +0.074 ns
Hold slack, slow (both modes)              +0.311 ns       +0.252 ns
CORE_CLK insertion (own, slow)             2.141 ns        2.309 ns
CORE_CLK skew (own, slow)                  0.291 ns        0.503 ns
RXCLK worst insertion, falling edge        2.242 ns        2.198 ns
RXCLK worst skew                           0.170 ns        0.109 ns
RCLK skew                                  0.118 ns        0.115 ns
Gray buses, worst bit, slow and fast       1.202, 0.375    0.455, 0.183 ns
Gray buses, worst skew, slow and fast      0.605, 0.144    0.122, 0.044 ns
Capture read to TX pads                    32 cycles       32 cycles
Static IR drop, worst rail                 0.36%           0.32% (3.9 mV)
Current density, VDD and VSS (own)         45.5%, 22.4%    33.7%, 20.8%
Power at the workload (typical)            60.2 mW         59.9 mW
Placed cells                               32,405          32,783
Cell area                                  529,065 um2     543,852 um2
Utilization after routing                  53.0%           53.6%
Wire length                                2.70 m          2.20 m
DRC markers, router violations             0, 0            0, 0
Die area (goal 5,436,160 um2)              same            5,436,160 um2
Nets flagged ahead of reset pins           not checked     2 (0.68)
Stricter antenna deck                      not run         0 markers
=========================================  ==============  ==============

The cell area grew by 2.8% with the reset trees (408 buffers) and the buffers
of the crosstalk cures, and the wire length fell by 18% with the link's gates
back in the north band (R11). The Gray buses' worst bit fell from 1.202 ns
to 0.455 ns for the same reason. The core clock's skew grew to 0.503 ns,
inside the 0.6 ns limit but with less margin than in R10 (0.291 ns); its
earliest registers are the transmit flops on their own branch beside the
east pads.


3 What Failed or Went Unchecked
===============================

* Sign-off notes that the two multicycle exceptions of the capture memory
  (``constraints/cocoon_rts_func.sdc``, the two lines of
  ``set_multicycle_path``) are not proved by it. They rest on the assertion
  ``no_access_after_read`` in ``rtl/capture_line.v``, which every run of
  the bench checks. A copy with the property inverted failed the workload
  run at its first read, so the assertion is live in the bench's build.
* Sign-off's ``rtl`` check notes that 404 of its 13,350 compare points (the
  engines' products) rest on 20,000 random cycles rather than a proof. Its
  ``equiv`` check passed, and CI proves the placed netlist equal to the RTL
  with the equivalence checker.
* DRC does not count 677 markers inside the kit's black-boxed cells, where a
  bond pad meets its I/O cell, as in R10.
* The router still flags two nets of the core reset tree, where a branch
  crosses a macro row (R11).
* 23 hold endpoints lie within 0.1 ns of their limit at the fast corner, 18
  of them on the SRAMs' -55 C view (section 1).
* The stricter antenna deck ran on this run's GDS outside ``make signoff``
  (``make antenna-strict``, with the absolute paths of commit 486bf6b). It
  found no marker over its 31 rules in 21 minutes, so no ratio between 200
  and 220 needed a look. The first attempt from ``make antenna-strict``
  wrote no report, because the deck took the report's relative path from the
  GDS's folder; the script then failed as it must.
