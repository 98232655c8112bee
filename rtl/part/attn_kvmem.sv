// Key and value SRAMs with their fill port, read port and hold registers.
module attn_kvmem #(
  parameter int LANES = 8,
  localparam int STEPS = 64 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fill_valid,    // F2
  input  logic [1:0]            fill_beat,
  input  logic [7:0]            fill_addr,
  input  logic [255:0]          fill_data,

  input  logic                  key_read,
  input  logic [7:0]            key_row,
  input  logic [STEP_BITS-1:0]  key_step,      // step in D0
  output logic [8*LANES-1:0]    key_elements,

  input  logic                  value_read,
  input  logic [7:0]            value_row,
  input  logic [STEP_BITS-1:0]  value_step,    // step in G3
  output logic [8*LANES-1:0]    value_elements,

  output logic [7:0]            sram_write     // key 0 to 3, value 0 to 3
);

  // SRAMS

  logic [127:0] key_data [4];
  logic [127:0] value_data [4];

  for (genvar index = 0; index < 8; index++) begin : g_write
    assign sram_write[index] = fill_valid && (fill_beat == 2'(index / 2));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic key_write;
    logic value_write;

    assign key_write = sram_write[bank];
    assign value_write = sram_write[4 + bank];

    attn_sram_256x128 u_key_sram (
      .clk(clk),
      .ce(key_write || key_read),
      .we(key_write),
      .addr(key_write ? fill_addr : key_row),
      .wdata(fill_data[128 * (bank % 2) +: 128]),
      .rdata(key_data[bank])
    );

    attn_sram_256x128 u_value_sram (
      .clk(clk),
      .ce(value_write || value_read),
      .we(value_write),
      .addr(value_write ? fill_addr : value_row),
      .wdata(fill_data[128 * (bank % 2) +: 128]),
      .rdata(value_data[bank])
    );
  end

  // HOLD REGISTERS

  // The macros drive their outputs unknown in any cycle without a read, so
  // the word is captured in the cycle after the read on its own clock gate,
  // whatever the pipeline does, and the first step takes it straight from the
  // macro.
  logic key_capture_q;
  logic value_capture_q;
  logic key_clk;
  logic value_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_capture_q <= 1'b0;
      value_capture_q <= 1'b0;
    end else begin
      key_capture_q <= key_read;
      value_capture_q <= value_read;
    end
  end

  attn_clkgate u_key_gate (
    .clk(clk),
    .enable(key_capture_q || !rst_n),
    .scan_en(scan_en),
    .gclk(key_clk)
  );

  attn_clkgate u_value_gate (
    .clk(clk),
    .enable(value_capture_q || !rst_n),
    .scan_en(scan_en),
    .gclk(value_clk)
  );

  logic [511:0] key_hold_q;
  logic [511:0] value_hold_q;

  always_ff @(posedge key_clk) begin
    key_hold_q <= {key_data[3], key_data[2], key_data[1], key_data[0]};
  end

  always_ff @(posedge value_clk) begin
    value_hold_q <= {value_data[3], value_data[2], value_data[1], value_data[0]};
  end

  // ELEMENT SELECT

  assign key_elements = key_capture_q ? key_data[0][8*LANES-1:0]
                                      : key_hold_q[8*LANES*key_step +: 8*LANES];
  assign value_elements = value_capture_q ? value_data[0][8*LANES-1:0]
                                          : value_hold_q[8*LANES*value_step +: 8*LANES];

endmodule
