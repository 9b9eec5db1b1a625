========================
Top placement, first run
========================

1 Run
=====

The top at full size, synthesized and placed on the strip with eight slice
macros from a provisional slice abstract (114 x 146 um, the plan's size,
before the slice was laid out). Run ``top_place_1``.

2 Paths and congestion
======================

With LVT and RVT cells, placed setup was -4.4 ps (TNS -23.9 ps), but only
after repair had swapped about 6,000 cells to LVT. With RVT cells alone it
was -169 ps (TNS -96 ns). The worst path ran from ``req2_data[82]`` (a slice
select bit) through the slice decode and a full adder, which found each
port's place among the same-cycle pushes, to an order-queue entry of
``u_req_xbar``: 532 ps of logic against about 380 ps after the 285 ps input
budget. The response credit path through the response crossbar's
arbitration missed by about 170 ps in RVT.

Global route overflowed by 170 (M4 93, M2 45, M6 30), 107 of 111 spots in
the north channel, the tightest at the corner of the centre and S3, which
the plan had named as a risk. Full-width M6 straps in the channel gave 660
before they were thinned.

3 Fix
=====

The RTL was changed without changing latency, order or ports. The order
queue now stores one row of port bits per acceptance cycle, served lowest
port first, so no position adder is needed. The input queues keep a
thermometer fill level and a one-hot write pointer, so a request's valid
meets one choice before its flops. The response buffers keep a registered
head with one-hot port requests for the round-robin. Request ready is gated
by a reset synchroniser of its own, off the wide reset tree, after the same
path through the main synchroniser had missed by 139 to 163 ps in a trial
synthesis.

The table below compares the synthesis estimates in RVT (slow corner) with
the port-ready path taken out.

==================  ============  ============
Figure              Before        After
==================  ============  ============
Worst slack         -19.4 ps      -25.3 ps
Total slack         -796 ps       -192 ps
Cells               18,217        19,037
==================  ============  ============

The worst path after the change is the thermometer fill level, 6 ps worse
than before, while the total fell by three quarters. The top placed with
the real slice views and no negative slack in run ``top_cts_1``.
