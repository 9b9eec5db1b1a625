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
top_route_4            argus_sf  GDS               -197.1  \-        +11.6   0         16     \-       section 6
top_route_6            argus_sf  GDS               -24.6   \-        +0.3    0         0      \-       section 6
flat_3                 block     flat timing       -99.4   \-        \-      \-        \-     \-       section 6
top_route_8            argus_sf  GDS               -5.0    \-        +7.7    0         0      \-       section 6
top_route_9            argus_sf  GDS               -4.6    -4.6      +11.4   0         0      \-       section 6
argus_sf_slack_9       argus_sf  slack only        -4.1    \-        +10.9   \-        \-     \-       section 6
argus_sf_signoff_1     argus_sf  whole sign-off    \-      \-        \-      \-        \-     \-       section 7
top_route_12           argus_sf  GDS               -6.4    -33.2     +10.0   0         0      \-       section 6
flat_6                 block     flat timing       -9.9    \-        +10.0   \-        \-     \-       section 6
sf_slice_signoff_4     sf_slice  whole sign-off    0       0         +8.4    0         0      7,948    ``excerpts/sf_slice_signoff_4.txt``
argus_sf_signoff_2     argus_sf  whole sign-off    -10.4   \-        +9.9    \-        0      \-       ``excerpts/argus_sf_signoff_2.txt``
power_block_2          block     power ratios      \-      \-        \-      \-        \-     \-       section 7
handoff_1              argus_sf  hand-off views    \-      \-        \-      \-        \-     \-       section 8
slice_margin_1         sf_slice  GDS               0       0         +10.9   0         0      7,612    ``slice_margin_1.rst``
top_route_13           argus_sf  GDS               0.0     0         +6.7    0         0      \-       ``closure_1.rst``
top13_a                argus_sf  slack, netlist    -0.1    -0.1      +6.4    \-        \-     \-       ``closure_1.rst``
top_route_14           argus_sf  GDS               0.0     0         +8.6    0         0      \-       ``closure_1.rst``
top14_ir               argus_sf  power, IR         \-      \-        \-      \-        \-     \-       ``closure_1.rst``
slice_route_5          sf_slice  GDS               0       0         +10.9   0         0      \-       ``slice_margin_1.rst``
top_route_15           argus_sf  GDS               0.0     0         +8.4    0         0      \-       ``closure_1.rst``
top15_a                argus_sf  layout checks     0       0         \-      \-        \-     \-       ``closure_1.rst``
flat_7                 block     flat timing       0.0     \-        -5.3    \-        \-     \-       ``closure_1.rst``
scan_shift_top_3       argus_sf  scan shift        \-      \-        \-      \-        \-     \-       ``closure_1.rst``
sf_slice_signoff_5     sf_slice  whole sign-off    0       0         +10.2   0         0      7,612    ``excerpts/sf_slice_signoff_5.txt``
argus_sf_signoff_3     argus_sf  whole sign-off    0       0         +8.0    0         0      \-       ``excerpts/argus_sf_signoff_3.txt``
ir_budget_1            block     IR at 1.25 x      \-      \-        \-      \-        \-     \-       ``excerpts/ir_budget_1.txt``
handoff_2              argus_sf  hand-off views    \-      \-        \-      \-        \-     \-       ``doc/integration.rst``
power_block_3          block     power ratios      \-      \-        \-      \-        \-     \-       ``excerpts/power_block_3.txt``
flat_8                 block     flat timing       0.0     \-        +8.4    \-        \-     \-       ``excerpts/flat_8.txt``
ci9                    block     CI, make ci       \-      \-        \-      \-        \-     \-       ``excerpts/ci9.txt``
sf_slice_signoff_6     sf_slice  whole sign-off    0       0         +10.2   0         0      7,612    ``excerpts/sf_slice_signoff_6.txt``
argus_sf_signoff_4     argus_sf  whole sign-off    0       0         +8.0    0         0      \-       ``excerpts/argus_sf_signoff_4.txt``
handoff_3              argus_sf  hand-off views    \-      \-        \-      \-        \-     \-       ``excerpts/handoff_3.txt``
flat_9                 block     flat timing       0.0     \-        +8.4    \-        \-     \-       ``excerpts/flat_9.txt``
ir_budget_2            block     IR at 1.25 x      \-      \-        \-      \-        \-     \-       ``excerpts/ir_budget_2.txt``
power_block_4          block     power ratios      \-      \-        \-      \-        \-     \-       ``excerpts/power_block_4.txt``
scan_shift_top_4       argus_sf  scan shift        \-      \-        \-      \-        \-     \-       ``excerpts/scan_shift_top_4.txt``
sf_slice_signoff_7     sf_slice  whole sign-off    0       0         +10.2   0         0      7,612    ``excerpts/sf_slice_signoff_7.txt``
argus_sf_signoff_5     argus_sf  whole sign-off    0       0         +8.0    0         0      \-       ``excerpts/argus_sf_signoff_5.txt``
handoff_4              argus_sf  hand-off views    \-      \-        \-      \-        \-     \-       ``excerpts/handoff_4.txt``
flat_10                block     flat timing       0.0     \-        +8.4    \-        \-     \-       ``excerpts/flat_10.txt``
ir_budget_3            block     IR at 1.25 x      \-      \-        \-      \-        \-     \-       ``excerpts/ir_budget_3.txt``
release_checks_1       block     own checks        \-      \-        \-      \-        \-     \-       ``excerpts/release_checks_1.txt``
ci10                   block     CI, make ci       \-      \-        \-      \-        \-     \-       ``excerpts/ci10.txt``
power_block_5          block     power ratios      \-      \-        \-      \-        \-     \-       ``excerpts/power_block_5.txt``
ci11                   block     CI, make ci       \-      \-        \-      \-        \-     \-       ``excerpts/ci11.txt``
top_timing_1           argus_sf  slack, clocks     0       \-        +8.0    \-        \-     \-       ``excerpts/top_timing_1.txt``
layout_cpus_1          block     GDS, both levels  \-      \-        \-      \-        \-     \-       ``excerpts/layout_cpus_1.txt``
drc_draws_1            block     DRC draws         \-      \-        \-      \-        0      \-       ``excerpts/drc_draws_1.txt``
slice_bench_1          sf_slice  function checks   \-      \-        \-      \-        \-     \-       ``excerpts/slice_bench_1.txt``
top_margin_1           argus_sf  margin by group   +19.4   \-        +8.0    \-        \-     \-       ``excerpts/top_margin_1.txt``
hold_paths_1           argus_sf  hold analysis     \-      \-        +8.4    \-        \-     \-       ``hold_buffers_1.rst``
top_route_12b          argus_sf  GDS               -6.4    -33.2     +10.0   0         0      \-       ``slew_report_1.rst``
slew_check_1           argus_sf  electrical        \-      \-        \-      \-        \-     \-       ``slew_report_1.rst``
limits_1               block     limit check       \-      \-        \-      \-        \-     \-       ``excerpts/limits_1.txt``
top_bind_1             argus_sf  function checks   \-      \-        \-      \-        \-     \-       ``excerpts/top_bind_1.txt``
sf_slice_signoff_8     sf_slice  whole sign-off    0       0         +10.2   0         0      7,612    ``excerpts/sf_slice_signoff_8.txt``
argus_sf_signoff_6     argus_sf  whole sign-off    0       0         +8.0    0         0      \-       ``excerpts/argus_sf_signoff_6.txt``
ir_budget_4            block     IR at 1.25 x      \-      \-        \-      \-        \-     \-       ``excerpts/ir_budget_4.txt``
ci12                   block     CI, make ci       \-      \-        \-      \-        \-     \-       ``excerpts/ci12.txt``
sf_slice_signoff_9     sf_slice  whole sign-off    0       0         +10.2   0         0      7,612    ``excerpts/sf_slice_signoff_9.txt``
argus_sf_signoff_7     argus_sf  whole sign-off    0       0         +8.0    0         0      \-       ``excerpts/argus_sf_signoff_7.txt``
release_checks_2       block     margins           +19.4   \-        +8.0    \-        \-     \-       ``excerpts/release_checks_2.txt``
drc_draws_2            block     DRC draws         \-      \-        \-      \-        0      \-       ``excerpts/drc_draws_2.txt``
ci13                   block     CI, make ci       \-      \-        \-      \-        \-     \-       ``excerpts/ci13.txt``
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

6 Outline, shift mode and slice views
=====================================

Runs ``top_route_4`` to ``top_route_12`` took the top from the 6.24:1 strip
to 6:1, cleared the shift-mode miss and brought flat timing within 10 ps.
Each was judged at the flow's final timing and by flat timing with the eight
slices. Run ``top_route_7`` was stopped when the cause below was found, and
``top_route_12`` repeats ``top_route_10`` from the same inputs and gave the
same netlist.

The die became 873.18 x 145.53 um, 6.00:1, in ``top_route_4``: the slices
stand 1.08 um inside the core at each end and 2.16 um apart, and the centre
takes the 55.84 um that is left. The floorplan check reads::

    die             873.18 x 145.53 um, 6.00:1
    check_floorplan_top: pass

The shift-mode hold miss was first given to a general hold repair under the
shift constraints, which inserted 5,990 buffers on chain paths that passed
at its 25 ps margin, and whose delay then broke the crossings' 714 ps bound
in function mode (-197 ps). From ``top_route_6`` on, only the three failing
synchroniser inputs get delay buffers, 17 to 22 each, up to that margin.
``top_route_4`` also showed the clock balance loop adding buffers to both
sides in turn up to 640 ps of insertion, because its 8 ps bound was finer
than one buffer's step of about 25 ps; the bound is now 13 ps.

``top_route_4`` and ``top_route_5`` ended detailed routing with 16 M3
spacing markers, two at each slice, at the edge pins. The slice's abstract merged the shapes near
its edge into obstruction rectangles that covered the pins, so the router
read its own wire on a pin as too close to the obstruction. The views rule
now cuts the obstructions back by one M3 space around each edge pin, and
every later run ended detailed routing with no marker.

Flat timing in ``top_route_6`` (run ``flat_3``) read -99.4 ps from the
slices' ``rsp_valid`` into the top's response buffers, through six hold
buffers that the top's repair had inserted. The slice views had been timed
without wires: the views run extracted them but never read them back, so
the clock-to-output of ``rsp_valid`` read 204 ps at SS where the routed
slice gives about 400. The views now read their own parasitics and time the
slice's tree, and the views run writes the median clock arrival of the
slice's registers (207.3 ps at SS), to which the top's tree balances. The
scan lockup latches at the slice inputs hang on their slice's clock leaf,
and the chain tails stand 40% of the way from their port to the last slice.

The table below gives the figures of the runs that decided something, in ps
at SS for setup and at the worst corner for hold.

================  ==========================================  =========  ========  ========  =======
Run               Change                                      Setup      Hold      Flat      Markers
================  ==========================================  =========  ========  ========  =======
``top_route_4``   6:1 outline, general shift-mode repair      -197.1     +11.6     \-        16
``top_route_5``   shift repair with scan_en held              -12.6      +14.3     \-        16
``top_route_6``   three endpoints alone, cut abstract         -24.6      +0.3      -99.4     0
``top_route_8``   views timed on their wires                  -5.0       +7.7      -7.7      0
``top_route_9``   latches on slice leaves, tails at 40%       -4.6       +11.4     -15.6     0
``top_route_12``  undefined store read removed from the RTL   -6.4       +10.0     -9.9      0
================  ==========================================  =========  ========  ========  =======

``top_route_11`` delayed the clocks of ten clock gates whose enables were
short at the tree and moved the tails to 30%; it ended at -26.9 ps with a
flat shift-mode hold of -6.3 ps, and both changes were withdrawn. Sign-off's
slack check on ``top_route_9`` (run ``argus_sf_slack_9``) agreed with the
flow within 1 ps: one endpoint at -4.1 ps, ``rsp0_ready`` to the head clock
gate of response queue 0, hold +10.9 ps.

The misses left in ``top_route_12`` are three reset paths into the
counters' clock gates (-6.4 ps at most), which are clocked about 130 ps
ahead of their registers, and two scan tails into their ports (-4.9 ps).
Flat timing adds the slices' own paths to the same picture (-9.9 ps at SS
in function mode, hold +10.0 ps). Both are listed in ``signoff/pending``.

7 Whole sign-off of both levels
===============================

Run ``sf_slice_signoff_4`` signed the slice off again with the RTL that is
now frozen (``excerpts/sf_slice_signoff_4.txt``): SIGNOFF PASS, 27 checks
passed, hold +8.4 ps, the figures within the record of
``sf_slice_signoff_3``. The top's levels check needs this run, because the
earlier one predates the RTL changes of this round.

Run ``argus_sf_signoff_1`` was the top's first whole run. It served to find
faults of the configuration, because the layout under it was rebuilt while
it ran, and is no record: the power workload was named without its seed,
the register reset's new crossing into ``clk_core`` was not listed, and
six open rows (antenna, parasitics, corners, gate-level simulation, LVS and
DRC) had nothing left failing under them. All were mended before the next
run.

Run ``argus_sf_signoff_2`` judged ``top_route_12`` whole, in both modes at
every corner, and wrote the top's figures to ``runs/signoff.csv``
(``excerpts/argus_sf_signoff_2.txt``)::

    SIGNOFF FAIL argus_sf (not signed off): 23 passed; failed: ir, electrical;
    open: equiv, rtl, crossings, slack

Its misses and what is known of their causes are listed below. The ir and
electrical rows of ``signoff/pending`` were written after the run began,
which is why those two read FAIL rather than open.

=============  ============================================================  ===================================
Check          Miss                                                          Cause
=============  ============================================================  ===================================
slack          -10.4 ps, 6 endpoints, function mode at SS                    reset into early-clocked clock
                                                                             gates, scan tails into their ports
ir             4.17 % VDD, 4.92 % VSS at the clock root (limit 1.8 %)        sparse M5 and M6 straps under the
                                                                             densest logic; average 1.1 %
electrical     9 pins over 320 ps of slew, worst 417 ps                      one long net of the request ports'
                                                                             ready logic
crossings      858 endpoints reached by the raw core reset                   test-mode bypass folded into logic
equiv, rtl     64 of 720 slice inputs differ                                 the slices' rewired scan inputs,
                                                                             which the configuration can't list
=============  ============================================================  ===================================

Everything else passed, including the testbench, mutants and coverage, the
gate-level runs, LVS, DRC, routing, clocks, power and the levels check
against the slice's run. The power check measured 89.0 mW at TT on the
activity of its own workload, the whole ``full_load`` run of 5,562 ns with
its set fill, and counted each slice at the 8.99 mW of its own run. The
figure is not scaled to 1.25 times full load, and it is an estimate,
because the SRAMs count only what their Liberty states.

Run ``sim_four_state_1`` ran all fifteen testbench runs in four-state
simulation, the three directed runs of the second plan review among them
(``inflight_fill``, ``response_stall``, ``reset_cfg_after_snapshot``), and
every run passed with no unknown ready, valid, response or register read.
The sign-off bench holds twelve runs at most, so those three run there and
in CI only.

Outside the sign-off command, the top's final netlist was proved equal to
its RTL with scan held off (run ``equivalence_top_1``, proved equal; the proof
ties the slices' scan inputs low in a copy of the netlist). Run
``scan_shift_top_2`` shifted through the eight top chains of the final
netlist, 2,775 flops each, as traced. Run ``power_block_2`` measured the
routed top and its eight slices with each workload's activity, with 67.6 %
of the top's pins and 66.0 % of each slice's annotated; the SRAMs are
counted apart (48.4 mW at full load):

===========  ==============  ==============  ==============  ==========
Workload     Top cells mW    Slice cells mW  Block cells mW  Of full
===========  ==============  ==============  ==============  ==========
full_load    20.05           32.41           52.46           100 %
idle         4.23            1.62            5.84            11.1 %
quarter      5.39            2.35            7.73            14.7 %
===========  ==============  ==============  ==============  ==========

8 Hand-off views
================

Run ``handoff_1`` built the top's hand-off views with ``make handoff`` at
commit abadaf4, with the hand-off rules not yet committed, from a copy of the
layouts of ``top_route_12`` (commit c950cf9) and the slice's views, because
the build folder was being rebuilt at the time. It took about five minutes
on two cores, and a second run wrote the same files. Every read-back passed,
and each failed on its bad input::

    check_abstract: pass
    check_gds: pass
    check_netlist: pass
    check_parasitics: argus_sf at slow, pass
    check_sdc: shift, pass

The first shift-mode read-back found 11,168 unconstrained endpoints. The
timer passes no rising edge through an ICG whose ``SE`` is held at 1, so
every gated register of shift mode went untimed. The read-back now moves the
constant of ``scan_en`` onto the scan flops' ``SE`` pins and the slices'
``scan_en`` pins, which leaves none. The written constraints are unchanged
by it.

The abstract first gave ``VDD`` and ``VSS`` only as 40 nm stubs where the M9
straps meet the die edge, with the straps themselves among the
obstructions. The straps are now made part of the supply pins before the
abstract is written, 35 for each net. The figures of the views are given in
the integration datasheet, sections 4 and 9.

Outside the rules, OpenROAD also read the abstract with no warning and
found its 709 pins. Not checked: the views in a chip-level design, and the
new layout that the RTL changes after c950cf9 call for.

9 Clean checkout at commit 8569844
==================================

A clean clone of commit 8569844 ran ``make signoff`` from an empty build
folder in 63 minutes (14:37 to 15:40 UTC). It rebuilt both layouts, whose
``final.def`` files equal those of ``slice_route_5`` and ``top_route_15``
by SHA-256, and both levels gave SIGNOFF PASS: ``sf_slice_signoff_6`` (29
checks passed) and ``argus_sf_signoff_4`` (30 checks passed). In the same
checkout ``make handoff`` (``handoff_3``), ``make flat-timing``
(``flat_9``), ``make ir-budget`` (``ir_budget_2``), ``make
power-ratios-block`` (``power_block_4``), ``make scan-shift-argus_sf``
(``scan_shift_top_4``), ``make ci-share``, ``make margin-sf_slice`` and
``make model`` passed, with the figures of the earlier runs on the same
layouts. CI (``ci9``) passed on a separate clean clone of the same commit.

The mutation check passed at both levels, but its notes list five
surviving mutants: four of the slice's draw (a queue data bit, a write-data
bit of the initial sweep, one core's column in the eviction mask, and the
``init_done`` term of the issue logic) and one of the top's (the function-mode
reset pipeline of one slice).

Each was rebuilt by hand as a copy of its RTL file and run through all 15
testbench runs. The sweep's write-data bit and the eviction mask changed
probes that no run looked up, because synthesis splits the mask into 64
selects of 16 bits and the mutant sits in one of them. The ``latency`` run
now looks up every bucket of every core in two fresh sets of each slice,
after the sweep, after a full eviction and after a partial one (commit
ea497c1), and both mutants fail it (``probe 1000, expected 0000`` and
``probe 0800, expected 0000``). The other three pass every run with the
same cycle, request and response counts as the design:

- The link register's set bit 5 inverted relabels the set at every read,
  write and forwarding compare, and the sweep clears all 64 words, so the
  filter is the same with its words moved. No port shows it.
- The slice issuing before ``init_done`` never meets a request, because the
  top raises request ready only after every slice reports ``init_done``.
- One slice's reset without its pipeline stage releases that slice one
  cycle early, which the AND of the eight ``init_done`` signals hides. With
  every slice mutated the ``reset_core`` run fails (ready 66 cycles after
  release in test mode, 68 in function mode, where the specification fixes
  the difference at 3).

The last two need a testbench of ``sf_slice`` on its own, which offers
requests while ``init_done`` is 0. The project has none yet, so they stay
listed as survivors.

10 Release 1.0
==============

Release 1.0 is commit ea497c1, which adds the testbench's bucket lookups to
commit 8569844. A clean clone of it ran ``make signoff`` from an empty
build folder in 51 minutes (17:28 to 18:19 UTC). Both layouts were
rebuilt equal, by ``final.def`` SHA-256, to ``slice_route_5`` and
``top_route_15``, and both
levels gave SIGNOFF PASS: ``sf_slice_signoff_7`` (29 checks passed) and
``argus_sf_signoff_5`` (30 checks passed), each with its ``record`` check
passing against ``runs/signoff.csv``. The figures equal those of section 9.

The same checkout then ran ``make handoff`` (``handoff_4``), ``make
flat-timing`` (``flat_10``), ``make ir-budget`` (``ir_budget_3``) and
``make model``, ``make margin-sf_slice``, ``make ci-share`` and ``make
scan-shift-argus_sf`` (``release_checks_1``), and every one passed. Every
hand-off view but the GDS is byte-equal to ``handoff_3``'s, and the GDS
differs only in the date records of its library and cells. CI ran
``.ci/run`` on a separate clean clone of the same commit at the same time
and passed in 68 minutes (``ci10``), with the block's power ratios
(``power_block_5``) equal to ``power_block_4``.

The mutation check passes at both levels with three survivors, analysed in
section 9: the slice's set bit 5 in its link register, the slice's issue
before ``init_done``, and one slice's reset without its pipeline stage.

CI passed again (``ci11``, 65 minutes) on a clean clone of commit 3cb40ed,
which adds only documents and records to the release.

11 Release 1.0.1 work
=====================

This round changed no layout. Every rebuild of both levels in it gave
``final.def`` files equal by SHA-256 to those of ``slice_route_5`` and
``top_route_15``, which are listed below so that the claim can be checked.

=========  ==================================================================
Level      SHA-256 of ``final.def``
=========  ==================================================================
sf_slice   45306b851b841a3192fb2c21da8629289942dce82b670f506a4ad953e9195752
argus_sf   15ca023bedd6adf3b2b38cb7e83762a7d1912274ba7adc0ecf61d2ccbcd95b3a
=========  ==================================================================

11.1 CPU lists
--------------

The layout, flat-timing, hand-off and activity rules pinned their runs to
the fixed CPU lists 12-15, 8-11, 4-7, 12-13 and 0-3, so the first pinned
stage could not start on a host with fewer than 13 CPUs. Each list is now
taken by ``scripts/cpu_set.py`` from the CPUs that make may use, at the same
offsets, wrapping round the end of the list, and every run keeps its own
thread count. Run ``layout_cpus_1`` (commit efc88b8) built both levels from
an empty build folder under ``taskset -c 0-7``. The layout runs were pinned
to 0-3 and 4-7 (17 pinned commands, none outside 0-7), the whole build took
under 2 minutes, and both ``final.def`` files equal the checksums above.

11.2 The slice's own testbench
------------------------------

The slice had been tested only through the top, whose request ready waits
for all eight ``init_done`` signals, so two control mutants of the slice
survived (section 9). The slice's reset and start-up were first stated edge
by edge in section 10.4 of the ports and registers document, and a
testbench of ``sf_slice`` at its own ports was then written from the
specification (specification section 9.4). It is the slice's sign-off bench
from commit 2def9b5. Run ``slice_bench_1`` judged it with the sign-off
command's function checks alone, as listed below.

===========================  ============================================================
Check                        Result
===========================  ============================================================
design, bench                12 of 12 runs pass, full_load steady from 2,394 to 5,250 ns
coverage                     111 of 111 lines and 45 of 45 branches
mutants                      29 of 30 over all modules, 20 of 20 in control logic
gatesim                      24 of 24, synthesized and routed netlists, four starts each
four-state simulation        12 of 12 runs pass, no unknown credit or response after reset
===========================  ============================================================

The one survivor of the draw is the link register's set bit 5 inverted,
which relabels the SRAM words at every access and is equivalent at every
port, as before. Four more draws (``--seed 2`` to ``5``) passed as a review,
and their survivors change nothing at the ports either: the root gate's
reset term inverted, which only keeps the gate open outside reset and still
reaches every flop within the 3-cycle minimum; bit 3 of the response credit
decrement stuck at 0, which only an underflow below 0 could show; and bit 1
of the sweep counter inverted, which sweeps the sets in another order and
ends on the same edge.

The two survivors of release 1.0 were each built by hand into a copy of the
RTL and run through all twelve runs, and every run fails on both:

====================================================  ==========================================================
Mutant                                                First error, in every run
====================================================  ==========================================================
issue before ``init_done`` (survivor 95)              ``ERROR edge 9: req_credit pulse without an issue``
reset without its pipeline stage (survivor 107)       ``ERROR edge 68: init_done 1, expected 0 (done at edge 69)``
====================================================  ==========================================================

Survivor 107 belongs to the top's draw, which the top's bench judges. A
check bound into every ``sf_slice`` at the top, holding its ports to the
edges of section 10.4, caught it in both simulators (run ``top_bind_1``),
but the sign-off design check rejects a bind as a bench that reaches inside
the design, so the check was withdrawn and the top's bench is as it was.
The survivor stays in the top's draw with the analysis of section 9, and
the slice's bench catches the same change of the slice at its own ports.

The slice's power now comes from its own ``full_load`` run, which gives
10.39 mW where the top's workload gave 8.69 mW for ``u_slice_0``.

11.3 Margins of the routed top
------------------------------

The top's sign-off setup figure is 0 because the scan lockup latches borrow.
``make margin-argus_sf`` times the routed top one mode and corner a session
on the parasitics of the top's sign-off run and gives the worst slack of
each path group. Run ``top_timing_1`` (commit 7b052ff) ran sign-off's slack, electrical and
clocks checks on ``top_route_15`` alone (all passed, hold +8.0 ps), and run
``top_margin_1`` (commit d4aafbc) timed its parasitics. The integration datasheet, section 7,
lists the groups. The worst are +19.4 ps from ``req3_data[66]`` into request
queue 3, +25.7 ps from response buffer 3's count into its head data, and
+8.0 ps of hold on an SI pin of response queue 1. On the flow's own
parasitics the same script reads up to 17 ps differently at the slice pins,
because the router's extraction differs from sign-off's, so the target
reads sign-off's. It also counts the slices' clock pins in the mean clock
arrival, which moves its reference register 0.4 ps from sign-off's and the
input figure by 0.1 ps.

11.4 Hold buffers and slew limits
---------------------------------

``hold_buffers_1.rst`` traces the 5,223 hold buffers of ``top_route_15`` to
their causes from ``top_timing_1`` and its own sessions (``hold_paths_1``),
and estimates what would recover them. ``slew_report_1.rst`` finds why the
flow's finishing report missed the slew that sign-off flagged in
``top_route_12`` (runs ``top_route_12b`` and ``slew_check_1``), and every
finished layout is now held to the electrical limits by a check of its own.
Run ``limits_1`` reran both finishing stages with that check in the shared
build (commit fdd9387). Both levels passed in every mode and corner, and
both ``final.def`` files equal the checksums above.

11.5 DRC draws
--------------

On ASAP7 the sign-off DRC check runs the deck on a draw of the die's 10 um
windows and does not judge the rules that stock blocks break too. Run
``drc_draws_1`` took five more draws at each level with ``--only drc
--seed N`` on the layouts above, each with its own output folder, and every
draw passed. The windows and markers that the command reported are listed
below.

=========  ====  =======  ===============  ==========================
Level      Seed  Verdict  Windows          Markers not judged (rules)
=========  ====  =======  ===============  ==========================
sf_slice   1     pass     36 of 143        18,335 (11)
sf_slice   2     pass     36 of 143        18,581 (11)
sf_slice   3     pass     36 of 143        19,330 (11)
sf_slice   4     pass     36 of 143        17,706 (12)
sf_slice   5     pass     36 of 143        19,065 (11)
argus_sf   1     pass     264 of 1,320     223,594 (17)
argus_sf   2     pass     264 of 1,320     215,521 (17)
argus_sf   3     pass     264 of 1,320     219,949 (17)
argus_sf   4     pass     264 of 1,320     217,608 (17)
argus_sf   5     pass     264 of 1,320     218,576 (17)
=========  ====  =======  ===============  ==========================

The command reports how many windows each draw ran, not which, and draws
can repeat windows, so how much of each die the draws covered together is
not known. The DRC verdict therefore rests on samples of a quarter of the
slice and a fifth of the top in each draw.

11.6 Whole sign-off with the slice's bench
------------------------------------------

Run ``make signoff SIGNOFF_FLAGS=--record`` at commit 9248175, on the
layouts above, gave SIGNOFF PASS at both levels: ``sf_slice_signoff_8`` (28
checks passed) and ``argus_sf_signoff_6`` (29 passed), and wrote their
figures to ``runs/signoff.csv``. Only the figures that the slice's bench
sets moved, as listed below. The slice's bench prints no throughput or
latency figure, so those rows of the slice are gone.

==========================================  ==============  ==============
Figure                                      Release 1.0     This run
==========================================  ==============  ==============
``sf_slice`` power (own workload, TT)       8.69 mW         10.39 mW
``sf_slice`` steady window                  3,165-5,307 ns  2,394-5,250 ns
``argus_sf`` power, slices at their own     86.75 mW        100.36 mW
``sf_slice`` static IR, VDD and VSS         0.13, 0.12 %    0.15, 0.13 %
``argus_sf`` static IR, VDD and VSS         1.25, 1.17 %    1.26, 1.19 %
sum at 1.25 x full load, VDD and VSS        1.73, 1.61 %    1.76, 1.65 %
==========================================  ==============  ==============

Why the slice's own workload draws 20 % more than slice 0 under the top's
``full_load`` was not analysed. Both give the slice a request every two
cycles with half of them updates, but the slice's bench draws its lines and
occupancy vectors in its own way. The IR sum is run ``ir_budget_4``. The block's power
ratios are measured by ``make power-ratios-block`` on the top's own
workloads and did not change (12.5 % idle and 16.1 % quarter load in
``ci12``, which passed ``.ci/run`` on a clean clone of the same commit).

12 Release 1.0.1
================

Release 1.0.1 is commit 8e08861. A clean clone of it, with ``shared``
beside it and an empty build folder, ran ``make signoff`` from 23:35 to
00:00 UTC, then ``make margin-argus_sf`` and ``make margin-sf_slice``
(``release_checks_2``). Both layouts were rebuilt equal by ``final.def``
SHA-256 to ``slice_route_5`` and ``top_route_15`` (section 11), and both
levels gave SIGNOFF PASS with their ``record`` check passing against
``runs/signoff.csv``: ``sf_slice_signoff_9`` (29 checks passed) and
``argus_sf_signoff_7`` (30 checks passed). Their figures equal those of
``sf_slice_signoff_8`` and ``argus_sf_signoff_6``. The margins equal those
of ``top_margin_1`` and ``release_checks_1``.

In the same checkout four more DRC draws of each level ran beside the
sign-off, with ``--only drc --seed N`` and an output folder each (run
``drc_draws_2``). Every draw passed, as listed below with the windows and
markers that the command reported.

=========  ====  =======  ===============  ==========================
Level      Seed  Verdict  Windows          Markers not judged (rules)
=========  ====  =======  ===============  ==========================
sf_slice   6     pass     36 of 143        19,041 (11)
sf_slice   7     pass     36 of 143        18,763 (11)
sf_slice   8     pass     36 of 143        18,878 (11)
sf_slice   9     pass     36 of 143        19,153 (12)
argus_sf   6     pass     264 of 1,320     217,615 (16)
argus_sf   7     pass     264 of 1,320     218,100 (16)
argus_sf   8     pass     264 of 1,320     220,536 (17)
argus_sf   9     pass     264 of 1,320     221,471 (17)
=========  ====  =======  ===============  ==========================

With the default draw of the sign-off runs, the draws of seeds 1 to 9 have
passed at each level in this round, all on the same layouts (sections 11.5
and 12). Whether the default draw equals one of the seeded ones is not
reported.

CI ran ``.ci/run`` on a separate clean clone of the same commit at the same
time, from an empty build folder and an empty home folder, and passed in 31
minutes (``ci13``), with 96.6 % gated flops, 0.0 % SLVT, and power ratios of
12.5 % idle and 16.1 % quarter load.
