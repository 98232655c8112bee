`timescale 1ns/1ps

module engine_reset_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  wire         q_ready;
  wire         res_valid;
  wire [255:0] res_data;
  wire         kv_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [67:0]  scan_out;
  int          reset_cycles;
  int          reg_reset_cycles;
  int          idle_cycles;
  int          cycle;
  int          idle;

  // No stream or register request is offered, and the data stay unknown.
  attn_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .q_valid(1'b0),
    .q_ready(q_ready),
    .q_data({256{1'bx}}),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .kv_valid(1'b0),
    .kv_ready(kv_ready),
    .kv_data({256{1'bx}}),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'bx),
    .reg_addr({8{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(68'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // reg_clk runs at 100 MHz with a phase that no clk edge shares.
  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // REGISTER PORT RESET
  initial begin
    if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles)) begin
      $fatal(1, "reset check: +reg_reset_cycles is required");
    end
    repeat (reg_reset_cycles) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
  end

  // CORE RESET AND IDLE
  // Outputs are read before every rising edge of clk, during the reset too.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      $fatal(1, "reset check: +reset_cycles and +idle_cycles are required");
    end
    $display("reset ports q_ready kv_ready res_valid reg_ack");
    cycle = 0;
    idle = 0;
    while (idle < idle_cycles) begin
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
      #0.25;
      $display("reset %0d %b %b%b%b%b", cycle, rst_n && reg_rst_n, q_ready, kv_ready, res_valid, reg_ack);
      if (rst_n && reg_rst_n) begin
        idle++;
      end
      #0.375 clk = 1'b1;
      #0.625 clk = 1'b0;
      cycle++;
    end
    $display("reset done %0d", cycle);
    $finish;
  end

endmodule
