// ============================================================================
// reset_levels_bad.v
// Reset level used as register data and gate enable
// ============================================================================

module reset_levels_bad (clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    data,
    q_cleared_n,
    q_kept_n,
    gated_clk);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input scan_in;
 input data;
 output q_cleared_n;
 output q_kept_n;
 output gated_clk;

 wire one;
 wire stage_1_n;
 wire stage_1;
 wire stage_2_n;
 wire stage_2;
 wire rst_sync_n;
 wire rst_active;
 wire kept_d;
 wire gate_enable;

 // Synchroniser
 TIEHIx1_ASAP7_75t_R tie_one (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \u_sync.stage_1  (.CLK(clk),
    .D(one),
    .QN(stage_1_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R \u_sync.stage_1_inv  (.A(stage_1_n),
    .Y(stage_1));
 DFFASRHQNx1_ASAP7_75t_R \u_sync.stage_2  (.CLK(clk),
    .D(stage_1),
    .QN(stage_2_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R \u_sync.stage_2_inv  (.A(stage_2_n),
    .Y(stage_2));
 AO21x1_ASAP7_75t_R \u_sync.u_bypass  (.A1(test_mode),
    .A2(rst_n),
    .B(stage_2),
    .Y(rst_sync_n));
 INVx1_ASAP7_75t_R rst_active_inv (.A(rst_sync_n),
    .Y(rst_active));

 // Register cleared by the synchronised reset
 DFFASRHQNx1_ASAP7_75t_R q_cleared (.CLK(clk),
    .D(data),
    .QN(q_cleared_n),
    .RESETN(rst_sync_n),
    .SETN(one));

 // Register without reset, its data taken with the asserted level
 AND2x2_ASAP7_75t_R kept_and (.A(rst_active),
    .B(data),
    .Y(kept_d));
 SDFHx1_ASAP7_75t_R q_kept (.CLK(clk),
    .D(kept_d),
    .QN(q_kept_n),
    .SE(scan_en),
    .SI(scan_in));

 // Clock gate enabled by the released level
 AND2x2_ASAP7_75t_R gate_and (.A(rst_sync_n),
    .B(data),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk));
endmodule
