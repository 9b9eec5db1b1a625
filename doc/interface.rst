==============================
Argus-SF ports and registers
==============================

1 Function
==========

Argus-SF is a tagless snoop filter for one 16-core cluster. For each of the
512 sets of a core's L2 and for each of four hash functions it keeps 16
buckets of 16 sharer bits, one bit per core. Requesters send lookups,
allocations and evictions on four request ports. A lookup returns a 16-bit
probe vector on the response port with the same number, and updates return
nothing. The probe is a superset of the cores that hold the line, provided
the requesters keep the two rules of section 4.3.

The filter is split over eight slices by address. Each slice applies the
requests that address it in the order the block accepted them, over all four
ports, so the state of the filter is always that of the accepted requests
applied one at a time. Requests accepted in the same cycle count in port
order, port 0 first.

All request and response ports run on ``clk_core`` (1.4 GHz). The register
port is APB3 on ``clk_cfg`` (100 MHz), which is asynchronous to ``clk_core``.
``clk_core`` may stop while no request is in flight. It must run from the
assertion of ``rst_cfg_n`` until the register logic has left reset. Register
accesses still complete, and a handshake in progress completes once
``clk_core`` runs again.

This document describes release 1.4. Release 1.2 added the core enable mask
(register ``CORE_ENABLE``, bit ``STATUS.enable_busy`` and section 6.5) to
release 1.1 and raised ``ID.version`` to ``0x02``. Releases 1.3 and 1.4 keep
its ports and registers. Everything else is as in
release 1.1, whose design reads ``ID.version`` as ``0x01`` and has neither
the register nor the bit.

2 Ports
=======

The top-level ports are listed below, with ``<p>`` standing for port number
0 to 3. Budgets are the external delay of the port, taken from the clock edge
at the block's pin, as given by the block's requirements.

=====================  ===  =====  =================  =============  ==============
Port                   Dir  Width  Clock              Edge           External delay
=====================  ===  =====  =================  =============  ==============
``clk_core``           in   1                         north, centre
``rst_core_n``         in   1      asynchronous       north, centre
``req<p>_valid``       in   1      clk_core           north, centre  285 ps
``req<p>_data``        in   120    clk_core           north, centre  285 ps
``req<p>_ready``       out  1      clk_core           north, centre  285 ps
``rsp<p>_valid``       out  1      clk_core           south, centre  355 ps
``rsp<p>_data``        out  28     clk_core           south, centre  355 ps
``rsp<p>_ready``       in   1      clk_core           south, centre  355 ps
``clk_cfg``            in   1                         west
``rst_cfg_n``          in   1      asynchronous       west
``cfg_psel``           in   1      clk_cfg            west           5.0 ns
``cfg_penable``        in   1      clk_cfg            west           5.0 ns
``cfg_pwrite``         in   1      clk_cfg            west           5.0 ns
``cfg_paddr``          in   8      clk_cfg            west           5.0 ns
``cfg_pwdata``         in   32     clk_cfg            west           5.0 ns
``cfg_prdata``         out  32     clk_cfg            west           5.0 ns
``cfg_pready``         out  1      clk_cfg            west           5.0 ns
``cfg_pslverr``        out  1      clk_cfg            west           5.0 ns
``test_mode``          in   1      static             west
``scan_en``            in   1      clk_core in shift  west           5.0 ns
``scan_in``            in   8      clk_core in shift  west           5.0 ns
``scan_out``           out  8      clk_core in shift  west           5.0 ns
=====================  ===  =====  =================  =============  ==============

Every output is driven straight from a register. ``req<p>_ready`` does not
depend on ``req<p>_valid``, and ``rsp<p>_ready`` passes through one level of
logic to the output queue's head register and pointers. In functional mode
``test_mode`` and ``scan_en`` must be held at 0.

3 Payloads
==========

3.1 Request
-----------

The request payload ``req<p>_data`` has the fields below.

=========  =======  =====  ==================================================
Field      Bits     Width  Use
=========  =======  =====  ==================================================
``addr``   119:82   38     line address
``core``   81:78    4      requesting core
``op``     77:76    2      operation (section 4)
``occ``    75:12    64     bucket occupancy vector, evictions only
``tag``    11:0     12     returned with the response, lookups only
=========  =======  =====  ==================================================

The address is split as follows.

==============  =====  ==========================================
Address bits    Width  Use
==============  =====  ==========================================
``addr[2:0]``   3      slice (S0 to S7)
``addr[8:3]``   6      set inside the slice
``addr[37:9]``  29     hash input
==============  =====  ==========================================

Bit ``occ[16h+k]`` is the core's bit for bucket k of hash h. Fields that an
operation does not use are ignored.

3.2 Response
------------

The response payload ``rsp<p>_data`` has the fields below.

=========  =======  =====  ==================================================
Field      Bits     Width  Use
=========  =======  =====  ==================================================
``probe``  27:12    16     one bit per core, bit c for core c
``tag``    11:0     12     tag of the lookup
=========  =======  =====  ==================================================

4 Operations
============

4.1 Operation codes
-------------------

The operations and their effect on the filter are listed below. Bucket
``b_h`` is the bucket that hash h selects for the request's address
(section 4.2). Each update acts on the set given by ``addr[8:3]`` in slice
``addr[2:0]``.

====  ==========  ===========================================================  ========
Code  Operation   Effect                                                       Response
====  ==========  ===========================================================  ========
0     lookup      ``probe[c]`` = AND over h of bit c of bucket ``b_h``         yes
1     allocate    bit ``core`` of bucket ``b_h`` is set, for every h           none
2     evict       bit ``core`` of bucket k of hash h := ``occ[16h+k]``         none
3     reserved    dropped, sets ``STATUS.reserved_error``                      none
====  ==========  ===========================================================  ========

An eviction rewrites the whole column of ``core`` in the set, for all four
hashes and all 16 buckets, and does not use ``addr[37:9]``. The bits of other
cores are never changed by an update. The probe includes the requester's own
bit. When ``CTRL.broadcast`` is 1, every probe is ``16'hFFFF`` (section 6.4).

A reserved operation is accepted like any other request. It does not reach
the filter, takes no place in the order of any slice, produces no response
and is not counted in ``LOOKUP_COUNT`` or ``UPDATE_COUNT``.

4.2 Bucket selection
--------------------

Bit r of the bucket index ``b_h`` is the parity of ``HASH_MATRIX[h][r] &
addr[37:9]``, for h and r from 0 to 3. The 16 rows are given in the
specification, section 3.2. The probe of a lookup after an allocation of the
same line by core c always has bit c set, and other lines can set it too.

4.3 Requester rules
-------------------

The block keeps a correct superset only when the requesters follow two rules:

1. The allocation of a line is presented, and accepted by the block, before
   the fill of that line can complete. The occupancy vector of an eviction
   covers every other line of the core in that set that has been allocated
   and not yet evicted, including lines whose fill is still in flight. A fill
   and the eviction of its victim then give the same result in either order.
2. A core presents its next update to a set only after the block has accepted
   its previous update to that set, on whatever port.

A vector built only from the lines that the L2 already holds leaves out a
line whose fill is in flight. The eviction then clears that line's bit in
every bucket that holds no other line of the core, and a lookup of the line
misses the core that is filling it.

If rule 2 is broken by two updates of one core to one set in the same cycle,
they are applied in port order.

5 Transfers
===========

5.1 Handshake
-------------

A transfer takes place at a rising edge of ``clk_core`` at which both valid
and ready are 1. ``req<p>_valid`` may rise or fall at any time, and the block
does not need it held. Once ``rsp<p>_valid`` is 1, it stays 1 and
``rsp<p>_data`` stays unchanged until the transfer takes place.

Every response port must eventually accept each response presented to it,
without waiting for a request to be accepted on any port or for a response
on another port. A requester that cannot take responses until such an event
must first reserve room for the responses of all its outstanding lookups.
A response that cannot leave holds back the responses behind it and, in the
end, the request ports (section 8.2), so a requester that breaks this rule
can wait for the block while the block waits for it.

5.2 Throughput
--------------

Each request port accepts one request per cycle while its input queue (4
entries) has room. A slice takes one lookup per cycle, or one update every two
cycles, mixed freely. The block accepts four requests per cycle on the
full-load stream, in which port p at cycle t addresses slice (2p + t) mod 8
and half the requests are updates. With slices drawn at random, requests wait
behind the head of their input queue and the block accepts about 2.85
requests per cycle. This is expected behaviour. Each response port delivers up to one
response per cycle.

5.3 Latency
-----------

Latency is counted from the edge that accepts a lookup to the edge after
which ``rsp<p>_valid`` is 1, without contention. It is 8 cycles for slices S0,
S1, S6 and S7 and 6 cycles for S2 to S5. The specification's limit is 10
cycles. With ``rsp<p>_ready`` held at 1 the response transfer takes place one
edge later.

Responses on one port return in acceptance order for lookups to the same
slice. Responses from different slices can return in any order, and the tag
tells them apart.

5.4 Start-up
------------

The filter is cleared after every core reset. ``req<p>_ready`` stays 0 until
every slice has cleared its banks, which takes about 70 ``clk_core`` cycles
and at most 80 from the release of ``rst_core_n``. ``STATUS.init_done``
follows.

6 Registers
===========

The register port is APB3 with an 8-bit byte address and 32-bit data. The
registers are listed below.

=============  ====================  =======================================
Address        Name                  Content
=============  ====================  =======================================
``0x00``       ``ID``                identification
``0x04``       ``CTRL``              control
``0x08``       ``STATUS``            status and error
``0x0C``       ``SNAPSHOT``          counter snapshot
``0x10 + 8p``  ``LOOKUP_COUNT[p]``   lookups accepted on port p
``0x14 + 8p``  ``UPDATE_COUNT[p]``   updates accepted on port p
``0x30``       ``CORE_ENABLE``       cores that probes may name (release 1.2)
=============  ====================  =======================================

The bits of each register are listed below. RO bits ignore writes without
error, and bits not listed read 0. The reset domain is the reset that sets
the bit to its reset value.

=================  ======  ===================  ======  ===========  ====================================================
Register           Bits    Field                Access  Reset value  Reset domain
=================  ======  ===================  ======  ===========  ====================================================
``ID``             31:16   ``code``             RO      ``0x5346``   constant
``ID``             15:8    ``version``          RO      ``0x02``     constant
``ID``             7:0     ``buckets``          RO      ``16``       constant
``CTRL``           0       ``broadcast``        RW      0            ``rst_cfg_n``
``STATUS``         0       ``init_done``        RO      0            ``rst_core_n``
``STATUS``         1       ``core_reset_seen``  RO      1            ``rst_core_n``
``STATUS``         2       ``reserved_error``   RW1C    0            ``rst_core_n`` (not ``rst_cfg_n``)
``STATUS``         3       ``snapshot_busy``    RO      0            ``rst_cfg_n`` and ``rst_core_n`` together
``STATUS``         4       ``clear_busy``       RO      0            ``rst_cfg_n`` and ``rst_core_n`` together
``STATUS``         5       ``enable_busy``      RO      0            ``rst_cfg_n`` and ``rst_core_n`` together
``SNAPSHOT``       0       ``start``, ``busy``  W1, RO  0            ``rst_cfg_n`` and ``rst_core_n`` together
``LOOKUP_COUNT``   31:0    ``count``            RO      none         value of the last snapshot
``UPDATE_COUNT``   31:0    ``count``            RO      none         value of the last snapshot
``CORE_ENABLE``    15:0    ``enable``           RW      ``0xFFFF``   ``rst_cfg_n`` and ``rst_core_n`` together
=================  ======  ===================  ======  ===========  ====================================================

The full ``ID`` value is ``0x53460210``. ``init_done`` is 1 when every slice
has cleared its banks. ``core_reset_seen`` is 1 from a core reset until the
next snapshot completes in the core clock domain. ``reserved_error`` is set
by every accepted reserved operation and cleared as described in section 6.3.
It is set at the ``clk_core`` edge after the one that accepts the reserved
operation.
Reading ``SNAPSHOT`` returns ``busy`` in bit 0, the same value as
``STATUS.snapshot_busy``.

The counters are kept in the ``clk_core`` domain. Each is 32 bits wide,
wraps, and is cleared by a core reset. ``LOOKUP_COUNT[p]`` counts lookups
accepted on port p and ``UPDATE_COUNT[p]`` counts allocations and evictions.
Reserved operations are not counted. The registers return the values of the
last completed snapshot and are valid only while ``SNAPSHOT.busy`` reads 0.

Every address not in the map, including addresses with ``cfg_paddr[1:0]``
not zero, is unmapped. A read of an unmapped address returns 0 with
``cfg_pslverr`` at 1, and a write to it is ignored with ``cfg_pslverr`` at 1.

6.1 Transfer timing
-------------------

``cfg_pready``, ``cfg_prdata`` and ``cfg_pslverr`` come from registers.
``cfg_pready`` rises at the edge that ends the setup phase and falls at the
next edge, so every transfer has exactly one access cycle and no wait state.
A write takes effect, and read data is loaded, at the edge at which
``cfg_pready`` rises. ``cfg_prdata`` and ``cfg_pslverr`` are valid while
``cfg_pready`` is 1. Back-to-back transfers take two ``clk_cfg`` cycles each.

``cfg_pready`` is 0 while the register logic is in reset. A transfer whose
setup phase falls inside the reset is completed once the logic leaves reset,
with wait states until then. A transfer whose access phase is cut by the
reset is completed again in the same way, so a write takes effect a second
time.

6.2 Counter snapshot
--------------------

Software takes a snapshot as follows:

1. Read ``SNAPSHOT`` until ``busy`` is 0.
2. Write 1 to ``SNAPSHOT`` bit 0. ``busy`` reads 1 from the edge at which the
   write takes effect.
3. Read ``SNAPSHOT`` until ``busy`` is 0, which takes at most 4 ``clk_cfg``
   cycles while ``clk_core`` runs.
4. Read ``STATUS`` and the eight counters.

All eight counters are copied at the same ``clk_core`` edge. The copy holds
every request accepted up to the first ``clk_core`` edge after the write takes
effect, and none accepted at the fourth ``clk_core`` edge after it or later.
A write of 1 to ``SNAPSHOT`` while ``busy`` is 1 is ignored. If
``STATUS.core_reset_seen`` reads 1 in step 4, a core reset has happened since
the last completed snapshot. In that case the counters may still hold the
previous snapshot, and a new snapshot must be taken.

6.3 Error clear
---------------

``reserved_error`` is kept in the ``clk_core`` domain, so a register reset
does not clear it. Software clears it as follows:

1. Read ``STATUS`` until ``clear_busy`` is 0.
2. Write ``STATUS`` with bit 2 at 1. ``clear_busy`` reads 1 from the edge at
   which the write takes effect. Other written bits are ignored.
3. Read ``STATUS`` until ``clear_busy`` is 0, which takes at most 8
   ``clk_cfg`` cycles while ``clk_core`` runs.

A write of 1 to bit 2 while ``clear_busy`` is 1 is ignored. A write of 1 when
the flag is already 0 still runs the clear. A change of ``init_done``,
``core_reset_seen`` or ``reserved_error`` in the ``clk_core`` domain is seen
by a ``STATUS`` read whose data is loaded 3 ``clk_cfg`` edges later or after.

6.4 Broadcast
-------------

When ``CTRL.broadcast`` is 1, every response carries a probe of
``16'hFFFF`` and keeps its tag. Updates still change the filter. The setting
is applied where a response enters its output queue. Every lookup accepted
after the edge at which the write to ``CTRL`` takes effect gets the new
setting. A response presented on the port before that edge keeps the probe
it has. Responses in between can carry either. The core enable mask of
section 6.5 is applied after broadcast, so a disabled core is not named under
broadcast either.

6.5 Core enable
---------------

``CORE_ENABLE.enable[c]`` at 0 removes core c from every probe. A core that
is powered down must not be named in probes, because a snoop to it wakes its
power domain. The mask is applied where a response enters its output queue,
after broadcast: the probe of a response pushed into an output queue is
``(broadcast ? 16'hFFFF : probe) & mask``, where ``mask`` is the applied
mask in the ``clk_core`` domain. The tag and the port are unchanged.
Updates are not masked, so allocations and evictions of a disabled core
still change the filter. The filter bits of a disabled core stay in place
and give only false positives once the core returns.

Software powers core c down as follows:

1. Flush the L2 of core c.
2. Read ``STATUS`` until ``enable_busy`` is 0.
3. Write ``CORE_ENABLE`` with bit c at 0 and the other bits as they are.
4. Read ``STATUS`` until ``enable_busy`` is 0.
5. Power core c down.

Software brings core c back as follows. With the core powered up and not yet
running, it reads ``STATUS`` until ``enable_busy`` is 0, writes
``CORE_ENABLE`` with bit c at 1, reads ``STATUS`` until ``enable_busy`` is 0,
and then lets the core run. The probes then cover the core's first lines.

The value crosses to ``clk_core`` as held data under a toggle handshake. The
cycles of one write are listed below. Edge W is the ``clk_cfg`` edge at which
the write takes effect, and edge A is the ``clk_core`` edge at which the new
value is applied.

==========================================  ===================================================
Edge                                        Event
==========================================  ===================================================
W                                           ``CORE_ENABLE`` takes the written value,
                                            ``enable_busy`` reads 1, the request toggles
third or fourth ``clk_core`` edge after W   edge A: all 16 bits of the mask are applied at once
A                                           the last push that carries the old mask
A + 1                                       the first push that carries the new mask. Each
                                            output queue's drain count is loaded with the
                                            number of responses in it
A + 2 and later                             each response that left an output queue at the
                                            edge before lowers that queue's count by 1
first edge from A + 2 at which every        the acknowledge toggles
drain count is 0
second or third ``clk_cfg`` edge after the  ``enable_busy`` reads 0
acknowledge
==========================================  ===================================================

Each response carries either the whole old mask or the whole new one, never a
mix of the two. Every response that is presented on a response port after
``enable_busy`` reads 0 carries the new mask, since the responses pushed with
the old mask have all left their queues by then. With every response port
taking one response per cycle, ``enable_busy`` reads 0 within 4 ``clk_cfg``
cycles of the write. A response port held at ``rsp<p>_ready`` = 0 holds
``enable_busy`` at 1 for as long as an old response waits in its queue, so
the busy time has no bound of its own. Once the last response pushed with
the old mask has left its queue, ``enable_busy`` reads 0 within 4
``clk_cfg`` cycles, because the drain count falls two ``clk_core`` edges
after the pop, the acknowledge toggles at the edge after, and the
acknowledge then crosses a two-flop synchroniser into ``clk_cfg``. Neither
reset alone lengthens these bounds (section 8.4).

A write to ``CORE_ENABLE`` while ``enable_busy`` is 1 is ignored, without an
error. Bits 31:16 read 0 and ignore writes. A read returns the last written
value, also while the handshake is still busy.

7 Resets
========

7.1 Each reset alone
--------------------

The behaviour of each reset alone is listed below. Both resets are asserted
asynchronously and released synchronously inside the block.

===============  ================================================  ================================================
Item             ``rst_core_n`` alone                              ``rst_cfg_n`` alone
===============  ================================================  ================================================
Minimum length   8 ``clk_core`` cycles                             4 ``clk_cfg`` cycles
Filter           cleared by the sweep after release                unchanged
Requests         in flight are lost, no responses return           continue
Request ports    ``req<p>_ready`` 0 until the sweep ends           unchanged
Response ports   ``rsp<p>_valid`` 0                                unchanged
Counters         cleared                                           unchanged
CTRL             unchanged                                         0
STATUS           ``init_done`` 0, ``core_reset_seen`` 1,           ``reserved_error`` and ``init_done`` unchanged
                 ``reserved_error`` 0
Snapshot         a snapshot in progress completes, possibly with   no snapshot starts, one in progress may or
                 the previous values                               may not complete (section 8.4)
Error clear      a clear in progress completes                     a clear in progress may or may not take effect
Register port    continues                                         ``cfg_pready`` 0 during the reset
Core enable      ``CORE_ENABLE`` and the applied mask unchanged,   ``CORE_ENABLE`` and the applied mask unchanged,
                 so a disabled core is not named under broadcast   a write in progress completes (section 8.4)
                 either. A drain in progress ends, since the
                 output queues are emptied (section 8.4)
===============  ================================================  ================================================

The minimum lengths are derived in the specification, section 8.3. Shorter
pulses are not supported. The filter is cleared by a core reset, so a core
reset must come with the invalidation of every core's L2.

7.2 Port behaviour at a reset
-----------------------------

``req<p>_ready`` is the AND of its register and the synchronised core
reset, which falls as soon as ``rst_core_n`` is asserted. No request is
therefore accepted at any edge while the core logic is in reset, the first
edge after the assertion included. ``cfg_pready`` is gated the same way by the
synchronised register-port reset. A response presented at the first
``clk_core`` edge after ``rst_core_n`` is asserted can still be taken by the
requester, and is correct for its lookup. From the second edge on,
``rsp<p>_valid`` is 0.

After ``rst_core_n`` is released, the first request can be accepted at the
first edge at which ``req<p>_ready`` is 1 (section 5.4). After ``rst_cfg_n``
is released, the register logic leaves reset within 3 ``clk_cfg`` edges, and
a transfer started in the first cycle completes then.

7.3 Both resets together
------------------------

The two resets can be asserted together, in either order and with any
overlap. Each then has the effect listed for it alone. After both,
``CTRL`` is 0, the counters are 0 and ``core_reset_seen`` is 1. No
snapshot starts by itself.

``CORE_ENABLE`` and the applied mask return to ``16'hFFFF`` only when the two
resets are asserted together, which the block decides in the ``clk_core``
domain: the resets count as together when at some ``clk_core`` edge the
synchronised ``rst_core_n`` and the block's copy of ``rst_cfg_n`` in
``clk_core`` are both asserted. Each is asserted as soon as its port is.
The synchronised ``rst_core_n`` is released at the second or third
``clk_core`` edge after the port's release. The copy of ``rst_cfg_n`` is
released at the second or third ``clk_core`` edge after the register logic
leaves reset, which is the second or third ``clk_cfg`` edge after the port's
release. The outcome by the time between the two ports is listed below.

==================================================  ===========================================
Time between the ports                              Outcome
==================================================  ===========================================
overlap of any length                               together
``rst_cfg_n`` asserted less than 1 ``clk_core``     together
cycle after the release of ``rst_core_n``
``rst_core_n`` asserted less than 1 ``clk_cfg``     together
cycle after the release of ``rst_cfg_n``
``rst_cfg_n`` asserted more than 3 ``clk_core``     never together: each reset has only its own
cycles after the release of ``rst_core_n``          effect (section 7.1)
``rst_core_n`` asserted more than 3 ``clk_cfg``     never together: each reset has only its own
cycles plus 4 ``clk_core`` cycles after the         effect (section 7.1)
release of ``rst_cfg_n``
a gap between these bounds                          either
==================================================  ===========================================

The bounds follow from the two synchronisers: the first edge at which the
released reset reads inactive comes at least 1 cycle of its clock after
the release, and at most 3 cycles after it.

At the edge after such an edge the applied mask becomes ``16'hFFFF``, and
the ``clk_core`` side reports the reset to the register side through a
four-phase handshake.
Until the register side has taken the report, the ``clk_core`` side applies
no new value.
``CORE_ENABLE`` becomes ``16'hFFFF`` at the third or fourth ``clk_cfg`` edge
after the first such edge. ``enable_busy`` reads 1 from the edge before that
until the report has been taken back, and falls at most 10 ``clk_cfg``
cycles after the later of the two releases. Writes to ``CORE_ENABLE`` in
that time are ignored. A write that was in progress is dropped if its value
was not yet applied.

When the two resets overlap by 2 ``clk_core`` cycles or more, the report
reaches the register side before its logic leaves reset. The register side
answers it only from the first ``clk_cfg`` edge after its logic leaves
reset, which is also the edge at which a transfer held in its setup phase
through the reset completes (section 6.1). The answer then crosses two
synchroniser stages into ``clk_core``, the report's withdrawal crosses two
stages back, and the answer falls at the edge after that. ``enable_busy``
therefore reads 1 in every ``STATUS`` read whose data is loaded at one of
the first four ``clk_cfg`` edges after the register logic leaves reset.

With a shorter overlap, or with a gap that counts as together, the report
can reach the register side after its logic has left reset. ``enable_busy``
can then read 0 before it reads 1, and a write taken in between is
overwritten by ``16'hFFFF`` when the report arrives. In every case
``CORE_ENABLE`` and the applied mask end at ``16'hFFFF``. Software therefore
waits 10 ``clk_cfg`` cycles after the later release and reads
``enable_busy`` as 0 before it writes.

8 Concurrency
=============

8.1 Requests to one set or slice
--------------------------------

The outcome wherever requests meet on one set, one slice or one queue is
listed below.

=================================================  ================================================================
Case                                               Outcome
=================================================  ================================================================
Several ports address one set in one cycle         applied in port order, port 0 first. A lookup sees the updates
                                                   of lower-numbered ports in that cycle and not those of higher.
Requests to one set in consecutive cycles          applied in acceptance order. A lookup sees every update
                                                   accepted before it.
Requests to different sets of one slice            applied in acceptance order. Results are as for separate
                                                   slices, only the timing changes.
Lookup against an allocation of the same line      the probe has the allocating core's bit if the allocation was
                                                   accepted first. Otherwise the probe is computed without it.
Fill against the eviction of its victim            same result in either order under rule 1 of section 4.3.
Two updates of one core to one set, one cycle      applied in port order (this breaks rule 2).
Reserved operation among other requests            no effect on them, on the filter or on their order.
Responses to one port from one slice               returned in acceptance order.
Responses to one port from different slices        order is free.
Responses ready for one port from several slices   taken round-robin over the slices (section 8.5).
=================================================  ================================================================

8.2 Back-pressure and blocking
------------------------------

A response port held at ``rsp<p>_ready`` = 0 fills its output queue (4
entries). Responses for that port then wait at the head of each slice's
response buffer (8 entries), and responses for other ports behind them wait
too. A slice whose buffer credits are used up stops at its next lookup, and
updates behind that lookup wait with it. Its request queue then fills, and
request ports whose queue head addresses that slice stop accepting. No
response is lost or reordered against the rules of section 8.1. The block
cannot deadlock while every response port keeps the rule of section 5.1.

Each input queue is in order. A request waiting for a slice that has no
request credit holds back later requests of the same port to other slices.

8.3 Register writes against traffic
-----------------------------------

The outcome of a register access that meets traffic is listed below.

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
Write to ``CTRL.broadcast``                         as in section 6.4
Snapshot while requests are accepted                as in section 6.2, with all eight counters copied at one
                                                    ``clk_core`` edge
Reserved operation during an error clear            the flag ends at 1 if the operation is accepted at or after
                                                    the ``clk_core`` edge that clears it, because a set wins
                                                    over a clear in the same cycle. It ends at 0 if the
                                                    operation was accepted before the clear was written.
Write of 1 to ``SNAPSHOT`` or ``STATUS`` bit 2      ignored while the handshake is busy
Write to ``CORE_ENABLE``                            as in section 6.5. A response in an output queue keeps the
                                                    probe it was pushed with, because a presented response
                                                    must not change. A response pushed up to edge A carries
                                                    the old mask, and one pushed later the new mask.
Write to ``CORE_ENABLE`` while ``enable_busy`` is   ignored, without an error
1
==================================================  ===========================================================

An operation accepted between the write and the completion of the clear can
leave the flag at either value, and the next ``STATUS`` read after
``clear_busy`` reads 0 shows which.

8.4 Handshakes against resets
-----------------------------

The outcome of a reset that meets a handshake between the clocks is listed
below.

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
``rst_core_n`` during a snapshot                    the snapshot completes. The counters hold either the new
                                                    copy or the previous one, and ``core_reset_seen`` reads 1
                                                    unless the copy was made after the reset.
``rst_core_n`` during an error clear                the clear completes and the flag is 0 until the next
                                                    reserved operation.
``rst_cfg_n`` during a snapshot                     the snapshot may or may not be taken. ``busy`` reads 1
                                                    until the acknowledge has returned. ``busy`` can read 1
                                                    for up to 8 ``clk_cfg`` cycles after the reset. The
                                                    counters then show either the new copy with
                                                    ``core_reset_seen`` at 0, or the previous snapshot with
                                                    ``core_reset_seen`` unchanged.
``rst_cfg_n`` after a completed snapshot            no snapshot starts, whatever the toggles hold, and also
                                                    after a core reset. The counters keep the last completed
                                                    snapshot and ``core_reset_seen`` keeps its value.
``rst_cfg_n`` during an error clear                 the clear may or may not take effect. ``clear_busy`` can
                                                    read 1 for up to 8 ``clk_cfg`` cycles after the reset.
``rst_core_n`` during a ``CORE_ENABLE`` write       the write completes. The value is applied in reset too,
                                                    at the same edge as without the reset. The drain counts
                                                    are 0 from the first edge in reset, so the acknowledge
                                                    follows, and responses presented after the reset carry
                                                    the new mask.
``rst_cfg_n`` during a ``CORE_ENABLE`` write        the write completes. ``CORE_ENABLE``, the request and the
                                                    synchronisers keep their values through the reset, the
                                                    value is applied and ``enable_busy`` reads 0 once the
                                                    acknowledge has returned, within the bounds of section 6.5
                                                    counted from edge W. A ``STATUS`` read shows it from the
                                                    first edge after the register logic leaves reset.
``rst_cfg_n`` inside a ``CORE_ENABLE`` write's      asserted in the setup phase, before ``cfg_pready`` rises:
transfer                                            the transfer completes at the first ``clk_cfg`` edge after
                                                    the register logic leaves reset (section 6.1), and the
                                                    write takes effect there like any other. It is ignored if
                                                    ``enable_busy`` is 1, and otherwise starts the handshake
                                                    of section 6.5 with the written value. Asserted in the
                                                    last half cycle before the edge that ends the setup
                                                    phase, the reset can also let the write take effect whole
                                                    at that edge, as in the row above, so that the completion
                                                    after the reset finds ``enable_busy`` at 1 or writes the
                                                    same value again. ``CORE_ENABLE`` and the applied mask
                                                    end at the written value in every case.
both resets during a ``CORE_ENABLE`` write          the write is dropped if the mask was not yet applied, and
                                                    both ``CORE_ENABLE`` and the mask end at ``16'hFFFF`` in
                                                    every case (section 7.3).
both resets inside a ``CORE_ENABLE`` write's        the transfer completes as for ``rst_cfg_n`` alone. With an
transfer                                            overlap of 2 ``clk_core`` cycles or more the write is
                                                    ignored, because ``enable_busy`` is then 1 (section 7.3).
                                                    A write that took effect at the end of the setup phase is
                                                    one during both resets, as in the row above.
                                                    ``CORE_ENABLE`` and the mask end at ``16'hFFFF`` in every
                                                    case.
==================================================  ===========================================================

8.5 Response arbitration
------------------------

Each response port serves the slices round-robin. While k slices hold
responses for port p, a slice is granted port p again only after every other
of those k slices has been granted it once. The output queue of port p can
hold up to four responses that were granted before the waiting set was
formed, and these come first.

9 Test ports
============

The modes are set by two ports, as listed below. Capture (``test_mode`` at 1,
``scan_en`` at 0) is not a timed mode.

============  =============  ===========  ======================================
Mode          ``test_mode``  ``scan_en``  Clocks
============  =============  ===========  ======================================
functional    0              0            ``clk_core`` 1.4 GHz, ``clk_cfg`` 100 MHz
shift         1              1            both at 100 MHz from the tester, in phase
============  =============  ===========  ======================================

Every flop except the two reset synchronisers and the falling-edge stage of
the register reset in the ``CORE_ENABLE`` load is on a scan chain. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]`` through the top and chain k of
every slice. Chains invert in places, because the ASAP7 scan flop has an
inverting output. The length and polarity of each chain are taken from the
stitched netlist. In ``test_mode`` the reset ports drive the block's resets
directly. Three register stages of the reset path are then bypassed (the two
stages of the ``clk_core`` reset synchroniser and the reset register in each
slice), so with ``test_mode`` at 1 and ``scan_en`` at 0, ``req<p>_ready``
rises exactly three ``clk_core`` cycles sooner after the release of
``rst_core_n`` than it does in functional mode. This mode is used only to
test the bypass. Scan chains exist only in the netlist, and the RTL ties
``scan_out`` to 0.

10 Slice link
=============

10.1 Ports
----------

The slice link is internal. It joins the top's crossbars to each of the eight
``sf_slice`` instances. The slice ports are listed below.

===============  ===  =====  ===========  ======  ===================================
Port             Dir  Width  Clock        Edge    Source or sink in the slice
===============  ===  =====  ===========  ======  ===================================
``clk_core``     in   1                   north   root clock gate and ungated flops
``rst_n``        in   1      clk_core     north   reset flop, synchronous, active low
``req_valid``    in   1      clk_core     north   slice input register
``req_data``     in   76     clk_core     north   slice input register
``req_credit``   out  1      clk_core     north   credit pulse flop
``rsp_valid``    out  1      clk_core     south   probe register
``rsp_data``     out  30     clk_core     south   probe register
``rsp_credit``   in   1      clk_core     south   response credit counter
``init_done``    out  1      clk_core     south   flop on the ungated clock
``test_mode``    in   1      static       north   reset bypass
``scan_en``      in   1      clk_core     north   clock gate test enable
``scan_in``      in   8      clk_core     north   chain starts (lockup latches)
``scan_out``     out  8      clk_core     south   chain ends
===============  ===  =====  ===========  ======  ===================================

10.2 Link payloads
------------------

The request word ``req_data`` has the fields below.

===========  =======  =====  ==================================================
Field        Bits     Width  Use
===========  =======  =====  ==================================================
``op``       75:74    2      0 lookup, 1 allocate, 2 evict
``core``     73:70    4      requesting core
``set``      69:64    6      ``addr[8:3]``
``payload``  63:0     64     ``occ`` for an eviction, otherwise as below
===========  =======  =====  ==================================================

For a lookup or an allocation the payload has the fields below.

===========  =======  =====  ==================================================
Field        Bits     Width  Use
===========  =======  =====  ==================================================
zero         63:43    21     0
``hash``     42:14    29     ``addr[37:9]``
``tag``      13:2     12     request tag
``port``     1:0      2      request port, returned with the response
===========  =======  =====  ==================================================

The response word ``rsp_data`` has ``probe`` in bits 29:14, ``tag`` in bits
13:2 and ``port`` in bits 1:0. The slice never receives operation 3.

10.3 Link protocol
------------------

The link uses credits in both directions. The top holds 8 request credits per
slice, one per entry of the slice queue, and sends a request only when it has
one. The slice returns one ``req_credit`` pulse of one cycle for every request
it issues to its banks, including a request that bypasses the queue. The slice
holds 8 response credits, one per entry of the top's response buffer for that
slice, and issues a lookup only when it has one. The top returns one
``rsp_credit`` pulse for every entry that leaves that buffer. Every credit
count is at its reset value of 8 whenever the block is idle.

``init_done`` is 0 from reset until the slice has written zeros to all 64
words of its four banks. The slice accepts requests on the link while
``init_done`` is 0 and issues them after it rises. The top does not send
requests before ``init_done`` is 1 because its request ports are not ready.

Slices S0, S1, S6 and S7 are far slices. Their link has one register stage in
each direction, on valid, data and credit, which adds one cycle each way and
no other change. S2 to S5 have no stage.

10.4 Slice reset and start-up
-----------------------------

The slice's ``rst_n`` is synchronous and active low. The slice registers it
once, in its reset flop on the ungated clock, and the slice is in reset at
every edge at which that flop holds 0. In ``test_mode`` the flop is bypassed
and the slice is in reset at every edge at which ``rst_n`` is 0. The edges
below are rising edges of ``clk_core``, and edge R is the first edge after a
reset at which ``rst_n`` is sampled at 1.

=========================  =============================  =============================
Item                       ``test_mode`` 0                ``test_mode`` 1
=========================  =============================  =============================
Slice in reset up to       edge R, included               edge R - 1, included
Sweep writes sets 0 to 63  edges R + 1 to R + 64          edges R to R + 63
``init_done`` 1 after      edge R + 64                    edge R + 63
First issue possible at    edge R + 65                    edge R + 64
=========================  =============================  =============================

``rst_n`` must be 0 at 3 consecutive edges at least. That is the slice's part
of the count of the specification, section 8.3: the reset flop, then the
ungated flops and the root gate's reset hold, then the flops behind the root
gate. The top's synchronised reset is always far longer.

A reset discards every request held in the slice and every lookup in its
pipeline. No credit pulse and no response leaves the slice for them after the
edge that resets it, and both credit counts return to 8, so the top resets its
own counts at the same time. A request presented at an edge at which the
slice is in reset is not taken. A request presented at the first edge at
which ``rst_n`` is sampled at 0 is taken into the input register and
discarded with the rest at the next edge. From the first edge after the
reset, requests are taken and held, and the first of them issues at the
first edge at which issue is possible (table above), when a credit allows.
