// Accumulator banks, two FP32 accumulators a row in each of four register files.
module attn_accmem (
  input  logic        clk,
  input  logic [3:0]  read,
  input  logic [2:0]  read_slot,
  input  logic [2:0]  read_row,
  output logic [63:0] read_data [4],
  input  logic [3:0]  write,
  input  logic [2:0]  write_slot,
  input  logic [2:0]  write_row,
  input  logic [63:0] write_data [4]
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    attn_rf_64x64 u_acc_rf (
      .clk(clk),
      .read_enable(read[bank]),
      .read_addr({read_slot, read_row}),
      .read_data(read_data[bank]),
      .write_enable(write[bank]),
      .write_addr({write_slot, write_row}),
      .write_data(write_data[bank]),
      .write_mask({64{1'b1}})
    );
  end

endmodule
