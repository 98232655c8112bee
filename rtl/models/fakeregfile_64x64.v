// Simulation model of the 64 x 64 register file macro, one read and one write port.
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [5:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];

  integer row;

  // WRITE PORT
  // An unknown enable or address corrupts the whole array, as in the SRAM models.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (row = 0; row < 64; row = row + 1)
        mem[row] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // A read of the row written at the same edge returns the old contents,
  // because both ports sample before either updates.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
