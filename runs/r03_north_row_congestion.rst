..  ---------------------------------------------------------------------------
..  r03_north_row_congestion.rst  Global routing overflow below the north row
..  ---------------------------------------------------------------------------

=========================================
R03 Global Routing Overflow at North Row
=========================================

The first global route at four engines stopped with congestion. The
router's report put the tightest gcell at (1670.4, 1468.8) to (1699.2,
1497.6) um, at 266% of what detailed routing can fill, and counted 1,158 nets
that must cross the edge of the area from (0, 0) to (2480, 1461.6) um
against 1,337 tracks across it.

The tightest gcell lies in the 40 um channel between banks 0 and 1, at the
foot of the north macro row. Counting the nets with pins on both sides of the
row's lower edge in the placed layout gave 1,267, and most of them ran from
the lanes' storage flops in the north band to multiplexer gates below the
row (``a22oi``, ``inv``, ``o21ai``). The placement regions held only flops,
because synthesis leaves combinational cells without their module's name, so
the placer pulled each lane's read multiplexer towards the deskew and the
datapath and the buffer entries crossed the row twice.

The fix places every gate whose whole fan-in comes from one lane's flops in
that lane's region (``flow/regions.tcl``, commit 2d12536). It moved 1,275
gates. Joining gates by any neighbouring flop was tried first and rejected:
it moved 8,390 gates, packed the deskew logic into its small region and gave
a worst CORE_CLK slack of -3.73 ns after placement.

==========================================  ==============  ==============
Figure (four engines)                       Before          After
==========================================  ==============  ==============
Nets across the north row's lower edge      1,267           857
Global route                                congested       finished
Congestion total (Metal2 to Metal5)         20,125          5,804
Tightest gcell                              266%            136%
Worst setup slack, CORE_CLK, placement      +0.947 ns       +1.101 ns
Detailed route violations                   not reached     0
==========================================  ==============  ==============

Of the 857 nets that still cross, about 230 are the banks' own pin nets,
whose macros sit across the edge, and 32 are the marker positions read by the
register file. The figures are from the flow's logs at detailed placement and
global route, slow corner.
