module spoleto_tsu (clk, fabric_clk, rst_n, fabric_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input fabric_clk;
  input rst_n;
  input fabric_rst_n;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;
  wire core_0;
  wire core_0_n;
  wire core_1;
  wire core_1_n;
  wire core_2;
  wire fabric_0;
  wire fabric_0_n;
  wire fabric_1;
  wire fabric_1_n;
  wire fabric_2;
  wire rst_meta;
  wire rst_meta_n;
  wire rst_q;
  wire ack_meta;
  wire ack_meta_n;
  wire ack_q;
  wire req_meta;
  wire req_meta_n;
  wire req_q;

  // Core reset synchronizer on chain 0, which stops short of its engine
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(core_0));
  INVx1_ASAP7_75t_R u_core_inverter_0 (.A(core_0), .Y(core_0_n));
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[1]$_DFF_P_  (.CLK(clk), .D(core_0_n), .SE(scan_en), .SI(core_0), .QN(core_1));
  INVx1_ASAP7_75t_R u_core_inverter_1 (.A(core_1), .Y(core_1_n));
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[2]$_DFF_P_  (.CLK(clk), .D(core_1_n), .SE(scan_en), .SI(core_1), .QN(core_2));
  BUFx2_ASAP7_75t_R u_core_out (.A(core_2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \u_config.u_req_sync.meta$_DFF_P_  (.CLK(clk), .D(ack_q), .SE(scan_en), .SI(1'b0), .QN(req_meta));
  INVx1_ASAP7_75t_R u_req_inverter (.A(req_meta), .Y(req_meta_n));
  SDFHx1_ASAP7_75t_R \u_config.u_req_sync.q$_DFF_P_  (.CLK(clk), .D(req_meta_n), .SE(scan_en), .SI(1'b0), .QN(req_q));

  // Chain 16 ends on the first stage of the fabric reset synchronizer
  SDFHx1_ASAP7_75t_R \u_ahb.u_core_rst_sync.meta$_DFF_P_  (.CLK(fabric_clk), .D(core_2), .SE(scan_en), .SI(scan_in[16]), .QN(rst_meta));
  INVx1_ASAP7_75t_R u_rst_inverter (.A(rst_meta), .Y(rst_meta_n));
  SDFHx1_ASAP7_75t_R \u_ahb.u_core_rst_sync.q$_DFF_P_  (.CLK(fabric_clk), .D(rst_meta_n), .SE(scan_en), .SI(rst_meta), .QN(rst_q));
  SDFHx1_ASAP7_75t_R \u_ahb.u_ack_sync.meta$_DFF_P_  (.CLK(fabric_clk), .D(req_q), .SE(scan_en), .SI(rst_q), .QN(ack_meta));
  INVx1_ASAP7_75t_R u_ack_inverter (.A(ack_meta), .Y(ack_meta_n));
  SDFHx1_ASAP7_75t_R \u_ahb.u_ack_sync.q$_DFF_P_  (.CLK(fabric_clk), .D(ack_meta_n), .SE(scan_en), .SI(ack_meta), .QN(ack_q));
  SDFHx1_ASAP7_75t_R \u_fabric_reset.stages[1]$_DFF_P_  (.CLK(fabric_clk), .D(fabric_0_n), .SE(scan_en), .SI(ack_q), .QN(fabric_1));
  INVx1_ASAP7_75t_R u_fabric_inverter_1 (.A(fabric_1), .Y(fabric_1_n));
  SDFHx1_ASAP7_75t_R \u_fabric_reset.stages[2]$_DFF_P_  (.CLK(fabric_clk), .D(fabric_1_n), .SE(scan_en), .SI(fabric_1), .QN(fabric_2));
  SDFHx1_ASAP7_75t_R \u_fabric_reset.stages[0]$_DFF_P_  (.CLK(fabric_clk), .D(fabric_rst_n), .SE(scan_en), .SI(fabric_2), .QN(fabric_0));
  INVx1_ASAP7_75t_R u_fabric_inverter_0 (.A(fabric_0), .Y(fabric_0_n));
  BUFx2_ASAP7_75t_R u_fabric_out (.A(fabric_0), .Y(scan_out[16]));
endmodule
