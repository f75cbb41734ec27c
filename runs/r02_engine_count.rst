..  ---------------------------------------------------------------------------
..  r02_engine_count.rst  Tie sharing and the number of engines
..  ---------------------------------------------------------------------------

======================================
R02 Tie Sharing and Number of Engines
======================================

The specification plans about 32,000 placed cells and lets trial synthesis
set four to six engines. At five engines the first placement held 37,286
cells, of which 1,558 were tie cells left from one tie cell per tied pin
(4,833 after scan replacement).

Tie cells are now shared by up to eight pins of one module, which cut them to
628 after the floorplan and 1,240 after placement. About 700 of those drive a
single macro pin, because the placement repair gives every macro input its
own tie. The design was then placed at four and at five engines with the same
flow (commit 1e5997e, detailed placement, slow corner, ideal clocks).

=================================  ==================  ==================
Figure                             Five engines        Four engines
=================================  ==================  ==================
Placed cells                       37,162              31,917
Core (um)                          1,740 x 1,629.18    1,740 x 1,451.52
Core aspect                        1.068               1.199
Die (um)                           2,480 x 2,370       2,480 x 2,192
Utilization at placement           52.8%               52.7%
Worst setup slack, CORE_CLK        +1.787 ns           +0.660 ns
Worst setup slack, all clocks      +0.854 ns           +0.498 ns
=================================  ==================  ==================

Four engines come nearest the planned size, so ``NUM_ENGINES`` was set to 4
(commit d099e23). The convolver then has 32 bins and the chip five SRAM
macros. The north macro row, which sets the core width, is unchanged. The
south row holds banks 3 and 2. At four engines the core aspect is just under
the limit of 1.2.
