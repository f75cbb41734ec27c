========================
Cocoon-RTS Design Review
========================

The plan was reviewed against the specification before design work, by
working concrete cases through it and recomputing its budgets. Rows R and C
come from that review, and row M was found later by the protocol model of
the lane buffer. Rows D come from the same kind of review of the plan of the
five-engine part ``cocoon_rts40``, before its first synthesis, and their
runs are that part's. Each fault is listed below with the case that shows it, its
severity, the fix now in the design and the runs or scripts that cover it.
Bench runs are named as ``+test=NAME``, and the link and echo unit benches
are those under ``tests/unit/``. Every test, script and sign-off check named
in the last column passed in the closing run R12 (commit ceb8e35, a whole
sign-off run from a clean checkout with the own checks) and in the release
run R13, unless the row says otherwise. Those of rows D passed in the
five-engine part's closing run R20 (commit 0313921) and in CI. Rows P come
from a review of the plan of the five-engine part's power revision (release
2.1), against the same part's released RTL, bench and the kit's views. Rows
S come from a review of the plan of the spare-cell base (release 2.2) and of
the metal-only change planned on it (release 2.3), against the released
flow and settings, the floorplan and scan checks, the profile sequencer, the
locked bench and the kit's views. S3 and S4 bear on release 2.3, whose
record run R34 and release run R36 close them. Before 2.3 was made, both
fixes were amended for the rule that an ECO leaves the frozen design's
sources as they are and carries any RTL or test change as a patch that make
applies to a copy. Rows G come from a review of the plan of the 100 MHz
grade (release 3.0), which recomputed its budgets at 10 ns against the
grade's locked limits. They are covered by the trial R37 and the grade's
record run R40, after the failed record runs R38 and R39.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The frame counter starts at reset, unrelated to the source's
       multiframe. With R = 40 and a marker seen at cycle 100, the marker
       must wait 196 cycles, 24.5 words in an 8-entry buffer, so it is
       overwritten and the lanes leave on different samples. A retrain that
       moves every lane 4 cycles later also shortens the delay from the RX
       pads by 4 cycles.
     - blocker
     - The frame counter is never restarted by a retrain or the datapath
       reset. Latency counts from the source's launch of a sample. Markers
       must fall in a window before R. Marker positions and a late-marker
       bit are readable.
     - ``+test=retrain`` (pad-to-pad spread 0 over seven retrains, marker
       positions within a cycle of E0 plus the lane delay),
       ``+test=late_marker``, and the link unit bench's latency and late
       runs
   * - R2
     - Reset and test pins belong on the south edge. Ring, trigger, reset,
       test and 12 scan pads make 20 signal pads, and with 4 supply pads
       the 24 slots of 80 um need 1,920 um against a 1,740 um core.
     - blocker
     - Four scan chains (8 scan pads), all test pins on the south edge,
       ``core_clk`` in the southernmost west slot, die sized from a pad
       table for each edge.
     - ``scripts/check_floorplan.py`` (pad sides and order) on the placed
       layout, with a bad case. Pad table in the specification, section
       6.3.
   * - R3
     - After a load the ring request crosses to the core, the access runs
       and the acknowledge returns 2 to 5 RCLK edges later. A host that
       shifts from the next edge loses response bits, and a late load
       corrupts the next frame.
     - serious
     - A holding register takes the frame at ``ring_load``. Responses are
       posted and leave after the next load. RCLK runs freely, and loads
       are at least 49 RCLK cycles apart.
     - ``+test=ring`` (minimum spacing, random RCLK phase), ``+test=rst``
       (first frame after reset) and the control unit bench
   * - R4
     - A lane reset moves the write pointer from Gray 0101 to 0000 while the
       read side keeps pointer 6. The reader sees 1 or 11 words and releases
       about ten stale words. The datapath reset did the same to the read
       side.
     - serious
     - A lane reset resets both sides of the buffer in a handshake. The
       datapath reset leaves the link running.
     - ``+test=lane_reset``, ``+test=dp_reset``, the protocol model
       (``make model``) and the link unit bench's retrain runs
   * - R5
     - Buffer entries carried 6 data bits only. With lane 3 three words
       behind lane 0, the deskew paired word k + 3 of lane 0 with word k of
       lane 3.
     - serious
     - 7-bit entries with a multiframe-start flag, and each lane's aligned
       status synchronized into the core.
     - ``+test=retrain`` with lane delays of 0 to 31 cycles and inverted
       lane clocks, ``+test=vectors``, and the link unit bench's latency
       runs at lane delays of 0 and 31
   * - R6
     - With the bin sum saturated at I = 2047, Q = -2048, rotation by 45
       degrees gives I = 2895.6, which wraps to -1200 in 12 bits.
     - serious
     - A guard bit out of the bin sum, and rounding and saturation after
       the rotator.
     - ``+test=limits`` (full scale at 45, 135, 225 and 315 degrees),
       ``+test=vectors`` and the echo unit bench
   * - R7
     - Into 10 pF a data pad falls about 0.4 ns faster than the clock pad
       rises at the fast corner, against a 0.85 ns minimum. Repair with both
       corners loaded mixes TXCLK latencies of 6.8 ns and 3.1 ns.
     - serious
     - A fixed delay chain on the transmit data, placed by script, sized at
       one corner at a time and kept out of repair. 30 mA transmit pads.
     - Sign-off ``slack`` of the transmit ports at both corners (run R12:
       setup +0.742 ns slow, hold +0.423 ns fast)
   * - R8
     - Reading two samples per capture access uses the second one 8 cycles
       late, so the count reaches 40 cycles before the output pad.
     - minor
     - One capture read per output sample. The budget is 34 cycles with
       the pad.
     - ``scripts/latency_probe.sh``, 32 cycles against the limit of 40 in
       run R12
   * - R9
     - ``scan_out`` had budgets only in scan mode, so the functional mode
       had unconstrained endpoints. Stitching by location could end a chain
       on a synchronizer's first stage.
     - minor
     - ``scan_out`` is forced low outside ``test_mode``. Synchronizer stages
       stay consecutive and never end a chain.
     - ``scripts/check_scan.py`` on the placed layout and sign-off
       ``constrained`` on the placed layout. Sign-off ``crossings`` on the
       final netlist.
   * - R10
     - With a 1.0 ns input transition the pad passes a falling edge in
       about 1.1 ns and a rising edge in 0.15 ns, so the DDR fall-edge flops
       look 0.9 ns skewed from the rise-edge flops.
     - minor
     - Insertion and skew are measured for each edge on its own registers.
     - ``scripts/clock_report.tcl``, each edge alone, on the routed layout
       (run R12: worst RXCLK insertion 2.198 ns on the falling edge)
   * - R11
     - A trigger pulse shorter than about one core period and a setup time
       can be missed by the synchronizer.
     - minor
     - ``trigger`` stays high and low for at least 25 ns each.
     - ``+test=profile`` with minimum-width triggers
   * - R12
     - The north row takes 1,698 of 1,740 um and leaves no 40 um halo at the
       core edge. Six engines need a fourth south bank, 1,787 um of macros
       and gaps.
     - minor
     - 40 um between macros, at least 20 um to the core edge, and a wider
       core for six engines.
     - ``scripts/check_floorplan.py`` (macro spacing, edge margin and
       rows) on the placed layout, with bad cases
   * - R13
     - The PDK ships SRAM timing only at 1.32 V and -55 C, so the fast corner
       mixes temperatures.
     - minor
     - Stated wherever fast-corner figures are given.
     - Specification, section 2, and the timing run records
   * - C1
     - If reset starts the frame counter at an unknown phase of the source's
       multiframe, the markers can land anywhere in the 256 cycles and no
       release offset R can be set in advance.
     - blocker
     - The board releases ``rst_n`` at a stated phase of the source's
       multiframe, so a zero-delay marker is seen at a known F = E0, and the
       default R is E0 + 38.
     - ``+test=retrain`` with the default R, and ``+test=rst``
   * - C2
     - With an upper window limit of 48 cycles, a marker is held six words
       while the writer goes on. The read pointer reaches the lane side up to
       three lane cycles late through its synchronizer, so the writer sees a
       full buffer and flags an overflow that never happened.
     - serious
     - The window's upper limit is 42 cycles after the marker is seen.
     - The link unit bench's window runs, with R at both ends of the window
       at 16 lane phases, and ``+test=late_marker``
   * - C3
     - The sample stream during a retrain was not defined, so the stored
       samples and the model could drift apart and samples written before
       the retrain could leave late.
     - serious
     - One sample every 8 cycles at all times, zero while any lane is masked
       or unlocked. The capture line writes every sample, so stored samples
       leave exactly RANGE_DELAY samples later.
     - ``+test=lane_reset`` and ``+test=retrain``
   * - M1
     - The core cleared the read pointer in the cycle that raised the
       retrain request. A lane that had not yet seen the request kept
       writing, could see the read pointer fall back to 0, and flagged an
       overflow that never happened.
     - serious
     - The core clears the read pointer only when it sees the acknowledge,
       and drops the request on the same edge. The lane takes the read
       pointer as 0 while it acknowledges.
     - The protocol model (the handshake passes, and the old order is kept
       as a variant that must fail) and the link unit bench's retrain runs
   * - D1
     - The derivative's die goal was taken from the engine-count run R02
       (core 1,629.18 um high, die 2,370 um after rounding 2,369.18 up).
       The RTL has changed since R02, and one more row of 3.78 um (about
       3,400 um² of cells at 52%) makes the die 2,373 um high, which fails
       the goal although the 52% rule was kept.
     - serious
     - No outline goal in the locked limits. The outline follows the 52%
       rule on the part's own first synthesis and is fixed at its RTL
       freeze as a goal on ``die_area_um2`` in ``signoff/cocoon_rts40.toml``
       (5,877,600 um², 2,480 x 2,370 um), derived in the Specification,
       section 12.5. The cell ceiling of 74,324 stays locked.
     - The floorplan check at the part's first placement (R18: 52.8%,
       aspect 1.068) and sign-off's goals in the part's whole runs
   * - D2
     - A change to a shared flow script (reset tree, clock tree, routing
       settings) reruns the four-engine stages, whose final DEF then no
       longer has R12's hash, and the release 1.1 ECO stops at its start
       check.
     - serious
     - Every flow change for the derivative is selected by the part's
       settings (``flow/settings_cocoon_rts40.tcl``) and is off for the
       four-engine part. CI rebuilds release 1.0's layout and checks its
       final DEF hash, and release 1.1's ECO DEF against R15's.
     - ``make release-1.0-layout release-1.1-layout`` in CI, and
       ``make release-1.0-hash-case``, which must fail on a changed DEF
   * - D3
     - The flow and the project's own simulations read the default design
       description and pass no engine count, so a derivative build
       synthesizes four banks in a five-engine outline and the latency
       probe measures four engines. Only a gate simulation of a whole
       sign-off run would show it.
     - serious
     - The make variable ``PART`` selects the design description, whose
       define ``COCOON_ENGINES`` reaches synthesis, equivalence, the bench
       and every project simulation. The floorplan check fails unless the
       bank count equals the engine count.
     - ``make check-floorplan-part-case PART=cocoon_rts40`` in CI (fails on
       the four-engine layout with ``bank_count``), the derivative's bench
       in CI (``ring`` writes bank 4 and is refused at bank index 5), and
       the latency probe at five engines, which reads the ID register
   * - D4
     - The reset tree script already routes branches through the row gaps
       with repeaters on each side, yet the router took two branches round
       the south row's end beside the register ring (R14). At five engines
       bank 4 sits at the south-west over the ring's pads, and the script
       counts a row end as a gap.
     - serious
     - The part's reset trees plan their ways only through the gaps between
       a row's own macros, and its routing stages give every net of the
       reset trees the ECO's rules: a length limit of 1.3 times the
       shortest way through those gaps, routed ahead of the other nets, on
       Metal2 to Metal4, off the core clock's Metal5.
     - The own check ``reset_noise_uncoupled`` and the router's report on
       the part's layout: six branches flagged with the four-engine
       settings, none with the part's (R18); only the port nets of the
       'tool:' row remain
   * - D5
     - Skew is 0.503 ns at four engines, between the transmit flops' fixed
       branch and bank 3's address registers. At five engines the core is
       178 um taller and bank 4 sits 228 um farther west, so the latest
       sinks move away from the root while the transmit branch stays put.
     - serious
     - The part's tree is built for 0.5 ns or less. The transmit branch is
       tapped on the tree net that brings the transmit flops nearest the
       other registers' median arrival, and the tree stage reports the
       core clock's skew against the aim of 0.5 ns.
     - The tree stage's report (R18: 0.291 ns, aim met) and the own clock
       report on the routed layout with sign-off's parasitics. With the
       power revision's clock gates the routed skew was 0.507 ns (R24),
       and 0.452 ns once the ECO stage moved the one gate fed over a long
       leaf wire (R26)
   * - P1
     - The workload loads profile 0 at bring-up, sets RUN = 1, then writes
       PROFILE to a profile between 1 and 58 while running. A copy that is
       refilled only on a trigger step, a run start or a coefficient write
       keeps profile 0, and every later output sample misses the
       scoreboard. A datapath reset during a refill also cut the refill off
       without marking the copy.
     - serious
     - Each bank's copy carries a profile tag and a valid bit, compared
       with the profile applied at each sample's start. A mismatch or a
       cleared valid bit refills the copy through the reads that feed that
       sample. Valid is cleared by the chip reset, the datapath reset and
       any write to the bank.
     - The bench's ``workload`` and ``profile`` runs at five engines with
       the copies (PROFILE writes and trigger steps while running), passed
       in sign-off's bench and gate simulation of R23, R24 and R26, and the own
       simulations of ``tests/copy/`` in CI
   * - P2
     - Release 2.0 places at 52.8% of a 2,834,773 um² core, so the band's
       top of 55% leaves 62,400 um², not the 85,000 um² taken from 52%.
       A copy in scan flops, with the banks' read and address registers
       kept, costs about 90,000 um² (56.0%). The floorplan stage also sized
       the core from the synthesized area, so the die would have grown to
       2,480 x 2,457 um and failed the locked outline.
     - serious
     - The copy is a latch array of the kit's latch cells behind a wrapper,
       and clock gating removes hold multiplexers. The floorplan stage
       holds release 2.0's core for this part (``core_hold``).
     - The floorplan check's utilization band and its ``core_hold`` rule on
       the part's placed layout (``make check-floorplan-part-case`` shows
       the rule failing on another core), and the locked die goal: 54.5%
       after placement and the die goal met in R24 and R26
   * - P3
     - Release 2.0's chains hold 4,799 flops, about 1,200 each. A flop copy
       adds 1,120, about 1,430 a chain against the limit of 1,250, with the
       scan pads fixed.
     - medium
     - The latch array is storage like the SRAMs and stays off the chains.
       Only the tags and valid bits join them. The scan stage refuses any
       other latch.
     - The scan check on the placed layout (chain lengths) and the scan
       shift simulation through every chain: 1,236 flops at most, shift
       simulation passed in R24 and R26
   * - P4
     - A bank write is refused while RUN = 1, and a chip reset clears RUN.
       With a refill at every run start, the write and reset invalidations
       change no output, cannot fail a test when removed, and leave mutants
       that only a proof can set aside.
     - medium
     - No refill at run start. With the tag rule of P1, each invalidation
       has a case that fails without it: a coefficient of the current
       profile rewritten between a stop and a start, a chip reset during a
       refill of profile 0 followed by RUN = 1, and a datapath reset during
       a refill.
     - ``make copy-tests`` in CI: the three cases pass on the RTL, and each
       fails on a copy of the RTL with its own invalidation removed. The
       lockstep runs against the released bank also catch the copy's
       mutants that survived the locked bench in R23
   * - S1
     - One tie-low and one tie-high cell for a cluster's 33 inputs drive 17
       to 32 pins each, against the kit's default fanout limit of 8, which
       sign-off's electrical check applies. Left to the repairs, those nets
       would be buffered, and spare inputs would end behind buffers away
       from their cluster.
     - serious
     - Each cluster has its own ties in groups of 8 pins or fewer (four
       tie-low and one tie-high cells), and the gates, ties and tie nets are
       dont_touch, so no repair buffers them.
     - Sign-off's electrical check on the 2.2 layout (R30), and the own
       spare check, which fails unless every spare input reaches a tie cell
       of its own cluster directly with 8 loads or fewer, and fails on the
       cases ``spares_tie_fanout`` and ``spares_foreign_tie``
   * - S2
     - The scan check counts every scan flop and reports those on no chain.
       Spares added after global placement are in the placed DEF that the
       floorplan check reads, so its chain rule fails on 40 flops, and the
       scan shift simulation stops because the chains do not trace.
     - serious
     - The scan checks exempt flops named ``spare_c<N>_``, and the
       specification states that spares are the only flops off the chains.
       A spare flop that a later change takes joins the nearest chain in the
       same metal change.
     - The floorplan check failed on the first placed layout with spares
       before the exemption (40 scan flops on no chain) and passes after
       it. The self-test case ``scan_chains_spare_unnamed`` fails and
       ``scan_chains_spare`` passes. The scan shift simulation passes on the
       2.2 layout (R30)
   * - S3
     - Releases 2.2 and 2.3 built from the part's one design description: a
       2.3 define there reaches 2.2's build, changes its netlist and final
       DEF, and puts the new function into the base layers that the
       metal-only change starts from.
     - blocker for 2.3
     - Release 2.3 is a configuration of its own, ``cocoon_rts40-eco``,
       with its own design description, which names a copy of the sources
       patched by ``eco/range_write.patch`` (no define enters the released
       sources), its own sign-off configuration with the part's locked
       limits, and its frozen start at 2.2's final DEF.
     - Closed. The ECO's make target checks the final DEF that it starts
       from against its signed-off hash before its first edit (R30's at
       release 2.3, ``eco/start_cocoon_rts40.sha256`` from commit ec972ff
       on), sign-off's frozen check passed in R34 and R46, and ``make
       release-2.2-layout`` rebuilds release 2.2 from a fresh clone of
       f17302b with R30's hash
   * - S4
     - The locked bench's profile run sets the range 1 to 3 and PROFILE to
       63 and expects two steps to give 0 and then 1. The 2.3 rule gives
       other profiles, so the bench, gate simulation and lock checks would
       fail on 2.3.
     - serious for 2.3
     - The rule of release 2.3 reaches the bench and the model through the
       patch on a copy, so the locked bench stays unchanged. Both rules are
       in the Interface (section 8). The patched bench expects either rule
       (``+range_rule=released``).
     - Closed, with one part open. The failing case does not arise: the
       PROFILE write of 63 clears the flag, so the locked bench passes on
       2.3's RTL, and no run of it can tell the rules apart. The patched
       bench fails on 2.2's RTL and, at the released rule, on 2.3's
       (``make range-rule-tests``, CI and R34). That the locked bench
       cannot fail on 2.3 stays open as ``range_rule_locked_bench`` in
       ``signoff/pending``
   * - S5
     - The first 2.3 change considered, three 6-bit magnitude compares,
       needs about 18 AOI or OAI gates, 30 to 36 NAND2 or NOR2 gates and 12
       inverters, while three clusters within 150 um hold 12, 12 and 9.
       Gates from the grid would hang hundreds of um of wire on ``_1``
       cells, and once 2.2's masks exist this cannot change.
     - blocker for 2.3
     - The 2.3 change is one flag set by a PROFILE_RANGE write, one spare
       flop and six gates. 2.2's spares near the profile sequencer are
       checked by kind against that change with a margin of two, and the
       change is mapped and timed on 2.2's routed spares as a trial before
       2.2 is released.
     - ``make spare-trial``. Its first mapping took a grid cluster 140 to
       170 um from the sequencer's step logic, which the placer had put
       above the south macro row, away from its registers. Two of the
       sequencer's clusters then moved to that logic, and the mapping took
       cluster c01 with new wires of 53 um or less, setup slack 3.725 ns
       and hold slack 0.197 ns (fast) through the change on the layout of
       R30, and sign-off's
       equivalence and RTL checks proved its netlist equal to a copy of the
       RTL with the change (R28). The own spare check counts the kinds near
       the sequencer
   * - G1
     - The core of 2,834,773 um2 holds 54.8% in release 2.2, so 5,670 um2
       remain to 55%. The planned 43,500 cells at 16.0 um2 each place at
       56.0%, and three 24-bit retiming registers alone use the headroom.
     - serious
     - The trial measures what the repair and any retiming take, area is
       recovered at its cause first, and the grade's band is 50% to 57%
       after detailed placement, since its outline is held for the board.
       No spare cluster or unit is dropped for area.
     - R37: no class needed retiming, and a repair on sign-off's
       parasitics resized six cells (+15 um2). R40 placed at 54.9%. The
       floorplan check holds the grade to 57% and fails on a copy at
       57.5% (``make check-floorplan-grade-cases``, in CI)
   * - G2
     - ``rst_n`` is released 5 to 9 ns after the multiframe edge and must be
       taken on the next edge. At the fast corner the path to the core
       reset synchronizer may take about 1.9 ns less the recovery time, but
       the 8.0 ns maximum delay with the hold check cut allows 4 ns, so a
       release at 5 ns and one at 9 ns can be taken one cycle apart with no
       removal check.
     - serious
     - The grade times ``rst_n`` against CORE_CLK with an input delay of
       5.0 to 9.0 ns, so recovery and removal are checked at the core reset
       synchronizer at both corners, and places that synchronizer's flops
       beside the pad on the reset tree's root buffer. A maximum delay
       stays on the paths into the lane and ring reset synchronizers.
       Releases 2.2 and 1.0 keep their constraints, and their path is
       reported against the same window.
     - R37 (2.2's layout misses recovery by 0.118 ns at 10 ns, and releases
       2.2 and 1.0 take the release on the next edge at both corners at
       their own period, ``make reset-window``) and R40 (sign-off's
       recovery and removal at both corners). The bound on the lane and
       ring paths reads 17.0 ns from the clock edge, which the locked
       8.0 ns limit on ``set_max_delay`` counts, so that item stays in
       ``signoff/pending``
   * - G3
     - With R30's arrivals, 5.38 - D = 4.60 - m and 1.31 - D / 2.2 = 0.85 +
       m give m = 0.07 ns at each end of the transmit window, and 0.15 ns at
       the fast end leaves 0.25 ns to be found at the slow end.
     - minor
     - The Specification (section 16.3) names the unshared clock and data
       segments with their share of the variation before layout. The chain
       measured on 2.2's layout has a slow-to-fast ratio of 2.64 with the
       derates, not 2.2, which gives the 0.25 ns, and a third, finer delay
       cell lets the chain reach the balance.
     - R37 (segments and landing times on 2.2's layout) and R40 (sign-off's
       output setup and hold at ``tx_data`` and ``tx_frame``: +0.217 ns at
       the slow end and +0.157 ns at the fast end)
   * - G4
     - The locked goal bounds the die's area only, so a 2,500 x 2,350 um
       die passes it and breaks the pin and board compatibility of the
       grade.
     - minor
     - The grade's floorplan check compares the die, core, macro boxes and
       orientations and the pad order with the outline of release 2.2's
       final DEF (``designs/cocoon_rts40_outline.txt``), and fails on any
       difference.
     - The check passes on R40's layout and fails on a copy with the die one
       row north (``make check-floorplan-grade-cases``, in CI). ``make
       check-outline-reference`` writes the outline again from the
       five-engine part's final DEF, which keeps 2.2's outline, and finds
       the committed one (CI)

