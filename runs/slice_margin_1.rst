===================================
Slice setup margin and hold buffers
===================================

1 Run
=====

The routed slice that ``sf_slice_signoff_4`` signed off was timed in
OpenSTA at SS with its extracted parasitics and the function-mode
constraints, and its hold buffers were traced to the endpoints that they
serve. The slice was then built again from synthesis in a build folder of
its own, with the SRAM clock gates at four places in the tree. Run
``slice_margin_1``. A rebuild with the settings unchanged gave the
signed-off netlist bit for bit, so every build below starts from the same
synthesis and placement. These builds ran in the working tree ahead of the
commit of their settings. The chosen settings were committed in 2931e15,
and ``slice_route_5`` is the layout that the committed flow built there.

2 Setup margin
==============

The slice's sign-off setup slack reads 0 because each scan input's lockup
latch borrows time. ``scripts/slice_margin.tcl`` (``make margin-sf_slice``)
reads the slow Liberty, the final netlist and its parasitics with the
function constraints (21 ps setup uncertainty, 5 % OCV), and reports the
worst setup slack of three classes of path that no latch starts or ends. It
fails on a negative figure or on a class with no constrained path. The bad
inputs script shows it failing at a 600 ps period (-77.2 ps between flops).

The figures of the signed-off layout are listed below.

======================  ===========  =======================================================
Class                   Worst slack  Path
======================  ===========  =======================================================
Flop to flop            +36.8 ps     ``u_merge.write_set[1]`` to ``u_probe.rsp_data[23]``
Into an SRAM pin        +89.1 ps     ``u_queue.read_ptr[2]`` to ``ce_in`` of bank 2
From an SRAM output     +63.9 ps     ``rd_out[20]`` of bank 1 to ``u_probe.rsp_data[18]``
======================  ===========  =======================================================

The script printed::

    FIGURE slice_setup_flop_to_flop_ps 36.8
    FIGURE slice_setup_to_sram_ps 89.1
    FIGURE slice_setup_from_sram_ps 63.9
    slice_margin: pass

3 Hold buffers
==============

Hold repair names each buffer that it inserts ``hold`` and a number. The
counts in the layout logs (1,889 at the clock tree, 2,215 at routing and 1
in the routed ECO) add up to the 4,105 such cells of the final netlist, so
no later step removed one. They are a third of the netlist's 12,242
instances. The 2,200 of the specification (section 13) is the routing
stage's share alone. The clock-tree stage stopped at its buffer limit with
hold still failing.

Each buffer was given the class of the earliest path through it at FF. A
buffer's delay is the mean of its rise and fall delays, and an endpoint's
added delay is the sum over the hold buffers on its earliest path. The
classes are listed below, with the mean added delay per endpoint and its
maximum.

==============================  =======  =========  ==============  ===============
Class                           Buffers  Endpoints  Added at FF     Added at SS
==============================  =======  =========  ==============  ===============
SRAM write data (``wd_in``)     3,848    1,024      57 ps (76)      122 ps (161)
SRAM address                    33       17         47 ps (59)      101 ps (128)
SRAM ``ce_in`` and ``we_in``    2        2          22 ps (30)      46 ps (63)
Link input ports                157      78         33 ps (35)      68 ps (74)
Scan chains (SI pins)           61       60         17 ps (31)      36 ps (66)
``scan_in`` to lockup latches   3        3          16 ps (16)      34 ps (34)
Other                           1        1          14 ps           28 ps
Total                           4,105    1,185
==============================  =======  =========  ==============  ===============

Of the buffers, 95 % sit in front of the SRAMs, four on each write-data pin
on average. The write-data register drives 3,844 of them.

4 Cause
=======

The SRAM pins need the delay at FF only, and keep 89.9 ps of hold slack or
more at SS. The SRAM's hold time is 50 ps at every corner, because its
typical view serves them all, which is more than a register's clock-to-output
at FF (34 ps from ``u_merge.write_set[4]``). In addition, the SRAM clock
arrived after the registers that drive it. The clock arrivals are listed
below (latest rising edge).

==============================  ================  ================
Clock pin                       FF                SS
==============================  ================  ================
SRAM ``clk``, four banks        147.5 to 152.7    275.6 to 281.0
Write-data register             128.3 to 133.7    218.9 to 225.6
Every flop, median              132.3             222.9
==============================  ================  ================

The write-data register's own gate hangs on the root gate's output. The
SRAM gates hung two buffers lower, on ``clknet_2_0_0__02905_``, where one
BUFx8 drove all four gates across the slice and one more buffer (24 fF,
58 ps at SS), and each
ICGx4 then drove the SRAM's 25 fF clock pin (93 ps at SS, with 104 ps of
slew). The SRAM therefore clocked 16 to 21 ps after the write-data register
at FF, and 52 to 58 ps after it at SS. Without its hold buffers a
write-data pin misses hold at FF by 22 ps on average and by 34 ps at worst,
so it needs 32 to 44 ps of delay for the repair's 10 ps margin. It was given
57 ps on average, and kept 35 ps of slack on average and 22 ps at least.
Why the repair went this far past its margin was not found.

The link inputs are timed with a minimum input delay of 0 from the mean
register clock, and only the port buffer stands between the pin and its
register, so without buffers each misses hold by 22 to 24 ps at FF. This is a budget of the
constraints, which the top meets with the clock-to-output of its link
stages, and no clock inside the slice can move it. The scan chains join
neighbouring flops with no logic between them, so most SI pins fall a few
picoseconds short of the margin and take one buffer.

5 Experiment
============

The SRAM clock moves earlier when its gate hangs higher in the tree. The
gate climbs ``sram_gate_levels_up`` buffer levels from its leaf, and its
cell is ``sram_gate_master``, both in the slice's layout settings. Each
build below ran from synthesis to GDS. The clock offset is the SRAM clock
minus the median write-data register clock at FF, and the setup figures are
those of ``scripts/slice_margin.tcl``.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         2, ICGx4    3, ICGx4    2, ICGx8DC  3, ICGx8DC  4, ICGx4
=============================  ==========  ==========  ==========  ==========  ==========
SRAM clock offset, FF (ps)     +16 to +21  -13 to -1   +6 to +12   -27 to -9   -36 to -30
Hold buffers                   4,105       2,180       3,261       1,493       254
Hold buffers at SRAM pins      3,883       1,886       2,939       1,207       0
Instances                      12,242      10,361      11,457      9,595       8,420
Setup, flop to flop (ps)       +36.8       +34.3       +37.4       +31.1       +35.4
Setup, into SRAM (ps)          +89.1       +82.3       +95.0       +75.9       +71.4
Setup, from SRAM (ps)          +63.9       +123.1      +121.1      +188.4      +160.0
Flow's hold after ECO (ps)     +11.5       +11.9       +11.6       +10.1       +10.9
=============================  ==========  ==========  ==========  ==========  ==========

Each column head gives the levels climbed and the gate cell (ICGx4 in RVT,
ICGx8DC in LVT), and the first column is the signed-off setting.
The flow's setup after the ECO reads 0 in every build, the lockup latch
again. Four levels take the gates to the root gate's output, beside the
write-data register's gate::

    Clock tree: g_bank\[0\].u_sram.u_ram gated by g_bank\[0\].u_sram.u_gate.u_icg from _02905_

Sign-off's slack, electrical and clocks checks were run on the signed-off
setting and on four levels, and passed on both. Their figures are listed
below.

==============================  ==============  ==============
Figure                          2 levels        4 levels
==============================  ==============  ==============
Hold slack, FF                  +8.4 ps         +10.2 ps
Hold slack, TT                  +10.7 ps        +15.8 ps
Hold slack, SS                  +21.1 ps        +28.9 ps
Clock skew                      29.2 ps         18.0 ps
Port skew                       25.0 ps         13.6 ps
Mean register clock, SS         203.6 ps        211.9 ps
Cell area                       1,678.7 um2     1,352.0 um2
Utilisation after the ECO       65.4 %          62.7 %
==============================  ==============  ==============

6 Decision
==========

The SRAM gates now climb four levels. The SRAM clocks 30 to 36 ps ahead of
the write-data register at FF, its pins take no hold buffer and keep at
least 23.6 ps of hold slack at FF, and the slice holds 254 hold buffers in
place of 4,105. Setup into the SRAM pins fell by 17.7 ps to +71.4 ps, and
setup from the SRAM outputs rose by 96 ps. The buffers left serve the link
inputs (156), the scan chains (85), other paths (12) and the scan enable
tree (1), which the flow times free.

7 Not checked
=============

- The layout with four levels had no whole sign-off. Equivalence, DRC, LVS,
  the routing check, gate-level simulation, IR and power were not run on it.
  The router ended with no marker.
- The slice's views were not written again and the top was not rebuilt. The
  mean register clock of the slice at SS rose by 8.3 ps, and the top's tree
  balances to the slice's insertion delay, so the top's figures hold only
  after a rebuild with the new views.
- The cause of the excess hold repair on the SRAM pins of the signed-off
  layout was not found.
- The hold buffer count of the specification (section 13) and the results
  of the README describe the signed-off layout and were not changed.
- ``make margin-sf_slice`` is not part of ``make ci``.
- Paths that touch the SRAM are estimates, because its only view is
  typical.
