=================
Argus-SF releases
=================

Each release of Argus-SF is one commit that rebuilds from its own clean
checkout. The current release and its results are in the README. The
releases before it are kept below as they were recorded, newest first, and
their figures are those of their own layouts.

1 Release 1.3
=============

Release 1.3 is commit 3c855e9 (tag ``v1.3``). A clean clone of it, with an
empty build folder, ran ``make -j4 signoff SIGNOFF_FLAGS=--record`` and
then the own checks of the released top listed below on CPUs 0 to 7, and CI
ran ``.ci/run`` on a separate clean clone at the same time on CPUs 8 to 14.
The rebuilt ``final.def`` files have the SHA-256 sums 45306b85... (slice,
unchanged), c6f9f278... (release 1.1 top with the ``scan_en`` buffer) and
620d9723... (the ECO'd top), given whole in ``runs/runs.rst`` section 17,
with the excerpts of every run in ``runs/excerpts``.

===================================  ==============================================  ===========================
Command                              Result                                          Run
===================================  ==============================================  ===========================
``make -j4 signoff``                 SIGNOFF PASS, ``sf_slice``, 28 checks passed    ``sf_slice_signoff_16``
                                     SIGNOFF PASS, ``argus_sf``, 29 checks passed    ``argus_sf_signoff_14``
                                     SIGNOFF PASS, ``argus_sf_eco1``, 30 checks      ``eco1_signoff_4``
                                     passed, frozen and goals among them
``make margin-argus_sf``             every group at or above its floor, hold +5.2    ``release_checks_7``
                                     ps, both modes pass
``make hold-report-argus_sf``        608 hold cells, 51.0 um2                        ``release_checks_7``
``make scan-shift-argus_sf``         8 chains of 2,783 and 2,782 flops shift         ``release_checks_7``
``make ci-share``                    96.3 % gated flops, 0.0 % SLVT                  ``release_checks_7``
``make flat-timing``                 setup met, hold +5.3 ps at FF in both modes,    ``flat_15``
                                     gated registers timed in shift
``make ir-budget``                   1.503 % VDD, 1.419 % VSS at 1.25 x full load    ``ir_budget_9``
``make power-ratios-block``          12.3 % idle, 15.7 % quarter load                ``power_block_10``
``make handoff``                     function and shift views at three corners,      ``handoff_9``
                                     every view read back, the shift constraints
                                     read as written
``make reset-levels``                slice passes; both tops fail by their rows in   ``reset_levels_2``
                                     ``signoff/pending`` (3 and 17 findings)
``.ci/run``                          green in 32 minutes, every bad input failed     ``ci23``
===================================  ==============================================  ===========================

The hand-off manifest of ``handoff_9`` names the commit "with uncommitted
changes", because ``--record`` had written ``runs/signoff.csv`` in the
clone before ``make handoff`` ran.

A first clean clone of commit 9a6369a, one commit earlier, passed the slice
and the 1.1 top, and its ECO'd top failed sign-off's slew limit at a new
``clk_cfg`` leaf buffer (``rel13_attempt_1``); commit 3c855e9 gives that
leaf a repeater. CI on that clone passed (``ci22``).

Closed in this release:

- a reset in the capture cycle of a snapshot: ``core_reset_seen`` and the
  held counters' clock gate take both resets through registered stages,
  mended in ECO 1 (``runs/reset_levels_1.rst``), and a structural check of
  reset levels stands in for sign-off's crossings check, which does not
  judge reset-domain crossings;
- shift mode with the clock stopped at every clock gate in OpenSTA: the
  shift constraints of both levels hold the scan flops' ``SE`` pins, and
  the hand-off read-back, margins, hold report and flat timing time what
  sign-off times (``runs/shift_constants_1.rst``); ``scan_en`` reaches the
  top's tail flops behind a buffer;
- the specification's random-slice rate (about 2.85 requests per cycle), the
  edge that sets ``reserved_error``, a transfer whose access phase a reset
  cuts, whether ``clk_core`` may stop, and the bound on ``SNAPSHOT.busy``
  after a register reset.

Open: ``CORE_ENABLE``'s load, the items of section 3 and the datasheet's
section 10.

2 Release 1.2.1
===============

Release 1.2.1 is commit c656ea2 (tag ``v1.2.1``). A clean clone of it, with
an empty build folder, ran ``make -j4 signoff SIGNOFF_FLAGS=--record`` and
then the own checks of the released top listed below on CPUs 0 to 7, and CI
ran ``.ci/run`` on a separate clean clone at the same time on CPUs 8 to 14.
The rebuilt ``final.def`` files have the SHA-256 sums 45306b85... (slice),
744ac242... (release 1.1 top) and 1d3b8752... (the ECO'd top), all three
equal to those of release 1.2 and given whole in ``runs/runs.rst`` section
16, with the excerpts of every run in ``runs/excerpts``.

===================================  ==============================================  ===========================
Command                              Result                                          Run
===================================  ==============================================  ===========================
``make -j4 signoff``                 SIGNOFF PASS, ``sf_slice``, 28 checks passed    ``sf_slice_signoff_15``
                                     SIGNOFF PASS, ``argus_sf``, 29 checks passed    ``argus_sf_signoff_13``
                                     SIGNOFF PASS, ``argus_sf_eco1``, 30 checks      ``eco1_signoff_3``
                                     passed, frozen and goals among them
``make margin-argus_sf``             every group at or above its floor, hold +6.6    ``release_checks_6``
                                     ps, both modes pass
``make hold-report-argus_sf``        621 hold cells, 52.1 um2                        ``release_checks_6``
``make scan-shift-argus_sf``         8 chains of 2,783 and 2,782 flops shift         ``release_checks_6``
``make ci-share``                    96.3 % gated flops, 0.0 % SLVT                  ``release_checks_6``
``make flat-timing``                 setup met, hold +6.7 ps at FF in both modes,    ``flat_14``
                                     with the slice's new parasitics
``make ir-budget``                   1.503 % VDD, 1.419 % VSS at 1.25 x full load    ``ir_budget_8``
``make power-ratios-block``          12.3 % idle, 15.7 % quarter load                ``power_block_9``
``make handoff``                     function and shift views at three corners,      ``handoff_8``
                                     every view read back
``.ci/run``                          green in 42 minutes, every bad input failed     ``ci21``
===================================  ==============================================  ===========================

The hand-off manifest of ``handoff_8`` names the commit "with uncommitted
changes", because ``--record`` had written ``runs/signoff.csv`` in the
clone before ``make handoff`` ran.

A first clean checkout of commit 1331cb1, one commit earlier, gave the same
layouts and figures, and its three sign-off runs passed
(``sf_slice_signoff_14``, ``argus_sf_signoff_12``, ``eco1_signoff_2``), as
did its own checks (``release_checks_5``) and its CI (``ci20``, 51 minutes
beside the release runs on shared cores). Its hand-off manifest named
function-mode timing views only, and commit c656ea2 changes that header
line and nothing else.

Closed in this release:

- the slice's timing views and parasitics from OpenROAD's extraction, with
  the old and new views compared arc by arc and both tops timed on them
  (``runs/slice_views_1.rst``); the 1.1 top passes sign-off on them, no
  margin group of it lost more than 0.9 ps, and release 1.1 stays signed
  off at its own commit;
- the survivor of the ECO'd top's mutation draw, and the testbench's bounds
  on ``enable_busy``, which now equal the specification's;
- a register reset inside a ``CORE_ENABLE`` write's transfer, and resets
  with a gap between them, defined in the specification and tested
  (``doc/design_review.rst``, E7 to E10);
- shift-mode timing views of the released top in the hand-off;
- DRC draws of the released top with seeds 1 and 2 (``drc_draws_4``).

Open: the items of the README's status section at the time and the
datasheet's section 10.

Releases 1.2 and 1.1 rebuild from their own commits, which stay buildable:
clone the repository, check out commit 193bfd4 (tag ``v1.2``) or 7f0cb49
(tag ``v1.1``), and run ``make signoff`` with an empty build folder. Their
layouts then equal those of this release by ``final.def``. Their sign-off
read the slice views of the router's extraction.

3 Release 1.2
=============

Release 1.2 is commit 193bfd4 (tag ``v1.2``). A clean clone of it, with an
empty build folder, ran ``make -j4 signoff SIGNOFF_FLAGS=--record`` and
then the own checks of the released top listed below, and CI ran
``.ci/run`` on a separate clean clone at the same time. The rebuilt
``final.def`` files have the SHA-256 sums 45306b85... (slice, equal to
``slice_route_5``), 744ac242... (release 1.1 top, ``top_route_18``) and
1d3b8752... (the ECO'd top), given whole in ``runs/runs.rst`` section 15,
with the excerpts of every run in ``runs/excerpts``. The top's sign-off and
own checks of this release read the slice's timing views written on the
router's own extraction. Its results are listed below, and its figures by
target are the 1.2 column of the table in the README of release 1.2.1
(commit c656ea2).

===================================  ==============================================  ===========================
Command                              Result                                          Run
===================================  ==============================================  ===========================
``make -j4 signoff``                 SIGNOFF PASS, ``sf_slice``, 28 checks passed    ``sf_slice_signoff_13``
                                     SIGNOFF PASS, ``argus_sf``, 29 checks passed    ``argus_sf_signoff_11``
                                     SIGNOFF PASS, ``argus_sf_eco1``, 30 checks      ``eco1_signoff_1``
                                     passed, frozen and goals among them
``make margin-argus_sf``             every group at or above its floor, hold +6.6    ``release_checks_4``
                                     ps, both modes pass
``make hold-report-argus_sf``        621 hold cells, 52.1 um2                        ``release_checks_4``
``make scan-shift-argus_sf``         8 chains of 2,783 and 2,782 flops shift         ``release_checks_4``
``make ci-share``                    96.3 % gated flops, 0.0 % SLVT                  ``release_checks_4``
``make flat-timing``                 setup met, hold +6.7 ps at FF in both modes     ``flat_12``
``make ir-budget``                   1.503 % VDD, 1.419 % VSS at 1.25 x full load    ``ir_budget_6``
``make power-ratios-block``          12.2 % idle, 15.6 % quarter load                ``power_block_7``
``make handoff``                     every view built from the ECO'd top and read    ``handoff_6``
                                     back
``.ci/run``                          green in 41 minutes, every bad input failed     ``ci19``
===================================  ==============================================  ===========================

A first clean checkout of commit 21a3b86, one code commit earlier, gave
the same layouts and the same figures, and its three sign-off runs passed,
but its CI run (``ci18``) failed on one bad input, which fed the ECO'd
top's activity to the 1.1 netlist. Commit 193bfd4 mends the test alone.

Closed in this release: the core enable mask of ECO 1, its review findings
E1 to E6 (``doc/design_review.rst``, section 4), its sign-off
configuration with the frozen table and size goals, the ECO stages as make
targets, and the own checks and hand-off on the released top. Open at the
release: the items of its README's status section and the datasheet's
section 10.

Release 1.1 rebuilds from its own commit, which stays buildable: clone the
repository, check out commit 7f0cb49 (tag ``v1.1``), and run ``make
signoff`` with an empty build folder. Its layouts then equal
``slice_route_5`` and ``top_route_18`` by ``final.def``. The 1.1 top of
this release is the same layout, and ``make signoff`` signs it off again.

4 Release 1.1
=============

Release 1.1 is commit 7f0cb49. A clean clone of it, with an empty build
folder, ran ``make -j4 signoff`` and the commands below from 05:24 to
05:59 UTC, and CI ran ``.ci/run`` on a separate clean clone at the same
time. A first clean checkout of the commit before it, a50e38e, gave the
same layouts and figures, but its CI failed on one bad input that the new
layout no longer breaks (``ci15``), which commit 7f0cb49 mends
(``runs/runs.rst``, section 14). The RTL, the testbenches and the slice's
layout are those of release 1.0.1. The top's placement settings and its
layout stages from the scan stage on changed, and the rebuilt ``final.def`` files have the SHA-256 sums
45306b85... (slice, equal to ``slice_route_5``) and 744ac242...
(top, ``top_route_18``), given whole in ``runs/runs.rst`` section 13. The
excerpts of every run are in ``runs/excerpts``.

===================================  ==============================================  ==========================
Command                              Result                                          Run
===================================  ==============================================  ==========================
``make -j4 signoff``                 SIGNOFF PASS, ``sf_slice``, 28 checks passed    ``sf_slice_signoff_12``
                                     SIGNOFF PASS, ``argus_sf``, 29 checks passed    ``argus_sf_signoff_10``
``make margin-argus_sf``             every group at its floor, hold +6.3 ps, both    ``release_checks_3``
                                     modes pass
``make margin-sf_slice``             +40.3 ps flop to flop, +77.9 ps into SRAMs      ``release_checks_3``
``make flat-timing``                 setup met, hold +8.6 ps at FF in both modes     ``flat_11``
``make ir-budget``                   1.51 % VDD, 1.43 % VSS at 1.25 x full load      ``ir_budget_5``
``make power-ratios-block``          12.0 % idle, 15.4 % quarter load                ``power_block_6``
``make handoff``                     every view built and read back                  ``handoff_5``
``make hold-report-argus_sf``        554 hold cells, 46.4 um2, every endpoint timed  ``release_checks_3``
``signoff run ... --only drc``,      2 draws of the top, seeds 1 and 2, both passed  ``drc_draws_3``
``--seed N``
``.ci/run``                          green in 33 minutes                             ``ci16``
===================================  ==============================================  ==========================

The goals of the release are compared below with release 1.0.1. Each
figure is measured on the routed top from a clean checkout by the
project's own scripts, and none of them is a sign-off limit. The mean clock
arrival is that of the top's 6,919 registers, each midway between its early
and late arrival, while 266.8 + 218 = 484.8 ps was the slices' registers in
release 1.0.1. The top's clock tree drew 43.7 % of the block's idle power
with the SRAMs and 76 % of the top's own in release 1.0.1, and draws
39.6 % and 73 % in release 1.1.

======================================  ==============================  ==============================  ======================
Goal                                    1.0.1                           1.1                             Run
======================================  ==============================  ==============================  ======================
hold cells, any type                    5,223, 420.2 um2                554, 46.4 um2                   ``release_checks_3``
mean clock arrival, top registers, SS   487.6 ps                        379.7 ps                        ``handoff_5``
top clock tree at idle                  3.304 mW (3.298 on sign-off's   2.789 mW                        ``power_block_6``
                                        extraction)
block idle and quarter-load ratios      12.5 %, 16.1 %                  12.0 %, 15.4 %                  ``power_block_6``
sign-off                                SIGNOFF PASS at both levels     SIGNOFF PASS at both levels     ``argus_sf_signoff_10``
setup at SS, port to register           +19.4 ps                        +40.4 ps                        ``release_checks_3``
setup at SS, register to register       +25.7 ps                        +26.3 ps                        ``release_checks_3``
setup at SS, clock-gate enables         +30.0 ps                        +51.0 ps                        ``release_checks_3``
setup at SS, into the slices            +104.3 ps                       +47.6 ps                        ``release_checks_3``
setup at SS, out of the slices          +85.7 ps                        +57.4 ps                        ``release_checks_3``
setup at SS, register to port           +141.5 ps                       +146.0 ps                       ``release_checks_3``
hold at FF, sign-off                    +8.0 ps                         +6.4 ps                         ``argus_sf_signoff_10``
hold at FF, margin script, both modes   +8.0 ps                         +6.3 ps                         ``release_checks_3``
hold at FF, flat timing, both modes     +8.4 ps                         +8.6 ps                         ``flat_11``
======================================  ==============================  ==============================  ======================

Every other row of the README's targets table at that release is met. The two path groups into and
out of the slices gave up setup because the slices' registers now clock
65.5 ps after the top's at SS, which keeps them from launching early at FF.
Each group keeps at least the lower of its 1.0.1 figure and +30 ps. The
work, the attempts that were not kept and the balance point are recorded in
``runs/clock_recovery_1.rst``, the hold cells in ``runs/hold_buffers_2.rst``
and the extraction in ``runs/extraction_1.rst``.

Closed in this release: scan chains restitched along the clock tree, hold
repair on the extraction that sign-off uses, the 70 ps trunk balance step
and the three register-side balance buffers, the kit's delay cells freed
for hold repair and compared with BUFx2 chains (``runs/delay_cells_1.rst``),
one delay cell behind each input port's buffer, the hold report as a make
target, make prerequisites for the top's scan, later stages and GDS, so
that ``make -j4 signoff`` builds from an empty folder, the cause of the
slice's two power figures, and hand-off parasitics equal to sign-off's.
Open: the items of the README's status section at that release and the
datasheet's section 10.

Release 1.0.1 is rebuilt from its own commit, which stays buildable: clone
the repository, check out commit 8e08861 (tag ``v1.0.1``), and run
``make signoff`` with an empty build folder. Its layouts then equal
``slice_route_5`` and ``top_route_15`` by ``final.def``.

5 Release 1.0.1
===============

Release 1.0.1 is commit 8e08861. A clean clone of it ran the commands below
from an empty build folder (23:35 to 00:50 UTC), the DRC draws beside
``make signoff``, and CI ran ``.ci/run`` on a separate clean clone at the
same time. Both rebuilt layouts equal ``slice_route_5`` and
``top_route_15`` by the SHA-256 of their ``final.def`` (45306b85... and
15ca023b..., given whole in ``runs/runs.rst`` section 11). The excerpts of
every run are in ``runs/excerpts``.

===================================  ==============================================  ==========================
Command                              Result                                          Run
===================================  ==============================================  ==========================
``make signoff``                     SIGNOFF PASS, ``sf_slice``, 29 checks passed    ``sf_slice_signoff_9``
                                     SIGNOFF PASS, ``argus_sf``, 30 checks passed    ``argus_sf_signoff_7``
``make margin-argus_sf``             +19.4 ps port to register, +25.7 ps register    ``release_checks_2``
                                     to register, hold +8.0 ps, both modes pass
``make margin-sf_slice``             +35.4 ps flop to flop, +71.4 ps into SRAMs      ``release_checks_2``
``signoff run ... --only drc``,      4 draws of each level, seeds 6 to 9, every      ``drc_draws_2``
``--seed N``                         draw passed
``.ci/run``                          green in 31 minutes                             ``ci13``
===================================  ==============================================  ==========================

The record check of both sign-off runs passed against ``runs/signoff.csv``,
which run ``sf_slice_signoff_8`` and ``argus_sf_signoff_6`` wrote with the
slice's own testbench. CI built the hand-off views and read each back, and
its function sign-off ran the slice's testbench.

Closed in this release: the slice's own testbench, which catches both
control mutants that the top hid (a slice issuing before its sweep ends,
and its reset skipping the pipeline stage), the top's real margins by path
group, the statement that DRC is sampled with nine seeded draws at each
level, CPU lists taken from the host, the cause of the flow's missed slew
report and a check that holds the flow to sign-off's limits, and the
analysis of the top's hold buffers. Open: the items of the README's status
section at that release, the hold
buffers themselves, which wait for a layout change, and the datasheet's
section 10.

6 Release 1.0
=============

Release 1.0 is commit ea497c1. A clean clone of it ran the commands below
one after the other from an empty build folder (17:28 to 18:33 UTC), and CI
ran ``.ci/run`` on a separate clean clone. The rebuilt layouts equal
``top_route_15`` and ``slice_route_5`` file for file. The excerpts of every
run are in ``runs/excerpts``.

=================================  ==============================================  ==========================
Command                            Result                                          Run
=================================  ==============================================  ==========================
``make signoff``                   SIGNOFF PASS, ``sf_slice``, 29 checks passed    ``sf_slice_signoff_7``
                                   SIGNOFF PASS, ``argus_sf``, 30 checks passed    ``argus_sf_signoff_5``
``make handoff``                   every view built and read back                  ``handoff_4``
``make flat-timing``               setup met, hold +8.4 ps at FF in both modes     ``flat_10``
``make ir-budget``                 1.73 % VDD, 1.61 % VSS at 1.25 x full load      ``ir_budget_3``
``make model``                     both models pass, their mutated copies fail     ``release_checks_1``
``make margin-sf_slice``           +35.4 ps flop to flop, +71.4 ps into SRAMs      ``release_checks_1``
``make ci-share``                  96.6 % gated flops, 0.0 % SLVT                  ``release_checks_1``
``make scan-shift-argus_sf``       8 chains of 2,775 and 2,774 flops shift         ``release_checks_1``
``.ci/run``                        green                                           ``ci10``
=================================  ==============================================  ==========================

The hand-off folder ``build/handoff`` holds the views below, with a manifest
of their sizes, checksums and commit. The integration datasheet describes
each view and how it is built and read back.

=====================================  ==================================================
File                                   Content
=====================================  ==================================================
``argus_sf.gds``                       layout, merged with the slices and SRAMs
``argus_sf.lef``                       abstract with pins, obstructions and supply pins
``argus_sf_<corner>.lib``              timing views at SS, TT and FF
``argus_sf_<corner>.spef``             parasitics at SS, TT and FF
``argus_sf.v``, ``sf_slice.v``         final netlists of the top and the slice
``sf_slice_<corner>.lib``, ``.spef``   the slice's timing views and parasitics
``argus_sf.func.sdc``, ``.shift.sdc``  constraints of each mode, self-contained
``manifest.txt``                       every file with its size, SHA-256 and commit
=====================================  ==================================================
