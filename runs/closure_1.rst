=====================================
Top closure to the whole sign-off run
=====================================

1 Runs
======

The top's whole run ``argus_sf_signoff_2`` (layout ``top_route_12``) left
six checks open: ir, electrical, slack, crossings, equiv and rtl. Each was
taken at its cause, in the layouts below. All are built by the committed
flow.

==============  =======================================================  =========
Layout          Change                                                   Commit
==============  =======================================================  =========
top_route_13    reset bypass as one cell, counters' registered reset,    83fd643, with
                scan links in the RTL, tails beside their ports          40afaf2's stitch
                                                                         fix uncommitted
top_route_14    grid sized for its current, SLVT in the routed repair    308ee4d
top_route_15    shift-hold buffers kept, slice with its SRAM gates at    2931e15
                the root gate (``slice_margin_1``)
==============  =======================================================  =========

Short excerpts of each run are in ``runs/excerpts``, and the routed slice
is drawn in ``runs/pictures/sf_slice_route_5.png``. The checks were judged by runs of the sign-off command with ``--only`` on
each layout (``top13_a``, ``top14_a``, ``top14_ir``, ``top15_a``) and then
by the whole runs ``sf_slice_signoff_5`` and ``argus_sf_signoff_3``, made
at commit c5987e2 with ``--record``. Both end in SIGNOFF PASS::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS argus_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================  ====================  ====================
Figure             argus_sf_signoff_2    argus_sf_signoff_3
=================  ====================  ====================
Setup, SS          -10.4 ps              met
Hold               +9.9 ps               +8.0 ps
IR, VDD / VSS      4.17 / 4.92 %         1.25 / 1.17 %
Slew over limit    9 pins                0
Crossings          reset scheme fails    pass
equiv, rtl         64 pins differ        pass
Power, full load   89.0 mW               86.8 mW
=================  ====================  ====================

With the slice's 0.13 % and 0.12 %, both levels at 1.25 times full load add
to 1.73 % on VDD and 1.61 % on VSS against 3 % (``ir_budget_1``).

2 Static IR drop
================

The first grid had one 1.6 um strap of each net every 25 um on M9 and every
21.6 um on M8, and each bump fed a single point of one strap. M8 and M9 have
0.4 ohm a square in this kit and may be at most 2 um wide, so a bump's
4.7 mA spread through a few ohms, and the centre, which draws about three
times the slices' density, sat 25 to 29 mV down at its north end. The clock
root, the worst pin, draws 49 uA, so the spot was the region's. The grid
now has a 1.8 um pair every 12.5 um on M9 and every 7.2 um on M8, and M5
and M6 at 5.4 um in the centre and channels, and each bump feeds every strap
of its net under its pad along its length. The derivation is in section 11
of the specification. Global routing had no overflow with the new grid, and
the routing resources of M5 and M6 fell by 1.5 %.

===========  ====================  ======================  ===========
Rail         Before                After                   Limit
===========  ====================  ======================  ===========
VDD          4.17 % (29.2 mV)      1.22 % (8.6 mV)         1.8 %
VSS          4.92 % (34.4 mV)      1.16 % (8.2 mV)         1.8 %
===========  ====================  ======================  ===========

Before is ``argus_sf_signoff_2``, after ``top14_ir`` on ``top_route_14``;
the whole run ``argus_sf_signoff_3`` on ``top_route_15`` read 1.25 % and
1.17 %.
The drop maps are ``runs/pictures/argus_sf_ir_VDD_before.png`` and
``_after.png`` (and VSS). The analysis printed::

    Worstcase IR drop: 8.57e-03 V
    Percentage drop  : 1.22 %

3 Setup in function mode
========================

The synchronised core reset crossed the die into the counters' clock-gate
enables, whose latches are clocked about 130 ps ahead of their registers.
The counters now take their gates' reset term and their clear from a
registered stage beside the gates (specification sections 6.2 and 8.3,
review row R14). The scan tails stood 40 % of the way from their ports to the
last slice. The top's segment now ends in a tail flop 3 um from its port.
One input path (``rsp1_ready`` into a response queue pointer) then missed by
0.08 ps, and the routed repair may now use SLVT cells.

==============  =============================  ==========================
Run             Worst setup, function, SS      Endpoints missing
==============  =============================  ==========================
signoff_2       -10.4 ps                       6
top13_a         -0.08 ps                       1
top15_a         met                            0
==============  =============================  ==========================

The held-counter gate and the link stages' gates keep their direct reset
term. Sign-off times them with the other paths and they meet.

4 Slew
======

Run ``argus_sf_signoff_2`` had 9 pins over 320 ps, behind an INVx1 in the
logic that synthesis made of the folded reset bypass and the request ports'
ready. With the bypass kept as its own cell that logic is gone, and runs
``top13_a`` and ``top15_a`` find no pin over the limit. The flow's own
report at the finishing stage listed no violator on that net because its
timer gives no slew to a net whose driver has every input held by case
analysis. The cause was found later, and every finished layout is now held
to the limits by a check of its own (``slew_report_1.rst``).

5 Reset crossings and netlist comparison
========================================

The reset synchroniser's test bypass is an instantiated AND-OR cell, so in
function mode the raw resets reach only the synchronisers' two stages. The
crossing entry for shift mode matched nothing, because shift mode is not
searched, and was removed. The scan links between the slices are in the
top's RTL, so every slice pin is the same in the RTL and the layout, and
only ``scan_out`` is listed as rewired. ``top15_a`` printed::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

and crossings passed 8 of 8 items apart from the stale pending row. The
top's scan shift simulation traced 8 chains of 2,774 or 2,775 flops
(``scan_shift_top_3``).

6 Slice margin and hold buffers
===============================

See ``slice_margin_1.rst``. The slice's SRAM clock gates now hang on the
root gate's output, and the routed slice holds 254 hold buffers instead of
4,105.

7 Shift-mode hold
=================

``top14_a`` failed shift-mode hold by 228 ps at the ``clk_cfg`` to
``clk_core`` synchronisers. The routing stage's function-mode setup repair
had removed 196 buffers, the shift-hold chains among them. They are now
marked do-not-touch where they are made, and ``top15_a`` meets hold in both
modes.

8 Unchecked or open
===================

Flat timing of the top with its eight slices (``flat_7``, ``top_route_15``)
met setup in both modes and missed hold at FF by 5.3 ps on ten input-port
paths. Their minimum input delay of 0 counted from the mean register
arrival, which the helper computed over the slices' registers as well when
the block was timed flat, so the reference's early arrival at FF moved from
283.8 to 266.0 ps. The
top's own sign-off and its hand-off constraints count from the register
nearest the mean of the top's own registers. The flat script now reads that
register from the hand-off constraints, and run ``flat_8`` on the same
layouts meets setup and meets hold by 8.4 ps at FF in both modes
(``rsp3_ready`` now +12.5 ps). The row
left ``signoff/pending``, and the datasheet states the balance point that
the chip must keep.
