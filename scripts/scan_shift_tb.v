// Scan shift check: a random stream through each of the eight chains arrives at scan_out after the chain's length.
`timescale 1ps/1ps
module scan_shift_tb;

  `include "scan_lengths.vh"   // CYCLES and CHAIN_LENGTH[0:7], written from the chain list

  reg clk = 1'b0;
  always #5000 clk = ~clk;

  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg  [7:0] sent [0:CYCLES-1];

  erica_pb dut (
    .core_clk(clk), .core_rst_n(1'b1), .ring_clk(clk), .ring_rst_n(1'b1),
    .wr_valid(1'b0), .wr_ready(), .wr_cell(248'd0), .wr_fanout(2'd0), .wr_resp_valid(), .wr_resp_handle(),
    .rd0_req_valid(1'b0), .rd0_req_ready(), .rd0_req_handle(8'd0),
    .rd1_req_valid(1'b0), .rd1_req_ready(), .rd1_req_handle(8'd0),
    .rd2_req_valid(1'b0), .rd2_req_ready(), .rd2_req_handle(8'd0),
    .rd3_req_valid(1'b0), .rd3_req_ready(), .rd3_req_handle(8'd0),
    .rd0_resp_valid(), .rd0_resp_cell(), .rd0_resp_error(),
    .rd1_resp_valid(), .rd1_resp_cell(), .rd1_resp_error(),
    .rd2_resp_valid(), .rd2_resp_cell(), .rd2_resp_error(),
    .rd3_resp_valid(), .rd3_resp_cell(), .rd3_resp_error(),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // SHIFT AND COMPARE
  // Each chain may end inverted, so its polarity is taken from its first
  // compared bit and must then hold for the whole stream.
  integer cycle;
  integer chain;
  integer errors = 0;
  integer compared [0:7];
  reg     polarity [0:7];
  reg     expected;

  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) compared[chain] = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // New data just after the edge, so that a chain that bypasses its flops shows as too short.
      @(posedge clk);
      #1;
      sent[cycle] = $random;
      scan_in = sent[cycle];
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          expected = sent[cycle - CHAIN_LENGTH[chain]][chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            errors = errors + 1;
          end else begin
            if (compared[chain] == 0) polarity[chain] = scan_out[chain] ^ expected;
            if ((scan_out[chain] ^ expected) !== polarity[chain]) errors = errors + 1;
            compared[chain] = compared[chain] + 1;
          end
        end
      end
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("SCAN chain %0d length %0d compared %0d polarity %b", chain, CHAIN_LENGTH[chain], compared[chain], polarity[chain]);
      if (CHAIN_LENGTH[chain] == 0 || compared[chain] < CYCLES - CHAIN_LENGTH[chain]) errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
