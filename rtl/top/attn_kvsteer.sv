// KV fill port, token and beat counting, and the fill pipeline to the partitions.
module attn_kvsteer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,
  output logic [7:0]   fill_valid,
  output logic [1:0]   fill_beat [2],
  output logic [7:0]   fill_addr [2],
  output logic [255:0] fill_data [2],
  output logic         token_written
);

  // PORT REGISTER

  logic         port_valid;
  logic [255:0] port_data;
  logic [255:0] port_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      kv_ready <= port_enable;
      port_valid <= kv_valid && kv_ready;
    end
  end

  // The data stages alternate between the complement and the true word, because the kit's
  // flip-flops only have an inverted output. Each stage then loads straight from that output of
  // the one before, and only the port needs inverters.
  always_ff @(posedge clk) begin
    port_data_n <= ~kv_data;
  end

  assign port_data = ~port_data_n;

  // BURST COUNTERS

  logic        in_burst;
  logic [10:0] token;
  logic [11:0] remaining;
  logic [1:0]  beat;
  logic        data_beat;

  assign data_beat = port_valid && in_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      token <= 11'd0;
      remaining <= 12'd0;
      beat <= 2'd0;
    end else if (port_valid) begin
      if (!in_burst) begin
        in_burst <= port_data[27:16] != 12'd0;
        token <= port_data[10:0];
        remaining <= port_data[27:16];
        beat <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          token <= token + 11'd1;
          remaining <= remaining - 12'd1;
          in_burst <= remaining != 12'd1;
        end
      end
    end
  end

  // MID-SPINE STAGE

  logic [7:0]   mid_valid;
  logic [1:0]   mid_beat;
  logic [7:0]   mid_addr;
  logic [255:0] mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 8'd0;
      token_written <= 1'b0;
    end else begin
      mid_valid <= data_beat ? 8'd1 << token[10:8] : 8'd0;
      token_written <= data_beat && beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    mid_beat <= beat;
    mid_addr <= token[7:0];
    mid_data <= port_data;
  end

  // HALF-SPINE STAGES

  // Half 0 drives partitions 0 to 3 and half 1 partitions 4 to 7. The two copies are kept
  // apart so that neither register group has to reach the whole spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 8'd0;
    end else begin
      fill_valid <= mid_valid;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [255:0] half_data_n;

    always_ff @(posedge clk) begin
      fill_beat[h] <= mid_beat;
      fill_addr[h] <= mid_addr;
      half_data_n <= ~mid_data;
    end

    assign fill_data[h] = ~half_data_n;
  end

  // FILL LATENCY

  // A beat accepted at edge E sits in the port register after E and on the partition pins after
  // E+2, and the partition samples it at E+3. The checks start from the port register rather than
  // from kv_valid and kv_ready, because a testbench that drives the port from a timed process can
  // make the simulator sample those inputs after their update.
  assert property (@(posedge clk) disable iff (port_enable !== 1'b1)
    $past(port_valid, 2) |-> fill_data[0] == $past(port_data, 2) && fill_data[1] == $past(port_data, 2));

  assert property (@(posedge clk) disable iff (port_enable !== 1'b1)
    fill_valid != 8'd0 |-> $past(port_valid, 2));

  assert property (@(posedge clk) disable iff (port_enable !== 1'b1)
    $past(data_beat, 2) |-> fill_valid == 8'd1 << $past(token[10:8], 2)
                            && fill_addr[0] == $past(token[7:0], 2) && fill_addr[1] == $past(token[7:0], 2)
                            && fill_beat[0] == $past(beat, 2) && fill_beat[1] == $past(beat, 2));

  assert property (@(posedge clk) disable iff (port_enable !== 1'b1)
    $past(port_valid && !in_burst, 2) |-> fill_valid == 8'd0);

endmodule
