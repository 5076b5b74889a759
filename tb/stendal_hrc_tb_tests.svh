  function automatic logic [31:0] ctrl_value(logic dp_reset, logic cal_reset, logic auto_mode, logic cal_enable);
    return {28'd0, cal_enable, auto_mode, cal_reset, dp_reset};
  endfunction

  // outputs between two edges, for figures and spectra
  function automatic int output_index_after(int first_edge);
    for (int index = 0; index < output_count; index++)
      if (output_edge[index] > first_edge)
        return index;
    return output_count;
  endfunction

  function automatic real tone_magnitude(int first_index, int count, real cycles_per_output);
    real sum_re;
    real sum_im;
    real angle;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int m = 0; m < count; m++) begin
      angle = 2.0 * PI * cycles_per_output * m;
      sum_re += output_i[first_index + m] * $cos(angle) + output_q[first_index + m] * $sin(angle);
      sum_im += output_q[first_index + m] * $cos(angle) - output_i[first_index + m] * $sin(angle);
    end
    return $sqrt(sum_re * sum_re + sum_im * sum_im) / count;
  endfunction

  function automatic logic outputs_all_valid(int first_index, int count);
    for (int index = first_index; index < first_index + count; index++)
      if (index >= output_count || !output_valid[index])
        return 1'b0;
    return 1'b1;
  endfunction

  // samples already in the pipe at a reset may come out either way
  function automatic void guard_samples(int first, int last);
    for (int n = first; n <= last; n++)
      if (n >= 0 && n < HISTORY)
        sample_guard[n] = 1'b1;
  endfunction

  task automatic wait_state(input int state, input int limit_edge, output logic reached);
    logic [31:0] status;
    reached = 1'b0;
    while (!reached && edge_count < limit_edge) begin
      read_okay(ADDR_STATUS, status);
      reached = (status[3:2] == 2'(state));
    end
  endtask

  // WINDOW_FULL through one capture and its read, from STATUS read back to back after CAL_EN is set
  // with the estimator idle. The window is not held while it fills. Once WINDOW_FULL is seen in
  // CAPTURE, the next read finds READ, which begins at the first clk_q edge after the last write. The
  // STATE 2 reads must span the whole read, since the port monitor holds every one of them to
  // WINDOW_FULL set and the first STATE 3 read to WINDOW_FULL clear.
  task automatic watch_window_full();
    logic [31:0] status;
    int limit_edge;
    int first_read_edge;
    int last_read_edge;
    limit_edge = edge_count + 2 * UPDATE_CYCLES;
    status = '0;
    while (status[3:2] == 2'd0 && edge_count < limit_edge)
      read_okay(ADDR_STATUS, status);
    if (status[3:2] != 2'd1) begin
      fail($sformatf("STATUS 0x%08h where the estimator should have begun a capture", status));
      return;
    end
    if (status[4])
      fail($sformatf("STATUS 0x%08h: WINDOW_FULL set as the capture begins", status));
    while (status[3:2] == 2'd1 && !status[4] && edge_count < limit_edge)
      read_okay(ADDR_STATUS, status);
    if (status[3:2] == 2'd1 && status[4]) begin
      $display("note: WINDOW_FULL seen in CAPTURE at edge %0d", edge_count);
      read_okay(ADDR_STATUS, status);
      if (status[3:2] != 2'd2) begin
        fail($sformatf("STATUS 0x%08h at the read after WINDOW_FULL rose, expected READ", status));
        return;
      end
    end
    if (status[3:2] != 2'd2) begin
      fail($sformatf("STATUS 0x%08h where the capture should have ended in READ", status));
      return;
    end
    first_read_edge = edge_count;
    last_read_edge = edge_count;
    while (status[3:2] == 2'd2 && edge_count < limit_edge) begin
      last_read_edge = edge_count;
      read_okay(ADDR_STATUS, status);
    end
    if (status[3:2] != 2'd3)
      fail($sformatf("STATUS 0x%08h where READ should have given way to SUM", status));
    $display("note: STATE 2 and WINDOW_FULL read from edge %0d to %0d", first_read_edge, last_read_edge);
    if (last_read_edge - first_read_edge < READ_CYCLES - 32)
      fail($sformatf("STATE 2 read over %0d clk_s cycles, READ lasts %0d", last_read_edge - first_read_edge,
                     READ_CYCLES));
  endtask

  // the estimator stays idle, with no window held and no further update
  task automatic check_idle(input int cycles);
    logic [31:0] status;
    logic [15:0] updates;
    int limit_edge;
    limit_edge = edge_count + cycles;
    read_okay(ADDR_STATUS, status);
    updates = status[31:16];
    while (edge_count < limit_edge && status[4:2] == 3'd0 && status[31:16] == updates)
      read_okay(ADDR_STATUS, status);
    if (status[4:2] != 3'd0 || status[31:16] != updates)
      fail($sformatf("STATUS 0x%08h while the estimator should be idle", status));
  endtask

  task automatic check_estimates_nominal();
    int gains [LANES];
    int delays [LANES];
    read_estimates(gains, delays);
    for (int p = 0; p < lane_count; p++)
      if (gains[p] != 1024 || delays[p] != 0)
        fail($sformatf("lane %0d estimates %0d %0d during CAL_RESET, expected 1024 0", p, gains[p], delays[p]));
  endtask

  task automatic nominal_estimates(output int gains [LANES], output int delays [LANES]);
    for (int p = 0; p < lane_count; p++) begin
      gains[p] = 1024;
      delays[p] = 0;
    end
  endtask

  task automatic estimator_update(output int gains [LANES], output int delays [LANES], output int update_edge);
    int updates;
    wait_updates(1, edge_count + 2 * UPDATE_CYCLES, updates);
    update_edge = edge_count;
    if (updates < 1)
      fail("no estimator update within two update periods");
    read_estimates(gains, delays);
  endtask

  task automatic run_workload();
    int first_index;
    int window;
    int samples;
    watchdog_cycles = 21000;
    bring_up();
    set_errors(1'b1);
    multi_tone();
    compensate_offsets(0);
    software_swap(2'b01);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 1), RESP_OKAY);
    first_index = output_index_after(edge_count + 40);
    previous_pass_start = edge_count;
    while (tap_swaps_seen < 3 && edge_count < 19000)
      track_tap_swaps(edge_count + 200);
    if (tap_swaps_seen < 3)
      fail($sformatf("%0d estimator tap swaps seen, expected 3", tap_swaps_seen));
    wait_clk_s(60);
    window = output_count - first_index;
    samples = 0;
    for (int index = first_index; index < output_count; index++)
      samples += output_valid[index];
    $display("FIGURE iq_samples %0d", samples);
    $display("FIGURE iq_window_h_cycles %0d", window);
    if (samples != window)
      fail($sformatf("%0d valid samples in %0d clk_h cycles", samples, window));
  endtask

  task automatic run_rejection();
    int harmonics [3] = '{1, 3, 5};
    int offsets [LANES];
    int wi [LANES];
    int wq [LANES];
    real level [3];
    real cycles;
    int first_index;
    int segment_edge;
    watchdog_cycles = 4000;
    bring_up();
    cycles = 13.0 / 512.0;
    for (int h = 0; h < 3; h++) begin
      tone_count = 0;
      set_tone(0, 400.0, cycles, 0.4 + h, harmonics[h]);
      stimulus_kind = STIMULUS_TONES;
      segment_edge = edge_count;
      wait_clk_s(40 + latency + 2 * 256 + 20);
      first_index = output_index_after(segment_edge + latency + 40);
      if (!outputs_all_valid(first_index, 256))
        fail($sformatf("invalid outputs in the harmonic %0d window", harmonics[h]));
      level[h] = tone_magnitude(first_index, 256, 2.0 * cycles);
      if (h > 0 && tone_magnitude(first_index, 256, -2.0 * cycles) > level[h])
        level[h] = tone_magnitude(first_index, 256, -2.0 * cycles);
    end
    for (int h = 1; h < 3; h++) begin
      real rejection;
      rejection = decibels(level[0] / ((level[h] > 1.0e-6) ? level[h] : 1.0e-6));
      $display("FIGURE harmonic%0d_rejection_db %0.1f", harmonics[h], rejection);
      if (rejection < REJECTION_LIMIT_DB)
        fail($sformatf("harmonic %0d rejected by %0.1f dB, limit %0.1f dB", harmonics[h], rejection,
                       REJECTION_LIMIT_DB));
    end

    // full scale with offsets of both signs drives the offset, rotator and half-band saturation
    for (int p = 0; p < lane_count; p++) begin
      offsets[p] = (p % 2 == 0) ? -100 : 100;
      wi[p] = nominal_wi(p);
      wq[p] = nominal_wq(p);
    end
    write_software_shadows(offsets, wi, wq);
    software_swap(2'b01);
    stimulus_kind = STIMULUS_FULL_SCALE;
    wait_clk_s(300);
    stimulus_kind = STIMULUS_IDLE;
    wait_clk_s(60);
  endtask

  task automatic run_convergence();
    real gain_target [LANES];
    real delay_target [LANES];
    real inverse_sum;
    real skew_mean;
    real gain_error [2];
    real delay_error [2];
    int gains [LANES];
    int delays [LANES];
    int gains_nominal [LANES];
    int delays_nominal [LANES];
    int gains_before [LANES];
    int delays_before [LANES];
    int enable_edge;
    int update_edge;
    int first_start;
    logic reached;
    watchdog_cycles = 34000;
    bring_up();
    set_errors(1'b1);
    for (int p = 0; p < lane_count; p++)
      lane_offset[p] = 0;
    tone_count = 0;
    set_tone(0, 150.0, 0.0131, 0.3, 1);
    set_tone(1, 130.0, -0.0517, 1.9, 1);
    set_tone(2, 90.0, 0.0871, 4.1, 1);
    stimulus_kind = STIMULUS_TONES;

    inverse_sum = 0.0;
    skew_mean = 0.0;
    for (int p = 0; p < lane_count; p++) begin
      inverse_sum += 1.0 / lane_gain[p];
      skew_mean += lane_skew[p] / LANES;
    end
    for (int p = 0; p < lane_count; p++) begin
      gain_target[p] = LANES * 1024.0 / inverse_sum / lane_gain[p];
      delay_target[p] = 2048.0 * (lane_skew[p] - skew_mean);
    end

    // one shift less than the reset values, because this signal is about twice the workload power
    write_expect(ADDR_STEP, 32'h0000_0b0e, RESP_OKAY);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 1), RESP_OKAY);
    enable_edge = last_commit_edge;
    previous_pass_start = edge_count;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        estimator_update(gains, delays, update_edge);
        nominal_estimates(gains_nominal, delays_nominal);
        check_update(enable_edge - 8, update_edge - WINDOW_SAMPLES - READ_CYCLES, 32'h0000_0b0e, gains_nominal,
                     delays_nominal, gains, delays);
        while (tap_swaps_seen < 4 && edge_count < 24000)
          track_tap_swaps(edge_count + 200);
      end
      read_estimates(gains, delays);
      gain_error[pass] = 0.0;
      delay_error[pass] = 0.0;
      for (int p = 0; p < lane_count; p++) begin
        if (magnitude(gains[p] - gain_target[p]) > gain_error[pass])
          gain_error[pass] = magnitude(gains[p] - gain_target[p]);
        if (magnitude(delays[p] - delay_target[p]) > delay_error[pass])
          delay_error[pass] = magnitude(delays[p] - delay_target[p]);
      end
      $display("note: after %0d updates the largest gain error is %0.1f and delay error %0.1f",
               tap_swaps_seen, gain_error[pass], delay_error[pass]);
    end
    $display("FIGURE convergence_updates %0d", tap_swaps_seen);
    $display("FIGURE convergence_gain_error %0.1f", gain_error[1]);
    $display("FIGURE convergence_delay_error %0.1f", delay_error[1]);
    if (tap_swaps_seen < 4)
      fail($sformatf("%0d estimator updates seen, expected 4", tap_swaps_seen));
    if (gain_error[1] > gain_error[0] / 4.0)
      fail("gain estimates did not come within a quarter of their first distance to the expected values");
    if (delay_error[1] > delay_error[0] / 4.0)
      fail("delay estimates did not come within a quarter of their first distance to the expected values");

    // CAL_EN cleared while the estimator reads: the update still writes and swaps its taps, then the
    // estimator goes idle. Its window starts no earlier than two samples after the last tap switch.
    wait_state(2, edge_count + 2 * UPDATE_CYCLES, reached);
    if (!reached)
      fail("estimator never reached its read state after the fourth update");
    read_estimates(gains_before, delays_before);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 0), RESP_OKAY);
    resolve_all_switches();
    first_start = tap_first[tap_epochs - 1] + 2;
    while (tap_swaps_seen < 5 && edge_count < 32000)
      track_tap_swaps(edge_count + 200);
    if (tap_swaps_seen < 5)
      fail("the update running when CAL_EN was cleared swapped in no taps");
    update_edge = edge_count;
    read_estimates(gains, delays);
    check_update(first_start, update_edge - WINDOW_SAMPLES - READ_CYCLES, 32'h0000_0b0e, gains_before, delays_before,
                 gains, delays);
    check_idle(800);
  endtask

  // a write offered together with a STATUS read, both taken at the same clk_h edge
  task automatic write_with_status(input logic [11:0] address, input logic [31:0] data,
                                   output logic [1:0] response, output logic [31:0] status, output int write_edge);
    logic [1:0] read_response;
    int read_edge;
    do
      clk_h_tick();
    while (!(axi_awready && axi_wready && axi_arready));
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1'b1;
    read_edge = edge_count + 1;
    wait_write_handshake(write_edge);
    axi_arvalid = 1'b0;
    wait_response(1'b0, response, status);
    wait_response(1'b1, read_response, status);
    if (read_response != RESP_OKAY)
      fail($sformatf("STATUS read answered %0d", read_response));
    if (write_edge != read_edge)
      fail("write and STATUS read not taken in one cycle");
  endtask

  // the STATUS read taken with the shadow write shows whether the group was pending when the write
  // arrived, so a refusal can be matched against it, and an accepted write must not reach the active
  // set that the swap loaded
  task automatic pending_write_trial(input logic software_group, input int delay, input int value,
                                     input logic second_request, output int offset, output logic refused);
    logic [11:0] shadow_address;
    logic [11:0] active_address;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] swap_response;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] unused;
    logic pending;
    int swap_edge;
    int write_edge;
    int read_edge;
    int field_width;
    shadow_address = software_group ? ADDR_OFFSET + 12'(4 * 3) : tap_address(ADDR_TAP, 3, 0);
    active_address = software_group ? ADDR_ACT_OFFSET + 12'(4 * 3) : tap_address(ADDR_ACT_TAP, 3, 0);
    field_width = software_group ? 10 : 12;

    write_expect(shadow_address, 32'(value) & ((32'd1 << field_width) - 1), RESP_OKAY);
    wait_clk_h(2);
    clk_h_tick();
    axi_awaddr = ADDR_SWAP;
    axi_wdata = software_group ? 32'd1 : 32'd2;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_write_handshake(swap_edge);
    if (delay > 0)
      wait_clk_h(delay);
    while (!(axi_awready && axi_wready && axi_arready))
      clk_h_tick();
    axi_awaddr = second_request ? ADDR_SWAP : shadow_address;
    axi_wdata = second_request ? (software_group ? 32'd1 : 32'd2)
                               : 32'(value + 100) & ((32'd1 << field_width) - 1);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1'b1;
    read_edge = edge_count + 1;
    wait_write_handshake(write_edge);
    axi_arvalid = 1'b0;
    wait_response(1'b0, swap_response, unused);
    wait_response(1'b0, response, unused);
    wait_response(1'b1, read_response, status);
    offset = write_edge - swap_edge;
    refused = (response == RESP_SLVERR);
    pending = software_group ? status[0] : status[1];
    if (swap_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("SWAP request answered %0d, STATUS read %0d", swap_response, read_response));
    if (write_edge != read_edge)
      fail("shadow write and STATUS read not taken in one cycle");
    if (refused != pending)
      fail($sformatf("%s %s %0d clk_s edges after the request answered %0d with the group %s",
                     software_group ? "software" : "tap", second_request ? "second request" : "shadow write",
                     offset, response, pending ? "pending" : "not pending"));

    wait_clk_h(8);
    if (!second_request) begin
      read_okay(shadow_address, data);
      if (sign_extend(data, field_width) != (refused ? value : value + 100))
        fail($sformatf("shadow holds %0d after a %s write %0d edges after the request", sign_extend(data, field_width),
                       refused ? "refused" : "accepted", offset));
    end
    read_okay(active_address, data);
    if (sign_extend(data, field_width) != value)
      fail($sformatf("active copy holds %0d, the swapped-in set was %0d (write %0d edges after the request)",
                     sign_extend(data, field_width), value, offset));
    if (software_group) begin
      read_software_set(1'b1);
      add_software_epoch(swap_edge, swap_edge + 16);
    end else begin
      read_tap_set(1'b1);
      add_tap_epoch(swap_edge, swap_edge + 16);
    end
    if (second_request && !refused) begin
      if (software_group) begin
        add_software_epoch(write_edge, write_edge + 16);
      end else begin
        add_tap_epoch(write_edge, write_edge + 16);
      end
    end
  endtask

  task automatic pending_interval(input logic software_group);
    int offset;
    logic refused;
    string pattern;
    int refusals;
    pattern = "";
    refusals = 0;
    for (int delay = 0; delay < 4; delay++) begin
      pending_write_trial(software_group, delay, software_group ? 20 + 7 * delay : 30 + 9 * delay, 1'b0,
                          offset, refused);
      pattern = {pattern, $sformatf(" +%0d:%s", offset, refused ? "SLVERR" : "OKAY")};
      refusals += refused;
    end
    pending_write_trial(software_group, 0, software_group ? 60 : 70, 1'b1, offset, refused);
    pattern = {pattern, $sformatf(", second request +%0d:%s", offset, refused ? "SLVERR" : "OKAY")};
    $display("note: %s group writes after a swap request, clk_s edges and response:%s",
             software_group ? "software" : "tap", pattern);
    if (software_group && refusals == 0)
      fail("no software shadow write landed while the swap was pending");
  endtask

  task automatic run_swaps();
    int offsets [LANES];
    int wi [LANES];
    int wq [LANES];
    logic [31:0] status;
    watchdog_cycles = 26000;
    bring_up();
    set_errors(1'b1);
    multi_tone();

    // trimmed set in flight
    compensate_offsets(3);
    software_swap(2'b01);

    // refused writes and requests while pending, both groups
    pending_interval(1'b1);
    pending_interval(1'b0);

    // both groups in one write
    for (int p = 0; p < lane_count; p++) begin
      offsets[p] = lane_offset[p] + 1;
      wi[p] = nominal_wi(p) - 2;
      wq[p] = nominal_wq(p) + 1;
    end
    write_software_shadows(offsets, wi, wq);
    for (int p = 0; p < lane_count; p++)
      write_expect(tap_address(ADDR_TAP, p, 1), 32'(1000 + 4 * p) & 32'hfff, RESP_OKAY);
    software_swap(2'b11);

    // swaps by both owners during estimator updates
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 1), RESP_OKAY);
    previous_pass_start = edge_count;
    while (tap_swaps_seen < 1 && edge_count < 16000)
      track_tap_swaps(edge_count + 200);
    compensate_offsets(-2);
    software_swap(2'b01);
    previous_pass_start = edge_count;
    while (tap_swaps_seen < 2 && edge_count < 24000)
      track_tap_swaps(edge_count + 200);
    if (tap_swaps_seen < 2)
      fail($sformatf("%0d estimator tap swaps seen, expected 2", tap_swaps_seen));
    read_okay(ADDR_STATUS, status);
    if (!status[5])
      fail("STATUS.TAP_OWNER is 0 in automatic mode");
    write_expect(tap_address(ADDR_TAP, 0, 1), 32'd1000, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd2, RESP_SLVERR);

    // AUTO cleared while the estimator reads its window, so tap writes stay refused until its update
    // has loaded and the taps pass to software
    begin
      logic reached;
      logic [1:0] response;
      int write_edge;
      int handover_start;
      int refusals;
      logic accepted;
      wait_state(2, edge_count + 2 * UPDATE_CYCLES, reached);
      if (!reached)
        fail("estimator never reached its read state for the handover");
      handover_start = edge_count;
      write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
      refusals = 0;
      accepted = 1'b0;
      while (!accepted && edge_count < handover_start + 2 * UPDATE_CYCLES) begin
        write_with_status(tap_address(ADDR_TAP, 2, 1), 32'd990, response, status, write_edge);
        accepted = (response == RESP_OKAY);
        refusals += !accepted;
        if (accepted == (status[5] || status[1]))
          fail($sformatf("tap write at edge %0d during the handover answered %0d with STATUS 0x%08h",
                         write_edge, response, status));
        wait_clk_h(12);
      end
      read_tap_set(1'b1);
      if (!tap_set_differs(tap_epochs - 1))
        fail("the update in progress when AUTO was cleared delivered no taps");
      add_tap_epoch(handover_start, edge_count);
      $display("note: %0d software tap writes refused during the handover", refusals);
      if (refusals == 0)
        fail("no software tap write was refused while the estimator finished its update");
      for (int p = 0; p < lane_count; p++)
        write_expect(tap_address(ADDR_TAP, p, 0), 32'(-8 - p) & 32'hfff, RESP_OKAY);
      software_swap(2'b10);
    end
  endtask

  task automatic same_cycle_access(input logic [11:0] write_address, input logic [31:0] write_data,
                                   input logic [11:0] read_address, output int write_edge, output int read_edge,
                                   output logic [31:0] read_data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] unused;
    logic read_taken;
    do
      clk_h_tick();
    while (!(axi_awready && axi_wready && axi_arready));
    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    read_edge = -1;
    fork
      wait_write_handshake(write_edge);
      while (axi_arvalid) begin
        read_taken = axi_arready;
        if (read_taken)
          read_edge = edge_count + 1;
        clk_h_tick();
        if (read_taken)
          axi_arvalid = 1'b0;
      end
    join
    wait_response(1'b0, write_response, unused);
    wait_response(1'b1, read_response, read_data);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("same-cycle write and read answered %0d and %0d", write_response, read_response));
  endtask

  task automatic write_strobes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    write_register(address, data, strobe, response);
    if (response != RESP_OKAY)
      fail($sformatf("write to 0x%03h with strobes %b answered %0d", address, strobe, response));
  endtask

  task automatic split_write(input logic address_first, input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic address_done;
    logic data_done;
    logic [1:0] response;
    logic [31:0] unused;
    int ticks;
    clk_h_tick();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = address_first;
    axi_wvalid = !address_first;
    address_done = 1'b0;
    data_done = 1'b0;
    ticks = 0;
    while (!(address_done && data_done) && ticks < 200) begin
      if (ticks == 3) begin
        axi_awvalid = !address_done;
        axi_wvalid = !data_done;
      end
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      clk_h_tick();
      ticks++;
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!(address_done && data_done))
      fail($sformatf("write to 0x%03h with %s first never completed", address, address_first ? "address" : "data"));
    wait_response(1'b0, response, unused);
    if (response != RESP_OKAY)
      fail($sformatf("write to 0x%03h with %s first answered %0d", address, address_first ? "address" : "data",
                     response));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    int write_edge;
    int read_edge;
    watchdog_cycles = 6000;
    bring_up();
    multi_tone();

    // reset values and identity
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    read_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);
    read_expect(ADDR_SWAP, 32'd0, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'd0, RESP_OKAY);
    read_expect(ADDR_OFFSET + 12'd28, 32'd0, RESP_OKAY);
    read_expect(ADDR_WEIGHT + 12'd8, 32'h0300_0000, RESP_OKAY);
    read_expect(ADDR_EST + 12'd4, 32'h0000_0400, RESP_OKAY);
    read_expect(tap_address(ADDR_TAP, 7, 1), 32'h0000_0400, RESP_OKAY);

    // read-write registers and field masks
    write_expect(ADDR_STEP, 32'hffff_ffff, RESP_OKAY);
    read_expect(ADDR_STEP, 32'h0000_1f1f, RESP_OKAY);
    write_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);
    write_expect(ADDR_CTRL, 32'hffff_fff0, RESP_OKAY);
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    write_expect(ADDR_OFFSET + 12'd12, 32'hffff_fe00, RESP_OKAY);
    read_expect(ADDR_OFFSET + 12'd12, 32'h0000_0200, RESP_OKAY);

    // byte strobes
    write_strobes(ADDR_WEIGHT + 12'd8, 32'h0000_00ab, 4'b0001);
    read_expect(ADDR_WEIGHT + 12'd8, 32'h0300_00ab, RESP_OKAY);
    write_strobes(ADDR_WEIGHT + 12'd8, 32'hffff_ffff, 4'b0100);
    read_expect(ADDR_WEIGHT + 12'd8, 32'h03ff_00ab, RESP_OKAY);
    write_strobes(ADDR_WEIGHT + 12'd8, 32'h0000_0000, 4'b1000);
    read_expect(ADDR_WEIGHT + 12'd8, 32'h00ff_00ab, RESP_OKAY);
    write_strobes(ADDR_WEIGHT + 12'd8, 32'hffff_ffff, 4'b0000);
    read_expect(ADDR_WEIGHT + 12'd8, 32'h00ff_00ab, RESP_OKAY);
    write_expect(ADDR_WEIGHT + 12'd8, 32'h0300_0000, RESP_OKAY);
    write_strobes(ADDR_CTRL, 32'h0000_000f, 4'b1110);
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    write_strobes(ADDR_STEP, 32'h0000_1b07, 4'b0010);
    read_expect(ADDR_STEP, 32'h0000_1b0f, RESP_OKAY);
    write_strobes(ADDR_STEP, 32'h0000_0507, 4'b0001);
    read_expect(ADDR_STEP, 32'h0000_1b07, RESP_OKAY);
    write_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);

    // unmapped and read-only addresses
    read_expect(12'h020, 32'd0, RESP_SLVERR);
    read_expect(12'hffc, 32'd0, RESP_SLVERR);
    read_expect(tap_address(ADDR_TAP, 3, taps), 32'd0, RESP_SLVERR);
    read_expect(tap_address(ADDR_ACT_TAP, 5, taps), 32'd0, RESP_SLVERR);
    read_expect(ADDR_EST + 12'd32, 32'd0, RESP_SLVERR);
    read_expect(ADDR_ID + 12'd1, 32'd0, RESP_SLVERR);
    read_expect(ADDR_CTRL + 12'd2, 32'd0, RESP_SLVERR);
    write_expect(ADDR_OFFSET + 12'd3, 32'd5, RESP_SLVERR);
    read_expect(ADDR_OFFSET, 32'd0, RESP_OKAY);
    write_expect(12'h020, 32'd1, RESP_SLVERR);
    write_expect(tap_address(ADDR_TAP, 2, taps), 32'd1, RESP_SLVERR);
    write_expect(ADDR_ID, 32'd0, RESP_SLVERR);
    write_expect(ADDR_STATUS, 32'hffff_ffff, RESP_SLVERR);
    write_expect(ADDR_EST, 32'd0, RESP_SLVERR);
    write_expect(ADDR_ACT_OFFSET + 12'd4, 32'd5, RESP_SLVERR);
    write_expect(ADDR_ACT_WEIGHT, 32'd0, RESP_SLVERR);
    write_expect(tap_address(ADDR_ACT_TAP, 1, 1), 32'd0, RESP_SLVERR);
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_EST, 32'h0000_0400, RESP_OKAY);
    read_expect(ADDR_ACT_OFFSET + 12'd4, 32'd0, RESP_OKAY);
    read_expect(ADDR_ACT_WEIGHT, 32'h0000_0100, RESP_OKAY);
    read_expect(tap_address(ADDR_ACT_TAP, 1, 1), 32'h0000_0400, RESP_OKAY);

    // address and data on separate cycles, either first
    split_write(1'b1, ADDR_OFFSET + 12'd20, 32'h0000_0011);
    read_expect(ADDR_OFFSET + 12'd20, 32'h0000_0011, RESP_OKAY);
    split_write(1'b0, ADDR_OFFSET + 12'd20, 32'h0000_0022);
    read_expect(ADDR_OFFSET + 12'd20, 32'h0000_0022, RESP_OKAY);

    // responses held under back-pressure
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    fork
      read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
      write_expect(ADDR_OFFSET + 12'd24, 32'h0000_0033, RESP_OKAY);
      begin
        wait_clk_h(6);
        axi_rready = 1'b1;
        wait_clk_h(3);
        axi_bready = 1'b1;
      end
    join
    read_expect(ADDR_OFFSET + 12'd24, 32'h0000_0033, RESP_OKAY);

    // write and read of one address in one cycle return the old value
    write_expect(ADDR_OFFSET + 12'd4, 32'h0000_0055, RESP_OKAY);
    same_cycle_access(ADDR_OFFSET + 12'd4, 32'h0000_0066, ADDR_OFFSET + 12'd4, write_edge, read_edge, data);
    if (write_edge != read_edge)
      fail($sformatf("write and read taken at edges %0d and %0d, not in one cycle", write_edge, read_edge));
    else if (data != 32'h0000_0055)
      fail($sformatf("same-cycle read returned 0x%08h, expected the old value 0x55", data));
    read_expect(ADDR_OFFSET + 12'd4, 32'h0000_0066, RESP_OKAY);
    same_cycle_access(ADDR_OFFSET + 12'd8, 32'h0000_0077, ADDR_OFFSET + 12'd4, write_edge, read_edge, data);
    if (data != 32'h0000_0066)
      fail($sformatf("read beside a write to another address returned 0x%08h", data));
    read_expect(ADDR_OFFSET + 12'd8, 32'h0000_0077, RESP_OKAY);

    // tap ownership follows CTRL.AUTO
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 0), RESP_OKAY);
    wait_clk_h(20);
    read_okay(ADDR_STATUS, data);
    if (!data[5])
      fail("STATUS.TAP_OWNER stays 0 with AUTO set and the estimator idle");
    write_expect(tap_address(ADDR_TAP, 4, 0), 32'd7, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd2, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd3, RESP_SLVERR);
    read_expect(tap_address(ADDR_TAP, 4, 0), 32'd0, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0020, RESP_OKAY);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 0), RESP_OKAY);
    wait_clk_h(20);
    write_expect(tap_address(ADDR_TAP, 4, 0), 32'd7, RESP_OKAY);
    read_expect(tap_address(ADDR_TAP, 4, 0), 32'd7, RESP_OKAY);
    write_expect(tap_address(ADDR_TAP, 4, 0), 32'd0, RESP_OKAY);
  endtask

  task automatic wait_owner(input logic owner);
    logic [31:0] status;
    int limit_edge;
    limit_edge = edge_count + 400;
    read_okay(ADDR_STATUS, status);
    while (status[5] != owner && edge_count < limit_edge)
      read_okay(ADDR_STATUS, status);
    if (status[5] != owner)
      fail($sformatf("STATUS.TAP_OWNER stays %0d", status[5]));
  endtask

  // the field is first written inverted, then each byte lane alone, and read back after every write
  task automatic write_by_bytes(input logic [11:0] address, input logic [31:0] value, input logic [31:0] field);
    logic [31:0] expected;
    logic [31:0] lane_mask;
    int order [4] = '{1, 2, 0, 3};
    expected = ~value & field;
    write_expect(address, expected, RESP_OKAY);
    read_expect(address, expected, RESP_OKAY);
    for (int i = 0; i < 4; i++) begin
      lane_mask = 32'hff << (8 * order[i]);
      write_strobes(address, value | ~field, 4'(1 << order[i]));
      expected = (expected & ~lane_mask) | (value & field & lane_mask);
      read_expect(address, expected, RESP_OKAY);
    end
  endtask

  // a STATUS read taken at the edge at which the SWAP write completes returns the state after that
  // edge, in which the requested groups are already pending
  task automatic swap_with_status(input logic [1:0] request, output int request_edge);
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] status;
    logic read_taken;
    int read_edge;
    do
      clk_h_tick();
    while (!(axi_awready && axi_wready && axi_arready));
    axi_awaddr = ADDR_SWAP;
    axi_wdata = {30'd0, request};
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_write_handshake(request_edge);
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1'b1;
    read_taken = axi_arready;
    read_edge = edge_count + 1;
    clk_h_tick();
    axi_arvalid = 1'b0;
    wait_response(1'b0, response, status);
    wait_response(1'b1, read_response, status);
    if (response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("SWAP %0d answered %0d, STATUS read %0d", request, response, read_response));
    if (!read_taken || read_edge != last_commit_edge)
      fail($sformatf("STATUS read taken at edge %0d, SWAP completed at %0d", read_edge, last_commit_edge));
    else if (status != {30'd0, request})
      fail($sformatf("STATUS 0x%08h read at the completion of SWAP %0d", status, request));
  endtask

  function automatic int manual_tap(int lane, int index);
    case (index)
      0: return -37 - 11 * lane;
      1: return 1000 + 6 * lane;
      2: return 29 + 13 * lane;
      default: return 7 + lane;
    endcase
  endfunction

  // every coefficient of every lane gets its own value, and a write that lands in the wrong lane, tap
  // or byte then shows in the readback, the active copy and the outputs
  task automatic run_coefficients();
    int offsets [LANES];
    int wi [LANES];
    int wq [LANES];
    int tap_value [LANES][MAX_TAPS];
    int request_edge;
    watchdog_cycles = 9000;
    bring_up();
    set_errors(1'b1);
    multi_tone();

    // tap writes refused while the estimator owns the taps
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 1, 0), RESP_OKAY);
    wait_owner(1'b1);
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < taps; k++)
        write_expect(tap_address(ADDR_TAP, p, k), 32'(manual_tap(p, k) + 300) & 32'hfff, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd2, RESP_SLVERR);
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < taps; k++)
        read_expect(tap_address(ADDR_TAP, p, k), 32'(nominal_tap(k)), RESP_OKAY);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 0), RESP_OKAY);
    wait_owner(1'b0);

    // every byte lane of every shadow
    for (int p = 0; p < lane_count; p++) begin
      offsets[p] = lane_offset[p] + p - 3;
      wi[p] = nominal_wi(p) + 3 * p - 10;
      wq[p] = nominal_wq(p) - 2 * p + 5;
      write_by_bytes(ADDR_OFFSET + 12'(4 * p), 32'(offsets[p]) & 32'h3ff, 32'h0000_03ff);
      write_by_bytes(ADDR_WEIGHT + 12'(4 * p), ((32'(wq[p]) & 32'h3ff) << 16) | (32'(wi[p]) & 32'h3ff),
                     32'h03ff_03ff);
      for (int k = 0; k < taps; k++) begin
        tap_value[p][k] = manual_tap(p, k);
        write_by_bytes(tap_address(ADDR_TAP, p, k), 32'(tap_value[p][k]) & 32'hfff, 32'h0000_0fff);
      end
    end

    // both groups in one request
    swap_with_status(2'b11, request_edge);
    wait_clk_h(8);
    read_software_set(1'b1);
    for (int p = 0; p < lane_count; p++)
      if (read_offset[p] != offsets[p] || read_wi[p] != wi[p] || read_wq[p] != wq[p])
        fail($sformatf("lane %0d active offset and weights %0d %0d %0d, written %0d %0d %0d", p, read_offset[p],
                       read_wi[p], read_wq[p], offsets[p], wi[p], wq[p]));
    read_tap_set(1'b1);
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < taps; k++)
        if (read_tap[p][k] != tap_value[p][k])
          fail($sformatf("lane %0d active tap %0d is %0d, written %0d", p, k, read_tap[p][k], tap_value[p][k]));

    // reference from the written values, not the readback
    for (int p = 0; p < lane_count; p++) begin
      read_offset[p] = offsets[p];
      read_wi[p] = wi[p];
      read_wq[p] = wq[p];
      for (int k = 0; k < taps; k++)
        read_tap[p][k] = tap_value[p][k];
    end
    add_software_epoch(request_edge, request_edge + 16);
    add_tap_epoch(request_edge, request_edge + 16);
    wait_clk_s(300);

    // each group alone
    for (int p = 0; p < lane_count; p++) begin
      tap_value[p][1] = 1024 - 5 * p;
      write_expect(tap_address(ADDR_TAP, p, 1), 32'(tap_value[p][1]) & 32'hfff, RESP_OKAY);
      read_tap[p][1] = tap_value[p][1];
    end
    swap_with_status(2'b10, request_edge);
    add_tap_epoch(request_edge, request_edge + 16);
    wait_clk_s(200);
    for (int p = 0; p < lane_count; p++) begin
      read_offset[p] = lane_offset[p];
      write_expect(ADDR_OFFSET + 12'(4 * p), 32'(read_offset[p]) & 32'h3ff, RESP_OKAY);
    end
    swap_with_status(2'b01, request_edge);
    add_software_epoch(request_edge, request_edge + 16);
    wait_clk_s(200);
    read_software_set(1'b1);
    if (software_set_differs(software_epochs - 1))
      fail("active offsets and weights differ from the last set written");
    read_tap_set(1'b1);
    if (tap_set_differs(tap_epochs - 1))
      fail("active taps differ from the last set written");
  endtask

  task automatic run_reset();
    int reset_edge;
    int release_edge;
    int read_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    logic read_taken;
    watchdog_cycles = 5000;
    bring_up();
    set_errors(1'b1);
    multi_tone();
    compensate_offsets(2);
    software_swap(2'b01);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    wait_clk_s(700);

    // rst_n in mid-traffic, with a write in flight
    clk_h_tick();
    axi_awaddr = ADDR_OFFSET;
    axi_wdata = 32'd99;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    @(posedge clk_s);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    inputs_dropped = 1'b1;
    reset_edge = edge_count;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    guard_samples(reset_edge - 30, reset_edge + 1);
    wait_clk_s(13);
    write_response_queue.delete();
    read_response_queue.delete();
    read_data_queue.delete();
    load_reset_values();
    add_software_epoch(reset_edge, reset_edge);
    add_tap_epoch(reset_edge, reset_edge);

    // access offered from the release on
    #(period_ns * 0.37);
    rst_n = 1'b1;
    inputs_dropped = 1'b0;
    release_edge = edge_count;
    guard_until = release_edge + 8;
    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    axi_awaddr = ADDR_OFFSET + 12'd4;
    axi_wdata = 32'd21;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    read_edge = -1;
    fork
      while (axi_arvalid) begin
        clk_h_tick();
        read_taken = axi_arready;
        if (read_taken) begin
          read_edge = edge_count + 1;
          clk_h_tick();
          axi_arvalid = 1'b0;
        end
      end
      begin
        clk_h_tick();
        wait_write_handshake(last_write_edge);
      end
    join
    wait_response(1'b1, response, data);
    if (response != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("first read after rst_n gave 0x%08h response %0d", data, response));
    wait_response(1'b0, write_response, data);
    if (write_response != RESP_OKAY)
      fail($sformatf("first write after rst_n answered %0d", write_response));
    $display("note: first read after rst_n accepted %0d clk_s edges after the release", read_edge - release_edge);

    // registers back at their reset values
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    read_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);
    read_expect(ADDR_OFFSET, 32'd0, RESP_OKAY);
    read_expect(ADDR_OFFSET + 12'd4, 32'd21, RESP_OKAY);
    read_software_set(1'b1);
    if (software_set_differs(0))
      fail("active offsets or weights not at their reset values after rst_n");
    read_tap_set(1'b1);
    if (tap_set_differs(0))
      fail("active taps not at their reset values after rst_n");
    load_reset_values();
    measure_latency();
    multi_tone();
    wait_clk_s(400);
  endtask

  // DP_RESET committed at clk_h edge C drops the samples from C+2 on and clears the pipe, and the
  // clearing write committed at D lets samples in from D+2, so no output is valid from edge C+2
  // until the one centred on D+12
  function automatic void drop_samples(int assert_edge);
    inputs_dropped = 1'b1;
    guard_samples(assert_edge - 30, assert_edge + 1);
    for (int n = assert_edge + 2; n <= edge_count + 1; n++)
      sample_valid[n] = 1'b0;
  endfunction

  function automatic void take_samples(int release_edge);
    inputs_dropped = 1'b0;
    for (int n = release_edge + 2; n <= edge_count + 1; n++)
      sample_valid[n] = 1'b1;
  endfunction

  task automatic check_quiet_outputs(input int assert_edge, input int release_edge);
    for (int index = 0; index < output_count; index++)
      if (output_edge[index] >= assert_edge + 2 && output_edge[index] < release_edge + 32
          && (output_valid[index] || output_i[index] != 0 || output_q[index] != 0))
        fail($sformatf("output at edge %0d valid %0d I/Q %0d %0d between DP_RESET at %0d and its release at %0d",
                       output_edge[index], output_valid[index], output_i[index], output_q[index], assert_edge,
                       release_edge));
  endtask

  // a write offered with a STATUS read taken in the same cycle, which must show an open capture window
  task automatic write_in_capture(input logic [11:0] address, input logic [31:0] data, output int write_edge);
    logic [1:0] response;
    logic [31:0] status;
    write_with_status(address, data, response, status, write_edge);
    if (response != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h during a capture answered %0d", data, address, response));
    if (status[4:2] != 3'd1)
      fail($sformatf("STATUS 0x%08h when the write to 0x%03h was taken, expected an open capture", status, address));
  endtask

  // the next update must come from a window that starts no earlier than first_start
  task automatic update_from_window(input int first_start, input logic [31:0] step, inout int gains [LANES],
                                    inout int delays [LANES]);
    int gains_before [LANES];
    int delays_before [LANES];
    int update_edge;
    gains_before = gains;
    delays_before = delays;
    estimator_update(gains, delays, update_edge);
    $display("note: update seen at edge %0d, window from sample %0d on", update_edge, first_start);
    resolve_all_switches();
    check_update(first_start, update_edge - WINDOW_SAMPLES - READ_CYCLES, step, gains_before, delays_before,
                 gains, delays);
  endtask

  task automatic run_dp_reset();
    int assert_edge;
    int release_edge;
    int write_edge;
    int gains [LANES];
    int delays [LANES];
    logic [31:0] offsets_before [LANES];
    logic [31:0] data;
    watchdog_cycles = 13000;
    bring_up();
    set_errors(1'b1);
    multi_tone();
    compensate_offsets(2);
    software_swap(2'b01);
    wait_clk_s(200);

    write_expect(ADDR_CTRL, ctrl_value(1, 0, 0, 0), RESP_OKAY);
    assert_edge = last_commit_edge;
    drop_samples(assert_edge);
    for (int p = 0; p < lane_count; p++)
      read_okay(ADDR_ACT_OFFSET + 12'(4 * p), offsets_before[p]);
    write_expect(ADDR_OFFSET + 12'd8, 32'h0000_0040, RESP_OKAY);
    write_expect(ADDR_SWAP, 32'd1, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd2, RESP_SLVERR);
    write_expect(ADDR_SWAP, 32'd3, RESP_SLVERR);
    read_okay(ADDR_STATUS, data);
    if (data[1:0] != 2'b00)
      fail("swap pending after a refused SWAP write");
    for (int p = 0; p < lane_count; p++) begin
      read_okay(ADDR_ACT_OFFSET + 12'(4 * p), data);
      if (data != offsets_before[p])
        fail($sformatf("lane %0d active offset changed during DP_RESET", p));
    end
    wait_clk_s(60);

    // release, then a swap in the first clk_h cycle after
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 0), RESP_OKAY);
    release_edge = last_commit_edge;
    take_samples(release_edge);
    software_swap(2'b01);
    $display("note: SWAP after the release committed %0d clk_s edges after DP_RESET cleared",
             software_lo[software_epochs - 1] + 2 - release_edge);
    wait_clk_s(400);
    check_quiet_outputs(assert_edge, release_edge);

    // DP_RESET inside an open capture window keeps the stage but discards the window, and the first
    // clean window starts at D+3 because y[n] also needs x[n-1]
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    wait_clk_s(240);
    write_in_capture(ADDR_CTRL, ctrl_value(1, 0, 0, 1), write_edge);
    assert_edge = last_commit_edge;
    drop_samples(assert_edge);
    wait_clk_s(60);
    read_okay(ADDR_STATUS, data);
    if (data[4:2] != 3'd1)
      fail($sformatf("STATUS 0x%08h during DP_RESET, expected the capture stage kept", data));
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    release_edge = last_commit_edge;
    take_samples(release_edge);
    nominal_estimates(gains, delays);
    update_from_window(release_edge + 3, STEP_RESET, gains, delays);
    check_quiet_outputs(assert_edge, release_edge);
  endtask

  task automatic cal_reset_trial(input int state, input int gains_first [LANES], input int delays_first [LANES],
                                 output int update_edge);
    logic reached;
    logic [31:0] status;
    int gains [LANES];
    int delays [LANES];
    wait_state(state, edge_count + 2 * UPDATE_CYCLES, reached);
    if (!reached) begin
      fail($sformatf("estimator never reached state %0d", state));
      return;
    end
    write_expect(ADDR_CTRL, ctrl_value(0, 1, 0, 1), RESP_OKAY);
    wait_clk_h(4);
    check_estimates_nominal();
    read_okay(ADDR_STATUS, status);
    if (status[3:2] != 2'd0 || status[4])
      fail($sformatf("STATUS 0x%08h during CAL_RESET, expected state idle and no full window", status));
    write_expect(ADDR_STEP, 32'h0000_0101, RESP_SLVERR);
    read_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    write_expect(ADDR_STEP, STEP_RESET, RESP_OKAY);

    // the first update after the reset starts from nominal again
    estimator_update(gains, delays, update_edge);
    $display("note: CAL_RESET in estimator state %0d, next update seen at edge %0d", state, update_edge);
    for (int p = 0; p < lane_count; p++)
      if (gains[p] != gains_first[p] || delays[p] != delays_first[p])
        fail($sformatf("lane %0d first update after CAL_RESET in state %0d gave %0d %0d, first update from rst_n %0d %0d",
                       p, state, gains[p], delays[p], gains_first[p], delays_first[p]));
  endtask

  // with a tone of period 10 samples every clean window gives the same error sums, so an update
  // from nominal estimates must repeat exactly
  task automatic periodic_tone();
    set_errors(1'b1);
    for (int p = 0; p < lane_count; p++)
      lane_offset[p] = 0;
    tone_count = 0;
    set_tone(0, 300.0, 0.1, 0.5, 1);
    stimulus_kind = STIMULUS_TONES;
  endtask

  task automatic run_cal_reset();
    int gains_first [LANES];
    int delays_first [LANES];
    int gains_nominal [LANES];
    int delays_nominal [LANES];
    int gains [LANES];
    int delays [LANES];
    int update_edge;
    int enable_edge;
    int high;
    int low;
    logic moved;
    logic reached;
    watchdog_cycles = 34000;
    bring_up();
    periodic_tone();
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    enable_edge = last_commit_edge;
    watch_window_full();
    estimator_update(gains_first, delays_first, update_edge);
    $display("note: first update seen at edge %0d, lane 0 estimates %0d %0d", update_edge, gains_first[0],
             delays_first[0]);
    nominal_estimates(gains_nominal, delays_nominal);
    check_update(enable_edge - 8, update_edge - WINDOW_SAMPLES - READ_CYCLES, STEP_RESET, gains_nominal,
                 delays_nominal, gains_first, delays_first);
    moved = 1'b0;
    for (int p = 0; p < lane_count; p++)
      moved |= (gains_first[p] != 1024 || delays_first[p] != 0);
    if (!moved)
      fail("the first update left every estimate at nominal");
    cal_reset_trial(1, gains_first, delays_first, update_edge);
    cal_reset_trial(2, gains_first, delays_first, update_edge);

    // shifts of 9 saturate about half of the next update's estimates, and CAL_EN cleared during its read
    // lets it finish before the estimator goes idle
    write_expect(ADDR_STEP, 32'h0000_0909, RESP_OKAY);
    wait_state(2, edge_count + 2 * UPDATE_CYCLES, reached);
    if (!reached)
      fail("estimator never reached its read state after the second CAL_RESET");
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 0), RESP_OKAY);
    gains = gains_first;
    delays = delays_first;
    update_from_window(update_edge - 64, 32'h0000_0909, gains, delays);
    high = 0;
    low = 0;
    for (int p = 0; p < lane_count; p++) begin
      high += int'(gains[p] == 2047) + int'(delays[p] == 2047);
      low += int'(gains[p] == -2047) + int'(delays[p] == -2047);
    end
    $display("note: %0d estimates at 2047 and %0d at -2047", high, low);
    if (high == 0 || low == 0)
      fail("the update with shifts of 9 did not saturate estimates both ways");
    wait_clk_h(4);
    check_idle(800);
  endtask

  task automatic run_valid_gaps();
    int gains_first [LANES];
    int delays_first [LANES];
    int gains [LANES];
    int delays [LANES];
    int update_edge;
    int gap_end;
    int write_edge;
    int request_edge;
    int offsets [LANES];
    int wi [LANES];
    int wq [LANES];
    logic reached;
    watchdog_cycles = 34000;
    bring_up();
    periodic_tone();
    wait_clk_s(60);

    // gaps of one, three and forty samples
    gap_first[0] = edge_count + 20;
    gap_last[0] = gap_first[0];
    gap_first[1] = edge_count + 61;
    gap_last[1] = gap_first[1] + 2;
    gap_first[2] = edge_count + 120;
    gap_last[2] = gap_first[2] + 39;
    gap_count = 3;
    wait_clk_s(240);

    // shadows for the swaps further on
    for (int p = 0; p < lane_count; p++) begin
      offsets[p] = 4 * p - 14;
      wi[p] = nominal_wi(p);
      wq[p] = nominal_wq(p);
      for (int k = 0; k < taps; k++)
        write_expect(tap_address(ADDR_TAP, p, k), 32'(manual_tap(p, k)) & 32'hfff, RESP_OKAY);
    end
    write_software_shadows(offsets, wi, wq);

    // a gap inside a capture window must discard it
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    estimator_update(gains_first, delays_first, update_edge);
    $display("note: first update seen at edge %0d", update_edge);
    wait_state(1, edge_count + 2 * UPDATE_CYCLES, reached);
    if (!reached)
      fail("estimator never started a second capture");
    gap_value[0] = ADC_LIMIT;
    gap_first[3] = edge_count + 100;
    gap_last[3] = gap_first[3] + 99;
    gap_count = 4;
    gap_end = gap_last[3];
    estimator_update(gains, delays, update_edge);
    $display("note: update after the gap ending at edge %0d seen at edge %0d", gap_end, update_edge);
    if (update_edge < gap_end + 512 + 1024)
      fail($sformatf("update at edge %0d used a window that cannot start after the gap ending at %0d",
                     update_edge, gap_end));
    check_update(gap_end + 2, update_edge - WINDOW_SAMPLES - READ_CYCLES, STEP_RESET, gains_first, delays_first,
                 gains, delays);
    for (int p = 0; p < lane_count; p++)
      if (gains[p] - gains_first[p] != gains_first[p] - 1024 || delays[p] - delays_first[p] != delays_first[p])
        fail($sformatf("lane %0d second update moved by %0d %0d, the first by %0d %0d", p,
                       gains[p] - gains_first[p], delays[p] - delays_first[p], gains_first[p] - 1024,
                       delays_first[p]));

    // a swap of either group and a cleared CAL_EN inside open windows, on a signal whose windows all
    // differ, so a window kept across the event matches no start after it. After a request taken at R
    // the window holds y[R+6] or later for the software group and y[R+4] or later for the taps.
    multi_tone();
    wait_clk_s(120);
    write_in_capture(ADDR_SWAP, 32'd1, write_edge);
    request_edge = last_commit_edge;
    wait_clk_h(8);
    check_active_equals_shadow(1'b1);
    add_software_epoch(write_edge, write_edge + 16);
    update_from_window(request_edge + 6, STEP_RESET, gains, delays);

    wait_clk_s(120);
    write_in_capture(ADDR_SWAP, 32'd2, write_edge);
    request_edge = last_commit_edge;
    wait_clk_h(8);
    check_active_equals_shadow(1'b0);
    add_tap_epoch(write_edge, write_edge + 16);
    update_from_window(request_edge + 4, STEP_RESET, gains, delays);

    wait_clk_s(120);
    write_in_capture(ADDR_CTRL, ctrl_value(0, 0, 0, 0), write_edge);
    wait_clk_h(4);
    check_idle(800);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    update_from_window(last_commit_edge - 8, STEP_RESET, gains, delays);
    wait_clk_s(100);
  endtask

  // a STATUS read taken at clk_h edge read_edge returns the state after that edge
  task automatic status_at(input int read_edge, output logic [31:0] status);
    logic [1:0] response;
    status = '0;
    while (edge_count < read_edge - 1)
      @(negedge clk_s);
    if (edge_count != read_edge - 1 || phase_h !== 1'b1 || !axi_arready) begin
      fail($sformatf("STATUS read for edge %0d cannot be offered in time", read_edge));
      return;
    end
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1'b1;
    clk_h_tick();
    axi_arvalid = 1'b0;
    wait_response(1'b1, response, status);
    if (response != RESP_OKAY)
      fail($sformatf("STATUS read at edge %0d answered %0d", read_edge, response));
  endtask

  // U, the edge at which UPDATE begins, is found from STATUS read at clk_q edges. Two reads are at
  // least six clk_s edges apart, so one read cannot tell which of two clk_q edges STATE changed at.
  // The READ start is bracketed first, and one read where READ must end then places the SUM start.
  task automatic find_update_start(output int update_start);
    logic [31:0] status;
    logic reached;
    int read_edge;
    int sum_edge;
    int limit_edge;
    update_start = NEVER;
    wait_state(1, edge_count + 2 * UPDATE_CYCLES, reached);
    if (!reached) begin
      fail("estimator never started a capture");
      return;
    end

    // READ start
    limit_edge = edge_count + UPDATE_CYCLES;
    read_edge = edge_count + 4;
    while (!clk_q_edge(read_edge))
      read_edge++;
    do begin
      status_at(read_edge, status);
      read_edge += 8;
    end while (status[3:2] == 2'd1 && edge_count < limit_edge);
    if (status[3:2] != 2'd2) begin
      fail($sformatf("STATUS 0x%08h where the estimator should have begun its read", status));
      return;
    end

    // READ lasts 1036 clk_q cycles from read_edge - 12 or read_edge - 8
    sum_edge = read_edge - 12 + READ_CYCLES;
    status_at(sum_edge, status);
    if (status[3:2] != 2'd3) begin
      sum_edge += 4;
      status_at(sum_edge + 2, status);
    end
    if (status[3:2] != 2'd3) begin
      fail($sformatf("STATUS 0x%08h 1036 clk_q cycles after the read began", status));
      return;
    end
    update_start = sum_edge + SUM_CYCLES;
    $display("note: STATE 3 from edge %0d, UPDATE from edge %0d", sum_edge, update_start);
  endtask

  // a STEP write whose completion edge is at from_start edges from U
  task automatic step_write_at(input int update_start, input int from_start, input logic [31:0] value,
                               inout logic [31:0] step);
    logic [1:0] response;
    logic [31:0] status;
    int write_edge;
    string place;
    place = (from_start < 0) ? $sformatf("U%0d, during SUM", from_start)
                             : $sformatf("U+%0d, %0d edges into lane %0d", from_start, from_start % SLOT_CYCLES,
                                         from_start / SLOT_CYCLES);
    if (edge_count > update_start + from_start - 4) begin
      fail($sformatf("STEP write for %s offered too late", place));
      return;
    end
    while (edge_count < update_start + from_start - 4)
      @(negedge clk_s);
    write_with_status(ADDR_STEP, value, response, status, write_edge);
    if (response != RESP_OKAY)
      fail($sformatf("STEP write 0x%08h at %s answered %0d", value, place, response));
    else
      step = value;
    if (last_commit_edge != update_start + from_start)
      fail($sformatf("STEP write for %s completed at U+%0d", place, last_commit_edge - update_start));
    if (status[3:2] != 2'd3)
      fail($sformatf("STATUS 0x%08h beside the STEP write for %s", status, place));
    $display("note: STEP 0x%04h from %s", value[15:0], place);
  endtask

  // a write 8 or 10 edges into a lane's slot falls between the rounding and the shift of its gain,
  // and one 24 or 26 edges in between those of its delay
  task automatic run_step_during_update();
    int gains [LANES];
    int delays [LANES];
    int update_start;
    int window_start;
    logic [31:0] step;
    logic [31:0] step_at_sum;
    watchdog_cycles = 19000;
    bring_up();
    stimulus_kind = STIMULUS_NOISE;
    step = STEP_RESET;
    nominal_estimates(gains, delays);
    write_expect(ADDR_CTRL, ctrl_value(0, 0, 0, 1), RESP_OKAY);
    window_start = last_commit_edge - 8;

    // shifts lowered at the gain steps and raised at the delay steps
    find_update_start(update_start);
    if (update_start == NEVER)
      return;
    step_at_sum = step;
    step_write_at(update_start, 8, 32'h0000_0a0d, step);
    step_write_at(update_start, SLOT_CYCLES + 26, 32'h0000_0c0f, step);
    step_write_at(update_start, 3 * SLOT_CYCLES + 10, 32'h0000_0a0d, step);
    step_write_at(update_start, 5 * SLOT_CYCLES + 24, 32'h0000_0c0f, step);
    step_write_at(update_start, 6 * SLOT_CYCLES + 8, 32'h0000_0a0d, step);
    update_from_window(window_start, step_at_sum, gains, delays);
    window_start = update_start + LANES * SLOT_CYCLES - 16;

    // a write during SUM, then shifts raised at the gain steps and lowered at the delay steps
    find_update_start(update_start);
    if (update_start == NEVER)
      return;
    step_at_sum = step;
    step_write_at(update_start, -32, 32'h0000_0c0f, step);
    step_write_at(update_start, 24, 32'h0000_0a0d, step);
    step_write_at(update_start, 2 * SLOT_CYCLES + 10, 32'h0000_0c0f, step);
    step_write_at(update_start, 3 * SLOT_CYCLES + 26, 32'h0000_0a0d, step);
    step_write_at(update_start, 5 * SLOT_CYCLES + 8, 32'h0000_0c0f, step);
    update_from_window(window_start, step_at_sum, gains, delays);
    window_start = update_start + LANES * SLOT_CYCLES - 16;

    // the last STEP written serves the next update
    update_from_window(window_start, step, gains, delays);
  endtask
