module hrc_capture (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        div_h,
  input  logic        div_l,
  input  logic        div_q,
  input  logic [15:0] sample,
  input  logic        capture_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        hold_clock;
  logic        word_clock;
  logic [15:0] sample_early;
  logic [31:0] word;

  // earlier sample of the pair
  // this register loads at the clk_s edge between two clk_h edges, so each word holds y[2a] and y[2a+1].
  // div_l is forced high in scan mode, so the gate's enable is never a constant 0 there and shift keeps these registers timed.
  hrc_clock_gate u_gate_hold_s (
    .clk     (clk),
    .enable  (capture_enable & div_l),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    sample_early <= sample;
  end

  // sample pair
  hrc_clock_gate u_gate_word_h (
    .clk     (clk),
    .enable  (div_h & capture_enable),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= {sample, sample_early};
  end

  hrc_sram u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .div_h         (div_h),
    .div_q         (div_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
