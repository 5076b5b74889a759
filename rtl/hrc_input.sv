module hrc_input
  import hrc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic clear,
  input  logic [ADC_WIDTH-1:0] adc_sample,
  input  logic adc_valid,
  input  logic signed [ADC_WIDTH-1:0] offset,
  output logic signed [ADC_WIDTH-1:0] sample,
  output logic sample_valid
);

  localparam logic signed [ADC_WIDTH:0] LIMIT = (11'sd1 <<< (ADC_WIDTH - 1)) - 11'sd1;

  logic signed [ADC_WIDTH-1:0] port_sample;
  logic port_valid;
  logic signed [ADC_WIDTH:0] difference;
  logic signed [ADC_WIDTH-1:0] corrected;
  logic clk_sample;

  // s0 port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sample <= '0;
      port_valid <= 1'b0;
    end else if (clear) begin
      port_sample <= '0;
      port_valid <= 1'b0;
    end else begin
      port_sample <= adc_sample;
      port_valid <= adc_valid;
    end
  end

  // s1 offset removal
  assign difference = (ADC_WIDTH + 1)'(prefix_sum(48'(port_sample), ~48'(offset), 1'b1));

  always_comb begin
    if (difference > LIMIT) begin
      corrected = LIMIT[ADC_WIDTH-1:0];
    end else if (difference < -LIMIT) begin
      corrected = -LIMIT[ADC_WIDTH-1:0];
    end else begin
      corrected = difference[ADC_WIDTH-1:0];
    end
  end

  hrc_clock_gate u_gate_sample_s (
    .clk(clk),
    .enable(port_valid | clear),
    .scan_en(scan_en),
    .gclk(clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (clear) begin
      sample <= '0;
    end else begin
      sample <= corrected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= port_valid & ~clear;
    end
  end

endmodule
