module hrc_fdfir
  import hrc_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic clear,
  input  logic signed [ADC_WIDTH-1:0] sample_in,
  input  logic sample_valid_in,
  input  logic [TAPS-1:0][TAP_WIDTH-1:0] taps,
  output logic signed [SAMPLE_WIDTH-1:0] sample_out,
  output logic sample_valid_out
);

  // the estimator and the fir are built for three taps alone
  if (TAPS != 3) begin : gen_taps_check
    $error("only TAPS = 3 is supported");
  end

  localparam int WIDTH = TAP_WIDTH + ADC_WIDTH + 2;
  localparam int DIGITS = ADC_WIDTH / 2;
  localparam int ROWS = TAPS * (DIGITS + 1) + 1;
  localparam int DROP = 4;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'((1 << (DROP - 1)) - 1);

  logic [TAPS-1:0][ADC_WIDTH-1:0] window;
  logic [TAPS-2:0][ADC_WIDTH-1:0] history;
  logic [TAPS-2:0] history_valid;
  logic window_valid;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0] partial;
  logic [1:0][WIDTH-1:0] partial_q;
  logic partial_valid;
  logic signed [WIDTH-1:0] low;
  logic signed [WIDTH-1:0] high;
  logic clk_history;
  logic clk_partial;
  logic clk_sum;

  // radix-4 booth digit j of x selects 0, h or 2h, inverted for a negative
  // digit. The row is sign-extended to the full width, and the +1 of the
  // negation goes into a correction row.
  function automatic logic [WIDTH-1:0] booth_row(
    input logic [ADC_WIDTH-1:0] x,
    input logic [TAP_WIDTH-1:0] h,
    input int j
  );
    logic low;
    logic one;
    logic two;
    logic negative;
    logic [WIDTH-1:0] multiple;
    low = (j == 0) ? 1'b0 : x[2*j-1];
    one = x[2*j] ^ low;
    two = (x[2*j+1] & ~x[2*j] & ~low) | (~x[2*j+1] & x[2*j] & low);
    negative = x[2*j+1];
    multiple = ({WIDTH{one}} & WIDTH'(signed'(h))) | ({WIDTH{two}} & (WIDTH'(signed'(h)) << 1));
    multiple = multiple ^ {WIDTH{negative}};
    return multiple << (2 * j);
  endfunction

  function automatic logic [WIDTH-1:0] booth_correction(
    input logic [ADC_WIDTH-1:0] x
  );
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < DIGITS; j++) begin
      row[2*j] = x[2*j+1];
    end
    return row;
  endfunction

  // delay line, window[0] is x[n+1]
  hrc_clock_gate u_gate_history_s (
    .clk(clk),
    .enable(sample_valid_in | clear),
    .scan_en(scan_en),
    .gclk(clk_history)
  );

  always_ff @(posedge clk_history or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (clear) begin
      history <= '0;
    end else begin
      history[0] <= sample_in;
      for (int k = 1; k < TAPS - 1; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (clear) begin
      history_valid <= '0;
    end else begin
      history_valid[0] <= sample_valid_in;
      for (int k = 1; k < TAPS - 1; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  assign window = {history, sample_in};
  assign window_valid = sample_valid_in & (&history_valid);

  // s2 partial products of every tap, in carry-save form
  for (genvar k = 0; k < TAPS; k++) begin : gen_tap
    for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
      assign rows[k*(DIGITS+1)+j] = booth_row(window[k], taps[k], j);
    end
    assign rows[k*(DIGITS+1)+DIGITS] = booth_correction(window[k]);
  end

  assign rows[ROWS-1] = ROUNDING;

  hrc_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .result(partial)
  );

  hrc_clock_gate u_gate_partial_s (
    .clk(clk),
    .enable(window_valid | clear),
    .scan_en(scan_en),
    .gclk(clk_partial)
  );

  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
    end else if (clear) begin
      partial_q <= '0;
    end else begin
      partial_q <= partial;
    end
  end

  // s3 tap sum, rounded and saturated
  assign low = WIDTH'(prefix_sum(48'(partial_q[0]), 48'(partial_q[1]), 1'b0));
  assign high = WIDTH'(prefix_sum(48'(partial_q[0]), 48'(partial_q[1]), 1'b1));

  hrc_clock_gate u_gate_sum_s (
    .clk(clk),
    .enable(partial_valid | clear),
    .scan_en(scan_en),
    .gclk(clk_sum)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sample_out <= '0;
    end else if (clear) begin
      sample_out <= '0;
    end else begin
      sample_out <= round_select(48'(low), 48'(high), DROP, SAMPLE_WIDTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      sample_valid_out <= 1'b0;
    end else if (clear) begin
      partial_valid <= 1'b0;
      sample_valid_out <= 1'b0;
    end else begin
      partial_valid <= window_valid;
      sample_valid_out <= partial_valid;
    end
  end

endmodule
