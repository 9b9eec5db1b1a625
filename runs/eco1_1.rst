==================================
ECO 1, the core enable mask
==================================

1 Change
========

ECO 1 adds the core enable mask of release 1.2 to the routed top of release
1.1. The RTL change is ``eco/rtl.patch``: the new register ``CORE_ENABLE``
and its handshake in ``sf_regs``, the new unit ``sf_enable_core`` (applied
mask, drain counts, reset report), the mask at the response crossbar's
push, and an occupancy output of each output queue. Synthesis of the
patched copy with the release's script (``make eco1-synth``) gives 19,716
cells and 7,281 registers, against 19,426 and 7,217 for release 1.1. The 64
new registers are 22 on ``clk_cfg`` and 42 on ``clk_core``.

The layout ECO (``make eco1-gds``) starts from the routed 1.1 top after its
last repair and before fill (``build/argus_sf/eco/eco.odb``) and runs four
stages. Each saves its database, and each reruns only when the content of
its inputs changes.

==========  ================================================================
Stage       Work
==========  ================================================================
cone        new registers and their input cones from the patch netlist
            (``scripts/eco_cone.py``)
patch       netlist change, placement, clocks, scan, reroute of the touched
            nets (``flow/argus_sf_eco1/patch.tcl``)
repair      extraction as sign-off makes it, setup and hold repair with
            every start cell locked, reroute, twice
            (``flow/argus_sf_eco1/repair.tcl``), then hold in shift mode
finish      fill, final database, extraction, report and GDS (the release's
            own ``finish.tcl``, ``extract.tcl``, ``final_report.tcl`` and
            ``gds_merge.py``)
==========  ================================================================

2 Netlist change
================

The change is the smallest one that equals the patched RTL. Each kind of
cell that the patch stage adds is listed below.

=====================  =====  ===================================================
Kind                   Cells  Source
=====================  =====  ===================================================
new registers          64     SDFHx1 scan flops, names as in synthesis
cone gates             218    copied one for one from the patch netlist, cut at
                              start registers (13), ports (30), the three reset
                              bypass cells and the new registers
probe gates            64     one OR2 per push net, found by query
read-path gates        52     ``prdata`` and ``pslverr`` terms at the start
                              registers' D pins, found by query
port buffers           14     ``cfg_pwdata[15:0]`` bits that 1.1 did not read
reset taps             3      buffers that take the new loads off the reset trees
clk_cfg leaf buffers   3      one for each 40 um group of new ``clk_cfg`` registers
=====================  =====  ===================================================

The push nets were found from the D pins of each output queue's three
entries and head register, traced back through inverters to the first gate
with several inputs. All 64 were the inverted push bit, so each gate is an
OR2 of the net and the mask register's QN, and no mask inverter was needed.
The arbiters and the select logic were not copied. The read path keeps its
old next-state function at each ``prdata`` bit and adds the new terms
(``CORE_ENABLE`` at 0x30, ``STATUS.enable_busy``, ``ID.version`` 0x02, no
error at 0x30). Sign-off's equivalence check proves the final netlist equal
to the patch netlist register by register.

3 Placement, clocks and scan
============================

The figures of this section and the next are those of run
``eco1_route_9`` (working build at commit 21a3b86, whose ``final.def``
equals that of release 1.2, commit 193bfd4), unless the text names another
layout. Every start cell is locked around each legalisation, and the new
cells go into free sites. Each new cell starts at the mean of what it connects to in
its own clock's logic, and a register that launches into the other clock
counts those loads too. The distance from each new cell to its loads is
listed below.

================  =====  =============  ============  ==============
Role              Cells  Median, mean   Median, far   Farthest load
================  =====  =============  ============  ==============
register          64     3.2 um         4.6 um        239.7 um
cone gate         218    3.7 um         4.0 um        433.8 um
probe gate        64     8.2 um         8.5 um        14.8 um
read-path gate    52     3.8 um         3.8 um        45.5 um
port buffer       14     14.6 um        14.6 um       16.8 um
tap or leaf       6      12.0 um        15.7 um       64.0 um
================  =====  =============  ============  ==============

The far loads are the crossings: the ``CORE_ENABLE`` value and the
handshake toggles run about 420 um between the register port at the west
edge and the response crossbar at the centre.

The new ``clk_core`` registers hang on ungated leaves of the register tree,
nearest first, up to the widest fanout that a leaf already had, and never on
a leaf whose flops launch into a synchroniser. ``clk_cfg`` has ten small
leaves, most of which launch crossings, so its new registers take three leaf
buffers of their own, driven from the net of a leaf that launches none. The
patch stage traces every new register's clock pin to its port and fails on
a clock gate on the way, which covers review finding E3.

The new registers join the chains in the shares of their own clock. The
eight top segments went from 903 and 902 flops to 911 and 910, so chain 0
holds 2,783 flops and chains 1 to 7 hold 2,782 each. No share ends on a
synchroniser's first stage. A start flop takes a scan link only with 30 ps
plus 2.5 ps per micron of link of setup slack in hand.

4 Closure
=========

Each fix below followed a failed run of this stage, in the order found.
The misses and the figures after each fix come from runs of the stage in
the working build, on uncommitted states between commits 2e091fa and
21a3b86, so they are figures of layouts older than the release. Their logs
were overwritten by the next run, and only ``eco1_route_9`` and the two
sign-off runs ``eco1_signoff_a`` and ``eco1_signoff_b`` have excerpts.

==============================================  ==============================================  ===================
Miss                                            Fix                                             After
==============================================  ==============================================  ===================
``rsp3_ready`` reached the drain counts six     pops counted from a register one edge late      input to register
gates deep: input to register +10.8 ps          (RTL)                                           +35.8 ps
``cfg_active`` crossed 400 um into the          both-reset state registered beside the          gate enables
handshake: register to register +15.2 ps,       crossbar (RTL)                                  +41.1 ps
gate enables +19.9 ps
new loads on a ``clk_cfg`` leaf slowed the      own ``clk_cfg`` leaf buffers                    +26.3 ps
clear request's launch: +23.5 ps
``CORE_ENABLE`` 400 um from the mask,           crossing launch registers placed between        +25.0 ps
buffered by slew repair: +14.2 ps               their two sides
coupling of new wires beside the snapshot and   last HB4 of five on each request crossing       +31.2 ps
clear requests' crossings: +25.8 ps             swapped in place for HB3 (58 ps of shift hold
                                                left)
a single ``clk_cfg`` leaf buffer at the new     one leaf buffer for each 40 um group            55.0 ps worst at TT
registers' centre: 101.65 ps clock slew
a 53 um scan link on a queue entry's output:    link only within the slack it can spare         +31.0 ps
register to register +22.9 ps
random start, minimum-length reset of both:     report answered only out of reset and taken     gate-level bench
a stale acknowledge took back the reset         back only while the cfg side runs (RTL)         passes
report, ``CORE_ENABLE`` kept a random value
==============================================  ==============================================  ===================

The path from the response buffers' heads to the output queues' entries,
which the probe gate lengthens, had +105.6 ps of setup slack at SS on the
1.1 layout (``top_route_18``) and has +79.8 ps after the ECO
(``eco1_route_9``), from
``g_rsp_buffer[4].u_rsp_buffer.head_request[3]`` to
``g_rsp_queue[3].u_rsp_queue.g_entry[0].data_q[20]`` through
``eco1_probe_3_20`` in both (OpenSTA on each layout's final extraction).
Before the first repair the patched layout missed setup by 650.8 ps on the
unbuffered 420 um crossings. The first repair added 9 fanout buffers, 14
delay cells behind port buffers, hold cells and slew buffers, and swapped
the two delay cells; the second changed nothing. Every detailed route ended
with no violation.

5 Size of the change
====================

The sign-off goals of the ECO bound its size from the patch's own
estimate: 64 registers, about 220 cone gates, 64 probe gates, about 50
read-path gates, 14 port buffers and a few clock and reset buffers make
about 420 cells, and the last repair was allowed about 100 more, so
``cells_added`` is held to 700. The touched nets are the new cells' nets
(about 420), the 64 push nets, the clock, scan, reset and port nets that
gain a pin (about 150), and the repair's nets (about 250), so
``nets_rerouted`` is held to 1,500. The frozen check's figures are in the
release record (``runs/runs.rst``, section 15).

6 Not checked
=============

The scan links of new registers reach 126 um in places, timed only in shift
mode. DRC is sampled as for release 1.1. The ECO was judged on OpenROAD's
extraction in the flow, which equals sign-off's on the 1.1 layout (the
integration datasheet, section 10), and then by sign-off itself.
