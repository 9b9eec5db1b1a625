=====================================
Slice views on sign-off's extraction
=====================================

1 Runs
======

Up to release 1.2 the slice's timing views and its hand-off parasitics were
written from the router's own extraction, while the top's parasitics, its
sign-off and its hand-off used OpenROAD's. The slice's views are now written
from OpenROAD's extraction of the slice's ``final.def``
(``flow/sf_slice/extract.tcl``), read back into the router's timer one
corner a session, with the constraints less their ``set_driving_cell``
lines, as before. They go to ``build/sf_slice/views_signoff``. The views on
the router's extraction stay in ``build/sf_slice/views`` as the input of the
top's layout stages, which built the 1.1 top and the ECO on them, so that
both layouts rebuild as released. The abstract is unchanged, because it
does not depend on the extraction.

Run ``slice_views_1`` extracted the slice (``final.def`` 45306b85..., the
layout of releases 1.1 and 1.2), wrote the three views, and compared them
with the views of release 1.2 by ``scripts/liberty_compare.py``, which
pairs the arcs of two views by pin, related pin, timing type and early or
late set, and gives each table's largest change, new minus old, over its
points. Run ``views_judge_1`` then timed the 1.1 top and the ECO'd top on
the new views (``excerpts/views_judge_1.txt``). Both ran in the shared build folder, from the working tree
between commits 52923b1 and e9ce6d3, with the scripts as committed in
e9ce6d3. The layouts were not run again.

2 Extraction
============

The new slice SPEF equals the SS parasitics of the slice's last sign-off
run in the shared build, on the same ``final.def``, by
``scripts/spef_compare.py`` (``excerpts/slice_views_1.txt``): 9,526 nets in both,
13,654.5 fF of capacitance (6,272.9 fF to ground, 7,381.7 fF coupling) and
3,648,842 ohm in both. The router's file of release 1.2 has 14,736.8 fF
with 10,176.7 fF to ground and 4,560.1 fF coupling, the difference that
``extraction_1.rst`` found at the top.

3 Views compared
================

Every one of the 260 arcs and 684 tables paired at each corner, and no arc
is in one view only. The largest change of each kind of arc is listed
below, new minus old, in ps, at the table point where it is largest. The
scan ports carry the largest changes of most kinds, so the largest change
on a function port follows in the same cell.

===========================  ======================================  ======================================  ======================================
Kind                         SS                                      TT                                      FF
===========================  ======================================  ======================================  ======================================
clock to output              -5.38 ``scan_out[3]`` early rise;       -3.15 ``scan_out[3]`` late rise;        -2.15 ``scan_out[3]`` early fall;
                             function port -4.45 ``rsp_data[15]``    function port -3.04 ``rsp_data[15]``    function port +2.13 ``rsp_valid``
                             early fall                              early fall                              early fall
output transition            +9.62 ``rsp_valid`` early fall, at      +9.94 ``rsp_valid`` late rise, at       +9.76 ``rsp_valid`` early rise, at
                             92.16 fF                                92.16 fF                                92.16 fF
setup at inputs              +7.38 ``scan_in[5]`` rise;              +4.85 ``scan_in[5]`` rise;              +3.11 ``scan_in[5]`` fall;
                             function port +1.58 ``req_data[62]``    function port +1.29 ``req_data[62]``    function port +0.81 ``req_data[62]``
hold at inputs               -6.12 ``scan_in[5]`` rise;              -4.07 ``scan_in[5]`` rise;              -2.87 ``scan_in[3]`` rise;
                             function port -1.52 ``req_data[62]``    function port -1.14 ``req_data[62]``    function port -0.98 ``req_data[62]``
clock pin latency            -0.90 ``clk_core`` max, rise            -0.55 ``clk_core`` max, rise            -0.26 ``clk_core`` min, rise
register insertion (median)  216.2 against 218.0                     160.3 against 161.4                     129.3 against 130.0
===========================  ======================================  ======================================  ======================================

The slice's minimum period moved by -4.95 ps at SS. The views model the
clock pin's latency as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the register insertion is the median clock arrival at the
slice's registers, which the hand-off's clock report reads. The
``rsp_valid`` transition grows only at the largest load of its table, which
the top does not drive. On sign-off's extraction the long wires in the
slice have more coupling and less capacitance to ground, so the scan
ports, whose nets cross the slice, move most.

4 Tops on the new views
=======================

The ECO'd top, which is the released top, stays above every floor of
release 1.2, so it needs no repair and its layout is unchanged. Its figures
on the new views are listed below against those of release 1.2
(``eco1_signoff_1``, ``release_checks_4``, ``flat_12``). Setup is at SS and
hold at FF, in ps, and the floor of each setup group is the lower of its
1.2 figure and +30 ps.

================================  ======  ======  ======  =====================================================================
Figure                            1.2     new     floor   worst path on the new views
================================  ======  ======  ======  =====================================================================
setup, port to register           +33.9   +33.9   +30     ``rsp1_ready`` to ``g_rsp_queue[1].u_rsp_queue.count[1]``
setup, register to register       +31.0   +31.0   +30     ``g_req_queue[3].u_req_queue.read_ptr[0]`` to
                                                          ``u_req_xbar.g_slice[6].head_row[1]``
setup, gate enables               +36.7   +36.7   +30     ``g_rsp_buffer[4].u_rsp_buffer.head_request[3]`` to the ``rsp_buffer[1]``
                                                          head gate
setup, into slices                +43.1   +42.5   +30     ``u_core_reset.stage_2`` to ``u_slice_7/rst_n``
setup, out of slices              +57.3   +61.9   +30     ``u_slice_5/rsp_valid`` to ``g_rsp_buffer[5].u_rsp_buffer.count[2]``
setup, register to port           +129.5  +129.5  +30     ``g_rsp_queue[1].u_rsp_queue.rsp_valid`` to ``rsp1_valid``
setup, other                      +54.0   +57.4   +30     ``scan_in[7]`` to ``u_slice_0/scan_in[7]``
hold, sign-off timing checks      +6.7    +6.7    +5      \-
hold, margin script, function     +6.6    +6.6    +5      ``req0_data[82]`` to ``g_req_queue[0]``, entry 2
hold, margin script, shift        +6.7    +6.7    +5      ``u_regs.pslverr`` to ``u_regs.enable_value[10]`` scan input
hold, flat timing, both modes     +6.7    +6.7    +5      \-
hold cells                        621     621     2,000   \-
================================  ======  ======  ======  =====================================================================

The sign-off figures come from sign-off's timing checks alone
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels``),
which all passed, with hold +6.686 ps at FF. The margin script and the hold
report read that run's parasitics. Hold into the slices is +8.3 ps against
+8.6 ps, on ``u_slice_4/rsp_credit``, and out of the slices +31.5 ps.

The 1.1 top also passes every sign-off timing check on the new views, with
hold +6.436 ps at FF against +6.4 ps at release 1.1. Its margins are listed
below against release 1.1 (``release_checks_3``). It meets the block's own
bars at this commit, and release 1.1 stays signed off at commit 7f0cb49
with the views of that commit.

================================  ======  ======  ==================================================================
Figure                            1.1     new     worst path on the new views
================================  ======  ======  ==================================================================
setup, port to register           +40.4   +40.4   ``req2_data[84]`` to ``u_req_xbar.g_slice[4].hit[2]``
setup, register to register       +26.3   +26.3   ``u_regs.snap_req`` to ``u_counters.u_sync.stage_1[1]``
setup, gate enables               +51.0   +51.0   ``rsp1_ready`` to the ``rsp_queue[1]`` head gate
setup, into slices                +47.6   +46.9   ``u_core_reset.stage_2`` to ``u_slice_7/rst_n``
setup, out of slices              +57.4   +62.0   ``u_slice_5/rsp_valid`` to ``g_rsp_buffer[5].u_rsp_buffer.count[2]``
setup, register to port           +146.0  +146.0  ``g_rsp_queue[1].u_rsp_queue.rsp_valid`` to ``rsp1_valid``
setup, other                      +55.0   +58.5   ``scan_in[7]`` to ``u_slice_0/scan_in[7]``
hold, margin script, function     +6.3    +6.3    ``req0_data[84]`` to ``u_req_xbar.g_slice[5].hit[0]``
hold, margin script, shift        +8.6    +8.3    ``g_rsp_buffer[4].u_rsp_buffer.rsp_credit`` to ``u_slice_4/rsp_credit``
hold into slices, both modes      +8.6    +8.3    the same path
hold out of slices, both modes    +31.4   +30.5   ``u_slice_1/rsp_data[4]`` to ``g_link[1].g_far.u_rsp_link.data_out[4]``
================================  ======  ======  ==================================================================

5 Notes
=======

Two makes started at once on the shared build raced on the slice's stamp
of its ECO stage, and one of them ran that stage again. Its database came
out with the same content, so the finishing stage's stamp did not change
and no later stage ran again. The margins of the ECO'd top were then run
again alone.

Not compared: power tables, ``max_transition`` and ``max_capacitance``.
The slice's own electrical limit check and its own sign-off keep their own
parasitics, the limit check the router's and sign-off its own extraction.
