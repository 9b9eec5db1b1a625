========================
Argus-SF specification
========================

1 Design
========

Argus-SF is a tagless snoop filter for a 16-core server cluster, built in
ASAP7 for a core clock of 1.4 GHz (714 ps). It summarizes each core's private
L2 (256 KB, 8-way, 512 sets) without storing tags. For every L2 set and each
of four hash functions H0 to H3 it holds a grid of 16 buckets of 16 sharer
bits, one bit per core. A lookup ANDs the four buckets that its address
selects into a 16-bit probe vector, which is a superset of the cores that
hold the line. An allocation sets the core's bit in those buckets. An
eviction rewrites the core's column from a 64-bit occupancy vector that the
core computes over the lines left in the set, so no update carries a tag.

The block has two levels. The top ``argus_sf`` holds four request ports with
input queues, a 4x8 request crossbar, an 8x4 response crossbar with output
queues, and the register port. The hardened partition ``sf_slice`` is placed
eight times. Each slice holds 64 sets in four 64x256 single-port SRAMs, one
per hash, with one set's grid per word. The planned size is 8 x 32,000 +
35,000 = 291,000 cells and 32 SRAMs.

Every slice applies its requests in the order in which the block accepted
them over all four ports, and requests accepted in the same cycle count in
port order.

Release 1.2 adds a core enable mask, so that a core that is powered down is
named in no probe. It was made after sign-off as an ECO of the top's layout
(ECO 1, section 16). The slice does not change. The ports, registers and the outcome of every concurrent case
are specified in the Argus-SF ports and registers document.

2 Units
=======

The units of the top are listed below.

===================  =====================================================================
Unit                 Content
===================  =====================================================================
``sf_req_queue``     input queue of one request port, 4 x 120 bits
``sf_req_xbar``      4x8 crossbar, per slice a credit counter and an order queue (16 x 2 bits)
``sf_link_stage``    one register stage on a far link, per direction
``sf_rsp_buffer``    response buffer of one slice at the centre, 8 x 30 bits
``sf_rsp_xbar``      8x4 crossbar, one round-robin arbiter per response port
``sf_rsp_queue``     output queue of one response port, 4 x 28 bits, registered head
``sf_regs``          APB3 registers on ``clk_cfg``, snapshot, clear and core enable handshakes
``sf_enable_core``   core enable in ``clk_core``: applied mask, drain counts, reset report
                     (release 1.2)
===================  =====================================================================

The units of a slice are listed below.

===================  =====================================================================
Unit                 Content
===================  =====================================================================
``sf_slice_queue``   request queue, 8 x 76 bits
``sf_hash``          four 4-bit bucket indices from the 29 hash bits
``sf_slice_ctrl``    issue, port schedule, initial sweep, credits, root clock gate enable
``sf_merge``         forward select, column merge, 1024-bit write-data register
``sf_probe``         bucket select, AND, probe register (the slice output)
===================  =====================================================================

SRAMs, clock gates and synchronisers are reached only through the wrappers
``sf_sram_64x256``, ``sf_clock_gate``, ``sf_sync`` and ``sf_reset_sync``.

3 Filter layout
===============

3.1 Address and banks
---------------------

A request carries a 38-bit line address. Bits 2:0 select the slice, bits 8:3
the set inside it, which is also the SRAM word address, and bits 37:9 are
hashed. Bank h of a slice holds hash h's grid. Bucket k sits in word bits
16k+15 to 16k, and core c is bit c of the bucket.

3.2 Hash matrices
-----------------

Hash h gives a 4-bit bucket index whose bit r is the parity of row r of
matrix h ANDed with ``addr[37:9]``. The rows are constants in ``sf_pkg`` and
are listed below, as 29-bit values with bit 0 applied to ``addr[9]``.

====  ==============  ==============  ==============  ==============
Hash  Row 0           Row 1           Row 2           Row 3
====  ==============  ==============  ==============  ==============
H0    ``0x0342B2F5``  ``0x15AA6D07``  ``0x1B9CA748``  ``0x1941933F``
H1    ``0x07F1D207``  ``0x1BE740F1``  ``0x1A67076C``  ``0x05C415F7``
H2    ``0x0DBAA16D``  ``0x1D64C1A3``  ``0x192BCA8D``  ``0x0B63AA3A``
H3    ``0x01874BB6``  ``0x1F152E0B``  ``0x15B5F049``  ``0x0E1C5563``
====  ==============  ==============  ==============  ==============

Each matrix has rank 4, so every bucket is reached by the same number of
addresses. The 16 rows together also have rank 16, so the four indices of
an address are independent over the hash input. Three addresses and their
indices are given below as a check for reference models.

================  =====  ===  ====================
Address           Slice  Set  Buckets H0 to H3
================  =====  ===  ====================
``0x123456789A``  2      19   3, 14, 8, 10
``0x0000000200``  0      0    11, 11, 7, 14
``0x3FFFFFFFFF``  7      63   14, 13, 12, 6
================  =====  ===  ====================

3.3 Sizing parameter
--------------------

``BUCKETS`` is a constant in ``sf_pkg``, planned at 16 and accepted from 8 to
16. It is never set by a parameter override, because the hardened partition
is instantiated without overrides. At 8 buckets, hashes 0 and 1 share bank 0
and hashes 2 and 3 share bank 1, so a slice has two SRAMs and the size drops
by about a third. The count is taken at the first synthesis with 16 buckets.
If it is far from 32,000 cells per slice, the planned size in section 13 is
corrected. No logic is added to reach a size.

4 Slice pipeline
================

4.1 Stages
----------

The stages of the slice are listed below, with edge n the edge at which the
SRAMs sample the read address.

====  =======  ===========================================================================
Edge  Stage    Action
====  =======  ===========================================================================
n-1   input    link word into the slice input register, queued or passed to issue
n     read     all four banks sample the set with ``ce`` high and ``we`` low
n+1   merge    lookup: forward select, bucket select, AND into the probe register.
               update: forward select, column merge of 4 x 256 bits into the write-data register
n+2   write    all four banks sample the write-data register with ``ce`` and ``we`` high
====  =======  ===========================================================================

The issue candidate is the head of the slice queue, or the input register
when the queue is empty. A candidate issues at edge e when the sweep is over,
no write takes the port at e, and it is an update or a response credit is
free. A lookup takes one response credit. Nothing passes the head.

4.2 Port schedule
-----------------

Each bank has one port, which a read uses at its issue edge and an update's
write uses two edges later. A read can issue at every edge that no write
takes. A slice therefore takes one lookup per cycle or one update every two
cycles, mixed freely. A run of two updates U1 and U2 to set A followed by two
lookups L1 and L2 is scheduled as below.

====  ============  ====================================================
Edge  Port          Note
====  ============  ====================================================
n     read U1       ``rd_out`` holds the old word of A
n+1   read U2       U1's merged word is in the write-data register
n+2   write U1      L1 cannot issue here
n+3   write U2      U2 merged U1's word by forwarding
n+4   read L1       finds U2's word in the SRAM
n+5   read L2
====  ============  ====================================================

4.3 Forwarding
--------------

A read at edge n+1 of the set whose merged word sits in the write-data
register takes that word in place of ``rd_out``. This is the only hazard in
the slice. A read at n+2 is not possible, and a read at n+3 or later finds
the written word in the SRAM.

The merge path runs from the SRAM clock to ``rd_out`` (218 ps, or 240 ps with
the 10% derate for a macro with only a typical view), through a two-way
forward select and a one-hot column select, to setup at the write-data
register. After 21 ps uncertainty and 5% OCV this leaves about 400 ps of
logic and wire for a 1,024-bit merge, which closes in one cycle so
back-to-back updates to one set run at full rate.

4.4 Initial sweep
-----------------

The SRAMs take no reset. After every core reset each slice writes zeros to
the 64 words of all four banks, one word per cycle, and then raises
``init_done``. The write data is forced to zero by an AND at the output of
the write-data register, away from the merge path. ``req<p>_ready`` stays 0
until every slice reports ``init_done``.

5 Flow control and latency
==========================

5.1 Request path and order
--------------------------

At edge 0 a request is written into the input queue of its port, and its
port number is pushed into the order queue of its slice. Several ports
accepted in one cycle push in port order. Reserved operations are dropped at
this edge and push nothing. At edge 1 the crossbar grants slice s to port p
when p is at the head of the order queue of s, the head of input queue p
addresses s, and s has a request credit. Both queue heads are then popped and
the crossbar output register of s is loaded with the 76-bit link word.

The oldest accepted request that has not left the top is always at the head
of its input queue and of its slice's order queue, so the crossbar cannot
deadlock. An order queue holds at most the 16 entries of the four input
queues.

5.2 Credit loops
----------------

Far slices (S0, S1, S6 and S7) have one link stage each way and near slices
(S2 to S5) none. The request credit loop of a far slice is counted below,
from the edge at which a credit is taken to the edge at which it can be taken
again.

====  ===========================  ===========================================
Edge  Place                        Action
====  ===========================  ===========================================
1     crossbar output register     credit taken, request sent
2     request link stage
3     slice input register
4     SRAM read                    entry leaves the queue, credit pulse flop set
5     link stage credit flop
6     top credit counter           count restored
7     crossbar output register     credit taken again
====  ===========================  ===========================================

The request loop is 6 cycles. The response credit loop of a far slice is
counted below in the same way.

====  ===========================  ===========================================
Edge  Place                        Action
====  ===========================  ===========================================
4     SRAM read                    response credit taken by a lookup
5     probe register
6     response link stage
7     response buffer
8     output queue head            entry leaves the buffer, credit pulse flop set
9     link stage credit flop
10    slice credit counter         count restored
11    SRAM read                    credit taken again
====  ===========================  ===========================================

The response loop is 7 cycles. Both loops must hold more credits than cycles
to sustain one request per cycle, so the slice queue and every response
buffer have 8 entries. Near slices have loops of 4 and 5 cycles.

Credit counters and the flops that send or receive credit pulses run on the
ungated clock. The credit flop of a link stage is clocked by a gate enabled
by the credit itself, so no credit is lost while a slice or stage is idle.
Every count returns to its reset value of 8 whenever the block is idle.

A lookup at the head of the slice queue waits for a response credit, and
updates behind it wait too, so one slice keeps its order.

5.3 Latency
-----------

The uncontended lookup latency to a far slice is counted below, from the
edge that accepts the request.

====  ===========================  ======================================
Edge  Place                        Action
====  ===========================  ======================================
0     input queue                  request accepted
1     crossbar output register     granted for the slice
2     request link stage           far slices only
3     slice input register
4     SRAM                         read
5     probe register               slice output
6     response link stage          far slices only
7     response buffer              centre
8     output queue head register   ``rsp<p>_valid`` presented
====  ===========================  ======================================

Far slices take 8 cycles and near slices 6. The specification's limit is 10,
which leaves two spare cycles for the far slices.

5.4 Throughput
--------------

On the full-load stream port p at cycle t addresses slice (2p + t) mod 8.
In any cycle the four ports then address four different slices, and each
slice receives one request every two cycles. Half the requests are updates,
which use the bank port for two cycles, so a slice is busy at most every
cycle and the block accepts four requests per cycle. With a random slice per
request, a queue head also waits for earlier requests to its slice that are
still queued behind another port's head, and the block accepts about 2.85
requests per cycle.

6 Clocks and clock gating
=========================

6.1 Clocks
----------

The clocks in each mode are listed below.

============  ======================  ======================  =================
Clock         Functional              Shift                   Source
============  ======================  ======================  =================
``clk_core``  714 ps (1.4 GHz)        10 ns                   north edge, centre
``clk_cfg``   10 ns, asynchronous     10 ns, in phase         west edge
============  ======================  ======================  =================

Both clocks take 21 ps setup and 8 ps hold uncertainty and 5% OCV, with
setup at SS (0.63 V, 100 C) and hold at SS and FF. In shift mode both
clocks come from the tester in phase and are timed as one synchronous pair.
No clock is divided.

The clock tree of the top starts at ``clk_core`` on the north edge, where
two buffers take it side by side: the root of a balanced trunk along the
north channel, which reaches every slice's clock pin at the slice's north
edge, and the tap of the top's register tree. No cell balances one against
the other. The arrivals at the eight slice pins spread by 38.4 ps at SS and
34.1 ps at FF, and the slices' registers clock 65.5 ps after the top's at
SS and 49.2 ps after them at FF (run ``handoff_5``), so a slice never
launches ahead of the top's registers. Clock buffers are LVT or RVT. SLVT
is kept for measured critical data paths.

6.2 Clock gating
----------------

Clock gates are ASAP7 ICG cells behind ``sf_clock_gate``, with the test
enable on ``scan_en``. The gates are listed below.

==========================  ===============================================================
Gate                        Enable
==========================  ===============================================================
slice root gate             input register valid, queue not empty, read stage valid, write
                            pending, probe valid, sweep, reset held
write-data register         update in the merge stage
SRAM clock, per bank        ``ce``
input queue storage         write enable
crossbar output register    valid
link stage data             valid in or valid out
link stage credit flop      credit in or credit held
response buffer storage     write enable
output queue                load
==========================  ===============================================================

Every enable includes the synchronised reset, held two cycles past its
release, so a reset reaches a block whose gates are closed. The request and
update counters of the top take that term from a registered reset stage of
their own instead of the synchronised reset. The stage is a flop on the
ungated clock beside their gates, loaded with the inverted synchronised reset
on every edge, and it also clears the counters. The synchronised reset
crosses the die, and the gate latches were clocked about 130 ps ahead of the
registers behind them (run ``argus_sf_signoff_2``, on an early layout of
the top), so a direct reset term left no margin at the latches. The slice input
register, the slice reset flop, the reset hold counter, the sweep counter,
``init_done``, credit counters, credit pulse flops, order queue control and
the synchronisers run on the ungated clock. An estimated 96% of flops sit
behind a gate, against the requirement of 92%.

6.3 Power by workload
---------------------

The gating is judged by the power of the routed block on the activity of
the three workloads, taken from a gate-level simulation of the routed
netlists (``make activity``) with every pin annotated. The figures below are
at TT from run ``power_block_6``, made in a clean checkout of commit 7f0cb49
(release 1.1), whose layouts equal ``top_route_18`` and ``slice_route_5``
file for file, on the top's final parasitics. Cell power counts every
standard cell of the top and its eight slices, and SRAM power counts 2.0 mW
for an access every cycle and 0.05 mW for a deselected macro, as the
requirements state.

============  ==========  ===========  ========  ==========  =========  ==========  ===========
Workload      Internal    Switching    Leakage   Cells       Of full    Clock tree  SRAMs
              (mW)        (mW)         (mW)      (mW)        load       (mW)        (mW)
============  ==========  ===========  ========  ==========  =========  ==========  ===========
full load     25.307      19.940       0.035     45.282      100.0%     10.138      48.417
idle          3.693       1.710        0.039     5.443       12.0%      4.058       1.600
quarter load  4.546       2.386        0.041     6.973       15.4%      4.385       3.549
============  ==========  ===========  ========  ==========  =========  ==========  ===========

The idle and quarter-load ratios meet their limits of 15% and 35%. The idle
power goes mainly to the clock trees, which run to every gate, as the table
by unit shows. The SRAMs' share of the idle column is their deselected
power, which the 0.05 mW figure sets.

=====================  ==========  ==========  ============  ==========
Unit                   Full load   Idle        Quarter load  Share of
                       (mW)        (mW)        (mW)          idle
=====================  ==========  ==========  ============  ==========
top queues             3.432       0.137       0.466         1.9%
top crossbars          4.922       0.598       0.900         8.5%
top link stages        2.080       0.000       0.114         0.0%
top response buffers   0.764       0.228       0.271         3.2%
top registers          0.351       0.044       0.074         0.6%
top resets and scan    0.072       0.038       0.037         0.5%
top other              0.040       0.000       0.003         0.0%
top clock tree         4.467       2.789       2.907         39.6%
slice clock trees      5.671       1.269       1.478         18.0%
slice logic            23.482      0.340       0.722         4.8%
SRAMs                  48.417      1.600       3.549         22.7%
=====================  ==========  ==========  ============  ==========

The top's clock tree is the largest idle load. It draws 2.789 of its
4.467 mW when idle, because the buffers ahead of its 138 clock gates and of
the eight slices' clock pins switch every cycle whatever the traffic. The
share of idle power is taken over cells and SRAMs together. In release
1.0.1 it drew 3.304 mW at idle (``power_block_5``). Placement that draws
each clock's registers together shortened its register tree from 520 to
472 buffers, and the four balance buffers are gone
(``runs/clock_recovery_1.rst``).

7 Clock-domain crossings
========================

The crossings between ``clk_cfg`` and ``clk_core`` are listed below.

==========================  ===========  =========================================
Signal                      Direction    Method
==========================  ===========  =========================================
``CTRL.broadcast``          cfg to core  two-flop ``sf_sync``
STATUS bits                 core to cfg  two-flop ``sf_sync``
snapshot request toggle     cfg to core  two-flop ``sf_sync``
snapshot acknowledge        core to cfg  two-flop ``sf_sync``
held counters (256 bits)    core to cfg  qualified by the acknowledge
clear request, acknowledge  both         two-flop ``sf_sync``, four-phase
enable request toggle       cfg to core  two-flop ``sf_sync`` (release 1.2)
enable acknowledge toggle   core to cfg  two-flop ``sf_sync`` (release 1.2)
``CORE_ENABLE`` (16 bits)   cfg to core  qualified by the request (release 1.2)
reset report, acknowledge   both         two-flop ``sf_sync``, four-phase (release 1.2)
==========================  ===========  =========================================

The snapshot is a toggle handshake. It is idle when the request and
acknowledge toggles are equal. The core copies the eight counters into held
registers and then toggles the acknowledge, and the cfg side copies the held
registers into its own read registers when it sees the acknowledge change.
Held data is rewritten only on a new request toggle, so it is stable while
the cfg side copies it.

The core enable is a toggle handshake of the same kind. ``CORE_ENABLE`` is
held while ``enable_busy`` is 1, because writes are then ignored, so the
``clk_core`` side loads all 16 bits into the applied mask at the edge where
its synchronised request changes, and no response carries part of a write.
At the next edge each output queue's drain count is loaded with the
responses left in the queue. The counts fall with the queues' pops, taken
from a register one edge late so that ``rsp<p>_ready`` stays one gate from
its port, and the acknowledge toggles once every count has reached 0. The value and both toggles are held through either reset
alone, so a handshake in progress completes. The synchronisers and the
handshake flops are clocked from ungated leaves of their clock: behind a
clock gate a synchroniser would see no edge while its port is idle.

Only the ``clk_core`` side can see both resets at once, because its copy of
the cfg reset falls asynchronously with ``rst_cfg_n``, while a minimum core
reset of 8 ``clk_core`` cycles is shorter than one ``clk_cfg`` cycle and
would pass a synchroniser unseen. The ``clk_core`` side therefore decides:
at an edge where both its synchronised reset and the copy of the cfg reset
are asserted, it registers that beside the crossbar, because the copy comes
from the west edge, and at the next edge it sets the mask to all ones and
raises a reset report, which
crosses through a two-flop ``sf_sync`` and is taken back four-phase. The cfg
side then sets ``CORE_ENABLE`` to all ones and its request toggle to 0, and
reads ``enable_busy`` as 1. It answers the report only once its logic has
left reset, and the ``clk_core`` side takes the report back only while its
copy of the cfg reset reads inactive. An acknowledge left over from power-up
is therefore never taken as the answer, which a minimum-length reset of both
from a random start showed in gate-level simulation: the report was taken
back by a stale acknowledge before the register side had sampled it. The ``clk_core`` side applies no value while the
report is out and lets its toggle follow the request, so both sides end
equal, also from an unknown start.

The reserved-operation error is kept in ``clk_core``, because a 714 ps set
pulse would be missed by a synchroniser at 10 ns. It crosses to ``clk_cfg``
as a level and is cleared by a four-phase handshake. A set and a clear in the
same cycle leave the flag set.

8 Resets
========

8.1 Structure
-------------

Each reset is asserted asynchronously and released through ``sf_reset_sync``
in its own domain. The flops of the top's four reset synchronisers (core,
cfg, ready and the counters' cfg synchroniser) are the only flops with an
asynchronous reset, because the ASAP7 scan flop has none. Every other flop
has a synchronous reset or none. Each slice registers its ``rst_n`` once on
the ungated clock. In ``test_mode`` the reset ports replace the synchronised
resets and the slice reset flop. The bypass of each synchroniser is one kit
cell (an AND-OR, stage 2 or the port while ``test_mode`` is 1), instantiated
in ``sf_reset_sync`` and kept through synthesis, so that in function mode the
raw reset reaches only the two stages. The cell equals a select between the
port and stage 2 because the reset is active low and both stages clear to 0,
so stage 2 is never 1 while the port is low. The counters' registered reset
stage (section 6.2) is not bypassed in ``test_mode``. The counters then clear
and release one edge after the rest, which matters to no test mode, because
the block has no capture mode of its own.

A synchroniser's output falls at any point of a cycle, so state that its
reset does not clear takes it only through a stage on the ungated clock
(release 1.3). ``core_reset_seen`` and the gate of the held counters take
the core reset from the counters' registered stage, and the cfg reset's
state from a stage of their own beside it. Neither stage is bypassed in
``test_mode``. The load of ``CORE_ENABLE`` and its request toggle takes
the register reset from a stage on the falling edge of ``clk_cfg``
(release 1.4), so that all 17 flops follow one sample of it. The stage
rises half a cycle after the synchronised reset, so a transfer held through
the reset still takes effect at the first edge out of reset, and it is not
on a scan chain. Every other use of a synchronised reset level as data is in
a register that the reset sets, or in a clock-gate enable that it opens. The
design of release 1.1, which ECO 1 starts from (section 16), has the
snapshot's uses without their stages.

8.2 Each reset alone
--------------------

A core reset alone clears the queues, pipelines, credits, counters and the
error flag, and runs the initial sweep again, so the filter is cleared. It
loads the snapshot acknowledge from the synchronised request instead of
clearing it, so a snapshot in progress completes, and sets
``STATUS.core_reset_seen``. It clears the acknowledge of the error clear. The
register port keeps running. After release, ``req<p>_ready`` rises when
every slice has finished its sweep, about 70 cycles later.

A cfg reset alone returns the registers and the cfg side of both handshakes
to their defaults and leaves traffic running. It does not clear the error
flag or the counters. The core side follows a request toggle made by the
cfg reset without taking a snapshot, so ``core_reset_seen`` keeps its value.
It sees the cfg reset through a reset synchroniser of its own in
``clk_core``, whose output falls asynchronously with the reset, before the
``clk_cfg`` edge that resets the toggle. The snapshot logic takes that
state from a stage on the ungated clock, which reads the reset from the
next ``clk_core`` edge on, one edge before the toggle can pass its own
synchroniser.

Neither reset alone changes ``CORE_ENABLE`` or the applied mask (release
1.2). A core reset alone empties the output queues and clears the drain
counts, so a drain in progress ends, while a write in progress is still
applied and acknowledged. A cfg reset alone leaves the value, the request
and the synchronisers as they are. Both together return the register and
the mask to all ones through the reset report of section 7.

8.3 Minimum reset lengths
-------------------------

A reset must last until every flop that it clears has taken it at a clean
edge, and until every pulse or word that was launched before it took effect
has drained into logic that is still in reset. The count below is for
``rst_core_n`` in ``clk_core`` edges, numbered from the first edge after
assertion, in the worst case.

====  ==================================================================================
Edge  Reached by the reset
====  ==================================================================================
1     may be missed, because the assertion arrives at any point in the cycle
2     top flops, gated top flops (the gate latch passes the enable in the low phase)
      and the slice reset flop, and the counters' registered reset stage
3     slice flops on the ungated clock, the registered reset hold of the root gate,
      the top's counters behind their gates and ``core_reset_seen``, from the
      counters' registered stage
4     slice flops behind the root gate. A response launched at edge 3 reaches the far
      link stage or the near response buffer, both still in reset. A credit pulse
      launched at edge 2 has reached the top counter at edge 3 or 4.
====  ==================================================================================

The core-side synchronisers of the snapshot and clear requests have no
reset. They run free and carry the cfg side's levels from edge 2 on, even
from a random start, before the last load of the acknowledge at edge 4. No
``clk_cfg`` cycle enters the count, because everything that the core reset
leaves for the cfg side is a level that stays after the reset.

``rst_core_n`` must therefore be low for 4 edges without counting the two
edges that the synchroniser adds at release, which ``test_mode`` bypasses.
The minimum is set at 8 ``clk_core`` cycles, which leaves a margin of 4
cycles. The counters' registered stage moves their clear from edge 2 to
edge 3 and leaves the count of 4 edges and the minimum unchanged. At release
the stage still holds the reset for one edge, at which the counters are
cleared once more. No request is accepted then, because ``req<p>_ready``
stays 0 until the sweep ends, and an event register would hold one for the
edge after in any case. At the first two edges of a
reset the counters may still count the events registered before it. The
held counters can be loaded there, with requests accepted before the reset
alone, and are not loaded while the registered stage reads the reset, so
no copy holds a count that the reset cleared. ``core_reset_seen`` is set at
edge 3 and stays 1 after any such copy. The counters are cleared again at
edge 3.

For ``rst_cfg_n``, edge 1 may be missed and edge 2 reaches every cfg flop,
gated or not. The cfg-side synchronisers of the two acknowledges carry the
core side's levels from edge 3 on, from a random start, and the handshake
flops loaded from them must take their last reset value at or after edge 3.
No ``clk_core`` cycle enters the count, for the same reason as above.
``rst_cfg_n`` must be low for 3 edges, and the minimum is set at 4
``clk_cfg`` cycles. The core side's copy of the cfg reset needs the toggle to
have passed its synchroniser, two ``clk_core`` edges after the ``clk_cfg``
edge that reset it, before the copy's registered stage is released three
``clk_core`` edges after the reset. Four ``clk_cfg`` cycles are 56
``clk_core`` cycles, so the minimum covers it.

9 Test
======

9.1 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis.
Mode ``shift`` holds ``test_mode`` at 1, and the SE pins of the scan flops
and the ``scan_en`` pins of the slices at 1 in place of ``scan_en`` itself.
Held at 1, a clock gate's SE pin stops its clock in the timer, and every
register behind the gate would go untimed. The gates' SE pins, which are at
1 on silicon while the tester shifts, are left to ``scan_en``'s port timing.
The block has no capture mode of its own.

9.2 Scan chains
---------------

Scan is full. Every flop except the reset synchronisers and the
falling-edge stage of section 8.1 is a scan flop
(ASAP7 SDFH, output QN, so chains invert in places). Each slice has eight
balanced chains. The top has eight chains, and chain k runs from
``scan_in[k]`` through chain k of S0 to S7 in order, then through the top's
own segment to ``scan_out[k]``. The segments of one chain are listed below.

=================  ==================  ==========================================
Segment            Clock in shift      Start
=================  ==================  ==========================================
slice S0 to S7     slice clock pin     lockup latch, inside the slice
top ``clk_core``   ``clk_core``        lockup latch at its first flop
top ``clk_cfg``    ``clk_cfg``         lockup latch at its first flop
tail flop          ``clk_core``        lockup latch, beside ``scan_out[k]``
=================  ==================  ==========================================

The links between the slices are written in the top's RTL, as hierarchical
scan usually is, and the layout inserts only the top's own segment, between
S7 and the port. Every slice pin is then the same in the RTL and the layout,
so the sign-off netlist comparisons take the slices' scan inputs as they are,
and only ``scan_out`` is listed as rewired. This describes the design better
than holding the slices' scan inputs in the comparison, which would leave the
RTL without the chains' order. A lockup latch starts every segment at a level
or clock boundary. It is clocked by the launching segment's clock and is open
while that clock is low, so the bit that it passes on changes half a cycle
after the launching edge. The top's ``clk_core`` flops are ordered along the
clock tree once it is built, leaf by leaf, and cut into the eight chains'
shares, so that neighbours on a chain share a leaf buffer and need no hold
cells. Each share's latch stands beside its first flop on that flop's
leaf. The ``clk_cfg`` share is ordered back from the port, so the segment
ends in a rising-edge ``clk_core`` tail flop a few microns from
``scan_out[k]``.
That flop launches the port with the whole function-mode budget of 357 ps for
a short wire.

The chain lengths follow from the flop counts of section 13. A slice has
1,872 flops (1,024 in the write-data register, 608 in the queue), or 234 per
chain. The top has 7,217 scan flops (with the eight tail flops), 903 on
chain 0 and 902 on the others, so chain 0 holds 2,775 flops and chains 1 to
7 hold 2,774 (runs ``scan_shift_top_3`` and, on the chains ordered along
the tree, ``release_checks_3``). A load shifts in 27.75 us at 100 MHz.
ECO 1 adds 64 scan flops in the shares of their own clocks, so the top of
release 1.2 has 7,281, 911 on chain 0 and 910 on the others, and chain 0
holds 2,783 flops and chains 1 to 7 hold 2,782 (run ``release_checks_4``).

9.3 Testbench runs
------------------

The testbench drives the four request ports, the response ports and the
register port, and checks every response against the reference model. Every
run ends with a credit check, in which each port, with its responses held,
must take exactly the requests that its path to one slice can hold. The runs
and their seeds are listed below. The sign-off bench takes the first twelve,
because it holds twelve at most, and CI runs all fifteen in four-state
simulation.
Every reset in every run, the initial one included, lasts exactly the
minimum length of section 8.3, 8 ``clk_core`` or 4 ``clk_cfg`` periods, and
the testbench measures each pulse and fails a run whose pulse is not that
long. Longer resets are not simulated. ``reset_core`` checks all eight
counters by a snapshot after each core reset in traffic and under full load,
with a request accepted at the last edge before the reset and at the first
edge after ``req<p>_ready`` rises.

============================  ====  ===================================================================
Run                           Seed  Content
============================  ====  ===================================================================
``full_load``                 1     every set filled, then the full-load stream, at least 4,000
                                    requests per 1,000 cycles, activity for power
``idle``                      1     clocks running without traffic, activity for idle power
``quarter``                   1     one port, a lookup every fourth cycle, activity for quarter load
``latency``                   1     an uncontended lookup from each port to each slice
``random_backpressure``       1     round-robin service of responses, order under held responses,
                                    random traffic with bursts of ``rsp<p>_ready``
``hazards``                   3     same-set pairs at every spacing through the read-modify-write,
                                    four ports on one set, updates held behind a stalled port
``far_stream``                1     back-to-back lookups to S0 and allocations to S7
``isolated``                  2     isolated requests, every gate closing in between
``reset_core``                4     core reset when idle, in traffic, under full load, with the
                                    test-mode bypass, and in each cycle of a snapshot and a clear
``reset_cfg``                 5     register reset in traffic and in an access
``reset_both``                6     both resets in traffic and in each cycle of a snapshot and a clear
``registers``                 7     register map, snapshot, broadcast, reserved operation, error clear
``inflight_fill``             8     evictions while a fill is in flight, checked as a superset
``response_stall``            9     ``rsp0_ready`` held low while ports 0 and 1 look up one slice
``reset_cfg_after_snapshot``  10    register reset alone after a snapshot and a core reset
============================  ====  ===================================================================

Random traffic draws cores, lines and occupancy vectors freely and keeps no
L2 contents, so it follows neither requester rule. Those runs compare every
probe with the reference model exactly. The superset itself is checked in
``inflight_fill``, which keeps the cores that hold or are filling each of its
lines. Core 3 there misses two lines of one set, and the eviction made by the
first fill carries a vector that covers the second line while its fill is in
flight. The reference model also applies the vector of the lines already in
the L2, and shows that it clears core 3 from the second line's probe.

``response_stall`` holds ``rsp0_ready`` low for 1,500 cycles in two rounds,
on S3 and S6. It checks that ``req0_ready`` falls and stays low, that port 1
receives only the responses that were ahead of the waiting port 0 response in
the slice's buffer, and that every response arrives correct and in order after
the release. A hang needs a requester that breaks the rule of section 5.1 of
the Argus-SF ports and registers document, so the run shows the blocking and
not a hang.

``reset_cfg_after_snapshot`` takes an odd number of snapshots, resets the core
alone and then the register side alone at its minimum length. The register
reset falls in each ``clk_core`` cycle of the 80 after the core reset, of a
snapshot write and of an error-clear write, at one of eight phases of
``clk_core``. Its assertion thus moves across the ``clk_cfg`` period in steps
of less than one ``clk_core`` cycle. After it, ``STATUS`` must still report
the core reset and the counters the last snapshot. A snapshot written just
before may have been taken instead, and then both must show it. A later
snapshot and clear must then work.

9.4 Slice testbench
-------------------

The slice has a testbench of its own, which is its sign-off bench, because
the top hides a slice that issues early or leaves reset early behind the
eight ``init_done`` signals and its request ready. The bench takes the top's
side of the link. It holds 8 request credits and a response buffer of 8
entries that returns a ``rsp_credit`` pulse for every response that it
drains, and it checks ``req_credit``, ``rsp_valid``, ``rsp_data`` and
``init_done`` at every edge against the schedule of section 4 and the
start-up edges of section 10.4 of the Argus-SF ports and registers
document, with probes from the reference model. Every reset lasts exactly
the slice's minimum of 3 cycles and is measured. Every run ends with a
credit check, in which the slice, with its responses held, must issue
exactly 8 lookups and fill its queue, and both counts then return to 8. The
runs are listed below.

=======================  ====  ===================================================================
Run                      Seed  Content
=======================  ====  ===================================================================
``full_load``            1     every set filled, then one request every two cycles, half of them
                               updates, activity for the slice's power
``lookup_stream``        2     a lookup every cycle, also at the far slices' credit loop lengths
``update_stream``        3     an update every two cycles, allocations and evictions
``same_set``             4     updates to one set at full rate through the forwarding, at every
                               spacing and mixed with lookups, and the schedule of section 4.2
``random_backpressure``  5     random traffic with responses drained late and in bursts
``early_requests``       6     requests offered in reset and while ``init_done`` is 0, in both
                               ``test_mode`` settings
``reset_mid_traffic``    7     the slice's reset in random traffic, in a read-modify-write and with
                               lookups in the pipeline, and an access at the first edge after it
``init_timing``          8     the edges of the sweep, ``init_done`` and the first issue after each
                               reset, in both ``test_mode`` settings
``isolated``             9     lookups with gaps in which every clock gate closes
``every_bucket``         10    every bucket of every core after allocations and full and partial
                               evictions
``random_resets``        11    resets at random points of random traffic, in both modes
``response_stall``       12    responses held for 300 to 1,500 cycles, the queue filling behind
=======================  ====  ===================================================================

10 Floorplan
============

10.1 Outline
------------

The die is a 6:1 strip, because the space between the neighbouring blocks
fixes it. Requests enter on the north long edge and responses leave on the
south. The register port, scan, ``test_mode``, ``clk_cfg`` and ``rst_cfg_n``
sit on the west edge. The outline is fixed after the first synthesis by the
following method:

1. The slice area is (cell area + tap area + 4 x 1,556 um2 of SRAM) / 0.62.
2. The die height is the slice height plus two 12 um channels and a 1 um
   margin at each edge.
3. The die width is eight slice widths, the 60 um centre, eight 4 um gaps and
   a 13 um margin at each end, and is six die heights.
4. Steps 1 to 3 give a quadratic in the slice height, whose root is rounded
   up to the 0.27 um row grid.

The starting point is a cell area of 0.128 um2 per cell, which gives a slice
of 114 x 146 um and a die of about 1,030 x 172 um. The cell count per slice
that synthesis measures replaces the planned 32,000.

The first synthesis gave 7,504 cells, 7,546 um2 with the SRAMs, so the slice
core is 100.0 x 121.8 um (run ``slice_place_1``), with 62% of it placed once
taps and repair are added. The measured slice
is much smaller than the starting point, so steps 2 and 3 are applied with the
slice fixed and the centre taking what the strip leaves:

1. The die height is the slice height plus two channels of 11.88 um (12 um
   rounded down to the row grid): 145.53 um.
2. The die width is six die heights: 873.18 um.
3. Each end column is the 1.08 um core margin and one 1.08 um column, and
   the six gaps between neighbouring slices are 2.16 um, so that no row fits
   between two slice edges.
4. The centre is the remainder, 873.18 - 8 x 100.008 - 2 x 2.16 - 6 x 2.16 =
   55.84 um, rounded down to the site grid.

The die is 873.18 x 145.53 um, 127,074 um2, exactly 6.00:1. The floorplan
script derives these figures from the slice's abstract, and the floorplan
check measures them on the placed top.

10.2 Regions
------------

The regions are listed below, west to east.

===============  ===================  ===========================================================
Region           Size (um)            Content
===============  ===================  ===========================================================
S0 to S3         100.0 x 121.8 each   slices, R0, 2.16 um apart
centre           55.8 x 145.5         input queues, crossbars, response buffers, output queues,
                                      registers
S4 to S7         100.0 x 121.8 each   slices, R0, 2.16 um apart
north channel    11.88 x full length     request links and their stages, clock trunk
south channel    11.88 x full length     response links and their stages, register and scan wires
===============  ===================  ===========================================================

Far link stages sit in the channels near the gaps between S1 and S2 and
between S5 and S6.

10.3 Slice layout
-----------------

Each SRAM is 33.25 x 46.8 um with all signal pins on its 46.8 um west edge on
M4. A slice places its four SRAMs in two columns of two, along its west and
east edges. The west column is mirrored, so both columns face their pins
inwards. The queue and issue logic lie along the north edge, the merge and
probe logic in the middle column (33.5 um wide), and the probe register at
the south edge. The SRAMs take 93.8 um of the 121.77 um height (layout
``slice_route_5``, commit 2931e15).

At the 0.128 um2 starting point the slice is 62% utilised, counting cells,
taps and SRAMs over the slice core. At 0.09 to 0.10 um2 per cell, which is
usual for ASAP7 logic of this kind, it would be about 56%, and the method of
section 10.1 then shrinks the slice.

10.4 Pins and channels
----------------------

The pin counts per edge are listed below.

=====  ====  ===============================================================
Edge   Pins  Content
=====  ====  ===============================================================
north  490   four request ports (4 x 122), ``clk_core``, ``rst_core_n``
south  120   four response ports (4 x 30)
west   97    APB3 (77), ``clk_cfg``, ``rst_cfg_n``, test and scan (18)
=====  ====  ===============================================================

The north pins sit above the centre on M5 and M7. At two M5 tracks (48 nm
pitch) per pin they would take about 47 um of the 55.8 um centre. The west
pins keep to the edge's two channels, since the end slices reach the core's
edge: the register port and its clock and reset in the south channel, test
and scan in the north.

At the busiest point of the north channel, beside the centre, the four west
links pass with 78 wires each (76 data, valid and credit), 312 in all. The
channel holds 247 M4 and 185 M6 tracks over its 11.88 um, 432 in all, so
the links use 72% of them. If global routing overflows there, the hash moves to
the top and an eviction takes two link beats, so a link needs 46 wires.

10.5 Slice link timing
----------------------

Every slice pin is registered inside the slice, so the link is one
register-to-register path per cycle. Each slice pin is given an external
delay of 430 ps (60% of the period), which leaves 714 - 430 - 21 = 263 ps
inside the slice. The top side has 430 ps for the clock-to-output of its
register and at most about 260 um of buffered wire to the far link stage or
a near slice.

11 Power grid and IR
====================

Slices route signals on M2 to M6 and carry M1 rails and M5 and M6 straps.
Their supply pins are the M6 straps. The top routes signals on M2 to M7, adds
M7 straps over the whole die and an M8 and M9 mesh used for power only. Bumps
sit at a 50 um pitch over the whole outline, VDD and VSS alternating, 18
columns by 3 rows, and are the top's power sources on M9.

Static IR drop scales with current, so the limit of 3% at 1.25 times
full-load power is 3% / 1.25 = 2.4% at full-load power. The drops of the two
levels add, and the limit is shared as below.

=====  ==========  ============================================
Level  Drop        Path
=====  ==========  ============================================
top    1.8%        bumps, M9, M8 and M7 to the slice M6 straps
slice  0.6%        M6 and M5 straps, M1 rails
total  2.4%        at full-load power
=====  ==========  ============================================

For analysis each SRAM is counted at 2.0 mW when accessed every cycle and
0.05 mW when deselected. Full load is four ports each issuing every cycle,
half updates, on the stream of section 5.4.

The top's grid is sized from its current. At full load the sign-off power
run ``argus_sf_signoff_2`` (commit ce06e1f, the first grid) gives 89.0 mW, of which 71.9 mW flows into the eight slices through their
M6 straps and 17.2 mW into the top's own cells. Those cells sit in the centre
(55.8 x 145.5 um) and the two channels, so the centre draws about 2.1 uW/um2,
about three times the slices' 0.74 uW/um2, and the clock trunk and link
stages put local peaks along the north channel. With 27 bumps a rail, each
bump carries about 4.7 mA.

The kit's upper layers are thin. M8 and M9 have 0.4 ohm a square and may be
at most 2 um wide, so a 1.6 um strap has 0.25 ohm/um, and 20 um of it drops
about 23 mV, or 3.4%, if one bump's current flows along it. Spreading that current from one feed
point into a mesh of single straps at 25 um took most of the first grid's
drop of 4.2% on VDD and 4.9% on VSS, which peaked at the clock root in the
north of the centre. The grid is therefore sized as below.

===========  =============================  =============================================
Layer        Straps                         Reason
===========  =============================  =============================================
M9           1.8 um, a pair every 12.5 um   2.25 times the metal of the first mesh, and
                                            a strap of each net under every 16 um pad
M8           1.8 um, a pair every 7.2 um    spreads the bump current across the die
M7           0.544 um, a pair every 10.8    lands on the slices' M6 straps; signal layer
M5 and M6    a pair every 5.4 um            half the kit's pitch over the centre and
                                            channels, for their density
M1 and M2    rails on every row
===========  =============================  =============================================

Each bump feeds every strap of its net under its pad along the pad's whole
length, as a bump does, where the first grid fed one point on one strap.
Each of these steps was judged on a copy of the routed database of run
``argus_sf_signoff_2`` with its grid replaced, by the sign-off's own IR
analysis script of that run pointed at the copy, before the layout was run
again (exploration runs ``ir_grid_1`` to ``ir_grid_4``, whose regridding
script and reports are not kept, so the figures below have no other record): feeding along the pad took the drop
from 4.2% to 3.0%, the M8 and M9 straps to 2.2%, and M5 and M6 at half
pitch to 1.3% on each rail. The whole run ``argus_sf_signoff_3`` (commit
c5987e2, layout ``top_route_15``) reads 1.25% on VDD and 1.17% on VSS. The
aim is at most about 1.5% on each rail, so that the figure holds when the
activity changes. The clock root stays at the north edge above the centre.
Its own power is 9.0 uW, about 13 uA, against 17.2 mW, about 25 mA, for the
top's cells (sign-off power table of run ``argus_sf_signoff_4``, on
``top_route_15`` of release 1.0), so the
spot is the region's, not the cell's, and no split of the root is needed.

The requirement itself is checked by ``make ir-budget``, which takes each
level's worst drop from its whole sign-off run at full-load power, scales it
by 1.25 and adds the levels. The result of run ``ir_budget_1`` (runs
``sf_slice_signoff_5`` and ``argus_sf_signoff_3``, on the layouts of
release 1.0) is listed below.

=====  ==========  ==========  ==========  ==========  ======  ======
Rail   Slice       Top         Slice       Top         Both    Limit
       full load   full load   x 1.25      x 1.25
=====  ==========  ==========  ==========  ==========  ======  ======
VDD    0.133%      1.247%      0.167%      1.559%      1.725%  3.0%
VSS    0.119%      1.168%      0.149%      1.460%      1.609%  3.0%
=====  ==========  ==========  ==========  ==========  ======  ======

Since the slice's power comes from its own testbench (10.39 mW against
8.69 mW), run ``ir_budget_4`` (runs ``sf_slice_signoff_8`` and
``argus_sf_signoff_6``) reads 0.151% and 1.260% on VDD, 1.764% in all, and
0.130% and 1.186% on VSS, 1.645% in all, on the same layouts. On release
1.1's layout (``top_route_18``, commit 7f0cb49), run ``ir_budget_5`` (runs
``sf_slice_signoff_12`` and ``argus_sf_signoff_10``) reads 0.151% and
1.059% on VDD, 1.513% in all at 1.25 times full load, and 0.130% and
1.015% on VSS, 1.431% in all.

12 Budgets
==========

The port budgets follow from the external delays. A request input has
714 - 285 - 21 = 408 ps inside, about 380 ps after OCV and the register's
setup. A response output has 714 - 355 - 21 = 338 ps inside, about 330 ps
after OCV. Each input is driven by a BUFx2 cell and each output drives 10 fF.

The main budgets are listed below.

=====================  ===============================================  =====================================
Item                   Target                                           Measured by
=====================  ===============================================  =====================================
clk_core setup         714 ps at SS, 21 ps uncertainty, 5% OCV          sign-off, flat timing script
request ports          285 ps outside, about 380 ps inside              sign-off
response ports         355 ps outside, about 330 ps inside              sign-off
register port          5.0 ns outside (50% of 10 ns)                    sign-off
slice link pins        430 ps outside, 263 ps inside                    slice sign-off, flat timing script
lookup latency         at most 10 cycles (8 far, 6 near)                testbench figure
                                                                        ``lookup_latency_cycles``
throughput             4 requests per cycle at full load                testbench figure
                                                                        ``requests_per_kcycle``, at least 4000
idle power             at most 15% of full-load standard-cell power     power script
quarter-load power     at most 35% (one port, quarter rate, lookups)    power script
gated flops            at least 92% (96% planned)                       netlist script
SLVT cells             at most 25%                                      netlist script
slice utilisation      62%                                              floorplan script
top channels           at most 12 um wide                               floorplan script
static IR              top 1.8%, slice 0.6% at full load                sign-off
=====================  ===============================================  =====================================

13 Cell counts
==============

The cells of each level were counted at the first synthesis at full size,
with ``BUCKETS`` at 16, and again at the latest synthesis (runs
``sf_slice_signoff_5`` and ``argus_sf_signoff_3``, commit c5987e2). The counts are
listed below with the planned sizes. The requirements' first estimates, 32,000
cells for the slice and 35,000 for the top, had assumed tens of cells per bit
in the merge logic. The planned sizes are corrected to the measured counts,
7,500 and 19,000 cells, and the sign-off limits set each level's count at
twice that, 15,000 for the slice and 38,000 for the top, so that a netlist
that grows is caught. The sign-off size check allows 1.5 times that count.
The sign-off limits also hold each level's die area to the outline of the
RTL freeze (section 15): at most 12,200 um2 for the slice and 127,100 um2
for the top. The outline does not grow during closure.

=============  ==========  ==============  ==============  ======  ========
Level          Planned     First count     Latest count    SRAMs   Flops
=============  ==========  ==============  ==============  ======  ========
``sf_slice``   7,500       7,504           7,500           4       1,872
``argus_sf``   19,000      17,470          19,418          0       7,217
block          79,000      77,502          79,418          32      22,193
=============  ==========  ==============  ==============  ======  ========

The slice is a quarter of the first estimate. Its merge logic is an AND-OR
per bit behind a two-way forward select, a few cells per bit where the
estimate had assumed tens, and the queues and registers are as planned. The
planned size of the block is therefore about 79,000 cells and 32 SRAMs. ``BUCKETS`` stays
at 16, because nothing calls for less. Nothing was added to reach a size.
The routed slice holds 8,420 cells with its clock tree and 254 hold buffers,
and 1,280 taps besides (run ``slice_route_5``), since its SRAM clock gates hang on the
root gate's output. With them two levels lower it held 12,242 and 4,105
(run ``slice_margin_1``).

14 Protocol models
==================

The request order and the slice pipeline are checked by two Murphi models
before the RTL. The order model has two ports, one core, one set and two
lines, the smallest size at which requests collide. In it a message that a
state does not expect is an error, and it checks that the filter is a
superset of the L2 contents in every state and that nothing deadlocks. The
pipeline model runs the slice cycle by cycle with its queue, the read,
merge and write stages, the write-data register and the forwarding, and only
the stalls and bypass of section 4. It checks the data and order of every
update and lookup. Their findings and the cases that they leave out are
given in this section once the models have run, and each counterexample
becomes a testbench case.

15 RTL freeze
=============

The RTL was frozen at commit 597dcc5. Three changes followed, each for a
sign-off report of the top: the reset bypass as one kit cell (3f3d288), the
counters' registered reset stage (7a4f7c7) and the scan links between the
slices (d1ca921). The outline is unchanged. The
outline that it is frozen with is the one derived in section 10.1.

==================  ===========================================
Item                Value
==================  ===========================================
Slice core          100.008 x 121.770 um, 12,178 um2, 62.2% placed
Die                 873.18 x 145.53 um, 127,074 um2
Aspect ratio        6.00:1
Channels            11.88 um north and south, 2.16 um between slices
Centre              55.84 um wide
==================  ===========================================

The last changes before the freeze and the report or review that called for
each are listed below.

=======  ============================================================  ==============================================
Commit   Change                                                        Reason
=======  ============================================================  ==============================================
822c0e4  the cfg reset's state reaches ``clk_core`` through its own    review case R13: the state shared a synchroniser
         reset synchroniser                                            with the toggles it qualifies
597dcc5  the response store reads zero at its unused pointer code      the top's equivalence proof stayed undecided on
                                                                       the undefined read
=======  ============================================================  ==============================================

A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, given in its commit.

16 ECO 1
========

The core enable mask of release 1.2 was added after sign-off as an ECO of
the top's routed layout, so that the signed-off design of release 1.1 stays
as it is. The RTL and the testbench of release 1.1 are unchanged, and make
still rebuilds its database. Release 1.3 changed its shift constraints
(section 9.1) and added one buffer on ``scan_en`` in its last repair, which
the ECO starts from. The ECO's
RTL and testbench changes are the patches in ``eco/``, which make applies to
a copy of the sources. The copy is synthesised with the release's script,
and the ECO's layout scripts (``flow/argus_sf_eco1``) change the routed 1.1
database, before fill, into the design of that netlist. The slice is not
changed.

The netlist change is the smallest that equals the patched RTL. The 66 new
registers (65 up to release 1.3) and their input cones are copied from the
patch netlist, each push net into an output queue gets one gate with its
mask bit, and the read path takes its new terms at the start registers' D
pins. No start cell is
moved or removed. The new cells are placed in free sites beside their
loads. Registers that launch into the other clock stand between their two
sides, because the register port and the response crossbar are about
420 um apart. The new registers are clocked from ungated leaves of their
own clock and stitched into the top's chains in their clock's shares, all
but the falling-edge stage of the register reset (section 8.1), which keeps
its plain flop and stays off the chains. Only
the touched nets are routed again. The layout is then extracted as
sign-off extracts it, repaired with every start cell locked, filled and
written out. The record of the ECO is ``runs/eco1_1.rst``.

Release 1.3 mends, in the ECO, the snapshot's reset levels of section 8.1.
Its RTL adds the stage ``cfg_rst_held`` as a new register, and the cones of
``core_reset_seen`` and of the held counters' gate take their stages by
three moved pins. The two that read the counters' stage do so through one
buffer beside it, because that stage also drives the counters' gates and
clears (``runs/reset_levels_1.rst``). Release 1.4 adds, in the same way,
the falling-edge stage ``enable_live`` in front of the load of
``CORE_ENABLE`` (``runs/core_enable_load_1.rst``).

The patched testbench sets random masks inside the first twelve runs, so
that the sign-off bench, the gate-level bench and the mutants see them. Its
mask checks by run are listed below (release 1.2.1).

==============================  ===============================================================
Run                             Mask checks
==============================  ===============================================================
``full_load``, ``quarter``,     random masks, also in the measured window; every response
``far_stream``                  carries the whole old or the whole new mask while
                                ``enable_busy`` is 1, and the new one after
``random_backpressure``,        random masks in random traffic; a write against a held port
``hazards``
``idle``, ``isolated``          a write with every gate closed, then lookups on every port
``latency``, ``registers``      a disabled core's allocations still in the filter once
                                enabled; in ``registers`` also the reset value, read-back,
                                upper bits and a write while busy
``reset_core``                  a core reset alone in each cycle of a write's handshake
``reset_cfg``                   a register reset alone in each cycle of a write's handshake,
                                and inside a write's transfer, with and without an open
                                handshake
``reset_both``                  both resets in each cycle of a handshake; ``enable_busy`` at
                                each of the first four edges after the register logic leaves
                                reset; both resets inside a write's transfer; gaps between
                                the resets on both sides of the bounds of section 7.3 of the
                                ports and registers document
==============================  ===============================================================

The ECO has its own sign-off configuration, ``signoff/argus_sf_eco1.toml``,
with the top's limits, a frozen table that holds the ports, pins, pin
order, outline and the place of every start cell to those of the 1.1
layout, and goals that bound the cells added and the nets routed again.
Each top path group keeps at least the lower of its 1.1 setup margin and
+30 ps at SS. The figures of sections 6 and 10 to 13 are those of release
1.1's layout unless they name a run of release 1.2; ECO 1 moved the top
registers' mean clock arrival from 379.7 to 380.0 ps at SS (``handoff_6``)
and the block's idle power ratio from 12.0 to 12.2 % (``power_block_7``). Both 1.2 runs read the slice
views of the router's extraction. On those of sign-off's extraction, in
release 1.2.1 (commit c656ea2), the ratio reads 12.3 % (``power_block_9``)
and the mean arrival stays 380.0 ps (``handoff_8``). Releases 1.3 and 1.4
laid the ECO out again, on a 1.1 layout that differs by one buffer, so those figures
of sections 6 and 10 to 13 that name runs of release 1.1 or 1.2 come from
the older layouts. On the layouts of release 1.4 (commit ccb4443) the ratio
reads 12.3 % (``power_block_11``) and the mean arrival 380.0 ps
(``handoff_10``).

