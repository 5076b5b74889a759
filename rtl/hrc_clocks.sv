module hrc_clocks (
  input  logic clk_s,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic dp_reset,
  input  logic cal_reset,
  output logic clk_root,
  output logic div_h,
  output logic div_l,
  output logic div_q,
  output logic phase_h,
  output logic rst_s_n,
  output logic rst_h_n,
  output logic rst_q_n,
  output logic dp_clear_s,
  output logic dp_clear_h,
  output logic cal_clear
);

  logic [1:0] phase_count;
  logic div_q_count;
  logic dp_reset_s;
  logic clk_sync_h;
  logic clk_sync_q;

  hrc_clock_mux u_mux (
    .clk_functional(clk_s),
    .clk_test(scan_clk),
    .select_test(scan_mode),
    .clk_out(clk_root)
  );

  hrc_reset_sync u_sync_s (
    .clk(clk_root),
    .rst_n(rst_n),
    .release_in(1'b1),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_s_n)
  );

  // dividers
  always_ff @(posedge clk_root or negedge rst_s_n) begin
    if (!rst_s_n) begin
      phase_count <= 2'd0;
      div_q_count <= 1'b0;
    end else begin
      phase_count <= phase_count + 2'd1;
      div_q_count <= phase_count == 2'd2;
    end
  end

  assign phase_h = phase_count[0];
  assign div_h = phase_count[0] | scan_mode;
  assign div_l = ~phase_count[0] | scan_mode;
  assign div_q = div_q_count | scan_mode;

  // clk_h and clk_q releases follow the clk_s release
  hrc_clock_gate u_gate_sync_h (
    .clk(clk_root),
    .enable(div_h),
    .scan_en(scan_en),
    .gclk(clk_sync_h)
  );

  hrc_reset_sync u_sync_h (
    .clk(clk_sync_h),
    .rst_n(rst_n),
    .release_in(rst_s_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_h_n)
  );

  hrc_clock_gate u_gate_sync_q (
    .clk(clk_root),
    .enable(div_q),
    .scan_en(scan_en),
    .gclk(clk_sync_q)
  );

  hrc_reset_sync u_sync_q (
    .clk(clk_sync_q),
    .rst_n(rst_n),
    .release_in(rst_s_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_q_n)
  );

  // soft clears
  always_ff @(posedge clk_root or negedge rst_s_n) begin
    if (!rst_s_n) begin
      dp_reset_s <= 1'b0;
    end else begin
      dp_reset_s <= dp_reset;
    end
  end

  assign dp_clear_s = dp_reset_s & ~scan_mode;
  assign dp_clear_h = dp_reset & ~scan_mode;
  assign cal_clear = cal_reset & ~scan_mode;

endmodule
