..  ---------------------------------------------------------------------------
..  r29_spare_base_record.rst  First record run of release 2.2, core clock skew
..  ---------------------------------------------------------------------------

====================================================
R29 First Record Run of Release 2.2, Core Clock Skew
====================================================

R29 was ``make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 953b24d beside the locked limits, with an empty build folder
and an empty HOME, 8 threads for every layout session and 10 jobs for
sign-off. Sign-off itself ended in **SIGNOFF PASS** (29 passed, the record
written), with core power 31.08 mW against the goal of 35.9 mW and a hold
slack of +0.018 ns. The own clock report failed, so ``make signoff`` failed
and the run was not kept: the core clock's skew at the slow corner with
sign-off's parasitics was 0.694 ns, over the specification's 0.6 ns and the
part's aim of 0.5 ns. The whole took 84.3 minutes, the DRC deck 55 of them.
Its final DEF (557f78b0...) is the one that R28's trial used.

.. code-block:: text

   SIGNOFF PASS cocoon_rts40: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL     clock_report routed slow   clock_report slow: 1 limits missed, first: CORE_CLK rise skew 0.694 > 0.6 ns
   PASS     spares                     check_spares: 40 clusters of 760 spare cells, ties, outputs and clocks clean,
                                       7 clusters within 150 um of u_core.u_echo_path.u_profile_seq.
   PASS     scan_shift                 scan_shift: every chain returns the pattern after its length, ...
   OPEN     reset_noise                ... rst_n, test_mode (open in signoff/pending)


1 Cause
=======

The tree stage had reported 0.367 ns with placement estimates (aim met),
and the flow's extraction of the routed layout gave 0.538 ns. The registers
of engine 4, of engine 3's coefficient bank, of the profile sequencer and of
the south band came at 2.70 ns to 2.94 ns, the bulk at 2.30 ns to 2.70 ns,
and the earliest (bank 1's coefficient registers) at 2.245 ns. The top of
the tree shows why. In R26 the trunk's end fed three branch buffers, the
south-west one at (969, 843) um above the south macro row. In R29 the tree
builder put one more buffer behind the trunk and the south-west branch
point at (1017, 499) um in the south band, because the south band's
registers pulled it there. Its nets then ran up across the south row to
engine 4 and back down to the band's leaves, each time round the row's ends
or through its gaps. The placement estimates take a straight way and miss
these detours.

The table gives the top of the tree in both runs, with sign-off's arrival
at each buffer's output and the range of arrivals of its registers.

======  ==========================  ============  ==========  =================
Run     Buffer                      Place (um)    Output ns   Registers ns
======  ==========================  ============  ==========  =================
R26     clkbuf_2_0__f (south-west)  969, 843      1.200       2.111 to 2.562
R26     clkbuf_2_1__f               1552, 1312    1.272       2.153 to 2.450
R26     clkbuf_2_2__f               1925, 726     1.272       2.155 to 2.445
R29     clkbuf_0 (added)            1542, 1055    1.139       2.245 to 2.940
R29     clkbuf_2_0__f (south-west)  1017, 499     1.495       2.494 to 2.940
R29     clkbuf_2_1__f               1348, 1527    1.394       2.259 to 2.524
R29     clkbuf_2_2__f               1925, 994     1.391       2.245 to 2.613
======  ==========================  ============  ==========  =================

The latest registers, engine 4's accumulator, hung on an
``sg13g2_buf_4`` whose net also reached a leaf in the south band, 0.145 pF
with a 0.24 ns edge. The only change of the layout's inputs since R26 is the
spare cells, which displace the cells near each cluster by a few microns,
and that was enough to change the tree builder's choice.


2 Fix
=====

The ECO stage now evens out the clock trees on the routed database with
the extracted wires, through the router's own tree repair (hook
``balance_routed_clocks``, setting ``eco_clock_balance``, on for this part
only). It reroutes and extracts each round and keeps a round only where the
skew improves without a new violation. Its aim is 0.35 ns in the flow's
nominal extraction, since that extraction gave 0.538 ns where sign-off gave
0.694 ns. It took the flow's skew to 0.358 ns in two rounds, mainly by
holding back the early branches, so the insertion delay grew.

The first layout with the balanced tree passed the clock report but failed
sign-off's electrical check by 1 ps at three scan enable pins of
``profile_seq``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_core.u_echo_path.u_profile_seq.trigger_count[2]$_DFF_PN0_/SCE 2.508 ns (at most 2.507)

The net is driven by a one-drive buffer above bank 3 and reaches four pins
in the south band round the bank, 0.33 pF of wire. Both modes hold
``scan_en`` constant by case analysis, so the flow's timer gives that net no
transition and its repairs never saw it, while sign-off limits its slew as
well, and in R29 it stayed under the limit by chance. The ECO stage now lifts the modes'
case analysis for its electrical repair and puts it back after (setting
``eco_repair_held_nets``), which sized the scan enable nets like the rest.
Both settings are off for the four-engine part, and releases 1.0 and 1.1
kept their hashes (``make release-1.0-layout release-1.1-layout``).

The figures below are sign-off's timing group (``--only timing`` with its
own ``--out``) and the own clock report on its parasitics, on the working
copy's layouts before the record run R30.

====================================  =========  ===============  ===============
Figure                                R29        Balanced tree    Scan enable too
====================================  =========  ===============  ===============
CORE_CLK skew, slow (own)             0.694 ns   0.449 ns         0.457 ns
CORE_CLK insertion, slow (own)        2.940 ns   2.958 ns         2.965 ns
Flow's skew after the ECO stage       0.538 ns   0.358 ns         0.357 ns
Sign-off electrical                   pass       3 pins over      pass
Sign-off hold slack, fast             +0.018 ns  +0.052 ns        +0.046 ns
====================================  =========  ===============  ===============

Not checked on R29's layout: the GDS-based checks and the power of the
balanced tree, which R30 measures.
