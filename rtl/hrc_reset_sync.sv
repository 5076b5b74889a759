module hrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_in,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= release_in;
      second <= first;
    end
  end

  assign rst_sync_n = second | scan_mode;

endmodule
