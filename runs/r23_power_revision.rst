..  ---------------------------------------------------------------------------
..  r23_power_revision.rst  First whole sign-off of the power revision
..  ---------------------------------------------------------------------------

=================================================
R23 First Whole Sign-Off of the Power Revision
=================================================

R23 was ``make signoff PART=cocoon_rts40`` in the working checkout at
commit f29a161, whose RTL is that of commit 4186271 (the coefficient copies
and the gated registers under ``COCOON_LOW_POWER``) and whose sign-off
configuration holds the core power goal and the latch allowance, with 8
threads for every layout session and 10 jobs for sign-off. Its second
attempt ran with the reset tree fix of section 1, committed as 85db0c8. It decided two things: the router's crosstalk list showed a fault
of the reset tree that the power revision had caused, and once that was
mended every check of sign-off passed but the record, which a run without
``--record`` cannot meet. Two trials on the core clock's skew followed, on
the same layout, and neither was kept.


1 First Attempt: Reset Tree
===========================

The first attempt stopped before sign-off, in the router's report of the
reset nets that switching neighbours could flip (``make noise-report``).
The report's script failed, because the net that the router named worst
(``net8163``, 0.82 of the supply) was one that its own trial repair had just
made. The final layout held 1,111 buffers from the repairs (release 2.0 held
297), and chains of them, with ``sg13g2_buf_16`` cells driving a single
``RESET_B`` pin, hung on two nets of the core reset.

The cause was in the synthesized netlist. The clock gates whose registers
have an asynchronous reset also open while the core reset is low (section
13.5 of the specification), so the core reset now feeds the logic of seven
gate enables besides its 4,700 reset pins. Synthesis split the net: the
bypass multiplexer of ``u_reset_sync_core`` drove the enable logic and an
inverter, and a second inverter drove 561 ``RESET_B`` pins. The reset tree
script follows a root net only through plain buffers, so it built a tree of
7 loads for the root and none for the 561 pins behind the pair, which the
placement, global route and ECO repairs then buffered for slew, fanout and
the crosstalk list (498, 721 and 103 buffers).

The fix is a setting of the five-engine part, ``reset_fold_inverters``. The
reset tree script first takes off the repair buffers as before, then moves
the loads behind a pair of inverters on a root net back onto the root and
removes the second inverter, and builds the tree over all of them. The
pair is logically a wire, and the placed netlist is proved equal to the RTL
as before. The four-engine part leaves the setting off and keeps its
hashes (``make release-1.0-layout release-1.1-layout``: OK).

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
Loads of the core reset's tree                 7           574
Repair buffers in the final layout             1,111       368
Nets on the router's list                      16          2
Worst share of the supply on the list          0.82        0.72
=============================================  ==========  ==========

The two nets left are the port nets ``rst_n`` and ``test_mode``, as in
releases 1.0, 1.1 and 2.0, with no routed wire and no coupling. This is the
'tool:' row of ``signoff/pending``, tried again here with the same result.


2 Sign-Off Report
=================

The second attempt ran sign-off in full on the mended layout. The lines of
the report are below, shortened.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  bench        20 of 20 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 878 s
   PASS  power        8 of 8 items passed, 900 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  lvs          26 of 26 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 4392 s
         note: not counted: 677 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       13 of 21 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_power_mw
         fail power_mw: 52.952, recorded as 66.835 (within 1.34)
   SIGNOFF FAIL cocoon_rts40 (not signed off): 29 passed; failed: record

The record fails as it must: ``runs/signoff.csv`` holds release 2.0's
figures, and the figure ``core_power_mw`` is new. The goals hold the core
power at 31.00 mW against 35.9 mW. The structure check passed with the
1,120 latches of the copies under their allowance. The DRC took 73 minutes,
of which one deck of the extra rules ran alone on one core for most of the
time, and the GDS with its fill took 24 minutes.


3 Own Checks
============

.. code-block:: text

   PASS     latency_probe              latency_probe: capture_to_tx_cycles 32, limit 40
   PASS     clock_report routed slow   clock_report slow: every insertion and skew within its limit
   PASS     gray_skew routed slow      gray_skew slow: 8 buses, worst bit 0.422 ns, worst skew 0.151 ns
   PASS     gray_skew routed fast      gray_skew fast: 8 buses, worst bit 0.171 ns, worst skew 0.064 ns
   PASS     check_em                   check_em: VDD worst 18.6% of the limit; VSS worst 15.9% of the limit
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, scan_out is low outside test mode
   OPEN     reset_noise                reset_noise: 2 nets ahead of set or reset pins flagged: rst_n, test_mode (open in signoff/pending)
   PASS     reset_noise_uncoupled      reset_noise_uncoupled: 2 flagged nets, none with coupled capacitance or routed wire

The core clock's skew with sign-off's parasitics is 0.507 ns, within the
specification's 0.6 ns but 7 ps over the part's own aim of 0.5 ns. The
earliest register is bank 0's address register at 2.112 ns and the latest
the register file's ``frame_address[8]`` at 2.619 ns, behind the clock gate
of the ring requests.


4 Attempts on the Core Clock's Skew
===================================

Grouped by the clock gate in front of them, the registers of the ring
requests (49 flops) and ring responses (35 flops) were the latest, 2.40 to
2.44 ns and 2.29 to 2.36 ns with the flow's extraction, against 2.36 ns for
the latest ungated register. Placement had put each gate beside its enable
logic, 190 um from the first buffer of its own tree, with its registers
spread over 415 um. A trial moved each of the 80 gates to the middle of its
registers before the tree was built. The tree stage then reported 0.294 ns
of skew, but after routing the flow's extraction gave 0.474 ns, with engine
4's accumulator now the latest, and the hold slack at the slow corner fell
from +0.161 ns to +0.002 ns. The trial was worse, and was not kept.

A third trial left the gates in place and, after the tree was built, moved
the clock pin of any gate whose registers came later than every ungated
register to a nearby net higher in the tree, as the transmit branch is
tapped. It moved no gate. On the tree stage's database, with the placement
estimate of the wires, the ring request gate's registers reach 1.673 ns
against 1.689 ns for the latest ungated register, and they become the
latest only with the routed wires. A
retap would therefore have to be an ECO on the routed database, with the
parasitics of the routed clock nets. It was not kept either, and the miss of
the aim is listed in ``signoff/pending``.
