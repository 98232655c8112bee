// Division by L, BF16 result beats and the result port.
module attn_norm (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         sum_valid,
  input  logic         sum_header,
  input  logic [2:0]   sum_slot,
  input  logic [31:0]  sum_low,
  input  logic [31:0]  sum_high,
  input  logic [63:0]  result_tags,
  input  logic [23:0]  result_status,
  input  logic         reserve,
  output logic         reserve_ok,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         result_sent,
  output logic         busy,
  output logic         active
);

  localparam int DIVIDE_DEPTH = 6;
  localparam int CAPACITY = 3;  // port register and two queue entries

  // DIVIDERS

  logic [31:0] divisor;
  logic [15:0] quotient_low;
  logic [15:0] quotient_high;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_header) begin
      divisor <= sum_low;
    end
  end

  attn_div_bf16 u_div (
    .clk(gclk),
    .dividend_low(sum_low),
    .dividend_high(sum_high),
    .divisor(divisor),
    .quotient_low(quotient_low),
    .quotient_high(quotient_high)
  );

  logic [DIVIDE_DEPTH-1:0] div_valid;
  logic                    div_header [DIVIDE_DEPTH];
  logic [2:0]              div_slot [DIVIDE_DEPTH];
  logic                    div_sum_zero [DIVIDE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_valid <= '0;
    end else begin
      div_valid <= {div_valid[DIVIDE_DEPTH-2:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    div_header[0] <= sum_header;
    div_slot[0] <= sum_slot;
    div_sum_zero[0] <= sum_low[30:23] == 8'd0;
    for (int i = 1; i < DIVIDE_DEPTH; i++) begin
      div_header[i] <= div_header[i-1];
      div_slot[i] <= div_slot[i-1];
      div_sum_zero[i] <= div_sum_zero[i-1];
    end
  end

  logic       out_valid;
  logic       out_header;
  logic [2:0] out_slot;

  assign out_valid = div_valid[DIVIDE_DEPTH-1];
  assign out_header = div_header[DIVIDE_DEPTH-1];
  assign out_slot = div_slot[DIVIDE_DEPTH-1];

  // BEAT ASSEMBLY

  // Wide result registers sit behind clock gates instead of load multiplexers, and hold the
  // complement of their word, because the kit's flip-flops only have an inverted output. They
  // then load from and are read through those outputs without inverters.
  logic [223:0] assembly;
  logic [2:0]   pairs;
  logic         push;
  logic         push_header;
  logic [255:0] push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs <= 3'd0;
    end else if (out_valid) begin
      pairs <= out_header ? 3'd0 : pairs + 3'd1;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_pair
    logic        pair_clk;
    logic [31:0] pair_n;

    attn_clkgate u_gate (
      .clk(clk),
      .enable(out_valid && !out_header && pairs == 3'(k)),
      .scan_en(scan_en),
      .gclk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_n <= ~{quotient_high, quotient_low};
    end

    assign assembly[32*k +: 32] = ~pair_n;
  end

  assign push = out_valid && (out_header || pairs == 3'd7);
  assign push_header = out_header;

  always_comb begin
    if (out_header) begin
      push_data = {236'd0,
                   div_sum_zero[DIVIDE_DEPTH-1],
                   result_status[3*out_slot +: 3],
                   result_tags[8*out_slot +: 8],
                   5'd0,
                   out_slot};
    end else begin
      push_data = {quotient_high, quotient_low, assembly};
    end
  end

  // OUTPUT QUEUE

  logic [255:0] queue_data [2];
  logic         queue_header [2];
  logic         queue_read;
  logic         queue_write;
  logic [1:0]   queue_count;
  logic         res_header;
  logic         res_take;
  logic         port_free;
  logic         queue_pop;
  logic         queue_push;
  logic [1:0]   reserved;
  logic         port_clk;
  logic [255:0] res_data_n;

  assign res_take = res_valid && res_ready;
  assign port_free = !res_valid || res_take;
  assign queue_pop = port_free && queue_count != 2'd0;
  assign queue_push = push && !(port_free && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_header <= 1'b0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      res_valid <= port_enable && (!port_free || queue_count != 2'd0 || push);
      if (port_free) begin
        res_header <= (queue_count != 2'd0) ? queue_header[queue_read] : push_header;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      reserved <= reserved + {1'b0, reserve} - {1'b0, res_take};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic [255:0] entry_n;
    logic         entry_header;

    attn_clkgate u_gate (
      .clk(clk),
      .enable(queue_push && queue_write == 1'(e)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_n <= ~push_data;
      entry_header <= push_header;
    end

    assign queue_data[e] = ~entry_n;
    assign queue_header[e] = entry_header;
  end

  attn_clkgate u_port_gate (
    .clk(clk),
    .enable(port_free),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data_n <= ~((queue_count != 2'd0) ? queue_data[queue_read] : push_data);
  end

  assign res_data = ~res_data_n;
  assign reserve_ok = reserved < 2'(CAPACITY);
  assign result_sent = res_take && res_header;
  assign busy = reserved != 2'd0;
  assign active = sum_valid || div_valid[DIVIDE_DEPTH-2:0] != '0;

endmodule
