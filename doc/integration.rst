================================
Argus-SF integration datasheet
================================

1 Block
=======

``argus_sf`` is a hard macro in ASAP7 that holds the snoop filter's request
and response ports, its register port and eight hardened ``sf_slice``
partitions with four 64x256 SRAMs each. It runs on ``clk_core`` at 1.4 GHz
and ``clk_cfg`` at 100 MHz, from one supply pair.

This datasheet describes release 1.4, the top of release 1.1 with ECO 1,
which adds the core enable mask (register ``CORE_ENABLE`` at 0x30 and
``STATUS.enable_busy``, Argus-SF ports and registers, section 6.5). The
ECO kept the outline, the pins and their order and every cell of release
1.1 in place. The ECO carries the registered reset stages of the snapshot
and of the ``CORE_ENABLE`` load, the shift constants are held on the scan
flops' ``SE`` pins, and both levels are timed on slice views from
sign-off's extraction. The figures come from a clean checkout of release
1.4 (commit ccb4443), in which ``make -j4 signoff`` rebuilt the layouts and run
``handoff_10`` built the hand-off views from them with ``make handoff``. Figures that the ECO
does not change (outline, pins, supply grid, slice) are those of release
1.1, and every figure names its run. Section 10 lists what the views leave
out.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is listed below.

==================  ==============================================
Item                Value
==================  ==============================================
Size                873.18 x 145.53 um (127,074 um2), 6.00:1
Origin              lower left corner at (0, 0), orientation R0
Signal routing      M2 to M7
Supply grid         M1 rails to an M8 and M9 mesh
Obstructions        drawn shapes on M1 to M9
==================  ==============================================

The abstract obstructs the block's drawn shapes on every metal layer, so
chip wiring is not planned over the block. Requests enter on the north edge
and responses leave on the south edge, both in the middle of the strip.

2.2 Pins
--------

The signal pins of each edge are listed below. Positions are pin centres
along the edge, measured from the die origin.

=====  ====  ==============================================  ======  ===================
Edge   Pins  Ports                                           Layers  Span (um)
=====  ====  ==============================================  ======  ===================
north  490   ``req<p>_valid``, ``req<p>_data``,              M5, M7  x 408.68 to 464.46
             ``req<p>_ready``, ``clk_core``, ``rst_core_n``
south  120   ``rsp<p>_valid``, ``rsp<p>_data``,              M5, M7  x 424.43 to 454.67
             ``rsp<p>_ready``
west   79    register port, ``clk_cfg``, ``rst_cfg_n``       M4, M6  y 1.16 to 10.77
west   18    ``test_mode``, ``scan_en``, ``scan_in``,        M4, M6  y 134.80 to 135.70
             ``scan_out``
=====  ====  ==============================================  ======  ===================

``clk_core`` sits on M5 at x = 436.57 um and ``clk_cfg`` on M4 at
y = 7.50 um. The ports, their widths and their function are given in the
Argus-SF ports and registers document, section 2.

3 Supply
========

3.1 Supply pins and bumps
-------------------------

The block has one domain, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the grid, 1.8 um wide and running the full height of the die at a
pitch of 12.5 um per net, 69 for ``VDD`` (x = 10.59 + 12.5 k um) and 70 for
``VSS`` (x = 7.59 + 12.5 k um). Each ``VSS`` strap lies 3.0 um west of a
``VDD`` strap, centre to centre. Under every bump column a ``VSS`` strap
runs 4.0 um and a ``VDD`` strap 1.0 um west of the column's centre.

The bumps are the block's supply sources and land directly on those straps.
Their map is listed below, and sign-off reads the same points from the bump
list ``signoff/argus_sf.bumps.toml``, which is generated from the placed die.

===============  ==================================================
Item             Value
===============  ==================================================
Array            18 columns by 3 rows, 54 bumps
Bump             16 x 16 um
Pitch            50 um in both directions
Column centres   x = 11.59 + 50 k um, for k from 0 to 17
Row centres      y = 22.765, 72.765 and 122.765 um
Net              ``VDD`` where k + r is even, ``VSS`` where it is odd,
                 with r = 0, 1, 2 counted from the south row
Count            27 ``VDD``, 27 ``VSS``
===============  ==================================================

The library corners are 0.63 V at 100 C (SS), 0.70 V at 25 C (TT) and
0.77 V at 0 C (FF). The sign-off power check read 98.42 mW at TT on the
``full_load`` workload, each slice counted with the 10.39 mW of its own
testbench's ``full_load`` (run ``eco1_signoff_5``). The figure is an
estimate, because the SRAMs count only what their Liberty states.

The power of each workload with gate-level activity from the routed
netlists, and the SRAMs at the specified 2.0 mW an access every cycle and
0.05 mW deselected, is listed below at TT (run ``power_block_11``). The
specification's section 6.3 breaks it down by unit.

============  ==========  ==========  ==========  ============
Workload      Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share
                                                  of full load
============  ==========  ==========  ==========  ============
full load     45.073      48.417      93.490      100.0%
idle          5.547       1.600       7.147       12.3%
quarter load  7.068       3.552       10.620      15.7%
============  ==========  ==========  ==========  ============

3.2 IR drop
-----------

The block's static drop is limited to 3% at 1.25 times full-load power,
which is 2.4% at full-load power. The limit counts from the bumps. Drop in
the package and in the bump connections belongs to the chip and is not part
of it. The two levels of the block share the limit as below (Argus-SF
specification, section 11).

=====================  =========  =============================  ==========================
Path                   Share      Measured at full load          Run
=====================  =========  =============================  ==========================
bumps to slice straps  1.8%       1.05% ``VDD``, 1.00% ``VSS``   ``eco1_signoff_5``
inside a slice         0.6%       0.15% ``VDD``, 0.13% ``VSS``   ``sf_slice_signoff_12``
block                  2.4%       1.20% ``VDD``, 1.14% ``VSS``   both
=====================  =========  =============================  ==========================

At 1.25 times full load the two levels add to 1.50% on ``VDD`` and 1.42% on
``VSS`` against 3% (run ``ir_budget_10``). The top's worst drop is at the
north edge above the centre, where the top's logic and clock tree are
densest. The block leaves about 1.2% on each rail of its
share at full load unused, but the specification gives none of it to the
chip, so the chip's own drop counts from the bumps as stated above.

4 Clocks
========

4.1 Clocks and modes
--------------------

The clocks are listed below.

============  ==============  ===========================  =========================
Clock         Function mode   Shift mode                   Pin
============  ==============  ===========================  =========================
``clk_core``  714 ps          10 ns, in phase with         north, M5
                              ``clk_cfg``
``clk_cfg``   10 ns, async    10 ns                        west, M4
============  ==============  ===========================  =========================

Both clocks are timed with 21 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation. In function mode ``clk_cfg`` is asynchronous to
``clk_core``, and every crossing between them is synchronised inside the
block. Release 1.2 adds the core enable's handshake: a request and an
acknowledge toggle and a reset report, each through a two-flop
synchroniser, and ``CORE_ENABLE`` as held data, under the same 714 ps bound
between the clocks. The block divides and generates no clock.

4.2 Insertion delay
-------------------

Insertion is counted from the clock pin of the block to the clock pins of
its registers, each taken midway between its early and late arrival. The
slices' registers add the slice's median insertion, which its timing view
records, to the arrival at the slice's clock pin. The figures of run
``handoff_10`` are listed below, in ps.

==================================  =====================  =====================
Sinks                               SS (min, mean, max)    FF (min, mean, max)
==================================  =====================  =====================
``clk_core``, 6,962 top registers   371.5, 380.0, 392.0    218.5, 226.8, 249.4
``clk_core``, 8 slice clock pins    211.3, 227.2, 249.7    131.2, 145.9, 165.3
slice median insertion              216.2                  129.3
``clk_cfg``, 329 top registers      169.9, 176.8, 287.6    91.6, 98.4, 195.2
==================================  =====================  =====================

The top's registers and the slices' trunk are fed side by side from the
clock pin, with no balancing cell between them. The slices' registers
therefore clock 63.4 ps after the top's at SS and 48.4 ps after them at
FF, on the means, so a slice never launches ahead of the top's registers that capture
its outputs. The late ``clk_cfg`` registers are those of ECO 1, which hang
on three leaf buffers of their own up to 314 um from the leaf that shares
their driving net, so that no leaf which launches a crossing takes new
load. The farthest of them is fed through a repeater halfway. The register port's budgets count from the balance point below, and
hold inside ``clk_cfg`` is repaired.

4.3 Balance point
-----------------

Every port budget of section 7 counts from the balance point of its clock,
which is the clock arrival at the register nearest the mean arrival of the
top's own registers, the slices counted as hardened blocks. The constraints
name that register, and the chip's registers that talk to the block must be
clocked at the same point. The balance points of run ``handoff_10`` are
listed below.

============  ==========  ==========  ===============================================================
Clock         SS (ps)     FF (ps)     Register
============  ==========  ==========  ===============================================================
``clk_core``  380.1       239.7       ``u_counters.held_lookup[36]$_DFF_P_``
``clk_cfg``   174.6       96.1        ``u_regs.shadow_update[121]$_DFF_P_``
============  ==========  ==========  ===============================================================

Flat timing of the top with its eight slices, with the budgets counted from
these registers, meets hold by 6.8 ps at FF in both modes (run
``flat_16``). Sign-off picks the register nearest the mean at each corner
alone, and at FF its register clocks 12.9 ps ahead of the one named above
(226.8 against 239.7 ps), because the register nearest the mean at SS is
late at FF. Input hold is therefore harder in sign-off than with the
constraints named here, and sign-off meets it (section 7). Where the chip's registers that drive the block's inputs are clocked
ahead of the balance point, the difference must be added to their hold
margin.

5 Resets
========

The resets are listed below. Each is asserted asynchronously and released
through a synchroniser in its own clock domain, and each minimum length is
counted with that clock running. ``clk_core`` must also run from the
assertion of ``rst_cfg_n`` until the register logic has left reset.

==============  ============  ==========================
Reset           Domain        Minimum length
==============  ============  ==========================
``rst_core_n``  ``clk_core``  8 ``clk_core`` cycles
``rst_cfg_n``   ``clk_cfg``   4 ``clk_cfg`` cycles
==============  ============  ==========================

Neither reset has a budget outside the block. Inside, the wire from each
reset pin to its synchroniser is bounded at one period of its clock (714 ps
and 10 ns), with no hold check.

The two resets can be asserted in either order and with any overlap. A core
reset clears the filter, so it must come with the invalidation of every
core's L2. After ``rst_core_n`` is released, ``req<p>_ready`` stays 0 for at
most 80 ``clk_core`` cycles while the slices clear their banks. The
behaviour of each reset, alone and together, is given in the Argus-SF ports
and registers document, section 7, and the start-up in its section 5.4.
Neither reset alone changes ``CORE_ENABLE`` or the applied mask, so a
powered-down core stays out of every probe through a reset of either domain.
Both together return them to all ones, and ``enable_busy`` then reads 1 for
up to 10 ``clk_cfg`` cycles after the later release.

6 Test
======

The test modes are set by two ports, as listed below (Argus-SF
specification, section 9).

========  ===============  ===========  ========================================
Mode      ``test_mode``    ``scan_en``  Clocks and resets
========  ===============  ===========  ========================================
function  0                0            ``clk_core`` 1.4 GHz, ``clk_cfg`` 100 MHz
shift     1                1            both 100 MHz from the tester, in phase,
                                        both resets held at 1
========  ===============  ===========  ========================================

``test_mode`` is static and must be held at 0 in function mode. At 1 it
hands the block's resets to the reset ports directly. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode.

Scan is full, and every flop but the eight flops of the top's four reset
synchronisers and, from release 1.4, the falling-edge stage of the register
reset in the ``CORE_ENABLE`` load is on a chain. The counts below are those
of release 1.1, and ECO 1 added 64 flops (65 from release 1.3) in the shares
of their own clocks. The block has 8 chains from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through chain k of the slices S0 to S7, then
through 863 or 864 of the top's ``clk_core`` flops, its share of the top's
``clk_cfg`` flops and a tail flop beside ``scan_out[k]``. The top's
``clk_core`` flops follow the clock tree, leaf by leaf, so that 6,602 of
their 6,904 links join two flops of one leaf buffer. Chain 0 holds 2,783
flops and chains 1 to 7 hold 2,782 each in release 1.2 (2,775 and 2,774 in
release 1.1). In release 1.4 chains 5 and 6 hold 2,783 and the others
2,782, run ``release_checks_8``, so one load shifts in 27.83 us at
100 MHz. Every segment starts behind a lockup
latch. The chains invert in places, because the ASAP7 scan flop has an
inverting output, so the order and polarity of every chain must be taken
from the hand-off netlist.

7 Port timing budgets
=====================

The budgets are external delays, counted from the balance point of the
port's clock (section 4.3). Each input is driven by a ``BUFx2_ASAP7_75t_R``
and each output drives 10 fF. The time left inside the block is derived in
the Argus-SF specification, section 12. The budgets of function mode are
listed below.

=========================================  ============  ==========  ==========  ===================
Ports                                      Clock         Max (ps)    Min (ps)    Inside (ps)
=========================================  ============  ==========  ==========  ===================
``req<p>_valid``, ``req<p>_data`` in       ``clk_core``  285         0           about 380
``req<p>_ready`` out                       ``clk_core``  285         0
``rsp<p>_ready`` in                        ``clk_core``  355         0
``rsp<p>_valid``, ``rsp<p>_data`` out      ``clk_core``  355         0           about 330
``test_mode``, ``scan_en``, ``scan_in``    ``clk_core``  357         0
``scan_out`` out                           ``clk_core``  357         0
register port in and out                   ``clk_cfg``   5,000       0
=========================================  ============  ==========  ==========  ===================

In shift mode both clocks run at 10 ns, and every port takes 5,000 ps
outside with a minimum of 0. The resets and ``test_mode`` are held at 1
there, so their budgets time nothing. ``scan_en`` is held at 1 on the scan
flops' ``SE`` pins instead of at its port (section 9.2), so its budget times
the clock gates' ``SE`` pins. The resets have no budget in function mode
(section 5).

The margins that the routed top leaves against these budgets and inside it
are listed below by path group, in ps, setup at SS and hold at FF in
function mode (run ``release_checks_8``, ``make margin-argus_sf`` on the
parasitics of sign-off run ``eco1_signoff_5``, with the slice views of
sign-off's extraction). The sign-off figure
for setup reads 0 because the scan lockup latches borrow, so these groups
leave the latches out of setup. In shift mode every setup margin exceeds
2.8 ns, the least from ``scan_en`` to a clock gate's ``SE`` pin, and hold
is +6.6 ps, on the same path as in function mode.

=========================  =======  =====  =============================================================
Group                      Setup    Hold   Worst setup path
=========================  =======  =====  =============================================================
port to register           +42.4    +6.6   ``rsp1_ready`` into response queue 1's occupancy count
register to port           +126.3   +50.7  response queue 1 to ``rsp1_valid``
register to register       +31.3    +6.8   request queue 3's read pointer into the crossbar's row for
                                           slice 6
into the slices' pins      +42.5    +8.3   core reset synchroniser to ``u_slice_7/rst_n``
out of the slices' pins    +62.0    +30.4  ``u_slice_5/rsp_valid`` into response buffer 5
clock-gate enables         +34.1    +49.5  response buffer 4's head into response buffer 1's head gate
other port and slice pins  +60.3    +6.9   ``scan_in[7]`` to ``u_slice_0/scan_in[7]``
=========================  =======  =====  =============================================================

8 Flow control
==============

The request and response ports use a valid and ready handshake. The block
keeps a correct filter and cannot deadlock only while the requesters keep
the two requester rules of the Argus-SF ports and registers document,
section 4.3, and every response port keeps the acceptance rule of its
section 5.1. Back-pressure from a held response port reaches the request
ports as that document's section 8.2 describes.

9 Hand-off views
================

9.1 Files
---------

``make handoff`` writes the views into ``build/handoff`` from the routed
layouts of both levels. The files are listed below.

================================  ==========================================================
File                              Content and how it is built
================================  ==========================================================
``argus_sf.gds``                  the top's GDS, merged with the slices and SRAMs by the flow
``argus_sf.lef``                  abstract from the final database, with the M9 straps made
                                  the ``VDD`` and ``VSS`` pins
``argus_sf_<corner>.lib``         function-mode timing view at SS, TT and FF from the routed
                                  top with its parasitics, one corner a session
``argus_sf_shift_<corner>.lib``   shift-mode timing view at SS, TT and FF, written in the same
                                  way from the shift constraints
``argus_sf_<corner>.spef``        the top's final parasitics, OpenROAD's extraction, which
                                  equals sign-off's
``argus_sf.v``, ``sf_slice.v``    final netlists of the top and of the slice
``sf_slice_<corner>.lib``         the slice's own timing views, which the top's netlist
                                  needs, written on OpenROAD's extraction of the slice
``sf_slice_<corner>.spef``        the slice's own parasitics, OpenROAD's extraction, which
                                  equals sign-off's
``argus_sf.<mode>.sdc``           constraints of function and shift mode, written with their
                                  values resolved
``manifest.txt``                  every file with its size, SHA-256 and the commits it was
                                  built from
================================  ==========================================================

The timing views are written from each mode's constraints without their
``set_driving_cell`` lines, because the model would count the driving cell
into every arc. Each session loads one corner alone, with the slice's view
of that corner, because a session with several corners loaded gives every
view the slow clock-to-output. The shift views hold ``scan_en`` at 1 on the
scan flops' ``SE`` pins and the slices' ``scan_en`` pins instead of at the
port, as the shift constraints do (section 9.2), and time its paths to the
clock gates' ``SE`` pins. Both modes' views time the scan ports:
``scan_in`` has setup and hold arcs and ``scan_out`` clock-to-output arcs
to ``clk_core``. Only the shift views hold setup and hold arcs at
``scan_en``.

The PDK has one set of extraction rules for all corners, so the three SPEF
files of a level hold the same extraction, and each level's three files are
identical. The top's are copies of its final extraction, the file that
sign-off also extracts, and the slice's are OpenROAD's extraction of the
slice's final layout, equal to its sign-off run's parasitics. The top's
layout stages read slice views written on the router's own extraction,
which built the released layouts. Those views differ from the hand-off's
by at most 5.4 ps on a clock-to-output arc, 7.4 ps on a setup arc and
6.1 ps on a hold arc, all at SS on scan ports (run ``slice_views_1``,
``runs/slice_views_1.rst``).

The constraints call a helper of the sign-off machine that picks the
register at the mean clock arrival. The written files hold the result and
source nothing, and their port budgets name the balance-point register of
section 4.3, so they apply to the netlist and not to the abstract.

The activity of the three power workloads is not part of the hand-off
folder, because the full-load dump alone is 340 MB. ``make activity``
writes it into ``build/activity`` from the routed netlists: one VCD per
workload, the netlists of the top and the slice simulated with the
testbench and cut to the workload's steady window, and ``activity.json``
with the netlists' checksums and the windows. The windows of release 1.0
are listed below, at a ``clk_core`` period of 0.714 ns and seed 1.

============  ==============  ============  ==========
Workload      Window (ns)     VCD (bytes)   Run
============  ==============  ============  ==========
full load     3,165 to 5,307  340,161,611   ``ci10``
idle          134 to 2,276    32,351,213    ``ci10``
quarter load  194 to 2,336    42,283,458    ``ci10``
============  ==============  ============  ==========

9.2 Read-back
-------------

Every view is read back in the rule that builds it, and ``make handoff``
fails if one read-back fails. The timing views of each mode are linked
once with all three corners loaded and then once a corner alone, because
with several corners loaded the timer takes every arc from the first view
and only the delays from the others. The read-backs of run ``handoff_10``
are listed below.

================  ==========================================================  ====================================
View              Read-back                                                   Result
================  ==========================================================  ====================================
GDS               top cell, hierarchy, layers and outline in KLayout          one top cell ``argus_sf``, 8 slices,
                                                                              51 layers, 873.18 x 145.53 um
abstract,         linked with all three timing views under a parent netlist   707 signal pins in each, ``VDD`` and
timing views      that places ``argus_sf`` once, and every port compared      ``VSS`` with 207 and 210 M9 shapes
                  with the abstract's and each view's pins
timing views      clock to output at each corner, fast < typical < slow       ``rsp0_valid`` 508.3, 369.7,
                                                                              291.0 ps at SS, TT, FF
shift views       the same links and pin lists, clock to output at            ``scan_out[0]`` 455.4, 347.0,
                  ``scan_out``, and a max and a min path at every scan        284.2 ps; 32 scan paths at each
                  port and corner                                             corner
netlists          both linked flat with the kit's cells and SRAM              8 slices, 32 SRAMs, 91,914 cells
SPEF              each file over its level's netlist, every net with a load   top 25,418 nets, slice 9,537, all
                  annotated                                                   loaded nets annotated
SDC               read by sta on the netlist and parasitics, with no unknown  both modes pass
                  object, unconstrained endpoint, unclocked register or
                  input without a delay or a max delay
================  ==========================================================  ====================================

Twenty-one drivers of the top and 19 of the slice have no load. They are
unused input ports, unused carry outputs of adders and buffers left without
a load by repair and scan stitching, so they have no wire and no
parasitics.

OpenSTA passes no rising edge through an ASAP7 clock gate whose ``SE`` is
held at 1, and every register behind the gate is then untimed in shift mode.
The shift constraints therefore hold ``scan_en`` at 1 on the ``SE`` pins of
the scan flops and on the slices' ``scan_en`` pins, and leave the port and
the clock gates' ``SE`` pins free. The read-back times them as written. A
chip that times shift mode in OpenSTA must not hold ``scan_en`` at the
block's port.

Each read-back was seen to fail once on a spoiled copy of its view, as
listed below. The bad-input tests of CI repeat these cases.

==========  ==========================================  ================================================
View        Spoiled copy                                Finding
==========  ==========================================  ================================================
GDS         the slice's GDS under the top's name        top cells are ``sf_slice``, not ``argus_sf``
abstract    ``PIN VDD`` removed                         no ``VDD`` pin
Liberty     the slow view under the fast view's name    clock to output is not fast < typical < slow
shift view  the ``scan_in`` arcs taken out of the fast  no max path at ``scan_in[7]`` at fast, in the
            shift view                                  session of the fast view alone
netlist     one cell of the top renamed to a missing    one leaf cell has no library cell
            cell
SPEF        the first net of the slow file removed      a loaded net has no parasitics
SDC         a false path from a missing port            ``req9_valid`` not found
==========  ==========================================  ================================================

10 Open items
=============

The open items are listed below.

====  ===========================================================================================
No.   Item
====  ===========================================================================================
1     No capture mode is defined, so the reset bypass and the counters' registered reset
      stage are not exercised in a test mode other than shift.
2     The SRAM has a typical view only, so its timing and power figures are estimates.
3     The timing model leaves out the path exceptions that have ``-through`` or ``-to``, which
      are the bounds and false paths between ``clk_core`` and ``clk_cfg``, so the model may be
      tighter than the block on those arcs.
4     Closed in release 1.2.1: the hand-off holds shift-mode timing views at the three
      corners (section 9.1).
5     The SRAM derating of the constraints names cells inside the slices, so the written
      constraints leave it out. The slice's own constraints hold it, and a flat analysis must
      add it.
6     DRC is sampled. On ASAP7 the sign-off DRC check runs the deck on a draw of the die's
      10 um windows, 36 of the slice's 143 and 264 of the top's 1,320 in each run, and does not
      judge the rules that stock blocks break too (about 18,600 markers in 11 or 12 rules at the
      slice and about 217,000 in 17 rules at the top). The run records, sections 11.5 and
      12, list the draws that were run, and every one passed.
7     Closed in release 1.2.1: the slice's files (``sf_slice_<corner>.spef``) and its timing
      views come from OpenROAD's extraction, as the top's do, and the top's sign-off, margins,
      hold report, flat timing and power read them. The top's layout stages still read the
      slice views on the router's extraction that built the released layouts, and the two
      sets differ by a few picoseconds an arc (section 9.1).
====  ===========================================================================================
