=======================
Cocoon-RTS Build Guide
=======================

The repository builds every part of Cocoon-RTS from its sources with make.
Every target takes ``PART=cocoon_rts40`` for the five-engine part, whose
results go to ``build/cocoon_rts40`` and ``build/signoff/cocoon_rts40``,
``PART=cocoon_rts40-eco`` for release 2.3, the metal-only change of the
five-engine part, whose results go to ``build/cocoon_rts40-eco``, and
``PART=cocoon_rts40-100`` for release 3.0, the five-engine part's 100 MHz
grade, whose results go to ``build/cocoon_rts40-100``.
Without ``PART`` make builds the four-engine part ``cocoon_rts``. A stage
is rebuilt only when the content of its inputs changes. ``build/`` holds
every result and is never committed.


1 Targets
=========

The main targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command, run by ``.ci/run``. Side by side: sign-off's
       source checks (lock, design, bench, coverage and mutants) of each
       part and of release 2.3, and for both parts the flow through
       placement, equivalence of the placed netlist, early sign-off and the
       floorplan check, then release 2.3's change on the five-engine
       part's layout with the equivalence of its netlist, with the final
       DEFs that the two ECOs start from and the layouts of releases 1.0 to
       2.1 against their signed-off hashes, and the 100 MHz grade's
       bench at 10 ns, flow through placement, equivalence, early sign-off,
       floorplan check and its bad cases. Then the grade's outline against
       the five-engine part's final DEF, both profile-step rules on both RTLs, the
       floorplan check failing on the four-engine layout with the
       five-engine part selected, the coefficient copy simulations, and the
       own checks' self-tests and simulations of each part
   * - ``make test``
     - Model self-tests, the testbench's twelve runs and the floorplan check
   * - ``make place``
     - Synthesis, floorplan with the pad ring, scan replacement, power grid,
       placement
   * - ``make layout``
     - Clock and reset trees, transmit delay chains, repair, routing, bond
       pads, GDS with seal ring and fill
   * - ``make signoff``
     - The part's whole flow, then sign-off in full and the own checks on
       its layout, with its Gray bus table. ``SIGNOFF_FLAGS=--record``
       writes the figures to ``runs/signoff.csv``, and
       ``SIGNOFF_FLAGS=--release`` runs a release against them. For
       ``cocoon_rts`` this is the layout that the ECO of release 1.1 starts
       from, release 1.0's with the TopMetal2 sides of the core ring 5 um
       apart, and for ``cocoon_rts40`` the one that the change of release
       2.3 starts from, release 2.2's with the same ring
   * - ``make power-table``
     - Core power by class and by unit from the last sign-off run's power
       check
   * - ``make copy-tests``
     - The five-engine part's coefficient copies: the invalidation cases,
       the lockstep test of the bank against the released bank, and the
       mutants that each must fail
   * - ``make views``
     - Hand-off views of the part in ``$(BUILD)/views``, named after the
       part, after ``make signoff``
   * - ``make eco-signoff``
     - The ECO of release 1.1 on the four-engine part's layout: that
       layout checked against its signed-off DEF (``eco/start.sha256``),
       the metal-only ECO (``eco/``), its GDS, sign-off of
       ``signoff/cocoon_rts-eco.toml``, the own checks on the ECO's layout
       and its Gray bus report
   * - ``make signoff PART=cocoon_rts40-eco``
     - Release 2.3: the five-engine part's layout checked against its
       signed-off DEF (``eco/start_cocoon_rts40.sha256``), the
       patched copy of the sources (``eco/range_write.patch``) and its
       synthesis, the change on the spares (``eco/range_write.tcl``), its
       GDS, sign-off of ``signoff/cocoon_rts40-eco.toml``, the own checks,
       the change's paths on sign-off's parasitics, the failing equivalence
       against release 2.2's synthesis and the picture of the changed nets
   * - ``make signoff PART=cocoon_rts40-100``
     - Release 3.0: the grade's whole flow at 10 ns, sign-off of
       ``signoff/cocoon_rts40-100.toml``, the own checks with the outline
       against the five-engine part's, and its Gray bus table
   * - ``make speed-trial PART=cocoon_rts40-100``
     - Release 2.2's routed layout, from ``make release-2.2-layout``,
       timed against the grade's limits, its failing endpoints in classes,
       its transmit window and the area of a repair
       (``build/cocoon_rts40-100/trial``)
   * - ``make reset-window``, with ``PART=cocoon_rts40``
     - The ``rst_n`` release window (5 to 9 ns after the core clock edge) at
       the core reset synchronizer of the four-engine or five-engine part's
       signed-off layout, from their sign-off parasitics at both corners
   * - ``make check-floorplan-grade-cases check-outline-reference
       PART=cocoon_rts40-100``
     - The grade's floorplan check on a copy at 57.5% and on one with the
       die a row north, each of which must fail, and the committed outline
       written again from the five-engine part's final DEF
   * - ``make range-rule-tests``
     - The patched model's tests, the patched bench at both profile-step
       rules on the RTL of releases 2.2 and 2.3, and the locked bench on
       2.3's RTL
   * - ``make eco-views``
     - Hand-off views of the four-engine part's ECO layout in
       ``build/eco_metal/views``, after ``make eco-signoff``
   * - ``make release-1.0-layout release-1.1-layout release-2.0-layout
       release-2.1-layout release-2.2-layout release-2.3-layout``
     - The layouts of releases 1.0 and 1.1 from commit 65a4fce, and of
       releases 2.0 to 2.3 each from its own commit, each in a fresh clone,
       held to the hashes in ``eco/``
   * - ``make noise-report``
     - The router's list of reset nets that neighbours could flip, on the
       part's final layout
   * - ``make antenna-strict``, ``make eco-antenna-strict``
     - The stricter antenna deck on the part's GDS, or on the ECO's
       (over 20 minutes)
   * - ``make retrain-long``
     - 16,000 link retrains over 16 seeds, outside CI (about 4 minutes)
   * - ``make model``
     - The protocol model of the lane buffer and the retrain handshake


2 Tools
=======

The project needs the installed sign-off command ``signoff``, OpenROAD,
KLayout, Verilator, ImageMagick for the README picture, and the IHP SG13G2
kit at ``$PDK_ROOT``. Synthesis, layout, simulation and equivalence run on
four tools that ``tools/README.rst`` names with their versions and the steps
that each one runs. ``.ci/run`` calls ``make ci`` and uses only what is
installed on the build machine.


3 Documents
===========

* ``doc/specification.rst``: the specification, with floorplan, clocking
  and the derivation of the main sizes. Section 12 gives the five-engine
  part, section 13 its power revision, section 14 its spare cells,
  section 15 release 2.3 and section 16 the 100 MHz grade.
* ``doc/interface.rst``: ports, registers, ring frame, link and arithmetic
  of both parts.
* ``doc/integration.rst``: notes for chip integration and the board, with
  the hand-off items. Section 13 gives the five-engine part, sections 14
  to 16 releases 2.1 to 2.3 and section 17 the 100 MHz grade.
* ``doc/releases.rst``: the releases, their commits and the runs that
  signed them off.
* ``doc/gray_skew_report_cocoon_rts40.rst`` and
  ``doc/gray_skew_report.rst``: every Gray pointer bus at both corners, on
  the five-engine part's layout and on the four-engine part's ECO layout.
* ``doc/design_review.rst``: findings against the plans, their fixes and
  the runs that cover them.
* ``tb/README.rst``: the testbench's runs.
* ``runs/README.rst``: the runs and their records.
