`timescale 1ns / 1ps

module stendal_hrc_tb;

  import hrc_tb_pkg::*;

  localparam int HISTORY = 1 << 16;
  localparam int MAX_OUTPUTS = 1 << 15;
  localparam int MAX_EPOCHS = 64;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LATENCY_CYCLES = 20;
  localparam real REJECTION_LIMIT_DB = 60.0;
  localparam int UPDATE_CYCLES = 6000;
  localparam logic [31:0] STEP_RESET = 32'h0000_0c0f;

  // ports
  logic clk_s = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [79:0] adc_data = '0;
  logic adc_valid = 1'b0;
  wire signed [13:0] iq_i;
  wire signed [13:0] iq_q;
  wire iq_valid;
  wire phase_h;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  stendal_hrc dut (
    .clk_s(clk_s),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_valid(iq_valid),
    .phase_h(phase_h),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // run control
  string test_name = "workload";
  real period_ns = 13.033;
  int error_count = 0;
  int watchdog_cycles = 40000;
  int taps = 3;
  logic verbose = 1'b0;
  int latency = -1;
  int edge_count = 0;

  // loop bounds are variables so that Verilator does not unroll the reference arithmetic
  int lane_count = LANES;
  int halfband_count = HALFBAND_TAPS;
  int tap_slots = MAX_TAPS;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %s (edge %0d)", message, edge_count);
  endtask

  // clock and edge count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_s = ~clk_s;
    end
  end

  always @(posedge clk_s)
    edge_count++;

  // stimulus settings
  localparam int STIMULUS_IDLE = 0;
  localparam int STIMULUS_TONES = 1;
  localparam int STIMULUS_FULL_SCALE = 2;
  localparam int STIMULUS_NOISE = 3;

  int stimulus_kind = STIMULUS_IDLE;
  int tone_count = 0;
  real tone_amplitude [4];
  real tone_cycles [4];
  real tone_phase [4];
  int tone_harmonic [4];
  real lane_gain [LANES];
  real lane_skew [LANES];
  int lane_offset [LANES];
  int impulse_sample [2] = '{-1, -1};
  int impulse_amplitude = 200;
  int gap_count = 0;
  int gap_first [8];
  int gap_last [8];
  int gap_value [LANES];
  logic inputs_dropped = 1'b0;
  int guard_until = -1;

  // input and output history
  shortint adc_history [HISTORY][LANES];
  logic sample_valid [HISTORY];
  logic sample_guard [HISTORY];
  logic edge_clk_h [HISTORY];

  int output_count = 0;
  int output_edge [MAX_OUTPUTS];
  int output_i [MAX_OUTPUTS];
  int output_q [MAX_OUTPUTS];
  logic output_valid [MAX_OUTPUTS];

  function automatic int stimulus_sample(int lane, int n);
    int value;
    real sum;
    real t;
    value = 0;
    if (stimulus_kind == STIMULUS_TONES) begin
      sum = 0.0;
      t = real'(n) + lane_skew[lane];
      for (int k = 0; k < tone_count; k++)
        sum += tone_amplitude[k] * $cos(2.0 * PI * tone_cycles[k] * t + tone_phase[k]
                                        + 2.0 * PI * tone_harmonic[k] * lane / 8.0);
      value = adc_code(lane_gain[lane] * sum + lane_offset[lane]);
    end else if (stimulus_kind == STIMULUS_FULL_SCALE) begin
      value = (((n / 3) + lane) % 4 < 2) ? ADC_LIMIT : -ADC_LIMIT - 1;
    end else if (stimulus_kind == STIMULUS_NOISE) begin
      value = int'($urandom_range(600)) - 300;
    end
    if (lane == 0 && (n == impulse_sample[0] || n == impulse_sample[1]))
      value = value + impulse_amplitude;
    return value;
  endfunction

  function automatic logic in_gap(int n);
    for (int g = 0; g < gap_count; g++)
      if (n >= gap_first[g] && n <= gap_last[g])
        return 1'b1;
    return 1'b0;
  endfunction

  // drive the sample that the next edge loads
  always @(negedge clk_s) begin
    int n;
    int value;
    logic gap;
    n = edge_count + 1;
    gap = in_gap(n);
    for (int p = 0; p < lane_count; p++) begin
      value = gap ? gap_value[p] : stimulus_sample(p, n);
      adc_data[10*p +: 10] = 10'(value);
      if (n < HISTORY)
        adc_history[n][p] = shortint'(value);
    end
    adc_valid = !gap;
    if (n < HISTORY) begin
      sample_valid[n] = !gap && !inputs_dropped;
      sample_guard[n] = (n <= guard_until);
    end
  end

  // every STATUS word the bench reads: the window is held from its last write until its read ends,
  // so STATE reads 2 (READ) only with WINDOW_FULL set, and 3 (SUM, UPDATE or REQUEST) only with it
  // clear (Stendal-HRC interface, STATUS)
  task automatic check_status_word(input logic [31:0] status);
    if (status[3:2] == 2'd2 && !status[4])
      fail($sformatf("STATUS 0x%08h: STATE 2 (READ) with WINDOW_FULL clear", status));
    if (status[3:2] == 2'd3 && status[4])
      fail($sformatf("STATUS 0x%08h: STATE 3 (SUM, UPDATE or REQUEST) with WINDOW_FULL set", status));
  endtask

  // output recorder and port monitors
  logic clk_h_edge_passed = 1'b0;
  logic rst_n_sampled = 1'b1;
  logic [1:0] write_response_queue [$];
  int write_commit_edge [$];
  logic [1:0] read_response_queue [$];
  logic [31:0] read_data_queue [$];
  logic [11:0] read_address_queue [$];
  logic previous_bvalid = 1'b0;
  logic previous_bvalid_seen = 1'b0;
  int bvalid_rise_edge = 0;
  logic previous_rvalid = 1'b0;
  logic [1:0] previous_bresp;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  logic previous_phase_h = 1'b0;
  logic phase_h_running = 1'b0;
  int first_clk_h_edge = 0;

  initial forever begin
    @(negedge clk_s);
    #1;
    // the clk_h gate enables' multicycle in mode func rests on this
    if (rst_n && phase_h_running && phase_h === previous_phase_h)
      fail("phase_h did not alternate on a clk_s cycle out of reset");
    if (rst_n && !phase_h_running && phase_h === 1'b1)
      first_clk_h_edge = edge_count + 1;
    phase_h_running = rst_n && (phase_h_running || phase_h === 1'b1);
    previous_phase_h = phase_h;
    if (edge_count < HISTORY)
      edge_clk_h[edge_count] = clk_h_edge_passed;
    if (clk_h_edge_passed && rst_n && output_count < MAX_OUTPUTS) begin
      output_edge[output_count] = edge_count;
      output_i[output_count] = int'(iq_i);
      output_q[output_count] = int'(iq_q);
      output_valid[output_count] = iq_valid;
      output_count++;
      if (verbose && (iq_valid || iq_i != 0 || iq_q != 0))
        $display("note: edge %0d iq_valid %0d I/Q %0d %0d", edge_count, iq_valid, iq_i, iq_q);
    end

    if (!rst_n && !rst_n_sampled) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI ready or valid high while rst_n is low");
      if (iq_valid || phase_h)
        fail("iq_valid or phase_h high while rst_n is low");
    end

    if (phase_h === 1'b1) begin
      if (previous_bvalid && (!axi_bvalid || axi_bresp != previous_bresp))
        fail("bvalid or bresp changed before the response was taken");
      if (previous_rvalid && (!axi_rvalid || axi_rresp != previous_rresp || axi_rdata != previous_rdata))
        fail("rvalid, rresp or rdata changed before the response was taken");
      previous_bvalid = axi_bvalid && !axi_bready;
      if (axi_bvalid && !previous_bvalid_seen)
        bvalid_rise_edge = edge_count - 1;
      previous_bvalid_seen = axi_bvalid && !axi_bready;
      previous_rvalid = axi_rvalid && !axi_rready;
      previous_bresp = axi_bresp;
      previous_rresp = axi_rresp;
      previous_rdata = axi_rdata;
      if (axi_bvalid && axi_bready) begin
        write_response_queue.push_back(axi_bresp);
        write_commit_edge.push_back(bvalid_rise_edge);
        if (verbose)
          $display("note: edge %0d write response %0d", edge_count + 1, axi_bresp);
      end
      if (verbose && axi_awvalid && axi_awready)
        $display("note: edge %0d write address 0x%03h data 0x%08h", edge_count + 1, axi_awaddr, axi_wdata);
      if (axi_arvalid && axi_arready)
        read_address_queue.push_back(axi_araddr);
      if (axi_rvalid && axi_rready) begin
        read_response_queue.push_back(axi_rresp);
        read_data_queue.push_back(axi_rdata);
        if (read_address_queue.size() == 0)
          fail("read response with no read address taken");
        else if (read_address_queue.pop_front() == ADDR_STATUS && axi_rresp == RESP_OKAY)
          check_status_word(axi_rdata);
      end
    end
    if (!rst_n) begin
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      read_address_queue.delete();
    end
    clk_h_edge_passed = (phase_h === 1'b1);
    rst_n_sampled = rst_n;
  end

  // AXI master on the clk_s cycles that end on a clk_h edge
  int last_write_edge = 0;
  int last_commit_edge = 0;

  // the first clk_q edge after a reset comes two clk_s edges after the first clk_h edge
  function automatic logic clk_q_edge(int edge_number);
    return (edge_number - first_clk_h_edge) % 4 == 2;
  endfunction

  task automatic clk_h_tick();
    do
      @(negedge clk_s);
    while (phase_h !== 1'b1);
  endtask

  task automatic wait_clk_h(input int cycles);
    repeat (cycles)
      clk_h_tick();
  endtask

  task automatic wait_clk_s(input int cycles);
    repeat (cycles)
      @(negedge clk_s);
  endtask

  task automatic wait_write_handshake(output int handshake_edge);
    logic address_taken;
    logic data_taken;
    int ticks;
    ticks = 0;
    handshake_edge = -1;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      if (address_taken)
        handshake_edge = edge_count + 1;
      clk_h_tick();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      ticks++;
      if (ticks == 200) begin
        fail($sformatf("write to 0x%03h never accepted", axi_awaddr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic wait_response(input logic read, output logic [1:0] response, output logic [31:0] data);
    int cycles;
    cycles = 0;
    response = 2'bxx;
    data = '0;
    while ((read ? read_response_queue.size() : write_response_queue.size()) == 0) begin
      @(negedge clk_s);
      cycles++;
      if (cycles == 400) begin
        fail(read ? "read response never came" : "write response never came");
        return;
      end
    end
    if (read) begin
      response = read_response_queue.pop_front();
      data = read_data_queue.pop_front();
    end else begin
      response = write_response_queue.pop_front();
      last_commit_edge = write_commit_edge.pop_front();
    end
  endtask

  // one process per AXI direction holds the handshake code, so every access from the tests stays a
  // small request and Verilator's task inlining does not copy the handshake into each of them
  logic write_pending = 1'b0;
  logic [11:0] write_pending_address;
  logic [31:0] write_pending_data;
  logic [3:0] write_pending_strobe;
  logic [1:0] write_pending_response;
  logic read_pending = 1'b0;
  logic [11:0] read_pending_address;
  logic [31:0] read_pending_data;
  logic [1:0] read_pending_response;

  initial forever begin
    logic [31:0] unused;
    wait (write_pending);
    clk_h_tick();
    axi_awaddr = write_pending_address;
    axi_awvalid = 1'b1;
    axi_wdata = write_pending_data;
    axi_wstrb = write_pending_strobe;
    axi_wvalid = 1'b1;
    wait_write_handshake(last_write_edge);
    wait_response(1'b0, write_pending_response, unused);
    write_pending = 1'b0;
  end

  initial forever begin
    logic taken;
    int ticks;
    wait (read_pending);
    clk_h_tick();
    axi_araddr = read_pending_address;
    axi_arvalid = 1'b1;
    ticks = 0;
    while (axi_arvalid) begin
      taken = axi_arready;
      clk_h_tick();
      if (taken)
        axi_arvalid = 1'b0;
      ticks++;
      if (ticks == 200) begin
        fail($sformatf("read of 0x%03h never accepted", read_pending_address));
        axi_arvalid = 1'b0;
      end
    end
    wait_response(1'b1, read_pending_response, read_pending_data);
    read_pending = 1'b0;
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response);
    write_pending_address = address;
    write_pending_data = data;
    write_pending_strobe = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_pending_response;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    read_pending_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_pending_data;
    response = read_pending_response;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_register(address, data, 4'hf, response);
    if (response !== expected)
      fail($sformatf("write 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] data;
    read_register(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read of 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d",
                     address, data, response, expected_data, expected));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_register(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  function automatic logic [11:0] tap_address(logic [11:0] base, int lane, int index);
    return base + 12'(16 * lane + 4 * index);
  endfunction

  // coefficient sets in force, one list per swap group
  int software_epochs = 0;
  int software_first [MAX_EPOCHS];
  int software_lo [MAX_EPOCHS];
  int software_hi [MAX_EPOCHS];
  int epoch_offset [MAX_EPOCHS][LANES];
  int epoch_wi [MAX_EPOCHS][LANES];
  int epoch_wq [MAX_EPOCHS][LANES];
  int tap_epochs = 0;
  int tap_first [MAX_EPOCHS];
  int tap_lo [MAX_EPOCHS];
  int tap_hi [MAX_EPOCHS];
  int epoch_tap [MAX_EPOCHS][LANES][MAX_TAPS];

  int read_offset [LANES];
  int read_wi [LANES];
  int read_wq [LANES];
  int read_tap [LANES][MAX_TAPS];

  // whole coefficient sets are read by one process as well
  logic set_read_pending = 1'b0;
  logic set_read_software;
  logic set_read_active;

  initial forever begin
    logic [31:0] data;
    wait (set_read_pending);
    for (int p = 0; p < lane_count; p++) begin
      if (set_read_software) begin
        read_okay((set_read_active ? ADDR_ACT_OFFSET : ADDR_OFFSET) + 12'(4 * p), data);
        read_offset[p] = sign_extend(data, 10);
        read_okay((set_read_active ? ADDR_ACT_WEIGHT : ADDR_WEIGHT) + 12'(4 * p), data);
        read_wi[p] = sign_extend(data, 10);
        read_wq[p] = sign_extend(data >> 16, 10);
      end else begin
        for (int k = 0; k < taps; k++) begin
          read_okay(tap_address(set_read_active ? ADDR_ACT_TAP : ADDR_TAP, p, k), data);
          read_tap[p][k] = sign_extend(data, 12);
        end
      end
    end
    set_read_pending = 1'b0;
  end

  task automatic read_software_set(input logic active);
    set_read_software = 1'b1;
    set_read_active = active;
    set_read_pending = 1'b1;
    wait (!set_read_pending);
  endtask

  task automatic read_tap_set(input logic active);
    set_read_software = 1'b0;
    set_read_active = active;
    set_read_pending = 1'b1;
    wait (!set_read_pending);
  endtask

  function automatic logic software_set_differs(int epoch);
    for (int p = 0; p < lane_count; p++)
      if (read_offset[p] != epoch_offset[epoch][p] || read_wi[p] != epoch_wi[epoch][p]
          || read_wq[p] != epoch_wq[epoch][p])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic tap_set_differs(int epoch);
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < taps; k++)
        if (read_tap[p][k] != epoch_tap[epoch][p][k])
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_software_epoch(int lo, int hi);
    if (software_epochs == MAX_EPOCHS) begin
      $display("BENCH FAIL too many coefficient sets");
      error_count++;
      return;
    end
    software_lo[software_epochs] = lo;
    software_hi[software_epochs] = hi;
    software_first[software_epochs] = (lo == hi) ? lo : NEVER;
    for (int p = 0; p < lane_count; p++) begin
      epoch_offset[software_epochs][p] = read_offset[p];
      epoch_wi[software_epochs][p] = read_wi[p];
      epoch_wq[software_epochs][p] = read_wq[p];
    end
    software_epochs++;
  endfunction

  function automatic void add_tap_epoch(int lo, int hi);
    if (tap_epochs == MAX_EPOCHS) begin
      $display("BENCH FAIL too many coefficient sets");
      error_count++;
      return;
    end
    tap_lo[tap_epochs] = lo;
    tap_hi[tap_epochs] = hi;
    tap_first[tap_epochs] = (lo == hi) ? lo : NEVER;
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < tap_slots; k++)
        epoch_tap[tap_epochs][p][k] = read_tap[p][k];
    tap_epochs++;
  endfunction

  function automatic void load_reset_values();
    for (int p = 0; p < lane_count; p++) begin
      read_offset[p] = 0;
      read_wi[p] = nominal_wi(p);
      read_wq[p] = nominal_wq(p);
      for (int k = 0; k < tap_slots; k++)
        read_tap[p][k] = nominal_tap(k);
    end
  endfunction

  // active copies must equal the shadows once a swap has loaded
  logic compare_pending = 1'b0;
  logic compare_software;
  int active_offset [LANES];
  int active_wi [LANES];
  int active_wq [LANES];
  int active_tap [LANES][MAX_TAPS];

  initial forever begin
    wait (compare_pending);
    if (compare_software) begin
      read_software_set(1'b1);
      for (int p = 0; p < lane_count; p++) begin
        active_offset[p] = read_offset[p];
        active_wi[p] = read_wi[p];
        active_wq[p] = read_wq[p];
      end
      read_software_set(1'b0);
      for (int p = 0; p < lane_count; p++) begin
        if (active_offset[p] != read_offset[p] || active_wi[p] != read_wi[p] || active_wq[p] != read_wq[p])
          fail($sformatf("lane %0d software set: active differs from shadow after the swap", p));
        read_offset[p] = active_offset[p];
        read_wi[p] = active_wi[p];
        read_wq[p] = active_wq[p];
      end
    end else begin
      read_tap_set(1'b1);
      for (int p = 0; p < lane_count; p++)
        for (int k = 0; k < taps; k++)
          active_tap[p][k] = read_tap[p][k];
      read_tap_set(1'b0);
      for (int p = 0; p < lane_count; p++)
        for (int k = 0; k < taps; k++) begin
          if (active_tap[p][k] != read_tap[p][k])
            fail($sformatf("lane %0d tap %0d: active %0d differs from shadow %0d after the swap",
                           p, k, active_tap[p][k], read_tap[p][k]));
          read_tap[p][k] = active_tap[p][k];
        end
    end
    compare_pending = 1'b0;
  end

  task automatic check_active_equals_shadow(input logic software_group);
    compare_software = software_group;
    compare_pending = 1'b1;
    wait (!compare_pending);
  endtask

  // bit-true reference of the data path
  function automatic int software_epoch_at(int n);
    for (int e = software_epochs - 1; e > 0; e--)
      if (software_first[e] <= n)
        return e;
    return 0;
  endfunction

  function automatic int tap_epoch_at(int n);
    for (int e = tap_epochs - 1; e > 0; e--)
      if (tap_first[e] <= n)
        return e;
    return 0;
  endfunction

  function automatic longint reference_x(int lane, int n);
    return saturate(longint'(adc_history[n][lane]) - longint'(epoch_offset[software_epoch_at(n)][lane]), 10);
  endfunction

  function automatic longint reference_y(int lane, int n);
    longint sum;
    int epoch;
    epoch = tap_epoch_at(n);
    sum = 0;
    for (int k = 0; k < taps; k++)
      sum += epoch_tap[epoch][lane][k] * reference_x(lane, n + 1 - k);
    return requant(sum, 4, 16);
  endfunction

  function automatic void reference_rotator(int n, output longint i_value, output longint q_value);
    longint sum_i;
    longint sum_q;
    longint y;
    int epoch;
    epoch = software_epoch_at(n);
    sum_i = 0;
    sum_q = 0;
    for (int p = 0; p < lane_count; p++) begin
      y = reference_y(p, n);
      sum_i += epoch_wi[epoch][p] * y;
      sum_q += epoch_wq[epoch][p] * y;
    end
    i_value = requant(sum_i, 10, 16);
    q_value = requant(sum_q, 10, 16);
  endfunction

  function automatic void reference_output(int centre, output int i_value, output int q_value);
    longint sum_i;
    longint sum_q;
    longint rotated_i;
    longint rotated_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < halfband_count; k++)
      if (halfband_coefficient(k) != 0) begin
        reference_rotator(centre - 9 + k, rotated_i, rotated_q);
        sum_i += halfband_coefficient(k) * rotated_i;
        sum_q += halfband_coefficient(k) * rotated_q;
      end
    i_value = int'(requant(sum_i, 17, 14));
    q_value = int'(requant(sum_q, 17, 14));
  endfunction

  // bit-true reference of one estimator update
  localparam int WINDOW_SAMPLES = 512;
  localparam int READ_CYCLES = 4144;
  localparam int SUM_CYCLES = 68;
  localparam int SLOT_CYCLES = 64;
  localparam int MAX_SPAN = 4096;
  localparam int NEIGHBOUR_WEIGHT = 181;

  longint corrected [LANES][MAX_SPAN];
  int window_samples = WINDOW_SAMPLES;

  function automatic void window_terms(int start, output longint gain_term [LANES],
                                       output longint skew_term [LANES]);
    longint centre;
    longint neighbours;
    longint error;
    for (int p = 0; p < lane_count; p++) begin
      gain_term[p] = 0;
      skew_term[p] = 0;
      for (int n = start + 1; n < start + window_samples - 1; n++) begin
        centre = corrected[p][n];
        neighbours = corrected[(p + LANES - 1) % LANES][n] + corrected[(p + 1) % LANES][n];
        error = (centre - ((neighbours * NEIGHBOUR_WEIGHT) >>> 8)) >>> 6;
        gain_term[p] += error * (centre >>> 6);
        skew_term[p] += error * ((corrected[p][n + 1] - corrected[p][n - 1]) >>> 6);
      end
    end
  endfunction

  function automatic longint rounding_half(int shift);
    return (shift == 0) ? 0 : longint'(1) <<< (shift - 1);
  endfunction

  function automatic void reference_update(int start, logic [31:0] step, input int gains [LANES],
                                           input int delays [LANES], output int gains_next [LANES],
                                           output int delays_next [LANES]);
    longint gain_term [LANES];
    longint skew_term [LANES];
    longint gain_total;
    longint skew_total;
    int gain_shift;
    int delay_shift;
    gain_shift = int'(step[4:0]);
    delay_shift = int'(step[12:8]);
    window_terms(start, gain_term, skew_term);
    gain_total = 0;
    skew_total = 0;
    for (int p = 0; p < lane_count; p++) begin
      gain_total += gain_term[p];
      skew_total += skew_term[p];
    end
    for (int p = 0; p < lane_count; p++) begin
      gains_next[p] = int'(saturate(gains[p] - ((gain_term[p] - (gain_total >>> 3) + rounding_half(gain_shift))
                                                >>> gain_shift), 12));
      delays_next[p] = int'(saturate(delays[p] + ((skew_term[p] - (skew_total >>> 3) + rounding_half(delay_shift))
                                                  >>> delay_shift), 12));
    end
  endfunction

  // the window's first sample is only bracketed by the accesses around the capture, and one start in
  // the bracket must give all sixteen estimates exactly
  task automatic check_update(input int first_start, input int last_start, input logic [31:0] step,
                              input int gains [LANES], input int delays [LANES], input int gains_read [LANES],
                              input int delays_read [LANES]);
    int gains_next [LANES];
    int delays_next [LANES];
    int matched;
    int best;
    int best_start;
    if (first_start < 1 || last_start < first_start || last_start - first_start + window_samples > MAX_SPAN
        || last_start + window_samples >= HISTORY) begin
      fail($sformatf("estimator window starts %0d to %0d cannot be checked", first_start, last_start));
      return;
    end
    for (int n = first_start; n < last_start + window_samples; n++)
      for (int p = 0; p < lane_count; p++)
        corrected[p][n - first_start] = reference_y(p, n);
    best = -1;
    best_start = first_start;
    for (int start = first_start; start <= last_start && best < 2 * lane_count; start++) begin
      reference_update(start - first_start, step, gains, delays, gains_next, delays_next);
      matched = 0;
      for (int p = 0; p < lane_count; p++)
        matched += int'(gains_next[p] == gains_read[p]) + int'(delays_next[p] == delays_read[p]);
      if (matched > best) begin
        best = matched;
        best_start = start;
      end
    end
    if (best == 2 * lane_count) begin
      $display("note: estimates equal the update from the window starting at sample %0d", best_start);
      return;
    end
    reference_update(best_start - first_start, step, gains, delays, gains_next, delays_next);
    for (int p = 0; p < lane_count; p++)
      if (gains_next[p] != gains_read[p] || delays_next[p] != delays_read[p])
        fail($sformatf("lane %0d estimates %0d %0d, update from the nearest window (sample %0d) gives %0d %0d",
                       p, gains_read[p], delays_read[p], best_start, gains_next[p], delays_next[p]));
  endtask

  // an output spans samples centre-10 to centre+10 (half-band and FIR windows)
  function automatic logic window_inside(int centre);
    return centre - 11 >= 0 && centre + 11 < HISTORY;
  endfunction

  function automatic logic output_matches(int index);
    int expected_i;
    int expected_q;
    int centre;
    centre = output_edge[index] - latency;
    if (!output_valid[index] || !window_inside(centre))
      return 1'b1;
    reference_output(centre, expected_i, expected_q);
    return expected_i == output_i[index] && expected_q == output_q[index];
  endfunction

  function automatic logic outputs_match(int first_centre, int last_centre);
    for (int index = 0; index < output_count; index++) begin
      if (output_edge[index] - latency < first_centre)
        continue;
      if (output_edge[index] - latency > last_centre)
        break;
      if (!output_matches(index))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_mismatch(int first_centre, int last_centre);
    for (int index = 0; index < output_count; index++) begin
      if (output_edge[index] - latency < first_centre)
        continue;
      if (output_edge[index] - latency > last_centre)
        break;
      if (!output_matches(index))
        return output_edge[index] - latency;
    end
    return NEVER;
  endfunction

  // a swap's first sample is only bracketed by the AXI accesses around it, so it is searched for
  // near the first output that leaves the old set, and one switch point must explain every output
  // of the bracket
  function automatic void resolve_switch(logic software_group, int epoch, int partner);
    int lo;
    int hi;
    int mismatch;
    int first_candidate;
    int last_candidate;
    int partner_lo;
    int partner_hi;
    logic found;
    lo = software_group ? software_lo[epoch] : tap_lo[epoch];
    hi = software_group ? software_hi[epoch] : tap_hi[epoch];
    mismatch = first_mismatch(lo - 11, hi + 11);
    if (mismatch == NEVER) begin
      if (software_group)
        software_first[epoch] = hi + 1;
      else
        tap_first[epoch] = hi + 1;
      if (partner >= 0)
        if (software_group)
          tap_first[partner] = hi + 1;
        else
          software_first[partner] = hi + 1;
      return;
    end
    first_candidate = (mismatch - 11 > lo) ? mismatch - 11 : lo;
    last_candidate = (mismatch + 11 < hi + 1) ? mismatch + 11 : hi + 1;
    partner_lo = (partner >= 0) ? first_candidate : 0;
    partner_hi = (partner >= 0) ? last_candidate : 0;
    found = 1'b0;
    for (int candidate = first_candidate; candidate <= last_candidate && !found; candidate++)
      for (int other = partner_lo; other <= partner_hi && !found; other++) begin
        if (software_group)
          software_first[epoch] = candidate;
        else
          tap_first[epoch] = candidate;
        if (partner >= 0)
          if (software_group)
            tap_first[partner] = other;
          else
            software_first[partner] = other;
        found = outputs_match(lo - 11, hi + 22);
      end
    if (!found) begin
      $display("BENCH FAIL %s swap bracketed by edges %0d to %0d: output with centre %0d matches no single switch point",
               software_group ? "software" : "tap", lo, hi, mismatch);
      error_count++;
      if (software_group)
        software_first[epoch] = hi + 1;
      else
        tap_first[epoch] = hi + 1;
    end else begin
      $display("note: %s swap bracketed by edges %0d to %0d switches at sample %0d",
               software_group ? "software" : "tap", lo, hi,
               software_group ? software_first[epoch] : tap_first[epoch]);
    end
  endfunction

  function automatic void resolve_all_switches();
    int software_next;
    int tap_next;
    software_next = 1;
    tap_next = 1;
    while (software_next < software_epochs || tap_next < tap_epochs) begin
      if (tap_next >= tap_epochs
          || (software_next < software_epochs && software_lo[software_next] < tap_lo[tap_next])) begin
        if (software_first[software_next] == NEVER)
          resolve_switch(1'b1, software_next, -1);
        software_next++;
      end else if (software_next >= software_epochs || tap_lo[tap_next] < software_lo[software_next]) begin
        if (tap_first[tap_next] == NEVER)
          resolve_switch(1'b0, tap_next, -1);
        tap_next++;
      end else begin
        if (software_first[software_next] == NEVER)
          resolve_switch(1'b1, software_next, (tap_first[tap_next] == NEVER) ? tap_next : -1);
        else if (tap_first[tap_next] == NEVER)
          resolve_switch(1'b0, tap_next, -1);
        software_next++;
        tap_next++;
      end
    end
  endfunction

  // every recorded output against the reference and the valid rule
  int checked_outputs = 0;

  function automatic void check_all_outputs();
    int centre;
    int expected_i;
    int expected_q;
    logic full_window;
    logic guarded;
    if (latency < 0) begin
      $display("BENCH FAIL outputs not checked, latency unknown");
      error_count++;
      return;
    end
    resolve_all_switches();
    for (int index = 0; index < output_count; index++) begin
      centre = output_edge[index] - latency;
      if (!window_inside(centre))
        continue;
      full_window = 1'b1;
      guarded = 1'b0;
      for (int n = centre - 10; n <= centre + 10; n++) begin
        full_window &= sample_valid[n];
        guarded |= sample_guard[n];
      end
      if (!guarded && output_valid[index] != full_window) begin
        error_count++;
        if (error_count <= 20)
          $display("BENCH FAIL output at edge %0d (centre sample %0d): iq_valid %0d, expected %0d",
                   output_edge[index], centre, output_valid[index], full_window);
      end
      if (!output_valid[index] && (output_i[index] != 0 || output_q[index] != 0)) begin
        error_count++;
        if (error_count <= 20)
          $display("BENCH FAIL output at edge %0d: I/Q %0d %0d with iq_valid 0", output_edge[index],
                   output_i[index], output_q[index]);
      end
      if (output_valid[index]) begin
        reference_output(centre, expected_i, expected_q);
        checked_outputs++;
        if (expected_i != output_i[index] || expected_q != output_q[index]) begin
          error_count++;
          if (error_count <= 20)
            $display("BENCH FAIL output at edge %0d (centre sample %0d): I/Q %0d %0d, reference %0d %0d",
                     output_edge[index], centre, output_i[index], output_q[index], expected_i, expected_q);
        end
      end
    end
    $display("note: %0d valid outputs compared with the reference", checked_outputs);
  endfunction

  // reset and latency
  // the first pulse only brings the reset synchronizers to 1, because a two-state simulator starts
  // every flop at 0 and the synchronized resets would otherwise never fall
  task automatic apply_reset();
    inputs_dropped = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1;
      rst_n = 1'b0;
      wait_clk_s(8);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      if (pulse == 0)
        wait_clk_s(12);
    end
    inputs_dropped = 1'b0;
    guard_until = edge_count + 8;
  endtask

  task automatic probe_taps();
    logic [31:0] data;
    logic [1:0] response;
    taps = 0;
    for (int k = 0; k < tap_slots; k++) begin
      read_register(tap_address(ADDR_ACT_TAP, 0, k), data, response);
      if (response == RESP_OKAY)
        taps = k + 1;
    end
    if (taps != 3)
      $display("note: the design has %0d FIR taps", taps);
    if (taps < 2 || taps > MAX_TAPS)
      fail($sformatf("ACT_TAP probe found %0d taps", taps));
  endtask

  task automatic start_after_reset(input int reset_edge);
    load_reset_values();
    add_software_epoch(reset_edge, reset_edge);
    add_tap_epoch(reset_edge, reset_edge);
  endtask

  // two impulses of opposite sample parity are sent, since only the one on the kept decimation phase
  // gives a single non-zero output, whose edge less the impulse's sample index is the latency
  task automatic measure_latency();
    int found;
    int measured;
    int nonzero;
    int nonzero_edge;
    int saved_kind;
    saved_kind = stimulus_kind;
    stimulus_kind = STIMULUS_IDLE;
    wait_clk_s(4);
    impulse_sample[0] = edge_count + 40;
    impulse_sample[1] = edge_count + 81;
    wait_clk_s(160);
    found = 0;
    measured = -1;
    for (int which = 0; which < 2; which++) begin
      nonzero = 0;
      for (int index = 0; index < output_count; index++)
        if (output_edge[index] > impulse_sample[which] && output_edge[index] <= impulse_sample[which] + 40
            && output_valid[index] && (output_i[index] != 0 || output_q[index] != 0)) begin
          nonzero++;
          nonzero_edge = output_edge[index];
        end
      if (nonzero == 1) begin
        found++;
        measured = nonzero_edge - impulse_sample[which];
        if (!edge_clk_h[impulse_sample[which]])
          fail("the kept output's centre sample was not loaded at a clk_h edge");
      end
    end
    impulse_sample[0] = -1;
    impulse_sample[1] = -1;
    stimulus_kind = saved_kind;
    if (found != 1) begin
      fail($sformatf("impulse response not found on exactly one decimation phase (%0d)", found));
      return;
    end
    if (latency >= 0 && measured != latency)
      fail($sformatf("latency %0d after this reset, %0d before", measured, latency));
    if (latency < 0) begin
      latency = measured;
      $display("FIGURE latency_s_cycles %0d", latency);
    end
    if (measured > 24)
      fail($sformatf("latency %0d clk_s cycles exceeds the 24-cycle limit", measured));
    if (measured != LATENCY_CYCLES)
      fail($sformatf("latency %0d clk_s cycles, the specification gives %0d", measured, LATENCY_CYCLES));
  endtask

  task automatic bring_up();
    apply_reset();
    start_after_reset(edge_count);
    wait_clk_h(2);
    probe_taps();
    for (int p = 0; p < lane_count; p++)
      for (int k = 0; k < tap_slots; k++)
        epoch_tap[0][p][k] = nominal_tap(k);
    measure_latency();
  endtask

  // stimulus presets
  task automatic set_errors(input logic with_errors);
    real gains [LANES] = '{1.03, 0.98, 1.01, 0.97, 1.02, 0.99, 1.00, 1.00};
    real skews [LANES] = '{0.06, -0.04, 0.02, -0.08, 0.05, 0.00, -0.03, 0.02};
    int offsets [LANES] = '{12, -7, 3, -20, 9, 0, -4, 15};
    for (int p = 0; p < lane_count; p++) begin
      lane_gain[p] = with_errors ? gains[p] : 1.0;
      lane_skew[p] = with_errors ? skews[p] : 0.0;
      lane_offset[p] = with_errors ? offsets[p] : 0;
    end
  endtask

  task automatic set_tone(input int index, input real amplitude, input real cycles, input real phase,
                          input int harmonic);
    tone_amplitude[index] = amplitude;
    tone_cycles[index] = cycles;
    tone_phase[index] = phase;
    tone_harmonic[index] = harmonic;
    if (tone_count <= index)
      tone_count = index + 1;
  endtask

  task automatic multi_tone();
    tone_count = 0;
    set_tone(0, 150.0, 0.0131, 0.3, 1);
    set_tone(1, 110.0, 0.0517, 1.9, 1);
    set_tone(2, 60.0, 0.0283, 0.7, 3);
    set_tone(3, 40.0, 0.0412, 2.6, 5);
    stimulus_kind = STIMULUS_TONES;
  endtask

  // software swap of offsets and weights with the bracket of its first sample
  task automatic software_swap(input logic [1:0] request);
    int request_edge;
    write_expect(ADDR_SWAP, {30'd0, request}, RESP_OKAY);
    request_edge = last_write_edge;
    wait_clk_h(8);
    if (request[0]) begin
      check_active_equals_shadow(1'b1);
      add_software_epoch(request_edge, request_edge + 16);
    end
    if (request[1]) begin
      check_active_equals_shadow(1'b0);
      add_tap_epoch(request_edge, request_edge + 16);
    end
  endtask

  task automatic write_software_shadows(input int offsets [LANES], input int wi [LANES], input int wq [LANES]);
    for (int p = 0; p < lane_count; p++) begin
      write_expect(ADDR_OFFSET + 12'(4 * p), 32'(offsets[p]) & 32'h3ff, RESP_OKAY);
      write_expect(ADDR_WEIGHT + 12'(4 * p), ((32'(wq[p]) & 32'h3ff) << 16) | (32'(wi[p]) & 32'h3ff), RESP_OKAY);
    end
  endtask

  task automatic compensate_offsets(input int weight_trim);
    int offsets [LANES];
    int wi [LANES];
    int wq [LANES];
    for (int p = 0; p < lane_count; p++) begin
      offsets[p] = lane_offset[p];
      wi[p] = nominal_wi(p) + ((p % 3) - 1) * weight_trim;
      wq[p] = nominal_wq(p) - ((p % 2) * weight_trim);
    end
    write_software_shadows(offsets, wi, wq);
  endtask

  // estimator tap swaps are found by reading the active taps over and over, and a change seen in one
  // pass may have happened at any point since the start of the pass before it
  int previous_pass_start = 0;
  int tap_swaps_seen = 0;

  task automatic track_tap_swaps(input int until_edge);
    int pass_start;
    while (edge_count < until_edge) begin
      pass_start = edge_count;
      read_tap_set(1'b1);
      if (tap_set_differs(tap_epochs - 1)) begin
        wait_clk_h(4);
        check_active_equals_shadow(1'b0);
        add_tap_epoch(previous_pass_start, edge_count);
        tap_swaps_seen++;
        pass_start = edge_count;
      end
      previous_pass_start = pass_start;
    end
  endtask

  task automatic wait_updates(input int count, input int limit_edge, output int updates);
    logic [31:0] status;
    int start;
    read_okay(ADDR_STATUS, status);
    start = int'(status[31:16]);
    updates = 0;
    while (updates < count && edge_count < limit_edge) begin
      wait_clk_h(16);
      read_okay(ADDR_STATUS, status);
      updates = (int'(status[31:16]) - start) & 32'hffff;
    end
  endtask

  task automatic read_estimates(output int gains [LANES], output int delays [LANES]);
    logic [31:0] data;
    for (int p = 0; p < lane_count; p++) begin
      read_okay(ADDR_EST + 12'(4 * p), data);
      gains[p] = sign_extend(data, 12);
      delays[p] = sign_extend(data >> 16, 12);
    end
  endtask

  `include "stendal_hrc_tb_tests.svh"

  // run selection and verdict
  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    set_errors(1'b0);
    for (int p = 0; p < lane_count; p++)
      gap_value[p] = 0;
    case (test_name)
      "workload": run_workload();
      "rejection": run_rejection();
      "convergence": run_convergence();
      "swaps": run_swaps();
      "axi": run_axi();
      "reset": run_reset();
      "dp_reset": run_dp_reset();
      "cal_reset": run_cal_reset();
      "valid_gaps": run_valid_gaps();
      "coefficients": run_coefficients();
      "step_during_update": run_step_during_update();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk_s(40);
    check_all_outputs();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

  initial begin
    wait (edge_count >= watchdog_cycles);
    $display("BENCH FAIL watchdog at %0d clk_s cycles in test %s", edge_count, test_name);
    $finish;
  end

endmodule
