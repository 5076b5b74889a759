module hrc_halfband
  import hrc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic div_h,
  input  logic rst_s_n,
  input  logic rst_h_n,
  input  logic clear_s,
  input  logic clear_h,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  input  logic in_valid,
  output logic signed [IQ_WIDTH-1:0] iq_i,
  output logic signed [IQ_WIDTH-1:0] iq_q,
  output logic iq_valid
);

  localparam int EVEN_TAPS = 2 * HALFBAND_PAIRS;
  localparam int WINDOW = 2 * EVEN_TAPS - 1;
  localparam int PRESUM_WIDTH = SAMPLE_WIDTH + 1;
  localparam int WIDTH = 34;
  localparam int DROP = 17;
  localparam int DIGIT_SPAN = 16;

  function automatic int digit_count();
    int count;
    count = 0;
    for (int m = 0; m < HALFBAND_PAIRS; m++) begin
      for (int s = 0; s < DIGIT_SPAN; s++) begin
        if (csd_digit(halfband_side(m), s) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int row_index(input int pair, input int position);
    int index;
    index = 0;
    for (int m = 0; m < HALFBAND_PAIRS; m++) begin
      for (int s = 0; s < DIGIT_SPAN; s++) begin
        if ((m < pair || (m == pair && s < position)) && csd_digit(halfband_side(m), s) != 0) begin
          index++;
        end
      end
    end
    return index;
  endfunction

  // every row enters the tree as an unsigned pattern with its sign bit
  // flipped. the sign weights, the +1 of each negated row and the rounding
  // offset 2^(DROP-1) - 1 all collect in one constant row.
  function automatic logic [WIDTH-1:0] row_constant();
    longint total;
    total = 0;
    for (int m = 0; m < HALFBAND_PAIRS; m++) begin
      for (int s = 0; s < DIGIT_SPAN; s++) begin
        if (csd_digit(halfband_side(m), s) > 0) begin
          total = total - (longint'(1) << (PRESUM_WIDTH - 1 + s));
        end else if (csd_digit(halfband_side(m), s) < 0) begin
          total = total + (longint'(1) << s) - (longint'(1) << (PRESUM_WIDTH - 1 + s));
        end
      end
    end
    total = total - (longint'(1) << (SAMPLE_WIDTH - 1 + HALFBAND_CENTRE_SHIFT));
    total = total + (longint'(1) << (DROP - 1)) - 1;
    return total[WIDTH-1:0];
  endfunction

  localparam int ROWS = digit_count() + 2;

  logic signed [SAMPLE_WIDTH-1:0] pair_i;
  logic signed [SAMPLE_WIDTH-1:0] pair_q;
  logic pair_valid;
  logic [4:0] run;
  logic window_ready;
  logic window_valid;
  logic signed [SAMPLE_WIDTH-1:0] even_i [EVEN_TAPS-1];
  logic signed [SAMPLE_WIDTH-1:0] even_q [EVEN_TAPS-1];
  logic signed [PRESUM_WIDTH-1:0] presum_i [HALFBAND_PAIRS];
  logic signed [PRESUM_WIDTH-1:0] presum_q [HALFBAND_PAIRS];
  logic signed [SAMPLE_WIDTH-1:0] odd_i [HALFBAND_PAIRS];
  logic signed [SAMPLE_WIDTH-1:0] odd_q [HALFBAND_PAIRS];
  logic signed [IQ_WIDTH-1:0] filtered_i;
  logic signed [IQ_WIDTH-1:0] filtered_q;
  logic clk_pair;
  logic clk_line;
  logic clk_output;

  // older sample of each pair, held for one clk_s cycle
  hrc_clock_gate u_gate_pair_s (
    .clk(clk),
    .enable(in_valid | clear_s),
    .scan_en(scan_en),
    .gclk(clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_s_n) begin
    if (!rst_s_n) begin
      pair_i <= '0;
      pair_q <= '0;
    end else if (clear_s) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= in_i;
      pair_q <= in_q;
    end
  end

  // run of valid samples ahead of the one at the input
  always_ff @(posedge clk or negedge rst_s_n) begin
    if (!rst_s_n) begin
      pair_valid <= 1'b0;
      run <= '0;
    end else if (clear_s) begin
      pair_valid <= 1'b0;
      run <= '0;
    end else begin
      pair_valid <= in_valid;
      if (!in_valid) begin
        run <= '0;
      end else if (run < 5'(WINDOW - 1)) begin
        run <= run + 5'd1;
      end
    end
  end

  assign window_ready = in_valid & (run == 5'(WINDOW - 1));

  // h1 delay line, two samples per clk_h cycle. the symmetric pairs are added
  // on the way in, from the line as it will be after this shift, which takes
  // a carry-propagate add out of h2. the oldest even sample is only needed
  // in that sum and is not kept.
  hrc_clock_gate u_gate_line_h (
    .clk(clk),
    .enable(div_h & (in_valid | pair_valid | clear_h)),
    .scan_en(scan_en),
    .gclk(clk_line)
  );

  always_ff @(posedge clk_line or negedge rst_h_n) begin
    if (!rst_h_n) begin
      for (int m = 0; m < EVEN_TAPS - 1; m++) begin
        even_i[m] <= '0;
        even_q[m] <= '0;
      end
      for (int m = 0; m < HALFBAND_PAIRS; m++) begin
        odd_i[m] <= '0;
        odd_q[m] <= '0;
        presum_i[m] <= '0;
        presum_q[m] <= '0;
      end
    end else if (clear_h) begin
      for (int m = 0; m < EVEN_TAPS - 1; m++) begin
        even_i[m] <= '0;
        even_q[m] <= '0;
      end
      for (int m = 0; m < HALFBAND_PAIRS; m++) begin
        odd_i[m] <= '0;
        odd_q[m] <= '0;
        presum_i[m] <= '0;
        presum_q[m] <= '0;
      end
    end else begin
      even_i[0] <= in_i;
      even_q[0] <= in_q;
      odd_i[0] <= pair_i;
      odd_q[0] <= pair_q;
      for (int m = 1; m < EVEN_TAPS - 1; m++) begin
        even_i[m] <= even_i[m-1];
        even_q[m] <= even_q[m-1];
      end
      for (int m = 1; m < HALFBAND_PAIRS; m++) begin
        odd_i[m] <= odd_i[m-1];
        odd_q[m] <= odd_q[m-1];
      end
      presum_i[0] <= PRESUM_WIDTH'(prefix_sum(48'(in_i), 48'(even_i[EVEN_TAPS-2]), 1'b0));
      presum_q[0] <= PRESUM_WIDTH'(prefix_sum(48'(in_q), 48'(even_q[EVEN_TAPS-2]), 1'b0));
      for (int m = 1; m < HALFBAND_PAIRS; m++) begin
        presum_i[m] <= PRESUM_WIDTH'(prefix_sum(48'(even_i[m-1]), 48'(even_i[EVEN_TAPS-2-m]), 1'b0));
        presum_q[m] <= PRESUM_WIDTH'(prefix_sum(48'(even_q[m-1]), 48'(even_q[EVEN_TAPS-2-m]), 1'b0));
      end
    end
  end

  // h2 filter, pair sums and the centre tap as shift-and-add rows
  for (genvar c = 0; c < 2; c++) begin : gen_channel
    logic signed [SAMPLE_WIDTH-1:0] centre;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [1:0][WIDTH-1:0] partial;
    logic signed [WIDTH-1:0] low;
    logic signed [WIDTH-1:0] high;
    logic signed [IQ_WIDTH-1:0] rounded;

    for (genvar m = 0; m < HALFBAND_PAIRS; m++) begin : gen_pair
      logic signed [PRESUM_WIDTH-1:0] presum;

      if (c == 0) begin : gen_i
        assign presum = presum_i[m];
      end else begin : gen_q
        assign presum = presum_q[m];
      end

      for (genvar s = 0; s < DIGIT_SPAN; s++) begin : gen_digit
        localparam int DIGIT = csd_digit(halfband_side(m), s);
        localparam int INDEX = row_index(m, s);
        if (DIGIT > 0) begin : gen_add
          assign rows[INDEX] = WIDTH'({~presum[PRESUM_WIDTH-1], presum[PRESUM_WIDTH-2:0]}) << s;
        end else if (DIGIT < 0) begin : gen_subtract
          assign rows[INDEX] = WIDTH'({presum[PRESUM_WIDTH-1], ~presum[PRESUM_WIDTH-2:0]}) << s;
        end
      end
    end

    if (c == 0) begin : gen_centre_i
      assign centre = odd_i[HALFBAND_PAIRS-1];
    end else begin : gen_centre_q
      assign centre = odd_q[HALFBAND_PAIRS-1];
    end

    assign rows[ROWS-2] = WIDTH'({~centre[SAMPLE_WIDTH-1], centre[SAMPLE_WIDTH-2:0]}) << HALFBAND_CENTRE_SHIFT;
    assign rows[ROWS-1] = row_constant();

    hrc_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows(rows),
      .result(partial)
    );

    assign low = WIDTH'(prefix_sum(48'(partial[0]), 48'(partial[1]), 1'b0));
    assign high = WIDTH'(prefix_sum(48'(partial[0]), 48'(partial[1]), 1'b1));
    assign rounded = IQ_WIDTH'(round_select(48'(low), 48'(high), DROP, IQ_WIDTH));

    if (c == 0) begin : gen_out_i
      assign filtered_i = rounded;
    end else begin : gen_out_q
      assign filtered_q = rounded;
    end
  end

  // h2 port registers, zero while the window is not valid
  hrc_clock_gate u_gate_output_h (
    .clk(clk),
    .enable(div_h & (window_ready | window_valid | iq_valid | clear_h)),
    .scan_en(scan_en),
    .gclk(clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_h_n) begin
    if (!rst_h_n) begin
      window_valid <= 1'b0;
      iq_valid <= 1'b0;
      iq_i <= '0;
      iq_q <= '0;
    end else if (clear_h) begin
      window_valid <= 1'b0;
      iq_valid <= 1'b0;
      iq_i <= '0;
      iq_q <= '0;
    end else begin
      window_valid <= window_ready;
      iq_valid <= window_valid;
      iq_i <= window_valid ? filtered_i : '0;
      iq_q <= window_valid ? filtered_q : '0;
    end
  end

endmodule
