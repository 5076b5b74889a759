module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter int DELAY = 3
) (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  // inputs registered on the rising edge
  always_ff @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // write on the falling edge
  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      for (int i = 0; i < 4; i++) begin
        if (mask0[i]) begin
          memory[address0][8*i +: 8] <= data0[8*i +: 8];
        end
      end
    end
  end

  // read data DELAY time units after the falling edge
  always @(negedge clk0) begin
    if (select0 && !write0) begin
      dout0 <= #(DELAY) memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #(DELAY) memory[address1];
    end
  end

endmodule
