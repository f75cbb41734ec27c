..  ---------------------------------------------------------------------------
..  r26_clock_retap_record.rst  Record run of release 2.1 with the clock retap
..  ---------------------------------------------------------------------------

==============================================
R26 Record Run of Release 2.1, Clock Retap
==============================================

R24 left the core clock's skew at 0.507 ns, 7 ps over the part's own aim of
0.5 ns, after two attempts that were not kept (R23). The release run R25 of
commit 8586d5a, which carried that layout, was stopped in its GDS step once
a third attempt had met the aim on the same routed database. R25's final
DEF had R24's hash (fcdfad77...) by then. The third attempt is a step of the
ECO stage, committed as ec4d16e, and R26 is the whole run that records it.

R26 was ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ec4d16e beside the locked limits, with an empty build folder
and an empty HOME, 8 threads for every layout session and 10 jobs for
sign-off. It ended in **SIGNOFF PASS** with the core power goal met, every
own check passing but the reset_noise tool row, and wrote the part's figures
into ``runs/signoff.csv``. The whole took 124.2 minutes, of which the GDS
with its fill took 40. The final DEF has the SHA-256 35b7606a..., the GDS
2656c80e....


1 Cause
=======

The own clock report of R24 with sign-off's parasitics grouped the core
clock's registers by the clock gate in front of them. The 49 registers of
the register file's ring request gate came at 2.585 ns to 2.619 ns, the
latest ungated register (engine 4's accumulator) at 2.526 ns, and the
earliest register at 2.112 ns. The gate stands in the south band at (976,
499) um, and the tree builder had put its clock pin on a leaf buffer at
(1925, 722) um, beside the Doppler unit's two gates, 1,172 um of wire away.
The other gates' clock wires are 410 um or shorter.

.. code-block:: text

   gate                     clock wire   wire delay         gate's registers, latest
                                         flow     sign-off  flow      sign-off
   ring request gate        1,172 um     0.052    0.088     2.425     2.619
   latest ungated register                                  2.427     2.526

With the flow's nominal extraction the request gate's registers lay level
with the latest ungated register, which is why the tree stage and the retap
of R23 found no late gate. At the slow corner's maximum RC, which sign-off
takes as the nominal capacitance times 1.12, the long wire grew by 36 ps,
the slower edge at the gate's clock pin added to the gate's own delay, and
the registers came 0.09 ns late.


2 Fix
=====

The ECO stage (``flow/clock_retap.tcl``, setting ``eco_clock_retap``, on
for this part only) walks the ungated tree of the core clock from its port
after reading the routed wires' parasitics. Each clock gate whose driver is
more than 800 um away moves to the tree net within 400 um, below the
fanout limit of 8, whose arrival at its load nearest the gate comes closest
to the gate's present arrival. Both nets lose their wires and are routed
again with the stage's other changes. The rule keeps the tree builder's
balance and removes the one wire whose delay does not track across the
corners. It moved one gate:

.. code-block:: text

   eco: CORE_CLK registers 2.008 to 2.427 ns, skew 0.419 ns
   eco: clock gate u_core.u_reg_file.u_gate_request.u_cell moved from clknet_leaf_4__00231_ (1172 um, 1.376 ns) to clknet_leaf_1__00231_ (load at 9 um, 1.379 ns)
   eco: 1 clock gates retapped
   eco: 0 router violations
   eco: CORE_CLK registers 1.990 to 2.380 ns, skew 0.390 ns

The new net is that of the ring response gate, 9 um away. The gate's old
leaf buffer lost its long wire, so the Doppler gates on it came earlier
too. The four-engine part's layouts are unchanged (release 1.0's netlist
and final DEF and release 1.1's final DEF kept their hashes, ``make
release-1.0-layout release-1.1-layout`` on ec4d16e), and CI passed on
ec4d16e in a clean clone with an empty HOME (23.7 minutes).

The fix was first tried on a copy of R24's build folder, from the stages up
to detailed routing (each equal to R24's by hash) through the ECO stage and
sign-off's timing group (``--only timing``, passing). That layout's final
DEF is R26's.


3 Before and After
==================

The figures below are those of the own clock report and sign-off on R24's
and R26's layouts, at the slow corner with sign-off's parasitics unless
stated.

===========================================  ==========  ==========
Figure                                       R24         R26
===========================================  ==========  ==========
CORE_CLK skew (aim 0.5 ns, limit 0.6 ns)     0.507 ns    0.452 ns
CORE_CLK insertion (limit 3.5 ns)            2.619 ns    2.563 ns
Latest register                              request     request
                                             gate's,     gate's,
                                             2.619 ns    2.563 ns
Earliest register                            2.112 ns    2.112 ns
Hold slack, fast corner                      +0.069 ns   +0.065 ns
Hold slack, slow corner                      +0.184 ns   +0.125 ns
Setup slack at ``tx_data[0]``                +0.568 ns   +0.568 ns
Core power at the workload                   31.00 mW    30.98 mW
===========================================  ==========  ==========

The hold slack at the slow corner moved to a path inside engine 3
(``product_iq[3]`` to ``product_iq[1]``), whose clock comes through the
leaf buffer that lost the long wire. The worst hold path of the chip is
still the ring's shift register into its hold register (RCLK), where the
rerouted neighbours moved it by 4 ps.


4 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    3 of 3 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  crossings    9 of 9 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 185 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  corners      12 of 12 items passed, 190 s
   PASS  bench        20 of 20 items passed, 191 s
   PASS  grid         11 of 11 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  clocks       31 of 31 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  sdc          27 of 27 items passed, 427 s
   PASS  routing      5 of 5 items passed, 770 s
   PASS  macros       11 of 11 items passed, 776 s
   PASS  power        8 of 8 items passed, 992 s
   PASS  gatesim      24 of 24 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1275 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  lvs          26 of 26 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 4490 s
           note: not counted: 677 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


5 Own Checks
============

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.422 ns, worst skew 0.152 ns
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
2.563 ns of insertion and 0.452 ns of skew, inside the part's aim of 0.5 ns
and the specification's limits of 3.5 ns and 0.6 ns. The lock check
compared the project's copies with the locked files and passed. Sign-off's
power is 52.93 mW at the workload, 21.95 mW of it in the pads, so the core
takes 30.98 mW against the goal of 35.9 mW. Only the clock tree's share
moved from R24, by 0.02 mW, with the long wire removed.


6 Worst Paths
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
       6 of engine 1's copy, setup
   * - func
     - TXCLK
     - +0.568 ns
     - ``u_tx_lane.tx_data[0]`` to the pin ``tx_data[0]``, setup
   * - func
     - RCLK
     - +11.798 ns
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
     - +0.065 ns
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
     - +7.290 ns
     - ``scan_in[0]`` to ``g_lane[0].u_lane_rx.fall_capture[1]``, setup
   * - scan
     - CORE_CLK
     - 0 ns
     - the same latch as in func, setup
   * - scan
     - CORE_CLK
     - +0.081 ns
     - the same capture memory path as in func, hold at the fast corner
   * - scan
     - RCLK
     - +0.079 ns
     - ``u_ring_if.shift_reg[10]`` to ``hold_reg[9]``, hold at the fast
       corner


7 Picture
=========

The picture ``layout_cocoon_rts40.png`` shows the routed layout of R26,
drawn from its final DEF by ``make readme-picture PART=cocoon_rts40``.


8 Not Checked or Open
=====================

* The own check ``reset_noise`` is open for the port nets ``rst_n`` and
  ``test_mode``, as its 'tool:' row in ``signoff/pending`` states. Tried
  again in this run with the same result.
* The fast-corner hold figures rest on the SRAMs' fast view at -55 C.
* The stricter antenna deck (``scripts/antenna_strict.py``) ran outside the
  run on R26's GDS and on R24's: 0 markers over 31 rules on each, in 44.7
  and 52.9 minutes.
