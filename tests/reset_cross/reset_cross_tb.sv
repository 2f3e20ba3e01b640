// Chennai-GRE core reset against a readback request
`timescale 1ns/1ps

module reset_cross_tb;

  logic         clk_core;
  logic         clk_sched;
  logic         rst_core_n;
  logic         rst_sched_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [63:0]  m_axis_res_tdata;
  logic         m_axis_res_tvalid;
  logic         m_axis_res_tready;
  logic         m_axis_res_tlast;
  logic         rb_req_valid;
  logic         rb_req_ready;
  logic [3:0]   rb_req_slot;
  logic [127:0] m_axis_rb_tdata;
  logic         m_axis_rb_tvalid;
  logic         m_axis_rb_tready;
  logic         m_axis_rb_tlast;

  chennai_gre dut (
    .clk_core          (clk_core),
    .clk_sched         (clk_sched),
    .rst_core_n        (rst_core_n),
    .rst_sched_n       (rst_sched_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .rb_req_valid      (rb_req_valid),
    .rb_req_ready      (rb_req_ready),
    .rb_req_slot       (rb_req_slot),
    .m_axis_rb_tdata   (m_axis_rb_tdata),
    .m_axis_rb_tvalid  (m_axis_rb_tvalid),
    .m_axis_rb_tready  (m_axis_rb_tready),
    .m_axis_rb_tlast   (m_axis_rb_tlast)
  );

  localparam real CORE_PERIOD = 1.176;
  localparam real SCHED_PERIOD = 1.876;
  localparam real RESET_LENGTH = 15.0;
  localparam real SWEEP_END = 15.0;
  localparam real POWER_ON_LENGTH = 10.0 * SCHED_PERIOD;
  localparam int  ANSWER_CYCLES = 3000;
  localparam int  QUIET_CYCLES = 1000;
  localparam int  LIST_CYCLES = 3000;
  localparam logic [35:0] NOISE_VARIANCE = 36'h000100000;
  localparam logic [7:0]  FIRST_TAG = 8'h31;
  localparam logic [7:0]  SECOND_TAG = 8'h32;

  // run options
  real         window_ns;
  int unsigned seed;
  int          sweeps;
  bit          measure;
  int          measure_episodes;
  real         sched_period = SCHED_PERIOD;

  // random streams
  int unsigned phase_random;
  int unsigned data_random;

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // clk_sched restarts at a new phase on request
  // The restart stretches one low phase, which the block sees as a single slow cycle and never as a glitch.
  real sched_phase = 0.3;
  bit  sched_realign = 1'b1;

  initial begin
    clk_sched = 1'b0;
    forever begin
      if (sched_realign) begin
        @(posedge clk_core);
        #(sched_phase);
        sched_realign = 1'b0;
      end
      clk_sched = 1'b1;
      #(sched_period / 2.0);
      clk_sched = 1'b0;
      #(sched_period / 2.0);
    end
  end

  task automatic realign_sched(input real phase);
    sched_phase = phase;
    sched_realign = 1'b1;
    wait (!sched_realign);
  endtask

  // episode state
  bit   tracking;
  real  t0;
  real  sched_edge_time;
  real  release_time;
  real  raise_time;
  int   transfers;
  real  transfer_time;
  bit   ready_low_seen;
  real  ready_fall_time;
  bit   ready_fall_by_reset;
  real  ready_rise_time;
  real  input_ready_fall_time;
  int   result_beats;
  real  result_last_in_reset;
  int   readback_beats;
  real  readback_last_in_reset;
  int   packets;
  int   bad_packets;
  int   nonzero_packets;
  int   packet_beat;
  bit   packet_nonzero;
  logic [63:0]  result_data [0:7];
  logic         result_last [0:7];
  logic [127:0] packet_first_beat;

  // totals
  int   episodes;
  int   window_transfers;
  int   window_lost;
  int   late_transfers;
  int   total_packets;
  int   failures;
  int   result_beats_after_t0;
  int   fall_count;
  real  fall_earliest;
  real  fall_latest;
  int   readback_in_reset_count;
  real  readback_in_reset_latest;
  int   result_in_reset_count;
  real  result_in_reset_latest;
  string failed_episodes;

  function automatic string relative(input real moment);
    if (moment < -1.0e8)
      return "none";
    return $sformatf("+%0.3f ns", moment);
  endfunction

  // watch both streams and the request handshake
  always @(posedge clk_sched) begin
    if (m_axis_res_tvalid && m_axis_res_tready) begin
      if (result_beats < 8) begin
        result_data[result_beats] = m_axis_res_tdata;
        result_last[result_beats] = m_axis_res_tlast;
      end
      result_beats++;
      if (tracking && $realtime <= release_time)
        result_last_in_reset = $realtime - t0;
    end

    if (m_axis_rb_tvalid && m_axis_rb_tready) begin
      readback_beats++;
      if (tracking && $realtime <= release_time)
        readback_last_in_reset = $realtime - t0;
      if (packet_beat == 0)
        packet_first_beat = m_axis_rb_tdata;
      packet_beat++;
      if (m_axis_rb_tdata != '0)
        packet_nonzero = 1'b1;
      if (m_axis_rb_tlast) begin
        packets++;
        if (packet_beat != 16)
          bad_packets++;
        if (packet_nonzero)
          nonzero_packets++;
        packet_beat = 0;
        packet_nonzero = 1'b0;
      end
    end

    if (rb_req_valid && rb_req_ready) begin
      transfers++;
      transfer_time = $realtime;
      rb_req_valid <= 1'b0;
    end
    if (tracking && !rb_req_ready)
      ready_low_seen = 1'b1;
  end

  // time the fall of rb_req_ready, and tell the reset's own fall from the one that a transfer causes
  always @(negedge rb_req_ready)
    if (tracking && ready_fall_time < -1.0e8) begin
      ready_fall_time = $realtime - t0;
      ready_fall_by_reset = (transfers == 0);
    end

  always @(posedge rb_req_ready)
    if (tracking && ready_fall_time > -1.0e8 && ready_rise_time < -1.0e8)
      ready_rise_time = $realtime - t0;

  always @(posedge clk_sched)
    sched_edge_time = $realtime;

  always @(negedge s_axis_tready)
    if (tracking && input_ready_fall_time < -1.0e8)
      input_ready_fall_time = $realtime - t0;

  // stop on a broken set-up
  task automatic setup_fail(input string reason);
    $display("[%0.3f ns] episode %0d: set-up failed: %s", $realtime, episodes, reason);
    failures++;
    if (!measure)
      print_summary();
    $display("RESET-CROSS FAIL");
    $finish;
  endtask

  // drive one input beat from a clk_core edge
  task automatic send_beat(input logic [127:0] data, input bit last);
    int cycles;
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    cycles = 0;
    @(posedge clk_core);
    while (!s_axis_tready) begin
      cycles++;
      if (cycles > LIST_CYCLES)
        setup_fail("s_axis_tready stayed low");
      @(posedge clk_core);
    end
  endtask

  function automatic logic [27:0] table_entry(input int index);
    return {16'(index * 192), 12'd192};
  endfunction

  function automatic logic [15:0] sample();
    data_random = xorshift(data_random);
    return 16'(int'(data_random % 8192) - 4096);
  endfunction

  // send a configuration, users 0 to 7 and a list of two groups
  task automatic send_setup_packets();
    logic [127:0] beat;
    logic [63:0]  first_entry;
    logic [63:0]  second_entry;
    data_random = 32'h6A09E667 ^ seed;
    @(posedge clk_core);

    beat = '0;
    beat[3:0] = 4'd1;
    beat[99:64] = NOISE_VARIANCE;
    send_beat(beat, 1'b0);
    for (int index = 1; index <= 16; index++) begin
      beat = '0;
      for (int field = 0; field < 4; field++)
        beat[32 * field +: 28] = table_entry(4 * (index - 1) + field);
      send_beat(beat, index == 16);
    end

    for (int user = 0; user < 8; user++) begin
      beat = '0;
      beat[3:0] = 4'd2;
      beat[13:8] = 6'(user);
      send_beat(beat, 1'b0);
      for (int index = 1; index <= 4; index++) begin
        beat = '0;
        for (int field = 0; field < 4; field++) begin
          beat[32 * field +: 16] = sample();
          beat[32 * field + 16 +: 16] = sample();
        end
        send_beat(beat, index == 4);
      end
    end

    first_entry = '0;
    second_entry = '0;
    for (int position = 0; position < 8; position++) begin
      first_entry[6 * position +: 6] = 6'(position);
      second_entry[6 * position +: 6] = 6'(7 - position);
    end
    first_entry[51:48] = 4'd8;
    first_entry[59:52] = FIRST_TAG;
    second_entry[51:48] = 4'd8;
    second_entry[59:52] = SECOND_TAG;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[15:8] = 8'd2;
    send_beat(beat, 1'b0);
    send_beat({second_entry, first_entry}, 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // hold both pins low and move clk_sched to its new phase
  task automatic power_on_reset(input real phase);
    int cycles;
    rst_core_n = 1'b0;
    rst_sched_n = 1'b0;
    rb_req_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    realign_sched(phase);
    #(POWER_ON_LENGTH);
    rst_core_n = 1'b1;
    rst_sched_n = 1'b1;
    cycles = 0;
    while (!(s_axis_tready && rb_req_ready)) begin
      @(posedge clk_sched);
      cycles++;
      if (cycles > 40)
        setup_fail("readies still low 40 clk_sched cycles after both pins rose");
    end
  endtask

  // evaluate two groups and let every result leave
  task automatic run_setup();
    int cycles;
    result_beats = 0;
    readback_beats = 0;
    packets = 0;
    packet_beat = 0;
    packet_nonzero = 1'b0;
    send_setup_packets();

    cycles = 0;
    while (result_beats < 4) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > LIST_CYCLES)
        setup_fail($sformatf("%0d of 4 result beats after %0d clk_core cycles", result_beats, LIST_CYCLES));
    end
    repeat (20) @(posedge clk_sched);

    // check tags, slots 0 and 1, no error, tlast on beat 1
    if (result_beats != 4)
      setup_fail($sformatf("%0d result beats, expected 4", result_beats));
    for (int group = 0; group < 2; group++) begin
      if (result_data[2 * group][7:0] != (group == 0 ? FIRST_TAG : SECOND_TAG)
          || result_data[2 * group][27:24] != 4'(group) || result_data[2 * group][19]
          || result_data[2 * group][31:28] != 4'd1)
        setup_fail($sformatf("result %0d header %h", group, result_data[2 * group]));
      if (result_last[2 * group] || !result_last[2 * group + 1])
        setup_fail($sformatf("result %0d tlast not on beat 1", group));
    end
    if (readback_beats != 0)
      setup_fail($sformatf("%0d readback beats with no request", readback_beats));
    if (!rb_req_ready || !s_axis_tready)
      setup_fail($sformatf("block not idle: rb_req_ready %0d, s_axis_tready %0d", rb_req_ready, s_axis_tready));
  endtask

  // read slot 0 once, to show that it holds a group before any core reset
  task automatic reference_readback();
    int cycles;
    packets = 0;
    bad_packets = 0;
    transfers = 0;
    @(posedge clk_sched);
    rb_req_slot <= 4'd0;
    rb_req_valid <= 1'b1;
    cycles = 0;
    while (packets == 0) begin
      @(posedge clk_sched);
      cycles++;
      if (cycles > 200)
        setup_fail("no readback of slot 0 within 200 clk_sched cycles");
    end
    if (transfers != 1 || bad_packets != 0)
      setup_fail($sformatf("reference readback: %0d transfers, %0d bad packets", transfers, bad_packets));
    if (packet_first_beat[24] !== 1'b1 || packet_first_beat[7:0] != FIRST_TAG)
      setup_fail($sformatf("reference readback of slot 0 starts %h, expected a valid slot with tag %h",
                           packet_first_beat[63:0], FIRST_TAG));
    $display("[%0.3f ns] reference: slot 0 reads back valid with tag %h before the reset", $realtime, FIRST_TAG);
  endtask

  // run one episode with rst_core_n low from t0 and the request raised at t0 + offset
  task automatic run_episode(input int sweep, input real offset);
    real phase;
    real start_offset;
    real sched_lag;
    real transfer_offset;
    bit  late;
    bit  after_release;
    int  quiet_cycles;
    string verdict;
    string outcome;

    phase_random = xorshift(phase_random);
    phase = real'(phase_random % 1876) / 1000.0;
    phase_random = xorshift(phase_random);
    start_offset = real'(phase_random % 1176) / 1000.0;

    // start every episode from a reset of both pins
    // This clears whatever a lost request of the last episode left in the handshake, and lets clk_sched take its
    // new phase before the set-up is repeated.
    power_on_reset(phase);
    run_setup();

    // clear the episode record
    transfers = 0;
    ready_low_seen = 1'b0;
    ready_fall_time = -1.0e9;
    ready_fall_by_reset = 1'b0;
    ready_rise_time = -1.0e9;
    input_ready_fall_time = -1.0e9;
    result_beats = 0;
    readback_beats = 0;
    result_last_in_reset = -1.0e9;
    readback_last_in_reset = -1.0e9;
    packets = 0;
    bad_packets = 0;
    nonzero_packets = 0;
    packet_beat = 0;
    packet_nonzero = 1'b0;
    release_time = 1.0e12;

    // assert rst_core_n at t0, between clk_core edges
    @(posedge clk_core);
    #(start_offset);
    t0 = $realtime;
    sched_lag = t0 - sched_edge_time;
    tracking = 1'b1;
    rst_core_n = 1'b0;

    fork
      begin
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        release_time = $realtime;
      end
      begin
        @(posedge clk_sched);
        while ($realtime < t0 + offset)
          @(posedge clk_sched);
        rb_req_slot <= 4'd0;
        rb_req_valid <= 1'b1;
        raise_time = $realtime - t0;
      end
    join

    // give the answer up to 3000 clk_core cycles
    // Stop 1000 cycles after a whole packet, which leaves room for a second, unrequested one to show.
    quiet_cycles = 0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && quiet_cycles < QUIET_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (packets > 0 && packet_beat == 0 && !m_axis_rb_tvalid)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
    tracking = 1'b0;

    // judge the episode
    verdict = "pass";
    transfer_offset = transfer_time - t0;
    late = transfer_offset > window_ns;
    after_release = transfer_time > release_time;
    if (transfers == 0) begin
      verdict = "FAIL: the request never transferred";
      outcome = "no transfer";
    end else if (!late) begin
      window_transfers++;
      if (readback_beats == 0)
        window_lost++;
      if (readback_beats == 0)
        outcome = $sformatf("transfer at +%0.3f ns, inside the window, lost", transfer_offset);
      else
        outcome = $sformatf("transfer at +%0.3f ns, inside the window, %0d packets, %0d beats", transfer_offset,
                            packets, readback_beats);
    end else begin
      late_transfers++;
      outcome = $sformatf("transfer at +%0.3f ns, after the window, %0d packets, %0d beats", transfer_offset, packets,
                          readback_beats);
      verdict = "";
      if (!after_release)
        verdict = " rule 1 (taken while rst_core_n was low)";
      else if (!ready_low_seen)
        verdict = " rule 1 (taken after the release, with rb_req_ready never low since t0)";
      if (packets != 1 || bad_packets != 0 || packet_beat != 0)
        verdict = {verdict, $sformatf(" rule 2 (%0d packets in %0d beats, %0d malformed, where one of 16 beats is due)",
                                      packets, readback_beats, bad_packets + (packet_beat != 0))};
      else if (after_release && nonzero_packets != 0)
        verdict = {verdict, " rule 2 (the packet after the reset is not all zero)"};
      if (verdict == "")
        verdict = "pass";
      else
        verdict = {"FAIL", verdict};
    end

    // collect the measurements
    if (ready_fall_time > -1.0e8 && ready_fall_by_reset) begin
      if (fall_count == 0 || ready_fall_time < fall_earliest)
        fall_earliest = ready_fall_time;
      if (fall_count == 0 || ready_fall_time > fall_latest)
        fall_latest = ready_fall_time;
      fall_count++;
    end
    if (readback_last_in_reset > -1.0e8) begin
      if (readback_in_reset_count == 0 || readback_last_in_reset > readback_in_reset_latest)
        readback_in_reset_latest = readback_last_in_reset;
      readback_in_reset_count++;
    end
    if (result_last_in_reset > -1.0e8) begin
      if (result_in_reset_count == 0 || result_last_in_reset > result_in_reset_latest)
        result_in_reset_latest = result_last_in_reset;
      result_in_reset_count++;
    end
    result_beats_after_t0 += result_beats;
    total_packets += packets;

    $display({"[%0.3f ns] episode %0d (sweep %0d, d %0.3f ns, t0 %0.3f ns after a clk_core edge and %0.3f ns after ",
              "a clk_sched edge): request raised %0s, %0s; %0s"},
             $realtime, episodes, sweep, offset, start_offset, sched_lag, relative(raise_time), outcome, verdict);
    $display({"    rb_req_ready fell %0s (%0s) and rose %0s, s_axis_tready fell %0s; ",
              "last beat in the reset: result %0s, readback %0s"},
             relative(ready_fall_time), ready_fall_by_reset ? "reset" : "transfer", relative(ready_rise_time),
             relative(input_ready_fall_time), relative(result_last_in_reset), relative(readback_last_in_reset));
    if (verdict != "pass") begin
      failures++;
      failed_episodes = {failed_episodes, $sformatf(" %0d", episodes)};
    end
    episodes++;
  endtask

  task automatic print_summary();
    $display({"SUMMARY episodes %0d, transfers in the window %0d (%0d lost), transfers after it %0d, ",
              "packets received %0d, failures %0d"},
             episodes, window_transfers, window_lost, late_transfers, total_packets, failures);
    if (failures > 0)
      $display("SUMMARY failed episodes:%0s", failed_episodes);
    if (fall_count > 0)
      $display("MEASURE rb_req_ready fell %0.3f to %0.3f ns after t0 with no request transferred (%0d episodes)",
               fall_earliest, fall_latest, fall_count);
    else
      $display("MEASURE rb_req_ready never fell after t0 before a transfer");
    if (result_in_reset_count > 0)
      $display("MEASURE last m_axis_res beat while rst_core_n was low: up to %0.3f ns after t0 (%0d episodes)",
               result_in_reset_latest, result_in_reset_count);
    else
      $display("MEASURE last m_axis_res beat while rst_core_n was low: none in any episode");
    if (readback_in_reset_count > 0)
      $display("MEASURE last m_axis_rb beat while rst_core_n was low: up to %0.3f ns after t0 (%0d episodes)",
               readback_in_reset_latest, readback_in_reset_count);
    else
      $display("MEASURE last m_axis_rb beat while rst_core_n was low: none in any episode");
    $display("MEASURE result beats after t0 in all episodes: %0d", result_beats_after_t0);
  endtask

  // program
  initial begin
    int steps;
    real offset;
    rst_core_n = 1'b0;
    rst_sched_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_res_tready = 1'b1;
    m_axis_rb_tready = 1'b1;
    rb_req_valid = 1'b0;
    rb_req_slot = '0;
    tracking = 1'b0;
    release_time = 1.0e12;
    episodes = 0;
    window_transfers = 0;
    window_lost = 0;
    late_transfers = 0;
    total_packets = 0;
    failures = 0;
    result_beats_after_t0 = 0;
    fall_count = 0;
    readback_in_reset_count = 0;
    result_in_reset_count = 0;
    failed_episodes = "";

    window_ns = 5.88;
    void'($value$plusargs("window_ns=%f", window_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sweeps = 4;
    void'($value$plusargs("sweeps=%d", sweeps));
    phase_random = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);

    // measure the reset windows of each pin instead, with +measure=1
    measure = 1'b0;
    void'($value$plusargs("measure=%d", measure));
    if (measure) begin
      run_measurement();
      $finish;
    end

    steps = int'($floor(SWEEP_END / (SCHED_PERIOD / 4.0)));
    $display("reset-cross: seed %0d, window %0.3f ns, %0d sweeps of d from 0 to %0.1f ns in %0.3f ns steps",
             seed, window_ns, sweeps, SWEEP_END, SCHED_PERIOD / 4.0);

    // check the set-up and slot 0 before any core reset
    power_on_reset(0.3);
    run_setup();
    reference_readback();

    for (int sweep = 0; sweep < sweeps; sweep++)
      for (int step = 0; step <= steps + 1; step++) begin
        offset = (step > steps) ? SWEEP_END : real'(step) * SCHED_PERIOD / 4.0;
        run_episode(sweep, offset);
      end

    print_summary();
    if (failures == 0 && episodes > 0)
      $display("RESET-CROSS PASS");
    else
      $display("RESET-CROSS FAIL");
    $finish;
  end

  // watchdog at 10 us of simulated time an episode
  initial begin
    real limit;
    #0.001;
    limit = real'(sweeps + 1) * 34.0 * 10000.0;
    if (measure)
      limit = real'(2 * measure_episodes + 1) * 20000.0;
    #(limit);
    $display("[%0.3f ns] watchdog: %0.0f ns of simulated time", $realtime, limit);
    $display("RESET-CROSS FAIL");
    $finish;
  end

  `include "reset_window.svh"

endmodule
