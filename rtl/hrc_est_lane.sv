module hrc_est_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        div_q,
  input  logic [31:0] read_data,
  input  logic        word_load,
  input  logic        sample_select,
  input  logic        sample_advance,
  input  logic        product_enable,
  input  logic        product_select,
  input  logic        gain_accumulate,
  input  logic        skew_accumulate,
  input  logic        accumulate_start,
  input  logic signed [15:0] left_sample,
  input  logic signed [15:0] right_sample,
  output logic signed [15:0] sample_out,
  output logic [31:0] gain_sum,
  output logic [31:0] skew_sum
);

  localparam int NEIGHBOUR_WEIGHT = 181;
  localparam int NEIGHBOUR_SHIFT = 8;
  localparam int TRUNCATION = 6;

  logic word_clock;
  logic stream_clock;
  logic product_clock;
  logic gain_clock;
  logic skew_clock;

  logic [31:0] read_word;

  logic signed [16:0] neighbour_sum;
  logic signed [15:0] centre_delayed;
  logic signed [16:0] reconstruction;
  logic signed [15:0] centre_aligned;
  logic signed [11:0] error;
  logic signed [15:0] centre;
  logic signed [15:0] previous;

  logic signed [11:0] error_term;
  logic signed [10:0] level_term;
  logic signed [10:0] slope_term;
  logic signed [10:0] multiplier_operand;
  logic signed [22:0] product;

  // read word
  // keep this register beside the macro with no logic before it, because dout1 launches at the
  // falling edge and mode shift leaves it only half a scan_clk period.
  hrc_clock_gate u_gate_word_q (
    .clk     (clk),
    .enable  (div_q & word_load),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    read_word <= read_data;
  end

  // sample stream
  hrc_clock_gate u_gate_stream_q (
    .clk     (clk),
    .enable  (div_q & sample_advance),
    .scan_en (scan_en),
    .gclk    (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    if (sample_select) begin
      sample_out <= read_word[31:16];
    end else begin
      sample_out <= read_word[15:0];
    end
  end

  // reconstruction from the neighbours
  // left_sample and right_sample come straight from the neighbouring tiles' sample_out registers,
  // so this stage also carries the wire between tiles.
  always_ff @(posedge stream_clock) begin
    neighbour_sum <= 17'(left_sample) + 17'(right_sample);
    centre_delayed <= sample_out;
  end

  always_ff @(posedge stream_clock) begin
    reconstruction <= 17'((25'(neighbour_sum) * 25'(NEIGHBOUR_WEIGHT)) >>> NEIGHBOUR_SHIFT);
    centre_aligned <= centre_delayed;
  end

  // error against the reconstruction, truncated
  always_ff @(posedge stream_clock) begin
    error <= 12'((18'(centre_aligned) - 18'(reconstruction)) >>> TRUNCATION);
    centre <= centre_aligned;
    previous <= centre;
  end

  // operands
  // centre_aligned already holds y[n+1] while centre holds y[n] and previous y[n-1]
  always_ff @(posedge stream_clock) begin
    error_term <= error;
    level_term <= 11'(centre >>> TRUNCATION);
    slope_term <= 11'((17'(centre_aligned) - 17'(previous)) >>> TRUNCATION);
  end

  // gain then skew product
  hrc_clock_gate u_gate_product_q (
    .clk     (clk),
    .enable  (div_q & product_enable),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  assign multiplier_operand = product_select ? slope_term : level_term;

  always_ff @(posedge product_clock) begin
    product <= 23'(error_term) * 23'(multiplier_operand);
  end

  // accumulators
  hrc_clock_gate u_gate_gain_q (
    .clk     (clk),
    .enable  (div_q & gain_accumulate),
    .scan_en (scan_en),
    .gclk    (gain_clock)
  );

  hrc_clock_gate u_gate_skew_q (
    .clk     (clk),
    .enable  (div_q & skew_accumulate),
    .scan_en (scan_en),
    .gclk    (skew_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (accumulate_start) begin
      gain_sum <= 32'(product);
    end else begin
      gain_sum <= gain_sum + 32'(product);
    end
  end

  always_ff @(posedge skew_clock) begin
    if (accumulate_start) begin
      skew_sum <= 32'(product);
    end else begin
      skew_sum <= skew_sum + 32'(product);
    end
  end

endmodule
