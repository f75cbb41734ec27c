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

This is release 1.0, tag `v1.0` at commit 2c63a9b. The release run R13,
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit,
ended in **SIGNOFF PASS** with nothing open (30 checks passed), and the
project's own checks on the same layout all passed. Its figures equal those
that the closing run R12 recorded at commit ceb8e35 in `runs/signoff.csv`,
and the layout is the same, so the table below gives R12's figures, which
also hold for R13. `runs/` has the record of every deciding run.

## Targets

The table gives each target of the specification with the figure measured on
the layout of R12. Timing is sign-off's, with extracted parasitics and 5%
on-chip variation. Figures marked "own" come from the project's scripts
(`scripts/run_checks.sh --layout`) on the same layout.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.742 ns (func), +7.964 ns (scan) | sign-off slack |
| Hold at the slow and fast corners | 0 ns or more | +0.074 ns (fast), +0.252 ns (slow) | sign-off slack |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.309 ns | own, `scripts/clock_report.tcl` |
| CORE_CLK skew | 0.6 ns or less | 0.503 ns | own |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.198 ns worst (falling-edge flops), 1.083 ns (rising) | own |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.109 ns worst | own |
| RCLK skew | 0.8 ns or less | 0.115 ns | own |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.122 ns (slow), 0.044 ns (fast) | own, `doc/gray_skew_report.rst` |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 0.455 ns (slow), 0.183 ns (fast) | own, `doc/gray_skew_report.rst` |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.32% (3.9 mV) | sign-off ir |
| DC current density of the grid | technology LEF limits | VDD 33.7%, VSS 20.8% of the limit | own, `scripts/check_em.py` |
| One echo sample every 8 core cycles | 8 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles); 16,000 retrains in `make retrain-long` | sign-off bench; `tb/README.rst` |
| Port budgets, transmit window, crossings | as locked | met | sign-off slack, constrained, crossings |
| Die outline at RTL freeze | 5,436,160 um2 | 5,436,160 um2 (2,480 x 2,192 um) | sign-off goals |
| Starting utilization | 52% | 52.0% (53.6% after routing) | flow |
| Core aspect | 1.2:1 or less | 1.199 | flow |
| Placed cells | about 32,000 | 32,783 | sign-off placement |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| Antennas, also with the stricter deck | no violation | none; stricter deck 0 markers over 31 rules | sign-off antenna; `make antenna-strict` on the R12 GDS |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,036, shift simulation passes | own, `scripts/scan_shift.sh` |

## Status

Closed: the specification and interface documents, the reference model, the
RTL (frozen at commit d099e23, four engines), the testbench (twelve runs,
coverage 99.4% of lines and 99.1% of branches, mutants 93.3%), constraints for
both modes, the flow from synthesis to GDS with seal ring, fill and bond
pads, the router's crosstalk cures on reset nets, memory inputs and wires
over the memories (run R11), the hand-off views, the Gray bus report, the
closing run R12 and the release run R13. The die outline is 2,480 um by 2,192 um (5,436,160 um2), a goal
of the locked limits that R12 met.

Open, as weaknesses rather than failures:

* Two nets of the core reset tree, where a branch crosses a macro row, stay
  on the router's list of nets ahead of reset pins that switching neighbours
  could flip, at 0.68 of the supply after the routed repair of R12
  (`runs/r11_crosstalk_cures.rst`). No limit of the specification measures
  this, and no check of sign-off reads it.
* The core clock's skew is 0.503 ns against its limit of 0.6 ns, less margin
  than R10's 0.291 ns. The earliest registers are the transmit flops, which
  hang on their own branch beside the east pads.
* Four mutant survivors are argued equivalent at the pins by reasoning alone;
  sign-off's own proof proved none of them (`tb/README.rst`, section 6).
* The fast-corner SRAM views are the kit's only ones, at -55 C, so the fast
  corner pairs -40 C cells with -55 C macros. The worst hold endpoints rest on
  them: of the 23 endpoints within 0.1 ns of their limit at the fast
  corner, 18 are SRAM inputs and 5 scan inputs of flops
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
| `make signoff` | The whole flow, then sign-off in full, the own checks on its outputs and the Gray bus report (`doc/gray_skew_report.rst`); `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs a release against them |
| `make views` | Hand-off views in `build/views` (netlist, SDC per mode, SPEF, Liberty and LEF per corner), after `make signoff` |
| `make antenna-strict` | The stricter antenna deck on the final GDS (over 20 minutes) |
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
* `doc/gray_skew_report.rst`: every Gray pointer bus at both corners,
  generated from the release layout.
* `doc/design_review.rst`: findings against the plan, their fixes and the
  runs that cover them.
* `tb/README.rst`: the testbench's runs.
* `runs/README.rst`: the runs and their records.
