..  ---------------------------------------------------------------------------
..  r07_second_signoff.rst  Whole sign-off run after bond pads and tree fixes
..  ---------------------------------------------------------------------------

===========================================
R07 Second Whole Sign-off Run, Four Engines
===========================================

The layout was rebuilt from synthesis with the fixes of R05: bond pads in
front of every pad, the signal ports' pins on the pads' own Metal5 pins, the
tie nets named apart from their cells, the memory clock pins on the register
tree, hold repair ahead of setup repair, slew and load margins at global
route, and fill kept off the seal ring's corners. Sign-off then ran in full
(both modes, three corners, the kit's DRC and LVS, 10 cores, about 36
minutes). The flow files are those of commit e0a34a2 and the RTL that of the
RTL freeze (d099e23).

Every check passed but three. DRC, LVS, routing, antennas, the grid, IR drop,
power, equivalence, the RTL comparison, crossings, structure, the final
netlist's gate simulation, clocks, corners and the constraint checks passed
(the run's own list shows them failed only on pending rows that were left
from before; those rows are removed).

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.2519 ns, u_core.u_link.u_deskew.link_locked$_DFFE_PN0P_/Q to
                u_core.u_link.g_lane[2].u_ebuf_read.head_entry[0]$_DFFE_PP_/D; 8 of 8627 endpoints miss, by 4.768 ns in all
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 65 pins over; worst ...u_profile_seq.trigger_count[11]$_DFF_PN0_/D 3.065 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst load_slew8331/X 348.2 fF (at most 300)
   OPEN  record       runs/signoff.csv has no row for cocoon_rts
   PASS  drc          (677 markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted)

The setup misses are the deskew's lock flag fanning out to the read sides of
the four lanes, which sit under their own pads across 1.9 mm of the north
band. The slew and load misses are long nets that the repair after global
routing left. Both are open items in ``signoff/pending`` for the next round,
which is a repair on the routed database.

The table below compares R05 and R07.

=========================================  ==============  ==============
Figure (sign-off)                          R05             R07
=========================================  ==============  ==============
Setup slack, func, slow                    -1.099 ns       -1.252 ns
Endpoints that miss setup                  24              8
Hold slack, fast                           +0.051 ns       +0.066 ns
Setup slack, scan, slow                    +9.096 ns       +7.918 ns
CORE_CLK skew (own report, slow)           1.558 ns        0.308 ns
CORE_CLK insertion (own report, slow)      3.073 ns        2.132 ns
Pins over the slew limit, slow             77              65
Pins over the capacitance limit, slow      32              13
DRC markers                                4               0
LVS port faults                            38              0
Routing opens                              38              0
Static IR drop, worst rail                 not run         0.36%
Power at the workload                      not run         60.4 mW
Placed cells                               33,715          33,582
Utilization                                53.8%           53.7%
=========================================  ==============  ==============

The own checks on this run's layout (``scripts/run_checks.sh --layout``) all
passed: every clock's insertion and skew, the Gray buses (worst bit 1.007 ns,
worst skew 0.398 ns at slow), the scan shift through all four chains, the
four-state reset check, the latency probe (32 cycles) and the current density
(VDD worst 45.7% and VSS 22.4% of the technology LEF's limit).
