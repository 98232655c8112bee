module attn_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int FILL_BEATS = 1024;
  localparam int KV_LINES = 8192;
  localparam int MAX_PASSES = 4;
  localparam int MAX_COMMANDS = MAX_PASSES * 81;
  localparam int MAX_WORDS = MAX_PASSES * (8 + 8 * 33);
  localparam int CREDITS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CYCLE_LIMIT = 200000;
  localparam int DRAIN_DELAY = 6;           // cycles from taking an (m, l) word to its drain command
  localparam int QUIET_CYCLES = 300;        // idle cycles after the last word that must stay silent
  localparam int BURST_OFFSET = 1500;       // cycles from start to the fill burst
  localparam int MAX_DELAY = 64;

  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // SETTINGS
  string cases_dir = "tests/cases";
  string case_name = "workload_p0";
  int    credit_delay = 4;
  int    stalls = 0;
  int    burst = 0;
  int    figure = 0;
  int    seed = 1;
  int    trace = 0;
  int    credit_hold = 0;                   // cycles the FIFO stays full after a later pass's start

  // CLOCK
  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  // DEVICE
  logic         rst_n = 1'b0;
  logic [2:0]   part_id = 3'd0;             // partition index of the case, set before the first edge
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = '0;
  logic [2:0]   cmd_slot = '0;
  logic [2:0]   cmd_row = '0;
  logic [63:0]  cmd_data = '0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_beat = '0;
  logic [7:0]   fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic         link_valid;
  logic [63:0]  link_data;
  logic         link_credit = 1'b0;
  logic [7:0]   scan_out;

  attn_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_slot(cmd_slot),
    .cmd_row(cmd_row),
    .cmd_data(cmd_data),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_credit(link_credit),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [31:0]  info [5 + MAX_PASSES];
  logic [255:0] kv [KV_LINES];
  logic [255:0] fill [FILL_BEATS];
  logic [79:0]  commands [MAX_COMMANDS];
  logic [63:0]  expected [MAX_WORDS];
  int command_count;
  int word_count;
  int pass_count;
  int slot_count;                           // slots of the first pass
  int pass_slots [MAX_PASSES];
  int pass_base [MAX_PASSES];               // index of the first link word of each pass
  int masked_from = 256;                    // first row that every header of the case masks

  // STATE
  int cycle = 0;
  int errors = 0;
  bit in_reset = 1'b1;
  int received = 0;
  int taken = 0;
  int credits_given = 0;
  int exhausted_cycles = 0;
  int burst_beats_in_pass = 0;
  int start_cycle = -1;
  int first_pass_end = -1;
  int last_word_cycle = -1;
  int start_cycles [MAX_PASSES];
  int summary_cycles [MAX_PASSES];          // arrival of each pass's last (m, l) word
  int held_pass = 1;
  int starts_without_credit = 0;
  int taken_cycle [MAX_WORDS];
  logic [63:0] fifo [$];
  logic [MAX_DELAY:0] credit_due = '0;
  bit taker_stalled = 1'b0;
  bit drain_hold = 1'b0;
  bit passing = 1'b0;
  logic [31:0] stall_random;
  logic [31:0] fill_random;
  logic [31:0] data_random;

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

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load(string name, output string path);
    path = {cases_dir, "/", name, ".hex"};
    if (!file_exists(path)) begin
      $display("ERROR: cannot read %s", path);
      $display("attn_part_tb %s: FAIL", case_name);
      $fatal(1, "missing vector file");
    end
  endtask

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR: watchdog after %0d cycles, %0d of %0d words received", cycle, received, word_count);
      $display("attn_part_tb %s: FAIL", case_name);
      $fatal(1, "watchdog");
    end
  end

  // LINK MONITOR AND TAKER
  // A word seen at an edge was sent on credits that the partition sampled at earlier edges, so
  // the credit at this edge is counted after the check. Words leave the bench FIFO one a cycle,
  // from the edge after their arrival, unless a stall stretch holds them, and each taken word
  // returns its credit credit_delay cycles later.
  always @(posedge clk) begin
    logic [MAX_DELAY:0] due;
    bit start_hold;

    // In the credit hold runs the last eight words of a pass stay in the FIFO, so the partition
    // has no credit left after that pass, until credit_hold cycles after the next start.
    if (credit_hold != 0 && held_pass < pass_count && start_cycles[held_pass] >= 0
        && cycle >= start_cycles[held_pass] + credit_hold)
      held_pass <= held_pass + 1;
    start_hold = credit_hold != 0 && held_pass < pass_count && taken >= pass_base[held_pass] - CREDITS;

    // take
    due = credit_due >> 1;
    if (!in_reset && !taker_stalled && !drain_hold && !start_hold && fifo.size() != 0) begin
      void'(fifo.pop_front());
      taken_cycle[taken] <= cycle;
      taken <= taken + 1;
      due[credit_delay] = 1'b1;
    end
    credit_due <= due;
    link_credit <= due[0];

    // check
    if (cycle > 3 && $isunknown(link_valid))
      fail("link_valid is unknown");
    if (in_reset && cycle > 3 && link_valid === 1'b1)
      fail("link_valid during reset");
    if (!in_reset && link_valid === 1'b1) begin
      if ($isunknown(link_data))
        fail($sformatf("link word %0d has unknown bits", received));
      if (received >= CREDITS + credits_given)
        fail($sformatf("link word %0d sent with no credit (%0d credits returned)", received, credits_given));
      if (received >= word_count)
        fail($sformatf("extra link word %h", link_data));
      else if (link_data !== expected[received])
        fail($sformatf("link word %0d: got %h, expected %h", received, link_data, expected[received]));
      if (trace)
        $display("word %0d at cycle %0d: %h", received, cycle, link_data);
      fifo.push_back(link_data);
      if (received == pass_base[0] + 34 * pass_slots[0] - 1)
        first_pass_end <= cycle;
      for (int k = 0; k < pass_count; k++)
        if (received == pass_base[k] + pass_slots[k] - 1)
          summary_cycles[k] <= cycle;
      last_word_cycle <= cycle;
      received <= received + 1;
    end
    if (!in_reset && received - credits_given >= CREDITS && link_valid !== 1'b1)
      exhausted_cycles <= exhausted_cycles + 1;
    if (!in_reset && link_credit)
      credits_given <= credits_given + 1;
  end

  // STALL STRETCHES
  initial begin
    int run;
    int hold;
    wait (!in_reset);
    if (stalls) begin
      forever begin
        run = 30 + next_random(stall_random, 300);
        hold = 20 + next_random(stall_random, 80);
        repeat (run) @(negedge clk);
        taker_stalled <= 1'b1;
        repeat (hold) @(negedge clk);
        taker_stalled <= 1'b0;
      end
    end
  end

  // A hold at the first drain word makes sure that a drain meets exhausted credits.
  initial begin
    wait (!in_reset && slot_count > 0);
    wait (received > slot_count);
    @(negedge clk);
    if (stalls) begin
      drain_hold <= 1'b1;
      repeat (40) @(negedge clk);
      drain_hold <= 1'b0;
    end
  end

  // FILL
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int k = 0; k < 8; k++) begin
      data_random ^= data_random << 13;
      data_random ^= data_random >> 17;
      data_random ^= data_random << 5;
      beat[32 * k +: 32] = data_random;
    end
    return beat;
  endfunction

  // With random_masked set, rows that every header of the case masks get random data.
  task automatic fill_rows(int first_beat, int beats, int gap_chance, bit random_masked = 1'b0);
    for (int k = first_beat; k < first_beat + beats; k++) begin
      while (gap_chance != 0 && next_random(fill_random, 100) < gap_chance) begin
        @(negedge clk);
        fill_valid <= 1'b0;
      end
      @(negedge clk);
      fill_valid <= 1'b1;
      fill_beat <= 2'(k % 4);
      fill_addr <= 8'(k / 4);
      fill_data <= (random_masked && k / 4 >= masked_from) ? random_beat() : fill[k];
      if (passing)
        burst_beats_in_pass++;
    end
    @(negedge clk);
    fill_valid <= 1'b0;
  endtask

  // The burst rewrites the same data during the pass, first back to back, then with gaps
  // while the drains run. Rows masked in every slot get random data instead.
  initial begin
    wait (start_cycle >= 0);
    if (burst) begin
      while (cycle < start_cycle + BURST_OFFSET)
        @(negedge clk);
      fill_rows(0, FILL_BEATS, 0, 1'b1);
      wait (taken >= slot_count);
      fill_rows(0, 512, 30, 1'b1);
    end
  end

  // COMMANDS
  // The bus carries one command a cycle, drains first as in the top. A drain goes out once its
  // slot's (m, l) word has been taken, and the queries of a pass once every (m, l) word of the
  // pass before has been taken, which is when the top frees the slots.
  function automatic bit drain_ready(logic [79:0] line, int rank);
    int index;
    index = pass_base[int'(line[67:64])] + rank;
    return taken > index && cycle >= taken_cycle[index] + DRAIN_DELAY;
  endfunction

  function automatic bit setup_ready(logic [79:0] line);
    int number;
    number = int'(line[67:64]);
    if (number == 0)
      return 1'b1;
    if (credit_hold != 0 && received < pass_base[number])
      return 1'b0;
    return taken >= pass_base[number - 1] + pass_slots[number - 1];
  endfunction

  task automatic run_commands();
    int next_setup;
    int next_drain;
    int rank;
    logic [79:0] line;
    bit sent;

    next_setup = 0;
    next_drain = 0;
    rank = 0;
    while (next_setup < command_count || next_drain < command_count) begin
      while (next_setup < command_count && commands[next_setup][77:76] == OP_DRAIN)
        next_setup++;
      while (next_drain < command_count && commands[next_drain][77:76] != OP_DRAIN) begin
        if (commands[next_drain][77:76] == OP_START)
          rank = 0;
        next_drain++;
      end
      @(negedge clk);
      sent = 1'b0;
      if (next_drain < command_count && drain_ready(commands[next_drain], rank)) begin
        line = commands[next_drain];
        next_drain++;
        rank++;
        sent = 1'b1;
      end else if (next_setup < command_count && setup_ready(commands[next_setup])) begin
        line = commands[next_setup];
        next_setup++;
        sent = 1'b1;
      end
      cmd_valid <= sent;
      if (sent) begin
        cmd_op <= line[77:76];
        cmd_slot <= line[74:72];
        cmd_row <= line[70:68];
        cmd_data <= line[63:0];
        if (line[77:76] == OP_START && line[67:64] == 4'd0)
          start_cycle <= cycle;
        if (line[77:76] == OP_START)
          start_cycles[int'(line[67:64])] <= cycle;
        if (line[77:76] == OP_START && received - credits_given >= CREDITS)
          starts_without_credit++;
        if (line[77:76] == OP_START)
          passing <= 1'b1;
      end
    end
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  // PASS TIMES
  // Only fill writes stall the pairs, so a pass that starts with no credit left takes as many
  // cycles from its start command to its last (m, l) word as an earlier pass of as many slots.
  task automatic check_pass_times();
    int compared;
    int cycles;
    int reference;

    compared = 0;
    for (int k = 0; k < pass_count; k++) begin
      cycles = summary_cycles[k] - start_cycles[k];
      $display("attn_part_tb %s: pass %0d of %0d slots, %0d cycles from start to the last (m, l) word",
               case_name, k, pass_slots[k], cycles);
      reference = -1;
      for (int j = k - 1; j >= 0; j--)
        if (pass_slots[j] == pass_slots[k])
          reference = j;
      if (reference >= 0) begin
        compared++;
        if (cycles != summary_cycles[reference] - start_cycles[reference])
          fail($sformatf("pass %0d took %0d cycles to its last (m, l) word, pass %0d of as many slots %0d",
                         k, cycles, reference, summary_cycles[reference] - start_cycles[reference]));
      end
    end
    if (compared == 0)
      fail("no two passes of the case have as many slots");
    if (starts_without_credit != pass_count - 1)
      fail($sformatf("%0d of %0d later starts met exhausted credits", starts_without_credit, pass_count - 1));
  endtask

  // MAIN SEQUENCE
  initial begin
    string path;
    int length;
    int limit;

    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("stalls=%d", stalls));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("figure=%d", figure));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("credit_hold=%d", credit_hold));
    stall_random = 32'(seed) ^ 32'h9e3779b9;
    fill_random = 32'(seed) ^ 32'h7f4a7c15;
    data_random = 32'(seed) ^ 32'h2545f491;
    if (credit_delay < 1 || credit_delay > MAX_DELAY)
      $fatal(1, "credit_delay must be 1 to %0d", MAX_DELAY);
    if (credit_hold != 0 && burst != 0)
      $fatal(1, "a credit hold run compares pass times, so it takes no fill burst");

    load({"unit_part_", case_name, "_info"}, path);
    $readmemh(path, info);
    load({"unit_part_", case_name, "_cmd"}, path);
    $readmemh(path, commands);
    load({"unit_part_", case_name, "_link"}, path);
    $readmemh(path, expected);
    case (info[4])
      0: load("kv_main", path);
      1: load("kv_special", path);
      2: load("kv_sweep", path);
      3: load("kv_length", path);
      4: load("kv_negative", path);
      default: $fatal(1, "bad KV set in the info file of %s", case_name);
    endcase
    $readmemh(path, kv);
    command_count = int'(info[0]);
    word_count = int'(info[1]);
    pass_count = int'(info[2]);
    if ($isunknown(info[0]) || command_count < 3 || command_count > MAX_COMMANDS || pass_count < 1
        || pass_count > MAX_PASSES || info[3] > 7)
      $fatal(1, "bad info file for %s", case_name);
    for (int k = 0; k < pass_count; k++) begin
      start_cycles[k] = -1;
      summary_cycles[k] = -1;
      pass_slots[k] = int'(info[5 + k]);
      pass_base[k] = (k == 0) ? 0 : pass_base[k - 1] + 34 * pass_slots[k - 1];
    end
    slot_count = pass_slots[0];
    if (word_count != pass_base[pass_count - 1] + 34 * pass_slots[pass_count - 1] || word_count > MAX_WORDS)
      $fatal(1, "bad word count for %s", case_name);
    for (int k = 0; k < FILL_BEATS; k++)
      fill[k] = kv[FILL_BEATS * int'(info[3]) + k];
    part_id = 3'(info[3]);

    // Each header stores the limit of its slot from the length field and part_id.
    masked_from = 0;
    for (int k = 0; k < command_count; k++) begin
      if (commands[k][77:76] == OP_HEADER) begin
        length = int'(commands[k][15:0]);
        limit = (length == 0) ? 256 : length - 256 * int'(part_id);
        if (limit > 256)
          limit = 256;
        if (limit > masked_from)
          masked_from = limit;
      end
    end
    $display("attn_part_tb %s: %0d passes, partition %0d, credit delay %0d, stalls %0d, burst %0d",
             case_name, pass_count, info[3], credit_delay, stalls, burst);
    if (masked_from < 256)
      $display("attn_part_tb %s: every slot masks rows %0d to 255", case_name, masked_from);

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    in_reset <= 1'b0;
    repeat (4) @(negedge clk);

    // load the partition's keys and values
    fill_rows(0, FILL_BEATS, 0);
    repeat (8) @(negedge clk);

    // queries, starts and drains
    run_commands();
    passing <= 1'b0;

    // all words, then silence
    wait (received >= word_count && taken >= word_count);
    repeat (QUIET_CYCLES) @(negedge clk);

    if (stalls && exhausted_cycles == 0)
      fail("the credit stalls never exhausted the credits");
    if (burst && burst_beats_in_pass == 0)
      fail("no fill beat arrived during the pass");
    if (credit_hold != 0)
      check_pass_times();
    $display("attn_part_tb %s: %0d words, %0d cycles with credits exhausted, %0d fill beats during the pass",
             case_name, received, exhausted_cycles, burst_beats_in_pass);
    $display("attn_part_tb %s: %0d cycles from the first start to the last drain word of that pass", case_name,
             first_pass_end - start_cycle);
    if (pass_count > 1)
      $display("attn_part_tb %s: %0d cycles from the first start to the last word of %0d passes", case_name,
               last_word_cycle - start_cycle, pass_count);
    if (figure && errors == 0)
      $display("FIGURE part_pass_cycles %0d", first_pass_end - start_cycle);
    if (errors != 0) begin
      $display("attn_part_tb %s: FAIL (%0d errors)", case_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "mismatches");
    end
    $display("attn_part_tb %s: PASS", case_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
