// ============================================================================
// broken_chain.v
// Sixteen three-flop chains, chain 6 skipping its middle flop
// ============================================================================

module gatun_sar (core_clk, core_rst_n, fabric_clk, fabric_rst_n, sd_valid, sd_data, sd_ready, ai_valid, ai_data, ai_ready, rx_valid, rx_data, rx_ready, ao_valid, ao_data, ao_ready, pd_valid, pd_data, pd_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input sd_valid;
  input [255:0] sd_data;
  output sd_ready;
  input ai_valid;
  input [63:0] ai_data;
  output ai_ready;
  input rx_valid;
  input [127:0] rx_data;
  output rx_ready;
  output ao_valid;
  output [63:0] ao_data;
  input ao_ready;
  output pd_valid;
  output [191:0] pd_data;
  input pd_ready;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire [2:0] chain0_q;
  wire [2:0] chain1_q;
  wire [2:0] chain2_q;
  wire [2:0] chain3_q;
  wire [2:0] chain4_q;
  wire [2:0] chain5_q;
  wire [2:0] chain6_q;
  wire [2:0] chain7_q;
  wire [2:0] chain8_q;
  wire [2:0] chain9_q;
  wire [2:0] chain10_q;
  wire [2:0] chain11_q;
  wire [2:0] chain12_q;
  wire [2:0] chain13_q;
  wire [2:0] chain14_q;
  wire [2:0] chain15_q;

  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q[0]));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q[0]), .QN(chain0_q[1]));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q[1]), .QN(chain0_q[2]));

  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q[0]));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q[0]), .QN(chain1_q[1]));
  SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q[1]), .QN(chain1_q[2]));

  SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q[0]));
  SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q[0]), .QN(chain2_q[1]));
  SDFHx1_ASAP7_75t_L flop_2_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q[1]), .QN(chain2_q[2]));

  SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q[0]));
  SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3_q[0]), .QN(chain3_q[1]));
  SDFHx1_ASAP7_75t_L flop_3_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3_q[1]), .QN(chain3_q[2]));

  SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q[0]));
  SDFHx1_ASAP7_75t_L flop_4_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q[0]), .QN(chain4_q[1]));
  SDFHx1_ASAP7_75t_L flop_4_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q[1]), .QN(chain4_q[2]));

  SDFHx1_ASAP7_75t_L flop_5_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q[0]));
  SDFHx1_ASAP7_75t_L flop_5_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5_q[0]), .QN(chain5_q[1]));
  SDFHx1_ASAP7_75t_L flop_5_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5_q[1]), .QN(chain5_q[2]));

  SDFHx1_ASAP7_75t_L flop_6_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q[0]));
  SDFHx1_ASAP7_75t_L flop_6_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q[0]), .QN(chain6_q[1]));
  SDFHx1_ASAP7_75t_L flop_6_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q[0]), .QN(chain6_q[2]));

  SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q[0]));
  SDFHx1_ASAP7_75t_L flop_7_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q[0]), .QN(chain7_q[1]));
  SDFHx1_ASAP7_75t_L flop_7_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q[1]), .QN(chain7_q[2]));

  SDFHx1_ASAP7_75t_L flop_8_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q[0]));
  SDFHx1_ASAP7_75t_L flop_8_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain8_q[0]), .QN(chain8_q[1]));
  SDFHx1_ASAP7_75t_L flop_8_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain8_q[1]), .QN(chain8_q[2]));

  SDFHx1_ASAP7_75t_L flop_9_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q[0]));
  SDFHx1_ASAP7_75t_L flop_9_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain9_q[0]), .QN(chain9_q[1]));
  SDFHx1_ASAP7_75t_L flop_9_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain9_q[1]), .QN(chain9_q[2]));

  SDFHx1_ASAP7_75t_L flop_10_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q[0]));
  SDFHx1_ASAP7_75t_L flop_10_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain10_q[0]), .QN(chain10_q[1]));
  SDFHx1_ASAP7_75t_L flop_10_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain10_q[1]), .QN(chain10_q[2]));

  SDFHx1_ASAP7_75t_L flop_11_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q[0]));
  SDFHx1_ASAP7_75t_L flop_11_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain11_q[0]), .QN(chain11_q[1]));
  SDFHx1_ASAP7_75t_L flop_11_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain11_q[1]), .QN(chain11_q[2]));

  SDFHx1_ASAP7_75t_L flop_12_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q[0]));
  SDFHx1_ASAP7_75t_L flop_12_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain12_q[0]), .QN(chain12_q[1]));
  SDFHx1_ASAP7_75t_L flop_12_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain12_q[1]), .QN(chain12_q[2]));

  SDFHx1_ASAP7_75t_L flop_13_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q[0]));
  SDFHx1_ASAP7_75t_L flop_13_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain13_q[0]), .QN(chain13_q[1]));
  SDFHx1_ASAP7_75t_L flop_13_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain13_q[1]), .QN(chain13_q[2]));

  SDFHx1_ASAP7_75t_L flop_14_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q[0]));
  SDFHx1_ASAP7_75t_L flop_14_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain14_q[0]), .QN(chain14_q[1]));
  SDFHx1_ASAP7_75t_L flop_14_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain14_q[1]), .QN(chain14_q[2]));

  SDFHx1_ASAP7_75t_L flop_15_0 (.CLK(fabric_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q[0]));
  SDFHx1_ASAP7_75t_L flop_15_1 (.CLK(fabric_clk), .D(1'b0), .SE(scan_en), .SI(chain15_q[0]), .QN(chain15_q[1]));
  SDFHx1_ASAP7_75t_L flop_15_2 (.CLK(fabric_clk), .D(1'b0), .SE(scan_en), .SI(chain15_q[1]), .QN(chain15_q[2]));

  assign scan_out[0] = chain0_q[2];
  assign scan_out[1] = chain1_q[2];
  assign scan_out[2] = chain2_q[2];
  assign scan_out[3] = chain3_q[2];
  assign scan_out[4] = chain4_q[2];
  assign scan_out[5] = chain5_q[2];
  assign scan_out[6] = chain6_q[2];
  assign scan_out[7] = chain7_q[2];
  assign scan_out[8] = chain8_q[2];
  assign scan_out[9] = chain9_q[2];
  assign scan_out[10] = chain10_q[2];
  assign scan_out[11] = chain11_q[2];
  assign scan_out[12] = chain12_q[2];
  assign scan_out[13] = chain13_q[2];
  assign scan_out[14] = chain14_q[2];
  assign scan_out[15] = chain15_q[2];

endmodule
