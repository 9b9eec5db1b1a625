==========================
Slice placement, first run
==========================

1 Run
=====

The first synthesis of the slice at full size, ``BUCKETS`` = 16, followed by
the floorplan, scan flop swap, power grid and placement with ideal clocks.
Run ``slice_place_1`` in the table of runs. Its commit was not recorded. The
placement scripts were first committed in e44773b, and the run is older than
every later change to the slice's sources, so its figures describe an early
layout and not the signed-off one.

2 Result
========

Synthesis gave 7,504 cells (1,872 flops, four SRAMs and 17 clock gates) and
7,174 um2, of which about 6,070 um2 is SRAM. The plan had estimated 32,000
cells. The merge logic is an AND-OR per bit behind a two-way forward select,
so it costs a few cells per bit rather than the tens that the estimate
assumed. Nothing was added to reach the estimate.

The figures are listed below.

==========================  ============  ============
Figure                      Planned       Measured
==========================  ============  ============
Cells                       32,000        7,504
Core                        114 x 146 um  100.0 x 121.8 um
Utilisation                 62 %          62.2 %
Setup slack, slow corner    >= -36 ps     +39.3 ps
Hold slack, ideal clocks                  +2.7 ps
==========================  ============  ============

The worst setup path ran from the queue's read pointer through two buffers
of fanout 42 and 37 and the hash XOR tree to ``read_bucket``.

3 Decision
==========

The slice outline follows from the measured count, so the core shrank to
100.0 x 121.8 um at 62 % and the top strip was derived again from it. The
specification's planned cell counts were corrected.
