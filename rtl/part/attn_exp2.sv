// Power of two 2^-D from the 65-entry table with linear interpolation, three stages.
module attn_exp2 (
  input  logic        clk,
  input  logic [6:0]  whole,       // i, integer part of D
  input  logic [15:0] fraction,    // f, D in units of 2^-16 modulo 2^16
  input  logic        underflow,   // D >= 126
  output logic [7:0]  result_exp,  // biased, 0 is zero
  output logic [15:0] result_frac
);

  // STAGE 1: TABLE LOOKUP

  logic [15:0] distance;
  logic [16:0] base;
  logic [10:0] step;

  assign distance = 16'd0 - fraction;

  always_comb begin
    case (distance[15:10])
      6'd0: begin base = 17'd65536; step = 11'd714; end
      6'd1: begin base = 17'd66250; step = 11'd721; end
      6'd2: begin base = 17'd66971; step = 11'd729; end
      6'd3: begin base = 17'd67700; step = 11'd738; end
      6'd4: begin base = 17'd68438; step = 11'd745; end
      6'd5: begin base = 17'd69183; step = 11'd753; end
      6'd6: begin base = 17'd69936; step = 11'd762; end
      6'd7: begin base = 17'd70698; step = 11'd770; end
      6'd8: begin base = 17'd71468; step = 11'd778; end
      6'd9: begin base = 17'd72246; step = 11'd786; end
      6'd10: begin base = 17'd73032; step = 11'd796; end
      6'd11: begin base = 17'd73828; step = 11'd804; end
      6'd12: begin base = 17'd74632; step = 11'd812; end
      6'd13: begin base = 17'd75444; step = 11'd822; end
      6'd14: begin base = 17'd76266; step = 11'd830; end
      6'd15: begin base = 17'd77096; step = 11'd840; end
      6'd16: begin base = 17'd77936; step = 11'd849; end
      6'd17: begin base = 17'd78785; step = 11'd857; end
      6'd18: begin base = 17'd79642; step = 11'd868; end
      6'd19: begin base = 17'd80510; step = 11'd876; end
      6'd20: begin base = 17'd81386; step = 11'd887; end
      6'd21: begin base = 17'd82273; step = 11'd896; end
      6'd22: begin base = 17'd83169; step = 11'd905; end
      6'd23: begin base = 17'd84074; step = 11'd916; end
      6'd24: begin base = 17'd84990; step = 11'd925; end
      6'd25: begin base = 17'd85915; step = 11'd936; end
      6'd26: begin base = 17'd86851; step = 11'd945; end
      6'd27: begin base = 17'd87796; step = 11'd956; end
      6'd28: begin base = 17'd88752; step = 11'd967; end
      6'd29: begin base = 17'd89719; step = 11'd977; end
      6'd30: begin base = 17'd90696; step = 11'd988; end
      6'd31: begin base = 17'd91684; step = 11'd998; end
      6'd32: begin base = 17'd92682; step = 11'd1009; end
      6'd33: begin base = 17'd93691; step = 11'd1020; end
      6'd34: begin base = 17'd94711; step = 11'd1032; end
      6'd35: begin base = 17'd95743; step = 11'd1042; end
      6'd36: begin base = 17'd96785; step = 11'd1054; end
      6'd37: begin base = 17'd97839; step = 11'd1066; end
      6'd38: begin base = 17'd98905; step = 11'd1077; end
      6'd39: begin base = 17'd99982; step = 11'd1088; end
      6'd40: begin base = 17'd101070; step = 11'd1101; end
      6'd41: begin base = 17'd102171; step = 11'd1112; end
      6'd42: begin base = 17'd103283; step = 11'd1125; end
      6'd43: begin base = 17'd104408; step = 11'd1137; end
      6'd44: begin base = 17'd105545; step = 11'd1149; end
      6'd45: begin base = 17'd106694; step = 11'd1162; end
      6'd46: begin base = 17'd107856; step = 11'd1175; end
      6'd47: begin base = 17'd109031; step = 11'd1187; end
      6'd48: begin base = 17'd110218; step = 11'd1200; end
      6'd49: begin base = 17'd111418; step = 11'd1213; end
      6'd50: begin base = 17'd112631; step = 11'd1227; end
      6'd51: begin base = 17'd113858; step = 11'd1240; end
      6'd52: begin base = 17'd115098; step = 11'd1253; end
      6'd53: begin base = 17'd116351; step = 11'd1267; end
      6'd54: begin base = 17'd117618; step = 11'd1281; end
      6'd55: begin base = 17'd118899; step = 11'd1295; end
      6'd56: begin base = 17'd120194; step = 11'd1308; end
      6'd57: begin base = 17'd121502; step = 11'd1323; end
      6'd58: begin base = 17'd122825; step = 11'd1338; end
      6'd59: begin base = 17'd124163; step = 11'd1352; end
      6'd60: begin base = 17'd125515; step = 11'd1367; end
      6'd61: begin base = 17'd126882; step = 11'd1381; end
      6'd62: begin base = 17'd128263; step = 11'd1397; end
      6'd63: begin base = 17'd129660; step = 11'd1412; end
      default: begin base = 17'd65536; step = 11'd0; end
    endcase
  end

  logic [15:0] base_q;     // T[j] less 65536
  logic [10:0] step_q;
  logic [9:0]  remainder_q;
  logic [6:0]  whole_q;
  logic        exact_q;
  logic        underflow_q;

  always_ff @(posedge clk) begin
    base_q <= base[15:0];
    step_q <= step;
    remainder_q <= distance[9:0];
    whole_q <= whole;
    exact_q <= fraction == 16'd0;
    underflow_q <= underflow;
  end

  // STAGE 2: INTERPOLATION PRODUCT

  logic [20:0] slope;

  assign slope = step_q * remainder_q;

  logic [15:0] base2_q;
  logic [10:0] slope_q;
  logic [6:0]  whole2_q;
  logic        exact2_q;
  logic        underflow2_q;

  always_ff @(posedge clk) begin
    base2_q <= base_q;
    slope_q <= slope[20:10];
    whole2_q <= whole_q;
    exact2_q <= exact_q;
    underflow2_q <= underflow_q;
  end

  // STAGE 3: SUM AND PACK

  // y stays below 2^17, so its fraction is the sum of the low parts.
  logic [15:0] interpolated;

  assign interpolated = base2_q + {5'd0, slope_q};

  always_comb begin
    if (underflow2_q) begin
      result_exp = 8'd0;
      result_frac = 16'd0;
    end else if (exact2_q) begin
      result_exp = 8'd127 - {1'b0, whole2_q};
      result_frac = 16'd0;
    end else begin
      result_exp = 8'd126 - {1'b0, whole2_q};
      result_frac = interpolated;
    end
  end

endmodule
