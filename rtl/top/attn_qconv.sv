// Query port, BF16 to E4M3 conversion and the header, row and start commands.
module attn_qconv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,
  input  logic [15:0]  scale,
  input  logic [7:0]   slot_free,
  output logic         cmd_request,
  output logic [1:0]   cmd_op,
  output logic [2:0]   cmd_slot,
  output logic [2:0]   cmd_row,
  output logic [63:0]  cmd_data,
  input  logic         cmd_grant,
  input  logic         merge_idle,
  output logic         pass_start,
  output logic [7:0]   pass_slots,
  output logic [63:0]  slot_tags,
  output logic [23:0]  slot_status,
  output logic [7:0]   loaded,
  output logic [7:0]   running
);

  localparam logic [1:0] OP_ROW = 2'd0;
  localparam logic [1:0] OP_HEADER = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;

  // PORT REGISTER

  logic         port_full;
  logic [255:0] port_data;
  logic         peek_valid;   // port_data holds a beat still offered on q_data
  logic [2:0]   accept_count;
  logic         accept;
  logic         port_load;
  logic         port_consume;
  logic         port_shift;
  logic         pipe_idle;
  logic         header_ok;
  logic         start_issue;

  assign accept = q_valid && q_ready;
  assign port_load = !port_full || port_consume;
  assign header_ok = !running[port_data[2:0]] && !(port_data[3] && running != 8'd0);

  // The upper half of a data beat moves down once the lower row is converted, so the
  // converters only ever read the low 128 bits.
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= q_data;
    end else if (port_shift) begin
      port_data[127:0] <= port_data[255:128];
    end
  end

  // A header is only taken after it has been looked at in port_data, so q_ready stays low at a
  // header that must wait, and the beat is not accepted at all until its slot allows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      peek_valid <= 1'b0;
      accept_count <= 3'd0;
      q_ready <= 1'b0;
    end else begin
      port_full <= accept || (port_full && !port_consume);
      peek_valid <= port_load && q_valid && !accept;
      if (accept) begin
        accept_count <= (accept_count == 3'd4) ? 3'd0 : accept_count + 3'd1;
      end
      q_ready <= port_enable && !accept && port_load && !start_issue
              && (accept_count != 3'd0 || (peek_valid && header_ok && pipe_idle));
    end
  end

  // ITEMS OF A BEAT

  // A header beat gives one command and a data beat its two rows.
  logic [2:0]  consume_count;
  logic        step;
  logic [2:0]  query_slot;
  logic        query_last;
  logic [15:0] query_scale;
  logic        is_header;
  logic [1:0]  beat;
  logic        final_step;
  logic        issue;
  logic        r_accept;

  assign is_header = consume_count == 3'd0;
  assign beat = 2'(consume_count - 3'd1);
  assign final_step = is_header || step;
  assign issue = port_full && r_accept;
  assign port_consume = issue && final_step;
  assign port_shift = issue && !is_header && !step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_count <= 3'd0;
      step <= 1'b0;
    end else if (issue) begin
      if (final_step) begin
        consume_count <= (consume_count == 3'd4) ? 3'd0 : consume_count + 3'd1;
        step <= 1'b0;
      end else begin
        step <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && is_header) begin
      query_slot <= port_data[2:0];
      query_last <= port_data[3];
    end
  end

  // The scale follows the register until the first data beat of a query is converted and then
  // holds for the rest of the query. The copy lags the register by one cycle, which the handshake
  // of a SCALE write covers many times over.
  always_ff @(posedge clk) begin
    if (consume_count == 3'd0 || (consume_count == 3'd1 && !step && !issue)) begin
      query_scale <= scale;
    end
  end

  // CONVERSION

  logic [63:0] codes;
  logic [7:0]  element_nan;
  logic [7:0]  element_saturated;
  logic        convert;

  assign convert = issue && !is_header;

  for (genvar k = 0; k < 8; k++) begin : g_element
    attn_e4m3_cvt u_cvt (
      .clk(clk),
      .load(convert),
      .element(port_data[16*k +: 16]),
      .scale(query_scale),
      .code(codes[8*k +: 8]),
      .nan(element_nan[k]),
      .saturated(element_saturated[k])
    );
  end

  // COMMAND REGISTER

  logic        r_valid;
  logic [1:0]  r_op;
  logic [2:0]  r_slot;
  logic [2:0]  r_row;
  logic [15:0] r_length;
  logic [7:0]  r_tag;
  logic        r_complete;  // last row of a query
  logic        r_done;

  assign r_done = r_valid && cmd_grant;
  assign r_accept = !r_valid || cmd_grant;
  assign pipe_idle = !port_full && !r_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (issue || start_issue) begin
      r_valid <= 1'b1;
    end else if (r_done) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      r_op <= is_header ? OP_HEADER : OP_ROW;
      r_slot <= is_header ? port_data[2:0] : query_slot;
      r_row <= {beat, step};
      r_complete <= !is_header && beat == 2'd3 && step;
      if (is_header) begin
        r_length <= port_data[31:16];
        r_tag <= port_data[15:8];
      end
    end else if (start_issue) begin
      r_op <= OP_START;
      r_complete <= 1'b0;
    end
  end

  // START COMMAND

  // A query with the last flag only asks for a pass. The start command waits until the merge has
  // taken every drain word of the previous pass, because the partitions cannot begin the pass
  // before that, and until no query is partly sent, so that a waiting slot stays loaded and a new
  // query for it replaces the waiting one. The header port is closed in the cycle that issues it.
  logic start_wanted;

  assign start_issue = start_wanted && merge_idle && pipe_idle && consume_count == 3'd0 && !q_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wanted <= 1'b0;
    end else if (r_done && r_complete && query_last) begin
      start_wanted <= 1'b1;
    end else if (pass_start) begin
      start_wanted <= 1'b0;
    end
  end

  assign cmd_request = r_valid;
  assign cmd_op = r_op;
  assign cmd_slot = r_slot;
  assign cmd_row = (r_op == OP_ROW) ? r_row : 3'd0;

  always_comb begin
    case (r_op)
      OP_HEADER: cmd_data = {48'd0, r_length};
      OP_ROW: cmd_data = codes;
      default: cmd_data = 64'd0;
    endcase
  end

  // SLOT STATE

  logic [7:0] tag [8];
  logic [2:0] status [8];
  logic [7:0] slot_bit;

  assign slot_bit = 8'd1 << r_slot;
  assign pass_start = r_done && r_op == OP_START;
  assign pass_slots = loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 8'd0;
      running <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        tag[s] <= 8'd0;
        status[s] <= 3'd0;
      end
    end else begin
      running <= (running & ~slot_free) | (pass_start ? pass_slots : 8'd0);
      if (pass_start) begin
        loaded <= 8'd0;
      end else if (r_done && r_complete) begin
        loaded <= loaded | slot_bit;
      end
      if (r_done && r_op == OP_HEADER) begin
        tag[r_slot] <= r_tag;
        status[r_slot] <= {r_length != 16'd0, 2'b00};
      end else if (r_done && r_op == OP_ROW) begin
        status[r_slot] <= status[r_slot] | {1'b0, |element_saturated, |element_nan};
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot_out
    assign slot_tags[8*s +: 8] = tag[s];
    assign slot_status[3*s +: 3] = status[s];
  end

endmodule
