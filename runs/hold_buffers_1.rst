==============================
Hold buffers of the routed top
==============================

1 Runs
======

The routed top ``top_route_15`` (release 1.0) holds 5,223 hold buffers,
18.0 % of its 29,091 instances without fill, against 254 in the routed
slice. They were recounted from the final netlist, traced to the pins that
they feed and grouped by cause, and the worst path of each group was timed
with and without their delay. The layout was not changed.

Two runs give the figures, both on the layout of ``top_route_15`` as rebuilt
at commit efc88b8 (equal by ``final.def`` SHA-256) with the sources of
commit 7b052ff. ``top_timing_1`` is sign-off's slack, electrical
and clocks checks of this layout. All three pass, and the verdict is partial
because nothing else ran. It printed::

    PASS  slack        39 of 39 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 472 s
    figures: period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.008031

``hold_paths_1`` is a set of OpenSTA sessions on the final netlist and its
extracted parasitics with the function or shift constraints as committed,
the FF or SS cell libraries, the slice's Liberty view of the same corner and
the SRAM view, clocks propagated. It timed every endpoint that a hold chain
feeds, for hold at FF in both modes and for setup at SS, and it timed the
routed slice at FF and SS for its own clock arrivals. Its worst hold in
function mode at FF is +8.4 ps, the flow's own figure for this layout.

The sessions read copies of the sequential libraries in which the clock
gate's groups carry no condition on ``ENA`` and ``SE``, because that
condition turns false under the shift-mode case analysis and stops the clock
at every gate. Sign-off's copies drop it from the CLK to GCLK arcs. The other
groups that lose it (power and pulse width) do not enter setup or hold, and
function-mode figures are the same with either library. The sessions
pick a different register nearest the mean than sign-off does, since plain
OpenSTA counts the eight slice clock pins among the registers. The two
registers' early arrivals at FF differ by 0.3 ps (282.1 against 281.8 ps).

2 Count
=======

Hold repair at the clock-tree stage inserted 3,187 buffers, and the routing
stage's setup repair later removed 51 of them. The routing stage inserted
2,037 more, the routed ECO none, and the shift-mode pass 50, which are kept
do-not-touch. This gives 3,136 + 2,037 + 50 = 5,223. They are 3,825 BUFx2
and 1,333 BUFx4 in RVT and 65 LVT buffers, 420 um2 in all, 8.9 % of the
top's 4,748 um2 of standard cells.

A chain is taken as a hold buffer driven by any other cell, with every hold
buffer behind it, so one chain can fan out to several pins. The 5,223
buffers form 2,540 chains, and 2,680 of them drive another hold buffer. Each
chain was followed through any logic to the pins that capture it and grouped
as listed below.

===================================  ======  =======  ======  =========  ==========  =======
Group                                Chains  Buffers  Share   Endpoints  Tree stage  Routing
===================================  ======  =======  ======  =========  ==========  =======
request ports to queue D             789     2,725    52.2 %  1,978      2,479       246
other port paths through logic       118     170      3.3 %   133        50          120
scan SI pins                         1,366   1,551    29.7 %  1,381      407         1,144
slices S3, S4 to response buffer D   78      213      4.1 %   445        83          130
slices S1, S6, S7 to far link D      86      412      7.9 %   87         117         295
response queues to ``rsp*_data``     100     102      2.0 %   100        0           102
shift, ``clk_cfg`` to synchronisers  3       50       1.0 %   3          \-          \-
total                                2,540   5,223    100 %   4,127      3,136       2,037
===================================  ======  =======  ======  =========  ==========  =======

Most of the other port paths run from ``req*_data`` through decode logic into
the crossbar's hit registers and the counters, or from ``rsp*_ready`` into the
response queues, so they share the request ports' cause. Counted by the cell
that each buffer drives, 2,680 drive another hold buffer, 1,366 an SI pin,
786 a request-queue D pin or a request port's input buffer, 52 a
response-buffer D pin and 339 other pins. The scan SI chains are split by
unit below.

==================  ======  =======  =========  ================  ==========  =======
Unit                Chains  Buffers  Endpoints  Under 5 ps bare   Tree stage  Routing
==================  ======  =======  =========  ================  ==========  =======
request queues      691     748      691        110               165         583
response buffers    281     380      281        98                140         240
response queues     126     126      126        25                24          102
request crossbar    112     123      112        27                41          82
counters            106     109      121        6                 14          95
registers           37      52       37         16                21          31
link stages         10      10       10         2                 2           8
response crossbar   3       3        3          0                 0           3
==================  ======  =======  =========  ================  ==========  =======

"Under 5 ps bare" counts endpoints whose hold slack at FF would fall below
the repair's 5 ps margin without their buffers (section 3).

3 Paths at FF
=============

Each endpoint's worst hold path at FF was taken, and the delay of each hold
buffer on it (the buffer's input to the next pin, so its cell and the wire
that it drives) was summed. The slack without the buffers is the slack less
that sum, an estimate that keeps every other cell and wire. The worst
endpoint of each group by that estimate is listed below, in function mode
except the synchronisers, which only shift mode times. The launch is the
early clock at the launching register, the reference register of the balance
point for an input port, and the slice's clock pin for a slice output. The
capture is the late clock at the capturing register, and the required time
adds 8 ps uncertainty and the library hold time and takes off the clock
reconvergence credit. Data counts from the launch clock to the pin.

=============================  ======  =======  ========  =========  =========  =====  =====
Group, endpoint                Launch  Capture  Required  Data with  Data bare  Slack  Bare
=============================  ======  =======  ========  =========  =========  =====  =====
request port, ``req3_data``    282.1   329.4    343.1     100.7      13.6       +39.7  -47.4
SI, request queue 0            287.4   329.4    320.4     60.8       29.7       +27.8  -3.4
SI, response buffer 5          276.6   323.3    322.1     97.2       37.4       +51.7  -8.1
S3 to response buffer 3        138.2   321.3    332.6     229.1      168.2      +34.7  -26.2
S6 to far link stage 6         146.1   327.7    339.6     239.4      162.2      +45.9  -31.3
response queue to ``rsp0``     275.2   282.1    290.1     83.0       49.0       +68.1  +34.1
``snap_req`` to synchroniser   142.1   329.5    331.9     240.9      51.2       +51.0  -138.7
=============================  ======  =======  ========  =========  =========  =====  =====

The paths carry 6, 2, 4, 3, 5, 2 and 17 hold buffers. The means over every
endpoint of each group are listed below (ps, FF).

================================  =========  ============  ============  ==============  ========
Group                             Endpoints  Slack, worst  Buffer delay  Bare, worst     Bare < 0
================================  =========  ============  ============  ==============  ========
request ports to queue D          1,978      +24.5, +11.7  58.8          -34.4, -47.4    1,952
other port paths through logic    133        +37.5, +10.7  30.1          +7.4, -25.2     40
SI, request queues                691        +25.1, +15.2  17.0          +8.1, -3.4      2
SI, response buffers              281        +26.7, +17.1  20.7          +6.0, -8.1      44
SI, other units                   409        +25.7, +14.6  16.4          +9.3, -6.1      15
S3, S4 to response buffer D       445        +46.5, +19.5  43.4          +3.1, -26.2     207
S1, S6, S7 to far link D          87         +73.0, +15.5  77.8          -4.8, -31.3     62
response queues to ``rsp*_data``  100        +64.2, +59.8  23.7          +40.5, +34.1    0
shift synchronisers               3          +49.8, +48.9  188.2         -138.4, -138.7  3
================================  =========  ============  ============  ==============  ========

The SI figures of shift mode equal those of function mode, because an open
gate delays the clock as an enabled one does. The port path's report in
function mode at FF reads, in part::

   14.3   68.7 ^ clock_tap/Y (BUFx8_ASAP7_75t_L)
   2.1  282.1 ^ g_rsp_buffer[6].u_rsp_buffer.g_entry[5].data_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0  282.1 v input external delay
  16.7  300.6 v hold10238/Y (BUFx4_ASAP7_75t_R)
  ...
   2.1  329.4 ^ g_req_queue[3].u_req_queue.g_entry[0].data_q[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  337.4   clock uncertainty
   0.0  337.4   clock reconvergence pessimism
   5.7  343.0   library hold time

4 Setup at SS
=============

The same endpoints were timed for setup at SS in function mode, where the
buffers' delay is added back to find the slack without them. The figures are
listed below (ps).

=================================  ==============  ============  ==============
Group                              Slack, worst    Buffer delay  Bare, worst
=================================  ==============  ============  ==============
request ports to queue D           +111.6, +19.8   144.2         +255.8, +72.2
other port paths through logic     +242.2, +19.6   72.8          +315.0, +47.5
S3, S4 to response buffer D        +309.5, +28.3   97.5          +407.0, +103.2
S1, S6, S7 to far link D           +261.0, +70.4   176.6         +437.6, +188.9
response queues to ``rsp*_data``   +152.5, +137.5  58.3          +210.8, +196.3
shift synchronisers, 714 ps bound  +83.3, +75.6    482.9         +566.2, +560.6
=================================  ==============  ============  ==============

The representative paths of section 3 read as below at SS (ps). The
synchroniser's figure is against the 714 ps bound of function mode.

============================  ======  ============  ======
Path                          Slack   Buffer delay  Bare
============================  ======  ============  ======
request port, ``req3_data``   +75.3   214.3         +289.7
SI, request queue 0           +505.2  77.7          +582.9
SI, response buffer 5         +395.2  150.2         +545.4
S3 to response buffer 3       +357.8  132.2         +490.0
S6 to far link stage 6        +328.1  188.2         +516.3
response queue to ``rsp0``    +144.6  83.4          +228.0
``snap_req`` to synchroniser  +75.6   493.6         +569.2
============================  ======  ============  ======

The request ports pay most. Of the 408 ps that their budget leaves inside
the block, the buffers take 144 ps on average, and the six on the
representative path take 214.3 ps, leaving +75.3 ps where +289.7 ps would
remain. The worst request-port endpoint (``req3_data[66]`` into an entry of
queue 3, eight buffers) keeps +19.8 ps. The SI endpoints keep at least
+78 ps at SS in function mode and several ns in shift, so their buffers cost
no setup that matters.

5 Causes
========

5.1 Request ports
-----------------

The input delays count from the balance point, the register nearest the mean
clock arrival of the top's registers, with a minimum of 0. The hold check
launches at that register's early arrival and captures at the port
register's late arrival, and no reconvergence credit applies, because the
launch stands for a register outside. The port registers sit at the balance
point. The queue entries clock 2.2 ps after it on average, and the clocks
check of ``top_timing_1`` reports at FF::

    0.013462 ns (at most 0.0357), scan_tail_3/CLK at 0.3187, mean 0.3052; 0 of 2150 port registers over

The 46.2 ps between launch and capture is therefore mostly the early-to-late
spread of the reference's own clock path, 41.9 ps on 303 ps of insertion at
FF (13.8 %). With 8 ps uncertainty and 2.6 ps of library hold, the check
needs 56.8 ps of data, and the bare path from the pin through the input
buffer gives 22.4 ps.

The cause is the port registers' arrival against the balance point, which
is as intended, combined with an insertion that is long because the top is
balanced to the slices' internal registers (section 5.5). Every picosecond of insertion at
FF adds 0.14 ps to this requirement.

5.2 Scan SI pins
----------------

The top's segment of each chain is stitched by location before the clock
tree exists, so its links cross clock branches freely. Each scan link was
classed by the clock paths of its two flops, as listed below.

=====================  =====  ========  ======  =============
Relation               Links  Buffered  Share   Shared levels
=====================  =====  ========  ======  =============
same leaf buffer       2,945  0         0 %     15.1
same gate, other leaf  125    2         1.6 %   12.6
two different gates    3,759  1,224     32.6 %  12.1
gated and ungated      272    123       45.2 %  9.5
ungated, other leaf    100    15        15.0 %  12.5
all                    7,201  1,364     18.9 %  \-
=====================  =====  ========  ======  =============

No link within one leaf holds a buffer, and every buffered link crosses
branches. The nominal skew between branches is small. In ``top_timing_1``
the gated registers average 304.9 ps at FF and the ungated ones 308.9 ps. The need comes from
variation on the unshared part of the two clock paths, which grows as the
branches part higher up the tree. On the request queues the capture clock
runs 43.7 ps after the launch, the reconvergence credit returns 30.0 ps, and
with 8 ps uncertainty and 8.3 ps library hold the check needs 30.1 ps
against a bare clock-to-output of 38.2 ps. The cause is the scan order
across branches, and the gated and ungated pairs are the worst of them.

In the routed layout, however, only 61 SI endpoints miss hold without their
buffers and 284 fall under the 5 ps margin. The routing stage added 1,144
of the 1,551 SI buffers on global-route estimates, after its setup repair
had resized 1,325 cells, and the extracted layout does not need most of
them. Why the estimates differed so far was not traced.

5.3 Slice outputs
-----------------

A slice output launches at the slice's clock pin and reaches the top through
the view's clock-to-output, 160.7 ps early at FF for ``rsp_data[21]`` of S3.
The top's registers are balanced at SS to the slice pins' mean arrival plus
the slice's median insertion, 266.8 + 218 = 484.8 ps against 489.2 ps
measured. At FF the two trees scale apart. The top's registers average
305.2 ps against 156.9 + 130.0 = 286.9 ps for the slices' registers, so the
slices launch 18.3 ps early. S3 and S4 are the nearest slices, S3's pin is
the earliest of the eight (147.5 ps mean against 156.9 ps), and the slice's
output registers clock 4.7 ps ahead of its median. The slice trunk and the
register tap part at the root, so the reconvergence credit is 2.6 ps and the
variation of both 300 ps paths stays in the check. On the worst path the
capture runs 71.5 ps after the slice's launching register, of which about
33 ps is nominal skew and the rest variation. The far link stages of S1, S6
and S7 see the same skew. The cause is the slices' early launch at FF,
widened by the insertion.

5.4 Other groups
----------------

The response-port buffers are not needed in the routed layout. Without them
every ``rsp*_data`` path keeps at least +34.1 ps, and the routing stage
added all 102. The output check captures at the reference's early arrival,
so it gains what the input check loses.

The three shift-mode synchronisers take 50 buffers because ``clk_cfg``
reaches its registers at 142 ps at FF, while ``clk_core`` reaches the
synchronisers at 329.5 ps, late. This 187 ps follows from the long
``clk_core`` insertion, which is balanced to the slices' internal registers. In function mode the buffers take 483 ps of the
714 ps wire bound of that crossing at SS, leaving +75.6 ps.

5.5 Insertion
-------------

By the clock-tree stage's own estimate, the top's tree reached its
registers at 492.2 ps at SS before balancing, and the slices' target was
469.8 ps. The first balance buffer went ahead of
the trunk and moved the slice pins 70.4 ps later, past the target, after
which three buffers ahead of the register tap moved the registers from 462.9
to 536.9 ps. The clock-tree stage printed::

    Clock balance: slices at 469.8 ps, top registers at 492.2 ps
    Clock balance: slices at 540.2 ps, top registers at 462.9 ps
    Clock balance: slices at 539.9 ps, top registers at 536.9 ps

In the routed layout the three register-side buffers take 39.8 ps at FF
(early) and 76.4 ps at SS (late), and the trunk buffer 28.1 ps at FF.

6 Recovery
==========

The options below are estimated from the figures of sections 3 to 5 and
were not built. A buffer count takes each chain's worst endpoint, adds the
relief to its bare slack and counts one BUFx2 per 12.5 ps at FF, and the
saving is its share of the same count without relief. The 2,895 buffers
are those of the request ports and the other port paths, and the 3,520 also
count the 625 of the slice outputs. Setup is the change on the endpoints
that the option relieves.

================================  ===================  ============  =========  =========
Option                            Buffers saved        Setup at SS   Power      Insertion
================================  ===================  ============  =========  =========
scan reorder by clock leaf        most of 1,551        none          none       none
hold repair on extracted wires    about 1,350          none          little     none
minimum input delay 40 ps         about 80 % of 2,895  +144 ps mean  less       none
minimum input delay 50 ps         about 98 % of 2,895  +144 ps mean  less       none
queue entries 20 ps earlier       about 40 % of 2,895  -32 ps        none       -20 ps FF
separate port-register tree       as the line above    as above      a tap      as above
slice-side capture 30 ps earlier  about 610 of 625     -48 ps        none       -30 ps FF
trunk without the 70 ps step      about 10 % of 3,520  none          about 1 %  -45 ps SS
================================  ===================  ============  =========  =========

A scan order that follows the leaves of the tree, stitched after the tree is
built, would cross branches about 330 times (318 leaf buffers, eight
chains) instead of 4,256. At the present rate about 110 of those links would
take a buffer. The SI pins are held in function mode, so the order costs no
setup or power there, and the shift budget of 10 ns has room for any order.
Leaving hold repair to the routed database, where the ECO stage already
times on extracted wires, would leave out most of the SI buffers that the
routing stage added and the 102 response-port buffers, at no cost.

The request ports, which hold over half of all buffers, need 40 to 50 ps of
relief on the hold side. A minimum input delay of that size reaches it. That
is a change of the port budgets of the integration datasheet (section 7),
and the chip's registers that drive the ports must then meet it. Their own
clock-to-output is about 35 ps at FF in the reports above, so 40 ps asks
for a few picoseconds of wire beyond it. The port paths would regain the
144 ps that the buffers take at SS.

Sign-off allows a port register at most 35.7 ps from the mean at each corner.
Skew grows by 1.6 from FF to SS, so an earlier clock for the queue entries is
bounded to about 22 ps at FF. At 20 ps it saves about 40 % of the port-path
buffers. It costs 32 ps of setup at SS on the port paths, which keep +40 ps
once the buffers are gone, and 20 ps of the queue-to-crossbar hold slack,
which is +41.5 ps at FF. A separate tree for the port registers is bound by
the same limit, so it can do no more and adds a tap.

Clocking the response-buffer entries and the far link stages 30 ps earlier
at FF would leave 12 of their 532 endpoints under the margin, with at least
+55 ps of setup at SS on those endpoints. The paths that these registers
launch were not timed for it.

A trunk that meets the slices' target without the 70 ps step, with a smaller
delay on the trunk and no balance buffers ahead of the register tap, would
leave the registers about 45 ps earlier at SS (28 ps at FF). At 0.14 ps per
picosecond this takes about 4 ps off every port and slice-output
requirement, and about two of the 17 buffers off each synchroniser. The four
balance buffers switch every cycle into small loads, about 7 uW each at
1.4 GHz by an estimate from their load, 1 % of the top tree's 3.304 mW of
idle power. It helps every group a little and goes with any of the others.

7 Measured and not checked
==========================

The count, the chains, their stages, the scan link classes and the clock
arrivals were measured on the final netlist and the sign-off and
``hold_paths_1`` reports. The slacks without buffers are estimates that
subtract the buffers' stage delays and keep every other cell, wire and load.
Every figure of section 6 is an estimate, and none of the options was built
or timed. The following were not checked:

- the hold of paths launched by registers that useful skew would move, other
  than the queue entries into the crossbar
- the power of the hold buffers, which no run separates
- why the routing stage's repair added the SI and response-port buffers that
  the extracted layout does not need
- TT, and the whole sign-off of this layout
- the scripts of ``hold_paths_1``, which are not committed
