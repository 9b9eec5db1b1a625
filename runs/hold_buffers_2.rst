==============================================
Hold cells of the routed top, counted by make
==============================================

1 Release 1.0.1
===============

1.1 Run
-------

The routed top of release 1.0.1, whose ``final.def`` equals that of
``top_route_15`` by SHA-256 (``15ca023b...``), was counted and timed by
``make hold-report-argus_sf`` (``scripts/hold_report.py`` and
``scripts/hold_report.tcl``). The rule reads the final netlist, the cell
LEFs of the kit and the slice, sign-off's parasitics, the slice's Liberty
views and the SRAM view. It chains and groups the hold cells in Python and
times their endpoints in three OpenSTA sessions of four threads each, pinned
by taskset: hold at FF in function mode, hold at FF in shift mode for the
scan and synchroniser groups, and setup at SS in function mode. Shift mode
reads copies of the sequential libraries without the clock gate's condition
on ``ENA`` and ``SE``, as ``hold_paths_1`` did. The run took 44 s.
The rule ran from the working tree of commit 448abbd, ahead of commit
f1db2f0 that added its scripts unchanged, as
run ``hold_report_101``, with the command below::

    make -f Makefile -f mk/hold_report.mk hold-report-argus_sf BUILD=<build> HOLD_REPORT_DIR=<out>

``<build>`` held links to copies of the release 1.0.1 layout, its slice
views, its SRAM view and its sign-off parasitics, in the folders that the
flow uses, and ``<out>`` was a folder outside the repository. The rule
printed::

    FIGURE hold_cells 5223
    FIGURE hold_cell_area_um2 420.2
    FIGURE hold_chains 2540
    FIGURE hold_chains_other 24
    FIGURE hold_endpoints 4127
    FIGURE hold_func_ff_worst_ps 10.4
    FIGURE hold_func_ff_bare_worst_ps -47.3
    FIGURE hold_func_ff_bare_negative 2198
    FIGURE hold_shift_ff_worst_ps 14.6
    FIGURE hold_shift_ff_bare_negative 59
    FIGURE setup_func_ss_worst_ps 19.4
    FIGURE setup_func_ss_cell_delay_mean_ps 100.7
    hold_report: pass, every hold cell chained and every endpoint timed, report <out>/hold_report.txt

1.2 Count and groups
--------------------

The count equals that of ``hold_buffers_1``. The final netlist holds 5,173
cells named ``hold<N>`` and 50 named ``shift_hold_<N>``, 420.2 um2 in all by
their LEF macros, 8.9 % of the top's 4,747.8 um2 of standard cells. The cell
types are listed below.

=================  =====  ==========
Cell type          Cells  Area, um2
=================  =====  ==========
BUFx2_ASAP7_75t_R  3,825  278.8
BUFx4_ASAP7_75t_R  1,333  136.0
BUFx3_ASAP7_75t_L  42     3.7
BUFx2_ASAP7_75t_L  23     1.7
total              5,223  420.2
=================  =====  ==========

The cells form 2,540 chains, and 2,680 cells drive another hold cell. The
groups are compared below with section 2 of ``hold_buffers_1``.

===================================  ======  =====  =========  =========================
Group                                Chains  Cells  Endpoints  In ``hold_buffers_1``
===================================  ======  =====  =========  =========================
request ports to queue D             789     2,725  1,978      equal
other port paths through logic       94      118    110        118 chains, 170 cells, 133
scan SI pins, eight units            1,366   1,551  1,381      equal
slice outputs to response buffer D   78      213    445        equal
slice outputs to far link D          86      412    87         equal
response queues to ``rsp*_data``     100     102    100        equal
shift, ``clk_cfg`` to synchronisers  3       50     3          equal
other                                24      52     23         no such group
total                                2,540   5,223  4,127      equal
===================================  ======  =====  =========  =========================

The report takes a port path through logic to be a chain whose first cell
has an input port in its fan-in. Of the 118 chains that ``hold_buffers_1``
counted there, 24 start at registers instead, so they fall to "other". Of
these, 15 end at the response buffers' ``head_data`` (12 through the read
logic and 3 straight from an entry), 7 run from the counters' ``update_q``
to ``held_update``, and 2 run from a response queue to both a ``rsp*_data``
port and an SI pin. The two
chains from ``req_credit`` of slices S1 and S6, which end at a far link's
``credit_out`` register and its clock gate's ``ENA``, stay with the far link
group, as before. The split of each group between the clock-tree and routing
stages was not reproduced, since it needs the clock-tree database.

1.3 Timing
----------

The slack at FF of each group is listed below (ps), in function mode except
the synchronisers, which only shift mode times. The cell delay is the mean
over the endpoints of the summed arc of the hold cells on the worst path,
and the bare slack is the slack less that delay. The last column gives the
endpoints negative bare in ``hold_buffers_1``.

==================================  =========  ============  ==========  ==============  ========  =========
Group                               Endpoints  Slack, mean,  Cell delay  Bare, mean,     Bare < 0  Before
                                               worst                     worst
==================================  =========  ============  ==========  ==============  ========  =========
request ports to queue D            1,978      +24.2, +12.0  58.4        -34.2, -47.3    1,952     1,952
other port paths through logic      110        +32.0, +10.4  27.7        +4.3, -25.3     44        40 of 133
SI, request queues                  691        +24.6, +15.4  16.9        +7.8, -4.2      2         2
SI, response buffers                281        +26.0, +16.9  20.5        +5.6, -9.8      38        44
SI, other units                     409        +25.1, +14.6  16.2        +8.9, -5.0      16        15
slice outputs to response buffer D  445        +55.7, +29.1  42.4        +13.3, -18.8    86        207
slice outputs to far link D         87         +79.4, +18.1  77.3        +2.1, -23.2     60        62
response queues to ``rsp*_data``    100        +63.2, +58.7  23.7        +39.4, +33.7    0         0
shift synchronisers                 3          +41.7, +40.5  187.1       -145.4, -145.6  3         3
other                               23         +62.2, +32.9  29.6        +32.6, +5.8     0         \-
==================================  =========  ============  ==========  ==============  ========  =========

The setup slack at SS in function mode is listed below (ps). Every SI group
keeps at least +66 ps with its cells.

==================================  ==============  ==========  ==============
Group                               Slack, mean,    Cell delay  Bare, mean,
                                    worst                       worst
==================================  ==============  ==========  ==============
request ports to queue D            +111.4, +19.4   143.7       +255.2, +72.6
other port paths through logic      +248.5, +20.4   73.3        +321.8, +48.4
slice outputs to response buffer D  +299.9, +38.0   96.4        +396.3, +110.0
slice outputs to far link D         +254.7, +63.9   175.0       +429.7, +181.5
response queues to ``rsp*_data``    +155.5, +141.5  58.1        +213.6, +200.2
shift synchronisers, 714 ps bound   +87.3, +79.0    480.3       +567.6, +562.1
other                               +222.3, +25.7   74.4        +296.7, +139.3
==================================  ==============  ==========  ==============

The figures differ from those of ``hold_paths_1`` because that run read the
flow's own ``final.spef``, while the report reads sign-off's extraction of
the same layout, whose SS, FF and TT files are identical. The same command
with ``HOLD_SPEF`` set to the flow's ``final.spef`` gave every endpoint's
slack, cell count and cell delay of ``hold_paths_1`` in all three sessions,
to 0.01 ps. The slice outputs and the synchronisers move most. In sign-off's
extraction the long wires of the slices' clock trunk are slower, and
``u_slice_3/clk_core`` is reached at 147.2 ps early at FF against 138.2 ps,
while the response-buffer register that captures its output moves 1.4 ps.
The slices therefore launch later, and the worst response-buffer path gains
7.0 ps (+41.7 against +34.7 ps).

Note that section 3 of ``hold_buffers_1`` describes a buffer's delay as its
cell and the wire that it drives. The scripts of ``hold_paths_1`` summed the
arc from each cell's input pin to its output pin, so the wires stay in the
bare path. The report keeps that measure, so that the figures compare.

1.4 Bad inputs
--------------

The report fails with a ``FAIL hold_report:`` line and a non-zero exit on
an input that it cannot read. The bad inputs script gives it the final
netlist cut after 100,000 lines (case ``hold_report_cut``), which ran alone
on the release 1.0.1 copies and failed as it must::

    FAIL hold_report: .../bad_inputs/top_cut.v: module argus_sf has no endmodule, the netlist is cut short

Five more cases were run by hand and not added to the script. They are
listed below with the line that each printed.

=====================================  =================================================================
Input                                  Line
=====================================  =================================================================
no ``SS.spef`` in the parasitics       ``missing .../SS.spef``
``hold10001`` made a BUFx9             ``cell BUFx9_ASAP7_75t_R of hold10001 is in no LEF``
``hold10001`` left driving nothing     ``hold cell hold10001 drives nothing (net net9348_open)``
the slice's SPEF for the top's         ``session func_fast_min failed, exit 1: 9113 drivers are partly
                                       annotated``
an endpoint with no timing check       ``group 'request ports to queue D' has 1 endpoints but 0 timed
                                       paths``
=====================================  =================================================================

1.5 Not checked
---------------

The bare slacks are estimates that keep every other cell, wire and load.
TT was not timed, and the report judges no slack. The full bad inputs
script and CI were not run with the new case.

2 Release 1.1
=============

2.1 Run
-------

The routed top of release 1.1 (``top_route_18``, built at commit 73517db
and equal by ``final.def`` in the release) was counted and timed by the
same rule as run ``hold_report_18``, with ``HOLD_PARASITICS_DIR`` on a
folder that names the flow's ``final.spef`` for both corners. That file is OpenROAD's extraction, which equals
sign-off's. The rule printed::

    FIGURE hold_cells 554
    FIGURE hold_cell_area_um2 46.4
    FIGURE hold_chains 533
    FIGURE hold_chains_other 17
    FIGURE hold_endpoints 1995
    FIGURE hold_func_ff_worst_ps 6.3
    FIGURE hold_func_ff_bare_worst_ps -30.6
    FIGURE hold_func_ff_bare_negative 1950
    FIGURE hold_shift_ff_worst_ps 33.0
    FIGURE hold_shift_ff_bare_negative 3
    FIGURE setup_func_ss_worst_ps 26.3
    FIGURE setup_func_ss_cell_delay_mean_ps 101.0

2.2 Count and groups
--------------------

The top holds 554 hold cells, 46.4 um2 or 1.1 % of its 4,329.0 um2 of
standard cells. Of these, 466 are the port pass's delay cells
(``hold_port_<...>``, all 466 that the pass inserted at the clock-tree
stage), 74 are the repairs' own (``hold<N>``) and 14 the
shift-mode pass's (``shift_hold_<N>``). The cell types are listed below.

===================  =====  ==========
Cell type            Cells  Area, um2
===================  =====  ==========
HB2xp67_ASAP7_75t_R  161    11.7
HB4xp67_ASAP7_75t_R  158    16.1
HB3xp67_ASAP7_75t_R  154    13.5
HB1xp67_ASAP7_75t_R  66     3.8
BUFx2_ASAP7_75t_R    11     0.8
BUFx4_ASAP7_75t_R    4      0.4
total                554    46.4
===================  =====  ==========

The groups of both releases are compared below.

===================================  ===============  ===============  ================
Group                                Cells, 1.0.1     Cells, 1.1       Endpoints, 1.1
===================================  ===============  ===============  ================
request ports to queue D             2,725            499              1,954
other port paths through logic       118              23               20
scan SI pins, eight units            1,551            1                1
slice outputs to response buffer D   213              0                0
slice outputs to far link D          412              0                0
response queues to ``rsp*_data``     102              0                0
shift, ``clk_cfg`` to synchronisers  50               14               3
other                                52               17               17
total                                5,223            554              1,995
===================================  ===============  ===============  ================

Each cause of ``hold_buffers_1`` section 5 was met as follows
(``clock_recovery_1.rst``). The scan chains follow the clock tree, and one
SI pin keeps a cell. The slices' registers clock after the top's at both
corners, so no slice output needs one. Hold is no longer repaired on
global-route estimates, which had padded the response ports. The request
ports take one delay cell behind each port's buffer, shared by the queue
entries of that bit, and 1,938 of their 1,954 endpoints would still miss
hold without it. The synchronisers take delay cells in place of BUFx2.

2.3 Timing
----------

The slack at FF of each group is listed below (ps), in function mode except
the synchronisers.

==================================  =========  ============  ==========  ==============  ========
Group                               Endpoints  Slack, mean,  Cell delay  Bare, mean,     Bare < 0
                                               worst                     worst
==================================  =========  ============  ==========  ==============  ========
request ports to queue D            1,954      +21.2, +6.3   42.7        -21.5, -30.6    1,938
other port paths through logic      20         +17.0, +6.8   20.0        -3.1, -25.5     10
SI, response buffers                1          +33.0, +33.0  20.9        +12.1, +12.1    0
shift synchronisers                 3          +54.5, +46.5  169.8       -115.3, -121.4  3
other                               17         +28.2, +8.6   23.1        +5.2, -11.4     2
==================================  =========  ============  ==========  ==============  ========

The setup at SS of the same endpoints is listed below (ps).

==================================  ==============  ==========  ==============
Group                               Slack, mean,    Cell delay  Bare, mean,
                                    worst                       worst
==================================  ==============  ==========  ==============
request ports to queue D            +160.9, +40.4   101.3       +262.2, +42.4
other port paths through logic      +74.0, +42.7    46.3        +120.4, +72.8
shift synchronisers, 714 ps bound   +46.6, +26.3    519.7       +566.4, +540.7
other                               +370.8, +319.1  58.4        +429.1, +391.1
==================================  ==============  ==========  ==============

The request ports' mean cell delay at FF fell from 58.4 to 42.7 ps and at
SS from 143.7 to 101.3 ps, because their registers clock about 100 ps
earlier and the reference's early-to-late spread shrank with the insertion.
Their worst setup endpoint keeps +40.4 ps against +19.4 ps in release 1.0.1.

2.4 Not checked
---------------

The bare slacks are estimates, as in section 1. The release's own
``make hold-report-argus_sf`` on sign-off's parasitics is listed in
``runs/runs.rst``, section 14.
