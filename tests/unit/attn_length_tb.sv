module attn_length_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int KV_LINES = 8192;
  localparam int MAX_QUERIES = 32;
  localparam int MAX_PASSES = 4;
  localparam int INFO_LINES = 3 + 2 * MAX_PASSES;
  localparam int RESET_CYCLES = 64;
  localparam int QUIET_CYCLES = 400;
  localparam int CYCLE_LIMIT = 120000;
  localparam logic [1:0] OP_HEADER = 2'd1;

  // SETTINGS
  string cases_dir = "tests/cases";

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.625 clk = ~clk;
  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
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
  logic         reg_ack;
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
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(68'd0),
    .scan_out(scan_out)
  );

  // PARTITION COMMAND PINS
  logic [7:0]  pin_valid;
  logic [1:0]  pin_op [8];
  logic [2:0]  pin_slot [8];
  logic [63:0] pin_data [8];

  assign pin_valid = {dut.u_part7.cmd_valid, dut.u_part6.cmd_valid, dut.u_part5.cmd_valid, dut.u_part4.cmd_valid,
                      dut.u_part3.cmd_valid, dut.u_part2.cmd_valid, dut.u_part1.cmd_valid, dut.u_part0.cmd_valid};
  assign pin_op[0] = dut.u_part0.cmd_op;
  assign pin_op[1] = dut.u_part1.cmd_op;
  assign pin_op[2] = dut.u_part2.cmd_op;
  assign pin_op[3] = dut.u_part3.cmd_op;
  assign pin_op[4] = dut.u_part4.cmd_op;
  assign pin_op[5] = dut.u_part5.cmd_op;
  assign pin_op[6] = dut.u_part6.cmd_op;
  assign pin_op[7] = dut.u_part7.cmd_op;
  assign pin_slot[0] = dut.u_part0.cmd_slot;
  assign pin_slot[1] = dut.u_part1.cmd_slot;
  assign pin_slot[2] = dut.u_part2.cmd_slot;
  assign pin_slot[3] = dut.u_part3.cmd_slot;
  assign pin_slot[4] = dut.u_part4.cmd_slot;
  assign pin_slot[5] = dut.u_part5.cmd_slot;
  assign pin_slot[6] = dut.u_part6.cmd_slot;
  assign pin_slot[7] = dut.u_part7.cmd_slot;
  assign pin_data[0] = dut.u_part0.cmd_data;
  assign pin_data[1] = dut.u_part1.cmd_data;
  assign pin_data[2] = dut.u_part2.cmd_data;
  assign pin_data[3] = dut.u_part3.cmd_data;
  assign pin_data[4] = dut.u_part4.cmd_data;
  assign pin_data[5] = dut.u_part5.cmd_data;
  assign pin_data[6] = dut.u_part6.cmd_data;
  assign pin_data[7] = dut.u_part7.cmd_data;

  // VECTORS
  logic [255:0] kv [KV_LINES];
  logic [31:0]  info [INFO_LINES];
  logic [255:0] queries [5 * MAX_QUERIES];
  logic [255:0] expected [5 * MAX_QUERIES];
  int query_count;
  int result_count;

  // STATE
  int cycle = 0;
  int errors = 0;
  int beat_errors = 0;
  bit running = 1'b0;
  bit kv_done = 1'b0;
  int accepted = 0;
  int results_received = 0;
  int headers_seen [8];
  int length_flags = 0;
  logic [18:0] pending [8][$];              // {slot, length} of every accepted header, in order

  task automatic fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Data beats are counted apart, so that a wrong result does not hide the header checks.
  task automatic fail_beat(string message);
    beat_errors++;
    if (beat_errors <= 4)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic load(string name, output string path);
    int fd;
    path = {cases_dir, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot read %s", path);
      $display("attn_length_tb length: FAIL");
      $fatal(1, "missing vector file");
    end
    $fclose(fd);
  endtask

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR: watchdog after %0d cycles, %0d of %0d queries accepted, %0d of %0d results",
               cycle, accepted / 5, query_count, results_received / 5, result_count);
      $display("attn_length_tb length: FAIL");
      $fatal(1, "watchdog");
    end
  end

  // QUERY HEADERS ACCEPTED
  always @(posedge clk) begin
    if (running && q_valid && q_ready === 1'b1) begin
      if (accepted % 5 == 0)
        for (int p = 0; p < 8; p++)
          pending[p].push_back({q_data[2:0], q_data[31:16]});
      accepted <= accepted + 1;
    end
  end

  // HEADER COMMANDS AT THE PARTITION PINS
  // Every header command must carry the length of the oldest accepted query not yet matched at
  // that partition, so a field left over from an earlier query shows as a mismatch.
  always @(posedge clk) begin
    if (running) begin
      for (int p = 0; p < 8; p++) begin
        if (pin_valid[p] === 1'b1 && pin_op[p] == OP_HEADER) begin
          if (pending[p].size() == 0) begin
            fail($sformatf("partition %0d: header command for slot %0d with no query", p, pin_slot[p]));
          end else begin
            logic [18:0] want;
            want = pending[p].pop_front();
            if (pin_slot[p] !== want[18:16] || pin_data[p][15:0] !== want[15:0] || pin_data[p][63:16] !== 48'd0)
              fail($sformatf("partition %0d header %0d: slot %0d data %h, expected slot %0d data %h", p,
                             headers_seen[p], pin_slot[p], pin_data[p], want[18:16], {48'd0, want[15:0]}));
          end
          headers_seen[p] <= headers_seen[p] + 1;
        end
      end
    end
  end

  // RESULTS
  always @(posedge clk) begin
    if (running && res_valid === 1'b1 && res_ready) begin
      if (results_received >= 5 * result_count) begin
        fail($sformatf("extra result beat %h", res_data));
      end else begin
        if (results_received % 5 == 0) begin
          if (res_data[18] !== expected[results_received][18])
            fail($sformatf("result %0d (slot %0d): status bit 18 is %b, expected %b", results_received / 5,
                           res_data[2:0], res_data[18], expected[results_received][18]));
          if (res_data[18] === 1'b1)
            length_flags <= length_flags + 1;
        end
        if (res_data !== expected[results_received])
          fail_beat($sformatf("result beat %0d: got %h, expected %h", results_received, res_data,
                         expected[results_received]));
      end
      results_received <= results_received + 1;
    end
  end

  // KV FILL
  // Inputs change at the falling edge, and a beat has moved at the rising edge after a falling
  // edge that saw ready high.
  initial begin
    bit ready_seen;
    wait (running);
    @(negedge clk);
    kv_valid <= 1'b1;
    kv_data <= 256'(32'd2048 << 16);
    for (int k = 0; k <= KV_LINES; k++) begin
      do begin
        ready_seen = kv_ready === 1'b1;
        @(negedge clk);
      end while (!ready_seen);
      if (k < KV_LINES)
        kv_data <= kv[k];
      else
        kv_valid <= 1'b0;
    end
    kv_done <= 1'b1;
  end

  // MAIN SEQUENCE
  initial begin
    string path;
    int passes;
    bit ready_seen;

    void'($value$plusargs("cases=%s", cases_dir));
    for (int p = 0; p < 8; p++)
      headers_seen[p] = 0;
    load("kv_main", path);
    $readmemh(path, kv);
    load("unit_length_info", path);
    $readmemh(path, info);
    load("unit_length_queries", path);
    $readmemh(path, queries);
    load("unit_length_results", path);
    $readmemh(path, expected);
    passes = int'(info[2]);
    if ($isunknown(info[2]) || passes < 1 || passes > MAX_PASSES || info[0] != 0 || info[1] != 32'h3f80)
      $fatal(1, "bad info file");
    query_count = 0;
    result_count = 0;
    for (int k = 0; k < passes; k++) begin
      query_count += int'(info[3 + k]);
      result_count += int'(info[3 + passes + k]);
    end
    $display("attn_length_tb length: %0d passes, %0d queries, %0d results", passes, query_count, result_count);

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    res_ready <= 1'b1;
    running <= 1'b1;

    // queries in file order, each beat held until it moves
    wait (kv_done);
    @(negedge clk);
    for (int k = 0; k < 5 * query_count; k++) begin
      q_valid <= 1'b1;
      q_data <= queries[k];
      do begin
        ready_seen = q_ready === 1'b1;
        @(negedge clk);
      end while (!ready_seen);
    end
    q_valid <= 1'b0;

    wait (results_received >= 5 * result_count);
    repeat (QUIET_CYCLES) @(negedge clk);

    for (int p = 0; p < 8; p++) begin
      if (headers_seen[p] != query_count)
        fail($sformatf("partition %0d saw %0d header commands, expected %0d", p, headers_seen[p], query_count));
    end
    $display("attn_length_tb length: %0d header commands at each partition, %0d results with status bit 18, done at cycle %0d",
             headers_seen[0], length_flags, cycle);
    if (errors + beat_errors != 0) begin
      $display("attn_length_tb length: FAIL (%0d errors, %0d result beats wrong)", errors, beat_errors);
      $fatal(1, "mismatches");
    end
    $display("attn_length_tb length: PASS");
    $finish;
  end

endmodule
