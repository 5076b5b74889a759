package hrc_pkg;

  localparam int LANES = 8;
  localparam int ADC_WIDTH = 10;
  localparam int TAP_WIDTH = 12;
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 10;
  localparam int IQ_WIDTH = 14;

  localparam logic [31:0] BLOCK_ID = 32'h4852_4301;

  // nominal coefficients
  localparam logic signed [TAP_WIDTH-1:0] TAP_UNITY = 12'sd1024;

  function automatic logic signed [WEIGHT_WIDTH-1:0] weight_i_nominal(input int lane);
    case (lane)
      0: return 10'sd256;
      1: return 10'sd181;
      3: return -10'sd181;
      4: return -10'sd256;
      5: return -10'sd181;
      7: return 10'sd181;
      default: return 10'sd0;
    endcase
  endfunction

  function automatic logic signed [WEIGHT_WIDTH-1:0] weight_q_nominal(input int lane);
    case (lane)
      1: return -10'sd181;
      2: return -10'sd256;
      3: return -10'sd181;
      5: return 10'sd181;
      6: return 10'sd256;
      7: return 10'sd181;
      default: return 10'sd0;
    endcase
  endfunction

  // half-band taps hb[0], hb[2] .. hb[8], mirrored about hb[9]
  localparam int HALFBAND_PAIRS = 5;
  function automatic int halfband_side(input int pair);
    case (pair)
      0: return 9;
      1: return -158;
      2: return 743;
      3: return -2444;
      default: return 10042;
    endcase
  endfunction

  localparam int HALFBAND_CENTRE_SHIFT = 14;

  localparam int STEP_GAIN_RESET = 15;
  localparam int STEP_DELAY_RESET = 12;

  // canonical signed digit of a constant at one bit position: -1, 0 or 1
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      if (rest % 2 != 0) begin
        digit = 2 - (((rest % 4) + 4) % 4);
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  // rounds half away from zero and saturates symmetrically. the caller passes
  // the sum twice, as v + 2^(drop-1) - 1 and as v + 2^(drop-1). the first one
  // shifted down is the result for v < 0 and the second one for v >= 0, so
  // each needs a clamp on one side only and no magnitude is taken.
  function automatic logic signed [SAMPLE_WIDTH-1:0] round_select(
    input logic signed [47:0] low,
    input logic signed [47:0] high,
    input int drop,
    input int width
  );
    logic negative;
    logic signed [47:0] limit;
    logic signed [47:0] below;
    logic signed [47:0] above;
    negative = (high >>> (drop - 1)) < 48'sd1;
    limit = (48'sd1 <<< (width - 1)) - 48'sd1;
    below = low >>> drop;
    above = high >>> drop;
    if (below < -limit) begin
      below = -limit;
    end
    if (above > limit) begin
      above = limit;
    end
    return negative ? below[SAMPLE_WIDTH-1:0] : above[SAMPLE_WIDTH-1:0];
  endfunction

  // a + b + carry_in with a kogge-stone carry prefix. a plain + left the
  // choice of adder to the mapper, which built ripple chains that did not fit
  // a clk_s stage.
  function automatic logic [47:0] prefix_sum(
    input logic [47:0] a,
    input logic [47:0] b,
    input logic carry_in
  );
    logic [47:0] carry_generate;
    logic [47:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int span = 1; span < 48; span = span * 2) begin
      for (int i = 47; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    return (a ^ b) ^ {carry_generate[46:0], carry_in};
  endfunction

endpackage
