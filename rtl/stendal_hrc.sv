module stendal_hrc
  import hrc_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic clk_s,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [LANES*ADC_WIDTH-1:0] adc_data,
  input  logic adc_valid,

  output logic [IQ_WIDTH-1:0] iq_i,
  output logic [IQ_WIDTH-1:0] iq_q,
  output logic iq_valid,
  output logic phase_h,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // the estimator and the fir are built for three taps alone
  if (TAPS != 3) begin : gen_taps_check
    $error("only TAPS = 3 is supported");
  end

  logic clk_root;
  logic div_h;
  logic div_l;
  logic div_q;
  logic rst_s_n;
  logic rst_h_n;
  logic rst_q_n;
  logic dp_clear_s;
  logic dp_clear_h;
  logic cal_clear;

  logic dp_reset;
  logic cal_reset;
  logic auto_mode;
  logic cal_enable;
  logic [4:0] gain_shift;
  logic [4:0] delay_shift;

  logic sw_pending;
  logic tap_pending;
  logic offset_load;
  logic tap_load;
  logic weight_load;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [LANES-1:0] offset_write;
  logic [LANES-1:0] weight_write;
  logic [LANES-1:0][TAPS-1:0] tap_write;

  logic [LANES-1:0][ADC_WIDTH-1:0] offset_shadow;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_i_shadow;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_q_shadow;
  logic [LANES-1:0][TAPS-1:0][TAP_WIDTH-1:0] tap_shadow;
  logic [LANES-1:0][ADC_WIDTH-1:0] offset_active;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_i_active;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_q_active;
  logic [LANES-1:0][TAPS-1:0][TAP_WIDTH-1:0] tap_active;

  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fir_sample;
  logic [LANES-1:0] fir_valid;
  logic signed [SAMPLE_WIDTH-1:0] rotator_i;
  logic signed [SAMPLE_WIDTH-1:0] rotator_q;
  logic rotator_valid;

  logic capture_enable;
  logic capture_write_enable;
  logic [7:0] capture_write_address;
  logic capture_read_enable;
  logic [7:0] capture_read_address;
  logic word_load;
  logic sample_select;
  logic sample_advance;
  logic product_enable;
  logic product_select;
  logic gain_accumulate;
  logic skew_accumulate;
  logic accumulate_start;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] estimator_sample;
  logic [LANES-1:0][31:0] gain_sum;
  logic [LANES-1:0][31:0] skew_sum;
  logic [LANES-1:0] estimator_tap_write;
  logic [1:0] estimator_tap_index;
  logic [TAP_WIDTH-1:0] estimator_tap_value;
  logic estimator_swap_request;
  logic tap_owner;
  logic [1:0] estimator_state;
  logic window_full;
  logic [15:0] update_count;
  logic [LANES-1:0][TAP_WIDTH-1:0] gain_estimate;
  logic [LANES-1:0][TAP_WIDTH-1:0] delay_estimate;

  // scan chains are stitched after placement
  assign scan_out = '0;

  hrc_clocks u_clocks (
    .clk_s(clk_s),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .dp_reset(dp_reset),
    .cal_reset(cal_reset),
    .clk_root(clk_root),
    .div_h(div_h),
    .div_l(div_l),
    .div_q(div_q),
    .phase_h(phase_h),
    .rst_s_n(rst_s_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .dp_clear_s(dp_clear_s),
    .dp_clear_h(dp_clear_h),
    .cal_clear(cal_clear)
  );

  for (genvar p = 0; p < LANES; p++) begin : gen_lane
    logic signed [ADC_WIDTH-1:0] offset_sample;
    logic offset_valid;
    logic [31:0] read_data;

    hrc_bank #(
      .LANE(p),
      .TAPS(TAPS)
    ) u_bank (
      .clk(clk_root),
      .scan_en(scan_en),
      .div_h(div_h),
      .rst_s_n(rst_s_n),
      .rst_h_n(rst_h_n),
      .write_data(write_data),
      .write_strobe(write_strobe),
      .offset_write(offset_write[p]),
      .weight_write(weight_write[p]),
      .tap_write(tap_write[p]),
      .estimator_write(estimator_tap_write[p]),
      .estimator_index(estimator_tap_index),
      .estimator_value(estimator_tap_value),
      .offset_load(offset_load),
      .tap_load(tap_load),
      .weight_load(weight_load),
      .offset_shadow(offset_shadow[p]),
      .weight_i_shadow(weight_i_shadow[p]),
      .weight_q_shadow(weight_q_shadow[p]),
      .tap_shadow(tap_shadow[p]),
      .offset_active(offset_active[p]),
      .weight_i_active(weight_i_active[p]),
      .weight_q_active(weight_q_active[p]),
      .tap_active(tap_active[p])
    );

    hrc_input u_input (
      .clk(clk_root),
      .scan_en(scan_en),
      .rst_n(rst_s_n),
      .clear(dp_clear_s),
      .adc_sample(adc_data[ADC_WIDTH*p +: ADC_WIDTH]),
      .adc_valid(adc_valid),
      .offset(offset_active[p]),
      .sample(offset_sample),
      .sample_valid(offset_valid)
    );

    hrc_fdfir #(
      .TAPS(TAPS)
    ) u_fdfir (
      .clk(clk_root),
      .scan_en(scan_en),
      .rst_n(rst_s_n),
      .clear(dp_clear_s),
      .sample_in(offset_sample),
      .sample_valid_in(offset_valid),
      .taps(tap_active[p]),
      .sample_out(fir_sample[p]),
      .sample_valid_out(fir_valid[p])
    );

    hrc_capture u_capture (
      .clk(clk_root),
      .scan_en(scan_en),
      .div_h(div_h),
      .div_l(div_l),
      .div_q(div_q),
      .sample(fir_sample[p]),
      .capture_enable(capture_enable),
      .write_enable(capture_write_enable),
      .write_address(capture_write_address),
      .read_enable(capture_read_enable),
      .read_address(capture_read_address),
      .read_data(read_data)
    );

    hrc_est_lane u_est_lane (
      .clk(clk_root),
      .scan_en(scan_en),
      .div_q(div_q),
      .read_data(read_data),
      .word_load(word_load),
      .sample_select(sample_select),
      .sample_advance(sample_advance),
      .product_enable(product_enable),
      .product_select(product_select),
      .gain_accumulate(gain_accumulate),
      .skew_accumulate(skew_accumulate),
      .accumulate_start(accumulate_start),
      .left_sample(estimator_sample[(p+LANES-1)%LANES]),
      .right_sample(estimator_sample[(p+1)%LANES]),
      .sample_out(estimator_sample[p]),
      .gain_sum(gain_sum[p]),
      .skew_sum(skew_sum[p])
    );
  end

  hrc_rotator u_rotator (
    .clk(clk_root),
    .scan_en(scan_en),
    .rst_n(rst_s_n),
    .clear(dp_clear_s),
    .samples(fir_sample),
    .sample_valid(fir_valid),
    .weight_i(weight_i_active),
    .weight_q(weight_q_active),
    .out_i(rotator_i),
    .out_q(rotator_q),
    .out_valid(rotator_valid)
  );

  hrc_halfband u_halfband (
    .clk(clk_root),
    .scan_en(scan_en),
    .div_h(div_h),
    .rst_s_n(rst_s_n),
    .rst_h_n(rst_h_n),
    .clear_s(dp_clear_s),
    .clear_h(dp_clear_h),
    .in_i(rotator_i),
    .in_q(rotator_q),
    .in_valid(rotator_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_valid(iq_valid)
  );

  hrc_axil #(
    .TAPS(TAPS)
  ) u_axil (
    .clk(clk_root),
    .scan_en(scan_en),
    .div_h(div_h),
    .rst_s_n(rst_s_n),
    .rst_h_n(rst_h_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .dp_reset(dp_reset),
    .cal_reset(cal_reset),
    .auto_mode(auto_mode),
    .cal_enable(cal_enable),
    .gain_shift(gain_shift),
    .delay_shift(delay_shift),
    .tap_owner(tap_owner),
    .estimator_state(estimator_state),
    .window_full(window_full),
    .update_count(update_count),
    .gain_estimate(gain_estimate),
    .delay_estimate(delay_estimate),
    .estimator_swap_request(estimator_swap_request),
    .sw_pending(sw_pending),
    .tap_pending(tap_pending),
    .offset_load(offset_load),
    .tap_load(tap_load),
    .weight_load(weight_load),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .offset_write(offset_write),
    .weight_write(weight_write),
    .tap_write(tap_write),
    .offset_shadow(offset_shadow),
    .weight_i_shadow(weight_i_shadow),
    .weight_q_shadow(weight_q_shadow),
    .tap_shadow(tap_shadow),
    .offset_active(offset_active),
    .weight_i_active(weight_i_active),
    .weight_q_active(weight_q_active),
    .tap_active(tap_active)
  );

  hrc_estimator u_estimator (
    .clk(clk_root),
    .scan_en(scan_en),
    .div_h(div_h),
    .div_q(div_q),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .cal_clear(cal_clear),
    .dp_clear(dp_clear_h),
    .cal_enable(cal_enable),
    .auto_mode(auto_mode),
    .gain_shift(gain_shift),
    .delay_shift(delay_shift),
    .sample_valid(fir_valid),
    .sw_pending(sw_pending),
    .tap_pending(tap_pending),
    .capture_enable(capture_enable),
    .write_enable(capture_write_enable),
    .write_address(capture_write_address),
    .read_enable(capture_read_enable),
    .read_address(capture_read_address),
    .word_load(word_load),
    .sample_select(sample_select),
    .sample_advance(sample_advance),
    .product_enable(product_enable),
    .product_select(product_select),
    .gain_accumulate(gain_accumulate),
    .skew_accumulate(skew_accumulate),
    .accumulate_start(accumulate_start),
    .gain_sum(gain_sum),
    .skew_sum(skew_sum),
    .tap_write(estimator_tap_write),
    .tap_index(estimator_tap_index),
    .tap_value(estimator_tap_value),
    .tap_swap_request(estimator_swap_request),
    .tap_owner(tap_owner),
    .state(estimator_state),
    .window_full(window_full),
    .update_count(update_count),
    .gain_estimate(gain_estimate),
    .delay_estimate(delay_estimate)
  );

endmodule
