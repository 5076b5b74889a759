`timescale 1ns / 1ps

module stendal_hrc_reset_x_tb;

  logic clk_s = 1'b0;
  logic rst_n;
  logic [79:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b0;
  wire [7:0] scan_out;
  wire [13:0] iq_i;
  wire [13:0] iq_q;
  wire iq_valid;
  wire phase_h;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  stendal_hrc dut (
    .clk_s(clk_s),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_valid(iq_valid),
    .phase_h(phase_h),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  wire [10:0] control = {iq_valid, phase_h, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         axi_bresp, axi_rresp};

  always #6.5165 clk_s = ~clk_s;

  // control outputs checked for 64 cycles after the release
  int reset_cycles = 8;
  int unknown_count = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = 1'bx;
    #1;
    if (reset_cycles > 0)
      rst_n = 1'b0;
    repeat (reset_cycles)
      @(negedge clk_s);
    #3;
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= 64; cycle++) begin
      @(negedge clk_s);
      if ($isunknown(control)) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("RESET_X FAIL %0d cycles after the release: iq_valid %b phase_h %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                   cycle, iq_valid, phase_h, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                   axi_bresp, axi_rresp);
      end
    end
    if (unknown_count == 0) begin
      $display("RESET_X PASS");
      $finish;
    end
    $display("RESET_X FAIL %0d samples with an unknown control output", unknown_count);
    $fatal(1);
  end

endmodule
