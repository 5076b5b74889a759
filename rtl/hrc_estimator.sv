module hrc_estimator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         div_h,
  input  logic         div_q,
  input  logic         rst_h_n,
  input  logic         rst_q_n,
  input  logic         cal_clear,
  input  logic         dp_clear,
  input  logic         cal_enable,
  input  logic         auto_mode,
  input  logic [4:0]   gain_shift,
  input  logic [4:0]   delay_shift,
  input  logic [7:0]   sample_valid,
  input  logic         sw_pending,
  input  logic         tap_pending,
  output logic         capture_enable,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         word_load,
  output logic         sample_select,
  output logic         sample_advance,
  output logic         product_enable,
  output logic         product_select,
  output logic         gain_accumulate,
  output logic         skew_accumulate,
  output logic         accumulate_start,
  input  logic [255:0] gain_sum,
  input  logic [255:0] skew_sum,
  output logic [7:0]   tap_write,
  output logic [1:0]   tap_index,
  output logic [11:0]  tap_value,
  output logic         tap_swap_request,
  output logic         tap_owner,
  output logic [1:0]   state,
  output logic         window_full,
  output logic [15:0]  update_count,
  output logic [95:0]  gain_estimate,
  output logic [95:0]  delay_estimate
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    READ,
    SUM,
    UPDATE,
    REQUEST
  } stage_t;

  localparam logic signed [11:0] GAIN_NOMINAL = 12'sd1024;
  localparam logic signed [11:0] DELAY_NOMINAL = 12'sd0;
  localparam int SETTLE = 2;

  // read steps count from the first sram read. a word is read every fourth step and a sample
  // enters the lanes every second step, so each lane needs only one multiplier.
  localparam int LAST_READ = 1020;
  localparam int FIRST_TERM = 14;
  localparam int LAST_TERM = 1033;
  localparam int READ_END = 1035;

  localparam int SUM_END = 16;
  localparam int UPDATE_END = 127;

  logic control_h_clock;
  logic control_q_clock;
  logic update_clock;

  stage_t stage;
  logic [10:0] step;

  logic valid_previous;
  logic pair_valid;
  logic disturbance;
  logic [SETTLE-1:0] disturbance_history;
  logic quiet;
  logic capturing;
  logic capture_full;
  logic last_write;

  logic updating;
  logic [3:0] update_phase;
  logic [2:0] update_lane;
  logic [2:0] select_lane;
  logic select_skew;
  logic [7:0] gain_load;
  logic [7:0] delay_load;

  logic signed [31:0] lane_gain_sum [8];
  logic signed [31:0] lane_skew_sum [8];
  logic signed [11:0] gain [8];
  logic signed [11:0] delay [8];

  logic signed [31:0] operand;
  logic signed [34:0] gain_total;
  logic signed [34:0] skew_total;
  logic signed [34:0] total_next;
  logic signed [31:0] gain_mean;
  logic signed [31:0] skew_mean;
  logic [4:0] gain_shift_held;
  logic [4:0] delay_shift_held;
  logic signed [33:0] gain_half;
  logic signed [33:0] delay_half;
  logic signed [33:0] centred;
  logic signed [33:0] shifted;
  logic signed [11:0] estimate_selected;
  logic signed [34:0] estimate_full;
  logic signed [11:0] estimate_next;

  logic signed [11:0] tap_gain;
  logic signed [11:0] tap_delay;
  logic signed [23:0] tap_product;
  logic [23:0] tap_magnitude;
  logic tap_negative;
  logic [10:0] tap_rounded;
  logic signed [11:0] tap_level;
  logic signed [11:0] tap_correction;

  for (genvar p = 0; p < 8; p++) begin : gen_unpack
    assign lane_gain_sum[p] = gain_sum[32*p +: 32];
    assign lane_skew_sum[p] = skew_sum[32*p +: 32];
    assign gain_estimate[12*p +: 12] = gain[p];
    assign delay_estimate[12*p +: 12] = delay[p];
  end

  // capture side, clk_h
  hrc_clock_gate u_gate_control_h (
    .clk     (clk),
    .enable  (div_h),
    .scan_en (scan_en),
    .gclk    (control_h_clock)
  );

  // validity of the earlier sample of each pair
  always_ff @(posedge clk) begin
    valid_previous <= &sample_valid;
  end

  assign pair_valid = valid_previous & (&sample_valid);

  // a swap or datapath reset keeps the window shut for SETTLE more clk_h edges after it ends,
  // so the first pair written has passed the fir with the new offsets and taps.
  assign disturbance = sw_pending | tap_pending | dp_clear | tap_swap_request;
  assign quiet = ~disturbance & ~(|disturbance_history);
  assign capturing = (stage == CAPTURE) & cal_enable;
  assign last_write = write_enable & (write_address == 8'd255);

  always_ff @(posedge control_h_clock or negedge rst_h_n) begin
    if (!rst_h_n) begin
      disturbance_history <= '0;
      capture_enable <= 1'b0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      capture_full <= 1'b0;
      tap_swap_request <= 1'b0;
    end else if (cal_clear) begin
      disturbance_history <= '0;
      capture_enable <= 1'b0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      capture_full <= 1'b0;
      tap_swap_request <= 1'b0;
    end else begin
      disturbance_history <= {disturbance_history[SETTLE-2:0], disturbance};
      capture_enable <= capturing & ~capture_full & ~last_write;
      write_enable <= capture_enable & capturing & pair_valid & quiet & ~last_write;

      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end else begin
        write_address <= 8'd0;
      end

      if (stage != CAPTURE) begin
        capture_full <= 1'b0;
      end else if (last_write) begin
        capture_full <= 1'b1;
      end

      // REQUEST lasts one clk_q cycle and yields exactly one clk_h pulse
      tap_swap_request <= (stage == REQUEST) & ~tap_swap_request;
    end
  end

  // read and update side, clk_q
  hrc_clock_gate u_gate_control_q (
    .clk     (clk),
    .enable  (div_q),
    .scan_en (scan_en),
    .gclk    (control_q_clock)
  );

  assign updating = (stage == UPDATE);
  assign update_lane = step[6:4];
  assign update_phase = step[3:0];

  always_ff @(posedge control_q_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      stage <= IDLE;
      step <= 11'd0;
      update_count <= 16'd0;
    end else if (cal_clear) begin
      stage <= IDLE;
      step <= 11'd0;
      update_count <= 16'd0;
    end else begin
      step <= step + 11'd1;

      case (stage)
        IDLE: begin
          if (cal_enable) begin
            stage <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (!cal_enable) begin
            stage <= IDLE;
          end else if (capture_full) begin
            stage <= READ;
            step <= 11'd0;
          end
        end
        READ: begin
          if (step == 11'(READ_END)) begin
            stage <= SUM;
            step <= 11'd0;
          end
        end
        SUM: begin
          if (step == 11'(SUM_END)) begin
            stage <= UPDATE;
            step <= 11'd0;
          end
        end
        UPDATE: begin
          if (step == 11'(UPDATE_END)) begin
            update_count <= update_count + 16'd1;
            if (tap_owner) begin
              stage <= REQUEST;
            end else if (cal_enable) begin
              stage <= CAPTURE;
            end else begin
              stage <= IDLE;
            end
          end
        end
        default: begin
          if (cal_enable) begin
            stage <= CAPTURE;
          end else begin
            stage <= IDLE;
          end
        end
      endcase
    end
  end

  // ownership changes only between updates and never across a tap swap
  always_ff @(posedge control_q_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      tap_owner <= 1'b0;
    end else if ((stage == IDLE || stage == CAPTURE) && !tap_pending && !tap_swap_request) begin
      tap_owner <= auto_mode;
    end
  end

  // read sequence
  always_ff @(posedge control_q_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      word_load <= 1'b0;
      sample_select <= 1'b0;
      sample_advance <= 1'b0;
      product_enable <= 1'b0;
      product_select <= 1'b0;
      gain_accumulate <= 1'b0;
      skew_accumulate <= 1'b0;
      accumulate_start <= 1'b0;
    end else if (cal_clear || stage != READ) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      word_load <= 1'b0;
      sample_select <= 1'b0;
      sample_advance <= 1'b0;
      product_enable <= 1'b0;
      product_select <= 1'b0;
      gain_accumulate <= 1'b0;
      skew_accumulate <= 1'b0;
      accumulate_start <= 1'b0;
    end else begin
      read_enable <= (step[1:0] == 2'd0) & (step <= 11'(LAST_READ));
      read_address <= step[9:2];
      word_load <= (step[1:0] == 2'd1) & (step <= 11'(LAST_READ + 1));
      sample_select <= ~step[1];
      sample_advance <= ~step[0] & (step >= 11'd2);
      product_enable <= 1'b1;
      product_select <= ~step[0];
      gain_accumulate <= ~step[0] & (step >= 11'(FIRST_TERM)) & (step < 11'(LAST_TERM));
      skew_accumulate <= step[0] & (step > 11'(FIRST_TERM)) & (step <= 11'(LAST_TERM));
      accumulate_start <= (step == 11'(FIRST_TERM)) | (step == 11'(FIRST_TERM + 1));
    end
  end

  // estimate loads and tap writes
  always_ff @(posedge control_q_clock or negedge rst_q_n) begin
    if (!rst_q_n) begin
      gain_load <= 8'd0;
      delay_load <= 8'd0;
      tap_write <= 8'd0;
    end else if (cal_clear || stage != UPDATE) begin
      gain_load <= 8'd0;
      delay_load <= 8'd0;
      tap_write <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        gain_load[p] <= (update_lane == 3'(p)) & (update_phase == 4'd2);
        delay_load[p] <= (update_lane == 3'(p)) & (update_phase == 4'd6);
        tap_write[p] <= tap_owner & (update_lane == 3'(p)) & (update_phase >= 4'd12) & (update_phase <= 4'd14);
      end
    end
  end

  // status
  always_comb begin
    case (stage)
      IDLE: state = 2'd0;
      CAPTURE: state = 2'd1;
      READ: state = 2'd2;
      default: state = 2'd3;
    endcase
  end

  assign window_full = capture_full | (stage == READ);

  // update datapath
  hrc_clock_gate u_gate_update_q (
    .clk     (clk),
    .enable  (div_q & ((stage == SUM) | (stage == UPDATE))),
    .scan_en (scan_en),
    .gclk    (update_clock)
  );

  always_comb begin
    if (stage == SUM) begin
      select_lane = step[3:1];
      select_skew = step[0];
    end else begin
      select_lane = update_lane;
      select_skew = update_phase[2];
    end
  end

  assign total_next = (step[0] ? gain_total : skew_total) + 35'(operand);
  assign gain_mean = gain_total[34:3];
  assign skew_mean = skew_total[34:3];
  assign gain_half = (gain_shift_held == 5'd0) ? 34'sd0 : (34'sd1 <<< (gain_shift_held - 5'd1));
  assign delay_half = (delay_shift_held == 5'd0) ? 34'sd0 : (34'sd1 <<< (delay_shift_held - 5'd1));

  // step size of the whole update
  // a STEP write can complete between the rounding and the shift of one lane, so both shifts
  // are held from the start of SUM.
  always_ff @(posedge update_clock) begin
    if (stage == SUM && step == 11'd0) begin
      gain_shift_held <= gain_shift;
      delay_shift_held <= delay_shift;
    end
  end

  // lane mean of each term
  // a gain or delay shared by every lane is invisible to the neighbour reconstruction, and the
  // harmonic residue adds the same amount to every gain term, so the mean is removed first.
  always_ff @(posedge update_clock) begin
    if (stage == SUM) begin
      if (step == 11'd0) begin
        gain_total <= 35'sd0;
        skew_total <= 35'sd0;
      end else if (step[0]) begin
        gain_total <= total_next;
      end else begin
        skew_total <= total_next;
      end
    end
  end

  // gain then delay of one lane
  always_ff @(posedge update_clock) begin
    if (stage == SUM || (updating && (update_phase == 4'd0 || update_phase == 4'd4))) begin
      if (select_skew) begin
        operand <= lane_skew_sum[select_lane];
      end else begin
        operand <= lane_gain_sum[select_lane];
      end
    end

    if (updating && update_phase == 4'd1) begin
      centred <= 34'(operand) - 34'(gain_mean) + gain_half;
    end else if (updating && update_phase == 4'd5) begin
      centred <= 34'(operand) - 34'(skew_mean) + delay_half;
    end

    if (updating && update_phase == 4'd2) begin
      shifted <= centred >>> gain_shift_held;
    end else if (updating && update_phase == 4'd6) begin
      shifted <= centred >>> delay_shift_held;
    end
  end

  // the gain estimate moves against its term and the delay estimate with it, which is the sign that converges
  assign estimate_selected = update_phase[2] ? delay[update_lane] : gain[update_lane];
  assign estimate_full = update_phase[2] ? 35'(estimate_selected) + 35'(shifted) : 35'(estimate_selected) - 35'(shifted);

  always_comb begin
    if (estimate_full > 35'sd2047) begin
      estimate_next = 12'sd2047;
    end else if (estimate_full < -35'sd2047) begin
      estimate_next = -12'sd2047;
    end else begin
      estimate_next = estimate_full[11:0];
    end
  end

  // estimates, one gate each
  // the gates also open during reset, because a simulator that starts with the reset already low
  // sees no clear edge and would leave the estimates at their initial value.
  for (genvar p = 0; p < 8; p++) begin : gen_estimate
    logic gain_clock;
    logic delay_clock;
    logic signed [11:0] gain_value;
    logic signed [11:0] delay_value;

    hrc_clock_gate u_gate_gain_q (
      .clk     (clk),
      .enable  (div_q & (gain_load[p] | cal_clear | ~rst_q_n)),
      .scan_en (scan_en),
      .gclk    (gain_clock)
    );

    hrc_clock_gate u_gate_delay_q (
      .clk     (clk),
      .enable  (div_q & (delay_load[p] | cal_clear | ~rst_q_n)),
      .scan_en (scan_en),
      .gclk    (delay_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_q_n) begin
      if (!rst_q_n) begin
        gain_value <= GAIN_NOMINAL;
      end else if (cal_clear) begin
        gain_value <= GAIN_NOMINAL;
      end else begin
        gain_value <= estimate_next;
      end
    end

    always_ff @(posedge delay_clock or negedge rst_q_n) begin
      if (!rst_q_n) begin
        delay_value <= DELAY_NOMINAL;
      end else if (cal_clear) begin
        delay_value <= DELAY_NOMINAL;
      end else begin
        delay_value <= estimate_next;
      end
    end

    assign gain[p] = gain_value;
    assign delay[p] = delay_value;
  end

  // taps, one shared multiplier
  always_ff @(posedge update_clock) begin
    if (updating && update_phase == 4'd8) begin
      tap_gain <= gain[update_lane];
      tap_delay <= delay[update_lane];
    end

    if (updating && update_phase == 4'd9) begin
      tap_product <= tap_gain * tap_delay;
    end

    if (updating && update_phase == 4'd10) begin
      tap_negative <= tap_product[23];
      if (tap_product[23]) begin
        tap_magnitude <= -tap_product;
      end else begin
        tap_magnitude <= tap_product;
      end
    end

    if (updating && update_phase == 4'd11) begin
      if (tap_negative) begin
        tap_correction <= -tap_level;
      end else begin
        tap_correction <= tap_level;
      end
    end
  end

  // round half away from zero
  // |gain * delay| stays under 2^22, so the correction never saturates.
  assign tap_rounded = 11'((tap_magnitude + 24'd2048) >> 12);
  assign tap_level = {1'b0, tap_rounded};

  always_ff @(posedge update_clock) begin
    if (updating) begin
      case (update_phase)
        4'd12: begin
          tap_index <= 2'd0;
          tap_value <= -tap_correction;
        end
        4'd13: begin
          tap_index <= 2'd1;
          tap_value <= tap_gain;
        end
        4'd14: begin
          tap_index <= 2'd2;
          tap_value <= tap_correction;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
