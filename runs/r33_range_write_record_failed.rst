..  ---------------------------------------------------------------------------
..  r33_range_write_record_failed.rst  First record run of release 2.3
..  ---------------------------------------------------------------------------

=========================================
R33 First Record Run of Release 2.3
=========================================

``make signoff PART=cocoon_rts40-eco SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit f119dae beside the locked limits, with an empty HOME. The
layout part went as in R32: release 2.2's layout was rebuilt with R30's
final DEF hash, the change was made in 20 s with the same cells, nets and
timing, and the GDS was written. Sign-off then stopped on missing inputs.

.. code-block:: text

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 28 named files do not exist: build/cocoon_rts40-eco/source/rtl/synchronizer.v, ...
   ERROR coverage     0 of 1 items passed, 0 s
           error run: the design's files: there is no file build/cocoon_rts40-eco/source/rtl/synchronizer.v
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/cocoon_rts40-eco/synth/cocoon_rts.v
   ERROR gatesim      0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/cocoon_rts40-eco/source/tb/cocoon_tb.sv

The cause was in the Makefile. For the other parts the layout is built from
the synthesized netlist, so ``make signoff`` reaches synthesis through the
layout. The change's layout starts from release 2.2's routed database and
needs neither the patched copy nor its synthesis, so neither was made in a
fresh clone. In the working copy both existed from earlier targets, which
is why the partial runs of R32 passed. Commit bdf068a makes ``make
signoff`` of the change depend on both.

The checks that had their inputs passed before the run was stopped, among
them lock, placement, structure, antenna, grid, parasitics, electrical,
slack, corners, crossings, frozen, constrained, clocks, sdc, exceptions,
routing and lvs. DRC, the RTL check, mutants and the own checks did not
run, and no figure of this run was recorded.
