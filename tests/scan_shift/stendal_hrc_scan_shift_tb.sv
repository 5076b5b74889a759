`timescale 1ns / 1ps

module stendal_hrc_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 64;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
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
    .clk_s(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_data(80'd0),
    .adc_valid(1'b0),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_valid(iq_valid),
    .phase_h(phase_h),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int length [CHAINS];
  int cycles;
  int longest;
  int extra = 256;
  int failures = 0;
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== sent[cycle - delay][chain])
        count++;
    return count;
  endfunction

  initial begin
    string name;
    int value;

    // chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN_SHIFT FAIL no +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;
    if (extra < MIN_COMPARED || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL %0d cycles do not fit between %0d and %0d", cycles, longest + MIN_COMPARED,
               MAX_CYCLES);
      $fatal(1);
    end

    // one xorshift sequence a chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));

    // shift at 25 MHz
    // scan_in changes while scan_clk is low, and scan_out is read 1 ns
    // before each rising edge, after every flop's unit delay has passed.
    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #19;
      seen[cycle] = scan_out;
      #1;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
    end

    // per chain
    // A chain of n flops returns the bit shifted in n cycles earlier. When
    // that fails, the delay at which the output does match is searched for.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      errors = length[chain] < cycles ? mismatches(chain, length[chain]) : cycles;
      if (errors == 0) begin
        $display("chain %0d length %0d bits %0d errors 0 PASS", chain, length[chain], cycles - length[chain]);
      end else begin
        failures++;
        measured = -1;
        for (int delay = 0; delay <= cycles - MIN_COMPARED && measured < 0; delay++)
          if (mismatches(chain, delay) == 0)
            measured = delay;
        if (measured < 0)
          $display("chain %0d length %0d bits %0d errors %0d measured none FAIL", chain, length[chain],
                   cycles - length[chain], errors);
        else
          $display("chain %0d length %0d bits %0d errors %0d measured %0d FAIL", chain, length[chain],
                   cycles - length[chain], errors, measured);
      end
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
      $finish;
    end
    $display("SCAN_SHIFT FAIL");
    $fatal(1);
  end

endmodule
