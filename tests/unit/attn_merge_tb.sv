module attn_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int PARTITIONS = 8;
  localparam int MAX_PASSES = 4;
  localparam int MAX_WORDS = MAX_PASSES * (8 + 8 * 33);
  localparam int MAX_DRAINS = MAX_PASSES * 8;
  localparam int MAX_BEATS = MAX_DRAINS * 5;
  localparam int INFO_LINES = 12 + 4 * MAX_PASSES;
  localparam int CREDITS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int COMMAND_DELAY = 4;         // drain grant to the partition's command register, as in the engine
  localparam int PASS_GAP = 2;              // merge idle to the next pass start, as the top's start command
  localparam int QUIET_CYCLES = 400;
  localparam int CYCLE_LIMIT = 100000;

  // SETTINGS
  string cases_dir = "tests/cases";
  string case_name = "empty_one";
  int    ready_stalls = 0;
  int    seed = 1;

  // CLOCK
  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  // UNITS
  logic        rst_n = 1'b0;
  logic [7:0]  link_valid;
  logic [63:0] link_data [PARTITIONS];
  logic [7:0]  link_credit;
  logic        pass_start = 1'b0;
  logic [7:0]  pass_slots = '0;
  logic [63:0] slot_tags = '0;
  logic [23:0] slot_status = '0;
  logic        drain_request;
  logic [2:0]  drain_slot;
  logic [31:0] drain_max;
  logic [7:0]  slot_free;
  logic        reserve_ok;
  logic        reserve;
  logic        sum_valid;
  logic        sum_header;
  logic [2:0]  sum_slot;
  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [63:0] result_tags;
  logic [23:0] result_status;
  logic        draining;
  logic        merge_active;
  logic        norm_active;
  logic        merge_idle;
  logic        norm_busy;
  logic        result_sent;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [255:0] res_data;
  logic        port_enable = 1'b0;
  logic        merge_clk;

  attn_clkgate u_merge_gate (
    .clk(clk),
    .enable(!rst_n || merge_active || norm_active),
    .scan_en(1'b0),
    .gclk(merge_clk)
  );

  attn_lsemerge u_lsemerge (
    .clk(clk),
    .gclk(merge_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_credit(link_credit),
    .pass_start(pass_start),
    .pass_slots(pass_slots),
    .slot_tags(slot_tags),
    .slot_status(slot_status),
    .drain_request(drain_request),
    .drain_slot(drain_slot),
    .drain_max(drain_max),
    .drain_grant(drain_request),
    .slot_free(slot_free),
    .reserve_ok(reserve_ok),
    .reserve(reserve),
    .sum_valid(sum_valid),
    .sum_header(sum_header),
    .sum_slot(sum_slot),
    .sum_low(sum_low),
    .sum_high(sum_high),
    .result_tags(result_tags),
    .result_status(result_status),
    .draining(draining),
    .active(merge_active),
    .idle(merge_idle)
  );

  attn_norm u_norm (
    .clk(clk),
    .gclk(merge_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_enable(port_enable),
    .sum_valid(sum_valid),
    .sum_header(sum_header),
    .sum_slot(sum_slot),
    .sum_low(sum_low),
    .sum_high(sum_high),
    .result_tags(result_tags),
    .result_status(result_status),
    .reserve(reserve),
    .reserve_ok(reserve_ok),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_sent(result_sent),
    .busy(norm_busy),
    .active(norm_active)
  );

  // VECTORS
  logic [31:0]  info [INFO_LINES];
  logic [63:0]  words [PARTITIONS * MAX_WORDS];
  logic [63:0]  drains [MAX_DRAINS];
  logic [255:0] beats [MAX_BEATS];
  int pass_count;
  int word_count;
  int drain_count;
  int beat_count;
  int lag [PARTITIONS];
  logic [7:0] masks [MAX_PASSES];

  // STATE
  int cycle = 0;
  int errors = 0;
  bit running = 1'b0;
  int passes_started = 0;
  int drains_granted = 0;
  int drains_seen [PARTITIONS];             // drain commands arrived at each partition model
  int beats_received = 0;
  int zero_sum_results = 0;
  int empty_words = 0;
  int slots_freed = 0;
  int free_pass = 0;                        // pass of the next slot to be freed
  int freed_in_pass = 0;
  int ml_sent [PARTITIONS];                 // (m, l) words sent by each partition model
  int empty_sent [PARTITIONS];
  int credits_left [PARTITIONS];
  logic [31:0] ready_random;
  logic [COMMAND_DELAY-1:0] command_pipe = '0;

  // Each process draws from its own state, so the run does not depend on process order.
  function automatic int next_random(ref logic [31:0] state, input int bound);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 32'(bound));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic load(string suffix, output string path);
    int fd;
    path = {cases_dir, "/unit_merge_", case_name, "_", suffix, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot read %s", path);
      $display("attn_merge_tb %s: FAIL", case_name);
      $fatal(1, "missing vector file");
    end
    $fclose(fd);
  endtask

  function automatic int slots_in(logic [7:0] mask);
    int count = 0;
    for (int s = 0; s < 8; s++)
      count += int'(mask[s]);
    return count;
  endfunction

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR: watchdog after %0d cycles, %0d of %0d result beats", cycle, beats_received, beat_count);
      $display("attn_merge_tb %s: FAIL", case_name);
      $fatal(1, "watchdog");
    end
  end

  // DRAIN COMMANDS
  // The grant is checked against the model's global maximum, then reaches the partition models
  // after the command bus registers.
  always @(posedge clk) begin
    command_pipe <= {command_pipe[COMMAND_DELAY-2:0], running && drain_request === 1'b1};
    if (command_pipe[COMMAND_DELAY-1])
      for (int p = 0; p < PARTITIONS; p++)
        drains_seen[p] <= drains_seen[p] + 1;
    if (running && drain_request === 1'b1) begin
      if (drains_granted >= drain_count)
        fail($sformatf("extra drain command for slot %0d", drain_slot));
      else if ({29'd0, drain_slot, drain_max} !== drains[drains_granted])
        fail($sformatf("drain %0d: slot %0d M %h, expected slot %0d M %h", drains_granted, drain_slot,
                       drain_max, drains[drains_granted][34:32], drains[drains_granted][31:0]));
      drains_granted <= drains_granted + 1;
    end
  end

  // SLOT FREE
  // A slot may be freed only once all eight partitions have sent its (m, l) word of the pass.
  always @(posedge clk) begin
    automatic int base;
    automatic int rank;
    if (running && $isunknown(slot_free))
      fail("slot_free is unknown");
    if (running && slot_free !== 8'd0 && !$isunknown(slot_free)) begin
      for (int s = 0; s < 8; s++) begin
        if (slot_free[s]) begin
          if (free_pass >= pass_count || !masks[free_pass][s]) begin
            fail($sformatf("slot %0d freed outside its pass", s));
          end else begin
            base = drain_total(free_pass);
            rank = slots_in(masks[free_pass] & ((8'd1 << s) - 8'd1));
            for (int p = 0; p < PARTITIONS; p++)
              if (ml_sent[p] <= base + rank)
                fail($sformatf("slot %0d freed before partition %0d sent its (m, l)", s, p));
          end
          slots_freed++;
          freed_in_pass++;
          if (free_pass < pass_count && freed_in_pass == slots_in(masks[free_pass])) begin
            free_pass++;
            freed_in_pass = 0;
          end
        end
      end
    end
  end

  // PARTITION MODELS
  // A partition sends the (m, l) words of a pass once the pass has started and each slot's
  // drain words once that drain command has arrived, after its own lag, one word a cycle on
  // its credits.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    int next_word = 0;
    int credits = CREDITS;
    int ready_at = -1;
    int segment_pass = 0;
    int segment_drain = 0;                  // drains of earlier passes included
    int segment_left = 0;
    bit segment_drains = 1'b0;
    bit in_summary = 1'b0;
    bit valid_q = 1'b0;
    logic [63:0] data_q = '0;

    assign link_valid[p] = valid_q;
    assign link_data[p] = data_q;

    always @(posedge clk) begin
      automatic bit open = 1'b0;
      automatic int credits_next = credits + int'(link_credit[p] === 1'b1);

      valid_q <= 1'b0;
      if (running) begin
        // a new segment opens on its pass start or drain command
        if (segment_left == 0 && segment_pass < pass_count) begin
          if (!segment_drains) begin
            open = passes_started > segment_pass;
            if (open) begin
              segment_left = slots_in(masks[segment_pass]);
              segment_drains = 1'b1;
              in_summary = 1'b1;
            end
          end else begin
            open = drains_seen[p] > segment_drain;
            if (open) begin
              segment_left = 33;
              segment_drain++;
            end
          end
          if (open)
            ready_at = cycle + lag[p];
        end

        if (segment_left != 0 && cycle >= ready_at && credits > 0) begin
          valid_q <= 1'b1;
          data_q <= words[p * word_count + next_word];
          if (words[p * word_count + next_word] == 64'hff800000)
            empty_sent[p]++;
          if (in_summary)
            ml_sent[p]++;
          next_word++;
          segment_left--;
          credits_next--;
          if (segment_left == 0)
            in_summary = 1'b0;
          if (segment_left == 0 && segment_drains && segment_drain == drain_total(segment_pass + 1)) begin
            segment_pass++;
            segment_drains = 1'b0;
          end
        end
      end
      if (credits_next > CREDITS)
        fail($sformatf("partition %0d got back more credits than it spent", p));
      credits <= credits_next;
      credits_left[p] <= credits_next;
    end
  end

  function automatic int drain_total(int passes);
    int total = 0;
    for (int k = 0; k < passes; k++)
      total += slots_in(masks[k]);
    return total;
  endfunction

  // RESULT PORT
  always @(posedge clk) begin
    if (running && res_valid === 1'b1 && res_ready) begin
      if (beats_received >= beat_count)
        fail($sformatf("extra result beat %h", res_data));
      else if (res_data !== beats[beats_received])
        fail($sformatf("result beat %0d: got %h, expected %h", beats_received, res_data, beats[beats_received]));
      if (beats_received % 5 == 0 && res_data[19])
        zero_sum_results++;
      beats_received <= beats_received + 1;
    end
    if (running && $isunknown(res_valid))
      fail("res_valid is unknown");
  end

  initial begin
    int hold;
    wait (running);
    forever begin
      @(negedge clk);
      res_ready <= 1'b1;
      if (ready_stalls && next_random(ready_random, 100) < 3) begin
        hold = 1 + next_random(ready_random, 60);
        res_ready <= 1'b0;
        repeat (hold) @(negedge clk);
      end
    end
  end

  // MAIN SEQUENCE
  initial begin
    string path;

    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready_stalls=%d", ready_stalls));
    void'($value$plusargs("seed=%d", seed));
    ready_random = 32'(seed) ^ 32'h9e3779b9;
    for (int p = 0; p < PARTITIONS; p++) begin
      drains_seen[p] = 0;
      ml_sent[p] = 0;
      empty_sent[p] = 0;
    end

    load("info", path);
    $readmemh(path, info);
    load("link", path);
    $readmemh(path, words);
    load("drain", path);
    $readmemh(path, drains);
    load("results", path);
    $readmemh(path, beats);
    pass_count = int'(info[0]);
    word_count = int'(info[1]);
    drain_count = int'(info[2]);
    beat_count = int'(info[3]);
    if ($isunknown(info[0]) || pass_count < 1 || pass_count > MAX_PASSES || word_count > MAX_WORDS
        || beat_count != 5 * drain_count)
      $fatal(1, "bad info file for %s", case_name);
    for (int p = 0; p < PARTITIONS; p++)
      lag[p] = int'(info[4 + p]);
    for (int k = 0; k < pass_count; k++)
      masks[k] = info[12 + 4 * k][7:0];
    $display("attn_merge_tb %s: %0d passes, %0d results, link lags %0d %0d %0d %0d %0d %0d %0d %0d, ready stalls %0d",
             case_name, pass_count, drain_count, lag[0], lag[1], lag[2], lag[3], lag[4], lag[5], lag[6], lag[7],
             ready_stalls);

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    port_enable <= 1'b1;
    running <= 1'b1;
    repeat (4) @(negedge clk);

    // passes, each once the merge holds none
    for (int k = 0; k < pass_count; k++) begin
      wait (merge_idle === 1'b1);
      repeat (PASS_GAP) @(negedge clk);
      pass_slots <= masks[k];
      slot_status <= info[13 + 4 * k][23:0];
      slot_tags <= {info[15 + 4 * k], info[14 + 4 * k]};
      pass_start <= 1'b1;
      @(negedge clk);
      pass_start <= 1'b0;
      passes_started <= passes_started + 1;
    end

    wait (beats_received >= beat_count);
    repeat (QUIET_CYCLES) @(negedge clk);

    for (int p = 0; p < PARTITIONS; p++)
      empty_words += empty_sent[p];
    for (int p = 0; p < PARTITIONS; p++)
      if (credits_left[p] != CREDITS)
        fail($sformatf("partition %0d ends with %0d credits", p, credits_left[p]));
    if (slots_freed != drain_count)
      fail($sformatf("%0d slots freed, expected %0d", slots_freed, drain_count));
    if (drains_granted != drain_count)
      fail($sformatf("%0d drain commands, expected %0d", drains_granted, drain_count));
    $display("attn_merge_tb %s: %0d result beats, %0d empty (m, l) words sent, %0d results with L = 0, last beat at cycle %0d",
             case_name, beats_received, empty_words, zero_sum_results, cycle);
    if (errors != 0) begin
      $display("attn_merge_tb %s: FAIL (%0d errors)", case_name, errors);
      $fatal(1, "mismatches");
    end
    $display("attn_merge_tb %s: PASS", case_name);
    $finish;
  end

endmodule
