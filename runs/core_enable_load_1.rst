=====================================================
The register reset in the load of ``CORE_ENABLE``
=====================================================

1 Cause
=======

In ECO 1's RTL of release 1.3, ``enable_value`` (16 flops) and
``enable_req`` loaded under ``rst_n & write & is_enable & ~enable_busy``,
with ``rst_n`` the output of ``u_cfg_reset``, whose stages clear
asynchronously. A register reset clears none of the 17 flops, so a reset
asserted a few picoseconds before the edge that raises ``cfg_pready`` could
load part of the value, with or without the toggle, and each flop resolved
on its own. ``make reset-levels`` reported the 17 endpoints on the ECO'd top
of release 1.3 (``reset_levels_2``, commit 3c855e9); the cause and the check
are described in ``runs/reset_levels_1.rst``.

2 Forms tried
=============

A stage in front of the load must let a transfer that was held through the
reset take effect at the first edge out of reset, where ``cfg_pready``
rises. Three forms were tried:

- A stage that follows the synchroniser's first flop rises with the
  synchronised reset, but the first flop then feeds two flops, and
  sign-off's crossings check refused it (``eco1_signoff_dev_1``, commit
  3d7038f, ``runs/reset_levels_1.rst`` section 4).
- A decision register with a synchronous reset, loaded with ``write &
  is_enable & ~enable_busy`` at the edge that raises ``cfg_pready``, from
  which the 17 flops load at the next edge. That moves the write's effect
  one ``clk_cfg`` edge later than Ports and registers, sections 6.1 and 6.5,
  state. On the RTL the patched testbench failed 5 of its 15 runs with 65
  errors, each a response with the old mask to a request accepted after the
  edge that raised ``cfg_pready`` (``eco1_sim_4``, a scratch tree of commit
  34019f6 with that patch, ``excerpts/eco1_sim_4.txt``). It was not taken
  further.
- A stage on the falling edge of ``clk_cfg``, ``enable_live <= rst_n``,
  which the load takes in place of ``rst_n``. All 17 flops follow its one
  sample. It rises half a cycle after the synchronised reset, so a held
  transfer still takes effect at the first edge out of reset, and every
  edge of sections 6.1 and 6.5 stays. The patched testbench passed all 15
  runs on the RTL (``eco1_sim_3``, the same tree with the patch as
  committed, ``excerpts/eco1_sim_3.txt``), 7 of them with a register reset
  in a write's setup phase. This form was taken.

With the stage, a register reset asserted in the last half cycle before the
edge that ends a write's setup phase can let the write take effect whole at
that edge. The transfer still completes again after the reset, where
``enable_busy`` reads 1 from that write's handshake or the same value is
written again. Ports and registers, section 8.4, states this. The
testbench drives ``cfg_psel`` from a falling edge, so its seven trials of a
reset in the setup phase (5.8 to 9.1 ns into the 10 ns cycle) all fall in
that half cycle. In the zero-delay simulation the stage has sampled the
reset level before it falls, so every trial took this path and passed on
the outcomes. A reset that the stage samples in its own window is not
simulated, as no window is.

3 Layout
========

The stage is a new register of the ECO. Synthesis maps it to
``DFFLQNx1``, and the cone script keeps that cell rather than the scan flop,
since ASAP7's chains shift on the rising edge. The stage is clocked from the
ECO's own ``clk_cfg`` leaf with the other new ``clk_cfg`` registers, and the
scan step leaves it off the chains (patch log of ``eco1_route_12``, commit
ccb4443, ``excerpts/eco1_route_12.txt``)::

    eco_cone: falling-edge register u_regs.enable_live$_DFF_N_ stays off the scan chains
    Clock: u_regs.enable_live$_DFF_N_ on eco1_clk_cfg_leaf_net_0, fanout 1, 3.9 um
    Scan: u_regs.enable_live$_DFF_N_ has no scan input and stays off the chains

ECO 1 ran again from the routed top of release 1.1 with the new patch. The
resynthesised ECO logic has 66 new registers and 216 copied gates (cone log
of ``eco1_route_11`` and ``eco1_route_12``, commits 0082f10 and ccb4443),
against 65 and 218 in release 1.3 (``eco1_route_10``, commit 3c855e9).

The first layout of the mend, ``eco1_route_11`` (working build, commit
0082f10), passed sign-off (``eco1_signoff_dev_3``: 31 checks, 532 cells
added, 2 resized, 817 nets routed again, hold +6.7 ps at FF). The margin
script on its sign-off parasitics read two setup groups under their floor
of 30 ps (``eco1_margin_dev_1``)::

    FIGURE top_func_setup_input_to_register_ps 25.3
      from rsp2_ready to g_rsp_queue[2].u_rsp_queue.write_ptr[1]$_SDFFE_PP0P_/D
    FIGURE top_func_setup_gate_enables_ps 26.0
      from rsp2_ready to g_rsp_queue[2].u_rsp_queue.u_head_gate.u_icg/ENA

Both paths ran through a hold buffer that the ECO's last hold repair had
put on a release 1.1 net behind ``rsp2_ready`` (``hold9595``, 28 ps at
SS). The net also feeds the read pointer of that queue, whose hold read
+15.5 ps at FF through the buffer, about +4 ps without its 11.4 ps. The
hold repair had no setup bound, so it took the shared net. Commit ccb4443
gives it ``-setup_margin 30``, the floor of the setup groups. The repair
then met hold with 48 buffers, none on that net (46 in ``eco1_route_11``,
read from its repair log before the working build was laid out again), and
``eco1_route_12`` is the layout that the release rebuilt from a clean
clone, with the same ``final.def`` as the working build.

=======================================  ===================  ===================
Figure                                   ``eco1_route_11``    ``eco1_route_12``
=======================================  ===================  ===================
setup at SS, port to register            +25.3 ps             +42.4 ps
setup at SS, gate enables                +26.0 ps             +34.1 ps
setup at SS, register to register        +31.3 ps             +31.3 ps
hold at FF, margin script, both modes    +6.6 ps              +6.6 ps
hold at FF, sign-off                     +6.7 ps              +6.7 ps
cells added, resized                     532, 2               534, 2
nets routed again                        817                  819
=======================================  ===================  ===================

The ``eco1_route_11`` figures are from ``eco1_margin_dev_1`` and
``eco1_signoff_dev_3``, those of ``eco1_route_12`` from the release's
``release_checks_8`` and ``eco1_signoff_5`` (commit ccb4443), and its
layout log lines are in ``excerpts/eco1_route_12.txt``.

4 Checks
========

On the clean clone of commit ccb4443, ``make reset-levels`` passes the
ECO'd top with no finding (``reset_levels_3``), where release 1.3 had the
17 of this load (``reset_levels_2``). Its sources now reach 665 endpoints
of the ECO'd top, and the stage's ``D`` pin passes because the asserted
reset sets its next state::

    argus_sf_eco1:
    FIGURE reset_level_endpoints 665
    FIGURE reset_level_failures 0
    reset_levels: pass (4.2 s)

The release 1.1 top keeps its 3 findings, by its row in
``signoff/pending``. Sign-off's crossings check passed the new layout
(``eco1_signoff_5``) as it passed release 1.3's layout, 17 findings and all
(``crossings_retry_1``), so it does not judge this fault. All three levels
passed sign-off and CI passed (``ci24``), as the README's section 4 lists.

Not checked: a reset that falls inside the stage's own sampling window,
which zero-delay simulation cannot show, and the bench's trials of a reset
earlier than the last half cycle of a setup phase, which its master cannot
make. The decision register of section 2 was not laid out.
