module attn_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int KV_LINES = 8192;
  localparam int MAX_QUERIES = 64;
  localparam int MAX_PASSES = 16;
  localparam int QUERY_LINES = 5 * MAX_QUERIES;
  localparam int INFO_LINES = 3 + 2 * MAX_PASSES;
  localparam int KV_READY_LATENCY = 32;     // clk cycles from rst_n rising to kv_ready
  localparam int PORT_CLOSE_EDGES = 4;      // clk edges sampling rst_n low before the ports must be closed
  localparam int REG_CLOSE_EDGES = 2;       // reg_clk edges sampling reg_rst_n low before reg_ack must be low
  localparam int STALL_LIMIT = 40000;       // clk cycles without a beat while work is pending
  localparam int REG_TIMEOUT = 4000;        // clk cycles for one register access
  localparam int CYCLE_LIMIT = 400000;
  localparam int PASS_START_CYCLES = 16;    // clk cycles a waiting pass may take to start
  localparam int HEADER_BOUND = 16;         // clk cycles for a header that no rule holds
  localparam int BUSY_IDLE_BOUND = 32;      // BUSY over a wait in which no pass runs
  localparam int SPLIT_TOKENS = 24;         // rows 0 to 2 of every partition
  localparam int SPLIT_KINDS = 3;           // old, new, first beat new
  localparam int SPLIT_LINES = 4 * SPLIT_TOKENS * SPLIT_KINDS * SPLIT_KINDS;
  localparam logic [255:0] EMPTY_LINE = {8{32'hdeadbeef}};

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCALE = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PASSES = 8'h03;
  localparam logic [7:0] ADDR_RESULTS = 8'h04;
  localparam logic [7:0] ADDR_TOKENS = 8'h05;
  localparam logic [7:0] ADDR_BUSY = 8'h06;
  localparam logic [7:0] ADDR_CONTROL = 8'h07;
  localparam logic [15:0] SCALE_RESET = 16'h3f80;

  // CLOCKS
  real period_ns = 1.25;
  real reg_half_ns = 5.002;                 // 10.004 ns, so reg_clk slides slowly against clk
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  // DEVICE
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [67:0]  scan_out;

  attn_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(68'd0),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  string vector_name = "";                  // case of +case, else the test's own
  string engine_name = "";
  logic  metal_engine = 1'b0;               // +engine=metal: ID release 2 and CONTROL at 0x07
  int    errors = 0;
  int    cycle = 0;
  int    seed = 1;
  logic [31:0] random_state = 32'h1;

  // Loop bounds are variables so that the simulator keeps loops rolled.
  int beats_per_query = 4;
  int elements_per_beat = 16;
  int slot_count = 8;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 12) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // CASE VECTORS
  logic [255:0] kv_words [0:KV_LINES-1];
  logic [255:0] query_words [0:QUERY_LINES-1];
  logic [255:0] result_words [0:QUERY_LINES-1];
  logic [255:0] ignored_words [0:QUERY_LINES-1];   // results with CONTROL bit [0] set
  logic [255:0] tie_words [0:QUERY_LINES-1];
  logic [31:0]  case_info [0:INFO_LINES-1];
  string        case_name = "";
  int           kv_set_loaded = -1;
  int           case_kv_set = 0;
  int           case_masked_from = 2048;    // first token that every query of the case masks
  logic         case_ignored = 1'b0;        // NAME_ignored: the ignore-length results of NAME
  logic [15:0]  case_scale = SCALE_RESET;
  int           case_passes = 0;
  int           case_queries = 0;
  int           case_results = 0;
  int           pass_queries [0:MAX_PASSES-1];
  int           case_pass_count = 0;
  int           case_pass_results [0:MAX_PASSES-1];
  int           pass_results [0:MAX_PASSES-1];
  int           pass_first_query [0:MAX_PASSES];
  int           pass_first_result [0:MAX_PASSES];
  int           query_done_cycle [0:MAX_QUERIES-1];
  int           result_query [0:MAX_QUERIES-1];
  int           query_result [0:MAX_QUERIES-1];  // -1 for a query that another replaces
  int           result_done_cycle [0:MAX_QUERIES-1];

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH ERROR: cannot open %s", path);
      $display("BENCH FAIL (missing vectors)");
      $finish;
    end
    $fclose(handle);
  endtask

  function automatic logic [1:0] element_flags(input logic [15:0] element, input logic [15:0] scale);
    logic q_nan, q_inf, q_zero, c_nan, c_inf, c_zero;
    int product;
    int exponent;
    q_nan = element[14:7] == 8'hff && element[6:0] != 7'd0;
    q_inf = element[14:7] == 8'hff && element[6:0] == 7'd0;
    q_zero = element[14:7] == 8'h00;
    c_nan = scale[14:7] == 8'hff && scale[6:0] != 7'd0;
    c_inf = scale[14:7] == 8'hff && scale[6:0] == 7'd0;
    c_zero = scale[14:7] == 8'h00;
    if (q_nan || c_nan || (q_inf && c_zero) || (c_inf && q_zero))
      return 2'b01;
    if (q_inf || c_inf)
      return 2'b10;
    if (q_zero || c_zero)
      return 2'b00;

    // product is sig * 2^exponent, with 8-bit significands
    product = int'({1'b1, element[6:0]}) * int'({1'b1, scale[6:0]});
    exponent = int'(element[14:7]) + int'(scale[14:7]) - 268;
    if (exponent >= 0)
      return 2'b10;
    if (exponent < -40)
      return 2'b00;
    return (longint'(product) > (longint'(448) << (-exponent))) ? 2'b10 : 2'b00;
  endfunction

  function automatic logic [3:0] query_status(input int query, input logic [15:0] scale);
    logic [3:0] status;
    logic [1:0] flags;
    logic [255:0] header;
    status = 4'd0;
    header = query_words[5 * query];
    for (int beat = 1; beat <= beats_per_query; beat++) begin
      for (int k = 0; k < elements_per_beat; k++) begin
        flags = element_flags(query_words[5 * query + beat][16 * k +: 16], scale);
        status[1:0] |= flags;
      end
    end
    status[2] = header[31:16] != 16'd0;
    return status;
  endfunction

  // E4M3 magnitude of code n in units of 2^-30
  function automatic longint e4m3_value(input int code);
    if (code < 8)
      return longint'(code) << 21;
    return longint'(8 + code % 8) << (code / 8 + 20);
  endfunction

  // Nearest E4M3 magnitude code of |element * scale|, ties to even, or -1 where the product is
  // zero, saturates or is not exact at 2^-30.
  function automatic int convert_magnitude(input logic [15:0] element, input logic [15:0] scale);
    longint product;
    longint distance;
    longint best_distance;
    int shift;
    int best;
    if (element[14:7] == 8'h00 || element[14:7] == 8'hff || scale[14:7] == 8'h00 || scale[14:7] == 8'hff)
      return -1;
    product = longint'({1'b1, element[6:0]}) * longint'({1'b1, scale[6:0]});
    shift = int'(element[14:7]) + int'(scale[14:7]) - 238;
    if (shift < 0 || shift > 24)
      return -1;
    product = product << shift;
    if (product > e4m3_value(126))
      return -1;
    best = 0;
    best_distance = product;
    for (int code = 1; code <= 126; code++) begin
      distance = (product > e4m3_value(code)) ? product - e4m3_value(code) : e4m3_value(code) - product;
      if (distance < best_distance || (distance == best_distance && code % 2 == 0)) begin
        best = code;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // A BF16 element whose product with the scale is exactly halfway between the element's own code
  // and a neighbour, so that round to even gives the same code back. Returns 0 where none exists.
  function automatic logic [15:0] tie_element(input logic [15:0] element, input logic [15:0] scale);
    int code;
    longint midpoint;
    longint quotient;
    int top;
    int exponent;
    logic [15:0] tie;
    code = convert_magnitude(element, scale);
    if (code <= 0 || code % 2 != 0)
      return 16'd0;
    for (int side = -1; side <= 1; side += 2) begin
      if (code + side >= 1 && code + side <= 125) begin
        // midpoint in units of 2^-31, and the element as quotient times 2^(exponent - 127)
        midpoint = e4m3_value(code) + e4m3_value(code + side);
        if (midpoint % longint'({1'b1, scale[6:0]}) == 0) begin
          quotient = midpoint / longint'({1'b1, scale[6:0]});
          exponent = 127 - 31 + 134 - int'(scale[14:7]);
          while (quotient % 2 == 0) begin
            quotient = quotient / 2;
            exponent++;
          end
          if (quotient < 256) begin
            top = 0;
            while ((quotient >> (top + 1)) != 0)
              top++;
            exponent += top;
            if (exponent >= 1 && exponent <= 254) begin
              tie[15] = element[15];
              tie[14:7] = 8'(exponent);
              tie[6:0] = 7'((quotient << (7 - top)) & 127);
              if (tie != element)
                return tie;
            end
          end
        end
      end
    end
    return 16'd0;
  endfunction

  // The largest BF16 magnitude above the element that still converts to the same code, or 0.
  function automatic logic [15:0] edge_element(input logic [15:0] element, input logic [15:0] scale);
    int code;
    logic [15:0] candidate;
    code = convert_magnitude(element, scale);
    if (code <= 0)
      return 16'd0;
    candidate = element;
    for (int step = 0; step < 128; step++) begin
      if (candidate[14:0] == 15'h7f7f || convert_magnitude(candidate + 16'd1, scale) != code)
        break;
      candidate = candidate + 16'd1;
    end
    return (candidate != element) ? candidate : 16'd0;
  endfunction

  // Headers and status in the vectors are checked against the interface rules before any traffic.
  task automatic check_case_vectors();
    logic [255:0] header;
    logic [255:0] expected;
    int slot_query [0:7];
    int result;
    for (int pass = 0; pass < case_passes; pass++) begin
      for (int slot = 0; slot < slot_count; slot++)
        slot_query[slot] = -1;
      for (int query = pass_first_query[pass]; query < pass_first_query[pass + 1]; query++) begin
        header = query_words[5 * query];
        query_result[query] = -1;
        if (header[3] != (query == pass_first_query[pass + 1] - 1))
          fail($sformatf("vectors: query %0d of %s has a wrong last flag", query, case_name));
        slot_query[header[2:0]] = query;
      end
      result = pass_first_result[pass];
      for (int slot = 0; slot < slot_count; slot++) begin
        if (slot_query[slot] >= 0) begin
          header = query_words[5 * slot_query[slot]];
          expected = '0;
          expected[2:0] = 3'(slot);
          expected[15:8] = header[15:8];
          expected[19:16] = query_status(slot_query[slot], case_scale);
          if (result >= pass_first_result[pass + 1]) begin
            fail($sformatf("vectors: pass %0d of %s lacks the result of slot %0d", pass, case_name, slot));
          end else begin
            if (result_words[5 * result][19:0] != expected[19:0] || result_words[5 * result][255:20] != '0)
              fail($sformatf("vectors: result %0d of %s has header %h, interface rules give %h",
                             result, case_name, result_words[5 * result][31:0], expected[31:0]));
            if (ignored_words[5 * result][19:0] != expected[19:0] || ignored_words[5 * result][255:20] != '0)
              fail($sformatf("vectors: ignore-length result %0d of %s has header %h, interface rules give %h",
                             result, case_name, ignored_words[5 * result][31:0], expected[31:0]));
            result_query[result] = slot_query[slot];
            query_result[slot_query[slot]] = result;
          end
          result++;
        end
      end
      if (result != pass_first_result[pass + 1])
        fail($sformatf("vectors: pass %0d of %s lists %0d results for %0d slots",
                       pass, case_name, pass_results[pass], result - pass_first_result[pass]));
    end
  endtask

  task automatic load_kv_set(input int kv_set);
    string path;
    if (kv_set == kv_set_loaded)
      return;
    case (kv_set)
      0: path = "tests/cases/kv_main.hex";
      1: path = "tests/cases/kv_special.hex";
      2: path = "tests/cases/kv_sweep.hex";
      3: path = "tests/cases/kv_length.hex";
      default: path = "tests/cases/kv_negative.hex";
    endcase
    require_file(path);
    for (int line = 0; line < KV_LINES; line++)
      kv_words[line] = EMPTY_LINE;
    $readmemh(path, kv_words);
    if (kv_words[KV_LINES - 1] === EMPTY_LINE || $isunknown(kv_words[KV_LINES - 1]))
      fail($sformatf("%s holds fewer than %0d lines", path, KV_LINES));
    kv_set_loaded = kv_set;
  endtask

  task automatic load_case(input string name);
    string stem;
    string base;
    int length;
    logic alternative;
    base = name;
    case_ignored = 1'b0;
    if (name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == "_ignored") begin
      base = name.substr(0, name.len() - 9);
      case_ignored = 1'b1;
    end
    stem = {"tests/cases/", base};
    case_name = name;
    require_file({stem, "_info.hex"});
    require_file({stem, "_queries.hex"});
    require_file({stem, "_results.hex"});
    if (case_ignored)
      require_file({stem, "_ignored_results.hex"});
    alternative = file_exists({stem, "_ignored_results.hex"});
    for (int line = 0; line < INFO_LINES; line++)
      case_info[line] = 32'hffffffff;
    for (int line = 0; line < QUERY_LINES; line++) begin
      query_words[line] = EMPTY_LINE;
      result_words[line] = EMPTY_LINE;
      ignored_words[line] = EMPTY_LINE;
    end
    $readmemh({stem, "_info.hex"}, case_info);
    $readmemh({stem, "_queries.hex"}, query_words);
    $readmemh({stem, "_results.hex"}, result_words);
    if (alternative)
      $readmemh({stem, "_ignored_results.hex"}, ignored_words);
    else
      ignored_words = result_words;

    // An _ignored case expects the ignore-length results whatever CONTROL holds.
    if (case_ignored)
      result_words = ignored_words;

    case_kv_set = int'(case_info[0]);
    case_scale = case_info[1][15:0];
    case_passes = int'(case_info[2]);
    if (case_kv_set < 0 || case_kv_set > 4 || case_passes < 1 || case_passes > MAX_PASSES) begin
      $display("BENCH ERROR: %s_info.hex is malformed", base);
      $display("BENCH FAIL (bad vectors)");
      $finish;
    end
    pass_first_query[0] = 0;
    pass_first_result[0] = 0;
    for (int pass = 0; pass < case_passes; pass++) begin
      pass_queries[pass] = int'(case_info[3 + pass]);
      pass_results[pass] = int'(case_info[3 + case_passes + pass]);
      pass_first_query[pass + 1] = pass_first_query[pass] + pass_queries[pass];
      pass_first_result[pass + 1] = pass_first_result[pass] + pass_results[pass];
    end
    case_queries = pass_first_query[case_passes];
    case_results = pass_first_result[case_passes];
    if (case_queries > MAX_QUERIES || case_results > MAX_QUERIES) begin
      $display("BENCH ERROR: %s is larger than the bench holds", base);
      $display("BENCH FAIL (bad vectors)");
      $finish;
    end

    // exact line counts
    if (query_words[5 * case_queries - 1] === EMPTY_LINE || (5 * case_queries < QUERY_LINES && query_words[5 * case_queries] !== EMPTY_LINE))
      fail($sformatf("%s_queries.hex does not hold %0d lines", base, 5 * case_queries));
    if (result_words[5 * case_results - 1] === EMPTY_LINE || (5 * case_results < QUERY_LINES && result_words[5 * case_results] !== EMPTY_LINE))
      fail($sformatf("%s_results.hex does not hold %0d lines", base, 5 * case_results));
    if (alternative && (ignored_words[5 * case_results - 1] === EMPTY_LINE
                        || (5 * case_results < QUERY_LINES && ignored_words[5 * case_results] !== EMPTY_LINE)))
      fail($sformatf("%s_ignored_results.hex does not hold %0d lines", base, 5 * case_results));

    load_kv_set(case_kv_set);
    check_case_vectors();
    $display("case %s: kv set %0d, scale %h, %0d passes, %0d queries, %0d results",
             name, case_kv_set, case_scale, case_passes, case_queries, case_results);

    // A length of zero or of 2048 and more keeps the whole set, and so does every length with
    // CONTROL bit [0] set.
    case_masked_from = case_ignored ? 2048 : 0;
    for (int query = 0; query < case_queries && !case_ignored; query++) begin
      length = int'(query_words[5 * query][31:16]);
      if (length == 0 || length > 2048)
        length = 2048;
      if (length > case_masked_from)
        case_masked_from = length;
    end
    if (case_masked_from < 2048)
      $display("case %s: every query masks tokens %0d to 2047", name, case_masked_from);
  endtask

  // CORE DOMAIN CONTROL
  logic        core_reset_request = 1'b1;
  logic        reset_seen = 1'b0;
  logic        rst_at_edge = 1'b0;
  int          cycles_out_of_reset = 0;
  int          edges_in_reset = 0;
  int          kv_ready_latency_max = 0;
  logic        kv_ready_risen = 1'b0;
  int          idle_cycles = 0;

  // samples taken a quarter period before each rising edge
  logic         q_ready_seen = 1'b0;
  logic         kv_ready_seen = 1'b0;
  logic         res_valid_seen = 1'b0;
  logic [255:0] res_data_seen = '0;
  logic         res_ready_at_edge = 1'b0;

  logic        dirty_reserved = 1'b0;      // junk in reserved header bits and idle data
  int          case_fill_gap_percent = 0;

  // fill source
  logic        fill_active = 1'b0;
  int          fill_first = 0;
  int          fill_count = 0;
  int          fill_beat = 0;
  int          fill_gap_percent = 0;
  logic        fill_random_data = 1'b0;     // data beats from the random source instead of the KV set
  logic        fill_token_data = 1'b0;      // data beats from fill_token_words, one token
  logic [255:0] fill_token_words [0:3];
  int          fill_pause_beat = -1;        // hold valid low before this beat until released
  logic        fill_paused = 1'b0;
  int          tokens_written = 0;

  // query source
  logic        query_active = 1'b0;
  int          query_next = 0;
  int          query_end = 0;
  int          query_beat = 0;
  int          query_gap_percent = 0;
  logic        query_patch = 1'b0;
  logic [2:0]  query_patch_slot = 3'd0;
  logic        query_patch_last = 1'b0;
  logic        query_from_ties = 1'b0;
  int          query_pause_beat = -1;       // hold valid low before this beat until released
  logic        query_paused = 1'b0;
  int          queries_sent = 0;
  int          last_queries_sent = 0;
  int          passes_joined = 0;           // last flags whose query joined a pass that had not started
  int          first_query_cycle = -1;
  int          headers_sent = 0;
  int          last_header_cycle = 0;

  // pass start
  // A pass waits after its last query until the merge has taken the drain of the pass before, and
  // its slots stay loaded until it starts. A header sent meanwhile would replace one of its queries
  // or join the pass, so the next pass is held until PASS_START_CYCLES after the later of the last
  // query of the waiting pass and the last result of the pass before it.
  logic [2:0]  sent_slot = 3'd0;
  logic        sent_last = 1'b0;
  logic [7:0]  slots_sent = 8'd0;           // slots loaded since the last query with the last flag
  int          results_asked = 0;           // results of every pass sent
  int          results_taken = 0;
  logic        pass_waiting = 1'b0;
  int          pass_wait_results = 0;       // results_taken at which the pass before has drained
  int          pass_wait_from = -1;         // cycle of the later of the two events
  logic        hold_next_pass = 1'b1;       // drain_wait sends headers into the wait on purpose

  // result sink
  int          ready_mode = 0;              // 0 high, 1 random stretches, 2 low
  int          ready_stretch = 0;
  int          expect_next = 0;
  int          expect_end = 0;
  int          result_beat = 0;
  int          headers_received = 0;
  int          last_result_cycle = 0;
  int          result_mismatches = 0;
  int          beats_compared = 0;
  logic        header_only = 1'b0;
  logic [3:0]  header_status = 4'd0;        // expected status where only the header is compared
  logic [1:0]  result_values = 2'b01;       // CONTROL values that the result still agrees with

  // CONTROL model
  // Bit v of query_values is set where CONTROL bit [0] = v may apply to the query. A write reaches
  // every query whose header is accepted after its acknowledge, and may reach any query still open.
  logic        control_bit = 1'b0;
  logic [1:0]  query_values [0:MAX_QUERIES-1] = '{default: 2'b01};
  logic        query_open [0:MAX_QUERIES-1] = '{default: 1'b0};
  logic        query_release_on_ack = 1'b0;   // a held query header goes at the acknowledge

  // fill_split results
  // Bit 3k + v of split_agree stays set while a result equals the model's result for the marked
  // token read with key contents k and value contents v (0 old, 1 new, 2 first beat new).
  localparam logic [8:0] SPLIT_WHOLE = 9'h01b;    // key and value each old or new
  logic         split_check = 1'b0;
  int           split_token = 0;                // 3p + r for token 256p + r
  logic [8:0]   split_agree = '1;
  logic [255:0] split_token_words [0:7];        // the marked token's old beats, then its new ones
  logic [255:0] split_words [0:SPLIT_LINES-1];

  function automatic logic [255:0] fill_word(input int beat);
    logic [255:0] word;
    logic [31:0] state;
    int token;
    if (beat == 0) begin
      word = '0;
      word[10:0] = 11'(fill_first);
      word[27:16] = 12'(fill_count);
      if (dirty_reserved) begin
        word[15:11] = 5'h15;
        word[31:28] = 4'ha;
        word[255:32] = {7{32'h5a3c_96e1}};
      end
      return word;
    end
    if (fill_token_data)
      return fill_token_words[(beat - 1) % 4];

    // Random data is a function of the beat, so a beat held by kv_ready keeps its data.
    if (fill_random_data) begin
      state = 32'h2545_f491 ^ (32'(fill_first) << 16) ^ (32'(beat) * 32'h9e37_79b9);
      for (int k = 0; k < 8; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        word[32 * k +: 32] = state;
      end
      return word;
    end
    token = (fill_first + (beat - 1) / 4) % 2048;
    return kv_words[4 * token + (beat - 1) % 4];
  endfunction

  function automatic logic [255:0] query_word(input int query, input int beat);
    logic [255:0] word;
    word = query_from_ties ? tie_words[5 * query + beat] : query_words[5 * query + beat];
    if (beat == 0 && query_patch) begin
      word[2:0] = query_patch_slot;
      word[3] = query_patch_last;
    end
    if (beat == 0 && dirty_reserved)
      word[255:32] = {7{32'hc3a5_0f1e}};
    return word;
  endfunction

  task automatic check_result_beat(input logic [255:0] beat_data);
    logic [255:0] expected;
    logic [1:0] values;
    logic [1:0] agreement;
    if (expect_next >= expect_end) begin
      fail($sformatf("unexpected result beat %h", beat_data[31:0]));
      return;
    end
    values = query_values[result_query[expect_next]];
    expected = values[0] ? result_words[5 * expect_next + result_beat] : ignored_words[5 * expect_next + result_beat];
    agreement = {beat_data === ignored_words[5 * expect_next + result_beat],
               beat_data === result_words[5 * expect_next + result_beat]};
    if (result_beat == 0)
      result_values = values;
    result_values &= agreement;
    if (header_only) begin
      if (result_beat == 0 && (beat_data[15:0] !== expected[15:0] || beat_data[19:16] !== header_status))
        fail($sformatf("result %0d header %h, expected slot and tag %h and status %h",
                       expect_next, beat_data[31:0], expected[15:0], header_status));
    end else if (split_check) begin
      split_compare(beat_data);
    end else if ((agreement & values) == 2'b00) begin
      result_mismatches++;
      if (result_mismatches <= 3) begin
        fail($sformatf("result %0d beat %0d differs\n  expected %h\n  received %h",
                       expect_next, result_beat, expected, beat_data));
      end else begin
        fail($sformatf("result %0d beat %0d differs", expect_next, result_beat));
      end
    end
    if (result_beat == 0)
      headers_received++;
    beats_compared++;
    result_beat++;
    if (result_beat == 5) begin
      if (!header_only && values == 2'b11)
        report_control_choice();
      if (split_check)
        split_judge();
      query_open[result_query[expect_next]] = 1'b0;
      result_done_cycle[expect_next] = cycle;
      result_beat = 0;
      expect_next++;
      results_taken++;
      last_result_cycle = cycle;
    end
  endtask

  // The header is checked against the query, and the data beats narrow down the contents of the
  // marked token that the result agrees with.
  task automatic split_compare(input logic [255:0] beat_data);
    logic [255:0] expected;
    int query;
    if (result_beat == 0) begin
      query = result_query[expect_next];
      expected = '0;
      expected[2:0] = query_words[5 * query][2:0];
      expected[15:8] = query_words[5 * query][15:8];
      expected[19:16] = query_status(query, case_scale);
      if (beat_data !== expected)
        fail($sformatf("result %0d header %h, expected %h", expect_next, beat_data[31:0], expected[31:0]));
      split_agree = '1;
      return;
    end
    for (int kind = 0; kind < SPLIT_KINDS * SPLIT_KINDS; kind++)
      if (beat_data !== split_words[4 * (SPLIT_KINDS * SPLIT_KINDS * split_token + kind) + result_beat - 1])
        split_agree[kind] = 1'b0;
  endtask

  function automatic string split_contents(input int kind);
    string names [0:2];
    names = '{"old", "new", "half rewritten (elements 0 to 31 new)"};
    if (kind / SPLIT_KINDS == 1)
      return "its new key, which hides the value";
    if (kind / SPLIT_KINDS == 2)
      return $sformatf("its key half rewritten (elements 0 to 31 new) and its %s value", names[kind % SPLIT_KINDS]);
    if (kind % SPLIT_KINDS == 2)
      return "its old key and its value half rewritten (elements 0 to 31 new)";
    return $sformatf("its old key and its %s value", names[kind % SPLIT_KINDS]);
  endfunction

  task automatic split_judge();
    int kind;
    int token;
    int slot;
    token = 256 * (split_token / 3) + split_token % 3;
    slot = int'(query_words[5 * result_query[expect_next]][2:0]);
    kind = -1;
    for (int index = SPLIT_KINDS * SPLIT_KINDS - 1; index >= 0; index--)
      if (split_agree[index] && SPLIT_WHOLE[index])
        kind = index;
    if (kind >= 0) begin
      $display("result %0d, slot %0d: token %0d read with %s", expect_next, slot, token, split_contents(kind));
      return;
    end
    for (int index = SPLIT_KINDS * SPLIT_KINDS - 1; index >= 0; index--)
      if (split_agree[index])
        kind = index;
    if (kind >= 0)
      fail($sformatf("result %0d, slot %0d is that of token %0d read with %s", expect_next, slot, token,
                     split_contents(kind)));
    else
      fail($sformatf("result %0d, slot %0d matches no contents of token %0d, old, new or half written",
                     expect_next, slot, token));
  endtask

  // A result that either value of CONTROL bit [0] may give must still be one of the two whole.
  task automatic report_control_choice();
    logic [255:0] header;
    header = result_words[5 * expect_next];
    case (result_values)
      2'b11: $display("result %0d, slot %0d: the same with either value of CONTROL bit [0]", expect_next, header[2:0]);
      2'b10: $display("result %0d, slot %0d: CONTROL bit [0] applied as 1, length ignored", expect_next, header[2:0]);
      2'b01: $display("result %0d, slot %0d: CONTROL bit [0] applied as 0, length applied", expect_next, header[2:0]);
      default: fail($sformatf("result %0d mixes beats of the results with and without its length", expect_next));
    endcase
  endtask

  task automatic core_step();
    logic q_moved, kv_moved, res_moved;
    logic [255:0] header;

    // beats that moved at the edge just passed
    q_moved = q_valid && q_ready_seen;
    kv_moved = kv_valid && kv_ready_seen;
    res_moved = res_valid_seen && res_ready;
    rst_at_edge = rst_n;
    res_ready_at_edge = res_ready;

    if (q_moved || kv_moved || res_moved)
      idle_cycles = 0;
    else if (query_active || fill_active || expect_next < expect_end)
      idle_cycles++;
    else
      idle_cycles = 0;
    if (idle_cycles > STALL_LIMIT) begin
      fail($sformatf("no beat for %0d cycles: %0d queries sent, %0d results of %0d received, fill beat %0d",
                     STALL_LIMIT, queries_sent, expect_next, expect_end, fill_beat));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit");
      finish_run();
    end

    // fill source
    if (kv_moved) begin
      if (fill_beat > 0 && (fill_beat - 1) % 4 == 3)
        tokens_written++;
      fill_beat++;
      if (fill_beat == fill_pause_beat)
        fill_paused = 1'b1;
      if (fill_beat > 4 * fill_count)
        fill_active = 1'b0;
    end

    // query source
    if (q_moved) begin
      if (query_beat == 0) begin
        header = query_word(query_next, 0);
        sent_slot = header[2:0];
        sent_last = header[3];
        query_values[query_next] = 2'b01 << control_bit;
        query_open[query_next] = 1'b1;
        if (first_query_cycle < 0)
          first_query_cycle = cycle;
        headers_sent++;
        last_header_cycle = cycle;
        if (header[3])
          last_queries_sent++;
      end
      query_beat++;
      if (query_beat == query_pause_beat)
        query_paused = 1'b1;
      if (query_beat == 5) begin
        query_done_cycle[query_next] = cycle;
        slots_sent[sent_slot] = 1'b1;
        if (sent_last) begin
          pass_waiting = 1'b1;
          pass_wait_results = results_asked;
          pass_wait_from = -1;
          results_asked += $countones(slots_sent);
          slots_sent = 8'd0;
        end
        query_beat = 0;
        query_next++;
        queries_sent++;
        if (query_next >= query_end)
          query_active = 1'b0;
      end
    end

    // result sink
    // A beat shown in the edges before the port closes is lost in the reset.
    if (res_moved && rst_at_edge)
      check_result_beat(res_data_seen);

    // Work in flight is dropped when rst_n falls, but work queued during the reset is offered
    // in the first cycle after it.
    if (core_reset_request && rst_n) begin
      fill_active = 1'b0;
      query_active = 1'b0;
      fill_beat = 0;
      query_beat = 0;
      result_beat = 0;
      expect_next = expect_end;
      control_bit = 1'b0;
      query_open = '{default: 1'b0};
      slots_sent = 8'd0;
      results_asked = results_taken;
      pass_waiting = 1'b0;
    end
    rst_n = !core_reset_request;

    // waiting pass
    if (pass_waiting && results_taken >= pass_wait_results) begin
      if (pass_wait_from < 0)
        pass_wait_from = cycle;
      if (cycle - pass_wait_from >= PASS_START_CYCLES)
        pass_waiting = 1'b0;
    end

    // drive sources
    if (!fill_active || !rst_n || fill_paused) begin
      kv_valid = 1'b0;
    end else if ((!kv_valid || kv_moved) && fill_gap_percent > 0 && random_below(100) < fill_gap_percent) begin
      kv_valid = 1'b0;
      if (dirty_reserved)
        kv_data = {8{next_random()}};
    end else begin
      kv_valid = 1'b1;
      kv_data = fill_word(fill_beat);
    end

    if (!query_active || !rst_n || query_paused) begin
      q_valid = 1'b0;
    end else if ((!q_valid || q_moved) && query_beat == 0 && pass_waiting && hold_next_pass) begin
      q_valid = 1'b0;
      if (dirty_reserved)
        q_data = {8{next_random()}};
    end else if ((!q_valid || q_moved) && query_gap_percent > 0 && random_below(100) < query_gap_percent) begin
      q_valid = 1'b0;
      if (dirty_reserved)
        q_data = {8{next_random()}};
    end else begin
      q_valid = 1'b1;
      q_data = query_word(query_next, query_beat);
    end

    case (ready_mode)
      0: res_ready = 1'b1;
      2: res_ready = 1'b0;
      default: begin
        if (ready_stretch > 0) begin
          ready_stretch--;
        end else begin
          res_ready = !res_ready;
          ready_stretch = res_ready ? random_below(16) : 1 + random_below(random_below(4) == 0 ? 2000 : 300);
        end
      end
    endcase
  endtask

  task automatic core_sample();
    logic held;
    held = res_valid_seen && !res_ready_at_edge;

    // Outputs are judged from the edge at which the reset must have closed the ports, because
    // before that they may be unknown in four-state simulation.
    if (!rst_at_edge && edges_in_reset >= PORT_CLOSE_EDGES)
      reset_seen = 1'b1;
    if (reset_seen) begin
      if ($isunknown({q_ready, kv_ready, res_valid}))
        fail($sformatf("unknown handshake output: q_ready %b kv_ready %b res_valid %b", q_ready, kv_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid");
    end

    // ports during and after core reset
    if (!rst_at_edge) begin
      edges_in_reset++;
      if (edges_in_reset > PORT_CLOSE_EDGES && (q_ready !== 1'b0 || kv_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("port open during rst_n: q_ready %b kv_ready %b res_valid %b", q_ready, kv_ready, res_valid));
      cycles_out_of_reset = 0;
      kv_ready_risen = 1'b0;
    end else if (reset_seen) begin
      edges_in_reset = 0;
      cycles_out_of_reset++;
      if (kv_ready === 1'b1 && !kv_ready_risen) begin
        kv_ready_risen = 1'b1;
        if (cycles_out_of_reset > kv_ready_latency_max)
          kv_ready_latency_max = cycles_out_of_reset;
      end
      if (kv_ready_risen && kv_ready !== 1'b1)
        fail("kv_ready fell outside reset");
      if (!kv_ready_risen && cycles_out_of_reset > KV_READY_LATENCY)
        fail($sformatf("kv_ready still low %0d cycles after rst_n rose", cycles_out_of_reset));
    end

    // result stream held under back-pressure
    if (held && rst_at_edge) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before the beat moved");
      else if (res_data !== res_data_seen)
        fail("res_data changed while res_valid and not res_ready");
    end

    q_ready_seen = q_ready === 1'b1;
    kv_ready_seen = kv_ready === 1'b1;
    res_valid_seen = res_valid === 1'b1;
    res_data_seen = res_data;
  endtask

  always begin
    @(negedge clk);
    cycle++;
    core_step();
    #(period_ns / 4.0);
    core_sample();
  end

  // REGISTER PORT HOST
  logic        reg_command = 1'b0;          // set by the sequence, cleared when the access ends
  logic        reg_command_write = 1'b0;
  logic [7:0]  reg_command_addr = '0;
  logic [31:0] reg_command_wdata = '0;
  int          reg_command_hold = 0;        // extra reg_clk cycles with reg_req high after reg_ack
  int          reg_reset_phase = 0;         // 1 request up, 2 acknowledge up, 3 request down
  int          reg_reset_length = 4;
  logic [31:0] reg_command_rdata = '0;
  logic        reg_command_abandoned = 1'b0;
  int          reg_state = 0;               // 0 idle, 1 request up, 2 acknowledge up, 3 request down
  int          reg_hold_left = 0;
  int          reg_reset_left = 3;          // initial reset of four reg_clk edges
  logic        reg_reset_pending = 1'b0;
  int          reg_reset_pending_length = 0;
  logic        reg_rst_at_edge = 1'b0;
  logic        reg_req_at_edge = 1'b0;
  logic        reg_reset_seen = 1'b0;
  int          reg_edges_in_reset = 0;
  logic        reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  logic [31:0] reg_rdata_captured = '0;

  task automatic reg_enter_phase(input int phase);
    reg_state = phase;
    if (reg_reset_phase == phase) begin
      reg_reset_pending = 1'b1;
      reg_reset_pending_length = reg_reset_length;
      reg_reset_phase = 0;
    end
  endtask

  task automatic reg_step();
    reg_rst_at_edge = reg_rst_n;
    reg_req_at_edge = reg_req;

    // reset, possibly armed by an access phase
    if (reg_reset_pending) begin
      reg_reset_pending = 1'b0;
      reg_reset_left = reg_reset_pending_length;
    end
    if (reg_reset_left > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_left--;
      if (reg_state != 0) begin
        reg_command_abandoned = 1'b1;
        reg_command_rdata = 32'hxxxxxxxx;
        reg_state = 0;
        reg_command = 1'b0;
      end
      reg_req = 1'b0;
      return;
    end
    reg_rst_n = 1'b1;

    case (reg_state)
      0: begin
        if (reg_command && !reg_ack_seen) begin
          reg_req = 1'b1;
          reg_write = reg_command_write;
          reg_addr = reg_command_addr;
          reg_wdata = reg_command_wdata;
          reg_command_abandoned = 1'b0;
          reg_enter_phase(1);
        end
      end
      1: begin
        if (reg_ack_seen) begin
          reg_rdata_captured = reg_rdata_seen;
          reg_command_rdata = reg_rdata_seen;
          if (reg_command_write && reg_rdata_seen !== 32'd0)
            fail($sformatf("write to %h returned %h on reg_rdata", reg_command_addr, reg_rdata_seen));
          reg_hold_left = reg_command_hold;
          reg_enter_phase(2);
        end
      end
      2: begin
        if (reg_hold_left > 0) begin
          reg_hold_left--;
        end else begin
          reg_req = 1'b0;
          reg_enter_phase(3);
        end
      end
      default: begin
        if (!reg_ack_seen) begin
          reg_state = 0;
            reg_command = 1'b0;
        end
      end
    endcase
  endtask

  // The acknowledge is seen here up to one reg_clk cycle after it rose, so a query header taken
  // before this point keeps both values open.
  task automatic reg_acknowledged();
    if (metal_engine && reg_command_write && reg_command_addr == ADDR_CONTROL) begin
      control_bit = reg_command_wdata[0];
      for (int query = 0; query < MAX_QUERIES; query++)
        if (query_open[query])
          query_values[query][control_bit] = 1'b1;
    end
    if (query_release_on_ack) begin
      query_release_on_ack = 1'b0;
      query_paused = 1'b0;
    end
  endtask

  task automatic reg_sample();
    if (!reg_rst_at_edge && reg_edges_in_reset >= REG_CLOSE_EDGES)
      reg_reset_seen = 1'b1;
    if (reg_reset_seen && $isunknown(reg_ack))
      fail("reg_ack unknown");

    if (!reg_rst_at_edge) begin
      reg_edges_in_reset++;
      if (reg_edges_in_reset > REG_CLOSE_EDGES && reg_ack !== 1'b0)
        fail("reg_ack high during reg_rst_n");
    end else if (reg_reset_seen) begin
      reg_edges_in_reset = 0;
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_at_edge)
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_at_edge)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_state >= 2 && reg_rdata !== reg_rdata_captured)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_captured, reg_rdata));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack");
      if (reg_ack === 1'b1 && !reg_ack_seen && reg_state == 1)
        reg_acknowledged();
    end

    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
  endtask

  always begin
    @(negedge reg_clk);
    reg_step();
    #2.5;
    reg_sample();
  end

  // SEQUENCE HELPERS
  int lanes = 8;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    core_reset_request = 1'b1;
    wait_cycles(length);
    core_reset_request = 1'b0;
    @(posedge clk);
  endtask

  task automatic reg_reset(input int length);
    reg_reset_pending_length = length;
    reg_reset_pending = 1'b1;
    wait (reg_rst_n == 1'b0);
    wait (reg_rst_n == 1'b1);
    @(posedge clk);
  endtask

  task automatic reg_start(input logic write, input logic [7:0] addr, input logic [31:0] wdata, input int hold = 0);
    if (reg_command)
      fail("register access started while another is open");
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_command_hold = hold;
    reg_command = 1'b1;
  endtask

  task automatic reg_finish();
    int waited;
    waited = 0;
    while (reg_command) begin
      @(posedge clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %h got no acknowledge", reg_command_addr));
        finish_run();
      end
    end
  endtask

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_start(write, addr, wdata);
    reg_finish();
    rdata = reg_command_rdata;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic check_id(output int lane_count);
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lane_count = int'(id[15:8]);
    if (id[31:16] !== 16'h4154 || id[7:0] !== (metal_engine ? 8'h02 : 8'h01) || (lane_count != 4 && lane_count != 8))
      fail($sformatf("ID reads %h", id));
  endtask

  // The older engines read zero at 0x07 and ignore writes there.
  task automatic control_expect(input string what);
    reg_expect(ADDR_CONTROL, {31'd0, control_bit}, what);
  endtask

  task automatic control_write(input logic value);
    reg_write_word(ADDR_CONTROL, {31'd0, value});
    control_expect("CONTROL after a write");
  endtask

  // Counters follow the bench's own tally since the last core reset or clear.
  task automatic clear_tally();
    tokens_written = 0;
    last_queries_sent = 0;
    passes_joined = 0;
    headers_received = 0;
  endtask

  task automatic check_counters(input int busy_floor);
    logic [31:0] value;
    reg_expect(ADDR_PASSES, 32'(last_queries_sent - passes_joined), "PASSES");
    reg_expect(ADDR_RESULTS, 32'(headers_received), "RESULTS");
    reg_expect(ADDR_TOKENS, 32'(tokens_written), "TOKENS");
    reg_read(ADDR_BUSY, value);
    if (value < 32'(busy_floor) || value > 32'(cycle))
      fail($sformatf("BUSY reads %0d, expected at least %0d", value, busy_floor));
  endtask

  task automatic reset_both();
    fork
      reg_reset(6);
      core_reset(32);
    join
    clear_tally();
  endtask

  task automatic fill(input int first, input int count, input int gap_percent = 0, input logic random_data = 1'b0);
    fill_first = first;
    fill_count = count;
    fill_beat = 0;
    fill_gap_percent = gap_percent;
    fill_random_data = random_data;
    fill_token_data = 1'b0;
    fill_pause_beat = -1;
    fill_active = 1'b1;
  endtask

  task automatic fill_wait();
    while (fill_active)
      @(posedge clk);
  endtask

  task automatic send_queries(input int first, input int count, input int gap_percent = 0);
    query_next = first;
    query_end = first + count;
    query_beat = 0;
    query_gap_percent = gap_percent;
    query_active = count > 0;
  endtask

  task automatic queries_wait();
    while (query_active)
      @(posedge clk);
  endtask

  task automatic expect_results(input int first, input int count);
    expect_next = first;
    expect_end = first + count;
    result_beat = 0;
  endtask

  task automatic results_wait();
    while (expect_next < expect_end)
      @(posedge clk);
  endtask

  // A pass is timed from its last query, or from the end of the previous pass, to its last result
  // beat. The allowance covers the pipeline, the (m, l) exchange and the drain.
  task automatic check_pass_times(input int first_pass, input int count);
    int start;
    int duration;
    int slots;
    int limit;
    for (int pass = first_pass; pass < first_pass + count; pass++) begin
      slots = pass_results[pass];
      start = query_done_cycle[pass_first_query[pass + 1] - 1];
      if (pass > first_pass && result_done_cycle[pass_first_result[pass] - 1] > start)
        start = result_done_cycle[pass_first_result[pass] - 1];
      duration = result_done_cycle[pass_first_result[pass + 1] - 1] - start;
      limit = 256 * ((slots * 64 / lanes > 16) ? slots * 64 / lanes : 16) + 600 + 40 * slots;
      $display("pass %0d: %0d slots in %0d cycles (limit %0d)", pass, slots, duration, limit);
      if (duration > limit)
        fail($sformatf("pass %0d of %0d slots took %0d cycles, more than %0d", pass, slots, duration, limit));
    end
  endtask

  task automatic run_passes(input int first_pass, input int count, input int gap_percent = 0);
    int first_query;
    int first_result;
    first_query = pass_first_query[first_pass];
    first_result = pass_first_result[first_pass];
    expect_results(first_result, pass_first_result[first_pass + count] - first_result);
    send_queries(first_query, pass_first_query[first_pass + count] - first_query, gap_percent);
    queries_wait();
    results_wait();
    if (ready_mode == 0)
      check_pass_times(first_pass, count);
  endtask

  // case setup
  task automatic prepare_case();
    check_id(lanes);
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    reg_expect(ADDR_SCALE, {16'd0, case_scale}, "SCALE");
    if (case_ignored)
      control_write(1'b1);
    fill(0, 2048, case_fill_gap_percent);
    fill_wait();
  endtask

  task automatic settle();
    wait_cycles(300);
    if (expect_next != expect_end || result_beat != 0)
      fail("results still outstanding at the end");
  endtask

  // RUNS

  // The three passes of the loaded case, timed from the acceptance of the first query header to
  // the last result beat.
  task automatic workload_passes(input logic with_fill, output int pass_cycles);
    int queries_before;
    int results_before;
    queries_before = queries_sent;
    results_before = headers_received;
    first_query_cycle = -1;
    expect_results(0, case_results);
    send_queries(0, case_queries);

    // refills of partition 5 with its own data, one in pass 1 and one in the drain of pass 2
    if (with_fill) begin
      wait (queries_sent - queries_before >= pass_first_query[1]);
      wait_cycles(3000);
      fill(1280, 256);
      fill_wait();
      wait (headers_received - results_before >= pass_first_result[1] + 1);
      fill(1280, 256);
      fill_wait();
    end

    queries_wait();
    results_wait();
    if (!with_fill)
      check_pass_times(0, case_passes);
    pass_cycles = (last_result_cycle - first_query_cycle + 1) / 3;
  endtask

  task automatic run_workload(input logic with_fill);
    int pass_cycles;
    int reference_cycles;
    string figure;
    figure = with_fill ? "pass_cycles_fill" : "pass_cycles";
    prepare_case();
    workload_passes(with_fill, pass_cycles);
    $display("FIGURE %s %0d", figure, pass_cycles);
    $display("FIGURE lanes %0d", lanes);

    // throughput goal, scaled to eight lanes
    if (!with_fill && pass_cycles * lanes > 16800 * 8)
      fail($sformatf("%0d cycles a pass at %0d lanes misses the goal of 16800 at eight", pass_cycles, lanes));
    settle();
    check_counters(3 * 4096);
    if (case_name == "workload")
      return;

    // Another case, such as one with lengths, runs the workload's schedule. Masked pairs keep
    // their cycles, so the workload vectors on the same engine must take exactly as long.
    for (int pass = 0; pass < case_passes; pass++)
      case_pass_results[pass] = pass_results[pass];
    case_pass_count = case_passes;
    load_case("workload");
    if (case_pass_count != case_passes)
      fail($sformatf("the case has %0d passes, the workload %0d", case_pass_count, case_passes));
    for (int pass = 0; pass < case_passes && pass < case_pass_count; pass++) begin
      if (case_pass_results[pass] != pass_results[pass])
        fail($sformatf("pass %0d of the case has %0d slots, of the workload %0d", pass, case_pass_results[pass],
                       pass_results[pass]));
    end
    prepare_case();
    workload_passes(with_fill, reference_cycles);
    $display("FIGURE %s_workload %0d", figure, reference_cycles);
    if (reference_cycles != pass_cycles)
      fail($sformatf("%s is %0d with the case and %0d with the workload", figure, pass_cycles, reference_cycles));
    settle();
    check_counters(6 * 4096);
  endtask

  // Tokens that every query of the case masks are rewritten with random data once the first pass
  // has started. No result may change.
  task automatic rewrite_masked_tokens();
    int queries_before;
    if (case_masked_from >= 2048)
      return;
    queries_before = queries_sent;
    wait (queries_sent - queries_before >= pass_first_query[1]);
    wait_cycles(200);
    $display("tokens %0d to 2047 rewritten with random data from cycle %0d", case_masked_from, cycle);
    fill(case_masked_from, 2048 - case_masked_from, case_fill_gap_percent, 1'b1);
    fill_wait();
  endtask

  task automatic run_plain(input int gap_percent);
    prepare_case();
    fork
      run_passes(0, case_passes, gap_percent);
      rewrite_masked_tokens();
    join
    settle();
    check_counters(case_passes * 4096);
  endtask

  // A second fill of all 2048 tokens with the same data runs through pass 2, or through the last
  // pass of a shorter case, so that fill writes meet compute reads in every partition.
  task automatic run_mixed();
    int refill_pass;
    dirty_reserved = 1'b1;
    case_fill_gap_percent = 20;
    refill_pass = (case_passes > 2) ? 2 : case_passes;
    prepare_case();
    fork
      run_passes(0, case_passes, 20);
      begin
        wait (queries_sent >= pass_first_query[refill_pass]);
        wait (headers_received >= pass_first_result[refill_pass - 1]);
        wait_cycles(500);
        fill(0, 2048, 20);
        fill_wait();
      end
    join
    settle();
    check_counters(case_passes * 4096);
  endtask

  // The second pass repeats the case with elements moved onto conversion ties, or else to the edge
  // of their rounding interval, that give the same E4M3 codes. Its results must equal the first
  // pass bit for bit.
  task automatic run_special();
    logic [15:0] tie;
    logic [15:0] lanes_tied;
    logic [15:0] lanes_moved;
    int tied;
    int moved;
    prepare_case();
    run_passes(0, case_passes);

    tied = 0;
    moved = 0;
    lanes_tied = 16'd0;
    lanes_moved = 16'd0;
    for (int line = 0; line < 5 * case_queries; line++) begin
      tie_words[line] = query_words[line];
      if (line % 5 != 0) begin
        for (int k = 0; k < elements_per_beat; k++) begin
          tie = tie_element(query_words[line][16 * k +: 16], case_scale);
          if (tie != 16'd0) begin
            tied++;
            lanes_tied[k] = 1'b1;
          end else begin
            tie = edge_element(query_words[line][16 * k +: 16], case_scale);
            if (tie != 16'd0) begin
              moved++;
              lanes_moved[k] = 1'b1;
            end
          end
          if (tie != 16'd0)
            tie_words[line][16 * k +: 16] = tie;
        end
      end
    end
    $display("query elements moved onto conversion ties: %0d (lanes %b), to the edge of their interval: %0d (lanes %b)",
             tied, lanes_tied, moved, lanes_moved);
    if (tied == 0)
      fail("the special queries give no conversion tie at this scale");

    query_from_ties = 1'b1;
    run_passes(0, case_passes);
    query_from_ties = 1'b0;
    settle();
    check_counters(2 * case_passes * 4096);
  endtask

  task automatic run_backpressure();
    ready_mode = 1;
    dirty_reserved = 1'b1;
    case_fill_gap_percent = 10;
    prepare_case();
    fork
      run_passes(0, case_passes, 30);
      rewrite_masked_tokens();
    join
    ready_mode = 0;
    settle();
    check_counters(case_passes * 4096);
  endtask

  task automatic run_reset_core();
    prepare_case();

    // rst_n in the middle of a pass, then a query, a fill and an access offered at once
    expect_results(0, 1);
    send_queries(0, 1);
    queries_wait();
    wait_cycles(1500);
    core_reset_request = 1'b1;
    wait_cycles(16);
    clear_tally();
    expect_results(0, 1);
    send_queries(0, 1);
    fill(1280, 4);
    reg_start(1'b0, ADDR_TOKENS, 32'd0);
    core_reset_request = 1'b0;
    reg_finish();
    if (reg_command_rdata > 32'd4)
      fail($sformatf("TOKENS reads %0d right after reset", reg_command_rdata));

    // That query met the reset value of SCALE, so only its header can be checked.
    header_only = 1'b1;
    header_status = query_status(0, SCALE_RESET);
    fill_wait();
    queries_wait();
    results_wait();
    header_only = 1'b0;
    check_counters(4096);

    // rst_n in a drain held by res_ready
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    ready_mode = 2;
    expect_results(0, 1);
    send_queries(0, 1);
    wait (res_valid_seen);
    wait_cycles(40);
    core_reset(16);
    ready_mode = 0;
    wait_cycles(200);
    clear_tally();
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after rst_n");
    check_counters(0);

    // rst_n between a header and its first data beat
    // The reset comes 20 cycles after the header beat, when its header command has reached the
    // partitions. rst_n frees every slot, so slot 2 must join no later pass, and the full case below
    // must return slot 5 alone, exactly.
    query_patch = 1'b1;
    query_patch_slot = 3'd2;
    query_patch_last = 1'b0;
    query_pause_beat = 1;
    send_queries(0, 1);
    wait (query_paused);
    wait_cycles(20);
    core_reset(16);
    query_paused = 1'b0;
    query_pause_beat = -1;
    query_patch = 1'b0;
    clear_tally();
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after rst_n between a header and its data");

    // full case again
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    expect_results(0, 1);
    send_queries(0, 1);
    queries_wait();
    results_wait();
    settle();
    check_counters(4096);

    // a request raised while the core is in reset is served after it
    core_reset_request = 1'b1;
    wait_cycles(4);
    reg_start(1'b0, ADDR_SCALE, 32'd0);
    wait_cycles(40);
    if (reg_state >= 2)
      fail("register read acknowledged while the core was in reset");
    core_reset_request = 1'b0;
    reg_finish();
    if (reg_command_rdata !== {16'd0, SCALE_RESET})
      fail($sformatf("read held over rst_n returned %h", reg_command_rdata));
    core_reset_request = 1'b1;
    wait_cycles(4);
    reg_start(1'b1, ADDR_SCALE, 32'h0000_3e00);
    wait_cycles(40);
    core_reset_request = 1'b0;
    reg_finish();
    reg_expect(ADDR_SCALE, 32'h0000_3e00, "write held over rst_n");

    // rst_n with the request up, the acknowledge up and the request down
    reg_start(1'b0, ADDR_SCALE, 32'd0);
    wait (reg_state == 1);
    @(posedge clk);
    core_reset(16);
    reg_finish();
    if (reg_command_rdata !== 32'h0000_3e00 && reg_command_rdata !== {16'd0, SCALE_RESET})
      fail($sformatf("read met by rst_n returned %h", reg_command_rdata));
    $display("read of SCALE met by rst_n with the request up returned %h", reg_command_rdata);
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after rst_n");

    reg_write_word(ADDR_SCALE, 32'h0000_3e80);
    reg_start(1'b0, ADDR_SCALE, 32'd0, 3);
    wait (reg_state == 2);
    core_reset(16);
    reg_finish();
    if (reg_command_rdata !== 32'h0000_3e80)
      fail($sformatf("read acknowledged before rst_n returned %h", reg_command_rdata));

    reg_write_word(ADDR_SCALE, 32'h0000_3f00);
    reg_start(1'b0, ADDR_SCALE, 32'd0);
    wait (reg_state == 3);
    core_reset(16);
    reg_finish();
    if (reg_command_rdata !== 32'h0000_3f00)
      fail($sformatf("read completing over rst_n returned %h", reg_command_rdata));
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after rst_n");
    check_id(lanes);
    clear_tally();
    check_counters(0);
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    prepare_case();

    // reg_rst_n in each phase of an access, with the next access in the first cycle after it
    for (int phase = 1; phase <= 3; phase++) begin
      reg_reset_phase = phase;
      reg_reset_length = 4;
      reg_start(1'b0, ADDR_ID, 32'd0, 2);
      reg_finish();
      if (reg_command_abandoned)
        $display("access abandoned by reg_rst_n in phase %0d", phase);
      else
        fail($sformatf("access completed before reg_rst_n reached phase %0d", phase));
      reg_start(1'b0, ADDR_SCALE, 32'd0);
      reg_finish();
      if (reg_command_rdata !== {16'd0, case_scale})
        fail($sformatf("SCALE reads %h after reg_rst_n in phase %0d", reg_command_rdata, phase));
    end

    // abandoned write may or may not land
    reg_reset_phase = 2;
    reg_start(1'b1, ADDR_SCALE, 32'h0000_4000, 2);
    reg_finish();
    reg_read(ADDR_SCALE, value);
    if (value !== {16'd0, case_scale} && value !== 32'h0000_4000)
      fail($sformatf("SCALE reads %h after an abandoned write", value));
    $display("SCALE reads %h after a write abandoned with the acknowledge up", value);
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});

    // reg_rst_n during a pass, with and without an open access
    expect_results(0, 1);
    send_queries(0, 1);
    queries_wait();
    wait_cycles(700);
    fill(1280, 16);
    reg_reset(4);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h during the pass after reg_rst_n", value));
    reg_reset_phase = 1;
    reg_start(1'b0, ADDR_STATUS, 32'd0);
    reg_finish();
    reg_expect(ADDR_SCALE, {16'd0, case_scale}, "SCALE kept over reg_rst_n");
    results_wait();
    settle();
    check_counters(4096);
  endtask

  task automatic min_resets(input int mode, input int offset);
    // mode 0 rst_n alone, 1 reg_rst_n alone, 2 both released together, 3 both at own minimum
    @(negedge reg_clk);
    wait_cycles(offset);
    case (mode)
      0: core_reset(16);
      1: reg_reset(4);
      2: begin
        fork
          reg_reset(4);
          begin
            core_reset_request = 1'b1;
            wait (reg_rst_n == 1'b0);
            wait (reg_rst_n == 1'b1);
            core_reset_request = 1'b0;
          end
        join
      end
      default: begin
        fork
          reg_reset(4);
          core_reset(16);
        join
      end
    endcase
    if (mode != 1)
      clear_tally();
  endtask

  task automatic run_reset_min();
    // the first reset comes from time zero with both at their minimum
    prepare_case();
    check_counters(0);
    expect_results(0, 1);
    send_queries(0, 1);
    results_wait();

    min_resets(0, 2);
    reg_expect(ADDR_PASSES, 32'd0, "PASSES after rst_n");
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after rst_n");
    min_resets(1, 5);
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after reg_rst_n");
    min_resets(2, 3);
    check_id(lanes);
    min_resets(3, 7);
    min_resets(1, 0);
    min_resets(0, 6);
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    check_counters(0);
    expect_results(0, 1);
    send_queries(0, 1);
    results_wait();
    settle();
    check_counters(4096);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [7:0] unmapped [0:11];
    int busy;
    int unmapped_count;
    unmapped_count = 12;
    unmapped = '{8'h07, 8'h08, 8'h09, 8'h0f, 8'h10, 8'h11, 8'h21, 8'h41, 8'h81, 8'h83, 8'hc4, 8'hff};

    // reset values and the fields of SCALE
    check_id(lanes);
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE reset");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS idle");
    check_counters(0);
    reg_write_word(ADDR_SCALE, 32'hffff_abcd);
    reg_expect(ADDR_SCALE, 32'h0000_abcd, "SCALE upper half");
    reg_write_word(ADDR_ID, 32'h0000_0000);
    check_id(lanes);
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");

    prepare_case();
    check_counters(0);

    // slot 5 loaded without the last flag, then replaced by the real query
    query_patch = 1'b1;
    query_patch_slot = 3'd5;
    query_patch_last = 1'b0;
    send_queries(0, 1);
    queries_wait();
    query_patch = 1'b0;
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0000_2000, "STATUS with slot 5 loaded");
    expect_results(0, 1);
    send_queries(0, 1);
    queries_wait();
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0020_0001, "STATUS in the pass");

    // another slot loads while the pass runs
    query_patch = 1'b1;
    query_patch_slot = 3'd2;
    query_patch_last = 1'b0;
    send_queries(0, 1);
    queries_wait();
    query_patch = 1'b0;
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0020_0401, "STATUS in the pass with slot 2 loaded");
    reg_expect(ADDR_PASSES, 32'd1, "PASSES in the pass");
    reg_read(ADDR_BUSY, value);
    if (value == 32'd0)
      fail("BUSY does not count in the pass");

    // drain held by res_ready
    ready_mode = 2;
    wait (res_valid_seen);
    wait_cycles(40);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1 || value[23:8] !== 16'h0004)
      fail($sformatf("STATUS reads %h in a held drain", value));
    ready_mode = 0;
    results_wait();
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h0000_0400, "STATUS after the pass");
    check_counters(4096);
    reg_read(ADDR_BUSY, value);
    busy = int'(value);

    // Unmapped addresses and aliases of the counters, with every counter nonzero. In the metal
    // engine 0x07 is CONTROL, which the first write sets, so the others are read with it set.
    for (int index = 0; index < unmapped_count; index++) begin
      reg_expect(unmapped[index], (unmapped[index] == ADDR_CONTROL) ? {31'd0, control_bit} : 32'd0, "unmapped read");
      reg_write_word(unmapped[index], 32'hffff_ffff);
    end
    if (metal_engine)
      control_expect("CONTROL after unmapped writes");
    reg_expect(ADDR_SCALE, {16'd0, case_scale}, "SCALE after unmapped writes");
    check_counters(busy);
    reg_expect(ADDR_BUSY, 32'(busy), "BUSY kept while idle");

    // clear on write, one counter at a time
    reg_write_word(ADDR_PASSES, 32'h1234_5678);
    reg_expect(ADDR_PASSES, 32'd0, "PASSES cleared");
    reg_expect(ADDR_RESULTS, 32'd1, "RESULTS kept");
    reg_write_word(ADDR_RESULTS, 32'd0);
    reg_expect(ADDR_RESULTS, 32'd0, "RESULTS cleared");
    reg_expect(ADDR_TOKENS, 32'd2048, "TOKENS kept");
    reg_write_word(ADDR_TOKENS, 32'd7);
    reg_expect(ADDR_TOKENS, 32'd0, "TOKENS cleared");
    reg_expect(ADDR_BUSY, 32'(busy), "BUSY kept");
    reg_write_word(ADDR_BUSY, 32'd1);
    reg_expect(ADDR_BUSY, 32'd0, "BUSY cleared");

    // short burst that wraps past token 2047
    fill(2047, 3);
    fill_wait();
    wait_cycles(10);
    reg_expect(ADDR_TOKENS, 32'd3, "TOKENS after a short burst");
    reg_expect(ADDR_SCALE, {16'd0, case_scale}, "SCALE");

    // rst_n clears the registers and the loaded slot
    core_reset(16);
    check_id(lanes);
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE after rst_n");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after rst_n");
    reg_expect(ADDR_PASSES, 32'd0, "PASSES after rst_n");
    reg_expect(ADDR_RESULTS, 32'd0, "RESULTS after rst_n");
    reg_expect(ADDR_TOKENS, 32'd0, "TOKENS after rst_n");
    reg_expect(ADDR_BUSY, 32'd0, "BUSY after rst_n");
    if (metal_engine)
      control_expect("CONTROL after rst_n");
    clear_tally();

    // A NaN scale written between the header and the first data beat applies to the query.
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    query_pause_beat = 1;
    expect_results(0, 1);
    send_queries(0, 1);
    wait (query_paused);
    reg_write_word(ADDR_SCALE, 32'h0000_7fc0);
    query_paused = 1'b0;
    header_only = 1'b1;
    header_status = query_status(0, 16'h7fc0);
    queries_wait();
    results_wait();
    header_only = 1'b0;

    // Written after the first data beat, it leaves the query unchanged.
    reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    query_pause_beat = 2;
    expect_results(0, 1);
    send_queries(0, 1);
    wait (query_paused);
    reg_write_word(ADDR_SCALE, 32'h0000_7fc0);
    query_paused = 1'b0;
    queries_wait();
    results_wait();
    query_pause_beat = -1;
    settle();
    check_counters(2 * 4096);
  endtask

  // CONTROL RUNS
  int changing_queries [0:MAX_QUERIES-1];   // queries whose result depends on CONTROL bit [0]
  int changing_count = 0;

  task automatic find_changing_queries();
    int result;
    changing_count = 0;
    for (int query = 0; query < case_queries; query++) begin
      result = query_result[query];
      if (result >= 0) begin
        for (int beat = 0; beat < 5; beat++) begin
          if (result_words[5 * result + beat] != ignored_words[5 * result + beat]) begin
            changing_queries[changing_count] = query;
            changing_count++;
            break;
          end
        end
      end
    end
    $display("case %s: %0d of %0d results depend on CONTROL bit [0]", case_name, changing_count, case_results);
    if (changing_count < 2) begin
      $display("BENCH ERROR: +test=%s needs a length case with two results or more that CONTROL changes", test_name);
      $display("BENCH FAIL (bad vectors)");
      $finish;
    end
  endtask

  // One query of the case as a pass of its own, with its slot and the last flag
  task automatic query_alone_start(input int query);
    logic [255:0] header;
    header = query_words[5 * query];
    query_patch = 1'b1;
    query_patch_slot = header[2:0];
    query_patch_last = 1'b1;
    expect_results(query_result[query], 1);
    send_queries(query, 1);
  endtask

  task automatic query_alone_end();
    queries_wait();
    results_wait();
    query_patch = 1'b0;
  endtask

  task automatic query_alone(input int query);
    query_alone_start(query);
    query_alone_end();
  endtask

  // CONTROL written while the query waits between its header and its first data beat. Either
  // value may apply, and the result says which.
  task automatic query_switched_in_header(input int query, input logic value);
    query_pause_beat = 1;
    query_alone_start(query);
    wait (query_paused);
    reg_write_word(ADDR_CONTROL, {31'd0, value});
    query_paused = 1'b0;
    query_pause_beat = -1;
    query_alone_end();
    control_expect("CONTROL after a write in a query");
  endtask

  // The header waits for the acknowledge of the write and goes in the next clk cycle.
  task automatic query_after_ack(input int query, input logic value);
    query_paused = 1'b1;
    query_release_on_ack = 1'b1;
    query_alone_start(query);
    wait_cycles(8);
    reg_write_word(ADDR_CONTROL, {31'd0, value});
    query_alone_end();
    control_expect("CONTROL after a write before a header");
  endtask

  task automatic run_control();
    logic [7:0] aliases [0:6];
    int query;
    int half;
    aliases = '{8'h0f, 8'h17, 8'h27, 8'h47, 8'h87, 8'hc7, 8'hff};
    find_changing_queries();

    // bit [0] alone, the other bits reading zero
    check_id(lanes);
    control_expect("CONTROL after reset");
    reg_write_word(ADDR_CONTROL, 32'hffff_ffff);
    control_expect("CONTROL after writing all ones");
    reg_expect(ADDR_SCALE, {16'd0, SCALE_RESET}, "SCALE with CONTROL set");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS with CONTROL set");
    check_id(lanes);
    reg_write_word(ADDR_CONTROL, 32'hffff_fffe);
    control_expect("CONTROL after writing bit [0] clear");
    control_write(1'b1);

    // aliases of 0x07 and the other registers leave it
    for (int index = 0; index < 7; index++) begin
      reg_expect(aliases[index], 32'd0, "alias of CONTROL with the bit set");
      reg_write_word(aliases[index], 32'h0000_0000);
    end
    reg_write_word(ADDR_SCALE, 32'h0000_3e38);
    reg_write_word(ADDR_ID, 32'h0000_0000);
    reg_write_word(ADDR_STATUS, 32'h0000_0000);
    control_expect("CONTROL after writes of zero elsewhere");
    control_write(1'b0);
    for (int index = 0; index < 7; index++) begin
      reg_write_word(aliases[index], 32'hffff_ffff);
      reg_expect(aliases[index], 32'd0, "alias of CONTROL after a write");
    end
    reg_write_word(ADDR_SCALE, 32'hffff_3e39);
    reg_write_word(ADDR_ID, 32'hffff_ffff);
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    control_expect("CONTROL after writes of ones elsewhere");
    reg_expect(ADDR_SCALE, 32'h0000_3e39, "SCALE after writes of CONTROL");

    prepare_case();

    // header beats accepted right after the acknowledge take the new value
    for (int index = 0; index < 2; index++) begin
      query = changing_queries[index];
      query_after_ack(query, 1'b1);
      query_after_ack(query, 1'b0);
    end

    // a write between the header and the first data beat, in both directions
    query_switched_in_header(changing_queries[0], 1'b1);
    query_switched_in_header(changing_queries[1], 1'b0);
    control_write(1'b1);
    query_switched_in_header(changing_queries[changing_count - 1], 1'b0);
    query_switched_in_header(changing_queries[0], 1'b1);

    // Each pass of the case with the bit changed after half of its queries. The first half may
    // take either value, the second half takes the new one, replaced queries included.
    for (int pass = 0; pass < case_passes; pass++) begin
      control_write(pass % 2 == 1);
      half = pass_queries[pass] / 2;
      expect_results(pass_first_result[pass], pass_results[pass]);
      send_queries(pass_first_query[pass], half);
      queries_wait();
      wait_cycles(20);
      control_write(pass % 2 == 0);
      send_queries(pass_first_query[pass] + half, pass_queries[pass] - half);
      queries_wait();
      results_wait();
    end
    settle();
    check_counters(last_queries_sent * 4096);
  endtask

  // A reset, and a CONTROL access offered in the first cycle after the reset ends.
  // mode 0 rst_n alone, 1 reg_rst_n alone, 2 both released together, 3 both at own minimum
  task automatic reset_then_control(input int mode, input int offset, input logic write, input logic value,
                                    output logic [31:0] rdata);
    @(negedge reg_clk);
    wait_cycles(offset);
    case (mode)
      0: begin
        core_reset_request = 1'b1;
        wait_cycles(16);
        reg_start(write, ADDR_CONTROL, {31'd0, value});
        core_reset_request = 1'b0;
      end
      1: begin
        fork
          reg_reset(4);
          begin
            wait (reg_rst_n == 1'b0);
            reg_start(write, ADDR_CONTROL, {31'd0, value});
          end
        join
      end
      2: begin
        fork
          reg_reset(4);
          begin
            core_reset_request = 1'b1;
            wait (reg_rst_n == 1'b0);
            reg_start(write, ADDR_CONTROL, {31'd0, value});
            wait (reg_rst_n == 1'b1);
            core_reset_request = 1'b0;
          end
        join
      end
      default: begin
        fork
          reg_reset(4);
          core_reset(16);
          begin
            wait (reg_rst_n == 1'b0);
            reg_start(write, ADDR_CONTROL, {31'd0, value});
          end
        join
      end
    endcase
    reg_finish();
    rdata = reg_command_rdata;
    if (mode != 1) begin
      clear_tally();
      reg_write_word(ADDR_SCALE, {16'd0, case_scale});
    end
  endtask

  task automatic run_control_reset();
    logic [31:0] value;
    int query;
    int offsets [0:5];
    int modes [0:5];
    offsets = '{2, 5, 3, 7, 0, 6};
    modes = '{0, 1, 2, 3, 1, 0};
    find_changing_queries();
    query = changing_queries[0];

    // The bit has no reset pin, so the first resets from a random start must clear it.
    control_expect("CONTROL after the first resets");
    prepare_case();

    // rst_n alone in a pass and a fill burst clears the bit
    control_write(1'b1);
    expect_results(0, pass_results[0]);
    send_queries(0, pass_queries[0]);
    queries_wait();
    wait_cycles(1500);
    fill(1280, 64);
    wait_cycles(30);
    reset_then_control(0, 0, 1'b0, 1'b0, value);
    if (value !== 32'd0)
      fail($sformatf("CONTROL reads %h in the first cycle after rst_n in a pass", value));
    query_alone(query);

    // a write in the first cycle after rst_n takes effect
    control_write(1'b1);
    reset_then_control(0, 3, 1'b1, 1'b1, value);
    control_expect("CONTROL written in the first cycle after rst_n");
    query_alone(query);

    // reg_rst_n alone in a pass and a fill burst leaves the bit
    expect_results(0, pass_results[0]);
    send_queries(0, pass_queries[0]);
    queries_wait();
    wait_cycles(700);
    fill(1280, 16);
    reset_then_control(1, 0, 1'b0, 1'b0, value);
    if (value !== {31'd0, control_bit})
      fail($sformatf("CONTROL reads %h in the first cycle after reg_rst_n in a pass", value));
    results_wait();
    reset_then_control(1, 4, 1'b1, 1'b0, value);
    control_expect("CONTROL written in the first cycle after reg_rst_n");
    query_alone(query);

    // each reset at its minimum length, with the bit set before it
    for (int index = 0; index < 6; index++) begin
      control_write(1'b1);
      reset_then_control(modes[index], offsets[index], 1'b0, 1'b0, value);
      if (value !== {31'd0, control_bit})
        fail($sformatf("CONTROL reads %h in the first cycle after reset mode %0d", value, modes[index]));
      $display("CONTROL reads %h after reset mode %0d", value, modes[index]);
      query_alone(query);
    end
    control_write(1'b1);
    query_alone(changing_queries[1]);
    settle();
    check_counters(last_queries_sent * 4096);
  endtask

  // PASSES WAITING FOR A DRAIN
  // Each step sends a pass of slot 0 and holds res_ready low from its first result on, so the
  // drain of that pass stops, and then sends the next pass while it waits.

  task automatic hold_drain(input int pass);
    ready_mode = 2;
    send_queries(pass_first_query[pass], 1);
    queries_wait();
    wait (res_valid_seen);
  endtask

  // The header is offered now and must be taken within HEADER_BOUND cycles.
  task automatic offer_query(input int query, input string what);
    int sent_before;
    int offered;
    sent_before = headers_sent;
    offered = cycle;
    send_queries(query, 1);
    while (headers_sent == sent_before && cycle - offered <= HEADER_BOUND)
      @(posedge clk);
    if (headers_sent == sent_before)
      fail($sformatf("%s: the header of slot %0d was not taken within %0d cycles", what,
                     query_words[5 * query][2:0], HEADER_BOUND));
  endtask

  task automatic report_header_wait(input int offered);
    $display("header of query %0d taken %0d cycles after it was offered", query_next - 1,
             last_header_cycle - offered);
  endtask

  task automatic drain_wait_registers();
    logic [31:0] status;
    logic [31:0] busy;
    logic [31:0] passes;
    expect_results(pass_first_result[0], 2);
    hold_drain(0);
    offer_query(pass_first_query[1], "pass of slot 1 while a drain stops");
    queries_wait();
    wait_cycles(500);
    reg_write_word(ADDR_BUSY, 32'd0);
    wait_cycles(3000);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_BUSY, busy);
    reg_read(ADDR_PASSES, passes);
    $display("pass of slot 1 waiting: STATUS %h, BUSY %0d, PASSES %0d", status, busy, passes);
    if (status !== 32'h0000_0202)
      fail($sformatf("STATUS reads %h while the pass of slot 1 waits for the drain, expected 00000202", status));
    if (busy > 32'(BUSY_IDLE_BOUND))
      fail($sformatf("BUSY reads %0d after 3000 cycles in which no pass runs, more than %0d", busy,
                     BUSY_IDLE_BOUND));
    if (passes !== 32'(last_queries_sent - 1))
      fail($sformatf("PASSES reads %0d while the pass of slot 1 waits, expected %0d", passes, last_queries_sent - 1));
    ready_mode = 0;
    results_wait();
  endtask

  // Slot 2 joins the waiting pass of slot 1, so PASSES counts one pass fewer than the last flags.
  task automatic drain_wait_last_header();
    logic [31:0] value;
    int offered;
    expect_results(pass_first_result[2], 3);
    hold_drain(2);
    offer_query(pass_first_query[3], "pass of slot 1 while a drain stops");
    queries_wait();
    offered = cycle;
    offer_query(pass_first_query[4], "last flag while the pass before waits for a drain");
    wait_cycles(3000);
    ready_mode = 0;
    queries_wait();
    report_header_wait(offered);
    results_wait();
    passes_joined++;
    reg_read(ADDR_PASSES, value);
    if (value != 32'(last_queries_sent - passes_joined))
      fail($sformatf("PASSES reads %0d after %0d last flags, one of which joined a waiting pass", value,
                     last_queries_sent));
  endtask

  // The waiting query carries the last flag and the replacing one does not, the reverse of the
  // file, so the slot must return the replacing query's result alone.
  task automatic drain_wait_replace();
    int first;
    int offered;
    first = pass_first_query[6];
    query_words[5 * first][3] = 1'b1;
    query_words[5 * first + 5][3] = 1'b0;
    expect_results(pass_first_result[5], 2);
    hold_drain(5);
    offer_query(first, "pass of slot 1 while a drain stops");
    queries_wait();
    offered = cycle;
    offer_query(first + 1, "query for a slot whose pass waits for a drain");
    wait_cycles(3000);
    ready_mode = 0;
    queries_wait();
    report_header_wait(offered);
    results_wait();
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after the replaced slot's result");
  endtask

  // BUSY is cleared before the second pass starts.
  task automatic run_drain_wait();
    hold_next_pass = 1'b0;
    prepare_case();
    drain_wait_registers();
    drain_wait_last_header();
    drain_wait_replace();
    settle();
    check_counters(4096 * (last_queries_sent - passes_joined - 1));
  endtask

  // TOKEN REWRITTEN AROUND A READ
  // In a pass of two slots the engine reads the key of row r SPLIT_KEY_READ + 32r cycles after the
  // edge that takes the first query header, and the value SPLIT_VALUE_READ + 32r cycles after it,
  // where no fill holds the read. Each round aims its burst so that the key read falls inside the
  // key's pause, or the value read inside the value's pause after the whole key is written, because
  // a new key hides the value. A design that reads each of them whole passes whatever it holds.
  localparam int SPLIT_KEY_READ = 38;
  localparam int SPLIT_VALUE_READ = 66;
  localparam int SPLIT_ROUNDS = 5;
  localparam int SPLIT_MARGIN = 3;              // cycles between the aimed read and a write

  task automatic load_split_vectors();
    require_file("tests/cases/fill_split_tokens.hex");
    require_file("tests/cases/fill_split_variants.hex");
    for (int line = 0; line < 8; line++)
      split_token_words[line] = EMPTY_LINE;
    for (int line = 0; line < SPLIT_LINES; line++)
      split_words[line] = EMPTY_LINE;
    $readmemh("tests/cases/fill_split_tokens.hex", split_token_words);
    $readmemh("tests/cases/fill_split_variants.hex", split_words);
    if (split_token_words[7] === EMPTY_LINE || split_words[SPLIT_LINES - 1] === EMPTY_LINE)
      fail("fill_split vectors are short");
  endtask

  // One token from the marked contents, old (first 0) or new (first 4), with valid held low
  // before pause_beat until the sequence releases it.
  task automatic fill_token(input int token, input int first, input int pause_beat);
    fill(token, 1);
    for (int beat = 0; beat < 4; beat++)
      fill_token_words[beat] = split_token_words[first + beat];
    fill_token_data = 1'b1;
    fill_pause_beat = pause_beat;
  endtask

  // With the burst header taken F cycles after the first query header, the key beats are written
  // at F + 6 and F + 7 and the value beats at F + 8 and F + 9, those after the pause later by its
  // length. The burst is offered offset = F - 1 cycles after the query header is seen.
  task automatic split_round(input logic in_value);
    int row;
    int partition;
    int pause;
    int low;
    int high;
    int offset;
    int sent_before;
    int key_read;
    int value_read;
    string form;
    partition = random_below(8);
    pause = 20 + random_below(61);

    // rows whose read the burst can meet with an offset of 20 to 80
    for (int attempt = 0; attempt < 100; attempt++) begin
      row = random_below(3);
      key_read = SPLIT_KEY_READ + 32 * row;
      value_read = SPLIT_VALUE_READ + 32 * row;
      if (in_value) begin
        low = key_read - 6 + SPLIT_MARGIN;
        high = value_read - 8 - SPLIT_MARGIN;
        if (value_read + SPLIT_MARGIN - 9 - pause > low)
          low = value_read + SPLIT_MARGIN - 9 - pause;
      end else begin
        low = key_read - 7 - pause + SPLIT_MARGIN;
        high = key_read - 6 - SPLIT_MARGIN;
      end
      low = (low - 1 > 20) ? low - 1 : 20;
      high = (high - 1 < 80) ? high - 1 : 80;
      if (low <= high)
        break;
    end
    if (low > high) begin
      fail("no fill_split round fits");
      return;
    end
    offset = low + random_below(high - low + 1);
    split_token = 3 * partition + row;
    query_words[0][2:0] = 3'(random_below(4));
    query_words[5][2:0] = 3'(4 + random_below(4));
    form = "key";
    if (in_value)
      form = "value";
    $display("round: token %0d, slots %0d and %0d, burst %0d cycles after the first header, %s pause of %0d cycles",
             256 * partition + row, query_words[0][2:0], query_words[5][2:0], offset, form, pause);

    fill_token(256 * partition + row, 0, -1);
    fill_wait();
    split_check = 1'b1;
    expect_results(0, 2);
    sent_before = headers_sent;
    send_queries(0, 2);
    wait (headers_sent > sent_before);
    wait_cycles(offset);
    fill_token(256 * partition + row, 4, in_value ? 4 : 2);
    wait (fill_paused);
    wait_cycles(pause);
    fill_paused = 1'b0;
    fill_wait();
    queries_wait();
    results_wait();
    split_check = 1'b0;
    check_pass_times(0, 1);

    // back to the KV set
    fill(256 * partition + row, 1);
    fill_wait();
  endtask

  // After the rounds every token holds the KV set again, so the case's own pass must be exact.
  task automatic run_fill_split();
    logic [255:0] headers [0:1];
    load_split_vectors();
    headers = '{query_words[0], query_words[5]};
    prepare_case();
    for (int round = 0; round < SPLIT_ROUNDS; round++)
      split_round(round % 2 == 1);
    query_words[0] = headers[0];
    query_words[5] = headers[1];
    run_passes(0, 1);
    settle();
    check_counters(4096 * last_queries_sent);
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", vector_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("engine=%s", engine_name));
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    if (random_state == 32'd0)
      random_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (engine_name == "metal") begin
      metal_engine = 1'b1;
      $display("engine metal: ID release 2, CONTROL at 0x07");
    end else if (engine_name != "") begin
      $display("BENCH ERROR: unknown +engine=%s", engine_name);
      $display("BENCH FAIL (bad plusargs)");
      $finish;
    end

    // The reset and register runs are written around the one_slot vectors, and the drain and split
    // runs around their own.
    if (vector_name != "" && (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_min"
                              || test_name == "regs" || test_name == "drain_wait" || test_name == "fill_split")) begin
      $display("BENCH ERROR: +test=%s takes no +case", test_name);
      $display("BENCH FAIL (bad plusargs)");
      $finish;
    end
    if ((test_name == "control" || test_name == "control_reset") && vector_name.len() > 8
        && vector_name.substr(vector_name.len() - 8, vector_name.len() - 1) == "_ignored") begin
      $display("BENCH ERROR: +test=%s takes a length case, not its ignore-length results", test_name);
      $display("BENCH FAIL (bad plusargs)");
      $finish;
    end

    // The design's own assertions judge nothing until the first reset has
    // reached every register, because the start state may be random.
    $assertoff;

    // both resets from time zero at their minimum lengths
    fork
      core_reset(16);
      wait (reg_rst_n == 1'b1);
    join
    $asserton;
    clear_tally();
    if (test_name != "reset_min" && test_name != "control_reset") begin
      reset_both();
    end

    if (vector_name == "") begin
      case (test_name)
        "workload", "fill_during_pass": vector_name = "workload";
        "mixed", "backpressure": vector_name = "mixed";
        "special": vector_name = "special";
        "sweep": vector_name = "sweep";
        "control", "control_reset": vector_name = "length_bounds";
        "drain_wait": vector_name = "drain_wait";
        "fill_split": vector_name = "fill_split";
        default: vector_name = "one_slot";
      endcase
    end
    load_case(vector_name);

    case (test_name)
      "workload": run_workload(1'b0);
      "fill_during_pass": run_workload(1'b1);
      "one_slot", "sweep": run_plain(0);
      "mixed": run_mixed();
      "special": run_special();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_min": run_reset_min();
      "regs": run_regs();
      "control": run_control();
      "control_reset": run_control_reset();
      "drain_wait": run_drain_wait();
      "fill_split": run_fill_split();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    $display("%0d result beats compared, kv_ready rose at most %0d cycles after rst_n, %0d cycles in all",
             beats_compared, kv_ready_latency_max, cycle);
    finish_run();
  end

endmodule
