===========
Run records
===========

1 Table of runs
===============

Every run that decided something is listed below, in order. Slack is at the
slow corner for setup and the worst corner for hold, in ps. Area is the
placed design area with the SRAMs, in um2. A dash marks a figure that the run
did not produce.

=====================  ========  ================  ======  ========  ======  ========  =====  =======  ==========================
Run                    Level     Stage reached     WNS     TNS       Hold    Overflow  DRC    Area     Record
=====================  ========  ================  ======  ========  ======  ========  =====  =======  ==========================
slice_place_1          sf_slice  placement         +39.3   0         +2.7    \-        \-     7,546    ``slice_place_1.rst``
top_place_1            argus_sf  global route      -4.4    -23.9     \-      170       \-     \-       ``top_place_1.rst``
slice_route_1          sf_slice  routed, ECO       0       0         +7.9    0         1      7,837    ``slice_route_1.rst``
sf_slice_signoff_1     sf_slice  whole sign-off    0       0         -0.5    0         36     7,948    ``sf_slice_signoff_1.rst``
slice_route_3          sf_slice  routed, ECO       0       0         +8.4    0         0      7,948    ``sf_slice_signoff_1.rst``
sf_slice_signoff_3     sf_slice  whole sign-off    0       0         +8.4    0         0      7,948    ``sf_slice_signoff_1.rst``
top_place_2            argus_sf  placement         0       0         \-      \-        \-     \-       section 3
top_cts_1              argus_sf  detailed route    -330.6  -68,343   +2.3    4,004     \-     \-       ``top_cts_1.rst``
top_route_1            argus_sf  GDS               0.0     0         +7.4    0         16     \-       ``top_cts_1.rst``
top_route_2            argus_sf  GDS               0       0         0       0         0      \-       section 4
flat_2                 block     flat timing       -114.4  \-        +7.4    \-        \-     \-       section 4
flat_1                 block     flat timing       -111.3  \-        +7.8    \-        \-     \-       ``top_cts_1.rst``
share_1                block     synthesis         \-      \-        \-      \-        \-     \-       section 2
=====================  ========  ================  ======  ========  ======  ========  =====  =======  ==========================

Setup slack of 0 on the routed slice is the scan input's lockup latch, which
borrows time. The hold and setup figures of the sign-off runs are the
sign-off command's own, the others are the flow's. The area of
``slice_place_1`` is before hold repair. ``top_cts_1`` reached global route
after the clock tree, and its detailed route stopped because no slice pin
could be reached (section 3 of its record).

2 Own checks
============

The gated-flop and SLVT shares of the block, run ``share_1``, were counted
by ``scripts/netlist_share.py`` over the top's synthesized netlist and eight
copies of the slice's final netlist.

===========================  =========  =========
Figure                       Limit      Measured
===========================  =========  =========
Gated flops                  >= 92 %    96.7 %
SLVT cells                   <= 25 %    0 %
===========================  =========  =========

The top's share comes from its synthesized netlist, before its own layout.

Run ``power_1`` measured the routed slice (instance ``u_slice_0``) at the
typical corner with its extracted parasitics and each workload's activity
over its steady window, by ``scripts/power_ratios.py``. The SRAMs are
counted at the specification's figures, so the totals are estimates.

===========  ==========  ==========  ==========  ==========
Workload     Total mW    SRAM mW     Cells mW    Of full
===========  ==========  ==========  ==========  ==========
full_load    10.092      6.050       4.043       100 %
idle         0.402       0.200       0.202       5.0 %
quarter      0.738       0.444       0.293       7.3 %
===========  ==========  ==========  ==========  ==========

66.0 % of the slice's pins carry simulated activity, and the analysis
estimates the rest. Run ``scan_shift_1`` shifted random streams through the
eight chains of the routed slice: each holds 234 flops behind one lockup
latch, and each shifted as traced.

3 Top placement with the slice views
====================================

Run ``top_place_2`` placed the top at full size from the routed slice's
views, on the strip of 908.0 x 145.5 um, in a clean checkout at the commit
that records the cell counts. The flow reported no negative setup slack
with ideal clocks (worst group: the asynchronous reset inputs, +656 ps). The
picture is ``pictures/argus_sf_placed.png``: the eight slices in one row,
the centre with the queues and crossbars, and the channels above and below.
The placed floorplan check passed with the outline listed as open, and early
sign-off passed lock, placement, sdc, constrained and exceptions.

4 Top routing in a clean checkout
=================================

Run ``top_route_2`` built both levels from a clean checkout with the CI
command, through the top's GDS, and judged the top's layout by sign-off
(``excerpts/argus_sf_layout_2.txt``). Placement, grid, macros, electrical,
clocks, constrained and exceptions passed, and routing found no marker, so
the 16 markers of ``top_route_1`` did not recur. Slack passed in function
mode at every corner. In shift mode it failed at every corner on three
paths: ``rst_cfg_n`` to ``cfg_pready`` (-310 ps at SS), removal of
``rst_core_n`` at the ready reset synchroniser (-84 ps) and hold from
``clr_req`` into its synchroniser (-200 ps). Structure failed on 31 unread
register-port inputs and sdc on the scan ports' function-mode budgets,
which the configuration now lists. The flat timing of this layout with the
slices (``flat_2``) read -114.4 ps at the slow corner. The picture is
``pictures/argus_sf_routed.png``. The flow's figures in the table are the
router's, and its hold of 0 is the flow's repaired value.

5 Shift mode with the resets held
=================================

Run ``top_route_3`` judged the same layout as ``top_route_2`` after the
shift-mode constraints were given case analysis on both reset ports, which
the tester holds released while it shifts. The misses on ``rst_cfg_n`` to
``cfg_pready`` and on removal at the ready reset synchroniser were gone.
One miss remains at every corner: hold from ``u_regs.clr_req`` (``clk_cfg``)
into its ``clk_core`` synchroniser, -200 ps at SS on 3 endpoints, where the
two tester clocks, in phase at their ports, arrive apart at the registers.
Every other layout check of the run passed.
