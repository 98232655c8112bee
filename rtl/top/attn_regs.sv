// Register file in the clk domain behind the request and acknowledge crossing from reg_clk.
module attn_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        reg_clk,
  input  logic        reg_port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [15:0] scale,
  input  logic [7:0]  loaded,
  input  logic [7:0]  running,
  input  logic        draining,
  input  logic        pass_start,
  input  logic        result_sent,
  input  logic        token_written
);

  // REGISTER PORT SIDE

  logic        req_port;
  logic        write_port;
  logic [7:0]  addr_port;
  logic [15:0] wdata_port;  // only SCALE takes data
  logic        ack_port;
  logic        ack_core;
  logic [31:0] rdata_core;

  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      req_port <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      req_port <= reg_req;
      reg_ack <= ack_port;
      if (ack_port && !reg_ack) begin
        reg_rdata <= rdata_core;
      end
    end
  end

  // The bus is captured while no request is up, so it stays still for the clk side to read.
  always_ff @(posedge reg_clk) begin
    if (!req_port) begin
      write_port <= reg_write;
      addr_port <= reg_addr;
      wdata_port <= reg_wdata[15:0];
    end
  end

  attn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_port_rst_n),
    .d(ack_core),
    .q(ack_port)
  );

  // CORE SIDE HANDSHAKE

  logic req_core;
  logic serve;

  attn_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(req_port),
    .q(req_core)
  );

  // A request met by the core reset waits here until the registers are out of reset.
  assign serve = req_core && !ack_core && rst_n;

  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_core <= 1'b0;
    end else if (serve) begin
      ack_core <= 1'b1;
    end else if (!req_core) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      rdata_core <= write_port ? 32'd0 : read_value;
    end
  end

  // REGISTERS

  logic [31:0] passes;
  logic [31:0] results;
  logic [31:0] tokens;
  logic [31:0] busy;
  logic        write_strobe;

  assign write_strobe = serve && write_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= 16'h3F80;
      passes <= 32'd0;
      results <= 32'd0;
      tokens <= 32'd0;
      busy <= 32'd0;
    end else begin
      if (write_strobe && addr_port == 8'h01) begin
        scale <= wdata_port;
      end
      if (write_strobe && addr_port == 8'h03) begin
        passes <= 32'd0;
      end else if (pass_start) begin
        passes <= passes + 32'd1;
      end
      if (write_strobe && addr_port == 8'h04) begin
        results <= 32'd0;
      end else if (result_sent) begin
        results <= results + 32'd1;
      end
      if (write_strobe && addr_port == 8'h05) begin
        tokens <= 32'd0;
      end else if (token_written) begin
        tokens <= tokens + 32'd1;
      end
      if (write_strobe && addr_port == 8'h06) begin
        busy <= 32'd0;
      end else if (running != 8'd0) begin
        busy <= busy + 32'd1;
      end
    end
  end

  always_comb begin
    case (addr_port)
      8'h00: read_value = {16'h4154, 8'(LANES), 8'h01};
      8'h01: read_value = {16'd0, scale};
      8'h02: read_value = {8'd0, running, loaded, 6'd0, draining, running != 8'd0};
      8'h03: read_value = passes;
      8'h04: read_value = results;
      8'h05: read_value = tokens;
      8'h06: read_value = busy;
      default: read_value = 32'd0;
    endcase
  end

endmodule
