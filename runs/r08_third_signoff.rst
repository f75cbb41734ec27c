..  ---------------------------------------------------------------------------
..  r08_third_signoff.rst  Sign-off without the router's crosstalk buffering
..  ---------------------------------------------------------------------------

==============================================
R08 Third Sign-off Run, No Crosstalk Buffering
==============================================

R07 missed setup by 1.252 ns on paths from the deskew to the lanes' read
sides. The router's repair buffers nets against crosstalk by default, which
no limit of the specification asks for. At global route it added about 1,650
buffers, many of them on the long nets across the north band. The router's
own setting that turns this off went into ``tools/pnr_hook.tcl`` (commit
a6a4d20), which the stages from clock trees on source.

The layout was rebuilt from synthesis and sign-off ran in full again. It was
stopped during DRC, once R09 had shown the fix for the last items, so its DRC
has no result. Every other check passed, but for the electrical limits:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          26 of 26 items passed
   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_link.u_deskew.position[3][2]$_DFF_PN0_/SCE
                2.521 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew2389/X 321.4 fF (at most 300)

The seven slew misses share one net: a small inverter of the scan enable tree
below the north macro row drives six deskew flops in the north band over
about 220 um of wire (0.33 pF). The flow's repair had seen these nets with
its nominal extraction, where they pass, while sign-off times the slow corner
with 12% more wire capacitance.

=========================================  ==============  ==============
Figure (sign-off)                          R07             R08
=========================================  ==============  ==============
Setup slack, func, slow                    -1.252 ns       passes
Hold slack, fast                           +0.066 ns       passes
Pins over the slew limit, slow             65              7
Pins over the capacitance limit, slow      13              1
=========================================  ==============  ==============
