===============================
Extraction of the routed top
===============================

1 Runs
======

The routed top of release 1.0.1 has two extractions of one layout. The
router's own is the finishing stage's ``final.spef``. Sign-off's is the
``SS``, ``FF`` and ``TT`` file of its parasitics folder, and the three are
the same file byte for byte. Both extractors read the kit's one rules file
and give the vias the kit's resistance (17.2 ohm on V1 to V3, 11.8 ohm on
V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm on V8).

Run ``extraction_1`` compared the two files net by net with
``scripts/spef_compare.py``, which gives each net's capacitance, coupling,
resistance, number of resistors and the Elmore delay to each load. It then
timed the frozen netlist on each file in OpenSTA sessions of its own, FF
for hold and SS for setup, in function mode, with the slice view of the
same corner and the committed constraints on propagated clocks. Scratch
sessions extracted the frozen layout again, in the router from
``final.odb`` with the finishing stage's settings and in OpenROAD from
``final.def``, and wrote their SPEF files outside the repository. No
database was written and no layout stage was run.

The layout is ``top_route_15`` of release 1.0.1 (commit 8e08861, equal by
``final.def``), with sign-off's files of run ``argus_sf_signoff_7``. The
sessions ran from the working tree of commit 448abbd, and
``scripts/spef_compare.py`` was committed unchanged with commit f1db2f0.

2 Cause
=======

The totals of the two files are close on the clock nets. Their resistance
agrees within 3 %, and the trunk's capacitance within 13 %. The
difference lies in how each extractor builds the network of a long wire.
The router cuts every wire into resistors of about 50 ohm and spreads the
wire's ground and coupling capacitance along them. OpenROAD's extractor,
which sign-off runs, keeps a straight wire between two vias as one
resistor and puts all the coupling of that wire on its far node. On the
long straight runs of the clock trunk this places up to 10 fF behind
1.7 kohm, where the router spreads it over the whole wire. The sign-off
file holds ``clock_trunk_east_y`` as five resistors::

    1 *736733:Y *20557:10 36.3144
    2 *20557:10 *20557:20 43.0344
    3 *20557:20 *20557:22 1717.3
    4 *20557:22 *20557:34 46.2003
    5 *20557:34 *736717:A 35.4697

Node 22 carries 5.09 fF to ground and 9.6 fF of coupling (5.88, 2.39,
0.81, 0.37 and 0.13 fF), and the router's file holds the same net as 39
resistors of about 48 ohm with 0.19 to 0.35 fF on each node. The nets of
the trunk and a sample of the others are compared below, the router's
figure first.

=========================  ===============  ===============  ===============  =========  ===============
Net                        C, fF            Coupling, fF     R, ohm           Resistors  Elmore, ps
=========================  ===============  ===============  ===============  =========  ===============
``clock_trunk_east_y``     18.78 / 19.81    9.37 / 9.61      1872.5 / 1878.3  39 / 5     17.4 / 26.8
``clock_trunk_west_y``     11.81 / 13.55    5.16 / 5.84      1181.9 / 1186.9  25 / 5     7.2 / 11.0
``clock_branch_east_y``    25.69 / 28.79    10.42 / 10.52    2678.9 / 2688.0  56 / 9     15.7 / 23.6
``clock_branch_west_y``    25.36 / 28.21    7.68 / 8.64      2691.9 / 2702.1  58 / 12    14.5 / 18.2
``clock_pair_4_5_y``       14.39 / 14.10    6.04 / 6.91      1605.1 / 1615.3  37 / 14    3.9 / 5.0
``clock_slice_4_y``        0.35 / 0.30      0.00 / 0.14      88.6 / 91.4      3 / 3      0.0 / 0.0
``clknet_2_1_0_clk_core``  20.14 / 20.92    5.09 / 5.85      2269.7 / 2281.2  54 / 20    10.2 / 12.1
``net5024``                12.99 / 13.42    6.65 / 7.64      1525.6 / 1543.7  42 / 30    8.7 / 10.1
``net3957``                16.64 / 13.70    6.28 / 6.55      2491.3 / 2497.0  54 / 9     20.5 / 20.9
``_14115_``                19.35 / 15.85    8.99 / 8.80      2825.2 / 2840.2  65 / 22    29.0 / 26.5
All 29,945 common nets     58.0 / 53.7 pF   20.2 / 26.5 pF   11.98 / 12.15 M  \-         \-
=========================  ===============  ===============  ===============  =========  ===============

Resistance of the last row is in megohm. The Elmore delay is to the load
that is furthest on sign-off's file, with every coupling grounded as the
timer reads it. ``net5024`` carries ``u_slice_5/rsp_data[9]`` to the
response buffer, and ``net3957`` and ``_14115_`` feed ``data_out[23]`` of
``g_link[0]``. Scaled
to sign-off's capacitance, the router's ``clock_trunk_east_y`` reaches
18.4 ps, so its total accounts for 1.0 ps of the 9.4 ps and the network for
the rest. The nets from the leaf buffers to ``u_slice_*/clk_core`` agree
within 0.05 fF and 3 ohm, so the slice abstract's pins and obstructions
are not the cause.

A second, smaller difference is in capacitance. The router grounds more
of it and couples less (a 34 % coupling share on ordinary nets against
50 %), and its total is 8 % higher over the design. By net the ratio has
a median of 1.10 on ordinary signal nets, 1.13 on the register tree, 1.06
on the nets at slice data pins and 0.97 on the trunk. This slows a few
long data nets on the router's file, ``net3957`` and ``_14115_`` above
among them.

None of the router's extraction options closes the gap. A resistor limit
of 100 kohm gives one resistor a net with its capacitance at both ends,
and the slice pins still arrive 6.2 to 14.7 ps early at FF. Resistance
from the LEF leaves the arrivals within 0.1 ps of the finishing stage's.
A coupling reach of 10 tracks, a context depth of 5 and a coupling
threshold of 0.1 fF give the same file as before, and each of the older
extraction engines still splits ``clock_trunk_east_y`` into 47 resistors. The selective extraction that the routed
repair adds to its own options grounds almost every coupling, prices the
clock nets as the finishing stage does and raises the design's
capacitance to 61.4 pF.

3 Endpoints reached
===================

On the router's file the slice clock pins arrive 8.8 to 17.4 ps early at
FF and 10.9 to 21.2 ps early at SS. Slices 4 and 5 behind
``clock_branch_east`` and ``clock_pair_4_5`` are the furthest off, which
is the 17 ps of section 11.3 of the run records. Paths into the slices
read more hold slack than sign-off gives them, and paths out of them less.
At FF the worst hold into a slice is 31.0 ps on the router's file against
21.6 ps on sign-off's (``u_slice_0/scan_in[7]``), and 609 of the 696
slice input pins read more than 5 ps better. Out of the slices the router's
file reads 15.5 ps against 18.1 ps.

The top's own registers are little affected where hold is tight. Of the
8,290 register ends that the router's file reads under 30 ps at FF, none
is more than 3.6 ps better than on sign-off's (4.2 ps on the repair's
selective extraction). The 132 top ends at FF and 704 at SS that read
more than 5 ps better all have at least 38.2 ps (FF) and 64.1 ps (SS) of
hold on sign-off's file. The worst hold of the design is the same SI pin
on both, 8.4 ps against 8.0 ps.

4 Fix
=====

The flow should extract with OpenROAD, as sign-off does, on the DEF that
each stage already writes, and have the router read the SPEF file. The
extraction session needs the technology, cell and slice LEF files, the
DEF, one ASAP7 Liberty file ahead of the kit's ``setRC.tcl`` (its values
are in kilohm and would otherwise set the vias to 17.2 milliohm), then::

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef final.spef

On this layout the file equals sign-off's ``SS.spef`` byte for byte apart
from the date line, and OpenROAD logged::

    [INFO RCX-0436] RC segment generation argus_sf (max_merge_res 50.0) ...
    [INFO RCX-0045] Extract 29980 nets, 275333 rsegs, 275333 caps, 341679 ccs

The figures before and after, timed in the same sessions, are compared
below with sign-off's.

=======================================  ==================  ==================  ==================
Figure, ps                               Router's file       OpenROAD's file     Sign-off's file
=======================================  ==================  ==================  ==================
Slice clock pins, FF, early arrival      138.2 to 157.5      147.2 to 174.9      147.2 to 174.9
Slice clock pins, SS, late arrival       273.4 to 298.1      284.5 to 319.3      284.5 to 319.3
Slice clock pins against sign-off        -17.4 to -8.8 (FF)  0.0                 \-
Worst hold, FF                           8.4                 8.0                 8.0
Worst hold into the slices, FF           31.0                21.6                21.6
Worst hold out of the slices, FF         15.5                18.1                18.1
Worst hold, SS                           26.8                26.0                26.0
Worst hold into the slices, SS           40.2                29.3                29.3
Worst hold out of the slices, SS         62.2                72.7                72.7
Hold of every end against sign-off, FF   -20.4 to +38.2      0.0                 \-
Hold of every end against sign-off, SS   -23.7 to +59.1      0.0                 \-
=======================================  ==================  ==================  ==================

At the finishing stage the change is direct, because the DEF is written
before extraction. The routed repair extracts again on its own after
every round, so the final hold repair would need its own loop, that is,
the router's hold repair with the 5 ps margin on the read SPEF file,
incremental routing and an OpenROAD extraction to confirm. If the repair
keeps its own extraction, the difference can be covered on the slice
inputs alone. A hold uncertainty of 28 ps (8 ps plus 20 ps) on
``u_slice_*/clk_core``, set after the constraints are read, makes every
slice input that then reads under 60 ps of hold at least 2.4 ps
(FF) and 9.0 ps (SS) more pessimistic than sign-off's, and the worst
into-slice hold then reads 11.0 ps at FF. The 5 ps margin then covers the
top's registers, whose tight ends differ by 4.2 ps at most, with 0.8 ps
to spare.

5 Not checked
=============

One layout was measured, in function mode at FF and SS. Shift mode and
the typical corner were not timed. The flow's files were timed in
OpenSTA, not in the router's timer. No ECO or finishing stage was run with
the change, so whether the router's hold repair keeps read parasitics on
unchanged nets, and whether it honours a clock uncertainty on pins, is
not known. The cause of the router's higher grounded capacitance was not
traced further. The router's file also holds 31 ``cfg_pwdata`` nets, unused
input ports that OpenROAD leaves out. ``scripts/spef_compare.py`` stopped
with a failure on a copy of ``final.spef`` with one resistor's value cut
off, on a missing file and on a net pattern that matches nothing.
