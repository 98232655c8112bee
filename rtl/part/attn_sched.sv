// Pass sequencing, read scheduling, stalls and drain control of the partition.
module attn_sched #(
  parameter int LANES = 8,
  localparam int STEPS = 64 / LANES,
  localparam int STEP_BITS = $clog2(STEPS),
  localparam int PAIRS = LANES / 2,
  localparam int SETS = 4 / PAIRS,
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1
) (
  input  logic                  clk,
  input  logic                  pipe_clk,
  input  logic                  rst_n,

  input  logic                  cmd_valid,       // pin registers
  input  logic [1:0]            cmd_op,
  input  logic [2:0]            cmd_slot,
  input  logic [31:0]           cmd_max,

  input  logic                  fill_valid,      // F1
  input  logic [1:0]            fill_beat,
  input  logic [7:0]            fill_addr,

  input  logic                  credit_next_ok,
  input  logic                  summary_idle,

  output logic                  pipe_enable,

  output logic                  query_read,
  output logic [2:0]            query_slot,
  output logic [2:0]            query_row,
  output logic                  key_read,
  output logic [7:0]            key_row,
  output logic [STEP_BITS-1:0]  key_step,
  output logic                  value_read,
  output logic [7:0]            value_row,
  output logic [STEP_BITS-1:0]  value_step,

  output logic                  d2_first,

  output logic                  s0_drain,
  output logic [2:0]            max_slot,
  output logic [31:0]           drain_max,
  output logic                  s1_write,
  output logic                  s1_first,
  output logic [2:0]            s1_slot,
  output logic                  s4_load,
  output logic                  s4_drain,
  output logic                  s4_first,
  output logic                  s4_first_sum,
  output logic [2:0]            s4_slot,
  output logic                  s13_write,
  output logic [2:0]            s13_slot,

  output logic                  g1_clear,
  output logic                  g1_sum_word,
  output logic [SET_BITS-1:0]   g1_set,
  output logic                  g4_zero,
  output logic [3:0]            acc_read,
  output logic [2:0]            acc_read_slot,
  output logic [2:0]            acc_read_row,
  output logic [3:0]            acc_write,
  output logic [2:0]            acc_write_slot,
  output logic [2:0]            acc_write_row,
  output logic                  g9_sum_word,
  output logic [1:0]            g9_pair,

  output logic                  drain_send,
  output logic                  done_valid,
  output logic [2:0]            done_slot
);

  localparam int ROW_SHIFT = $clog2(8 / LANES);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  typedef struct packed {
    logic                 valid;
    logic [STEP_BITS-1:0] step;
    logic [2:0]           slot;
    logic                 first;    // token 0
    logic                 last;     // token 255
    logic                 lead;     // first slot of the token
    logic                 closing;  // last slot of the token
  } step_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic       first;
    logic       last;
    logic       lead;
    logic       closing;
  } score_t;

  typedef struct packed {
    logic       valid;
    logic       drain;
    logic [2:0] slot;
    logic       first;
    logic       last;
    logic       lead;
    logic       closing;
  } pair_t;

  typedef struct packed {
    logic       valid;
    logic       drain;
    logic       first;
    logic [2:0] slot;
  } scale_t;

  typedef struct packed {
    logic       valid;    // pair, not a drain request
    logic [2:0] slot;
  } update_t;

  typedef struct packed {
    logic       valid;
    logic       drain;
    logic [5:0] count;    // merge step, or drain word 0 to 32
    logic [2:0] slot;
    logic       last;
    logic       closing;
  } merge_t;

  // SLOT HELPERS

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] result;
    result = 3'd0;
    for (int slot = 7; slot >= 0; slot--)
      if (mask[slot])
        result = 3'(slot);
    return result;
  endfunction

  function automatic logic [7:0] above(input logic [2:0] slot);
    return 8'hfe << slot;
  endfunction

  // COMMANDS

  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  state_t     state_q;
  logic       stall_q;
  logic       advance;
  logic       begin_pass;
  logic       inject;

  logic [7:0] next_mask_q;
  logic       start_pending_q;
  logic [7:0] start_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_mask_q <= 8'd0;
      start_pending_q <= 1'b0;
      start_mask_q <= 8'd0;
    end else begin
      if (begin_pass)
        start_pending_q <= 1'b0;
      if (cmd_valid && cmd_op == OP_HEADER)
        next_mask_q[cmd_slot] <= 1'b1;
      if (cmd_valid && cmd_op == OP_START) begin
        start_pending_q <= 1'b1;
        start_mask_q <= next_mask_q;
        next_mask_q <= 8'd0;
      end
    end
  end

  // DRAIN QUEUE

  logic [2:0]  queue_slot_q [8];
  logic [31:0] queue_max_q [8];
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic [3:0]  queue_count_q;
  logic        queue_push;

  assign queue_push = cmd_valid && cmd_op == OP_DRAIN;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot_q[queue_write_q] <= cmd_slot;
      queue_max_q[queue_write_q] <= cmd_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 4'd0;
    end else begin
      if (queue_push)
        queue_write_q <= queue_write_q + 3'd1;
      if (inject)
        queue_read_q <= queue_read_q + 3'd1;
      queue_count_q <= queue_count_q + {3'd0, queue_push} - {3'd0, inject};
    end
  end

  // PIPELINE CONTROL REGISTERS

  step_t  step_q;      // D-1, drives the key and query reads
  step_t  d0_q;
  step_t  d1_q;
  step_t  d2_q;
  score_t c1_q;
  score_t c2_q;
  score_t c3_q;
  pair_t   s_q [4];          // S0 to S3
  scale_t  s4_q;
  update_t update_q [5:13];
  merge_t  g_q [10];         // G0 to G9
  logic    g_first_q [2];    // G0 and G1
  logic    g_lead_q [3];     // G0 to G2

  logic   pipe_busy;

  always_comb begin
    pipe_busy = step_q.valid || d0_q.valid || d1_q.valid || d2_q.valid || c1_q.valid || c2_q.valid
             || c3_q.valid;
    for (int stage = 0; stage < 4; stage++)
      pipe_busy = pipe_busy || s_q[stage].valid;
    pipe_busy = pipe_busy || s4_q.valid;
    for (int stage = 5; stage < 14; stage++)
      pipe_busy = pipe_busy || update_q[stage].valid;
    for (int stage = 0; stage < 10; stage++)
      pipe_busy = pipe_busy || g_q[stage].valid;
  end

  // PASS STATE

  logic [7:0] pass_mask_q;
  logic [7:0] to_drain_q;
  logic [8:0] tokens_q;        // tokens started in this pass
  logic [7:0] token_q;         // token of the step in D-1
  logic [3:0] token_age_q;     // cycles since the token started, saturating
  logic [7:0] value_token_q;
  logic [5:0] drain_gap_q;     // cycles since the last drain request, saturating
  logic       merges_done;
  logic       drain_over;

  assign advance = state_q != IDLE && !stall_q;
  assign pipe_enable = advance;

  assign merges_done = done_valid && g_q[9].closing;
  // The next pass may start while the last drain still issues its final
  // words, because its first pair reaches the banks, alpha and the link well
  // after them.
  assign drain_over = state_q == DRAIN && to_drain_q == 8'd0 && drain_gap_q >= 6'd33;
  assign begin_pass = start_pending_q && (state_q == IDLE || drain_over);
  assign inject = state_q == DRAIN && advance && queue_count_q != 4'd0 && summary_idle
               && drain_gap_q >= 6'd33;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_mask_q <= 8'd0;
      to_drain_q <= 8'd0;
    end else begin
      if (begin_pass) begin
        state_q <= (start_mask_q == 8'd0) ? DRAIN : RUN;
        pass_mask_q <= start_mask_q;
        to_drain_q <= start_mask_q;
      end else begin
        if (state_q == RUN && merges_done)
          state_q <= DRAIN;
        if (drain_over && !pipe_busy)
          state_q <= IDLE;
        if (inject)
          to_drain_q[queue_slot_q[queue_read_q]] <= 1'b0;
      end
    end
  end

  // STEP GENERATION

  step_t step_next;
  logic  new_token;
  logic  more_tokens;
  logic [2:0] first_slot;

  assign more_tokens = tokens_q != 9'd256;
  assign first_slot = lowest(pass_mask_q);

  always_comb begin
    step_next = step_q;
    new_token = 1'b0;
    if (step_q.valid && step_q.step != STEP_BITS'(STEPS - 1)) begin
      step_next.step = step_q.step + 1'b1;
    end else if (step_q.valid && !step_q.closing) begin
      step_next.step = '0;
      step_next.slot = lowest(pass_mask_q & above(step_q.slot));
      step_next.lead = 1'b0;
      step_next.closing = (pass_mask_q & above(step_next.slot)) == 8'd0;
    end else if (state_q == RUN && more_tokens && token_age_q == 4'd15) begin
      new_token = 1'b1;
      step_next.valid = 1'b1;
      step_next.step = '0;
      step_next.slot = first_slot;
      step_next.first = tokens_q == 9'd0;
      step_next.last = tokens_q == 9'd255;
      step_next.lead = 1'b1;
      step_next.closing = (pass_mask_q & above(first_slot)) == 8'd0;
    end else begin
      step_next.valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
      tokens_q <= 9'd0;
      token_q <= 8'd0;
      token_age_q <= 4'd15;
    end else if (begin_pass) begin
      step_q.valid <= 1'b0;
      tokens_q <= 9'd0;
      token_age_q <= 4'd15;
    end else if (advance) begin
      step_q <= step_next;
      if (new_token) begin
        tokens_q <= tokens_q + 9'd1;
        token_q <= tokens_q[7:0];
        token_age_q <= 4'd0;
      end else if (token_age_q != 4'd15) begin
        token_age_q <= token_age_q + 4'd1;
      end
    end
  end

  // HALF-WRITTEN ROWS

  // The two beats of a key, and of a value, are written in separate cycles
  // and the source may pause between them. A read of such a row waits for
  // the second beat, so that a pass never takes half of each version. The
  // beats of a token arrive in order, so one row of each kind is pending at
  // most.
  logic       key_half_q;
  logic [7:0] key_half_row_q;
  logic       value_half_q;
  logic [7:0] value_half_row_q;
  logic       key_half_next;
  logic [7:0] key_half_row_next;
  logic       value_half_next;
  logic [7:0] value_half_row_next;

  always_comb begin
    key_half_next = key_half_q;
    key_half_row_next = key_half_row_q;
    value_half_next = value_half_q;
    value_half_row_next = value_half_row_q;
    if (fill_valid) begin
      case (fill_beat)
        2'd0: begin
          key_half_next = 1'b1;
          key_half_row_next = fill_addr;
        end
        2'd1: key_half_next = 1'b0;
        2'd2: begin
          value_half_next = 1'b1;
          value_half_row_next = fill_addr;
        end
        default: value_half_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_half_q <= 1'b0;
      value_half_q <= 1'b0;
    end else begin
      key_half_q <= key_half_next;
      value_half_q <= value_half_next;
    end
  end

  always_ff @(posedge clk) begin
    key_half_row_q <= key_half_row_next;
    value_half_row_q <= value_half_row_next;
  end

  // STALL

  // A fill write always wins its SRAMs. The stall for a cycle is decided one
  // cycle ahead from F1, and a drain word that would find no credit at the
  // link register freezes the pipeline in the same way.
  function automatic logic token_start(input logic valid, input logic lead, input logic [5:0] count);
    return valid && lead && count == 6'd0;
  endfunction

  logic key_read_next;
  logic value_read_next;
  logic drain_word_next;
  logic [7:0] key_row_next;
  logic [7:0] value_row_next;

  assign key_read_next = advance ? (step_next.valid && step_next.lead && step_next.step == '0)
                                 : (step_q.valid && step_q.lead && step_q.step == '0);
  assign value_read_next = advance ? token_start(g_q[1].valid && !g_q[1].drain, g_lead_q[1], g_q[1].count)
                                   : token_start(g_q[2].valid && !g_q[2].drain, g_lead_q[2], g_q[2].count);
  assign drain_word_next = advance ? (g_q[8].valid && g_q[8].drain) : (g_q[9].valid && g_q[9].drain);
  assign key_row_next = advance ? tokens_q[7:0] : token_q;
  assign value_row_next = value_token_q + {7'd0, value_read};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_q <= 1'b0;
    else
      stall_q <= (fill_valid && !fill_beat[1] && key_read_next)
              || (fill_valid && fill_beat[1] && value_read_next)
              || (key_half_next && key_read_next && key_row_next == key_half_row_next)
              || (value_half_next && value_read_next && value_row_next == value_half_row_next)
              || (drain_word_next && !credit_next_ok);
  end

  // SRAM READS

  assign key_read = advance && step_q.valid && step_q.lead && step_q.step == '0;
  assign key_row = token_q;
  assign key_step = d0_q.step;

  assign value_read = advance && token_start(g_q[2].valid && !g_q[2].drain, g_lead_q[2], g_q[2].count);
  assign value_row = value_token_q;
  assign value_step = g_q[3].count[STEP_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || begin_pass)
      value_token_q <= 8'd0;
    else if (value_read)
      value_token_q <= value_token_q + 8'd1;
  end

  // QUERY READ

  // A stalled cycle reads the row of the frozen D0 step again, so the
  // register file output is still valid when the pipeline moves on.
  step_t query_source;

  assign query_source = stall_q ? d0_q : step_q;
  assign query_read = query_source.valid;
  assign query_slot = query_source.slot;
  assign query_row = 3'(query_source.step >> ROW_SHIFT);

  // DOT PRODUCT STAGES

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      d0_q <= '0;
      d1_q <= '0;
      d2_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      c3_q <= '0;
    end else begin
      d0_q <= step_q;
      d1_q <= d0_q;
      d2_q <= d1_q;
      c1_q <= '{valid: d2_q.valid && d2_q.step == STEP_BITS'(STEPS - 1),
                slot: d2_q.slot, first: d2_q.first, last: d2_q.last,
                lead: d2_q.lead, closing: d2_q.closing};
      c2_q <= c1_q;
      c3_q <= c2_q;
    end
  end

  assign d2_first = d2_q.step == '0;

  // SOFTMAX STAGES

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++)
        s_q[stage] <= '0;
      s4_q <= '0;
      for (int stage = 5; stage < 14; stage++)
        update_q[stage] <= '0;
    end else begin
      if (inject)
        s_q[0] <= '{valid: 1'b1, drain: 1'b1, slot: queue_slot_q[queue_read_q],
                   first: 1'b0, last: 1'b0, lead: 1'b0, closing: 1'b0};
      else
        s_q[0] <= '{valid: c3_q.valid, drain: 1'b0, slot: c3_q.slot, first: c3_q.first,
                   last: c3_q.last, lead: c3_q.lead, closing: c3_q.closing};
      for (int stage = 1; stage < 4; stage++)
        s_q[stage] <= s_q[stage - 1];
      s4_q <= '{valid: s_q[3].valid, drain: s_q[3].drain, first: s_q[3].first, slot: s_q[3].slot};
      update_q[5] <= '{valid: s4_q.valid && !s4_q.drain, slot: s4_q.slot};
      for (int stage = 6; stage < 14; stage++)
        update_q[stage] <= update_q[stage - 1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (inject)
      drain_max <= queue_max_q[queue_read_q];
  end

  assign max_slot = inject ? queue_slot_q[queue_read_q] : c3_q.slot;
  assign s0_drain = s_q[0].drain;
  assign s1_write = s_q[1].valid && !s_q[1].drain;
  assign s1_first = s_q[1].first;
  assign s1_slot = s_q[1].slot;
  assign s4_load = s4_q.valid;
  assign s4_drain = s4_q.drain;
  assign s4_first = s4_q.first;
  assign s4_first_sum = s4_q.first && !s4_q.drain;
  assign s4_slot = s4_q.slot;
  assign s13_write = update_q[13].valid;
  assign s13_slot = update_q[13].slot;

  // MERGE STAGES

  // G0 counts out the steps of a pair, or the 33 words of a drain, from the
  // request in S3, so that step 0 meets alpha at the multipliers in G2.
  function automatic logic [5:0] final_count(input logic drain);
    return drain ? 6'd32 : 6'(STEPS - 1);
  endfunction

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 10; stage++)
        g_q[stage] <= '0;
      g_first_q <= '{default: 1'b0};
      g_lead_q <= '{default: 1'b0};
    end else begin
      if (s_q[3].valid) begin
        g_q[0] <= '{valid: 1'b1, drain: s_q[3].drain, count: 6'd0, slot: s_q[3].slot,
                   last: s_q[3].last, closing: s_q[3].closing};
        g_first_q[0] <= s_q[3].first;
        g_lead_q[0] <= s_q[3].lead;
      end else if (g_q[0].valid && g_q[0].count != final_count(g_q[0].drain))
        g_q[0].count <= g_q[0].count + 6'd1;
      else
        g_q[0].valid <= 1'b0;
      for (int stage = 1; stage < 10; stage++)
        g_q[stage] <= g_q[stage - 1];
      g_first_q[1] <= g_first_q[0];
      g_lead_q[1] <= g_lead_q[0];
      g_lead_q[2] <= g_lead_q[1];
    end
  end

  // BANK ACCESS

  function automatic logic [2:0] bank_row(input merge_t entry);
    logic [5:0] word;
    word = entry.count - 6'd1;
    return entry.drain ? word[4:2] : 3'(entry.count >> ROW_SHIFT);
  endfunction

  function automatic logic [SET_BITS-1:0] bank_set(input merge_t entry);
    logic [5:0] word;
    word = entry.count - 6'd1;
    if (SETS == 1)
      return '0;
    else if (entry.drain)
      return SET_BITS'(word[1:0] / 2'(PAIRS));
    else
      return SET_BITS'(entry.count % 6'(SETS));
  endfunction

  function automatic logic [3:0] bank_mask(input merge_t entry);
    logic [5:0] word;
    logic [3:0] mask;
    word = entry.count - 6'd1;
    mask = 4'd0;
    if (entry.drain) begin
      if (entry.count != 6'd0)
        mask[word[1:0]] = 1'b1;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        mask[bank] = (bank / PAIRS) == int'(bank_set(entry));
    end
    return entry.valid ? mask : 4'd0;
  endfunction

  // A stalled cycle repeats the read of the frozen G1 step, as for the query.
  merge_t read_source;
  logic   read_first;

  assign read_source = stall_q ? g_q[1] : g_q[0];
  assign read_first = stall_q ? g_first_q[1] : g_first_q[0];
  assign acc_read = (read_first && !read_source.drain) ? 4'd0 : bank_mask(read_source);
  assign acc_read_slot = read_source.slot;
  assign acc_read_row = bank_row(read_source);

  // The lane operand controls are decoded a stage early, because they fan out
  // to every lane.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      g1_clear <= 1'b0;
      g1_sum_word <= 1'b0;
    end else begin
      g1_clear <= g_q[0].valid && !g_q[0].drain && g_first_q[0];
      g1_sum_word <= g_q[0].drain && g_q[0].count == 6'd0;
    end
  end

  if (SETS > 1) begin : g_bank_set
    always_ff @(posedge pipe_clk) begin
      if (!rst_n)
        g1_set <= '0;
      else
        g1_set <= bank_set(g_q[0]);
    end
  end else begin : g_one_set
    assign g1_set = '0;
  end

  assign g4_zero = g_q[4].drain;

  assign acc_write = g_q[9].drain ? 4'd0 : bank_mask(g_q[9]);
  assign acc_write_slot = g_q[9].slot;
  assign acc_write_row = bank_row(g_q[9]);

  logic [5:0] g9_word;

  assign g9_word = g_q[9].count - 6'd1;
  assign g9_sum_word = g_q[9].count == 6'd0;
  assign g9_pair = g9_word[1:0];

  // LINK EVENTS

  assign drain_send = advance && g_q[9].valid && g_q[9].drain;
  assign done_valid = advance && g_q[9].valid && !g_q[9].drain && g_q[9].last
                   && g_q[9].count == 6'(STEPS - 1);
  assign done_slot = g_q[9].slot;

  // DRAIN REQUESTS

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_gap_q <= 6'd63;
    else if (inject)
      drain_gap_q <= 6'd1;
    else if (advance && drain_gap_q != 6'd63)
      drain_gap_q <= drain_gap_q + 6'd1;
  end

  // CHECKS

  // A new merge request never cuts the previous one short, and a drain
  // request never meets a pair at S0.
  assert property (@(posedge pipe_clk) disable iff (rst_n !== 1'b1)
    !(s_q[3].valid && g_q[0].valid && g_q[0].count != final_count(g_q[0].drain)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(inject && c3_q.valid));

  // No read takes a row between the two beats of its key or its value.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(key_read && key_half_q && key_row == key_half_row_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(value_read && value_half_q && value_row == value_half_row_q));

endmodule
