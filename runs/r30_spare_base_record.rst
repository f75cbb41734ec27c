..  ---------------------------------------------------------------------------
..  r30_spare_base_record.rst  Record run of release 2.2, the spare-cell base
..  ---------------------------------------------------------------------------

==============================================
R30 Record Run of Release 2.2, Spare-Cell Base
==============================================

R30 was ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit d8dc7a9 beside the locked limits, with an empty build folder
and an empty HOME, 8 threads for every layout session and 10 jobs for
sign-off. It carries the spare cells of R28 and the ECO stage's balancing of
the routed clock trees and repair of the scan enable nets, made after R29
failed the own clock report. It ended in **SIGNOFF PASS** with the core
power goal met and every own check passing but the reset_noise tool row, and
wrote the part's figures into ``runs/signoff.csv``. The whole took 84.3
minutes, of which the GDS with its fill took 25 and the DRC deck 56. The
final DEF has the SHA-256 cf96bc62..., the GDS dd1910e4..., and it is the
layout of the working copy on which the figures of R29's record and the
change trial of R28 were last taken.

The clusters over the placement are drawn in ``spares_cocoon_rts40.png``
(``make spare-picture PART=cocoon_rts40``) and the routed layout in
``layout_cocoon_rts40.png``.


1 Sign-Off Report
=================

The lines of the report are below, shortened.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 99 s
   PASS  crossings    9 of 9 items passed, 153 s
   PASS  antenna      1 of 1 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  corners      12 of 12 items passed, 180 s
   PASS  grid         11 of 11 items passed, 192 s
   PASS  bench        20 of 20 items passed, 203 s
   PASS  constrained  19 of 19 items passed, 330 s
   PASS  clocks       31 of 31 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 330 s
   PASS  sdc          27 of 27 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  macros       11 of 11 items passed, 599 s
   PASS  power        8 of 8 items passed, 635 s
   PASS  routing      5 of 5 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  ir           2 of 2 items passed, 792 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  lvs          26 of 26 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 3371 s
           note: not counted: 677 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cocoon_rts40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No entry of the configuration names the spares. The structure check left the
spare gates' constant outputs alone, since they drive nothing, the
equivalence and RTL checks left the 40 unloaded spare flops out of the
compare, and the electrical check passed the 200 tie nets of 8 loads or
fewer.


2 Own Checks
============

.. code-block:: text

   PASS     reset_x_check              reset_x_check: no unknown output from reset to the end of the run
   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.514 ns, worst skew 0.156 ns
   PASS     clock_report routed fast   clock_report fast: reported, no limit at this corner
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.203 ns, worst skew 0.055 ns
   PASS     check_em                   check_em: VDD worst 14.8% of the limit; VSS worst 22.9% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   PASS     spares                     check_spares: 40 clusters of 760 spare cells, ties, outputs and clocks clean,
                                       7 clusters within 150 um of u_core.u_echo_path.u_profile_seq.
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets, none with coupled capacitance or routed wire

The floorplan check passed its 13 rules: 54.8% utilization after detailed
placement in the held core (664,635 um² of cells, 890,233 um² of macros),
aspect 1.068, 5 banks for 5 engines, and chains of 1,236, 1,236, 1,236 and
1,234 flops with the 40 spare flops off them. The core clock reaches its
registers in 2.508 ns to 2.965 ns at the slow corner with sign-off's
parasitics (late arrivals), a skew of 0.457 ns against the part's aim of 0.5
ns and the specification's 0.6 ns. Near the profile sequencer the spare
check counted 7 flops, 12 NOR2, 12 AOI21 and 21 inverters against the
change's 1, 2, 1 and 3 with two to spare.


3 Before and After
==================

The figures below set R30 beside release 2.1 (R26) and the first record
run with spares (R29), from sign-off and the own checks at the slow corner
with sign-off's parasitics unless stated.

===========================================  ==========  ==========  ==========
Figure                                       R26 (2.1)   R29         R30 (2.2)
===========================================  ==========  ==========  ==========
Spare clusters                               none        40          40
Utilization after detailed placement         54.5%       54.8%       54.8%
Placed cells (sign-off)                      40,956      41,433      41,435
CORE_CLK skew (aim 0.5 ns, limit 0.6 ns)     0.452 ns    0.694 ns    0.457 ns
CORE_CLK insertion (limit 3.5 ns)            2.563 ns    2.940 ns    2.965 ns
Hold slack, fast corner                      +0.065 ns   +0.018 ns   +0.046 ns
Hold slack, slow corner                      +0.125 ns   +0.229 ns   +0.146 ns
Setup slack at ``tx_data[0]``                +0.568 ns   +0.613 ns   +0.614 ns
Core power at the workload                   30.98 mW    31.08 mW    30.48 mW
Clock tree power (sign-off's class)          4.92 mW     4.92 mW     4.37 mW
Static IR drop, worst rail                   0.24%       0.26%       0.26%
Gray bus worst bit, slow                     0.422 ns    0.514 ns    0.514 ns
===========================================  ==========  ==========  ==========

Sign-off's clock tree class fell by 0.55 mW from R29 once the rounds of the
tree repair had resized and moved clock buffers, which is most of the core
power's fall. The worst Gray bus bit grew from 0.422 ns to 0.514 ns, inside
the limit of 8.0 ns.


4 Setup Slack by Clock
======================

``make slack-table PART=cocoon_rts40`` (``scripts/slack_table.py``) gives the
worst setup slack of each clock at flops and at output ports in the
functional mode from sign-off's reports, leaving out the paths bounded by a
set_max_delay, and the largest latch borrow in sign-off's report.

============  ===========  ===========  ===========
Clock         Flops, slow  Ports, slow  Flops, fast
============  ===========  ===========  ===========
CORE_CLK      +0.814 ns    --           +7.133 ns
TXCLK         --           +0.614 ns    --
RCLK          +14.552 ns   +11.758 ns   +18.032 ns
RXCLK0 to 3   +21.441 ns   --           +21.636 ns
============  ===========  ===========  ===========

The core clock's worst flop is ``response_data[17]`` of the register file,
from ``frame_address[10]``. The worst lane is lane 1, at its rising-edge
capture flops.

The copies' latches borrow: the largest borrow in sign-off's report is
1.283 ns of the 6.574 ns that the open phase allows at the slow corner
(engine 1, row 7, bit 5), 0.913 ns of 6.583 ns at the typical and 0.713 ns
of 6.503 ns at the fast corner. Sign-off's setup slack of 0 ns is that of a
borrowing latch.


5 Worst Paths
=============

The worst hold path of each clock at the fast corner, from sign-off's
reports, is listed below.

============  ==========  ======================================================
Clock         Hold slack  Path
============  ==========  ======================================================
CORE_CLK      +0.046 ns   ``u_reg_file.output_shift_reg[1]`` to
                          ``release_offset_reg[7]``, scan data input
RCLK          +0.095 ns   ``u_reset_sync_ring.stage_sync`` to
                          ``u_ring_if.hold_reg[47]``
RXCLK0        +0.141 ns   ``g_lane[0].u_lane_rx.fall_capture[0]`` to the lockup
                          latch ``scan_lockup_0_0``
TXCLK         +0.462 ns   ``u_tx_lane.tx_data[2]`` to the pin ``tx_data[2]``
============  ==========  ======================================================


6 Not Checked
=============

The spare gates and flops are not tested by scan or by the bench, since
nothing connects them. The change trial ran on this layout with the flow's
own extraction and was not run through DRC or LVS (R28). The stricter
antenna deck (``scripts/antenna_strict.py``) ran on R30's GDS after the run
and found 0 markers over 31 rules in 31.7 minutes.
