..  ---------------------------------------------------------------------------
..  r32_range_write_change.rst  First layout of release 2.3 and its partial runs
..  ---------------------------------------------------------------------------

==============================================
R32 First Layout of Release 2.3, Partial Runs
==============================================

R32 covers the runs that set up release 2.3 before its record run: the
first run of the change on release 2.2's routed database, three partial
sign-off runs of ``signoff/cocoon_rts40-eco.toml`` with ``--only`` and their
own ``--out``, the equivalence check against release 2.2's synthesis, the
own checks on the new layout and the tests of both profile-step rules. Every
run was made in the working copy, with 8 threads for the layout sessions
and 4 to 6 jobs for sign-off, on the sources of commit f119dae.


1 The Change
============

``make final PART=cocoon_rts40-eco`` rebuilt release 2.2's layout, found
its final DEF equal to R30's (``build/cocoon_rts40/final/cocoon_rts.def:
OK``) and ran ``eco/range_write.tcl`` on it, in 23 s for the change and the
timing of its paths at both corners. The script found the nets of the
change by query and took cluster c01.

.. code-block:: text

   eco: net not_applied     _01539_
   eco: net not_last        _02271_
   eco: net range_write     net6160
   eco: net datapath_reset  _01694_
   eco: cluster c01, its flop 467.6 um in sum from the anchors
   eco: clock leaf clknet_leaf_114__00231_ and chain place ahead of u_core.u_echo_path.g_engine\[3\].u_coef_bank.row_ready\[1\]$_DFF_P_, 12.3 um away
   eco: core reset leaf reset_tree_0_34__01538__net2783 from _01538_, 22.7 um away
   eco: 0 router violations, 0 antenna violations

The new nets are 52 um long or shorter. Of the nets that were rerouted,
the write enable of PROFILE_RANGE (616 um, from the register file in the
south band through the gap between banks 4 and 3) and the datapath reset
(279 um) are the longest, and both were as long before. The router's
warnings were those of release 2.2's own routing stages, with the tapered
wire of non-default rules near pins grown from 28.5 um on 6 nets to 32.0 um
on 12, since the clock leaf was routed again.

The trial of R28 used six gates, with the write ahead of the datapath
reset. The change here puts the reset first (Specification, section 15.1),
which needs two gates fewer and leaves no cycle in which a write under the
datapath reset could give FIRST.

The paths through the change, in the router's timer at one corner a
session, are below.

=============================  ================  ================
Extraction                     Slow corner       Fast corner
=============================  ================  ================
flow's own                     setup +3.657 ns,  setup +8.148 ns,
                               hold +0.553 ns    hold +0.197 ns
sign-off's (partial run 2)     setup +3.283 ns,  setup +8.347 ns,
                               hold +0.556 ns    hold +0.195 ns
=============================  ================  ================

The worst hold path is the scan path from the flag flop's Q to the SCD of
the chain flop behind it, on the same clock leaf.


2 Partial Sign-Off
==================

Three partial runs covered every check but the lock's comparison, the
goals and the record. All passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  crossings    9 of 9 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  frozen       9 of 9 items passed, 95 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 394 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  grid         11 of 11 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  macros       11 of 11 items passed, 126 s
   PASS  corners      12 of 12 items passed, 129 s
   PASS  exceptions   3 of 3 items passed, 432 s
   PASS  routing      5 of 5 items passed, 528 s
   PASS  lvs          26 of 26 items passed, 1406 s
   PASS  bench        20 of 20 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  power        8 of 8 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 1168 s

The mutant draw over the patched RTL caught 26 of 30 and 16 of 20 in
control logic. Its survivors are the ones that R30's draw left in the
unchanged units (``tb/README.rst``, section 7), and no mutant fell in the
new lines of ``profile_seq``. The patched bench was therefore also run on
four hand-made copies of ``profile_seq`` outside sign-off: it failed on the
step's clear placed ahead of the range write, on a flag that the datapath
reset does not clear and on one that a PROFILE write does not clear, and
passed on the range write placed ahead of the datapath reset, a case that
ring frame spacing never allows.

Against release 2.2's synthesis the same netlist fails, as it must
(``make eco-equiv-released PART=cocoon_rts40-eco``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 55 s
           fail registers: 6 of 6102 registers' next states differ from the synthesised netlist:
           u_core.u_echo_path.u_profile_seq.profile[0], u_core.u_echo_path.u_profile_seq.profile[1],
           u_core.u_echo_path.u_profile_seq.profile[2], u_core.u_echo_path.u_profile_seq.profile[3],
           u_core.u_echo_path.u_profile_seq.profile[4] and 1 more


3 Own Checks and the Two Rules
==============================

``make checks PART=cocoon_rts40-eco`` passed on the new layout with the
flow's extraction: the four-state check with the flag known from the reset
release, latency 32 cycles, the clock and Gray bus reports at both corners,
the scan shift through chain 0, now 1,237 flops, with the flag flop's bit
at stage 1,176, and the spare check with 39 intact clusters and the 5 used
cells of c01. The current density was not run, since it needs sign-off's
current files. ``make eco-checks-case`` saw the four-state check fail on a
flag that no reset clears (177 samples unknown).

``make range-rule-tests`` gave the lines below. The patched model's 52
tests passed, with the committed vectors.

.. code-block:: text

   PASS     patched_bench_released_rtl +test=profile                  the rule of release 2.3 fails on release 2.2's RTL
   PASS     patched_bench_released_rtl +test=profile +range_rule=released the released rule passes on release 2.2's RTL
   PASS     patched_bench_patched_rtl +test=profile +range_rule=released the released rule fails on release 2.3's RTL
   OPEN     locked_bench_patched_rtl +test=profile                    passes on release 2.3's RTL, so the locked bench cannot tell the rules apart
   OPEN     locked_bench_patched_rtl +test=workload                   passes on release 2.3's RTL, ...
   OPEN     locked_bench_patched_rtl +test=ring                       passes on release 2.3's RTL, ...

The first failing line on release 2.2's RTL is ``BENCH FAIL echo, range
write while RUN = 1, profile inside: output sample 6622 at 608681.5 ns:
... no model state agrees``. The review's finding S4 expected the locked
bench to fail on the new rule, but its profile run writes PROFILE after each
range write, which clears the flag, so no run of it differs between the
rules. This stays open (``range_rule_locked_bench``).


4 CI
====

The first run of ``.ci/run`` on a clean clone failed after 24 minutes: the
change's equivalence started before its synthesis existed, and the layout
group, now carrying the change, was the longest. The equivalence now waits
for the synthesis, and the layouts of releases 2.0 and 2.1 build in a group
of their own.
