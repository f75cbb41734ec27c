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

<img src="runs/layout_cocoon_rts40.png" width="420" alt="Routed layout of cocoon_rts40, release 2.1">

## Parts and releases

The repository builds two parts from the same RTL, constraints and flow. The
make variable `PART` selects one, and without it make builds `cocoon_rts`.

| Part | Engines | Bins | SRAM macros | Die | Release | Commit |
|---|---|---|---|---|---|---|
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.1, power revision | 60d2f5b |
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.0 | 58a9997 |
| `cocoon_rts` | 4 | 32 | 5 | 2,480 x 2,192 um | 1.1 (1.0 before the ECO) | 65a4fce (1.0: 2c63a9b) |

Release 2.1 lowers the core power of the five-engine part at the workload
from 44.89 mW to 30.98 mW, inside its target of 35.9 mW, on the same die,
pins and function. Each coefficient bank keeps a latch copy of the applied
profile and leaves its SRAM idle while the copy holds it, and registers
loaded once per output sample or by ring writes run on gated clocks. The
changes are selected by the define `COCOON_LOW_POWER` in the part's design
description and by its layout settings, so releases 1.0, 1.1 and 2.0 still
build with their signed-off hashes (CI, and `make release-2.0-layout`).

The record run R26, `make signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--record`
on a fresh clone of commit ec4d16e with an empty HOME, ended in **SIGNOFF
PASS** with the core power goal met, and every own check on its layout
passed but the open one listed below. The release run R27 with `--release`
on the release commit 60d2f5b also passed, reproduced R26's layout, remade
the hand-off views and rebuilt the layouts of releases 1.0, 1.1 and 2.0
with their signed-off hashes. `doc/releases.rst` lists every release.

## Targets

The table gives each target of the specification with the figure of release
2.1 in R26 next to release 2.0's in R20. Timing is sign-off's, with
extracted parasitics and 5% on-chip variation. Figures marked "own" come
from the project's scripts (`scripts/run_checks.sh --layout`) on the same
layout.

| Target (specification) | Limit | Release 2.1 (R26) | Release 2.0 (R20) | Source |
|---|---|---|---|---|
| Core power at the workload, typical corner (own target of 2.1) | 35.9 mW or less | 30.98 mW | 44.89 mW | sign-off goals |
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack 0 ns at the copies' latches, which borrow (1.256 ns of 6.597 ns in the worst path); +0.568 ns at `tx_data[0]` | +0.582 ns | sign-off slack |
| Hold at the slow and fast corners | 0 ns or more | +0.065 ns (fast), +0.125 ns (slow) | +0.036 ns, +0.212 ns | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.563 ns | 2.249 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less (tree built for 0.5 ns) | 0.452 ns | 0.396 ns | own |
| RXCLK0 to 3 insertion | 3.5 ns or less | 1.998 ns worst (falling-edge flops), 0.911 ns (rising) | 2.062 ns, 0.917 ns | own |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.179 ns worst | 0.146 ns | own |
| RCLK skew | 0.8 ns or less | 0.281 ns | 0.139 ns | own |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.152 ns (slow), 0.064 ns (fast) | 0.154 ns, 0.056 ns | own, Gray bus reports |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.422 ns (slow), 0.171 ns (fast) | 0.431 ns, 0.175 ns | own, Gray bus reports |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.24% (2.93 mV) | 0.34% (4.06 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 18.6%, VSS 15.9% of the limit | VDD 18.3%, VSS 19.2% | own, `scripts/check_em.py` |
| One echo sample every 8 core cycles | 8 | 8.0 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | spread 0 cycles (115 cycles) | sign-off bench |
| Port budgets, transmit window, crossings | as locked | met | met | sign-off slack, constrained, crossings |
| Die outline | 5,877,600 um2 | 5,877,600 um2 (2,480 x 2,370 um) | the same | sign-off goals |
| Utilization (52% sized the outline in 2.0) | 50% to 55% after placement | 53.7% at the floorplan, 54.5% after placement, core held at 2.0's | 52.0%, 52.8% | flow, floorplan check |
| Core aspect | 1.2:1 or less | 1.068 | 1.068 | flow |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,236 at most, latches off the chains, shift simulation passes | 4 of 1,200 | own, `scripts/scan_shift.sh` |
| Placed cells | under 74,324 | 40,956 | 37,975 | sign-off placement |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Coverage and mutants | 90% lines and branches, mutant bars | 99.68% and 99.28%, 26 of 30 and 15 of 20 caught | 99.43%, 99.08%, bars met | sign-off coverage, mutants |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open); no tree branch | the same | own, `scripts/check_reset_noise.py` |

## Open

* The router flags the port nets `rst_n` and `test_mode` at 0.72 of the
  supply from their bond pads alone, with no routed wire and no coupling
  (`reset_noise`, a 'tool:' row in `signoff/pending`; `reset_noise_uncoupled`
  stands in). Tried again in R23, R24 and R26 with the same result.
* The locked bench's `workload +seed=3`, which is not one of its runs, misses
  its own minimum of nonzero samples in the four-engine part, a fault of the
  bench (`tests/bench_patches/workload_seed3.patch`, row in
  `signoff/pending`).
* Three mutant survivors of the five-engine draw lie in the coefficient
  copy, which the locked bench cannot reach; the lockstep runs of
  `tests/copy` catch each of them (`tb/README.rst`, section 7.1).
* A profile change costs two output samples of macro reads in every bank,
  and `echo_sum` keeps a free clock.
* The fast-corner hold figures rest on the SRAMs' only fast view, at -55 C.

## Documents

* `doc/building.rst`: make targets, the tools the project needs, and CI.
  The installed sign-off command `signoff` is the project's sign-off.
  Synthesis, layout, simulation and equivalence run on four tools that
  `tools/README.rst` names with their versions and the steps each runs.
* `doc/specification.rst`: the specification with floorplan, clocking and
  sizes; section 12 gives the five-engine part and section 13 its power
  revision.
* `doc/interface.rst`: ports, registers, ring frame, link and arithmetic.
* `doc/integration.rst`: notes for chip integration and the board; sections
  13 and 14 give the five-engine part and its power revision.
* `doc/releases.rst`, `doc/design_review.rst`, `tb/README.rst`,
  `runs/README.rst`, and the Gray bus reports in `doc/`.
