// written by tests/recovery/make_cases.py
module tiny (clk, key_in_data, pay_in_data, pay_out_data, ring_clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input [1:0] key_in_data;
 input pay_in_data;
 input scan_in;
 input scan_en;
 output pay_out_data;
 output scan_out;
 wire clknet_0_clk;
 wire clknet_0_ring_clk;
 wire copy_q;
 wire enable;
 wire entry_q;
 wire gated_clk;
 wire key_held;
 wire key_q0;
 wire key_q1;
 wire mix;
 wire mix_held;
 wire part_clk;
 wire part_held;
 wire part_q;
 wire pay_held;
 wire pay_q1;
 wire pay_q2;
 wire ram_clk;
 wire ram_held;
 wire reset_held;
 wire ring_d;
 wire ring_held;
 wire ring_q;
 wire scan_held;
 wire spare_low;
 wire stage_held;
 wire sync_buffered;
 wire sync_q;

 BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4f_ASAP7_75t_R clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx4f_ASAP7_75t_R u_ram_clock1 (.A(clknet_0_clk),
    .Y(ram_clk));
 BUFx4f_ASAP7_75t_R u_part_clock_delay1 (.A(clknet_0_clk),
    .Y(part_clk));
 SDFHx1_ASAP7_75t_R \u_key.buffer[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(key_held),
    .SE(scan_en),
    .SI(scan_held),
    .QN(key_q0));
 SDFHx1_ASAP7_75t_R \u_key.buffer[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(mix_held),
    .SE(scan_en),
    .SI(key_q0),
    .QN(key_q1));
 SDFHx1_ASAP7_75t_R \u_payload.stage1[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(pay_held),
    .SE(scan_en),
    .SI(key_q1),
    .QN(pay_q1));
 SDFHx1_ASAP7_75t_R \u_payload.stage2[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(stage_held),
    .SE(scan_en),
    .SI(pay_q1),
    .QN(pay_q2));
 SDFHx1_ASAP7_75t_R \u_rule.entry[0]$_DFF_P_  (.CLK(gated_clk),
    .D(part_held),
    .SE(scan_en),
    .SI(pay_q2),
    .QN(entry_q));
 SDFHx1_ASAP7_75t_R \u_ring.word[0]$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .D(ring_d),
    .SE(scan_en),
    .SI(entry_q),
    .QN(ring_q));
 SDFHx1_ASAP7_75t_R \u_command.copy[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(ring_held),
    .SE(scan_en),
    .SI(ring_q),
    .QN(copy_q));
 SDFHx1_ASAP7_75t_R \u_core_reset_sync.sync_stage1$_DFF_P_  (.CLK(clknet_0_clk),
    .D(reset_held),
    .SE(scan_en),
    .SI(copy_q),
    .QN(sync_q));
 BUFx2_ASAP7_75t_R hold1 (.A(key_in_data[0]),
    .Y(key_held));
 BUFx2_ASAP7_75t_R hold2 (.A(pay_in_data),
    .Y(pay_held));
 BUFx2_ASAP7_75t_R hold3 (.A(pay_q1),
    .Y(stage_held));
 BUFx2_ASAP7_75t_R hold4 (.A(scan_in),
    .Y(scan_held));
 BUFx2_ASAP7_75t_R hold5 (.A(part_q),
    .Y(part_held));
 BUFx2_ASAP7_75t_R hold6 (.A(ring_q),
    .Y(ring_held));
 BUFx2_ASAP7_75t_R hold7 (.A(mix),
    .Y(mix_held));
 BUFx2_ASAP7_75t_R hold8 (.A(rst_n),
    .Y(reset_held));
 BUFx2_ASAP7_75t_R hold9 (.A(copy_q),
    .Y(ram_held));
 AND2x2_ASAP7_75t_R _101_ (.A(key_q0),
    .B(key_in_data[1]),
    .Y(mix));
 INVx1_ASAP7_75t_R _102_ (.A(entry_q),
    .Y(enable));
 INVx1_ASAP7_75t_R _103_ (.A(sync_q),
    .Y(ring_d));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(sync_q),
    .Y(sync_buffered));
 BUFx2_ASAP7_75t_R output1 (.A(sync_buffered),
    .Y(scan_out));
 BUFx2_ASAP7_75t_R output2 (.A(pay_q2),
    .Y(pay_out_data));
 tiny_part u_part (.clk(part_clk),
    .d_in(key_q1),
    .q_out(part_q));
 fakeram7_64x256 u_ram (.clk(ram_clk),
    .we_in(ram_held));
 TIELOx1_ASAP7_75t_R spare_c0_tielo_0 (.L(spare_low));
 SDFHx1_ASAP7_75t_R spare_c0_flop_0 (.CLK(spare_low),
    .D(spare_low),
    .SE(spare_low),
    .SI(spare_low),
    .QN());
 INVx1_ASAP7_75t_R spare_c0_inv_0 (.A(spare_low),
    .Y());
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx1_ASAP7_75t_R FILLER_0_2 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule
