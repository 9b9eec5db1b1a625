======================================
Shift-mode constants on the scan flops
======================================

1 Cause
=======

Up to release 1.2.1 the shift constraints of both levels held ``scan_en`` at
1 at its port. The kit's clock gate carries ``when : "(ENA) + (!ENA * SE)"``
on its CLK to GCLK arcs, and with SE held at 1 OpenSTA passes no rising edge
through it, so every register behind a gate goes untimed. The hand-off
read-back and the top's margin script moved the constant onto the scan
flops' SE pins for that reason, and the hold report read copies of the
sequential libraries without the condition. Flat timing read the
constraints as written, so its shift figures came from the ungated
registers alone, and the layout's shift passes time the same set.

Sign-off reads its own copies of the kit's sequential libraries, named in
each of its timing runs' ``sta.tcl``, and so timed the gated registers in
shift mode already. The slice's sign-off on the layouts of release 1.2.1,
run before this change in the shared build at commit d6aa768
(``shift_baseline_1``), timed 9,732 endpoints with a shift hold of
+10.2 ps at FF. With the new constraints it times 9,749, the 17 more being
the clock gates' ``SE`` pins, and the shift hold is unchanged
(``sf_slice_signoff_16``, commit 3c855e9).

Run ``shift_constants_2`` read the final netlists of the slice and of the
ECO'd top of release 1.3 (clean clone of commit 3c855e9) with OpenROAD's
extraction and the kit's FF libraries in OpenSTA, once with the shift
constraints of release 1.2.1 (commit d6aa768) and once with those of
release 1.3 (``excerpts/shift_constants_2.txt``). Run
``shift_constants_1`` had given the same counts on an intermediate layout
of the ECO'd top (the working tree before commit e5e4936, with the ECO patch
of 3d7038f, ``excerpts/shift_constants_1.txt``), with +6.1 ps of hold at
the top under the new constraints.

===========================  ======================  ======================
Shift mode at FF             release constraints     constraints now
===========================  ======================  ======================
``sf_slice`` unconstrained   3,649 endpoints         none
``sf_slice`` worst hold      +6.0 ps                 +10.2 ps
top unconstrained            8,984 endpoints         none
top worst hold               +8.3 ps                 +5.2 ps
===========================  ======================  ======================

2 Change
========

The shift constraints now hold the SE pins of the scan flops at 1, found by
cell, and at the top the ``scan_en`` pins of the slices, read as hardened
blocks. Read flat, the slices' own scan flops take the first constant and
their clock gates stay free. The gates' SE pins are left to ``scan_en``'s
port timing. The hand-off read-back, the views, the margin script and the
hold report read the constraints as they are and move nothing. The layout's
shift passes still hold ``scan_en`` at its port, because the function
passes time it free and so repair the gated registers' shift paths, and
the released layouts stay as they were built.

With ``scan_en`` no longer constant in shift mode, sign-off's port-buffer
check found that the port drove two scan-segment tail flops of the top
directly (``top_signoff_dev_1``, on the 1.1 top of release 1.2.1 with
the constraints of commit e5e4936). The top's last repair (``flow/argus_sf/eco_extracted.tcl``) now
puts a buffer beside them. The slice passed that check.

3 Check
=======

The hand-off SDC check (``flow/handoff/check_sdc.tcl``) has no constant move
left. Its bad input ``handoff_sdc_shift`` puts the port constant back into
the written shift constraints, and the check then fails on the gated
registers as unconstrained endpoints. The release runs of this change are
listed in ``runs.rst``, section 17.
