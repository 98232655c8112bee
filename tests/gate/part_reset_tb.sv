`timescale 1ns/1ps

module part_reset_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        link_valid;
  wire [63:0] link_data;
  wire [7:0]  scan_out;
  int         reset_cycles;
  int         idle_cycles;

  // Commands, fill and credits stay idle, and their data stay unknown, so
  // that only the reset can make the control outputs known.
  attn_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(3'd0),
    .cmd_valid(1'b0),
    .cmd_op(2'bxx),
    .cmd_slot(3'bxxx),
    .cmd_row(3'bxxx),
    .cmd_data({64{1'bx}}),
    .fill_valid(1'b0),
    .fill_beat(2'bxx),
    .fill_addr({8{1'bx}}),
    .fill_data({256{1'bx}}),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_credit(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // RESET AND IDLE
  // Outputs are read before every rising edge, during the reset too.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      $fatal(1, "reset check: +reset_cycles and +idle_cycles are required");
    end
    $display("reset ports link_valid");
    for (int cycle = 0; cycle < reset_cycles + idle_cycles; cycle++) begin
      rst_n = cycle >= reset_cycles;
      #2;
      $display("reset %0d %b %b", cycle, rst_n, link_valid);
      #3 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("reset done %0d", reset_cycles + idle_cycles);
    $finish;
  end

endmodule
