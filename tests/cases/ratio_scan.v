// Small divided-clock netlist with a scan chain crossing into clk_smp

module ratio_scan(clk_core, scan_en, data_in, data_out);
  input clk_core;
  input scan_en;
  input data_in;
  output data_out;
  wire core_root;
  wire core_leaf_0;
  wire core_leaf_1;
  wire core_leaf;
  wire smp_divider_n;
  wire obs_divider_n;
  wire obs_next;
  wire smp_clk;
  wire obs_clk;
  wire core_a_n;
  wire lockup_q;
  wire smp_b_n;
  wire core_c_n;

  // Root and dividers
  BUFx4_ASAP7_75t_L u_core_root (.A(clk_core), .Y(core_root));
  DFFHQNx1_ASAP7_75t_L u_smp_divider (.CLK(core_root), .D(smp_divider_n), .QN(smp_divider_n));
  XNOR2x2_ASAP7_75t_L u_obs_step (.A(obs_divider_n), .B(smp_divider_n), .Y(obs_next));
  DFFHQNx1_ASAP7_75t_L u_obs_divider (.CLK(core_root), .D(obs_next), .QN(obs_divider_n));
  BUFx4_ASAP7_75t_L u_smp_root (.A(smp_divider_n), .Y(smp_clk));
  BUFx4_ASAP7_75t_L u_obs_root (.A(obs_divider_n), .Y(obs_clk));

  // Delay the clk_core leaves to meet the divided clocks
  BUFx2_ASAP7_75t_L u_core_delay_0 (.A(core_root), .Y(core_leaf_0));
  BUFx2_ASAP7_75t_L u_core_delay_1 (.A(core_leaf_0), .Y(core_leaf_1));
  BUFx4_ASAP7_75t_L u_core_delay_2 (.A(core_leaf_1), .Y(core_leaf));

  // Chain from clk_core into clk_smp through a lockup latch
  SDFHx1_ASAP7_75t_L u_core_a (.CLK(core_leaf), .D(data_in), .SE(scan_en), .SI(data_in), .QN(core_a_n));
  DLLx1_ASAP7_75t_L u_lockup (.CLK(core_leaf), .D(core_a_n), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L u_smp_b (.CLK(smp_clk), .D(core_a_n), .SE(scan_en), .SI(lockup_q), .QN(smp_b_n));
  SDFHx1_ASAP7_75t_L u_core_c (.CLK(core_leaf), .D(smp_b_n), .SE(scan_en), .SI(smp_b_n), .QN(core_c_n));
  INVx1_ASAP7_75t_L u_out (.A(core_c_n), .Y(data_out));
endmodule
