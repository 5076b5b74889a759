module hrc_bank
  import hrc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TAPS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic div_h,
  input  logic rst_s_n,
  input  logic rst_h_n,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  input  logic offset_write,
  input  logic weight_write,
  input  logic [TAPS-1:0] tap_write,
  input  logic estimator_write,
  input  logic [1:0] estimator_index,
  input  logic [TAP_WIDTH-1:0] estimator_value,
  input  logic offset_load,
  input  logic tap_load,
  input  logic weight_load,
  output logic [ADC_WIDTH-1:0] offset_shadow,
  output logic [WEIGHT_WIDTH-1:0] weight_i_shadow,
  output logic [WEIGHT_WIDTH-1:0] weight_q_shadow,
  output logic [TAPS-1:0][TAP_WIDTH-1:0] tap_shadow,
  output logic [ADC_WIDTH-1:0] offset_active,
  output logic [WEIGHT_WIDTH-1:0] weight_i_active,
  output logic [WEIGHT_WIDTH-1:0] weight_q_active,
  output logic [TAPS-1:0][TAP_WIDTH-1:0] tap_active
);

  // the estimator and the fir are built for three taps alone
  if (TAPS != 3) begin : gen_taps_check
    $error("only TAPS = 3 is supported");
  end

  // byte lanes of one register field at bit offset low
  function automatic logic [15:0] merge(
    input logic [15:0] previous,
    input int low,
    input int width
  );
    logic [15:0] merged;
    merged = previous;
    for (int b = 0; b < width; b++) begin
      if (write_strobe[(low + b) / 8]) begin
        merged[b] = write_data[low + b];
      end
    end
    return merged;
  endfunction

  logic clk_offset_h;
  logic clk_weight_h;
  logic clk_tap_h;
  logic clk_offset_s;
  logic clk_weight_s;
  logic clk_tap_s;

  // shadow copies
  hrc_clock_gate u_gate_offset_h (
    .clk(clk),
    .enable(div_h & offset_write),
    .scan_en(scan_en),
    .gclk(clk_offset_h)
  );

  always_ff @(posedge clk_offset_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      offset_shadow <= '0;
    end else begin
      offset_shadow <= ADC_WIDTH'(merge(16'(offset_shadow), 0, ADC_WIDTH));
    end
  end

  hrc_clock_gate u_gate_weight_h (
    .clk(clk),
    .enable(div_h & weight_write),
    .scan_en(scan_en),
    .gclk(clk_weight_h)
  );

  always_ff @(posedge clk_weight_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      weight_i_shadow <= weight_i_nominal(LANE);
      weight_q_shadow <= weight_q_nominal(LANE);
    end else begin
      weight_i_shadow <= WEIGHT_WIDTH'(merge(16'(weight_i_shadow), 0, WEIGHT_WIDTH));
      weight_q_shadow <= WEIGHT_WIDTH'(merge(16'(weight_q_shadow), 16, WEIGHT_WIDTH));
    end
  end

  // the estimator keeps its write high for a whole clk_q cycle, so the
  // shadow takes the same value on two clk_h edges.
  hrc_clock_gate u_gate_tap_h (
    .clk(clk),
    .enable(div_h & ((|tap_write) | estimator_write)),
    .scan_en(scan_en),
    .gclk(clk_tap_h)
  );

  always_ff @(posedge clk_tap_h or negedge rst_h_n) begin
    if (!rst_h_n) begin
      tap_shadow <= '0;
      tap_shadow[1] <= TAP_UNITY;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (estimator_write && estimator_index == 2'(k)) begin
          tap_shadow[k] <= estimator_value;
        end else if (tap_write[k]) begin
          tap_shadow[k] <= TAP_WIDTH'(merge(16'(tap_shadow[k]), 0, TAP_WIDTH));
        end
      end
    end
  end

  // active copies, loaded by the staged swap strobes
  hrc_clock_gate u_gate_offset_s (
    .clk(clk),
    .enable(offset_load),
    .scan_en(scan_en),
    .gclk(clk_offset_s)
  );

  always_ff @(posedge clk_offset_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      offset_active <= '0;
    end else begin
      offset_active <= offset_shadow;
    end
  end

  hrc_clock_gate u_gate_tap_s (
    .clk(clk),
    .enable(tap_load),
    .scan_en(scan_en),
    .gclk(clk_tap_s)
  );

  always_ff @(posedge clk_tap_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      tap_active <= '0;
      tap_active[1] <= TAP_UNITY;
    end else begin
      tap_active <= tap_shadow;
    end
  end

  hrc_clock_gate u_gate_weight_s (
    .clk(clk),
    .enable(weight_load),
    .scan_en(scan_en),
    .gclk(clk_weight_s)
  );

  always_ff @(posedge clk_weight_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      weight_i_active <= weight_i_nominal(LANE);
      weight_q_active <= weight_q_nominal(LANE);
    end else begin
      weight_i_active <= weight_i_shadow;
      weight_q_active <= weight_q_shadow;
    end
  end

endmodule
