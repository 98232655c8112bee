`timescale 1ns/1ps

module part_scan_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 65536;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [DEPTH];
  int                cycles;
  string             path;

  // Shift mode holds every functional input low.
  attn_part dut (
    .clk(clk),
    .rst_n(1'b0),
    .part_id(3'd0),
    .cmd_valid(1'b0),
    .cmd_op(2'd0),
    .cmd_slot(3'd0),
    .cmd_row(3'd0),
    .cmd_data(64'd0),
    .fill_valid(1'b0),
    .fill_beat(2'd0),
    .fill_addr(8'd0),
    .fill_data(256'd0),
    .link_valid(),
    .link_data(),
    .link_credit(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Each cycle applies one stimulus word, reads the chain outputs before the
  // rising edge and then clocks once.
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
      #3 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("scan done %0d", cycles);
    $finish;
  end

endmodule
