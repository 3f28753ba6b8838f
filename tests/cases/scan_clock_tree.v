// Netlist for the scan shift check: two flops a chain, the second behind clock buffers, a clock gate,
// a hold buffer or an inverter, as after clock tree synthesis and hold repair.
module erica_pb (
  input core_clk, input core_rst_n, input ring_clk, input ring_rst_n,
  input wr_valid, output wr_ready, input [247:0] wr_cell, input [1:0] wr_fanout,
  output wr_resp_valid, output [7:0] wr_resp_handle,
  input rd0_req_valid, output rd0_req_ready, input [7:0] rd0_req_handle,
  input rd1_req_valid, output rd1_req_ready, input [7:0] rd1_req_handle,
  input rd2_req_valid, output rd2_req_ready, input [7:0] rd2_req_handle,
  input rd3_req_valid, output rd3_req_ready, input [7:0] rd3_req_handle,
  output rd0_resp_valid, output [247:0] rd0_resp_cell, output rd0_resp_error,
  output rd1_resp_valid, output [247:0] rd1_resp_cell, output rd1_resp_error,
  output rd2_resp_valid, output [247:0] rd2_resp_cell, output rd2_resp_error,
  output rd3_resp_valid, output [247:0] rd3_resp_cell, output rd3_resp_error,
  input ring_in_valid, input [15:0] ring_in_data, output ring_out_valid, output [15:0] ring_out_data,
  input scan_en, input [7:0] scan_in, output [7:0] scan_out
);
  wire [7:0] first_qn, second_qn, second_si;

  // CLOCK TREE
  wire core_trunk, core_leaf, ring_leaf, gated_clk;
  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(core_trunk));
  wire [5:0] core_branch;
  BUFx2_ASAP7_75t_R clock_branch0 (.A(core_trunk), .Y(core_branch[0]));
  BUFx2_ASAP7_75t_R clock_branch1 (.A(core_branch[0]), .Y(core_branch[1]));
  BUFx2_ASAP7_75t_R clock_branch2 (.A(core_branch[1]), .Y(core_branch[2]));
  BUFx2_ASAP7_75t_R clock_branch3 (.A(core_branch[2]), .Y(core_branch[3]));
  BUFx2_ASAP7_75t_R clock_branch4 (.A(core_branch[3]), .Y(core_branch[4]));
  BUFx2_ASAP7_75t_R clock_branch5 (.A(core_branch[4]), .Y(core_branch[5]));
  BUFx2_ASAP7_75t_R clock_leaf (.A(core_branch[5]), .Y(core_leaf));
  BUFx2_ASAP7_75t_R ring_branch (.A(ring_clk), .Y(ring_leaf));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(core_trunk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  // SCAN PATHS BETWEEN THE FLOPS
  HB1xp67_ASAP7_75t_R hold_buffer (.A(first_qn[1]), .Y(second_si[1]));
  INVx1_ASAP7_75t_R scan_inverter (.A(first_qn[2]), .Y(second_si[2]));
  assign {second_si[7:3], second_si[0]} = {first_qn[7:3], first_qn[0]};

  // CHAINS
  SDFHx1_ASAP7_75t_R first0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn[0]));
  SDFHx1_ASAP7_75t_R second0 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(second_si[0]), .QN(second_qn[0]));
  SDFHx1_ASAP7_75t_R first1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_qn[1]));
  SDFHx1_ASAP7_75t_R second1 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(second_si[1]), .QN(second_qn[1]));
  SDFHx1_ASAP7_75t_R first2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first_qn[2]));
  SDFHx1_ASAP7_75t_R second2 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(second_si[2]), .QN(second_qn[2]));
  SDFHx1_ASAP7_75t_R first3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first_qn[3]));
  SDFHx1_ASAP7_75t_R second3 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(second_si[3]), .QN(second_qn[3]));
  SDFHx1_ASAP7_75t_R first4 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first_qn[4]));
  SDFHx1_ASAP7_75t_R second4 (.CLK(core_trunk), .D(1'b0), .SE(scan_en), .SI(second_si[4]), .QN(second_qn[4]));
  SDFHx1_ASAP7_75t_R first5 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first_qn[5]));
  SDFHx1_ASAP7_75t_R second5 (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(second_si[5]), .QN(second_qn[5]));
  SDFHx1_ASAP7_75t_R first6 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first_qn[6]));
  SDFHx1_ASAP7_75t_R second6 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(second_si[6]), .QN(second_qn[6]));
  SDFHx1_ASAP7_75t_R first7 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first_qn[7]));
  SDFHx1_ASAP7_75t_R second7 (.CLK(ring_leaf), .D(1'b0), .SE(scan_en), .SI(second_si[7]), .QN(second_qn[7]));
  assign scan_out = second_qn;

  assign {wr_ready, wr_resp_valid, rd0_req_ready, rd1_req_ready, rd2_req_ready, rd3_req_ready} = 6'b0;
  assign {rd0_resp_valid, rd1_resp_valid, rd2_resp_valid, rd3_resp_valid, ring_out_valid} = 5'b0;
  assign {wr_resp_handle, ring_out_data} = 24'b0;
  assign {rd0_resp_cell, rd1_resp_cell, rd2_resp_cell, rd3_resp_cell} = 992'b0;
  assign {rd0_resp_error, rd1_resp_error, rd2_resp_error, rd3_resp_error} = 4'b0;
endmodule
