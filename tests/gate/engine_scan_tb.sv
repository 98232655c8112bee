`timescale 1ns/1ps

module engine_scan_tb;

  localparam int CHAINS = 68;
  localparam int DEPTH = 65536;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [DEPTH];
  int                cycles;
  string             path;

  // Both clocks shift together, and every functional input is held low.
  attn_engine dut (
    .clk(clk),
    .rst_n(1'b0),
    .q_valid(1'b0),
    .q_ready(),
    .q_data(256'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .kv_valid(1'b0),
    .kv_ready(),
    .kv_data(256'd0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan flush: +stimulus and +cycles are required");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "scan flush: %0d cycles exceed the stimulus depth", cycles);
    end
    $readmemh(path, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #2;
      $display("scan %0d %b", cycle, scan_out);
      #3 {clk, reg_clk} = 2'b11;
      #5 {clk, reg_clk} = 2'b00;
    end
    $display("scan done %0d", cycles);
    $finish;
  end

endmodule
