..  ---------------------------------------------------------------------------
..  r18_five_engine_layout.rst  First layout of the five-engine part
..  ---------------------------------------------------------------------------

==========================================
R18 First Layout of the Five-Engine Part
==========================================

R18 took the five-engine part ``cocoon_rts40`` from synthesis to the final
database twice: once with the four-engine part's flow settings, and once
with the part's own settings (``flow/settings_cocoon_rts40.tcl``), which
give the reset trees and the core clock tree the cures that the review of
the derivative asked for. Both were ``make final PART=cocoon_rts40``. The
first ran on the files of commit 84e2322, and again later with
``PART_SETTINGS=`` on the command line in a build folder of its own, which
gave the same list of flagged nets. The second ran at commit bad9837. The
whole flow took about one minute each time.


1 Synthesis and Placement
=========================

The part's first synthesis gave 31,152 cells, 34,300 at the floorplan with
the pads, ties and scan flops, of which 4,799 are flops, with 583,484 um² of
cells after scan replacement. The 52% rule of the specification then gave a
core of 1,740 um by 1,629.18 um (431 rows) and a die of 2,480 um by
2,370 um, the outline that became the part's goal on ``die_area_um2``. The
macros took the rows of the plan: the capture memory, bank 0 and bank 1 in
the north row in R0, and bank 4, bank 3 and bank 2 in the south row in MX.
After placement the utilization is 52.8% and the core aspect 1.068, and the
floorplan check passed all 12 rules, among them the new ``bank_count`` (5
banks for 5 engines).

Placed timing is the flow's at the slow corner, with the scan flops and
clock gates in place, 5% on-chip variation and the setup uncertainty, and
ideal clocks. The worst endpoint of each clock after detailed placement is
listed below. No clock is short, so no long path needed a cure before the
trees.

=========  ==============================================  ===========
Clock      Worst endpoint                                  Setup slack
=========  ==============================================  ===========
TXCLK      ``tx_frame``, ``tx_data[2]``, ``tx_data[1]``    +0.75 ns
CORE_CLK   ``u_doppler.product_qs[23]``                    +1.81 ns
RCLK       ``ring_out``                                    +12.91 ns
RXCLK0     ``g_lane[0].u_lane_rx.rise_capture[2]``         +20.68 ns
=========  ==============================================  ===========

The fifth engine adds one pair sum to the total stage of ``echo_sum``, which
does not appear among the worst 5 endpoints of the core clock.


2 Reset Tree Branches
=====================

With the four-engine settings, the router's report of the final database
(``make noise-report``) named eight nets that switching neighbours could
flip: the port nets ``rst_n`` and ``test_mode`` at 0.72 of the supply, as in
releases 1.0 and 1.1, and six branches of the core reset tree. Each branch
joins a repeater above the south macro row (y = 728 um) to a leaf below it
(y = 497 to 508 um), and each was routed round an end of the row, west past
bank 4 (which starts at x = 575 um) or east past bank 2 (which ends at
x = 1,905 um), as its wire's bounding box shows.

================================================  =======  ===========  ============  =====================
Net                                               Flagged  Coupled      Routed wire   Wire's x span
================================================  =======  ===========  ============  =====================
``reset_tree_1_4__00407__net2789``                0.67     153.3 fF     2,532.7 um    1,222 to 2,022 um
``reset_tree_repeater_3_0_0__00407__1_net2888``   0.69     132.0 fF     1,968.4 um    470 to 1,137 um
``reset_tree_repeater_1_7_0__00407__1_net2792``   0.69     141.0 fF     1,924.9 um    1,441 to 2,056 um
``reset_tree_repeater_1_8_2__00407__1_net2804``   0.67     114.3 fF     1,826.0 um    1,676 to 2,144 um
``reset_tree_repeater_1_1_5__00407__1_net2781``   0.67     127.8 fF     1,729.7 um    570 to 1,170 um
``reset_tree_repeater_top__00257__16_net3086``    0.65     114.4 fF     1,701.6 um    560 to 1,073 um
================================================  =======  ===========  ============  =====================

These are the two faults of the four-engine part's reset tree seen in R14,
three times over: the reset tree script counted the row's ends as gaps, and
the router took a branch the long way round where the way through the
40 um gaps was short. The part's settings therefore set
``reset_row_end_gaps`` to 0, so that the tree plans its repeaters only in
the gaps between the row's own macros, and ``reset_route_rules`` to 1, so
that ``flow/reset_routes.tcl`` gives each of the 428 nets of the reset trees
a length limit of 1.3 times its shortest way through those gaps, keeps them
on Metal2 to Metal4, off the core clock's Metal5, and has the global,
detailed and repair-stage routers route them ahead of the other nets. These
are the rules of release 1.1's ECO, here built into the routing stages.

With the part's settings the report names only the two port nets, which
stay as the 'tool:' row of ``signoff/pending`` describes. The longest net of
the reset trees is now 1,246.3 um, in the north band, against 2,532.7 um
before, and the reset trees hold 54,716 um of wire against 64,964 um. One
branch, ``net2804``, still runs past the east end of bank 2 (x = 1,676 to
1,906 um), as short a way as the gap west of the bank gives, and within its
limit of 1.3 times that way.


3 Core Clock Skew
=================

With the four-engine settings the transmit branch hangs two levels above
the transmit flops' leaf, as in releases 1.0 and 1.1, and the transmit flops
are the clock's earliest registers. The flow's own extraction of the final
database, read by ``scripts/clock_report.tcl`` at the slow corner, gave the
figures below. Sign-off's extraction read 0.06 ns more skew than the flow's
on the four-engine layout (0.503 against 0.441 ns), so 0.385 ns foretold
about 0.45 ns at sign-off, close to the aim of 0.5 ns.

The part's settings set ``tx_branch_tap`` to ``aligned``. The tree stage then
tries the clock nets within 400 um of the branch that have room for one more
load, and keeps the one that brings the transmit flops nearest the other
registers' median arrival. At the tree stage the branch moved from a net at
1.866 ns to one at 2.126 ns, against a median of 2.025 ns and a spread of
the other registers from 1.864 to 2.192 ns, and the stage reported the
core clock's skew against the part's aim (``cts: CORE_CLK skew 0.291 ns
(1.929 to 2.221 ns over 4292 registers), aim 0.500 ns, met``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Final database, slow
     - Four-engine settings
     - Part's settings
   * - CORE_CLK insertion
     - 2.112 ns
     - 2.106 ns
   * - CORE_CLK skew
     - 0.385 ns
     - 0.356 ns
   * - Earliest register
     - transmit flops, 1.727 ns
     - ``g_engine[4]`` ``bin_count[1]``, 1.750 ns
   * - Latest register
     - bank 0's ``memory_write``, 2.112 ns
     - ``u_echo_control`` ``sample_step[24]``, 2.106 ns

The skew that is left is the spread of the tree itself, between engine 4
over the south row and the north row's bank and echo control registers. The
lane and ring trees are unchanged: RXCLK skew 0.030 to 0.144 ns, RCLK
0.137 ns.


4 Other Figures
===============

Both layouts routed with no router violation and no antenna violation. The
flow's last timing of the part's layout is listed below, with the flow's
extraction, next to the other layout's.

=====================  ====================  ================
Final stage            Four-engine settings  Part's settings
=====================  ====================  ================
Setup, func, slow      +0.575 ns             +0.577 ns
Hold, func, fast       +0.055 ns             +0.041 ns
Setup, scan, slow      +7.847 ns             +7.036 ns
Slew and capacitance   10 and 74             10 and 74
=====================  ====================  ================

The slew and capacitance counts are the flow's own, against the pads'
Liberty limits at the board load of 10 pF, and the same as the four-engine
part's. Sign-off lists those pins as macro pins.


5 Not Checked Here
==================

The figures above are the flow's. Sign-off's timing, clock skew with its
parasitics, DRC, LVS and IR drop of this layout come from the whole run R19.
The release 1.0 layout was rebuilt after each flow change of this run, and
its final DEF kept R12's hash.
