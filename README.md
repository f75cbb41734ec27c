# Cocoon-RTS

Cocoon-RTS is a radar target and clutter echo synthesizer, built as one full
chip in IHP SG13G2 with its own pad ring. Four deserializer lanes deliver
12-bit I/Q samples at 10.9375 MS/s. Each sample is delayed by a programmed
range delay in a 4,096-sample capture memory, convolved over the range bins
with a fading profile from one coefficient bank for each convolution engine,
rotated for Doppler and sent out on a three-pin transmit lane, one echo
sample every 8 cycles of the 87.5 MHz core clock, or of the 100 MHz clock
of the five-engine part's faster grade. Registers and coefficients load over
a serial register ring. The link has deterministic latency across retrains.

<img src="runs/layout_cocoon_rts40-100.png" width="420" alt="Routed layout of cocoon_rts40-100, the 100 MHz grade">

## Parts and releases

The repository builds two parts from the same RTL, constraints and flow, a
second speed grade of the five-engine part and one metal-only change of
it. The make variable `PART` selects one, and without it make builds
`cocoon_rts`.

| Part | Engines | Bins | SRAM macros | Die | Release | Commit |
|---|---|---|---|---|---|---|
| `cocoon_rts40-100` | 5 | 40 | 6 | 2,480 x 2,370 um | 3.0, 100 MHz grade, not signed off | cb6d233 |
| `cocoon_rts40-eco` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.3, range-write rule in metal | d16e4b7 |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.2, spare-cell base | f17302b |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.1, power revision | 60d2f5b |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.0 | 58a9997 |
| `cocoon_rts` | 4 | 32 | 5 | 2,480 x 2,192 um | 1.1 (1.0 before the ECO) | 65a4fce (1.0: 2c63a9b) |

Release 2.3 is release 2.2 with one functional change made in metal alone
on its spare cells: after PROFILE_RANGE is written, the next profile step
gives FIRST, where releases 1.0 to 2.2 step on from the profile in use
until they meet LAST (`doc/interface.rst`, section 8). Release 2.3's
netlist carries this range-write rule, and every earlier netlist the
released rule. The change takes one spare flop and four spare gates of
cluster c01, and adds, removes, resizes or moves no cell
(`runs/change_cocoon_rts40-eco.png`). The released RTL, bench and scripts
stay as they are: the RTL, bench and model of 2.3 are a copy patched by
`eco/range_write.patch`, and `make signoff PART=cocoon_rts40-eco` rebuilds
the five-engine part's layout, checks its hash and makes the change on it
(`eco/range_write.tcl`).

The record run R34, `make signoff PART=cocoon_rts40-eco
SIGNOFF_FLAGS=--record` on a fresh clone of commit bdf068a with an empty
HOME, ended in **SIGNOFF PASS** with the frozen check, zero cells changed
and the core power goal met, and every own check on its layout passed but
the open ones listed below. The release run R36, with `--release` on a
fresh clone of d16e4b7, passed with R34's layout and figures and wrote the
hand-off views. `doc/releases.rst` lists every release.

Release 3.0 is release 2.2's function, pins, pads, die, core and macro
places at a core clock of 100 MHz (12.5 MS/s, lane clocks of 12.5 MHz),
with its own constraints (`constraints/cocoon_rts40-100_func.sdc`), layout
settings and sign-off configuration (`doc/specification.rst`, section 16).
The trial R37 timed release 2.2's layout at 10 ns and found no class of
failing paths that needed retiming, so the RTL is release 2.2's. `rst_n`
is timed against the core clock, so sign-off checks the release window at
the core reset synchronizer, which now stands beside the `rst_n` pad, and
the transmit chain is built for at least 0.15 ns at each end of the
narrower window. The record run R40, `make signoff PART=cocoon_rts40-100
SIGNOFF_FLAGS=--record` on a fresh clone of commit faebb3a with an empty
HOME, passed every check (28) and every own check but two open items: the
locked limit of 8.0 ns on the longest `set_max_delay`, which counts the
17.0 ns that the bound on the lane and ring reset paths reads from the
clock edge (its pending row says why the limit misstates the specification
for a clocked input), and the router's flag on the `rst_n` and `test_mode`
port nets, as for every part. Release 3.0 is therefore **not signed off**
(SIGNOFF OPEN). R38 and R39, the earlier record runs, failed and are
recorded in `runs/`. The release run R41, with `--release` on a fresh clone
of the release commit cb6d233, reproduced R40's layout and figures, failed
the release bar on the same open limit alone (29 checks passed), rebuilt
releases 1.0 to 2.3 with their hashes and wrote the hand-off views, which
are released from this layout.

Every part is now built with the TopMetal2 sides of its core ring 5 um
apart, the four-engine part from commit 5ccc0e0 on and the five-engine
part, its change and its grade from commit ec972ff on. Releases 1.0 to 3.0
have 4 um there, which breaks the kit's rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um). The kit's
deck, as sign-off runs it, marks no gap between two wide lines, so
sign-off's drc check of every configuration also runs the rule as an own
deck (`signoff/rules/topmetal2_wide.drc`). The layouts differ from the
releases' only in the power nets' shapes on TopMetal1, TopVia2 and
TopMetal2, and those of the five-engine part and its change also in two
buffers of the RXCLK2 tree that the flow's ECO stage sizes one step larger,
with that tree's nets.
R43 and R44 (`make signoff` and `make eco-signoff`) and R45 to R47 (`make
signoff` with `PART=cocoon_rts40`, `cocoon_rts40-eco` and
`cocoon_rts40-100`), each with `--record` on a fresh clone with an empty
HOME, ended as the runs of the releases did: SIGNOFF PASS for the
four-engine layout, its ECO, the five-engine layout and its change, and
SIGNOFF OPEN for the grade on the locked maximum-delay limit alone, the own
deck marking nothing. Their figures are those of R12, R15, R30, R34 and R40,
but for the five-engine part's RXCLK2 tree and lane 2's Gray buses (within
0.012 ns) and 15 um2 of cells (`runs/r45_five_engine_topmetal2_ring.rst`).
These layouts are not a release. `make release-1.0-layout` to
`release-3.0-layout` build the released layouts from their commits with
their signed-off hashes.

## Targets of release 3.0

The table gives each target of the specification with the figure of
release 3.0 in R40, timed at 100 MHz. Timing is sign-off's, with extracted
parasitics and 5% on-chip variation. Figures marked "own" come from the
project's scripts (`scripts/run_checks.sh --layout`) on the same layout.

| Target (specification) | Limit | Release 3.0 (R40) | Source |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 100 MHz | setup slack +0.106 ns at flops (register file), 0 ns at the copies' latches, which borrow 1.432 ns of 5.798 ns at most | sign-off slack, `make slack-table` |
| Setup at the other clocks, slow corner | 0 ns or more | TXCLK +0.217 ns at `tx_data[1]`; RCLK +15.211 ns at flops, +12.111 ns at `ring_out`; RXCLK0 to 3 +16.215 ns or more | sign-off slack |
| Transmit window, 0.85 to 4.60 ns after TXCLK (own aim 0.15 ns at each end) | inside | 1.007 ns (fast) to 4.383 ns (slow): +0.157 ns and +0.217 ns | sign-off output hold and setup |
| `rst_n` released 5 to 9 ns after the edge, taken on the next edge | recovery and removal 0 ns or more | recovery +2.435 ns (slow), +1.466 ns (fast); removal +2.921 ns, +4.060 ns | sign-off slack, `make reset-window` |
| Hold at the slow and fast corners | 0 ns or more | +0.287 ns (slow), +0.044 ns (fast) | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.595 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less (tree built for 0.5 ns) | 0.457 ns | own |
| RXCLK0 to 3 insertion, skew | 3.5 ns, 0.5 ns or less | 2.192 ns (falling-edge flops), 0.062 ns | own |
| RCLK skew | 0.8 ns or less | 0.127 ns | own |
| Gray pointer buses, skew and each bit | 1.5 ns and 8.0 ns or less | 0.117 ns and 0.516 ns (slow), 0.041 ns and 0.203 ns (fast) | own, `doc/gray_skew_report_cocoon_rts40-100.rst` |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | own, `scripts/latency_probe.sh` at 10 ns |
| Static IR drop per rail | 3% or less | 0.29% (3.49 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 20.6%, VSS 20.1% of the limit | own, `scripts/check_em.py` |
| Core power at the workload (own goal of the grade) | 41.0 mW or less | 34.39 mW (56.28 mW less 21.89 mW in the pads) | sign-off power, goals |
| One echo sample every 8 core cycles | 8 | 8.0 at 10 ns | sign-off bench |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | sign-off bench |
| Utilization after placement (grade's band) | 50% to 57% | 54.9% | floorplan check |
| Die, core, macros and pad order | release 2.2's | equal | floorplan check, outline |
| Scan chains | 4 of 1,250 flops or fewer | 1,236, 1,236, 1,236, 1,234 | own, `scripts/scan_shift.sh` |
| Spare cells | 40 clusters intact | 40 clusters, 7 within 150 um of `profile_seq` | own, `scripts/check_spares.py` |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open); no tree branch | own, `scripts/check_reset_noise.py` |
| Longest `set_max_delay` (locked limit) | 8.0 ns | 17.0 ns from the clock edge, 8.0 ns from the pin (open) | sign-off sdc |

## Targets of release 2.3

The table gives each target of the specification with the figure of release
2.3 in R34 next to release 2.2's in R30. Timing is sign-off's, with
extracted parasitics and 5% on-chip variation. Figures marked "own" come
from the project's scripts (`scripts/run_checks.sh --layout`) on the same
layout.

| Target (specification) | Limit | Release 2.3 (R34) | Release 2.2 (R30) | Source |
|---|---|---|---|---|
| Cells added, removed, resized, moved (own target of 2.3) | 0 each | 0, 0, 0, 0; base layers, clock tree (one new sink), pins, outline and top metals frozen | -- | sign-off frozen, goals |
| Core power at the workload, typical corner (own target of 2.1) | 35.9 mW or less | 30.49 mW | 30.48 mW | sign-off goals |
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.814 ns at flops, 0 ns at the copies' latches, which borrow 1.283 ns of 6.574 ns at most | the same | sign-off slack, `make slack-table` |
| Setup at the other clocks, slow corner | 0 ns or more | TXCLK +0.614 ns at `tx_data[0]`; RCLK +14.551 ns at flops, +11.759 ns at `ring_out`; RXCLK0 to 3 +21.441 ns or more | TXCLK +0.614 ns, RCLK +14.552 ns | sign-off slack, `make slack-table` |
| Paths through the change (own) | 0 ns or more | setup +3.283 ns (slow), hold +0.556 ns (slow), +0.195 ns (fast) | -- | `make eco-paths` on sign-off's parasitics |
| Hold at the slow and fast corners | 0 ns or more | +0.056 ns (fast), +0.145 ns (slow) | +0.046 ns, +0.146 ns | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.966 ns | 2.965 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less (tree built for 0.5 ns) | 0.458 ns | 0.457 ns | own |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.051 ns worst (falling-edge flops), 0.988 ns (rising) | the same | own |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.105 ns worst | 0.105 ns | own |
| RCLK skew | 0.8 ns or less | 0.151 ns | 0.152 ns | own |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.156 ns (slow), 0.055 ns (fast) | the same | own, Gray bus reports |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.514 ns (slow), 0.203 ns (fast) | the same | own, Gray bus reports |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.26% (3.12 mV) | 0.26% (3.12 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 14.8%, VSS 22.9% of the limit | the same | own, `scripts/check_em.py` |
| One echo sample every 8 core cycles | 8 | 8.0 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | the same | sign-off bench |
| Port budgets, transmit window, crossings | as locked | met | met | sign-off slack, constrained, crossings |
| Die outline | 5,877,600 um2 | 5,877,600 um2 (2,480 x 2,370 um) | the same | sign-off goals |
| Utilization (52% sized the outline in 2.0) | 50% to 55% after placement | 54.8%, release 2.2's placement kept | 54.8% | floorplan check |
| Core aspect | 1.2:1 or less | 1.068 | 1.068 | flow |
| Scan chains | 4 of 1,250 flops or fewer | 1,237, 1,236, 1,236, 1,234; the flag flop in chain 0 shows its bit in the shift simulation | 4 of 1,236 at most | own, `scripts/scan_shift.sh` |
| Spare cells (own target of 2.2) | used ones wired in, the rest intact | 5 used in c01, 39 clusters intact; 91 intact gates and 7 flops within 150 um of `profile_seq` | 40 clusters intact | own, `scripts/check_spares.py` |
| Placed cells | under 74,324 | 41,435 | 41,435 | sign-off placement |
| DRC and LVS | clean | clean but TM2.bR, 2 markers on the core ring | the same | sign-off drc, lvs, with the own deck from commit 5a09de2 on |
| Antennas, stricter deck (own) | no marker | 0 markers over 31 rules (same final DEF as R34, GDS of R32) | 0 markers | `make antenna-strict` |
| Coverage and mutants | 90% lines and branches, mutant bars | 99.68% and 99.29%, 26 of 30 and 16 of 20 caught | 99.68% and 99.28%, 26 of 30 and 15 of 20 | sign-off coverage, mutants |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open); no tree branch | the same | own, `scripts/check_reset_noise.py` |

## Open

* Releases 1.0 and 1.1 as released break the kit's rule TM2.bR on the
  south and north sides of the core ring, 4 um apart where 5 um is asked
  (`cocoon_rts:drc:rule/TM2.bR`, 2 markers, at (1240.08, 352.44) and
  (1240.08, 1839.96)). The four-engine layout from commit 5ccc0e0 on has
  5 um there (R43, R44).
* Releases 2.0 to 2.3 and R40's layout of release 3.0 as released break
  TM2.bR in the same way, at (1240.08, 352.44) and (1240.08, 2017.62)
  (`cocoon_rts40:drc:rule/TM2.bR`, `cocoon_rts40-eco:drc:rule/TM2.bR`,
  `cocoon_rts40-100:drc:rule/TM2.bR`, seen on the GDS of releases 2.2, 2.3
  and 3.0). The five-engine layouts from commit ec972ff on have 5 um there
  (R45 to R47).
* Release 3.0: the locked limit on the longest `set_max_delay` (8.0 ns)
  counts the grade's bound on the paths from `rst_n` to the lane and ring
  reset synchronizers, 17.0 ns from the core clock edge, since `rst_n` is
  timed against that clock with a 9.0 ns input delay. The row in
  `signoff/pending` gives the reason; the limit misstates the specification
  for a clocked input.
* Release 3.0's earlier layouts showed sign-off's extraction reading one
  spare tie net in two pieces, whose wires touch; the own check
  `split_nets` stays in the own checks for it.
* Release 3.0's mutant draw left nine survivors in the five-engine RTL
  (R40), which were not given new tests in this release.
* The router flags the port nets `rst_n` and `test_mode` at 0.72 of the
  supply from their bond pads alone, with no routed wire and no coupling
  (`reset_noise`, a 'tool:' row in `signoff/pending`; `reset_noise_uncoupled`
  stands in). Tried again in R29 to R36, R44 and R45 to R47 with the same result.
* The locked bench's `workload +seed=3`, which is not one of its runs, misses
  its own minimum of nonzero samples in the four-engine part, a fault of the
  bench (`tests/bench_patches/workload_seed3.patch`, row in
  `signoff/pending`).
* Three mutant survivors of the five-engine draw lie in the coefficient
  copy, which the locked bench cannot reach; the lockstep runs of
  `tests/copy` catch each of them (`tb/README.rst`, section 7.1).
* The locked bench passes on release 2.3's RTL as well as on 2.2's, because
  none of its runs steps the profile after a PROFILE_RANGE write without a
  PROFILE write between, so it cannot be seen failing on the new rule
  (`range_rule_locked_bench` in `signoff/pending`). The patched bench at
  the released rule stands in: it passes on 2.2's RTL and fails on 2.3's
  (`make range-rule-tests`, in CI).
* Sign-off's mutant draw over release 2.3's RTL put no mutant into the new
  flag logic. Hand-made mutants of it were caught by the patched bench but
  one, the range write placed ahead of the datapath reset, which ring frame
  spacing never lets meet (`tb/README.rst`, section 5.2).
* The spare cells are tested only by the change that uses them.
* A profile change costs two output samples of macro reads in every bank,
  and `echo_sum` keeps a free clock.
* The fast-corner hold figures rest on the SRAMs' only fast view, at -55 C.

## Documents

* `doc/building.rst`: make targets, the tools the project needs, and CI.
  The installed sign-off command `signoff` is the project's sign-off.
  Synthesis, layout, simulation and equivalence run on four tools that
  `tools/README.rst` names with their versions and the steps each runs.
* `doc/specification.rst`: the specification with floorplan, clocking and
  sizes; section 12 gives the five-engine part, section 13 its power
  revision, section 14 its spare cells, section 15 release 2.3 and section
  16 the 100 MHz grade.
* `doc/interface.rst`: ports, registers, ring frame, link and arithmetic.
* `doc/integration.rst`: notes for chip integration and the board; sections
  13 to 17 give the five-engine part, its power revision, its spare-cell
  base with the rules for metal-only changes, release 2.3 with the spares
  it leaves, and the 100 MHz grade.
* `doc/releases.rst`, `doc/design_review.rst`, `tb/README.rst`,
  `runs/README.rst`, and the Gray bus reports in `doc/`.
