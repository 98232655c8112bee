// Engine top of Snohomish-ATTN, with its eight partitions around the spine logic.
module attn_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  localparam int LANES = 4;  // must equal the default of attn_part

  // RESETS

  logic [7:0] part_rst_n;
  logic       core_rst_n;
  logic       port_enable;
  logic       handshake_rst_n;
  logic       reg_port_rst_n;

  attn_rstgen u_rstgen (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .part_rst_n(part_rst_n),
    .core_rst_n(core_rst_n),
    .port_enable(port_enable),
    .handshake_rst_n(handshake_rst_n),
    .reg_port_rst_n(reg_port_rst_n)
  );

  // REGISTERS

  logic [15:0] scale;
  logic [7:0]  loaded;
  logic [7:0]  running;
  logic        merge_draining;
  logic        norm_busy;
  logic        pass_start;
  logic        result_sent;
  logic        token_written;

  attn_regs #(.LANES(LANES)) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .reg_clk(reg_clk),
    .reg_port_rst_n(reg_port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scale(scale),
    .loaded(loaded),
    .running(running),
    .draining(merge_draining || norm_busy),
    .pass_start(pass_start),
    .result_sent(result_sent),
    .token_written(token_written)
  );

  // QUERY CONVERSION

  logic        q_cmd_request;
  logic [1:0]  q_cmd_op;
  logic [2:0]  q_cmd_slot;
  logic [2:0]  q_cmd_row;
  logic [63:0] q_cmd_data;
  logic        q_cmd_grant;
  logic [7:0]  pass_slots;
  logic [63:0] slot_tags;
  logic [23:0] slot_status;
  logic [7:0]  slot_free;
  logic        merge_idle;

  attn_qconv u_qconv (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(port_enable),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .scale(scale),
    .slot_free(slot_free),
    .cmd_request(q_cmd_request),
    .cmd_op(q_cmd_op),
    .cmd_slot(q_cmd_slot),
    .cmd_row(q_cmd_row),
    .cmd_data(q_cmd_data),
    .cmd_grant(q_cmd_grant),
    .merge_idle(merge_idle),
    .pass_start(pass_start),
    .pass_slots(pass_slots),
    .slot_tags(slot_tags),
    .slot_status(slot_status),
    .loaded(loaded),
    .running(running)
  );

  // KV FILL

  logic [7:0]   fill_valid;
  logic [1:0]   fill_beat [2];
  logic [7:0]   fill_addr [2];
  logic [255:0] fill_data [2];

  attn_kvsteer u_kvsteer (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(port_enable),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .token_written(token_written)
  );

  // MERGE CLOCK GATE

  logic merge_active;
  logic norm_active;
  logic merge_clk;

  attn_clkgate u_merge_gate (
    .clk(clk),
    .enable(!core_rst_n || merge_active || norm_active),
    .scan_en(scan_en),
    .gclk(merge_clk)
  );

  // MERGE AND NORMALIZE

  logic [7:0]  link_valid;
  logic [63:0] link_data [8];
  logic [7:0]  link_credit;
  logic        drain_request;
  logic [2:0]  drain_slot;
  logic [31:0] drain_max;
  logic        drain_grant;
  logic        reserve;
  logic        reserve_ok;
  logic        sum_valid;
  logic        sum_header;
  logic [2:0]  sum_slot;
  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [63:0] result_tags;
  logic [23:0] result_status;

  attn_lsemerge u_lsemerge (
    .clk(clk),
    .gclk(merge_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .drain_grant(drain_grant),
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
    .draining(merge_draining),
    .active(merge_active),
    .idle(merge_idle)
  );

  attn_norm u_norm (
    .clk(clk),
    .gclk(merge_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // COMMAND BUS

  // Drain commands go first, because the merge waits on them and they come at most once a slot.
  // The data stages alternate between the complement and the true word, because the kit's
  // flip-flops only have an inverted output and each stage then loads from it directly.
  logic        cmd_valid_arb;
  logic [1:0]  cmd_op_arb;
  logic [2:0]  cmd_slot_arb;
  logic [2:0]  cmd_row_arb;
  logic [63:0] cmd_data_arb_n;
  logic        cmd_valid_mid;
  logic [1:0]  cmd_op_mid;
  logic [2:0]  cmd_slot_mid;
  logic [2:0]  cmd_row_mid;
  logic [63:0] cmd_data_mid;
  logic [1:0]  cmd_valid_half;
  logic [1:0]  cmd_op_half [2];
  logic [2:0]  cmd_slot_half [2];
  logic [2:0]  cmd_row_half [2];
  logic [63:0] cmd_data_half_n [2];
  logic [63:0] cmd_data_half [2];

  assign drain_grant = drain_request;
  assign q_cmd_grant = q_cmd_request && !drain_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid_arb <= 1'b0;
      cmd_valid_mid <= 1'b0;
      cmd_valid_half <= 2'b00;
    end else begin
      cmd_valid_arb <= drain_request || q_cmd_request;
      cmd_valid_mid <= cmd_valid_arb;
      cmd_valid_half <= {2{cmd_valid_mid}};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_request) begin
      cmd_op_arb <= 2'd3;
      cmd_slot_arb <= drain_slot;
      cmd_row_arb <= 3'd0;
      cmd_data_arb_n <= ~{32'd0, drain_max};
    end else begin
      cmd_op_arb <= q_cmd_op;
      cmd_slot_arb <= q_cmd_slot;
      cmd_row_arb <= q_cmd_row;
      cmd_data_arb_n <= ~q_cmd_data;
    end
    cmd_op_mid <= cmd_op_arb;
    cmd_slot_mid <= cmd_slot_arb;
    cmd_row_mid <= cmd_row_arb;
    cmd_data_mid <= ~cmd_data_arb_n;
    for (int h = 0; h < 2; h++) begin
      cmd_op_half[h] <= cmd_op_mid;
      cmd_slot_half[h] <= cmd_slot_mid;
      cmd_row_half[h] <= cmd_row_mid;
      cmd_data_half_n[h] <= ~cmd_data_mid;
    end
  end

  assign cmd_data_half[0] = ~cmd_data_half_n[0];
  assign cmd_data_half[1] = ~cmd_data_half_n[1];

  // PARTITIONS

  attn_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .part_id(3'd0),
    .cmd_valid(cmd_valid_half[0]),
    .cmd_op(cmd_op_half[0]),
    .cmd_slot(cmd_slot_half[0]),
    .cmd_row(cmd_row_half[0]),
    .cmd_data(cmd_data_half[0]),
    .fill_valid(fill_valid[0]),
    .fill_beat(fill_beat[0]),
    .fill_addr(fill_addr[0]),
    .fill_data(fill_data[0]),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .link_credit(link_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  attn_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .part_id(3'd1),
    .cmd_valid(cmd_valid_half[0]),
    .cmd_op(cmd_op_half[0]),
    .cmd_slot(cmd_slot_half[0]),
    .cmd_row(cmd_row_half[0]),
    .cmd_data(cmd_data_half[0]),
    .fill_valid(fill_valid[1]),
    .fill_beat(fill_beat[0]),
    .fill_addr(fill_addr[0]),
    .fill_data(fill_data[0]),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .link_credit(link_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  attn_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .part_id(3'd2),
    .cmd_valid(cmd_valid_half[0]),
    .cmd_op(cmd_op_half[0]),
    .cmd_slot(cmd_slot_half[0]),
    .cmd_row(cmd_row_half[0]),
    .cmd_data(cmd_data_half[0]),
    .fill_valid(fill_valid[2]),
    .fill_beat(fill_beat[0]),
    .fill_addr(fill_addr[0]),
    .fill_data(fill_data[0]),
    .link_valid(link_valid[2]),
    .link_data(link_data[2]),
    .link_credit(link_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  attn_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .part_id(3'd3),
    .cmd_valid(cmd_valid_half[0]),
    .cmd_op(cmd_op_half[0]),
    .cmd_slot(cmd_slot_half[0]),
    .cmd_row(cmd_row_half[0]),
    .cmd_data(cmd_data_half[0]),
    .fill_valid(fill_valid[3]),
    .fill_beat(fill_beat[0]),
    .fill_addr(fill_addr[0]),
    .fill_data(fill_data[0]),
    .link_valid(link_valid[3]),
    .link_data(link_data[3]),
    .link_credit(link_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  attn_part u_part4 (
    .clk(clk),
    .rst_n(part_rst_n[4]),
    .part_id(3'd4),
    .cmd_valid(cmd_valid_half[1]),
    .cmd_op(cmd_op_half[1]),
    .cmd_slot(cmd_slot_half[1]),
    .cmd_row(cmd_row_half[1]),
    .cmd_data(cmd_data_half[1]),
    .fill_valid(fill_valid[4]),
    .fill_beat(fill_beat[1]),
    .fill_addr(fill_addr[1]),
    .fill_data(fill_data[1]),
    .link_valid(link_valid[4]),
    .link_data(link_data[4]),
    .link_credit(link_credit[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  attn_part u_part5 (
    .clk(clk),
    .rst_n(part_rst_n[5]),
    .part_id(3'd5),
    .cmd_valid(cmd_valid_half[1]),
    .cmd_op(cmd_op_half[1]),
    .cmd_slot(cmd_slot_half[1]),
    .cmd_row(cmd_row_half[1]),
    .cmd_data(cmd_data_half[1]),
    .fill_valid(fill_valid[5]),
    .fill_beat(fill_beat[1]),
    .fill_addr(fill_addr[1]),
    .fill_data(fill_data[1]),
    .link_valid(link_valid[5]),
    .link_data(link_data[5]),
    .link_credit(link_credit[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  attn_part u_part6 (
    .clk(clk),
    .rst_n(part_rst_n[6]),
    .part_id(3'd6),
    .cmd_valid(cmd_valid_half[1]),
    .cmd_op(cmd_op_half[1]),
    .cmd_slot(cmd_slot_half[1]),
    .cmd_row(cmd_row_half[1]),
    .cmd_data(cmd_data_half[1]),
    .fill_valid(fill_valid[6]),
    .fill_beat(fill_beat[1]),
    .fill_addr(fill_addr[1]),
    .fill_data(fill_data[1]),
    .link_valid(link_valid[6]),
    .link_data(link_data[6]),
    .link_credit(link_credit[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  attn_part u_part7 (
    .clk(clk),
    .rst_n(part_rst_n[7]),
    .part_id(3'd7),
    .cmd_valid(cmd_valid_half[1]),
    .cmd_op(cmd_op_half[1]),
    .cmd_slot(cmd_slot_half[1]),
    .cmd_row(cmd_row_half[1]),
    .cmd_data(cmd_data_half[1]),
    .fill_valid(fill_valid[7]),
    .fill_beat(fill_beat[1]),
    .fill_addr(fill_addr[1]),
    .fill_data(fill_data[1]),
    .link_valid(link_valid[7]),
    .link_data(link_data[7]),
    .link_credit(link_credit[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );
  // The top chains are stitched after synthesis.
  assign scan_out[67:64] = 4'd0;

endmodule
