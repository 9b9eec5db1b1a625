=========================
Slice sign-off, first run
=========================

1 Run
=====

The first whole sign-off of the routed slice, run ``sf_slice_signoff_1``.
It failed seven checks. The report's lines are kept in
``excerpts/sf_slice_signoff_1.txt``.

2 Causes and fixes
==================

- ``drc``: 36 markers of V1.S.3 (corner-to-corner spacing of V1) on the
  power grid, at the M5 straps (x = 59.65 um is the strap at 0.3 + 11 x
  5.4 um) on the row rails. The grid joined the M1 rails straight to M5, so
  every strap crossing stacked V1 to V4 with no M2 end cap. M2 now follows
  the M1 rails and the grid joins M1 to M2 and M2 to M5.
- ``ir``: VSS dropped 0.95 % (6.65 mV) at the SRAM clock gate of bank 2
  (63.9, 47.0 um), against 0.6 %. Row ends beside the SRAM keep-outs hung
  up to 5 um from the nearest M5 strap. The M5 pitch was halved to 2.7 um,
  and the M2 rails halve the rail resistance.
- ``slack``: hold at the typical corner missed by 0.5 ps from ``scan_in[0]``
  to its lockup latch, and ``electrical`` found the eight ``scan_in`` ports
  driving the latches with no buffer. The routed ECO stage now buffers them
  with the other direct inputs.
- ``structure``: the eight lockup latches were not listed. They are now
  allowed with their reason.
- ``gatesim``: every run failed at cycle 1 with a response presented in a
  core reset. From a random start the resets were low from time 0 with no
  falling edge, so the asynchronous synchronisers cleared only at their
  first clock edge. The testbench now drives both resets high at time 0 and
  low 1 ps later. The next run then failed ``registers`` from three starts
  (STATUS 0x1 for 0x3): the register side's reset toggled the snapshot
  request and cleared ``core_reset_seen``. The core side now synchronises
  that reset and takes no snapshot on a toggle made by it.
- ``record``: no row existed. Run ``sf_slice_signoff_3`` wrote
  ``runs/signoff.csv``.

3 Figures
=========

The figures before and after are listed below. The layout after the fixes
is run ``slice_route_3``.

=====================  =====================  =====================
Figure                 sf_slice_signoff_1     sf_slice_signoff_3
=====================  =====================  =====================
Verdict                SIGNOFF FAIL           SIGNOFF PASS
DRC markers judged     36                     0
IR drop, VSS           0.95 %                 0.15 %
Hold slack             -0.5 ps                +8.4 ps
Gate-level runs        0 of 24                24 of 24
Power                  8.61 mW                8.99 mW
Cell area              1,406 um2              1,679 um2
=====================  =====================  =====================

The power and IR figures rest on the SRAM's typical-only view and the
specification's SRAM power, so they are estimates. The DRC deck ran on 36
of the slice's 143 windows, as the sign-off command samples them.
