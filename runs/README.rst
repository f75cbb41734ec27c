..  ---------------------------------------------------------------------------
..  README.rst  Runs of the flow and their records
..  ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a short record in this folder. The
table lists them with the stage each reached and its main figures. Setup and
hold slack are the flow's own at the slow corner (setup) and the fast corner
(hold), in the functional mode, for R01 to R04 and R18, and sign-off's for
the others. NE is the number of engines. From R23 on, the five-engine part's
coefficient copies are latches that borrow, so sign-off's worst setup slack
is 0 ns at a latch input. The worst setup slack at an output is then
+0.568 ns, and +0.613 ns and +0.614 ns in R29 and R30 to R36. R32 to R36 are
release 2.3, the change made on release 2.2's layout. R35 was cut off by
its machine's shutdown and left no log. R37 to R40 are the 100 MHz grade,
timed at 10 ns: R37 is release 2.2's layout against the grade's limits,
and R38 stopped before sign-off, with the figures of the same layout's
partial runs. Their worst setup slack at an output is +0.217 ns in R40
and R41. R41 fails only on the limit that R40 keeps open, since a release
allows no open item. R45 to R47 are the five-engine part, release 2.3's
change and the grade again, with the core ring's TopMetal2 sides 5 um apart.
Overflow "none" means that every gcell edge over its adjusted capacity in
the global route still had free tracks.

======  =====  ===============  ========  ========  =========  ==========  =====  ===============
Run     NE     Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC    Area
======  =====  ===============  ========  ========  =========  ==========  =====  ===============
R01     5      detailed place   +0.723    0         --         --          --     37,286 cells
R02     5      detailed place   +0.854    0         --         --          --     37,162 cells
R02     4      detailed place   +0.498    0         --         --          --     31,917 cells
R03     4      global route     -0.720    -0.720    +0.026     5,804       --     core 2.53 mm2
R04     4      filled GDS       -0.284    -0.835    +0.039     finished    0      die 5.44 mm2
R05     4      sign-off         -1.099    --        +0.051     --          4      33,715 cells
R07     4      sign-off         -1.252    -4.768    +0.066     --          0      33,582 cells
R08     4      sign-off         passes    0         passes     --          --     see R08
R09     4      routed repair    +0.714    0         +0.053     --          --     22 cells changed
R10     4      sign-off, PASS   +0.714    0         +0.053     --          0      32,405 cells
R11     4      sign-off         +0.759    0         +0.052     --          0      33,066 cells
R12     4      sign-off, PASS   +0.742    0         +0.074     --          0      32,783 cells
R13     4      release, PASS    +0.742    0         +0.074     --          0      32,783 cells
R14     4      ECO, PASS        +0.742    0         +0.074     --          0      32,783 cells
R15     4      ECO, PASS        +0.742    0         +0.074     --          0      32,783 cells
R16     4      release, PASS    +0.742    0         +0.074     --          0      32,783 cells
R17     4      release, PASS    +0.742    0         +0.074     --          0      32,783 cells
R18     5      final database   +0.577    0         +0.041     0           0      37,130 placed
R19     5      sign-off         +0.582    0         +0.036     --          0      37,975 cells
R20     5      sign-off, PASS   +0.582    0         +0.036     --          0      37,975 cells
R21     5      release, PASS    +0.582    0         +0.036     --          0      37,975 cells
R22     4      release, PASS    +0.742    0         +0.074     --          0      32,783 cells
R23     5      sign-off         0 latch   0         +0.069     --          0      40,956 cells
R24     5      sign-off, PASS   0 latch   0         +0.069     --          0      40,956 cells
R25     5      GDS, stopped     --        --        --         --          --     R24's final DEF
R26     5      sign-off, PASS   0 latch   0         +0.065     --          0      40,956 cells
R27     5      release, PASS    0 latch   0         +0.065     --          0      40,956 cells
R28     5      partial, trial   0 latch   0         +0.018     --          --     spares placed
R29     5      sign-off, skew   0 latch   0         +0.018     --          0      41,433 cells
R30     5      sign-off, PASS   0 latch   0         +0.046     --          0      41,435 cells
R31     5      release, PASS    0 latch   0         +0.046     --          0      41,435 cells
R32     5      partial, ECO     0 latch   0         +0.056     --          0      0 cells changed
R33     5      sign-off, stop   --        --        --         --          --     0 cells changed
R34     5      sign-off, PASS   0 latch   0         +0.056     --          0      41,435 cells
R35     5      release, cut     --        --        --         --          --     --
R36     5      release, PASS    0 latch   0         +0.056     --          0      41,435 cells
R37     5      trial, 10 ns     -0.772    -4.867    +0.046     --          --     41,435 cells
R38     5      sign-off, stop   0 latch   0         +0.001     --          --     --
R39     5      sign-off, FAIL   0 latch   0         +0.088     none        0      41,189 cells
R40     5      sign-off, OPEN   0 latch   0         +0.044     none        0      41,609 cells
R41     5      release, FAIL    0 latch   0         +0.044     none        0      41,609 cells
R43     4      sign-off, PASS   +0.742    0         +0.074     --          0      32,783 cells
R44     4      ECO, PASS        +0.742    0         +0.074     --          0      32,783 cells
R45     5      sign-off, PASS   0 latch   0         +0.046     --          0      41,435 cells
R46     5      sign-off, PASS   0 latch   0         +0.056     --          0      41,435 cells
R47     5      sign-off, OPEN   0 latch   0         +0.044     none        0      41,609 cells
======  =====  ===============  ========  ========  =========  ==========  =====  ===============

Records:

* ``r01_first_placement.rst``: flops over the scan chain limit, per-bank
  copies of the ring fields removed.
* ``r02_engine_count.rst``: tie sharing, and four engines set for the planned
  size.
* ``r03_north_row_congestion.rst``: global routing overflow at the north
  macro row, lane gates placed in their lane regions.
* ``r04_first_route.rst``: first routed and filled layout, core clock skew.
* ``r05_first_signoff.rst``: first whole sign-off run and its open items.
* ``r06_protocol_model.rst``: the protocol model of the elastic buffer and
  the retrain handshake.
* ``r07_second_signoff.rst``: second whole sign-off run, bond pads and
  clock tree fixed, three items open.
* ``r08_third_signoff.rst``: third run, the router's crosstalk buffering
  turned off, setup met, eight pins over electrical limits.
* ``r09_routed_repair.rst``: the repair stage on the routed database.
* ``r10_final_signoff.rst``: the first whole sign-off run that passed, with
  the router's crosstalk cures off.
* ``r11_crosstalk_cures.rst``: the crosstalk cures on again, the link's gates
  kept in the north band and planned reset trees, with the attempts at global
  route and a whole sign-off run that failed only on the record of R10.
* ``r12_closing_signoff.rst``: the closing run from a clean checkout, which
  recorded ``runs/signoff.csv``, with the worst paths of every clock.
* ``r13_release.rst``: the release run of release 1.0 on its release
  commit, which reproduced R12's layout and figures.
* ``r14_reset_eco.rst``: why two reset tree branches and two port nets were
  on the router's crosstalk list, the metal-only ECO and its attempts, and
  its first whole sign-off run, which passed but moved the core clock's
  latest arrival.
* ``r15_release_1_1.rst``: the whole sign-off run of the committed ECO from
  a clean checkout, which signs off release 1.1.
* ``r16_release_1_1.rst``: the release run of release 1.1 on its release
  commit, which reproduced R15's layout and figures.
* ``r17_release_1_0_rebuilt.rst``: release 1.0 built and signed off again
  with ``--release`` after release 1.1, with R12's layout and figures.

* ``r18_five_engine_layout.rst``: the first layouts of the five-engine part,
  with the four-engine settings and with the part's own cures of the reset
  tree branches and the transmit clock branch.
* ``r19_five_engine_signoff.rst``: the first whole sign-off run of the
  five-engine part, which failed only on its missing record.
* ``r20_five_engine_closing.rst``: the closing run of the five-engine part
  from a clean checkout, which recorded its figures, with the worst path of
  each clock in each mode and the congestion.
* ``r21_release_2_0.rst``: the release run of release 2.0 on its release
  commit, which reproduced R20's layout and figures, wrote the part's
  hand-off views, and rebuilt the layouts of releases 1.0 and 1.1 with their
  signed-off hashes.
* ``r22_release_1_1_rebuilt.rst``: release 1.1 built and signed off again
  with ``--release`` after release 2.0, with R15's layout and record.
* ``r23_power_revision.rst``: the first whole sign-off run of the power
  revision (release 2.1), the reset tree fault that its clock gates caused
  and its fix, and an attempt on the core clock's skew.
* ``r24_power_revision_record.rst``: the record run of release 2.1 from a
  clean checkout, with the power table before and after, the worst path of
  each clock in each mode and the picture.
* ``r26_clock_retap_record.rst``: the clock gate on a long leaf wire that
  set the core clock's skew, its retap in the ECO stage, and the record run
  of release 2.1 with it. It also notes R25, a release run of the layout of
  R24 that was stopped for it.
* ``r27_release_2_1.rst``: the release run of release 2.1 on its release
  commit, which reproduced R26's layout and figures, rebuilt the layouts of
  releases 1.0, 1.1 and 2.0 with their hashes, and wrote the hand-off views.
* ``r28_spare_cells.rst``: the first layouts with spare cells, the scan
  check before and after the exemption, partial sign-off runs of the logic
  and timing groups, and the trials of the change planned for release 2.3.
* ``r29_spare_base_record.rst``: the first record run of release 2.2, which
  sign-off passed and the own clock report failed on the core clock's skew,
  the cause in the tree's south-west branch and the ECO stage's fixes.
* ``r30_spare_base_record.rst``: the record run of release 2.2 from a clean
  checkout, with the figures before and after, the setup slack by clock and
  the worst hold paths.
* ``r31_release_2_2.rst``: the release run of release 2.2 on its release
  commit, which reproduced R30's layout and figures, rebuilt the layouts of
  releases 1.0, 1.1, 2.0 and 2.1 with their hashes, and wrote the hand-off
  views with the map of spares.
* ``r32_range_write_change.rst``: the first layout of release 2.3, the
  range-write rule made on release 2.2's spares, its partial sign-off runs,
  its equivalence against release 2.2's synthesis, the own checks and both
  profile-step rules on both RTLs.
* ``r33_range_write_record_failed.rst``: the first record run of release
  2.3, whose sign-off ran without the patched copy and its synthesis.
* ``r34_range_write_record.rst``: the record run of release 2.3 from a clean
  checkout, with the change's paths, the setup slack by clock and the
  spares left near the profile sequencer.
* ``r36_release_2_3.rst``: the release run of release 2.3 on its release
  commit, which reproduced R34's layout and figures, rebuilt the layouts of
  releases 1.0 to 2.2 with their hashes, and wrote the hand-off views. It
  also notes R35, a release run of the same commit that was cut off.
* ``r37_speed_trial.rst``: release 2.2's layout timed at 100 MHz, the
  failing endpoints in classes, the transmit window, the area of a repair,
  and the ``rst_n`` window of releases 2.2 and 1.0.
* ``r38_grade_first_record.rst``: the first record run of the grade, which
  stopped at the router's crosstalk report on a reset tree branch routed
  round the south macro row, and the hold repair on the routed wires.
* ``r39_grade_second_record.rst``: the second record run, whose transmit
  branch hung on a gated clock and whose power check could not find the
  workload run.
* ``r40_grade_record.rst``: the record run of the grade, SIGNOFF OPEN on the
  locked maximum-delay limit alone, with its figures at both corners and
  the trial's classes judged again.
* ``r41_release_3_0.rst``: the release run of release 3.0 on its release
  commit, which reproduced R40's layout and figures, failed the release bar
  on the same open limit, rebuilt releases 1.0 to 2.3 with their hashes and
  wrote the hand-off views.
* ``r42_release_offset_write.rst``: a sweep of release offset writes while
  the link is locked, the lanes that then report a buffer error, and the
  Interface's exception for them.
* ``r43_topmetal2_ring.rst``: the core ring's TopMetal2 sides 5 um apart
  for the kit's rule TM2.bR, the rule as an own deck of sign-off's drc
  check, and the four-engine layout and its ECO signed off again (R43,
  R44).
* ``r45_five_engine_topmetal2_ring.rst``: the own TopMetal2 deck failing on
  the layouts of releases 2.2, 2.3 and 3.0, the five-engine core ring's
  TopMetal2 sides 5 um apart, and the part, its change and its grade signed
  off again (R45 to R47).

The layout picture ``layout.png`` is drawn from the ECO's layout by ``make
eco-pictures``, which also draws ``r14_branches.png``. The five-engine
part's picture ``layout_cocoon_rts40.png`` is drawn from its routed layout by
``make readme-picture PART=cocoon_rts40``, last from R45's layout, and
``spares_cocoon_rts40.png`` marks its spare clusters by ``make spare-picture
PART=cocoon_rts40``, last from R30's layout, whose clusters R45 keeps.
Release 2.3's ``layout_cocoon_rts40-eco.png`` comes from ``make
readme-picture PART=cocoon_rts40-eco``, and ``change_cocoon_rts40-eco.png``,
the changed nets over the south macro row around cluster c01, from ``make
eco-picture PART=cocoon_rts40-eco``, both from R46's layout. The 100 MHz
grade's ``layout_cocoon_rts40-100.png``, the README's picture, comes from
``make readme-picture PART=cocoon_rts40-100`` on R47's layout.
