========================
Slice routing, first run
========================

1 Run
=====

The slice from its placed database through scan stitching, clock tree,
routing, a routed ECO stage and finishing, with the sign-off command's
slack, electrical and clocks checks. Run ``slice_route_1``.

2 Cause and fix
===============

The SRAM clock gates first drove their SRAMs from a leaf of the tree
through ICGx1 cells, 116 ps after the write-data flops, so 1,046 SRAM inputs
missed hold by up to 95 ps. Each SRAM gate was sized to ICGx4, placed at
the SRAM clock pin and tapped two levels up the gated tree, after which no
SRAM input was in the hold report.

The first sign-off of the routed slice failed ``electrical/port_buffers`` on
``req_valid``, ``rsp_credit`` and ``rst_n``, which drove logic straight from
the pin. The ECO stage on the routed database adds a BUFx2 on each and
repairs setup and hold again.

One router marker was left, RightWayOnGridOnly on M3 at the ``clk_core``
pin, which the floorplan had put off its track and half outside the die.
Both clock pins are now placed on a track and inside the edge.

3 Figures
=========

The figures before and after the fixes are listed below.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
SRAM inputs missing hold    1,046         0
Ports without buffer        3             0
Router markers              1             0
Sign-off hold slack         \-            +7.9 ps
==========================  ============  ============

The drc, lvs, routing, equivalence and power checks were not run on this
database.
