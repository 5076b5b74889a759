module hrc_rotator
  import hrc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic clear,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] samples,
  input  logic [LANES-1:0] sample_valid,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_i,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_q,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q,
  output logic out_valid
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 4;
  localparam int ROWS = WEIGHT_WIDTH + 1;
  localparam int TILE_ROWS = 3;
  localparam int DROP = 10;

  localparam logic [SUM_WIDTH-1:0] LANE_CONSTANT =
    (SUM_WIDTH'(1) << (SAMPLE_WIDTH - 1)) + (SUM_WIDTH'(1) << (WEIGHT_WIDTH - 1)) - (SUM_WIDTH'(1) << (PRODUCT_WIDTH - 1));
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'((1 << (DROP - 1)) - 1);

  // baugh-wooley row i of y * w, sign row and sign column inverted
  function automatic logic [PRODUCT_WIDTH-1:0] product_row(
    input logic [SAMPLE_WIDTH-1:0] y,
    input logic [WEIGHT_WIDTH-1:0] w,
    input int i
  );
    logic [PRODUCT_WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < SAMPLE_WIDTH; j++) begin
      row[i+j] = (w[i] & y[j]) ^ ((i == WEIGHT_WIDTH - 1) != (j == SAMPLE_WIDTH - 1));
    end
    return row;
  endfunction

  logic product_valid;
  logic saved_valid;
  logic row_valid;
  logic [1:0][SUM_WIDTH-1:0] product_i [LANES];
  logic [1:0][SUM_WIDTH-1:0] product_q [LANES];
  logic [SUM_WIDTH-1:0] row_sum_i [TILE_ROWS];
  logic [SUM_WIDTH-1:0] row_sum_q [TILE_ROWS];

  // s4 products in carry-save form, one tile per lane. The rows and the
  // constant are summed at the full sum width, so the two halves add up to
  // the product modulo 2^SUM_WIDTH and need no sign extension later.
  for (genvar p = 0; p < LANES; p++) begin : gen_lane
    logic [ROWS-1:0][SUM_WIDTH-1:0] rows_i;
    logic [ROWS-1:0][SUM_WIDTH-1:0] rows_q;
    logic [1:0][SUM_WIDTH-1:0] tree_i;
    logic [1:0][SUM_WIDTH-1:0] tree_q;
    logic [1:0][SUM_WIDTH-1:0] saved_i;
    logic [1:0][SUM_WIDTH-1:0] saved_q;
    logic clk_product;

    for (genvar i = 0; i < WEIGHT_WIDTH; i++) begin : gen_row
      assign rows_i[i] = SUM_WIDTH'(product_row(samples[p], weight_i[p], i));
      assign rows_q[i] = SUM_WIDTH'(product_row(samples[p], weight_q[p], i));
    end

    assign rows_i[ROWS-1] = LANE_CONSTANT;
    assign rows_q[ROWS-1] = LANE_CONSTANT;

    hrc_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(SUM_WIDTH)
    ) u_tree_i (
      .rows(rows_i),
      .result(tree_i)
    );

    hrc_csa_tree #(
      .ROWS(ROWS),
      .WIDTH(SUM_WIDTH)
    ) u_tree_q (
      .rows(rows_q),
      .result(tree_q)
    );

    hrc_clock_gate u_gate_product_s (
      .clk(clk),
      .enable(sample_valid[p] | clear),
      .scan_en(scan_en),
      .gclk(clk_product)
    );

    always_ff @(posedge clk_product or negedge rst_n) begin
      if (!rst_n) begin
        saved_i <= '0;
        saved_q <= '0;
      end else if (clear) begin
        saved_i <= '0;
        saved_q <= '0;
      end else begin
        saved_i <= tree_i;
        saved_q <= tree_q;
      end
    end

    assign product_i[p] = saved_i;
    assign product_q[p] = saved_q;
  end

  // s5 carry-save sum of each tile row, lane p in row p / 3, s6 resolved
  for (genvar r = 0; r < TILE_ROWS; r++) begin : gen_tile_row
    localparam int FIRST = 3 * r;
    localparam int TERMS = 7;
    logic [TERMS-1:0][SUM_WIDTH-1:0] terms_i;
    logic [TERMS-1:0][SUM_WIDTH-1:0] terms_q;
    logic [1:0][SUM_WIDTH-1:0] tree_i;
    logic [1:0][SUM_WIDTH-1:0] tree_q;
    logic [1:0][SUM_WIDTH-1:0] saved_i;
    logic [1:0][SUM_WIDTH-1:0] saved_q;
    logic [SUM_WIDTH-1:0] sum_i;
    logic [SUM_WIDTH-1:0] sum_q;
    logic clk_saved;
    logic clk_row;

    for (genvar l = 0; l < 3; l++) begin : gen_term
      if (FIRST + l < LANES) begin : gen_lane_term
        assign terms_i[2*l] = product_i[FIRST+l][0];
        assign terms_i[2*l+1] = product_i[FIRST+l][1];
        assign terms_q[2*l] = product_q[FIRST+l][0];
        assign terms_q[2*l+1] = product_q[FIRST+l][1];
      end else begin : gen_no_term
        assign terms_i[2*l] = '0;
        assign terms_i[2*l+1] = '0;
        assign terms_q[2*l] = '0;
        assign terms_q[2*l+1] = '0;
      end
    end

    // the short row carries the rounding constant of the final sum
    if (FIRST + 2 < LANES) begin : gen_full
      assign terms_i[TERMS-1] = '0;
      assign terms_q[TERMS-1] = '0;
    end else begin : gen_short
      assign terms_i[TERMS-1] = ROUNDING;
      assign terms_q[TERMS-1] = ROUNDING;
    end

    hrc_csa_tree #(
      .ROWS(TERMS),
      .WIDTH(SUM_WIDTH)
    ) u_tree_i (
      .rows(terms_i),
      .result(tree_i)
    );

    hrc_csa_tree #(
      .ROWS(TERMS),
      .WIDTH(SUM_WIDTH)
    ) u_tree_q (
      .rows(terms_q),
      .result(tree_q)
    );

    hrc_clock_gate u_gate_saved_s (
      .clk(clk),
      .enable(product_valid | clear),
      .scan_en(scan_en),
      .gclk(clk_saved)
    );

    always_ff @(posedge clk_saved or negedge rst_n) begin
      if (!rst_n) begin
        saved_i <= '0;
        saved_q <= '0;
      end else if (clear) begin
        saved_i <= '0;
        saved_q <= '0;
      end else begin
        saved_i <= tree_i;
        saved_q <= tree_q;
      end
    end

    hrc_clock_gate u_gate_row_s (
      .clk(clk),
      .enable(saved_valid | clear),
      .scan_en(scan_en),
      .gclk(clk_row)
    );

    always_ff @(posedge clk_row or negedge rst_n) begin
      if (!rst_n) begin
        sum_i <= '0;
        sum_q <= '0;
      end else if (clear) begin
        sum_i <= '0;
        sum_q <= '0;
      end else begin
        sum_i <= SUM_WIDTH'(prefix_sum(48'(saved_i[0]), 48'(saved_i[1]), 1'b0));
        sum_q <= SUM_WIDTH'(prefix_sum(48'(saved_q[0]), 48'(saved_q[1]), 1'b0));
      end
    end

    assign row_sum_i[r] = sum_i;
    assign row_sum_q[r] = sum_q;
  end

  // s7 final sum at the elbow, rounded and saturated
  logic [SUM_WIDTH-1:0] final_sum_i;
  logic [SUM_WIDTH-1:0] final_carry_i;
  logic [SUM_WIDTH-1:0] final_sum_q;
  logic [SUM_WIDTH-1:0] final_carry_q;
  logic signed [SUM_WIDTH-1:0] low_i;
  logic signed [SUM_WIDTH-1:0] high_i;
  logic signed [SUM_WIDTH-1:0] low_q;
  logic signed [SUM_WIDTH-1:0] high_q;
  logic clk_final;

  assign final_sum_i = row_sum_i[0] ^ row_sum_i[1] ^ row_sum_i[2];
  assign final_carry_i = ((row_sum_i[0] & row_sum_i[1]) | (row_sum_i[0] & row_sum_i[2]) | (row_sum_i[1] & row_sum_i[2])) << 1;
  assign final_sum_q = row_sum_q[0] ^ row_sum_q[1] ^ row_sum_q[2];
  assign final_carry_q = ((row_sum_q[0] & row_sum_q[1]) | (row_sum_q[0] & row_sum_q[2]) | (row_sum_q[1] & row_sum_q[2])) << 1;

  assign low_i = SUM_WIDTH'(prefix_sum(48'(final_sum_i), 48'(final_carry_i), 1'b0));
  assign high_i = SUM_WIDTH'(prefix_sum(48'(final_sum_i), 48'(final_carry_i), 1'b1));
  assign low_q = SUM_WIDTH'(prefix_sum(48'(final_sum_q), 48'(final_carry_q), 1'b0));
  assign high_q = SUM_WIDTH'(prefix_sum(48'(final_sum_q), 48'(final_carry_q), 1'b1));

  hrc_clock_gate u_gate_final_s (
    .clk(clk),
    .enable(row_valid | clear),
    .scan_en(scan_en),
    .gclk(clk_final)
  );

  always_ff @(posedge clk_final or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (clear) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= round_select(48'(low_i), 48'(high_i), DROP, SAMPLE_WIDTH);
      out_q <= round_select(48'(low_q), 48'(high_q), DROP, SAMPLE_WIDTH);
    end
  end

  // valid bits, lane 0 stands for all lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      saved_valid <= 1'b0;
      row_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      product_valid <= 1'b0;
      saved_valid <= 1'b0;
      row_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid[0];
      saved_valid <= product_valid;
      row_valid <= saved_valid;
      out_valid <= row_valid;
    end
  end

endmodule
