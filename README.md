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

The last whole sign-off run, R10 (flow at commit ebcdb04, RTL freeze at
d099e23), ended in **SIGNOFF PASS** with nothing on the pending list, and the
project's own checks on the same layout passed. `runs/` has the record of
every deciding run, and `runs/signoff.csv` the recorded figures.

## Targets

The table gives each target of the specification with the figure measured on
the current layout and the run that gave it. Timing is sign-off's, with
extracted parasitics and 5% on-chip variation. Figures marked "own" come from
the project's scripts (`scripts/run_checks.sh --layout`) on the same layout.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV | 87.5 MHz | setup slack +0.714 ns (func), +7.728 ns (scan) | sign-off slack, R10 |
| Hold at the slow and fast corners | 0 ns or more | +0.053 ns (fast), +0.311 ns (slow) | sign-off slack, R10 |
| CORE_CLK insertion from the pad | 3.5 ns or less | 2.141 ns | own, `scripts/clock_report.tcl`, R10 |
| CORE_CLK skew | 0.6 ns or less | 0.291 ns | own, R10 |
| RXCLK0 to 3 insertion | 3.5 ns or less | 2.242 ns worst (falling-edge flops), 1.095 ns (rising) | own, R10 |
| RXCLK0 to 3 skew | 0.5 ns or less | 0.170 ns worst | own, R10 |
| RCLK skew | 0.8 ns or less | 0.118 ns | own, R10 |
| Gray pointer buses, bit-to-bit skew | 1.5 ns or less | 0.605 ns (slow), 0.144 ns (fast) | own, `scripts/gray_skew.tcl`, R10 |
| Gray pointer buses, each bit launch to capture | 8.0 ns or less | 1.202 ns (slow), 0.375 ns (fast) | own, R10 |
| Capture-memory read to TX pads | 40 core cycles or fewer | 32 | own, `scripts/latency_probe.sh` |
| Static IR drop per rail | 3% or less | 0.36% (4.3 mV) | sign-off ir, R10 |
| DC current density of the grid | technology LEF limits | VDD 45.5%, VSS 22.4% of the limit | own, `scripts/check_em.py`, R10 |
| One echo sample every 8 core cycles | 8 | 8.0 | sign-off bench, workload run |
| Pad-to-pad delay across retrains | identical | spread 0 cycles (115 cycles) | sign-off bench, retrain runs |
| Port budgets, transmit window, crossings | as locked | met | sign-off slack, constrained, R10 |
| Starting utilization | 52% | 52.0% (53.0% after routing) | flow, R10 |
| Core aspect | 1.2:1 or less | 1.199 | flow, R10 |
| Placed cells | about 32,000 | 32,405 | sign-off placement, R10 |
| DRC and LVS | clean | clean | sign-off drc, lvs, R10 |
| Scan chains | 4 of 1,250 flops or fewer | 4 of 1,036, shift simulation passes | own, `scripts/scan_shift.sh`, R10 |

## Status

RTL freeze starts at commit d099e23 (four engines). Every RTL change after it
needs a reason from a report, a review finding or a failing test. The die
outline that the pad table and 52% starting utilization give is 2,480 um by
2,192 um, an area of 5,436,160 um2, around a core of 1,740 um by 1,451.52 um.

Closed: the specification and interface documents, the reference model, the
RTL, the testbench (twelve runs, coverage 99.4% of lines and 99.1% of
branches, mutants 90%), constraints for both modes, the flow from synthesis to
GDS with seal ring, fill and bond pads, the hand-off views (`make views`),
and a whole sign-off run that passes.

Open, as weaknesses rather than failures: one mutant survivor
(`ebuf_read.v` line 111) that no sequence at the pins shows, and four more
that the testbench notes argue are equivalent at the pins; the transmit delay
chains are about 1.5 ns at the fast corner and 3.7 ns at the slow one, longer
than the plan's estimate; the kit's fast-corner SRAM views are at -55 C, so the
fast corner pairs -40 C cells with -55 C macros. The convolver has four
engines (32 bins, five SRAM macros), set by the sizing rule to come nearest
the planned 32,000 cells; the five-engine figures of the plan are in
`runs/r02_engine_count.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's source checks (lock, design, bench, coverage, mutants), the flow through placement, equivalence of the placed netlist, early sign-off on the placed layout, the floorplan check and the own checks' self-tests |
| `make test` | Model self-tests, the testbench's twelve runs and the floorplan check |
| `make place` | Synthesis, floorplan with the pad ring, scan replacement, power grid, placement |
| `make layout` | Clock trees, transmit delay chains, repair, routing, bond pads, GDS with seal ring and fill |
| `make views` | Hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/views` |
| `make signoff` | The whole flow, then sign-off in full and the own checks on its outputs |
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
* `doc/integration.rst`: notes for chip integration and bring-up.
* `doc/design_review.rst`: findings against the plan and their fixes.
* `tb/README.rst`: the testbench's runs.
* `runs/README.rst`: the runs and their records.
