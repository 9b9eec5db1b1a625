=====================================
Slice power on the two full-load runs
=====================================

1 Runs
======

The slice's sign-off power check reads 10.393 mW at TT on the ``full_load``
run of the slice's own testbench (``sf_slice_signoff_8``). Release 1.0 took
the figure from ``u_slice_0`` in the ``full_load`` run of the top's
testbench, which gave 8.692 mW (``sf_slice_signoff_7``). Both runs read the
layout of ``slice_route_5``, and the RTL is the same in both. The top's
sign-off ``argus_sf_signoff_6`` counts each slice with the 10.39 mW of the
slice's own run, so its activity covers only the slice's pins. Their
activity equals that of the top's testbench below, except ``scan_out``,
which the slice's RTL ties to 0.

Run ``slice_power_2`` repeated the slice's power check alone, with
``--only power``, on the release's slice layout (``final.def`` SHA-256 as
in section 11 of the run records). The files of commit ea497c1 gave the
top's testbench and those of commit 448abbd the slice's own. Each bench was
analysed over the whole run, as sign-off does, over the part before its
steady window, and over the steady window alone, with the window set in a
copy of the slice's sign-off configuration. The whole runs gave 8.6916 and
10.393 mW, the figures of the two sign-off runs to the last digit. Instance
power was summed by group from the check's table of instances, and the
activity of each group was read from the same run's annotation.

2 Annotation
============

Annotation does not explain the difference. Both runs annotate all 38,885
pins of the slice from simulation and leave no pin at a default. The clock
pins are included, so every gated clock carries its simulated rate. Both
read the same netlist, and their parasitics differ only in the date line.

3 Workload
==========

Both streams give the slice a request every two cycles, half of them
updates, and in their steady windows they load it alike. Slice 0 draws
10.003 mW in the top's window and the slice 9.766 mW in its own. The
slice's window holds slightly fewer updates (0.239 against 0.250 writes per
bank per cycle), and its write data toggles less (0.094 against 0.112
toggles per bit per cycle), so it is 0.24 mW lower.

The figures differ because the check averages the whole run, and the two
runs differ outside their windows. Before its window the slice's testbench
fills every set with 1,024 evictions and 512 allocations. All of them are
updates, which use the bank port on both cycles between requests, so each
bank is accessed in 98.6 % of the cycles and the slice draws 11.32 mW for
3,353 cycles. The top's testbench fills each slice with 1,024 evictions and
1,024 lookups, and a lookup leaves the port idle on the second cycle. About
3,300 accesses per bank then take 4,433 cycles at 8.38 mW, and the energy
before the window is nearly the same in both runs (27.1 and 26.5 nJ). The
top's run then spends 38.5 % of its time in the steady window, against
53.8 % for the slice's, and ends with 357 cycles of drain and credit check
against 78. Over the whole runs the slice's testbench issues 2,555 updates
in 3,658 requests (70 %) and the top's 1,824 in 3,678 (50 %).

4 Results
=========

The two whole runs are compared below by group, with the activity behind
each group and the parts of each run before and within its steady window.
The whole run of the slice's bench is that of ``sf_slice_signoff_8``, and
the other figures come from ``slice_power_2``. Power is in mW at TT.

=======================================  ===============  ===============  ==========
Figure                                   Slice's bench    Top's bench      Difference
=======================================  ===============  ===============  ==========
Whole run, total                         10.393           8.692            +1.701
SRAMs                                    7.009            5.966            +1.043
Registers                                1.328            1.040            +0.288
Write-data register (part of the above)  0.825            0.606            +0.219
Combinational and port buffers           1.279            1.023            +0.256
Clock network                            0.777            0.663            +0.114
Internal power                           8.580            7.153            +1.427
Switching power                          1.610            1.336            +0.275
Leakage power                            0.203            0.203            0.000
Cycles                                   7,431            7,790
Requests, of them updates                3,658, 2,555     3,678, 1,824
SRAM accesses per bank per cycle         0.845            0.716            +0.129
SRAM writes per bank per cycle           0.353            0.244            +0.109
Root gate enable duty                    0.996            0.960
Write-data gate enable duty              0.344            0.234
``req_data`` toggles per bit per cycle   0.481            0.163
Before the window, cycles and power      3,353, 11.321    4,433, 8.377
Before the window, energy (nJ)           27.10            26.52
Before the window, accesses per cycle    0.986            0.743
Steady window, cycles and power          4,000, 9.766     3,000, 10.003
Steady window, accesses per cycle        0.739            0.750
=======================================  ===============  ===============  ==========

The SRAMs carry 61 % of the difference. Their Liberty charges a read and a
write the same energy, 1.95 mW per bank at one access a cycle, so the 0.109
extra writes per bank per cycle account for 0.85 mW of it. The registers,
the combinational logic and the clock network carry the rest, 0.22 mW of
it in the write-data register, because its gate and the banks' gates open
more often. The slice's testbench also drives random words on
``req_data`` between requests and random bits on ``scan_in``, which the top
never does, but the link register's gate opens only on a valid request. The
port buffers and the link register draw 0.03 mW more in all, which bounds
what the random data costs.

In ``slice_power_2`` the check printed these lines for the whole runs of
the slice's bench and of the top's, and then for their windows::

    pass total: 10.39 mW on the run test=full_load,seed=1, mode func, corner TT
    pass total: 8.692 mW on the run test=full_load,seed=1, mode func, corner TT
    note: activity is counted from 2394 to 5250 ns of the run's 5306.09
    note: activity is counted from 3165 to 5307 ns of the run's 5562.42

The two benches ended with these summaries::

    summary: test full_load, 7431 edges, 3658 requests taken, 3658 issued, 1103 responses, 1 resets, 0 offered in reset, 0 discarded, 0 errors
    summary: test full_load, 7790 cycles, 29424 requests, 14832 responses, 0 errors

5 Conclusion
============

The workload explains the difference, and neither the annotation nor the
activity of the streams themselves does. The sign-off check sets no window,
so each figure is an average over a fill, a stream and a drain. The fill
of the slice's bench is all updates at the full rate. The fill of the top's
bench is half lookups, and its part before the window takes 1,080 more
cycles for about the same energy.

In the top's full-load stream slice 0 draws 10.00 mW. The 10.39 mW of
``sf_slice_signoff_8`` is 0.39 mW (3.9 %) above that, and the 8.69 mW of
release 1.0 was 1.31 mW (13 %) below it, because 57 % of that run lies
before the window, where the banks are accessed in three cycles of four. The top's 100.36 mW counts
the eight slices at 83.14 mW, 3.1 mW more than eight slices at 10.00 mW
would give. A window in the slice's power settings (``from_ns`` and
``to_ns`` at the bench's ``steady_from_ns`` and ``steady_to_ns``) gives
9.77 mW. No configuration was changed.

6 Not checked
=============

Only ``u_slice_0``, a far slice, was measured under the top's testbench. The
other seven see the same request rate in the stream, but their power was not
read. Each run used seed 1 at TT alone. The activity comes from simulation
without cell delays, so glitch power is left out, and the SRAMs count only
what their Liberty states. The cost of the random link data was taken from
the group sums, and no run held the data between requests. The top's power
and the IR budget were not run again.
