module hrc_axil
  import hrc_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic clk,
  input  logic scan_en,
  input  logic div_h,
  input  logic rst_s_n,
  input  logic rst_h_n,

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
  output logic [1:0] axi_rresp,

  output logic dp_reset,
  output logic cal_reset,
  output logic auto_mode,
  output logic cal_enable,
  output logic [4:0] gain_shift,
  output logic [4:0] delay_shift,

  input  logic tap_owner,
  input  logic [1:0] estimator_state,
  input  logic window_full,
  input  logic [15:0] update_count,
  input  logic [LANES-1:0][TAP_WIDTH-1:0] gain_estimate,
  input  logic [LANES-1:0][TAP_WIDTH-1:0] delay_estimate,
  input  logic estimator_swap_request,

  output logic sw_pending,
  output logic tap_pending,
  output logic offset_load,
  output logic tap_load,
  output logic weight_load,

  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  output logic [LANES-1:0] offset_write,
  output logic [LANES-1:0] weight_write,
  output logic [LANES-1:0][TAPS-1:0] tap_write,

  input  logic [LANES-1:0][ADC_WIDTH-1:0] offset_shadow,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_i_shadow,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_q_shadow,
  input  logic [LANES-1:0][TAPS-1:0][TAP_WIDTH-1:0] tap_shadow,
  input  logic [LANES-1:0][ADC_WIDTH-1:0] offset_active,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_i_active,
  input  logic [LANES-1:0][WEIGHT_WIDTH-1:0] weight_q_active,
  input  logic [LANES-1:0][TAPS-1:0][TAP_WIDTH-1:0] tap_active
);

  // the estimator and the fir are built for three taps alone
  if (TAPS != 3) begin : gen_taps_check
    $error("only TAPS = 3 is supported");
  end

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_SWAP = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_STEP = 10'h004;
  localparam logic [6:0] BLOCK_OFFSET = 7'h08;
  localparam logic [6:0] BLOCK_WEIGHT = 7'h0a;
  localparam logic [4:0] BLOCK_TAP = 5'h04;
  localparam logic [6:0] BLOCK_ESTIMATE = 7'h18;
  localparam logic [6:0] BLOCK_ACTIVE_OFFSET = 7'h20;
  localparam logic [6:0] BLOCK_ACTIVE_WEIGHT = 7'h22;
  localparam logic [4:0] BLOCK_ACTIVE_TAP = 5'h0a;

  logic [11:0] write_address;
  logic [11:0] read_address;
  logic address_held;
  logic data_held;
  logic read_held;
  logic commit;
  logic read_commit;
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic clk_control;
  logic clk_write_address;
  logic clk_write_data;
  logic clk_read_address;
  logic clk_read_data;
  logic clk_register;
  logic read_mapped;

  // handshakes
  assign aw_taken = axi_awvalid & axi_awready;
  assign w_taken = axi_wvalid & axi_wready;
  assign ar_taken = axi_arvalid & axi_arready;
  assign commit = address_held & data_held & ~axi_bvalid;
  assign read_commit = read_held & ~axi_rvalid;

  assign address_held_next = (address_held & ~commit) | aw_taken;
  assign data_held_next = (data_held & ~commit) | w_taken;
  assign bvalid_next = (axi_bvalid & ~axi_bready) | commit;
  assign read_held_next = (read_held & ~read_commit) | ar_taken;
  assign rvalid_next = (axi_rvalid & ~axi_rready) | read_commit;

  // write decode
  logic [2:0] write_lane;
  logic [1:0] write_tap;
  logic write_offset;
  logic write_weight;
  logic write_tap_slot;
  logic write_ctrl;
  logic write_swap;
  logic write_step;
  logic [1:0] swap_bits;
  logic write_refused;
  logic write_accepted;

  assign write_lane = write_address[4:2];
  assign write_tap = write_address[3:2];
  assign write_offset = write_address[11:5] == BLOCK_OFFSET;
  assign write_weight = write_address[11:5] == BLOCK_WEIGHT;
  assign write_tap_slot = write_address[11:7] == BLOCK_TAP && 32'(write_tap) < TAPS;
  assign write_ctrl = write_address[11:2] == ADDRESS_CTRL;
  assign write_swap = write_address[11:2] == ADDRESS_SWAP;
  assign write_step = write_address[11:2] == ADDRESS_STEP;
  assign swap_bits = write_data[1:0] & {2{write_strobe[0]}};

  // a byte address that is not word aligned is treated as unmapped
  always_comb begin
    if (write_address[1:0] != 2'd0) begin
      write_refused = 1'b1;
    end else if (write_ctrl) begin
      write_refused = 1'b0;
    end else if (write_swap) begin
      write_refused = dp_reset | (swap_bits[0] & sw_pending) | (swap_bits[1] & (tap_pending | tap_owner));
    end else if (write_step) begin
      write_refused = cal_reset;
    end else if (write_offset || write_weight) begin
      write_refused = sw_pending;
    end else if (write_tap_slot) begin
      write_refused = tap_pending | tap_owner;
    end else begin
      write_refused = 1'b1;
    end
  end

  assign write_accepted = commit & ~write_refused;

  for (genvar p = 0; p < LANES; p++) begin : gen_lane_write
    assign offset_write[p] = write_accepted & write_offset & write_lane == 3'(p);
    assign weight_write[p] = write_accepted & write_weight & write_lane == 3'(p);
    for (genvar k = 0; k < TAPS; k++) begin : gen_tap_write
      assign tap_write[p][k] = write_accepted & write_tap_slot & write_address[6:4] == 3'(p) & write_tap == 2'(k);
    end
  end

  // channel control
  hrc_clock_gate u_gate_control_h (
    .clk(clk),
    .enable(div_h),
    .scan_en(scan_en),
    .gclk(clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_h_n) begin
    if (!rst_h_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      axi_awready <= ~address_held_next & ~bvalid_next;
      axi_wready <= ~data_held_next & ~bvalid_next;
      axi_arready <= ~read_held_next & ~rvalid_next;
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
      if (commit) begin
        axi_bresp <= write_refused ? SLVERR : OKAY;
      end
      if (read_commit) begin
        axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  // request registers follow the bus while ready is high
  hrc_clock_gate u_gate_write_address_h (
    .clk(clk),
    .enable(div_h & axi_awready),
    .scan_en(scan_en),
    .gclk(clk_write_address)
  );

  always_ff @(posedge clk_write_address or negedge rst_h_n) begin
    if (!rst_h_n) begin
      write_address <= '0;
    end else begin
      write_address <= axi_awaddr;
    end
  end

  hrc_clock_gate u_gate_write_data_h (
    .clk(clk),
    .enable(div_h & axi_wready),
    .scan_en(scan_en),
    .gclk(clk_write_data)
  );

  always_ff @(posedge clk_write_data or negedge rst_h_n) begin
    if (!rst_h_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  hrc_clock_gate u_gate_read_address_h (
    .clk(clk),
    .enable(div_h & axi_arready),
    .scan_en(scan_en),
    .gclk(clk_read_address)
  );

  always_ff @(posedge clk_read_address or negedge rst_h_n) begin
    if (!rst_h_n) begin
      read_address <= '0;
    end else begin
      read_address <= axi_araddr;
    end
  end

  // CTRL and STEP
  logic [3:0] ctrl;
  logic [12:0] step;

  assign dp_reset = ctrl[0];
  assign cal_reset = ctrl[1];
  assign auto_mode = ctrl[2];
  assign cal_enable = ctrl[3];
  assign gain_shift = step[4:0];
  assign delay_shift = step[12:8];

  hrc_clock_gate u_gate_register_h (
    .clk(clk),
    .enable(div_h & write_accepted & (write_ctrl | write_step)),
    .scan_en(scan_en),
    .gclk(clk_register)
  );

  always_ff @(posedge clk_register or negedge rst_h_n) begin
    if (!rst_h_n) begin
      ctrl <= '0;
      step <= {5'(STEP_DELAY_RESET), 3'd0, 5'(STEP_GAIN_RESET)};
    end else if (write_ctrl) begin
      if (write_strobe[0]) begin
        ctrl <= write_data[3:0];
      end
    end else begin
      if (write_strobe[0]) begin
        step[4:0] <= write_data[4:0];
      end
      if (write_strobe[1]) begin
        step[12:8] <= write_data[12:8];
      end
    end
  end

  // swap requests, one clk_h cycle each
  logic sw_request;
  logic tap_request;

  always_ff @(posedge clk_control or negedge rst_h_n) begin
    if (!rst_h_n) begin
      sw_request <= 1'b0;
      tap_request <= 1'b0;
      sw_pending <= 1'b0;
      tap_pending <= 1'b0;
    end else begin
      sw_request <= write_accepted & write_swap & swap_bits[0];
      tap_request <= (write_accepted & write_swap & swap_bits[1]) | estimator_swap_request;
      if (write_accepted && write_swap && swap_bits[0]) begin
        sw_pending <= 1'b1;
      end else if (weight_load) begin
        sw_pending <= 1'b0;
      end
      if ((write_accepted && write_swap && swap_bits[1]) || estimator_swap_request) begin
        tap_pending <= 1'b1;
      end else if (tap_load) begin
        tap_pending <= 1'b0;
      end
    end
  end

  // strobes on clk_s, staged with the pipeline: offsets two clk_s edges after
  // the request edge, taps two edges later and weights four. the first stage
  // samples the request only in the first half of its clk_h cycle, so each
  // request gives exactly one strobe.
  logic sw_strobe;
  logic [3:0] sw_stage;
  logic tap_strobe;
  logic tap_stage;

  always_ff @(posedge clk or negedge rst_s_n) begin
    if (!rst_s_n) begin
      sw_strobe <= 1'b0;
      sw_stage <= '0;
      tap_strobe <= 1'b0;
      tap_stage <= 1'b0;
      tap_load <= 1'b0;
    end else begin
      sw_strobe <= sw_request & ~div_h;
      sw_stage <= {sw_stage[2:0], sw_strobe};
      tap_strobe <= tap_request & ~div_h;
      tap_stage <= tap_strobe;
      tap_load <= tap_stage;
    end
  end

  assign offset_load = sw_strobe;
  assign weight_load = sw_stage[3];

  // read data
  logic [2:0] read_lane;
  logic [1:0] read_tap;
  logic read_tap_slot;
  logic read_active_tap_slot;
  logic [31:0] read_value;
  logic [TAPS-1:0][TAP_WIDTH-1:0] tap_lane_shadow;
  logic [TAPS-1:0][TAP_WIDTH-1:0] tap_lane_active;
  logic [TAP_WIDTH-1:0] tap_shadow_word;
  logic [TAP_WIDTH-1:0] tap_active_word;

  assign read_lane = read_address[4:2];
  assign read_tap = read_address[3:2];
  assign read_tap_slot = read_address[11:7] == BLOCK_TAP && 32'(read_tap) < TAPS;
  assign read_active_tap_slot = read_address[11:7] == BLOCK_ACTIVE_TAP && 32'(read_tap) < TAPS;

  assign tap_lane_shadow = tap_shadow[read_address[6:4]];
  assign tap_lane_active = tap_active[read_address[6:4]];

  always_comb begin
    tap_shadow_word = '0;
    tap_active_word = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (read_tap == 2'(k)) begin
        tap_shadow_word = tap_lane_shadow[k];
        tap_active_word = tap_lane_active[k];
      end
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    if (read_address[1:0] != 2'd0) begin
      read_mapped = 1'b0;
    end else if (read_address[11:2] == ADDRESS_ID) begin
      read_value = BLOCK_ID;
    end else if (read_address[11:2] == ADDRESS_CTRL) begin
      read_value = 32'(ctrl);
    end else if (read_address[11:2] == ADDRESS_SWAP) begin
      read_value = '0;
    end else if (read_address[11:2] == ADDRESS_STATUS) begin
      read_value = {update_count, 10'd0, tap_owner, window_full, estimator_state, tap_pending, sw_pending};
    end else if (read_address[11:2] == ADDRESS_STEP) begin
      read_value = 32'(step);
    end else if (read_address[11:5] == BLOCK_OFFSET) begin
      read_value = 32'(offset_shadow[read_lane]);
    end else if (read_address[11:5] == BLOCK_WEIGHT) begin
      read_value = {6'd0, weight_q_shadow[read_lane], 6'd0, weight_i_shadow[read_lane]};
    end else if (read_tap_slot) begin
      read_value = 32'(tap_shadow_word);
    end else if (read_address[11:5] == BLOCK_ESTIMATE) begin
      read_value = {4'd0, delay_estimate[read_lane], 4'd0, gain_estimate[read_lane]};
    end else if (read_address[11:5] == BLOCK_ACTIVE_OFFSET) begin
      read_value = 32'(offset_active[read_lane]);
    end else if (read_address[11:5] == BLOCK_ACTIVE_WEIGHT) begin
      read_value = {6'd0, weight_q_active[read_lane], 6'd0, weight_i_active[read_lane]};
    end else if (read_active_tap_slot) begin
      read_value = 32'(tap_active_word);
    end else begin
      read_mapped = 1'b0;
    end
  end

  hrc_clock_gate u_gate_read_data_h (
    .clk(clk),
    .enable(div_h & read_commit),
    .scan_en(scan_en),
    .gclk(clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_h_n) begin
    if (!rst_h_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_value;
    end
  end

endmodule
