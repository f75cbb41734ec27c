===================
Cocoon-RTS Releases
===================

Each release of Cocoon-RTS is a commit of this repository whose layout a
whole sign-off run passed from a clean checkout. The releases are listed
below with the runs that signed them off. Only the branch is kept, so a
release is named by its commit and not by a tag.

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 46

   * - Release
     - Commit
     - Signed off by
     - What changed
   * - 1.0
     - 2c63a9b
     - R12 at ceb8e35 (``make signoff``), R13 at 2c63a9b (``make signoff``,
       ``--release``), and again R17 at cf6882b (``make signoff``,
       ``--release``)
     - First release: the full chip from RTL to GDS with seal ring and fill
   * - 1.1
     - 65a4fce
     - R15 at ebe9f63 (``make eco-signoff``), R16 at 65a4fce (``make
       eco-signoff``, ``--release``), and again R22 at 9898490 (``make
       eco-signoff``, ``--release``)
     - Metal-only ECO on the routed database of release 1.0: two branches of
       the core reset tree rerouted through the gap beside bank 3, 34 nets
       rerouted, no cell changed
   * - 2.0
     - 58a9997
     - R20 at 0313921 (``make signoff PART=cocoon_rts40``), R21 at 58a9997
       (``make signoff PART=cocoon_rts40``, ``--release``)
     - The five-engine part ``cocoon_rts40``: 40 bins, six SRAM macros, a
       2,480 x 2,370 um die, with the reset tree's routing rules and the
       transmit clock tap built into its flow. Release 1.1 stays the
       four-engine part
   * - 2.1
     - 60d2f5b
     - R26 at ec4d16e (``make signoff PART=cocoon_rts40``, ``--record``),
       after R24 at 24699d6 without the clock retap, and R27 at 60d2f5b
       (``make signoff PART=cocoon_rts40``, ``--release``)
     - Power revision of ``cocoon_rts40`` under the define
       ``COCOON_LOW_POWER``: latch copies of the applied profile in every
       coefficient bank, and load gating of the registers loaded once per
       sample or by ring writes. Core power at the workload 30.98 mW
       against release 2.0's 44.89 mW, on the same die, pins and function
   * - 2.2
     - f17302b
     - R30 at d8dc7a9 (``make signoff PART=cocoon_rts40``, ``--record``),
       after R29 at 953b24d, which the own clock report failed, and R31 at
       f17302b (``make signoff PART=cocoon_rts40``, ``--release``)
     - Spare-cell base of ``cocoon_rts40``: 40 clusters of 13 gates, one
       scan flop and their ties in the base layers for metal-only changes,
       and the ECO stage's balancing of the routed clock trees and repair of
       the scan enable nets. Same RTL, function, pins and die as release 2.1
   * - 2.3
     - d16e4b7
     - R34 at bdf068a (``make signoff PART=cocoon_rts40-eco``,
       ``--record``), after the partial runs of R32 and R33 at f119dae,
       which ran sign-off without the patched copy, and R36 at d16e4b7
       (``make signoff PART=cocoon_rts40-eco``, ``--release``)
     - Configuration ``cocoon_rts40-eco``: the range-write rule of the
       profile sequencer, made in metal alone on five spare cells of release
       2.2's cluster c01 (``eco/range_write.tcl``), with the RTL, bench and
       model changed by ``eco/range_write.patch`` in a copy. Same cells,
       places, base layers, pins and die as release 2.2
   * - 3.0
     - cb6d233
     - R40 at faebb3a (``make signoff PART=cocoon_rts40-100``,
       ``--record``), after R38 at ac58d2f and R39 at 8074a9e, which
       failed, and R41 at cb6d233 (``make signoff PART=cocoon_rts40-100``,
       ``--release``). Not signed off: SIGNOFF OPEN on the locked limit
       of the longest maximum delay
     - Configuration ``cocoon_rts40-100``: the five-engine part with its
       core clock at 100 MHz, release 2.2's RTL, pins, die, core and macro
       places, with ``rst_n`` timed against the core clock, the core reset
       synchronizer at its pad, a transmit chain for the narrower window,
       hold repaired on the routed wires and its own spare places. The
       released profile rule, not release 2.3's

Release 2.0 is built and signed off by ``make signoff PART=cocoon_rts40``
under ``signoff/cocoon_rts40.toml``, in its own build folder. Its flow
changes are selected by the part's settings, so the four-engine part's
layouts keep their hashes: CI rebuilds release 1.0's synthesized netlist
and final DEF and release 1.1's final DEF, and checks them against
``eco/release-1.0-netlist.sha256`` (the netlist of commit 8de4d3c, before
the five-engine part), ``eco/release-1.0.sha256`` (R12) and
``eco/release-1.1.sha256`` (R15). R21 checked the two final DEFs on commit
58a9997.

Release 2.1 is built by the same command from its own commit. Its changes
are selected by the define ``COCOON_LOW_POWER`` in
``designs/cocoon_rts40.json`` and by the part's layout settings, so the
four-engine part keeps its hashes as above. Release 2.0 cannot be built from
a later checkout, because its part's sources changed. ``make
release-2.0-layout`` therefore clones commit 58a9997 into
``build/release-2.0``, builds its layout there and checks the final DEF
against R20's hash (``eco/release-2.0.sha256``). CI runs it.

Release 2.2 is built by the same command from its own commit. Its spare
cells and the ECO stage's clock and scan enable repairs are selected by the
part's layout settings, so the four-engine part keeps its hashes as above.
Release 2.1 cannot be built from a later checkout either, so ``make
release-2.1-layout`` clones commit 60d2f5b into ``build/release-2.1`` and
checks its final DEF against R26's hash (``eco/release-2.1.sha256``), as
``make release-2.0-layout`` does for release 2.0. CI runs both.

Release 2.3 is built and signed off by ``make signoff
PART=cocoon_rts40-eco`` under ``signoff/cocoon_rts40-eco.toml`` at its
commit d16e4b7. There it rebuilds release 2.2's layout with ``make final
PART=cocoon_rts40``, checks its final DEF against R30's hash
(``eco/release-2.2.sha256``) before the first edit, and makes the change on
that database in ``build/cocoon_rts40-eco``. The released sources stay as they are, so the
releases before keep their hashes: ``make release-2.2-layout`` also clones
commit f17302b into ``build/release-2.2`` and checks its final DEF against
the same hash. Release 2.2's netlist steps the profile by the released
rule, and release 2.3's by the range-write rule (Interface, section 8).

Release 3.0 is built and signed off by ``make signoff
PART=cocoon_rts40-100`` under ``signoff/cocoon_rts40-100.toml`` at its
commit cb6d233, in its own build folder. Its RTL is release 2.2's, and its
constraints, layout settings and sign-off configuration are its own or
selected by its settings, so the
four-engine part and release 2.2 keep their hashes, which CI and the release
run check. ``make release-2.3-layout`` clones commit d16e4b7 into
``build/release-2.3`` and checks release 2.3's final DEF against R34's hash
(``eco/release-2.3.sha256``).

Releases 1.0 to 3.0 have the TopMetal2 sides of the core ring 4 um apart,
which breaks the kit's rule TM2.bR. From commit 5ccc0e0 on, the four-engine
part is built with 5 um there, and from commit ec972ff on the five-engine
part, its change and its grade are too. Each final DEF then differs from the
release's in the power nets' shapes on TopMetal1, TopVia2 and TopMetal2, and
those of the five-engine part and its change also in two buffers of one lane
clock tree (R45, R46).
``make signoff`` and ``make eco-signoff`` build and sign off the four-engine
layout and its ECO (R43 and R44), and ``make signoff`` with
``PART=cocoon_rts40``, ``cocoon_rts40-eco`` and ``cocoon_rts40-100`` the
five-engine layouts (R45 to R47). None of these layouts is a release.
``make eco-start`` holds the layout that the four-engine ECO starts from to
``eco/start.sha256``, and every build of ``cocoon_rts40-eco`` holds the
five-engine layout to ``eco/start_cocoon_rts40.sha256``.

The released layouts are built in fresh clones of their commits and checked
against the hashes that their sign-off runs passed. ``make
release-1.0-layout release-1.1-layout`` builds releases 1.0 and 1.1 in one
clone of commit 65a4fce and checks release 1.0's netlist and final DEF and
release 1.1's final DEF against ``eco/release-1.0-netlist.sha256``,
``eco/release-1.0.sha256`` (R12) and ``eco/release-1.1.sha256`` (R15).
``make release-2.0-layout`` to ``release-2.3-layout`` and
``release-3.0-layout`` build each later release from its own commit and
check it against R20's, R26's, R30's, R34's and R40's hash. CI runs the
builds of releases 1.0 to 2.1. The records of the runs are in ``runs/``.
