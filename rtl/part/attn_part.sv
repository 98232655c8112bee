// Attention partition holding 256 tokens of keys and values for eight slots.
module attn_part #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [2:0]   cmd_slot,
  input  logic [2:0]   cmd_row,
  input  logic [63:0]  cmd_data,
  input  logic         fill_valid,
  input  logic [1:0]   fill_beat,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,
  output logic         link_valid,
  output logic [63:0]  link_data,
  input  logic         link_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int STEPS = 64 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int PAIRS = LANES / 2;
  localparam int SETS = 4 / PAIRS;
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // PIN REGISTERS

  logic         rst_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_op_q;
  logic [2:0]   cmd_slot_q;
  logic [2:0]   cmd_row_q;
  logic [63:0]  cmd_data_q;
  logic         credit_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cmd_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      credit_q <= link_credit;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_slot_q <= cmd_slot;
    cmd_row_q <= cmd_row;
    cmd_data_q <= cmd_data;
  end

  // FILL REGISTERS

  logic         f1_valid_q;   // F1, at the pins
  logic [1:0]   f1_beat_q;
  logic [7:0]   f1_addr_q;
  logic [255:0] f1_data_q;
  logic         f2_valid_q;   // F2, at the SRAM pins
  logic [1:0]   f2_beat_q;
  logic [7:0]   f2_addr_q;
  logic [255:0] f2_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= fill_valid;
      f2_valid_q <= f1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    f1_beat_q <= fill_beat;
    f1_addr_q <= fill_addr;
    f1_data_q <= fill_data;
    f2_beat_q <= f1_beat_q;
    f2_addr_q <= f1_addr_q;
    f2_data_q <= f1_data_q;
  end

  // PIPELINE CLOCK

  logic pipe_enable;
  logic pipe_clk;

  attn_clkgate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable || !rst_q),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  // SCHEDULER

  logic                 credit_next_ok;
  logic                 summary_idle;
  logic                 query_read;
  logic [2:0]           query_slot;
  logic [2:0]           query_row;
  logic                 key_read;
  logic [7:0]           key_row;
  logic [STEP_BITS-1:0] key_step;
  logic                 value_read;
  logic [7:0]           value_row;
  logic [STEP_BITS-1:0] value_step;
  logic                 d2_first;
  logic                 s0_drain;
  logic [2:0]           max_slot;
  logic [31:0]          drain_max;
  logic                 s1_write;
  logic                 s1_first;
  logic [2:0]           s1_slot;
  logic                 s4_load;
  logic                 s4_drain;
  logic                 s4_first;
  logic                 s4_first_sum;
  logic [2:0]           s4_slot;
  logic                 s13_write;
  logic [2:0]           s13_slot;
  logic                 g1_clear;
  logic                 g1_sum_word;
  logic [SET_BITS-1:0]  g1_set;
  logic                 g4_zero;
  logic [3:0]           acc_read;
  logic [2:0]           acc_read_slot;
  logic [2:0]           acc_read_row;
  logic [3:0]           acc_write;
  logic [2:0]           acc_write_slot;
  logic [2:0]           acc_write_row;
  logic                 g9_sum_word;
  logic [1:0]           g9_pair;
  logic                 drain_send;
  logic                 done_valid;
  logic [2:0]           done_slot;

  attn_sched #(.LANES(LANES)) u_sched (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_q),
    .cmd_valid(cmd_valid_q),
    .cmd_op(cmd_op_q),
    .cmd_slot(cmd_slot_q),
    .cmd_max(cmd_data_q[31:0]),
    .fill_valid(f1_valid_q),
    .fill_beat(f1_beat_q),
    .fill_addr(f1_addr_q),
    .credit_next_ok(credit_next_ok),
    .summary_idle(summary_idle),
    .pipe_enable(pipe_enable),
    .query_read(query_read),
    .query_slot(query_slot),
    .query_row(query_row),
    .key_read(key_read),
    .key_row(key_row),
    .key_step(key_step),
    .value_read(value_read),
    .value_row(value_row),
    .value_step(value_step),
    .d2_first(d2_first),
    .s0_drain(s0_drain),
    .max_slot(max_slot),
    .drain_max(drain_max),
    .s1_write(s1_write),
    .s1_first(s1_first),
    .s1_slot(s1_slot),
    .s4_load(s4_load),
    .s4_drain(s4_drain),
    .s4_first(s4_first),
    .s4_first_sum(s4_first_sum),
    .s4_slot(s4_slot),
    .s13_write(s13_write),
    .s13_slot(s13_slot),
    .g1_clear(g1_clear),
    .g1_sum_word(g1_sum_word),
    .g1_set(g1_set),
    .g4_zero(g4_zero),
    .acc_read(acc_read),
    .acc_read_slot(acc_read_slot),
    .acc_read_row(acc_read_row),
    .acc_write(acc_write),
    .acc_write_slot(acc_write_slot),
    .acc_write_row(acc_write_row),
    .g9_sum_word(g9_sum_word),
    .g9_pair(g9_pair),
    .drain_send(drain_send),
    .done_valid(done_valid),
    .done_slot(done_slot)
  );

  // MEMORIES

  logic [8*LANES-1:0] key_elements;
  logic [8*LANES-1:0] value_elements;
  logic [7:0]         sram_write;
  logic [63:0]        query_data;
  logic [63:0]        bank_data [4];
  logic [63:0]        bank_write_data [4];

  attn_kvmem #(.LANES(LANES)) u_kvmem (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .fill_valid(f2_valid_q),
    .fill_beat(f2_beat_q),
    .fill_addr(f2_addr_q),
    .fill_data(f2_data_q),
    .key_read(key_read),
    .key_row(key_row),
    .key_step(key_step),
    .key_elements(key_elements),
    .value_read(value_read),
    .value_row(value_row),
    .value_step(value_step),
    .value_elements(value_elements),
    .sram_write(sram_write)
  );

  attn_qmem u_qmem (
    .clk(clk),
    .write(cmd_valid_q && cmd_op_q == 2'd0),
    .write_slot(cmd_slot_q),
    .write_row(cmd_row_q),
    .write_data(cmd_data_q),
    .read(query_read),
    .read_slot(query_slot),
    .read_row(query_row),
    .read_data(query_data)
  );

  attn_accmem u_accmem (
    .clk(clk),
    .read(acc_read),
    .read_slot(acc_read_slot),
    .read_row(acc_read_row),
    .read_data(bank_data),
    .write(acc_write),
    .write_slot(acc_write_slot),
    .write_row(acc_write_row),
    .write_data(bank_write_data)
  );

  // DATAPATH

  logic [31:0] score;
  logic [7:0]  alpha_exp;
  logic [15:0] alpha_frac;
  logic [7:0]  pv_exp;
  logic [15:0] pv_frac;
  logic [31:0] sum_in_s5;
  logic [31:0] slot_max;
  logic [31:0] slot_sum;
  logic [2:0]  summary_slot;
  logic [31:0] products [LANES];
  logic [31:0] results [LANES];
  logic [63:0] drain_word;

  attn_dot #(.LANES(LANES)) u_dot (
    .clk(pipe_clk),
    .d0_step(key_step),
    .d2_first(d2_first),
    .query_row(query_data),
    .key_elements(key_elements),
    .score(score)
  );

  attn_softmax u_softmax (
    .clk(pipe_clk),
    .s0_drain(s0_drain),
    .max_slot(max_slot),
    .score(score),
    .drain_max(drain_max),
    .s1_write(s1_write),
    .s1_first(s1_first),
    .s1_slot(s1_slot),
    .s4_load(s4_load),
    .s4_drain(s4_drain),
    .s4_first(s4_first),
    .s4_first_sum(s4_first_sum),
    .s4_slot(s4_slot),
    .s13_write(s13_write),
    .s13_slot(s13_slot),
    .link_slot(summary_slot),
    .alpha_exp(alpha_exp),
    .alpha_frac(alpha_frac),
    .pv_exp(pv_exp),
    .pv_frac(pv_frac),
    .sum_in_s5(sum_in_s5),
    .link_max(slot_max),
    .link_sum(slot_sum)
  );

  attn_vacc #(.LANES(LANES)) u_vacc (
    .clk(pipe_clk),
    .g4_zero(g4_zero),
    .p_exp(pv_exp),
    .p_frac(pv_frac),
    .value_elements(value_elements),
    .products(products)
  );

  attn_merge #(.LANES(LANES)) u_merge (
    .clk(pipe_clk),
    .g1_clear(g1_clear),
    .g1_sum_word(g1_sum_word),
    .g1_set(g1_set),
    .bank_data(bank_data),
    .sum_in(sum_in_s5),
    .alpha_exp(alpha_exp),
    .alpha_frac(alpha_frac),
    .products(products),
    .g9_sum_word(g9_sum_word),
    .g9_pair(g9_pair),
    .results(results),
    .drain_word(drain_word)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    assign bank_write_data[bank] = {results[2 * (bank % PAIRS) + 1], results[2 * (bank % PAIRS)]};
  end

  // LINK

  attn_link u_link (
    .clk(clk),
    .rst_n(rst_q),
    .credit_return(credit_q),
    .drain_send(drain_send),
    .drain_word(drain_word),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .slot_max(slot_max),
    .slot_sum(slot_sum),
    .summary_slot(summary_slot),
    .summary_idle(summary_idle),
    .credit_next_ok(credit_next_ok),
    .link_valid(link_valid),
    .link_data(link_data)
  );

  // FILL CHECKS

  // A beat in F1 is written one cycle later into the two SRAMs of its beat,
  // and no compute read ever meets a fill write.
  for (genvar beat = 0; beat < 4; beat++) begin : g_fill_check
    assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      f1_valid_q && f1_beat_q == 2'(beat) |=> sram_write == (8'b0000_0011 << (2 * beat)));
  end

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(key_read && (|sram_write[3:0])));
  assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(value_read && (|sram_write[7:4])));

endmodule
