# Cocoon-RTS

Cocoon-RTS is a radar target and clutter echo synthesizer, built as one full
chip in IHP SG13G2 with its own pad ring. Four deserializer lanes deliver
12-bit I/Q samples at 10.9375 MS/s. Each sample is delayed by a programmed
range delay in a 4,096-sample capture memory, convolved over the range bins
with a fading profile from one coefficient bank for each convolution engine,
rotated for Doppler and sent out on a three-pin transmit lane, one echo
sample every 8 cycles of the 87.5 MHz core clock. Registers and coefficients
load over a serial register ring. The link has deterministic latency across
retrains.

<img src="runs/layout_cocoon_rts40.png" width="420" alt="Routed layout of cocoon_rts40, release 2.2">

## Parts and releases

The repository builds two parts from the same RTL, constraints and flow. The
make variable `PART` selects one, and without it make builds `cocoon_rts`.

| Part | Engines | Bins | SRAM macros | Die | Release | Commit |
|---|---|---|---|---|---|---|
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.2, spare-cell base | f17302b |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.1, power revision | 60d2f5b |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.0 | 58a9997 |
| `cocoon_rts` | 4 | 32 | 5 | 2,480 x 2,192 um | 1.1 (1.0 before the ECO) | 65a4fce (1.0: 2c63a9b) |

Release 2.2 is release 2.1 with 40 clusters of spare cells in its base
layers (13 gates, one scan flop and their tie cells each), so that a fault
found after the masks are made can be fixed in metal alone. The RTL,
function, pins and die are release 2.1's. Ten clusters stand beside the
control units and thirty on a grid (`runs/spares_cocoon_rts40.png`), and
the change planned for release 2.3 was mapped onto the routed spares as a
trial, timed at both corners and proved equal to its RTL (`make spare-trial
PART=cocoon_rts40`). The ECO stage now also evens out the routed clock trees
and repairs the scan enable nets, which the spares had made necessary.

The record run R30, `make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`
on a fresh clone of commit d8dc7a9 with an empty HOME, ended in **SIGNOFF
PASS** with the core power goal met, and every own check on its layout
passed but the open one listed below. The release run R31 with `--release`
on the release commit f17302b also passed, reproduced R30's layout, remade
the hand-off views with the map of spares, and rebuilt the layouts of
releases 1.0, 1.1, 2.0 and 2.1 with their signed-off hashes, which CI also
checks. `doc/releases.rst` lists every release.

## Targets

The table gives each target of the specification with the figure of release
2.2 in R30 next to release 2.1's in R26. Timing is sign-off's, with
extracted parasitics and 5% on-chip variation. Figures marked "own" come
from the project's scripts (`scripts/run_checks.sh --layout`) on the same
layout.

| Target (specification) | Limit | Release 2.2 (R30) | Release 2.1 (R26) | Source |
|---|---|---|---|---|
| Core power at the workload, typical corner (own target of 2.1) | 35.9 mW or less | 30.48 mW | 30.98 mW | sign-off goals |
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.814 ns at flops, 0 ns at the copies' latches, which borrow 1.283 ns of 6.574 ns at most | 0 ns at latches (borrow 1.256 ns of 6.597 ns) | sign-off slack, `make slack-table` |
| Setup at the other clocks, slow corner | 0 ns or more | TXCLK +0.614 ns at `tx_data[0]`; RCLK +14.552 ns at flops, +11.758 ns at `ring_out`; RXCLK0 to 3 +21.441 ns or more | TXCLK +0.568 ns | sign-off slack, `make slack-table` |
| Hold at the slow and fast corners | 0 ns or more | +0.046 ns (fast), +0.146 ns (slow) | +0.065 ns, +0.125 ns | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.965 ns | 2.563 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less (tree built for 0.5 ns) | 0.457 ns | 0.452 ns | own |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.051 ns worst (falling-edge flops), 0.988 ns (rising) | 1.998 ns, 0.911 ns | own |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.105 ns worst | 0.179 ns | own |
| RCLK skew | 0.8 ns or less | 0.152 ns | 0.281 ns | own |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.156 ns (slow), 0.055 ns (fast) | 0.152 ns, 0.064 ns | own, Gray bus reports |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.514 ns (slow), 0.203 ns (fast) | 0.422 ns, 0.171 ns | own, Gray bus reports |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.26% (3.12 mV) | 0.24% (2.93 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 14.8%, VSS 22.9% of the limit | VDD 18.6%, VSS 15.9% | own, `scripts/check_em.py` |
| One echo sample every 8 core cycles | 8 | 8.0 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | spread 0 cycles (115 cycles) | sign-off bench |
| Port budgets, transmit window, crossings | as locked | met | met | sign-off slack, constrained, crossings |
| Die outline | 5,877,600 um2 | 5,877,600 um2 (2,480 x 2,370 um) | the same | sign-off goals |
| Utilization (52% sized the outline in 2.0) | 50% to 55% after placement | 54.8% after placement with the spares, 53.7% at the floorplan, core held at 2.0's | 54.5% | flow, floorplan check |
| Core aspect | 1.2:1 or less | 1.068 | 1.068 | flow |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,236 at most; the 40 spare flops and the copies' latches off the chains; shift simulation passes | 4 of 1,236 at most | own, `scripts/scan_shift.sh` |
| Spare cells (own target of 2.2) | about 40 clusters, change kinds near `profile_seq` with two to spare | 40 clusters, 7 within 150 um of `profile_seq`; ties, outputs and clocks clean | none | own, `scripts/check_spares.py` |
| Placed cells | under 74,324 | 41,435 | 40,956 | sign-off placement |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches, mutant bars | 99.68% and 99.28%, 26 of 30 and 15 of 20 caught | the same | sign-off coverage, mutants |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open); no tree branch | the same | own, `scripts/check_reset_noise.py` |

## Open

* The router flags the port nets `rst_n` and `test_mode` at 0.72 of the
  supply from their bond pads alone, with no routed wire and no coupling
  (`reset_noise`, a 'tool:' row in `signoff/pending`; `reset_noise_uncoupled`
  stands in). Tried again in R29 and R30 with the same result.
* The locked bench's `workload +seed=3`, which is not one of its runs, misses
  its own minimum of nonzero samples in the four-engine part, a fault of the
  bench (`tests/bench_patches/workload_seed3.patch`, row in
  `signoff/pending`).
* Three mutant survivors of the five-engine draw lie in the coefficient
  copy, which the locked bench cannot reach; the lockstep runs of
  `tests/copy` catch each of them (`tb/README.rst`, section 7.1).
* The spare cells are tested only by the change that uses them. For release
  2.3, its own configuration and the bench at both stepping rules are still
  to be made (review findings S3 and S4).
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
  revision and section 14 its spare cells.
* `doc/interface.rst`: ports, registers, ring frame, link and arithmetic.
* `doc/integration.rst`: notes for chip integration and the board; sections
  13 to 15 give the five-engine part, its power revision and its spare-cell
  base with the rules for metal-only changes.
* `doc/releases.rst`, `doc/design_review.rst`, `tb/README.rst`,
  `runs/README.rst`, and the Gray bus reports in `doc/`.
