module hrc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        div_h,
  input  logic        div_q,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic write_clock;
  logic read_clock;

  // port clocks
  hrc_clock_gate u_gate_write_h (
    .clk     (clk),
    .enable  (div_h & write_enable),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  hrc_clock_gate u_gate_read_q (
    .clk     (clk),
    .enable  (div_q & read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  // the chip selects follow the enables as well, because scan shift opens both gates
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
