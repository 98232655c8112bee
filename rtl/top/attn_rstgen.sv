// Reset synchronizers and the core reset pipeline to the partitions and the top.
module attn_rstgen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic [7:0] part_rst_n,
  output logic       core_rst_n,
  output logic       port_enable,
  output logic       handshake_rst_n,
  output logic       reg_port_rst_n
);

  // CORE RESET

  logic       core_sync_n;
  logic       mid_rst_n;
  logic [1:0] half_rst_n;

  attn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    mid_rst_n <= core_sync_n;
    half_rst_n <= {2{mid_rst_n}};
    core_rst_n <= half_rst_n[0];
    for (int p = 0; p < 8; p++) begin
      part_rst_n[p] <= half_rst_n[p / 4];
    end
  end

  // The ports close one cycle ahead of the logic behind them, so no beat is taken at the edge
  // that resets it, and open once that logic has left reset.
  assign port_enable = half_rst_n[0] && core_rst_n;

  // REGISTER PORT RESET

  attn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_reg_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(reg_rst_n),
    .q(reg_port_rst_n)
  );

  attn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_handshake_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reg_rst_n),
    .q(handshake_rst_n)
  );

endmodule
