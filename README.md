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

<img src="runs/layout_cocoon_rts40.png" width="420" alt="Routed layout of cocoon_rts40">

The repository builds two parts from the same RTL, constraints and flow. The
make variable `PART` selects one, and without it make builds `cocoon_rts`.

| Part | Engines | Bins | SRAM macros | Die | Release | Commit |
|---|---|---|---|---|---|---|
| `cocoon_rts40` | 5 | 40 | 6 | 2,480 x 2,370 um | 2.0 | 58a9997 |
| `cocoon_rts` | 4 | 32 | 5 | 2,480 x 2,192 um | 1.1 (1.0 before the ECO) | 65a4fce (1.0: 2c63a9b) |

This is release 2.0, commit 58a9997, which adds the five-engine part, the
design at the specification's planned size (the picture above). Release 1.1
stays the released four-engine part, and its build still gives the netlist
and final DEFs that were signed off.
`doc/releases.rst` lists every release with its commit and the runs that
signed it off.

The closing run R20 of the five-engine part, `make signoff PART=cocoon_rts40
SIGNOFF_FLAGS=--record` on a fresh clone of commit 0313921 with an empty
HOME, ended in **SIGNOFF PASS**, and every own check on its layout passed
but the one that is open and listed below. The release run R21, `make
signoff PART=cocoon_rts40 SIGNOFF_FLAGS=--release` on a fresh clone of commit
58a9997, rebuilt the same layout and ended in **SIGNOFF PASS** with nothing
open to sign-off (30 checks passed, the record of R20 among them). In the
same clone, release 1.0's final DEF was rebuilt with R12's hash and release
1.1's with R15's (`runs/r21_release_2_0.rst`). After release 2.0, run R22,
`make eco-signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit
9898490, signed off release 1.1 again with R15's layout and record.

## Targets

The table gives each target of the specification with the figure measured on
the five-engine layout of R20, next to release 1.1's on the ECO layout of
R15. Timing is sign-off's, with extracted parasitics and 5% on-chip
variation. Figures marked "own" come from the project's scripts
(`scripts/run_checks.sh --layout`) on the same layout.

| Target (specification) | Limit | Release 2.0, 5 engines (R20) | Release 1.1, 4 engines (R15) | Source |
|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.582 ns (func), +6.665 ns (scan) | +0.742 ns (func), +7.964 ns (scan) | sign-off slack |
| Hold at the slow and fast corners | 0 ns or more | +0.036 ns (fast), +0.212 ns (slow) | +0.074 ns (fast), +0.252 ns (slow) | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.249 ns | 2.310 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less (tree built for 0.5 ns in 2.0) | 0.396 ns | 0.504 ns | own |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.062 ns worst (falling-edge flops), 0.917 ns (rising) | 2.198 ns, 1.083 ns | own |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.146 ns worst | 0.109 ns | own |
| RCLK skew | 0.8 ns or less | 0.139 ns | 0.115 ns | own |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.154 ns (slow), 0.056 ns (fast) | 0.122 ns, 0.044 ns | own, Gray bus reports |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.431 ns (slow), 0.175 ns (fast) | 0.455 ns, 0.183 ns | own, Gray bus reports |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.34% (4.06 mV) | 0.32% (3.9 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 18.3%, VSS 19.2% of the limit | VDD 33.7%, VSS 20.8% | own, `scripts/check_em.py` |
| One echo sample every 8 core cycles | 8 | 8.0 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | spread 0 cycles (115 cycles) | sign-off bench; `tb/README.rst` |
| Port budgets, transmit window, crossings | as locked | met | met | sign-off slack, constrained, crossings |
| Die outline at RTL freeze | 5,877,600 um2 (2.0), 5,436,160 um2 (1.x) | 5,877,600 um2 (2,480 x 2,370 um) | 5,436,160 um2 (2,480 x 2,192 um) | sign-off goals |
| Starting utilization | 52% | 52.0% (53.5% after routing) | 52.0% (53.6%) | flow |
| Core aspect | 1.2:1 or less | 1.068 | 1.199 | flow |
| Placed cells | under 74,324 (2.0), 64,000 (1.x) | 37,975 | 32,783 | sign-off placement |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Antennas, also with the stricter deck | no violation | none; stricter deck 0 markers over 31 rules | none; stricter deck 0 markers | sign-off antenna; `make antenna-strict PART=cocoon_rts40` |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,200, shift simulation passes | 4 of 1,036 | own, `scripts/scan_shift.sh` |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open); no tree branch | the same 2 port nets | own, `scripts/check_reset_noise.py` |
| Power at the workload, typical corner | estimate | 66.8 mW | 59.9 mW | sign-off power |

## Status

Closed: the specification and interface documents for both parts, the
reference model at 32 and 40 bins with the reference vectors of each part,
the RTL (unchanged for the five-engine part but for the define that passes
the engine count to the core), the testbench at both engine counts (twelve
runs, 99.4% of lines and 99.1% of branches, mutant bars met in both parts),
constraints for both modes, the flow from synthesis to GDS with seal ring,
fill and bond pads, and the five-engine part's cures built into its flow:
reset tree branches kept off the macro rows' ends and routed first within
1.3 times their shortest way (no branch on the router's crosstalk list), and
the transmit clock branch tapped where its arrival meets the other
registers (core clock skew 0.396 ns against the aim of 0.5 ns). The review
findings D1 to D5 of the five-engine plan are closed in
`doc/design_review.rst`. CI rebuilds the layouts of releases 1.0 and 1.1
and holds their final DEFs to the hashes that R12 and R15 signed off, and
the four-engine synthesized netlist to its hash from before the five-engine
part (commit 8de4d3c), so the RTL change that passes the engine count leaves
that netlist as it was.

Open, as weaknesses rather than failures:

* The router flags the port nets `rst_n` and `test_mode` at 0.72 of the
  supply in both parts, from their bond pads alone. They have no routed
  wire and no coupling in the router's own extraction, the flag stays with
  every other bond pad removed, and no metal-only or buffer ECO can reach
  them (`runs/r14_reset_eco.rst`). The own check `reset_noise` is open in
  `signoff/pending` with a reason that starts with 'tool:', and
  `reset_noise_uncoupled` stands in for it. It was tried again on the
  five-engine layout (R18, R20) with the same result.
* The five-engine part's hold slack at the fast corner is +0.036 ns, at bank
  0's address input, half the four-engine part's. It rests on the SRAMs'
  fast view, which the kit has only at -55 C, so the fast corner pairs
  -40 C cells with -55 C macros.
* Four mutant survivors are argued equivalent at the pins by reasoning alone
  in both parts, and a second mutant draw (`--seed 2`) at five engines only
  just meets the bars, with eight survivors (`tb/README.rst`). The bench's
  `workload +seed=3`, which is not one of its runs, misses its own minimum
  of nonzero samples in the four-engine part.
* Release 1.1 keeps its core clock skew of 0.504 ns against the limit of
  0.6 ns. The five-engine tree's tap of the transmit branch is selected by
  part and is not applied to release 1.1's build, which must keep its
  signed-off DEF.
* The transmit delay chains are 1.5 to 1.7 ns at the fast corner and 3.7
  to 4.3 ns at the slow one in the two parts, longer than the plan's
  estimate of about 1.3 ns and 2.9 ns.
* The `late_marker` run reaches both ends of the release window only with a
  lane delay of 40.5 cycles, beyond the board rule's 31.
* One reset branch of the five-engine part runs past the east end of bank
  2, as short a way as the gap beside the bank and within its length limit
  (`runs/r18_five_engine_layout.rst`).

## Using the repository

Every target takes `PART=cocoon_rts40` for the five-engine part, whose
results go to `build/cocoon_rts40` and `build/signoff/cocoon_rts40`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: for both parts sign-off's source checks (lock, design, bench; coverage and mutants for the four-engine part), the flow through placement, equivalence of the placed netlist, early sign-off and the floorplan check; the floorplan check failing on the four-engine layout with the five-engine part selected; the own checks' self-tests and simulations; and the layouts of releases 1.0 and 1.1 against their signed-off hashes |
| `make test` | Model self-tests, the testbench's twelve runs and the floorplan check |
| `make place` | Synthesis, floorplan with the pad ring, scan replacement, power grid, placement |
| `make layout` | Clock and reset trees, transmit delay chains, repair, routing, bond pads, GDS with seal ring and fill |
| `make signoff` | The part's whole flow, then sign-off in full and the own checks on its layout, with its Gray bus table; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs a release against them. For `cocoon_rts` this is release 1.0 |
| `make views` | Hand-off views of the part in `$(BUILD)/views`, named after the part, after `make signoff` |
| `make eco-signoff` | Release 1.1: the layout of release 1.0 checked against its signed-off DEF, the metal-only ECO (`eco/`), its GDS, sign-off of `signoff/cocoon_rts-eco.toml`, the own checks on the ECO's layout with the router's crosstalk list, and the Gray bus report (`doc/gray_skew_report.rst`) |
| `make eco-views` | Hand-off views of release 1.1 in `build/eco_metal/views`, after `make eco-signoff` |
| `make release-1.0-layout release-1.1-layout` | The layouts of releases 1.0 and 1.1, held to the hashes in `eco/` |
| `make noise-report` | The router's list of reset nets that neighbours could flip, on the part's final layout |
| `make antenna-strict`, `make eco-antenna-strict` | The stricter antenna deck on the part's GDS, or on release 1.1's (over 20 minutes) |
| `make retrain-long` | 16,000 link retrains over 16 seeds, outside CI (about 4 minutes) |
| `make model` | The protocol model of the lane buffer and the retrain handshake |

A stage is rebuilt only when the content of its inputs changes. `build/`
holds every result and is never committed.

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, Verilator, ImageMagick for the README picture, and the IHP SG13G2 kit
at `$PDK_ROOT`. Synthesis, layout, simulation and equivalence run on four
tools that `tools/README.rst` names with their versions and the steps each
one runs.

## Documents

* `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes; section 12 gives the five-engine part.
* `doc/interface.rst`: ports, registers, ring frame, link and arithmetic of
  both parts.
* `doc/integration.rst`: notes for chip integration and the board, with the
  hand-off items; section 13 gives the five-engine part.
* `doc/releases.rst`: the releases, their commits and the runs that signed
  them off.
* `doc/gray_skew_report_cocoon_rts40.rst` and `doc/gray_skew_report.rst`:
  every Gray pointer bus at both corners, from the layouts of releases 2.0
  and 1.1.
* `doc/design_review.rst`: findings against the plan and the five-engine
  plan, their fixes and the runs that cover them.
* `tb/README.rst`: the testbench's runs.
* `runs/README.rst`: the runs and their records.
