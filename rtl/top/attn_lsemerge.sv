// Link FIFOs, global maximum, drain commands and the eight-way FP32 sums.
module attn_lsemerge (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  link_valid,
  input  logic [63:0] link_data [8],
  output logic [7:0]  link_credit,
  input  logic        pass_start,
  input  logic [7:0]  pass_slots,
  input  logic [63:0] slot_tags,
  input  logic [23:0] slot_status,
  output logic        drain_request,
  output logic [2:0]  drain_slot,
  output logic [31:0] drain_max,
  input  logic        drain_grant,
  output logic [7:0]  slot_free,
  input  logic        reserve_ok,
  output logic        reserve,
  output logic        sum_valid,
  output logic        sum_header,
  output logic [2:0]  sum_slot,
  output logic [31:0] sum_low,
  output logic [31:0] sum_high,
  output logic [63:0] result_tags,
  output logic [23:0] result_status,
  output logic        draining,
  output logic        active,
  output logic        idle
);

  localparam int TREE_DEPTH = 6;  // three adder levels of two stages

  // LINK INPUT REGISTERS

  logic [7:0]  in_valid;
  logic [63:0] in_data [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 8'd0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      in_data[p] <= link_data[p];
    end
  end

  // LINK FIFOS

  // Eight entries cover the eight credits of each partition, so a write never finds the FIFO full.
  // Every entry has a clock gate of its own in place of a load multiplexer on each bit. The
  // entries hold the complement of the word, because the kit's flip-flops only have an inverted
  // output. An entry then loads straight from the inverted output of the input register and is
  // read from its own, and neither side needs an inverter.
  logic [7:0]  write_pointer [8];  // one-hot
  logic [7:0]  read_pointer [8];   // one-hot
  logic [7:0]  not_empty;
  logic [63:0] head [8];
  logic        take;
  logic [7:0]  credit_mid;

  for (genvar p = 0; p < 8; p++) begin : g_link
    logic [3:0]  count;
    logic [63:0] entry [8];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= 8'd1;
        read_pointer[p] <= 8'd1;
        count <= 4'd0;
      end else begin
        if (in_valid[p]) begin
          write_pointer[p] <= {write_pointer[p][6:0], write_pointer[p][7]};
        end
        if (take) begin
          read_pointer[p] <= {read_pointer[p][6:0], read_pointer[p][7]};
        end
        count <= count + {3'd0, in_valid[p]} - {3'd0, take};
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] stored;

      attn_clkgate u_gate (
        .clk(clk),
        .enable(in_valid[p] && write_pointer[p][e]),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= ~in_data[p];
      end

      assign entry[e] = ~stored;
    end

    assign not_empty[p] = count != 4'd0;

    always_comb begin
      head[p] = 64'd0;
      for (int e = 0; e < 8; e++) begin
        head[p] = head[p] | (read_pointer[p][e] ? entry[e] : 64'd0);
      end
    end
  end

  // Credits go back through a register at the FIFOs and one near each partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_mid <= 8'd0;
      link_credit <= 8'd0;
    end else begin
      credit_mid <= {8{take}};
      link_credit <= credit_mid;
    end
  end

  // PASS SEQUENCE

  logic       current_valid;
  logic [7:0] current_slots;
  logic       phase_drain;
  logic [7:0] slots_left;
  logic [5:0] word;
  logic       max_busy;
  logic [2:0] slot;
  logic       reserving;
  logic       look;
  logic       max_first;
  logic       slot_done;
  logic       pass_done;

  always_comb begin
    slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (slots_left[s]) begin
        slot = 3'(s);
      end
    end
  end

  assign reserving = word[2:0] == 3'd0;
  assign look = current_valid && !phase_drain && (&not_empty) && !max_busy && slots_left != 8'd0;
  assign take = max_first || (current_valid && phase_drain && (&not_empty) && (!reserving || reserve_ok));
  assign reserve = take && phase_drain && reserving;
  assign slot_done = take && phase_drain && word == 6'd32;
  assign pass_done = slot_done && slots_left == (8'd1 << slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slots <= 8'd0;
      phase_drain <= 1'b0;
      slots_left <= 8'd0;
      word <= 6'd0;
      max_busy <= 1'b0;
    end else begin
      // The next pass starts only once this one has drained (idle below).
      if (pass_done || !current_valid) begin
        current_valid <= pass_start;
        current_slots <= pass_slots;
        slots_left <= pass_slots;
        phase_drain <= 1'b0;
      end else begin
        if (look) begin
          slots_left[slot] <= 1'b0;
        end else if (slot_done) begin
          slots_left[slot] <= 1'b0;
        end else if (drain_grant && !phase_drain && slots_left == 8'd0) begin
          slots_left <= current_slots;
          phase_drain <= 1'b1;
        end
      end

      if (look) begin
        max_busy <= 1'b1;
      end else if (drain_grant) begin
        max_busy <= 1'b0;
      end

      if (slot_done) begin
        word <= 6'd0;
      end else if (take && phase_drain) begin
        word <= word + 6'd1;
      end
    end
  end

  assign draining = current_valid && phase_drain;
  assign idle = !current_valid;

  // GLOBAL MAXIMUM

  // The (m, l) words are looked at while they wait at the FIFO heads and taken one cycle later,
  // so the maximum needs no copy of them. Signed-magnitude order becomes an unsigned key, which
  // puts minus infinity lowest.
  logic [2:0]  max_slot;
  logic [31:0] key [8];
  logic [31:0] pair_value [4];
  logic [31:0] pair_value_q [4];
  logic [31:0] pair_key [4];
  logic [31:0] half_key [2];
  logic [31:0] half_value [2];
  logic [31:0] maximum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_first <= 1'b0;
    end else begin
      max_first <= look;
    end
  end

  always_ff @(posedge clk) begin
    if (look) begin
      max_slot <= slot;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_key
    assign key[p] = head[p][31] ? {1'b0, ~head[p][30:0]} : {1'b1, head[p][30:0]};
  end

  // first level from the heads, the other two after a register
  for (genvar i = 0; i < 4; i++) begin : g_max1
    assign pair_value[i] = (key[2*i] >= key[2*i+1]) ? head[2*i][31:0] : head[2*i+1][31:0];
    assign pair_key[i] = pair_value_q[i][31] ? {1'b0, ~pair_value_q[i][30:0]} : {1'b1, pair_value_q[i][30:0]};
  end

  always_ff @(posedge gclk) begin
    pair_value_q <= pair_value;
  end

  for (genvar i = 0; i < 2; i++) begin : g_max2
    assign half_key[i] = (pair_key[2*i] >= pair_key[2*i+1]) ? pair_key[2*i] : pair_key[2*i+1];
    assign half_value[i] = (pair_key[2*i] >= pair_key[2*i+1]) ? pair_value_q[2*i] : pair_value_q[2*i+1];
  end

  assign maximum = (half_key[0] >= half_key[1]) ? half_value[0] : half_value[1];

  // DRAIN COMMAND

  logic [7:0] result_tag [8];
  logic [2:0] result_flags [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
      drain_slot <= 3'd0;
      drain_max <= 32'd0;
      for (int s = 0; s < 8; s++) begin
        result_tag[s] <= 8'd0;
        result_flags[s] <= 3'd0;
      end
    end else begin
      if (max_first) begin
        drain_request <= 1'b1;
        drain_slot <= max_slot;
        drain_max <= maximum;
      end else if (drain_grant) begin
        drain_request <= 1'b0;
      end
      if (drain_grant) begin
        result_tag[drain_slot] <= slot_tags[8*drain_slot +: 8];
        result_flags[drain_slot] <= slot_status[3*drain_slot +: 3];
      end
    end
  end

  assign slot_free = drain_grant ? 8'd1 << drain_slot : 8'd0;

  for (genvar s = 0; s < 8; s++) begin : g_result
    assign result_tags[8*s +: 8] = result_tag[s];
    assign result_status[3*s +: 3] = result_flags[s];
  end

  // ADDER TREES

  logic [31:0] level1_sum [2][4];
  logic [31:0] level2_sum [2][2];

  for (genvar half = 0; half < 2; half++) begin : g_tree
    for (genvar i = 0; i < 4; i++) begin : g_level1
      attn_fp32_add u_add (
        .clk(gclk),
        .a(head[2*i][32*half +: 32]),
        .b(head[2*i+1][32*half +: 32]),
        .sum(level1_sum[half][i])
      );
    end
    for (genvar i = 0; i < 2; i++) begin : g_level2
      attn_fp32_add u_add (
        .clk(gclk),
        .a(level1_sum[half][2*i]),
        .b(level1_sum[half][2*i+1]),
        .sum(level2_sum[half][i])
      );
    end
  end

  attn_fp32_add u_add_low (
    .clk(gclk),
    .a(level2_sum[0][0]),
    .b(level2_sum[0][1]),
    .sum(sum_low)
  );

  attn_fp32_add u_add_high (
    .clk(gclk),
    .a(level2_sum[1][0]),
    .b(level2_sum[1][1]),
    .sum(sum_high)
  );

  // TREE CONTROL

  logic [TREE_DEPTH-1:0] tree_valid;
  logic                  tree_header [TREE_DEPTH];
  logic [2:0]            tree_slot [TREE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[TREE_DEPTH-2:0], take && phase_drain};
    end
  end

  always_ff @(posedge clk) begin
    tree_header[0] <= word == 6'd0;
    tree_slot[0] <= slot;
    for (int i = 1; i < TREE_DEPTH; i++) begin
      tree_header[i] <= tree_header[i-1];
      tree_slot[i] <= tree_slot[i-1];
    end
  end

  assign sum_valid = tree_valid[TREE_DEPTH-1];
  assign sum_header = tree_header[TREE_DEPTH-1];
  assign sum_slot = tree_slot[TREE_DEPTH-1];

  assign active = current_valid || tree_valid != '0;

  // CHECKS

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_start && current_valid));

endmodule
