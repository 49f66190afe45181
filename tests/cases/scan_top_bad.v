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
  wire chain_1_in;
  wire engine_0_out_0;
  wire engine_0_out_1;
  wire engine_1_out_0;
  wire engine_1_out_1;

  // Chain 0 passes two top flops before its engine, as the first stitching did
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[0]$_DFF_P_  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(core_0));
  INVx1_ASAP7_75t_R u_core_inverter_0 (.A(core_0), .Y(core_0_n));
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[1]$_DFF_P_  (.CLK(clk), .D(core_0_n), .SE(scan_en), .SI(core_0), .QN(core_1));
  INVx1_ASAP7_75t_R u_core_inverter_1 (.A(core_1), .Y(core_1_n));
  BUFx2_ASAP7_75t_R u_out_0 (.A(engine_0_out_0), .Y(scan_out[0]));

  // Chain 1 passes its engine first and ends on the first stage of a synchronizer
  BUFx2_ASAP7_75t_R u_in_1 (.A(scan_in[1]), .Y(chain_1_in));
  tsu_engine u_engine_0 (.clk(clk), .scan_en(scan_en), .scan_in({chain_1_in, core_1}),
      .scan_out({engine_0_out_1, engine_0_out_0}));
  SDFHx1_ASAP7_75t_R \u_config.u_req_sync.q$_DFF_P_  (.CLK(clk), .D(req_meta_n), .SE(scan_en), .SI(engine_0_out_1), .QN(req_q));
  SDFHx1_ASAP7_75t_R \u_config.u_req_sync.meta$_DFF_P_  (.CLK(clk), .D(ack_q), .SE(scan_en), .SI(req_q), .QN(req_meta));
  INVx1_ASAP7_75t_R u_req_inverter (.A(req_meta), .Y(req_meta_n));
  BUFx2_ASAP7_75t_R u_out_1 (.A(req_meta), .Y(scan_out[1]));

  // Chains 2 and 3 pass each other's engine chain
  tsu_engine u_engine_1 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[2], scan_in[3]}),
      .scan_out({engine_1_out_1, engine_1_out_0}));
  SDFHx1_ASAP7_75t_R \u_core_reset.stages[2]$_DFF_P_  (.CLK(clk), .D(core_1_n), .SE(scan_en), .SI(engine_1_out_1), .QN(core_2));
  BUFx2_ASAP7_75t_R u_out_2 (.A(core_2), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R u_out_3 (.A(engine_1_out_0), .Y(scan_out[3]));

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
