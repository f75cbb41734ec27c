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
       eco-signoff``, ``--release``)
     - Metal-only ECO on the routed database of release 1.0: two branches of
       the core reset tree rerouted through the gap beside bank 3, 34 nets
       rerouted, no cell changed

Release 1.0 is still built and signed off by ``make signoff``, which
rebuilds its layout from unchanged RTL, constraints and flow scripts.
``make eco-start`` checks its final DEF against the hash that R12 signed off
(``eco/release-1.0.sha256``). Release 1.1 is built by ``make eco-signoff``,
which runs the ECO (``eco/``) on that database and signs off the result with
``signoff/cocoon_rts-eco.toml``. The records of the runs are in ``runs/``.
