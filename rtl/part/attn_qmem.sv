// Query memory, eight rows of eight E4M3 elements for each slot.
module attn_qmem (
  input  logic        clk,
  input  logic        write,
  input  logic [2:0]  write_slot,
  input  logic [2:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [2:0]  read_slot,
  input  logic [2:0]  read_row,
  output logic [63:0] read_data
);

  attn_rf_64x64 u_qmem_rf (
    .clk(clk),
    .read_enable(read),
    .read_addr({read_slot, read_row}),
    .read_data(read_data),
    .write_enable(write),
    .write_addr({write_slot, write_row}),
    .write_data(write_data),
    .write_mask({64{1'b1}})
  );

endmodule
