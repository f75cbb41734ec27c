# Cocoon-RTS

Cocoon-RTS is a radar target and clutter echo synthesizer, built as one full
chip in IHP SG13G2 with its own pad ring. Four deserializer lanes deliver
12-bit I/Q samples at 10.9375 MS/s. Each sample is delayed by a programmed
range delay in a 4,096-sample capture memory, convolved over 32 range bins
with a fading profile from four coefficient banks, rotated for Doppler and
sent out on a three-pin transmit lane, one echo sample every 8 cycles of the
87.5 MHz core clock. Registers and coefficients load over a serial register
ring. The link has deterministic latency across retrains.

<img src="runs/layout.png" width="420" alt="Routed layout of cocoon_rts">

This is release 1.1, commit 65a4fce. `doc/releases.rst` lists every release
with its commit and the run that signed it off. Release 1.1 is the layout of
release 1.0 with a metal-only ECO, which reroutes two branches of the core
reset tree through the gap beside bank 3. They had gone round the end of the
macro row and along the register ring's wires, and the router no longer
judges them flippable by switching neighbours (`runs/r14_reset_eco.rst`).
The run R15, `make eco-signoff SIGNOFF_FLAGS=--record` from a fresh clone of
commit ebe9f63 with an empty HOME, ended in **SIGNOFF PASS** (30 checks
passed, `frozen` among them: no cell added, removed, resized or moved, and
34 nets rerouted). Every own check on the ECO's layout passed but one, which
is open and listed below. The same run rebuilt the layout of release 1.0
with the final DEF that R12 signed off, and `make signoff` still builds and
signs off that layout (run R17, with `--release`, on a fresh clone of commit
cf6882b). The release run R16, `make eco-signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit 65a4fce, rebuilt the
same layout and ended in **SIGNOFF PASS** with nothing open to sign-off (31
checks passed, the record of R15 among them).

## Targets

The table gives each target of the specification with the figure measured on
the ECO layout of R15. Timing is sign-off's, with extracted parasitics and 5%
on-chip variation. Figures marked "own" come from the project's scripts
(`scripts/run_checks.sh --layout`) on the same layout. The last column gives
release 1.0's figure, from R12, where it differs.

| Target (specification) | Limit | Release 1.1 (R15) | Source | Release 1.0 (R12) |
|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.742 ns (func), +7.964 ns (scan) | sign-off slack | same |
| Hold at the slow and fast corners | 0 ns or more | +0.074 ns (fast), +0.252 ns (slow) | sign-off slack | same |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.310 ns | own, `scripts/clock_report.tcl` | 2.309 ns |
| CORE_CLK skew | 0.6 ns or less | 0.504 ns | own | 0.503 ns |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.198 ns worst (falling-edge flops), 1.083 ns (rising) | own | same |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.109 ns worst | own | same |
| RCLK skew | 0.8 ns or less | 0.115 ns | own | same |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.122 ns (slow), 0.044 ns (fast) | own, `doc/gray_skew_report.rst` | same |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.455 ns (slow), 0.183 ns (fast) | own, `doc/gray_skew_report.rst` | same |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | own, `scripts/latency_probe.sh` | same |
| Static IR drop per rail | 3% or less | 0.32% (3.9 mV) | sign-off ir | same |
| DC current density of the grid | technology LEF limits | VDD 33.7%, VSS 20.8% of the limit | own, `scripts/check_em.py` | same |
| One echo sample every 8 core cycles | 8 | 8.0 | sign-off bench, workload run | same |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles); 16,000 retrains in `make retrain-long` | sign-off bench; `tb/README.rst` | same |
| Port budgets, transmit window, crossings | as locked | met | sign-off slack, constrained, crossings | same |
| Die outline at RTL freeze | 5,436,160 um2 | 5,436,160 um2 (2,480 x 2,192 um) | sign-off goals | same |
| Starting utilization | 52% | 52.0% (53.6% after routing) | flow | same |
| Core aspect | 1.2:1 or less | 1.199 | flow | same |
| Placed cells | about 32,000 | 32,783 | sign-off placement | same |
| DRC and LVS | clean | clean | sign-off drc, lvs | same |
| Antennas, also with the stricter deck | no violation | none; stricter deck 0 markers over 31 rules | sign-off antenna; `make eco-antenna-strict` | same |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,036, shift simulation passes | own, `scripts/scan_shift.sh` | same |
| Reset nets on the router's crosstalk list | none (own target) | 2 port nets, `rst_n` and `test_mode` (open) | own, `scripts/check_reset_noise.py` | 4: the same 2 and 2 tree branches |
| Cells changed by the ECO | none (own target) | 0 added, removed, resized or moved; 34 nets rerouted | sign-off frozen, goals | -- |

## Status

Closed: the specification and interface documents, the reference model, the
RTL (frozen at commit d099e23, four engines), the testbench (twelve runs,
coverage 99.4% of lines and 99.1% of branches, mutants 93.3%), constraints for
both modes, the flow from synthesis to GDS with seal ring, fill and bond
pads, the router's crosstalk cures on reset nets, memory inputs and wires
over the memories (run R11), the hand-off views, the Gray bus report, the
closing run R12 and the release run R13 of release 1.0, and the metal-only
ECO of release 1.1 with its sign-off run R15. The two branches of the core
reset tree that release 1.0 left flagged are no longer flagged. The die
outline is 2,480 um by 2,192 um (5,436,160 um2), a goal of the locked limits
that R12 and R15 met.

Open, as weaknesses rather than failures:

* The router flags the port nets `rst_n` and `test_mode` at 0.72 of the
  supply, from their bond pads alone. They have no routed wire and no
  coupling in the router's own extraction, the flag stays with every other
  bond pad removed, and no metal-only or buffer ECO can reach them
  (`runs/r14_reset_eco.rst`). The own check `reset_noise` is open in
  `signoff/pending` with a reason that starts with 'tool:', and
  `reset_noise_uncoupled` stands in for it. Release 1.0 had these two as
  well, which the records of R11 and R12 missed, because they read the
  router's warning ahead of the stage that places the bond pads.
* The core clock's skew is 0.504 ns against its limit of 0.6 ns. The
  earliest registers are the transmit flops, which hang on their own branch
  beside the east pads.
* Four mutant survivors are argued equivalent at the pins by reasoning alone;
  sign-off's own proof proved none of them (`tb/README.rst`, section 6).
* The fast-corner SRAM views are the kit's only ones, at -55 C, so the fast
  corner pairs -40 C cells with -55 C macros. The worst hold endpoints rest on
  them: of the 23 endpoints within 0.1 ns of their limit at the fast
  corner in R12, 18 are SRAM inputs and 5 scan inputs of flops
  (`runs/r12_closing_signoff.rst`).
* The transmit delay chains are about 1.5 ns at the fast corner and 3.7 ns at
  the slow one, longer than the plan's estimate.
* The `late_marker` run reaches both ends of the release window only with a
  lane delay of 40.5 cycles, beyond the board rule's 31.
* The interface now states that the core-side occupancy error is one event
  for each excursion, as the design behaves; the `late_marker` run checks it.
* The convolver has four engines (32 bins, five SRAM macros), set by the
  sizing rule to come nearest the planned 32,000 cells; the five-engine
  figures of the plan are in `runs/r02_engine_count.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's source checks (lock, design, bench, coverage, mutants), the flow through placement, equivalence of the placed netlist, early sign-off on the placed layout, the floorplan check and the own checks' self-tests |
| `make test` | Model self-tests, the testbench's twelve runs and the floorplan check |
| `make place` | Synthesis, floorplan with the pad ring, scan replacement, power grid, placement |
| `make layout` | Clock and reset trees, transmit delay chains, repair, routing, bond pads, GDS with seal ring and fill |
| `make eco-signoff` | Release 1.1: the layout of release 1.0 checked against its signed-off DEF, the metal-only ECO (`eco/`), its GDS, sign-off of `signoff/cocoon_rts-eco.toml`, the own checks on the ECO's layout with the router's crosstalk list, and the Gray bus report (`doc/gray_skew_report.rst`); `SIGNOFF_FLAGS` as for `make signoff` |
| `make eco-views` | Hand-off views of release 1.1 in `build/eco_metal/views` (netlist, SDC per mode, SPEF, Liberty and LEF per corner), after `make eco-signoff` |
| `make eco-pictures` | The README picture and the picture of the rerouted nets, from the ECO's layout |
| `make eco-antenna-strict` | The stricter antenna deck on the ECO's GDS (over 20 minutes) |
| `make signoff` | Release 1.0: the whole flow, then sign-off in full and the own checks on its outputs, with its Gray bus table in `build/reports`; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs a release against them |
| `make views` | Hand-off views of release 1.0 in `build/views`, after `make signoff` |
| `make antenna-strict` | The stricter antenna deck on the GDS of release 1.0 (over 20 minutes) |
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
  the derivation of the main sizes.
* `doc/interface.rst`: ports, registers, ring frame, link and arithmetic.
* `doc/integration.rst`: notes for chip integration and the board, with the
  hand-off items.
* `doc/releases.rst`: the releases, their commits and the runs that signed
  them off.
* `doc/gray_skew_report.rst`: every Gray pointer bus at both corners,
  generated from the ECO layout of release 1.1.
* `doc/design_review.rst`: findings against the plan, their fixes and the
  runs that cover them.
* `tb/README.rst`: the testbench's runs.
* `runs/README.rst`: the runs and their records.
