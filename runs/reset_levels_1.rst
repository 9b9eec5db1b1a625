===========================================
Reset levels used as same-cycle data
===========================================

1 Cause
=======

Each reset synchroniser's output falls asynchronously with its reset. In
release 1.2.1 two kinds of state that a reset does not clear took such a
level as same-cycle data:

- ``sf_counters``: ``snap_new`` was ANDed with ``cfg_active``, the
  ``clk_core`` copy of the register reset, and cleared ``core_reset_seen``.
  The held counters' clock gate took ``rst_n & snap_new``, with ``rst_n`` the
  synchronised core reset. A cfg reset asserted a few picoseconds before the
  ``clk_core`` edge that takes a snapshot could clear ``core_reset_seen``
  without the copy, make the copy and leave the flag set, or leave the gate's
  latch late, so that only part of the 256 held flops loaded. The
  acknowledge toggled in every case. The core reset had the same effect on
  the gate.
- ``sf_regs`` (release 1.2): ``CORE_ENABLE`` and its request toggle, which a
  register reset keeps, are loaded under ``rst_n & write``, with ``rst_n``
  the synchronised register reset. A reset asserted just before the edge of
  a write can load part of the 16 bits, with or without the toggle. This
  one is not mended (section 4).

2 The crossings check
=====================

Sign-off's crossings check ends a reset crossing at the asynchronous pins of
the synchroniser's stages, and its help states that reset-domain crossings
are not judged. Run ``crossings_narrow_1`` ran the check alone on the ECO'd
top of release 1.2.1 with the ``u_cfg_reset.stage_2`` entry narrowed to the
two stages of ``u_counters.u_cfg_active`` (the working tree at commit
d6aa768, a scratch copy of ``signoff/argus_sf_eco1.toml``). It passed, and
the entry took exactly the two stages::

    PASS  crossings    11 of 11 items passed, 34 s
            pass unlisted/func: 0 crossings with no [[crossing]] entry
            pass reset/u_cfg_reset.stage_2: 2 crossings

The narrowed entry therefore fails on nothing before the mend, and it
passes after it as well (``eco1_signoff_4``, commit 3c855e9). The item
stands in ``signoff/pending`` with a reason that starts with ``tool:``.

3 Own check
===========

``scripts/reset_levels.py`` (``make reset-levels``) reads a final netlist
and the kit's Liberty, holds ``test_mode`` and ``scan_en`` at 0, and follows
every reset level (the outputs of flops with an asynchronous clear, and the
reset ports) through the logic to registers and clock gates. A register
passes where the asserted level sets its next state, or where it is a stage
whose whole input cone is reset levels. A clock gate passes where the level
opens it. Its bad input is ``tests/cases/reset_levels_bad.v``, on which it
fails with both of its findings.

Run ``reset_levels_1`` read the layouts of release 1.2.1 in the shared build
(commit d6aa768, ``excerpts/reset_levels_1.txt``). Run ``reset_levels_2``
is ``make reset-levels`` on the clean clone of release 1.3 (commit 3c855e9,
``excerpts/release_checks_7.txt``).

==============================  ====================  ====================
Netlist                         ``reset_levels_1``    ``reset_levels_2``
==============================  ====================  ====================
``sf_slice``                    pass                  pass
``argus_sf``, release 1.1 top   3 findings            3 findings
``argus_sf`` after ECO 1        20 findings           17 findings
==============================  ====================  ====================

The 20 findings are ``core_reset_seen`` from ``u_counters.u_cfg_active``,
the held counters' gate from both resets, and ``enable_req`` with the 16
bits of ``enable_value`` from ``u_cfg_reset``. The 1.1 top has the first
three. Nothing else failed. In ``reset_levels_2`` the top after ECO 1 keeps
only the 17 of ``CORE_ENABLE``. At the top after ECO 1, 583 registers pass
because the core reset sets their next state, 16 link-stage gates because it
opens them, and ``u_enable_core.both_reset`` as a stage of both resets.

4 Mend
======

The RTL of ECO 1 (``eco/rtl.patch``) now takes the snapshot's levels
through flops on the ungated clock. ``cfg_rst_held`` registers
``~cfg_active`` beside the counters, and ``snap_new`` takes its inverse.
``core_reset_seen`` and the held gate take the core reset from the
counters' existing stage ``rst_held``. The new flop is a new register of
the ECO, placed, clocked and stitched like the others. The two existing
cones take their stages by three pin moves in
``flow/argus_sf_eco1/netlist.tcl``, which checks that every moved gate
feeds only these cones (patch log of the clean clone of commit 3c855e9)::

    ECO: _21224_/A moves from _09161_ to eco1_n07276
    ECO: _21224_/C moves from net6833 to eco1_snapshot_reset_y
    ECO: _31626_/B moves from net6833 to eco1_snapshot_reset_y

On ``rst_held``'s own net, which drives the counters' 8 gates and 256
clears, the two core-reset pins left ten counter endpoints 11.5 to 23.8 ps
above zero at the first setup repair, under its margin of 25 ps
(``eco1_repair_diag_1``, commit 3f4d58c). The repair then inserted 186
buffers, and the ECO added 746 cells against its goal of 700
(``eco1_signoff_dev_2``, commit 3f4d58c). The ECO of release 1.2.1
(commit d6aa768's patch and netlist script) on the 1.1 top of commit
3f4d58c resized 6 cells there and inserted none (``eco1_nomend_1``). The
two pins now read ``rst_held`` through one buffer beside its driver,
``eco1_snapshot_reset``. At commit 3c855e9 the repair resizes 4 cells and
inserts none, and the ECO adds 537 cells (``eco1_signoff_4``).

The specification's derivations of sections 8.1 to 8.3 were read again with
the stages. The registered ``cfg_active`` reads the reset one ``clk_core``
edge after the level, one edge before a toggle made by the reset can pass
its synchroniser. ``core_reset_seen`` is set at edge 3 of a core reset, with
the counters' clear. The minimum reset lengths do not change.

``CORE_ENABLE`` is not mended. Its load must stay blocked at the first edge
out of reset, where a held transfer completes and writes, so a stage in
front of it must rise with the synchronised reset and can only follow the
synchroniser's first flop. A layout with that stage (``write_allowed``)
failed sign-off's crossings check, because the first flop then feeds two
flops (``eco1_signoff_dev_1``, commit 3d7038f). The same layout also broke the slew limit
at the input of a new ``clk_cfg`` leaf buffer (333.9 ps at SS against 320).
The stage was taken back out of the patch, and the 17 findings stand in
``signoff/pending``. A latch open in the high phase, or a stage on the
falling edge, would give the same timing without that fan-out; neither was
built.

5 Not checked
=============

The window itself cannot be simulated with zero delay, so the bench passes
before and after the mend alike (15 of 15 runs of the patched bench on the
patched RTL, run ``eco1_sim_2``, with the RTL patch of commit 3f4d58c, which
later commits leave unchanged). The check's unknown values are exact
within one cell only, it takes each reset alone, and it does not judge
registers inside a macro or behind a gate that the reset opens. The release
1.1 top keeps the snapshot's fault, because its RTL stays as ECO 1's start.
