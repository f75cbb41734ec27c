..  ---------------------------------------------------------------------------
..  r28_spare_cells.rst  First layouts with spare cells and the change trial
..  ---------------------------------------------------------------------------

=================================================
R28 First Layouts with Spare Cells, Change Trial
=================================================

R28 covers the runs that set up release 2.2 before its record run: the
first placed and routed layouts of ``cocoon_rts40`` with spare cells, the
floorplan check before and after the scan exemption, two partial sign-off
runs with ``--only`` and their own ``--out``, and two trials of the change
planned for release 2.3. Every run was made in the working copy with 8
threads for the layout sessions and 4 jobs for sign-off. The commits named
are those that carried the scripts once the runs had passed.


1 Placement with Spares
=======================

The spare stage (``flow/spares.tcl``, commit 6d361e1) placed 40 clusters
after global placement: 10 beside the control units and 30 on a 200 um
grid. Detailed placement legalized them with no error, and the floorplan
check gave 54.8% utilization (664,635 um² of cells and 890,233 um² of
macros in the 1,740 x 1,629 um core), inside the band of 50% to 55%. Release
2.1 placed at 54.5%.

Before the scan checks knew the spares, the floorplan check failed on the
first placed layout, as the review's finding S2 predicted.

.. code-block:: text

   FAIL scan_chains: check_scan.py says: check_scan: FAIL
   check_scan: chain lengths [1236, 1236, 1236, 1234], 8 lockup latches
   check_scan: error: 40 scan flops are on no chain, such as spare_c00_sdfrbpq_0

With flops named ``spare_c<NN>_`` exempted, the same layout passed:

.. code-block:: text

   check_scan: chain lengths [1236, 1236, 1236, 1234], 8 lockup latches, 40 spare flops off the chains
   PASS scan_chains: check_scan.py says: check_scan: PASS


2 Partial Sign-Off
==================

The review left open how sign-off's equivalence, structure, constrained and
electrical checks take spare flops whose clocks are tied low. Two partial
runs answered it.

The logic group ran on the first placed database with spares, through a
scratch copy of ``signoff/cocoon_rts40.toml`` (outside the repository) whose
DEF was ``detail_place.def``: ``signoff run ... --only logic,timing -j 4
--out`` a folder of its own. Every logic check passed with no entry for the
spares. The timing checks could not run on a placed database, because
sign-off's extraction found no routed net, and failed as they must.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
           note: latches that are listed: 1128
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 359 s
   ERROR parasitics   0 of 1 items passed
           error run: extraction found no routed net

The timing group then ran on the first routed layout with spares, with the
part's own configuration: ``signoff run signoff/cocoon_rts40.toml --only
timing -j 4 --out`` a folder of its own. Every check passed.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       31 of 31 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          27 of 27 items passed
   figures: setup_slack_ns=0 hold_slack_ns=0.018261 timed_endpoints=18741

So sign-off takes the spares with no entry of its own. The structure check
does not count the spare gates' constant outputs, because they drive
nothing, and the equivalence and RTL checks leave the unloaded spare flops
out of the compare. The constrained check finds no unclocked register,
since a spare flop's clock pin is tied and it launches and captures
nothing, and the electrical check passes the tie nets of 8 loads or fewer.
The project's own equivalence step (``make equiv PART=cocoon_rts40``) also
proved the netlist with the spares equal to the RTL, and CI now runs it on
that netlist.

The worst hold slack fell from +0.065 ns in R26 to +0.018 ns, at the fast
corner on the scan path from the register file's ``output_shift_reg[1]`` to
``release_offset_reg[7]``. It passes, and it was left as it is.


3 Trial of the Planned Change
=============================

``make spare-trial PART=cocoon_rts40`` (``eco/spare_trial.tcl``) wires the
change planned for release 2.3 into a copy of the routed database, routes it
and times it at the slow and the fast corner, each in a session of its own,
with the flow's own extraction. It finds the nets by query: the step gate of
``step_pending``, ``written`` and the boundary (``_01539_``, not-step), the
compare with LAST that the first-profile select takes (``_02271_``,
not-equal), the enable of the PROFILE_RANGE register's clock gate, the
datapath reset and a leaf of the core reset tree. It takes the cluster with
the least distance in sum to the drivers of these nets and to the select's
loads. It then proves the change: a copy of the RTL with the flag
(``eco/spare_trial_rtl.patch``) is synthesized, and sign-off's equivalence
and RTL checks run on the trial's netlist against it, with a configuration
of the trial's own (``eco/spare_trial_config.py``) and their own ``--out``.
The equivalence check against the released synthesis must fail.

The first trial, on the first routed layout, took grid cluster c19 at
(1140, 885) um. The placer had put the sequencer's step logic at about
(1075, 740) um, above the south macro row, while its registers sit in the
south band below the row, so the four clusters placed by the registers
were some 270 um from it and the nearest cluster was 140 to 170 um away.
The trial met timing, but hung 198 um of wire on a NOR2 output and took the
flop's reset from the profile register's own reset leaf, 575 um away.

Two changes followed. The spare stage now places a unit's clusters in turn
by the centre of its registers and by the centre of the gates that drive
their D pins from more than 100 um away, and the trial takes the nearest
leaf of the core reset tree. The second trial, on the layout that the
record run R29 reproduced, took cluster c01 at (1096, 763) um beside the
step logic.

The first proof of the second trial failed, and rightly. Sign-off's
equivalence check found the spare flop's next state unlike the RTL's flag:

.. code-block:: text

   suspect: spare_c01_sdfrbpq_0 (sg13g2_sdfrbpq_1) net trial_flag, should be the golden's _2052_

The datapath reset register is set by the chip reset, and the kit's scan
flop has a reset pin alone, so synthesis stores its complement
(``datapath_reset$_DFF_PN1_`` drives ``_00006_``) and an inverter behind it
gives the true signal (``_01694_``). The trial had taken ``_00006_``. It now
takes the inverter's output when the register is of that kind, and the
proof passes. An earlier attempt with the equivalence tool of
``make equiv`` ended undecided on some 800 points of the echo sum and the
Doppler rotator, because its hints come from the released synthesis while
the reference was the changed RTL, so sign-off's checks were used instead.

.. code-block:: text

   trial: cluster c01, its flop 467.6 um in sum from the anchors
   trial: clock leaf clknet_leaf_114__00231_ and chain place ahead of
          u_core.u_echo_path.g_engine[3].u_coef_bank.row_ready[1], 12.3 um away
   trial: core reset leaf reset_tree_0_34__01538__net2783 from _01538_, 22.7 um away
   trial: 0 router violations, 0 antenna violations
   PASS trial slow: setup 3.800 ns, hold 0.545 ns through the change
   PASS trial fast: setup 8.229 ns, hold 0.193 ns through the change
   check_scan: chain lengths [1237, 1236, 1236, 1234], 8 lockup latches, 39 spare flops off the chains
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  equiv        5 of 6 items passed        (against the released synthesis)
           fail registers: 6 of 6102 registers' next states differ from the synthesised
           netlist: u_core.u_echo_path.u_profile_seq.profile[0], ... profile[5]
           note: 1 registers of the final netlist have no partner: spare_c01_sdfrbpq_0

The table gives the two trials side by side.

=====================================  ==================  ==================
Item                                   First trial         Second trial
=====================================  ==================  ==================
Cluster                                c19 (grid)          c01 (step logic)
Longest new net                        198.4 um            52.7 um
Datapath reset net, rerouted           235.5 um            276.2 um
Core reset leaf, rerouted              575.6 um            102.7 um
PROFILE_RANGE enable, rerouted         657.0 um            552.6 um
Setup slack through the change, slow   4.065 ns            3.800 ns
Hold slack through the change, slow    0.599 ns            0.545 ns
Hold slack through the change, fast    0.213 ns            0.193 ns
Proof against the changed RTL          not run             passed
=====================================  ==================  ==================

The first trial's datapath reset was of the wrong sense, as above, and its
figures are of timing only.

The ECO stage changed after R29 (its record gives why), so the trial ran
again on the working copy's layout that the record run R30 then reproduced
(final DEF cf96bc62...). It took the same cluster, leaf and chain place, and
the proof passed again.

.. code-block:: text

   trial: wire trial_not_equal          52.7 um, 3 pins
   trial: wire _01694_                 286.1 um, 5 pins   (datapath reset)
   trial: wire net6160                 616.6 um, 3 pins   (PROFILE_RANGE enable)
   PASS trial slow: setup 3.725 ns, hold 0.553 ns through the change
   PASS trial fast: setup 8.172 ns, hold 0.197 ns through the change
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  equiv        5 of 6 items passed        (against the released synthesis)

The spare instances of the second trial are listed below.

==============  =======================  =================================
Role            Instance                 Connection
==============  =======================  =================================
step inverter   ``spare_c01_inv_0``      not-step to step
keep gate       ``spare_c01_nor2_0``     step, datapath reset
flag gate       ``spare_c01_a21oi_0``    flag and keep, or the range write
flag inverter   ``spare_c01_inv_1``      flag's next state to D
flag flop       ``spare_c01_sdfrbpq_0``  core clock leaf, core reset leaf
equal inverter  ``spare_c01_inv_2``      not-equal to equal
select gate     ``spare_c01_nor2_1``     equal or flag, to the select
==============  =======================  =================================

The PROFILE_RANGE enable is long because its buffer sits beside the step
logic while the register file's clock gate is in the south band. The
trial's paths are short against the period, and no net of the change came
near a limit. The hold slack of the flag flop's scan output into the next
flop of chain 0 (0.193 ns at the fast corner) is the smallest, and both
flops share one clock leaf.

Not checked by the trial: its timing rests on the flow's nominal
extraction, not on sign-off's, and its DEF was not run through DRC or LVS.
The RTL patch changes only the low-power variant of ``profile_seq``, which
the part uses, and was not simulated. The bench and the model of release
2.3 are left to that release (review finding S4).
