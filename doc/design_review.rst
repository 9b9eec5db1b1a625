=========================
Argus-SF design review
=========================

1 Findings
==========

The plan was reviewed before design work. The review read only the block's
requirements and the plan, worked concrete cases through the plan step by
step and recomputed its budgets. Each finding is listed below
with its failing case, the fix and the test or run that covers it. Run names
are those of the top's testbench unless they name the slice's, and every
named testbench run passes. A cover that has not yet run is marked so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core 5 evicts from set s on port 1 while its allocation to s goes on
       port 0, and the allocation reaches the slice first, so the eviction
       clears the new line's bits.
     - serious
     - Each slice applies requests in acceptance order over all ports,
       through an order queue per slice. Two requester rules are stated in
       the interface.
     - order model, ``hazards``
   * - R2
     - An isolated lookup to an idle slice takes a response credit whose
       return pulse arrives after the root gate has closed, so the slice
       hangs after six such lookups.
     - serious
     - Credit counters and credit pulse flops run on the ungated clock, and a
       link stage clocks its credit flop on the credit itself.
     - ``isolated``, ``quarter``, credit check at the end of every run, and
       the slice's ``isolated`` and its credit check, which time every
       credit pulse at the slice's own ports
   * - R3
     - A core reset while every root gate is closed reaches no slice flop, so
       ``init_done`` stays 1 and the old filter bits survive.
     - serious
     - Every gate enable includes the synchronised reset held two cycles past
       release. The sweep and ``init_done`` run on the ungated clock.
     - ``reset_core``, ``reset_both``, and every run in four-state
       simulation from unknown flops, and the slice's ``init_timing``,
       ``reset_mid_traffic`` and ``random_resets``, which reset an idle and
       a busy slice at its 3-cycle minimum and check the sweep and
       ``init_done`` edge by edge
   * - R4
     - A core reset clears the snapshot acknowledge after a completed
       snapshot, so the core sees a new request and overwrites the held
       counters while they are read.
     - serious
     - A core reset loads the acknowledge from the synchronised request. Held
       data changes only on a new request toggle. STATUS shows a core reset
       since the last snapshot.
     - ``reset_core``, ``registers``
   * - R5
     - A chain that ends in a lockup latch in S7 launches ``scan_out`` at the
       falling edge and misses the 5.0 ns output delay by about 0.5 ns.
     - serious
     - Lockup latches start segments, and every top chain ends in a
       rising-edge top flop between the last slice and its port.
     - sign-off timing in shift mode at both levels (passed, runs
       ``sf_slice_signoff_4`` and ``argus_sf_signoff_2``) and the scan shift
       simulation of both final netlists (runs ``scan_shift_1`` and
       ``scan_shift_top_2``)
   * - R6
     - The response credit loop of S0 is 7 cycles, so 6 credits allow only
       857 lookups per 1,000 cycles.
     - minor
     - Slice queues and response buffers have 8 entries, and both loops are
       derived in the specification.
     - ``far_stream``, ``latency``, and the slice's ``lookup_stream`` at
       the far slices' credit loop lengths
   * - R7
     - With a random slice per request, the block accepts about 2.85
       requests per cycle.
     - minor
     - The full-load stream is defined so that the four ports address four
       different slices. The random figure is stated as expected behaviour.
     - ``full_load``, ``random_backpressure``
   * - R8
     - A top chain passes from ``clk_cfg`` to ``clk_core`` flops with the
       clocks declared asynchronous in shift, so the path is untimed or fails
       hold by about 200 ps.
     - minor
     - Both clocks come from the tester in phase and are timed as one pair,
       with a lockup latch at the change of clock.
     - sign-off timing in shift mode at the top (``argus_sf_signoff_3``)
       and the scan shift simulation of the top (``scan_shift_top_3``)
   * - R9
     - The reserved-operation error had no home. In ``clk_cfg`` its 714 ps set
       pulse is missed, and in ``clk_core`` a cfg reset cannot clear it.
     - minor
     - The flag is kept in ``clk_core``, crosses as a level and is cleared by
       a handshake. Its reset domain is stated in the register table.
     - ``registers``, ``reset_cfg``
   * - R10
     - The plan placed the SRAM's pins on a short edge, but every signal pin
       sits on its 46.8 um west edge.
     - minor
     - Text corrected. The mirrored west column still faces its pins inwards.
     - slice floorplan check, which fails on a mirrored-column error
   * - R11
     - Core 3 misses lines A and B of one L2 set, and both allocations are
       accepted. A's fill replaces V, and the eviction's vector, taken from
       the lines in the L2, leaves out B. B's bits are cleared, and a lookup
       of B skips core 3 while B is being filled.
     - serious
     - Requester rule 1 now has the allocation accepted before its fill can
       complete, and the vector cover every line allocated and not yet
       evicted, fills in flight included. The block is unchanged.
     - ``inflight_fill``, which also shows the loss under the old vector in
       the reference model
   * - R12
     - The dispatch holds port 0 until a port 1 response arrives, which waits
       in slice 0's buffer behind a port 0 response. Or an agent takes its
       next probe only after its allocation is accepted, while its own
       lookups fill the path and hold ``req0_ready`` low. Both hang.
     - serious
     - A flow-control rule is added. Every response port eventually accepts
       each response without waiting for a request or for another port, and
       an agent that must wait reserves room for its outstanding lookups. The
       hang needs an agent that breaks the rule, so the block is unchanged.
     - ``response_stall``
   * - R13
     - After an odd number of snapshots both toggles are 1. A core reset sets
       ``core_reset_seen``, and a register reset alone then returns the
       request toggle to 0. Taken as a request, this would rewrite the held
       counters and clear ``core_reset_seen``.
     - minor
     - The core side follows a toggle made by the register reset without a
       snapshot. The specification now says that the counters keep the last
       snapshot and ``core_reset_seen`` its value, and that both agree when a
       snapshot was in flight. The register reset's state used to share one
       two-flop synchroniser with the toggles, so metastability could pass
       the toggle a cycle ahead of the state, which zero-delay simulation
       cannot show. The state now comes from a reset synchroniser in
       ``clk_core`` with asynchronous assertion, which falls before the
       toggle can pass its synchroniser.
     - ``reset_cfg_after_snapshot``
   * - R14
     - Review of the changed reset structure (a registered reset stage for
       the counters' gates, the reset bypass as one kit cell) and scan
       order. The held-counter gate still takes the synchronised reset
       directly, so a snapshot at the release edge could miss its latch if
       that path were as tight as the counters' was. The counters may still
       count at the first two edges of a reset, not only the first. The new
       stage is not bypassed in ``test_mode``. Section 9.2 gave a stale top
       flop count.
     - minor
     - The held-counter gate and the link stages' gates keep their direct
       reset term, because sign-off measures their setup slack with the
       other paths and finds it met (run ``argus_sf_signoff_3``). The
       specification now says "first two edges", states that the counters'
       stage is not bypassed and why that is harmless, states the lockup
       latches' phase and the polarity that makes the AND-OR equal a
       select, and gives 7,216 top flops, 902 a chain and 2,775 flops a top
       chain.
     - ``reset_core``, ``reset_both``, ``reset_cfg_after_snapshot`` at the
       minimum reset lengths; ``scan_shift_top_3``; slack of
       ``argus_sf_signoff_3``

2 Recomputed and unchanged
==========================

The review also recomputed the slice utilisation of 62%, the die of about
1,030 x 172 um with 12 um channels, the 490 request pins over the centre, the
312 link wires against 437 channel tracks, the port budgets, the one-cycle
read-modify-write, the IR split of 2.4% at full load, the share of gated
flops and the cell count per level. It also counted the port schedule,
forwarding, update rate and the lookup latency of 8 cycles far and 6 near
edge by edge. All of these hold. The pipeline model covers the schedule and
forwarding, the slice's ``same_set`` and ``update_stream`` runs check them at
the slice's ports edge by edge, and the ``latency`` run measures the latency.

3 Hold and clock recovery plan
==============================

The plan for the recovery of hold cells, insertion and clock power at the
top (release 1.1) was reviewed in the same way before layout work. The
review read the requirements, the plan, the hold-buffer analysis of the
routed top (``hold_buffers_1.rst``), the locked limits and the top's
constraints and layout scripts, and worked cases through them. Each finding
is listed below with the run that covers it. The runs are described in
``clock_recovery_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Raising the routed hold margin from 5 to 17 ps on every endpoint,
       to cover the 17 ps by which the router's extraction read the slice
       clock pins early, adds about one buffer to each of 1,180 chains and
       takes about 29 ps of setup from ``req3_data[66]``, which has
       +19.4 ps.
     - serious
     - The general hold margin stays 5 ps. The difference was traced to
       the router's extractor, which splits long wires into short
       resistors where sign-off lumps each straight run
       (``extraction_1``). The last repair now times on OpenROAD's
       extraction, which equals sign-off's, and only the ``clk_core`` data
       inputs are held 3 ps further there, for the reference register that
       sign-off picks at each corner alone.
     - ``extraction_1``; the ECO stage of ``top_route_18``; hold of
       ``argus_sf_signoff_10`` and ``make margin-argus_sf``
   * - P2
     - Without the 45 ps trunk balance step the slice pins reach about
       222 ps at SS, so the top's registers balanced to them sit near
       440 ps, above a goal of 420 ps.
     - serious
     - The goal is 445 ps. No balance cell is added, and the register tree's
       tap hangs on the clock port beside the trunk's root. A trunk at
       twice the width on M6 and M7 was estimated and not kept, because on
       sign-off's extraction its delay did not change at either corner.
     - ``recovery_6``; clock arrivals of ``argus_sf_signoff_10`` and
       ``handoff_5``
   * - P3
     - The top's register path scales 0.643 from SS to FF and the slice
       path 0.588, so balanced at SS the slices launch about 24 ps early at
       FF, and balanced at FF the setup out of the slices falls to about
       +44 ps at SS.
     - serious
     - The balance point sits where the trunk and register tree meet as
       built: the slices' registers clock 65.5 ps after the top's at SS
       and 49.2 ps after them at FF, so no slice launches early. Each path group's setup floor is the lower
       of its 1.0.1 figure and +30 ps.
     - ``make margin-argus_sf`` by group at SS and FF on
       ``argus_sf_signoff_10``
   * - P4
     - Moving the 1,920 queue-entry flops 20 ps earlier moves the mean and
       the input reference by 5.6 ps, which gives the request ports 14.4 ps
       and takes 5.6 ps from every other input. Moved at their clock gates,
       the gates' enables lose about 23 ps.
     - serious
     - Two ways to clock the entries earlier below their gates were built
       and neither is kept: skew built by the tree builder raised the mean
       to 452.3 ps, and taking out the buffer below each gate left the
       entries 53 ps late behind the RTL's ICGx1. The request ports meet
       hold with one delay cell behind each port's input buffer.
     - ``recovery_p4a``, ``recovery_p4b``; the margin report's input and
       gate-enable groups and the clocks check's port-register skew of
       ``argus_sf_signoff_10``
   * - P5
     - 487.6 ps is the mean of the top's registers, while 266.8 + 218 =
       484.8 ps is the slices' registers. The top's tree is 43.7% of the
       block's idle power with the SRAMs and 76% of the top's own.
     - minor
     - Both figures are stated so in the release's before-and-after table.
     - README, release 1.1

4 Core enable mask, ECO 1
=========================

The plan of ECO 1 (release 1.2) was reviewed before its first patch in the
same way. The review read the requirements, the ECO plan, the ports and
registers document and this specification, and the register, crossbar,
synchroniser and constraint sources, and worked cases through them. It
found three serious faults and three minor ones, each listed below with the
fix and what covers it. The testbench runs named are those of the patched
testbench, and the sign-off run is that of the ECO'd top.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rsp0_ready`` is held low and a response naming core 5 waits in
       output queue 0. Software clears ``enable[5]``, waits a fixed number
       of ``clk_core`` edges and powers core 5 down. When ``rsp0_ready``
       rises the queued response names core 5 and wakes it. A presented
       response cannot change, so no fixed wait works.
     - serious
     - The value crosses under a toggle handshake, and
       ``STATUS.enable_busy`` stays 1 until the mask is applied and every
       response pushed with the old mask has left its queue, counted by a
       drain count per output queue. Software polls it before power-down.
     - held-port test in ``random_backpressure`` and ``registers``, and
       register resets with a held port in ``reset_cfg``
   * - E2
     - Core 5 is powered down. A register reset alone sets
       ``CORE_ENABLE`` to all ones, and a few ``clk_core`` cycles later
       probes name core 5 until software writes the register again. A core
       reset that sets the mask to all ones names every core under
       broadcast.
     - serious
     - ``CORE_ENABLE`` and the applied mask return to all ones only when
       both resets are asserted together, which the ``clk_core`` side
       decides and reports to the register side. Neither reset alone
       changes either.
     - ``reset_core``, ``reset_cfg`` and ``reset_both`` with a core
       disabled and broadcast on, each across every cycle of the
       handshake at the minimum reset lengths
   * - E3
     - The flops beside the response crossbar are mostly queue storage
       behind clock gates. A synchroniser on such a leaf sees no edge while
       its port is idle, so the next push on that port uses the old mask.
       Scan shift opens every gate, so the shift simulation hides it.
     - serious
     - The synchronisers and handshake flops are clocked from ungated
       leaves of their clock, and the ECO script traces every new flop's
       clock to its port and fails on a clock gate on the way.
     - writes with the block idle in ``idle`` and ``isolated``; the clock
       check of the ECO's patch stage
   * - E4
     - With sixteen independent bit synchronisers, a write from
       ``16'hFFDF`` to ``16'hFFBF`` can give a response with bit 5 new and
       bit 6 old, which matches neither setting.
     - minor
     - The handshake applies all 16 bits at one edge, so a response
       carries the whole old or the whole new mask, and the reference
       model compares whole values.
     - random masks in ``full_load``, ``random_backpressure`` and
       ``hazards``
   * - E5
     - The sign-off bench takes the first twelve runs of fifteen, so runs
       appended for the mask would never set it there, the routed netlist
       would not be simulated with one, and mutants of the mask logic
       would survive.
     - minor
     - The mask is exercised inside the first twelve runs.
     - bench, gate simulation and mutants of the ECO'd top's sign-off
   * - E6
     - Each probe bit's cone runs back through the four round-robin
       arbiters, whose grants also drive the pops, pushes and tags. Copying
       the cones duplicates the arbiters on the path that should gain only
       one gate.
     - minor
     - The push nets are found by query and each gets one gate, only the
       new registers' cones are copied, and the result is proved equal to
       the patched RTL.
     - equivalence and the ``cells_added`` goal of the ECO'd top's
       sign-off

4.1 Release 1.2.1
-----------------

A review of release 1.2 found four more items in the mask's tests and its
specification. They are listed below in the same form. The testbench runs
named are those of the patched testbench of release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E7
     - With the register side's answer to the reset report not held at 0
       in reset (mutant 106 of ``eco1_signoff_1``), the ``clk_core`` side
       takes the report back as soon as the register logic runs, and
       ``enable_busy`` falls one ``clk_cfg`` cycle early after a reset of
       both. The testbench checked only that it fell in time.
     - minor
     - The specification, section 7.3, states that ``enable_busy`` reads 1
       at the first four ``clk_cfg`` edges after the register logic leaves
       reset, with the reason, and the testbench reads it at each of them.
     - 15 trials in ``reset_both``, with a read held through the release;
       the mutant built by hand fails them (run ``mutant_106``), and the
       mutation draw of ``eco1_mutants_1`` no longer lists it
   * - E8
     - The testbench required ``enable_busy`` at 0 within 3 reads after a
       reset, where the specification allows 10 ``clk_cfg`` cycles after the
       later release. A correct design that took longer would fail.
     - minor
     - Every bound of the testbench is a time counted from the event that
       the specification names: edge W or the departure of the last old
       response (section 6.5), the later release (section 7.3).
     - ``write_enable``, the held-port write and the reset trials in
       ``random_backpressure``, ``registers``, ``reset_core``,
       ``reset_cfg`` and ``reset_both``
   * - E9
     - A register reset inside a ``CORE_ENABLE`` write's transfer had no
       stated outcome, so neither a lost write nor a write applied twice
       would fail a test.
     - minor
     - The specification, section 8.4, states it for ``rst_cfg_n`` alone
       and for both resets.
     - 7 trials in ``reset_cfg``, and the 4 trials of ``reset_both`` that
       hold a write through both resets
   * - E10
     - The specification said that the copy of ``rst_cfg_n`` in
       ``clk_core`` stays asserted for 2 ``clk_core`` edges after its
       release. It stays asserted until 2 ``clk_core`` edges after the
       register logic leaves reset, so a gap of up to about 2 ``clk_cfg``
       cycles after ``rst_cfg_n`` also counts as both resets together.
     - minor
     - The specification, section 7.3, lists which gaps count as together,
       which never do, and which may go either way.
     - 7 gap trials in ``reset_both``: 3 that must count as together, 2
       that never may, and 2 between the bounds
