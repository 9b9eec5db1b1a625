===================================
Hold and clock recovery at the top
===================================

1 Runs
======

The routed top of release 1.0.1 carried 5,223 hold cells (420.2 um2), and
its registers clocked 487.6 ps after the clock port at SS. The causes are
traced in ``hold_buffers_1.rst``. The runs below changed only the top's
layout scripts after placement. The RTL, the placement and the slice are
those of release 1.0.1. Each run rebuilt the top from its scan stage to its
final database (about one minute) in a build folder of its own that shared
the slice and the top's placement. Hold cells are counted by name in the
final DEF, and the clock arrivals are the mean of the early and late
arrival of the top's 6,919 ``clk_core`` registers in an OpenSTA session.

Each run used the working tree of the commits below, with the change that
its row names on top. ``recovery_1`` to ``recovery_8``, ``recovery_p4a``
and ``recovery_p4b`` started from commit 448abbd and are not commits of
their own. ``recovery_9`` is the layout of commit ddf4fd1 (``top_route_16``,
rebuilt at bc1d86f). ``recovery_10`` and ``recovery_11`` started from
bc1d86f, ``recovery_12`` is commit 5b29cd7 (``top_route_17``) and
``recovery_13`` is commit 73517db (``top_route_18``, the release's layout,
equal by ``final.def`` at 7f0cb49).

Every layout was timed on two extractions. The router's own extraction cuts
each wire into resistors of about 48 ohm and spreads its capacitance, while
sign-off's extraction, which OpenROAD's ``extract_parasitics`` reproduces
byte for byte, lumps each straight run between vias (``extraction_1.rst``).
On release 1.0.1 the router's file read the top's registers 1.5 ps and the
slice clock pins 14 ps earlier at SS. From ``recovery_5`` on, every figure
below is on OpenROAD's extraction, which is sign-off's.

2 Steps
=======

The runs are listed below in order. Cells and area are the hold cells of
the final layout. Mean SS is the mean clock arrival of the top's registers
at SS, and the last column gives what decided the next step.

===============  ==================================================  ======  ======  =======  ============================================
Run              Change                                              Cells   um2     Mean SS  Result
===============  ==================================================  ======  ======  =======  ============================================
``recovery_1``   no balance buffers, kit delay cells for hold,       1,520   121.6   442.4    sign-off hold +3.6 ps on ``req3_data[83]``
                 no hold repair on global routes
``recovery_2``   scan restitched along the tree                      788     66.5    \-       293 scan links across leaves against 4,256;
                                                                                              sign-off hold +5.8 ps, but a moved lockup
                                                                                              latch's clock pin at 331.7 ps of slew
``recovery_3``   as ``recovery_2``, HB1xp67 alone                    1,969   118.1   \-       setup from the ports +23.1 ps against +29.7
``recovery_4``   lockup latches left in place                        1,139   98.5    \-       the repair padded each queue entry on 79
                                                                                              ports and shared the cell on others
``recovery_5``   one delay cell behind each input port's buffer,     772     66.9    443.6    hold from the ports +2.6 ps
                 routed repair pads only ends that miss
``recovery_6``   register tap on the clock port, trunk at twice      689     58.8    409.3    trunk delay unchanged (below); hold from
                 the width on M6 and M7                                                       the ports -1.1 ps, setup +16.5 ps
``recovery_7``   BUFx16f trunk and root                              883     75.0    418.2    slice pins 4 ps later, dropped
``recovery_8``   port cell only for loads with setup to spare;       661     57.2    409.3    every group at its floor (section 4)
                 last repair on sign-off's extraction, setup
                 margin 25 ps
``recovery_9``   shift-mode synchronisers with HB4xp67               653     57.4    406.5    signed off whole as ``top_route_16``
                                                                                              (``argus_sf_signoff_8``), clock tree at
                                                                                              idle 3.291 mW against 3.298
``recovery_10``  placement draws each clock's registers together     558     46.7    378.2    tree 472 buffers and 14.4 mm against 520
                                                                                              and 15.2 mm, idle 2.867 mW; one lockup
                                                                                              latch link missed setup by 8.1 ps
``recovery_11``  as ``recovery_10``, tap back on the trunk's root    588     50.5    410.5    register to register +12.1 ps, dropped
``recovery_12``  as ``recovery_10``, each core lockup latch moved    551     46.2    379.8    signed off whole as ``top_route_17``
                 beside its share's first flop on that flop's                                 (``argus_sf_signoff_9``), but flat
                 leaf clock                                                                   timing read input hold at +4.4 ps
``recovery_13``  input hold held 3 ps beyond the margin in the last  554     46.4    379.7    the layout kept (``top_route_18``),
                 repair, scan inputs included                                                 flat hold +8.6 ps
===============  ==================================================  ======  ======  =======  ============================================

``recovery_1``, ``recovery_2``, ``recovery_10`` and ``recovery_12`` were
judged by sign-off's slack, electrical and clocks checks (``--only``), and
every run from ``recovery_5`` on by the path-group script of
``make margin-argus_sf`` on OpenROAD's extraction. Mean SS is sign-off's
figure where sign-off ran, and the OpenSTA session's otherwise. The idle
power of the top's clock tree is that of ``make power-ratios-block``,
against 3.298 mW for release 1.0.1's layout on the same extraction
(``power_block_101``).

3 Findings
==========

3.1 Scan order
--------------

The top's 6,905 ``clk_core`` scan flops are restitched after the tree is
built, in the order of a walk through the tree that takes branches west to
east and the flops of each leaf net in a nearest-neighbour tour. The walk
is cut into the eight chains' shares of 864 and 863 flops, so the chains
stay within one flop of each other (2,775 and 2,774 flops in the scan
shift of ``top_route_18``). Of the 6,904 links of ``top_route_18``, 6,602
join two flops of one leaf and 302 cross leaves, against 4,256 crossings in
release 1.0.1 (293 in ``recovery_2``, on the older placement). The
core lockup latch of each chain moves beside its share's new first flop and
takes that flop's leaf clock. ``recovery_2`` moved the latches but left
them on their old leaves, and one latch's clock pin slewed 331.7 ps at SS
and 320.8 ps at TT in both modes, against a limit of 320 ps. ``recovery_10`` left them in
place, and one latch's link to its share's new first flop missed setup at SS by
8.1 ps.

3.2 Delay cells
---------------

``delay_cells_1`` recommends HB1xp67 alone, whose slow delay per
picosecond of fast delay is the lowest. On the layout the four sizes
together did better. With HB1xp67 alone (``recovery_3``) the repair used
1,853 of them, the hold cells took 118.1 um2 and the worst setup from the
ports fell from +29.7 to +23.1 ps, because chains of small cells load their
nets more than one larger cell does. All four sizes stay free for hold
repair and the port pass. No delay cell drew a router or DRC marker in any
of these runs or in sign-off's DRC of ``top_route_16`` and ``top_route_18``.

3.3 Port hold
-------------

Each input port's buffer feeds the same bit of several queue entries, and
the general repair sometimes padded each entry and sometimes the shared
net (``recovery_4``, 79 ports with three or four chains). A pass ahead of
the repair now puts one delay cell behind the buffer for the loads that
miss the margin, sized to the worst of them, and leaves out loads whose
setup slack at SS cannot pay the cell's slow delay (decode paths into the
crossbar's hit registers). It inserted 466 cells in ``top_route_18``, and
all of them stay.

3.4 Extraction and the last repair
----------------------------------

The router's routed repair times on its own extraction, so it left hold
misses of up to 4 ps and setup down to +11.8 ps on sign-off's extraction
(``recovery_6``, ``recovery_8`` with a 10 ps setup margin). The ECO stage
now writes the routed layout, extracts it with OpenROAD and repairs setup
to 25 ps and hold to 5 ps on that extraction, and routes the changed nets
again. The hold from the ``clk_core`` data inputs is held 3 ps further
there, because sign-off picks the budgets' reference register at each
corner alone, the router from both corners together and the hand-off
constraints, which flat timing reads, one for all corners. With 2 ps
(``recovery_12``) flat timing read +4.4 ps on ``scan_in[1]``. In
``top_route_18`` this stage found no setup miss under 25 ps and 15 hold
ends under the margin, added 5 hold cells and routed 10 nets again with no
violation.
The final parasitics come from the same extraction.

3.5 Trunk and balance point
---------------------------

The 70 ps step of release 1.0.1 came from the placement-stage estimate,
which read the slices 22 ps early and both sides about 50 ps late. Without
any balance cell the routed top meets the slices within a few picoseconds
at both corners (``recovery_5``). The tap of the register tree then still
waited behind the trunk's root, which drives 39 fF of trunk wire. Hung on
the clock port beside the root (``recovery_6``), it brings the top's
registers 34 ps earlier at SS.

A wider trunk gave nothing on sign-off's extraction. With a rule of twice
the width and spacing on M6 and M7 (``recovery_6``) the trunk's resistance
stayed the same (``clock_trunk_east_y`` 1,879 against 1,897 ohm) and each
trunk stage's delay moved by under 1 ps at SS and FF, so the rule was not
kept. BUFx16f in the trunk made the slice pins later (``recovery_7``).

The balance point is therefore where the trunk and the register tree meet
as built, and it was chosen from both corners. In ``top_route_17`` the top's
registers clock at 379.7 ps at SS and 226.7 ps at FF, and the slice pins at
227.2 and 145.9 ps, so the slices' registers (218 and 130 ps behind their
pins) clock 65.5 ps after the top's at SS and 49.2 ps after them at FF. The
slices never launch early, so no hold cell stands behind a slice output,
where release 1.0.1 had 625. The cost falls on the paths out of the slices
at SS (+57.4 ps of setup against a floor of +30 ps) and the paths into the
slices at FF (+8.6 ps of hold). Bringing the tap back behind the root
(``recovery_11``) moved the two sides 30 ps closer but cost the paths
between the top's registers 14 ps of setup. Balance at SS alone would have
left the slices launching about 24 ps early at FF, as the review found.

3.6 Earlier clock for the queue entries
----------------------------------------

Two attempts were made and neither is kept. ``recovery_p4a``
set a clock latency of -20 ps on the 1,920 entry flops and let the tree
builder build it as skew: the entries came 10.7 ps ahead of the mean at
SS, but the mean rose to 452.3 ps and the hold cells to 1,746.
``recovery_p4b`` took out the buffer between each entry's clock gate and its leaf
buffers: the ICGx1 of the RTL cannot drive five leaf buffers, and the
entries clocked 53 ps after the mean at SS. A larger gate would change the
RTL's cell. The request ports meet hold with the delay cells of
section 3.3 instead.

4 Result
========

Release 1.0.1 against ``top_route_18`` is listed below, each on its own
sign-off extraction.

=========================================  ================  ================
Figure                                     Release 1.0.1     ``top_route_18``
=========================================  ================  ================
hold cells                                 5,223             554
hold cell area                             420.2 um2         46.4 um2
clock buffers of ``clk_core``'s tree       520 and 8 more    472
mean clock arrival, top registers, SS      487.6 ps          379.7 ps
mean clock arrival, top registers, FF      303.2 ps          226.7 ps
mean clock arrival, slice pins, SS         266.8 ps          227.2 ps
top clock tree at idle                     3.298 mW          2.789 mW
block idle and quarter-load ratios         12.6 %, 16.1 %    12.0 %, 15.4 %
sign-off hold at FF                        +8.0 ps           +6.4 ps
setup at SS, port to register              +19.4 ps          +40.4 ps
setup at SS, register to register          +25.7 ps          +26.3 ps
setup at SS, clock-gate enables            +30.0 ps          +51.0 ps
setup at SS, into the slices               +104.3 ps         +47.6 ps
setup at SS, out of the slices             +85.7 ps          +57.4 ps
setup at SS, register to port              +141.5 ps         +146.0 ps
hold at FF, margin script, worst group     +8.0 ps           +6.3 ps
hold at FF, flat timing                    +8.4 ps           +8.6 ps
=========================================  ================  ================

The release 1.0.1 figures of power and clock arrival are those of
``power_block_101`` and ``handoff_4``, and its margins those of
``top_margin_1``. The 1.0.1 arrivals at the slice pins were read on the
router's extraction, which reads them about 14 ps early. The clock buffer
count of 1.0.1 leaves out its trunk and four balance buffers. The figures
of ``top_route_18`` are those of ``hold_report_18``, ``handoff_5``,
``power_block_6``, ``flat_11`` and the margin script on its final
extraction, which the release's clean-checkout runs repeat
(``runs/runs.rst``, section 14).

5 Measured and not checked
==========================

Short excerpts of the sign-off and margin runs that decided a step are in
``excerpts/recovery_runs.txt``.

The counts, areas and clock arrivals were measured on each final layout.
The experiments ran in build folders outside the repository from the
scripts of this commit series as they stood. ``top_route_16`` to
``top_route_18`` were built from committed files, and ``top_route_18`` again
from a clean checkout. The repair's count varies by a few hundred
cells with small changes upstream (``recovery_2`` against ``recovery_4``),
so the differences between neighbouring runs are not all caused by the
change named. TT was judged only by sign-off's checks.
