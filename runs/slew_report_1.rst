===================================
Slew limits at the finishing stage
===================================

1 Runs
======

Sign-off's electrical check failed ``top_route_12`` at SS in both modes
(run ``argus_sf_signoff_2``), while the flow's own report at the finishing
stage listed no pin over a limit. Run ``top_route_12b`` rebuilt that layout
from commit ce06e1f in a build folder of its own. Its flow figures equal
those of ``top_route_12`` (setup -6.4 ps, TNS -33.2 ps, hold +10.0 ps), and
its finishing report again listed nothing. Run ``slew_check_1`` judged it by
sign-off's electrical check alone, which repeated the two failures of
``argus_sf_signoff_2`` to the picosecond::

    fail slew/func/SS: 9 pins over; worst load_slew10351/A 0.4171 ns (at most 0.32), _19325_/A1 0.4127 ns (at most 0.32)
    pass slew/func/TT: 0 pins over; worst load_slew10351/A 0.2695 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst rebuffer1136/A 0.2218 ns (at most 0.32)
    fail slew/shift/SS: 9 pins over; worst load_slew10351/A 0.4171 ns (at most 0.32), _19325_/A1 0.4127 ns (at most 0.32)

The same run then timed the final database of ``top_route_12b`` in sessions
of the router and of OpenROAD, each changing one thing from the finishing
stage's own session.

2 Cause
=======

The pins over the limit lie on two nets that only ``test_mode`` feeds,
``net1134`` in the port's buffer tree and ``_07683_`` behind it. The driver
of ``_07683_`` is the INVx1 ``_19308_``, whose only input comes from
``test_mode``, and it drives three OA222 cells of the folded reset bypass
and a buffer about 150 um away through 26.6 fF of wire. Both modes hold
``test_mode`` by case analysis (0 in function mode, 1 in shift mode), so
the cells that drive these nets have every input held.

The router's timer gives a cell whose inputs are all held no output slew,
and the loads see only the wire's own degradation, so the net met its
limit with a wide margin. OpenROAD's timer, which sign-off runs, takes the
cell's slew from its tables whatever the case analysis holds. The
router printed::

    _19308_/Y ^ 0.0:0.0 v 0.0:0.0          (function constraints as read)
    _19308_/Y ^ 436.8:448.6 v 325.4:334.8  (test_mode freed)

The sessions are listed below, each at the slow corner on the final
database of ``top_route_12b``.

============================================  ===============  =====================
Session                                       Pins over, SS    Slew of ``_19308_/Y``
============================================  ===============  =====================
Router, as the finishing stage ran            0                0.0 ps
Router, SPEF read for each corner alone       0                0.0 ps
Router, sign-off's SPEF                       0                0.0 ps
Router, slow corner alone                     0                0.0 ps
Router, ``scan_en`` held as in the SDC        0                0.0 ps
Router, ``test_mode`` freed                   10               448.6 ps
Router, ``test_mode`` freed, sign-off's SPEF  9                412.1 ps
OpenROAD, SDC as read, flow's SPEF            10               449.0 ps
Sign-off's electrical check                   9                412.4 ps
============================================  ===============  =====================

The limit is not the cause. Both timers hold 320 ps, the ASAP7 libraries'
default at every corner, and 317.7 ps at the slice's ``test_mode`` pin, and
neither SDC sets a limit of its own. Nor are the corners, because the
flow's report covers both of its corners and takes each pin's worst. The
parasitics move the figure but do not hide the net. The flow's extraction
reads it 9 % slower than sign-off's, and the tenth pin of the freed session
(``rebuffer1134/Y``, 347.4 ps) is over only on the flow's parasitics. The
routed repair runs on the same timer under the same case analysis, so it
could not see the net either.

3 Fix
=====

The finishing stage of each level now ends with ``flow/slew_check.tcl``,
run by the make rules once for each mode and corner as sign-off times
them (function and shift, slow, typical and fast). Each run reads that
corner's Liberty with the macro's view of the same corner, the final
database and the level's SDC, frees every port that the SDC holds by case
analysis, reads the finishing stage's SPEF for the corner and reports every
pin over its Liberty or SDC limit of slew, load and fanout. A pin over a
limit, a loaded net without parasitics or an unreadable line of the report
stops the run with an error that names the pins. The summary
``final/limits.rpt`` is written only when every run passes, so a failed
check runs again, and the GDS and the slice's views wait for it. The six
runs take about 15 s at the top. The check does not run inside the
finishing script, because the router adds no corner to a session once
libraries are read. A scene added to the finishing session for the typical
corner was timed with the fast libraries.

The finishing scripts no longer print their own limits report. The slice's
finishing script now reads back the SPEF that it writes, because its timing
reports had seen no wires (hold -9.9 ps, now +9.9 ps against sign-off's
+10.2 ps). Every change stands after the database, DEF and netlist are
written.

The freed router and OpenROAD with the case analysis kept were compared
on the pins that both list among their 400 worst at SS (399 pins on
``top_route_12b``, 390 on ``top_route_15``). Their slews agree within
1.2 ps, and every limit is the same.

4 Results
=========

On ``top_route_12b`` the check stops the stage at the slow corner in both
modes::

    Error: slew_check.tcl, 88 slew_check: 10 pins over their limits at slow, argus_sf.func.sdc: load_slew10351/A 454.0 over 320.0, _19325_/A1 449.0 over 320.0, ...

The figures before and after the change are compared below with sign-off's.

==============================  ==================  ==================  ==================
Figure                          Flow, before        Flow, after         Sign-off
==============================  ==================  ==================  ==================
``top_route_12b``, SS           0 pins, 206.9 ps    10 pins, 454.0 ps   9 pins, 417.1 ps
``top_route_12b``, TT           not checked         0 pins, 293.5 ps    0 pins, 269.5 ps
``top_route_12b``, FF           0 pins, 160.7 ps    0 pins, 231.5 ps    0 pins, 221.8 ps
``top_route_15``, SS            0 pins, 201.5 ps    0 pins, 207.7 ps    pass
``slice_route_5``, SS           no wires            0 pins, 175.0 ps    pass
==============================  ==================  ==================  ==================

Each figure is the number of pins over a limit and the worst slew. The
worst pin of ``top_route_15`` is now ``rebuffer1066/A`` in the tree of
``test_mode``, which the old report did not time. The sign-off column of
``top_route_15`` and ``slice_route_5`` is that of ``argus_sf_signoff_5`` and
``sf_slice_signoff_7``.

Both levels were then built from synthesis with the new rules, in a copy of
the working tree with the edits. The final DEF files equal those of
``slice_route_5`` and ``top_route_15``, and so do the netlists, the SPEF
files and the slice's views.

==========  ====================================================================
Level       SHA-256 of ``final.def``, before and after
==========  ====================================================================
sf_slice    45306b851b841a3192fb2c21da8629289942dce82b670f506a4ad953e9195752
argus_sf    15ca023bedd6adf3b2b38cb7e83762a7d1912274ba7adc0ecf61d2ccbcd95b3a
==========  ====================================================================

The check passed both levels at every mode and corner. The slice's
tightest load is 8.9 fF against a limit of 23.0 fF. The bad inputs script
holds the routed slice to 150 ps of slew in a scratch SDC, and the check
stops with 61 pins, the first ``rsp_valid`` at 202.8 ps.

5 Routed repair
===============

The routed repair is unchanged, because any change to it alters the routed
layout. To hold the same limit it would free the held ports before its
repair of slew and load, as the check does, and put false paths from them,
as the flow already does for ``scan_en``, so that their paths stay untimed.
This is left for the next layout change and was not tried.

6 Not checked
=============

Sign-off was not run on the rebuilt layouts, whose DEF files equal the
current ones, nor on ``top_route_12b`` beyond its electrical check. The
flow's extraction still differs from sign-off's. Over 308 of the worst pins
of ``top_route_12b`` the flow's slew is 0.95 to 1.28 times sign-off's
(median 1.06), so a pin within about 5 % of its limit can pass the flow and
fail sign-off, and the check keeps no margin for it. The
comparison of the two timers covered function mode at SS only. The whole
bad inputs script and ``make ci`` later passed with the check in place (run
``ci12``). At both
commits the top's scan stage reads the slice's fast view and its GDS stage
the slice's GDS without asking make for them, so the builds from empty named
``views-sf_slice`` and ``gds-sf_slice`` first.
