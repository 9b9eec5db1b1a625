=====================================
Top clock tree and first routing runs
=====================================

1 Runs
======

Run ``top_cts_1`` took the top from placement with the routed slice's views
through scan stitching and the clock tree to global and detailed routing.
Run ``top_route_1`` repeated it after the fixes below and reached GDS.

2 Causes and fixes
==================

Detailed routing of ``top_cts_1`` stopped with DRT-0073: the router found
no access point for any of the 1,040 slice pins. The slice abstract had been
written with every layer obstructed from edge to edge, which buried the M3
edge pins. The abstract now follows the drawn shapes.

Global route of ``top_cts_1`` overflowed by 4,004 (worst 122 %), mostly as
horizontal overflow of the ``req*_data`` nets at the north edge above the
centre and at the corner of the centre and S3. A picture of the cells alone
showed an empty strip 20 um wide in the upper half of the centre: the
placement region of the core reset synchroniser, which keeps every other
cell out. The input queues and crossbar had spilled into the north channel
at x = 400 to 520 um, where 96 % of the overflow sat. The region is now
4 x 1.08 um under the reset pin, soft blockages keep the north channel
between the far request stages and the centre free of logic, each request
port takes a quarter of the centre's north edge, and the response link
stages sit on the centre side of their gaps.

The router's noise repair had added 4,903 buffers at the global-route
repair and pushed setup from -105 to -339 ps. No sign-off limit asks for
it, and it is off. Eight V6 cut-spacing errors came from core-grid M6
straps laid into gaps of the slice obstructions, which the grid now skips.

Scan chains start in a ``clk_core`` head flop after each ``scan_in``,
because a ``clk_cfg`` flop there missed by 163 to 208 ps, and the tail
lockup latch sits beside the tail flop after a -826 ps path in shift.

3 Figures
=========

The figures of both runs are listed below, setup at the slow corner, from
the flow.

==========================  ================  ================
Figure                      top_cts_1         top_route_1
==========================  ================  ================
Global route overflow       4,004             0
Setup after global route    -330.6 ps         -35.1 ps
Setup, routed and repaired  \-                0.0 ps
Hold, routed and repaired   \-                +7.4 ps
Router markers              stopped           16
==========================  ================  ================

Sign-off on ``top_route_1`` (slack, electrical and clocks only) passed
electrical and clocks. Slack failed: setup -10.3 ps at the slow corner on
two endpoints from the core reset synchroniser to ``u_slice_0/rst_n``, and
in shift mode ``rst_cfg_n`` to ``cfg_pready`` (-310 ps), removal at the
reset synchronisers (-84 ps) and hold from ``clr_req`` into its
synchroniser (-199 ps). The 16 router markers are M3 spacing at
``req_data[44]`` and ``rsp_data[5]`` of every slice, where the slice
abstract's M3 obstruction meets its pins. These items are open.

Flat timing of the routed top with the eight slices (``flat_1``) read
setup -111 to -123 ps at the slow corner, from the slices' ``rsp_valid`` to
the top's response buffer counts, because the slice flops are clocked about
100 ps after the top's registers that receive from them, and hold buffers
added against the slice views lengthen the path.
