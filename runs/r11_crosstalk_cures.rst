..  ---------------------------------------------------------------------------
..  r11_crosstalk_cures.rst  Crosstalk cures on, link logic and reset trees
..  ---------------------------------------------------------------------------

==================================================
R11 Crosstalk Cures On, Link Logic and Reset Trees
==================================================

R08 turned the router's crosstalk cures off for every net, because at global
route they cost the core clock 2.25 ns. That also dropped the cures of the
asynchronous reset nets, the SRAM inputs and the wires over the macros. This
run found where the cures' buffers went and why they cost setup, fixed both
causes, and turned the cures on again. Each attempt was judged at global
route in a separate build folder, from the placed database of commit
2bf12e8. The layout and the whole sign-off run were then made in the working
build at commit e6778f7.


1 Diagnosis
===========

With the cures on and nothing else changed (attempt A below), the repair
ahead of global routing added 452 buffers in 257 nets where it had added 20,
and the one after it 438 buffers in 350 nets where it had added 146. Traced
back through the buffers to their root drivers, 680 of them extend the core
domain's reset net (the bypass multiplexer of its reset synchronizer, 475
reset pins), 159 the ``test_mode`` net and 93 the ``rst_n`` net. The
repair's cure for a reset net that a neighbour can flip is a chain of
``sg13g2_buf_1`` cells: the core reset reached the transmit lane through 45
of them, and the reset recovery slack fell from +2.26 ns to +0.22 ns.

The setup paths that failed were not on those nets. The worst ran from the
deskew's lock flag to lane 2's buffer read data, 92 um apart, over 1,993 um
of wire.

.. code-block:: text

   u_core.u_link.u_deskew.link_locked/Q               x 1281.1  y 1712.3
   _27152_ ... _28062_ (the lanes' read control)      x 1304 to 1736  y 1425 to 1444
   u_core.u_link.g_lane[2].u_ebuf_read.head_entry[0]  x 1325.3  y 1663.2
   slack -3.126 ns, wire 8.04 ns, cell 2.24 ns, 21.6 times the direct distance

Every gate between the two lies below the north macro row (its bottom edge
is at y = 1459), so each net runs from the north band through the gap
between banks 0 and 1 and back. The regions kept only the flops of the lane
and deskew units and the gates that one lane feeds alone. The gates that mix
lanes (the deskew's strobes and the read controls) were free, and the placer
pulled them into the centre. The same paths were -0.44 ns at global route
with the cures off. The cures' buffers on those long nets, and their cells in
the crowded gap, made up the rest.


2 Fixes
=======

* ``flow/regions.tcl``: a gate whose whole fan-out ends at one lane's flops
  joins that lane's region, and one whose fan-out ends at several lanes or
  the deskew joins the deskew region. 1,023 gates joined a lane this way
  and 9 the deskew, besides the 1,275 whose fan-in comes from one lane
  alone.
* ``flow/reset_tree.tcl``, sourced by ``flow/cts.tcl`` behind the clock
  trees: each reset root (the bypass multiplexers of the seven reset
  synchronizers, and the ``rst_n`` and ``test_mode`` pads) loses the repair's
  buffers (179 in all) and gets a tree of ``sg13g2_buf_8`` cells over
  clusters of at most 8 loads and 200 um, with a ``sg13g2_buf_16``
  beside the root. A branch longer than 150 um gets ``sg13g2_buf_16``
  repeaters, one on each side of a macro row that it crosses, and a vertical branch passes a row through the
  gap beside a macro, since the macros leave no vertical layer above them.
  The tree's nets have twice the normal spacing (three times for the
  repeater nets) and the tree is dont_touch.
* ``tools/pnr_hook.tcl``: the cures that need no timing aim are on again.

The table below gives the attempts at global route. The figures are the
flow's own, at the slow corner in the functional mode. "Flagged" is the
router's count of nets ahead of reset pins that switching neighbours could
still flip, from the repair's warning, with the worst of them as a share of the supply.

==  ==========================================  ==========  =========  ============
..  Attempt                                     CORE_CLK    func WNS   Flagged
==  ==========================================  ==========  =========  ============
--  Cures off (commit 2bf12e8)                  +0.007 ns   +0.007 ns  not checked
A   Cures on                                    -2.048 ns   -2.048 ns  42 (0.92)
B   A, and the link gates in the north band     +0.297 ns   +0.297 ns  35 (0.96)
C   B, and reset trees of buf_4 leaves          +1.872 ns   +0.785 ns  14 (0.81)
D   C, branches of 250 um with repeaters        +2.661 ns   +0.777 ns  10 (0.77)
E   D, buf_8 leaves, 200 um, repeaters 150 um   +1.387 ns   +0.786 ns  6 (0.76)
F   E, tree nets left open to the repairs       +2.029 ns   +0.775 ns  12 (0.77)
G   E, repeaters on each side of a macro row    +3.049 ns   +0.777 ns  7 (0.75)
H   G, buf_16 repeaters, triple spacing         +2.787 ns   +0.781 ns  6 (0.74)
I   H, vertical branches through the row gaps   +3.028 ns   +0.786 ns  8 (0.76)
J   I, leaf fanout 8 (committed)                +2.751 ns   +0.786 ns  7 (0.76)
==  ==========================================  ==========  =========  ============

From attempt C on, the worst functional path is the transmit output
(TXCLK), whose delay chain the flow sizes for a fixed window. Attempt F let
the repairs buffer the tree's nets, and their buffers flagged more nets than
before, so the tree stays dont_touch. Attempt I first took a path through the
north row for a branch that began inside a macro's halo, which doubled the
repeaters, and was mended before the figure above. Attempt J's leaf fanout of
12 in attempt I broke the cell library's fanout limit of 8 on five nets.

After the repair on the routed database, 3 nets stay flagged, the worst at
0.66 of the supply: branches of the core reset tree that cross a macro row.
No cure of the router removes them, because the tree is closed to its
buffers. They are listed among the open items.


3 Whole Sign-off Run
====================

``make signoff`` then rebuilt the layout at commit e6778f7 (the testbench
changed during the run, at 32c85dc) and ran sign-off in full, in about 38
minutes with 10 jobs. Every check passed but ``record``, whose figures
R10 had written: the cell area grew by 3.2% with the reset trees and the
cures' buffers, and the wire length fell by 18% with the link's gates back
in the north band.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  goals        3 of 3 items passed
   FAIL  record       18 of 21 items passed
           fail cell_area_um2: 5.458e+05, recorded as 5.2906e+05 (within 1.06e+04)
           fail excepted_endpoints: 548, recorded as 550 (within 0.02)
           fail wire_length_um: 2.2025e+06, recorded as 2.6956e+06 (within 5.39e+04)
   SIGNOFF FAIL cocoon_rts (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The own checks on this layout all passed, and the stricter antenna deck
(``scripts/antenna_strict.py``) found no marker in its GDS. The table
compares the run with R10.

=========================================  ==============  ==============
Figure                                     R10             R11
=========================================  ==============  ==============
Crosstalk cures                            off             on
Setup slack, func, slow (TXCLK)            +0.714 ns       +0.759 ns
Setup slack, scan, slow                    +7.728 ns       +7.980 ns
Hold slack, fast (both modes)              +0.053 ns       +0.052 ns
CORE_CLK insertion and skew (own, slow)    2.141, 0.291    2.280, 0.448 ns
Gray buses, bit and skew (own, slow)       1.202, 0.605    0.445, 0.117 ns
Static IR drop, worst rail                 0.36%           0.33%
Current density, VDD and VSS (own)         45.5%, 22.4%    33.7%, 20.8%
Power at the workload                      60.2 mW         60.0 mW
Placed cells                               32,405          33,066
Cell area                                  529,060 um2     545,797 um2
Wire length                                2.70 m          2.20 m
Nets flagged ahead of reset pins           not checked     3 (0.66)
Stricter antenna deck                      not run         0 markers
=========================================  ==============  ==============

The Gray buses improved most: the lanes' read pointers no longer leave the
north band, so their worst bit fell from 1.202 ns to 0.445 ns. The core
clock's skew grew from 0.291 ns to 0.448 ns, within the 0.6 ns limit. Its
earliest registers are the transmit flops on their own branch beside the
east pads (1.832 ns), and its latest a coefficient bank's address register
in engine 3 (2.280 ns).

Not run in this record: the whole sign-off from a clean checkout, which is
R12.
