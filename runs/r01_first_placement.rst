..  ---------------------------------------------------------------------------
..  r01_first_placement.rst  First synthesis and placement at five engines
..  ---------------------------------------------------------------------------

=============================================
R01 First Synthesis and Placement, 5 Engines
=============================================

The first full synthesis of ``cocoon_rts`` with ``NUM_ENGINES`` = 5 gave
33,533 standard cells and 5,008 flops. The four planned scan chains hold at
most 4 x 1,250 = 5,000 flops, so the chain stitcher stopped:

.. code-block:: text

   Error: global_place.tcl, 32 scan_stitch: 5008 flops do not fit 4 chains of 1250

Each coefficient bank held its own copy of the ring access fields (32 data
bits, 9 address bits and the write flag), although the register file keeps
the same fields stable until the access completes. The copies were removed
and the banks now use the register file's fields, which took out 210 flops
(42 per bank). The synthesis after the change gave 4,798 flops.

The table below compares the two netlists and the first placement.

==========================================  =============  ===============
Figure                                      Before         After
==========================================  =============  ===============
Standard cells after synthesis              not kept       33,533
Flops                                       5,008          4,798
Scan chains                                 stitch stops   4 x 1,200
Placed cells (detailed placement)           not reached    37,286
Tie cells after placement                   not reached    1,558
Core (um)                                   not reached    1,740 x 1,663.2
Worst setup slack, CORE_CLK, ideal clocks   not reached    +2.050 ns
==========================================  =============  ===============

The cell count of the first netlist was not kept. The placed figures are
from the detailed placement of the flow at commit 4a6fb82 and later, with
ideal clocks at the slow corner. Clock trees, routing and sign-off were not
run on this netlist.
