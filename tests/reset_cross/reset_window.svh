// Reset window measurement

  localparam int FIGURES = 8;
  localparam int INPUT_TRANSFER = 0;
  localparam int INPUT_READY_FALL = 1;
  localparam int INPUT_READY_RISE = 2;
  localparam int REQUEST_TRANSFER = 3;
  localparam int REQUEST_READY_FALL = 4;
  localparam int REQUEST_READY_RISE = 5;
  localparam int RESULT_BEAT = 6;
  localparam int READBACK_BEAT = 7;
  localparam int RESULT_BEATS_HELD = 8;
  localparam int MAX_REQUESTS = 64;
  localparam int RELEASE_CYCLES = 4000;
  localparam int MEASURE_QUIET_CYCLES = 300;

  // request states
  localparam int WAITING = 0;
  localparam int STARTED = 1;
  localparam int WHOLE = 2;
  localparam int CUT = 3;
  localparam int MALFORMED = 4;

  // pin low time
  real reset_ns;

  // clock edge counts
  int core_edges;
  int sched_edges;

  // drivers
  bit       streaming;
  bit       stream_stop;
  int       stream_beat;
  int       stream_packets;
  int       stream_transfers;
  bit       requesting;
  int       request_slot;

  // episode record
  bit   watching;
  real  pin_fall;
  real  pin_rise;
  int   core_edges_at_fall;
  int   sched_edges_at_fall;
  int   core_edges_at_rise;
  int   sched_edges_at_rise;
  bit   input_ready_at_fall;
  bit   found [FIGURES];
  real  moment [FIGURES];
  int   edge_index [FIGURES];
  int   result_beats_before_rise;
  int   result_beats_after_rise;
  int   readies_high_at_rise;
  int   request_count;
  real  request_time [MAX_REQUESTS];
  int   request_state [MAX_REQUESTS];
  int   readback_owner;
  int   readback_packet_beats;
  int   readback_cut_at_rise;
  int   unrequested_packets;
  int   release_request;

  // totals per pin
  int   figure_count [2][FIGURES];
  real  figure_min_ns [2][FIGURES];
  real  figure_max_ns [2][FIGURES];
  int   figure_min_cycles [2][FIGURES];
  int   figure_max_cycles [2][FIGURES];
  int   window_requests [2];
  int   window_answered [2];
  int   window_cut [2];
  int   window_dropped [2];
  int   window_malformed [2];
  int   release_answered [2];
  int   release_requests [2];
  int   unrequested_total [2];
  int   high_at_rise [2];
  int   result_beats_late [2];

  function automatic string pin_name(input int pin);
    return pin == 0 ? "rst_core_n" : "rst_sched_n";
  endfunction

  function automatic string figure_name(input int figure);
    case (figure)
      INPUT_TRANSFER: return "s_axis last transfer";
      INPUT_READY_FALL: return "s_axis_tready last high edge";
      INPUT_READY_RISE: return "s_axis_tready rise";
      REQUEST_TRANSFER: return "rb_req last transfer";
      REQUEST_READY_FALL: return "rb_req_ready last high edge";
      REQUEST_READY_RISE: return "rb_req_ready rise";
      RESULT_BEAT: return "m_axis_res last beat";
      default: return "m_axis_rb last beat";
    endcase
  endfunction

  function automatic bit on_core_clock(input int figure);
    return figure == INPUT_TRANSFER || figure == INPUT_READY_FALL || figure == INPUT_READY_RISE;
  endfunction

  function automatic bit after_rise(input int figure);
    return figure == INPUT_READY_RISE || figure == REQUEST_READY_RISE;
  endfunction

  // count the edges of both clocks
  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_sched)
    sched_edges++;

  // record an event against the pin edge it follows
  task automatic note(input int figure);
    found[figure] = 1'b1;
    if (after_rise(figure)) begin
      moment[figure] = $realtime - pin_rise;
      edge_index[figure] = on_core_clock(figure) ? core_edges - core_edges_at_rise : sched_edges - sched_edges_at_rise;
    end else begin
      moment[figure] = $realtime - pin_fall;
      edge_index[figure] = on_core_clock(figure) ? core_edges - core_edges_at_fall : sched_edges - sched_edges_at_fall;
    end
  endtask

  // send channel packets back to back
  // Every beat carries type 2 in bits 3:0, so that a beat that a reset turns into a header starts a channel packet.
  always @(posedge clk_core)
    if (streaming && (!s_axis_tvalid || s_axis_tready)) begin
      if (s_axis_tvalid)
        stream_transfers++;
      if (s_axis_tvalid && stream_stop) begin
        s_axis_tvalid <= 1'b0;
        streaming = 1'b0;
      end else begin : next_beat
        logic [127:0] beat;
        for (int word = 0; word < 4; word++) begin
          data_random = xorshift(data_random);
          beat[32 * word +: 32] = data_random;
        end
        beat[3:0] = 4'd2;
        if (stream_beat == 0)
          beat[13:8] = 6'(8 + stream_packets % 56);
        s_axis_tdata <= beat;
        s_axis_tlast <= stream_beat == 4;
        s_axis_tvalid <= 1'b1;
        if (stream_beat == 4) begin
          stream_beat = 0;
          stream_packets++;
        end else begin
          stream_beat++;
        end
      end
    end

  // offer readback requests back to back
  // The monitor above drops rb_req_valid on every transfer, and ready is low in the cycle after one, so raising valid
  // again one edge later loses no chance of a transfer.
  always @(posedge clk_sched)
    if (requesting && !rb_req_valid) begin
      rb_req_slot <= 4'(request_slot);
      rb_req_valid <= 1'b1;
      request_slot = (request_slot + 1) % 4;
    end

  // watch the input port
  always @(posedge clk_core)
    if (watching && $realtime < pin_rise) begin
      if (s_axis_tready)
        note(INPUT_READY_FALL);
      if (s_axis_tvalid && s_axis_tready)
        note(INPUT_TRANSFER);
    end

  always @(posedge s_axis_tready)
    if (watching && $realtime > pin_rise && !found[INPUT_READY_RISE])
      note(INPUT_READY_RISE);

  always @(posedge rb_req_ready)
    if (watching && $realtime > pin_rise && !found[REQUEST_READY_RISE])
      note(REQUEST_READY_RISE);

  // watch the clk_sched ports
  always @(posedge clk_sched)
    if (watching) begin
      if ($realtime < pin_rise && rb_req_ready)
        note(REQUEST_READY_FALL);

      if (rb_req_valid && rb_req_ready) begin
        if ($realtime < pin_rise)
          note(REQUEST_TRANSFER);
        else if (release_request < 0) begin
          release_request = request_count;
          requesting = 1'b0;
        end
        if (request_count < MAX_REQUESTS) begin
          request_time[request_count] = $realtime;
          request_state[request_count] = WAITING;
        end
        request_count++;
      end

      if (m_axis_res_tvalid && m_axis_res_tready) begin
        if ($realtime < pin_rise) begin
          note(RESULT_BEAT);
          result_beats_before_rise++;
        end else begin
          result_beats_after_rise++;
        end
      end

      // give each readback packet to the last request before its first beat
      // One request is served at a time, and a packet's first beat leaves before its last enters the FIFO, so no
      // later request can have transferred before that first beat.
      if (m_axis_rb_tvalid && m_axis_rb_tready) begin
        if ($realtime < pin_rise)
          note(READBACK_BEAT);
        if (readback_packet_beats == 0) begin
          readback_owner = -1;
          for (int index = 0; index < request_count && index < MAX_REQUESTS; index++)
            if (request_time[index] < $realtime)
              readback_owner = index;
          if (readback_owner < 0 || request_state[readback_owner] != WAITING) begin
            unrequested_packets++;
            readback_owner = -1;
          end else begin
            request_state[readback_owner] = STARTED;
          end
        end
        readback_packet_beats++;
        if (m_axis_rb_tlast) begin
          if (readback_owner >= 0)
            request_state[readback_owner] = readback_packet_beats == 16 ? WHOLE : MALFORMED;
          readback_packet_beats = 0;
        end
      end
    end

  // stop on a broken set-up of the measurement
  task automatic measure_fail(input string reason);
    $display("[%0.3f ns] episode %0d: set-up failed: %s", $realtime, episodes, reason);
    $display("RESET-CROSS FAIL");
    $finish;
  endtask

  function automatic int unsigned draw(input int unsigned range);
    phase_random = xorshift(phase_random);
    return phase_random % range;
  endfunction

  // move a moment 2 ps off any clock edge
  // The pins and the tready input then never change on an edge, where the order of events would decide the sample.
  function automatic real clear_of_edges(input real moment_in);
    real result;
    real core_offset;
    real sched_offset;
    result = moment_in;
    for (int attempt = 0; attempt < 4; attempt++) begin
      core_offset = result - CORE_PERIOD / 2.0;
      core_offset = core_offset - CORE_PERIOD * $floor(core_offset / CORE_PERIOD);
      sched_offset = result - sched_edge_time;
      sched_offset = sched_offset - sched_period * $floor(sched_offset / sched_period);
      if (core_offset < 0.001 || CORE_PERIOD - core_offset < 0.001
          || sched_offset < 0.001 || sched_period - sched_offset < 0.001)
        result += 0.002;
    end
    return result;
  endfunction

  // hold both pins low and move clk_sched to its new phase
  task automatic measure_power_on(input real phase);
    int cycles;
    watching = 1'b0;
    streaming = 1'b0;
    stream_stop = 1'b0;
    requesting = 1'b0;
    rst_core_n = 1'b0;
    rst_sched_n = 1'b0;
    rb_req_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_res_tready = 1'b0;
    m_axis_rb_tready = 1'b1;
    realign_sched(phase);
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_sched_n = 1'b1;
    cycles = 0;
    while (!(s_axis_tready && rb_req_ready)) begin
      @(posedge clk_sched);
      cycles++;
      if (cycles > 40)
        measure_fail("readies still low 40 clk_sched cycles after both pins rose");
    end
  endtask

  // fill the result FIFO with 4 results while the block idles
  // Two lists of two groups run with m_axis_res_tready low. The FIFO and the output register hold 9 beats, and the
  // writer still sees two free entries for the fourth result, so both lists end with all 8 beats held.
  task automatic fill_result_fifo();
    logic [127:0] beat;
    logic [63:0]  entry;
    send_setup_packets();

    beat = '0;
    beat[3:0] = 4'd3;
    beat[15:8] = 8'd2;
    send_beat(beat, 1'b0);
    for (int half = 0; half < 2; half++) begin
      entry = '0;
      for (int position = 0; position < 8; position++)
        entry[6 * position +: 6] = 6'(half == 0 ? 7 - position : position);
      entry[51:48] = 4'd8;
      entry[59:52] = 8'h33 + 8'(half);
      beat[64 * half +: 64] = entry;
    end
    send_beat(beat, 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // run one episode with one pin low for reset_ns
  task automatic measure_episode(input int pin);
    real phase;
    real last_request;
    real request_period;
    real fall_at;
    real raise_at;
    real rise_at;
    int  cycles;
    int  quiet;
    int  answered;
    int  cut;
    int  lost;
    int  malformed;
    int  window_count;
    real core_phase;
    bit  measured [FIGURES];
    string line;

    // restart from a reset of both pins
    phase = real'(draw(int'(sched_period * 1000.0))) / 1000.0;
    measure_power_on(phase);
    fill_result_fifo();

    // stream channel packets from the end of the second list
    stream_beat = 0;
    stream_transfers = 0;
    @(posedge clk_core);
    streaming = 1'b1;
    cycles = 0;
    while (stream_transfers == 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > LIST_CYCLES)
        measure_fail($sformatf("no channel beat taken within %0d clk_core cycles of the second list", LIST_CYCLES));
    end
    if (!m_axis_res_tvalid)
      measure_fail("no result waits at m_axis_res after both lists");

    // offer readbacks and learn their period
    for (int index = 0; index < FIGURES; index++)
      found[index] = 1'b0;
    request_count = 0;
    release_request = -1;
    readback_packet_beats = 0;
    readback_owner = -1;
    unrequested_packets = 0;
    result_beats_before_rise = 0;
    result_beats_after_rise = 0;
    pin_fall = 1.0e12;
    pin_rise = 1.0e12;
    core_edges_at_fall = 1 << 30;
    sched_edges_at_fall = 1 << 30;
    core_edges_at_rise = 1 << 30;
    sched_edges_at_rise = 1 << 30;
    request_slot = 0;
    watching = 1'b1;
    requesting = 1'b1;
    cycles = 0;
    while (request_count < 3) begin
      @(posedge clk_sched);
      cycles++;
      if (cycles > 400)
        measure_fail($sformatf("%0d of 3 readback requests transferred within 400 clk_sched cycles", request_count));
    end
    request_period = request_time[2] - request_time[1];
    last_request = request_time[2];

    // place the fall from 8 clk_sched periods before the next expected transfer to one after it
    fall_at = last_request + request_period - 8.0 * sched_period
              + real'(draw(int'(9.0 * sched_period * 1000.0))) / 1000.0;
    fall_at = clear_of_edges(fall_at);
    raise_at = clear_of_edges(fall_at - real'(draw(int'(1.5 * sched_period * 1000.0))) / 1000.0);
    rise_at = clear_of_edges(fall_at + reset_ns);
    if (raise_at <= $realtime)
      measure_fail("the readback period leaves no time before the fall");

    // let the results leave shortly before the fall
    #(raise_at - $realtime);
    m_axis_res_tready = 1'b1;

    // assert the pin alone
    #(fall_at - $realtime);
    pin_fall = $realtime;
    core_edges_at_fall = core_edges;
    sched_edges_at_fall = sched_edges;
    input_ready_at_fall = s_axis_tready;
    if (pin == 0)
      rst_core_n = 1'b0;
    else
      rst_sched_n = 1'b0;

    // release it and close a readback packet that the reset cut
    #(rise_at - $realtime);
    core_edges_at_rise = core_edges;
    sched_edges_at_rise = sched_edges;
    pin_rise = $realtime;
    readies_high_at_rise = s_axis_tready + rb_req_ready;
    if (pin == 0)
      rst_core_n = 1'b1;
    else
      rst_sched_n = 1'b1;
    readback_cut_at_rise = readback_packet_beats;
    if (readback_packet_beats != 0) begin
      if (readback_owner >= 0)
        request_state[readback_owner] = CUT;
      readback_packet_beats = 0;
    end

    // watch the release until the readback stream has been quiet for a while
    quiet = 0;
    for (cycles = 0; cycles < RELEASE_CYCLES && quiet < MEASURE_QUIET_CYCLES; cycles++) begin
      @(posedge clk_core);
      if (found[INPUT_READY_RISE] && stream_transfers > 0 && core_edges - core_edges_at_rise > 40)
        stream_stop = 1'b1;
      if (release_request >= 0 && !requesting && readback_packet_beats == 0 && !m_axis_rb_tvalid && !streaming
          && request_state[release_request] != WAITING && request_state[release_request] != STARTED)
        quiet++;
      else
        quiet = 0;
    end
    watching = 1'b0;
    requesting = 1'b0;
    stream_stop = 1'b1;

    // decide which figures the episode gives
    measured[INPUT_TRANSFER] = input_ready_at_fall && found[INPUT_TRANSFER] && edge_index[INPUT_TRANSFER] > 0;
    measured[INPUT_READY_FALL] = input_ready_at_fall && found[INPUT_READY_FALL] && edge_index[INPUT_READY_FALL] > 0;
    measured[INPUT_READY_RISE] = found[INPUT_READY_RISE];
    measured[REQUEST_TRANSFER] = found[REQUEST_TRANSFER] && edge_index[REQUEST_TRANSFER] > 0;
    measured[REQUEST_READY_FALL] = found[REQUEST_READY_FALL] && edge_index[REQUEST_READY_FALL] > 0;
    measured[REQUEST_READY_RISE] = found[REQUEST_READY_RISE];
    measured[RESULT_BEAT] = found[RESULT_BEAT] && edge_index[RESULT_BEAT] > 0
                            && result_beats_before_rise + result_beats_after_rise < RESULT_BEATS_HELD;
    measured[READBACK_BEAT] = found[READBACK_BEAT] && edge_index[READBACK_BEAT] > 0 && readback_cut_at_rise != 0;
    for (int figure = 0; figure < FIGURES; figure++)
      if (measured[figure]) begin
        if (figure_count[pin][figure] == 0 || moment[figure] < figure_min_ns[pin][figure])
          figure_min_ns[pin][figure] = moment[figure];
        if (figure_count[pin][figure] == 0 || moment[figure] > figure_max_ns[pin][figure])
          figure_max_ns[pin][figure] = moment[figure];
        if (figure_count[pin][figure] == 0 || edge_index[figure] < figure_min_cycles[pin][figure])
          figure_min_cycles[pin][figure] = edge_index[figure];
        if (figure_count[pin][figure] == 0 || edge_index[figure] > figure_max_cycles[pin][figure])
          figure_max_cycles[pin][figure] = edge_index[figure];
        figure_count[pin][figure]++;
      end

    // sort the requests taken while the pin was low
    window_count = 0;
    answered = 0;
    cut = 0;
    lost = 0;
    malformed = 0;
    if (request_count > MAX_REQUESTS)
      measure_fail($sformatf("%0d readback requests in one episode", request_count));
    for (int index = 0; index < request_count; index++)
      if (request_time[index] > pin_fall && request_time[index] < pin_rise) begin
        window_count++;
        case (request_state[index])
          WHOLE: answered++;
          WAITING: lost++;
          MALFORMED: malformed++;
          default: cut++;
        endcase
      end
    window_requests[pin] += window_count;
    window_answered[pin] += answered;
    window_cut[pin] += cut;
    window_dropped[pin] += lost;
    window_malformed[pin] += malformed;
    if (release_request >= 0) begin
      release_requests[pin]++;
      if (request_state[release_request] == WHOLE)
        release_answered[pin]++;
    end
    unrequested_total[pin] += unrequested_packets;
    high_at_rise[pin] += readies_high_at_rise;
    result_beats_late[pin] += result_beats_after_rise;

    // show the episode
    core_phase = pin_fall - CORE_PERIOD / 2.0;
    core_phase = core_phase - CORE_PERIOD * $floor(core_phase / CORE_PERIOD);
    line = $sformatf("[%0.3f ns] episode %0d, %0s low at +%0.3f ns from a clk_core edge:", $realtime, episodes,
                     pin_name(pin), core_phase);
    for (int figure = 0; figure < FIGURES; figure++)
      if (measured[figure])
        line = {line, $sformatf(" %0s %+0.3f (%0d)", figure_name(figure), moment[figure], edge_index[figure])};
    line = {line, $sformatf("; requests in the window %0d (answered %0d, cut %0d, lost %0d)", window_count, answered,
                            cut, lost)};
    if (release_request < 0 || request_state[release_request] != WHOLE)
      line = {line, ", request after the release not answered"};
    if (readies_high_at_rise != 0)
      line = {line, ", a ready still high when the pin rose"};
    if (unrequested_packets != 0)
      line = {line, $sformatf(", %0d unrequested packets", unrequested_packets)};
    $display("%0s", line);
    episodes++;
  endtask

  // print the table and the verdict
  task automatic print_measurement();
    bit complete;
    complete = 1'b1;
    $display("MEASURE clk_core %0.3f ns, clk_sched %0.3f ns, pin low %0.3f ns, %0d episodes a pin, seed %0d",
             CORE_PERIOD, sched_period, reset_ns, measure_episodes, seed);
    $display("MEASURE cycles count the port clock's rising edges after the pin edge, the first one being 1");
    $display("MEASURE %-12s %-30s %-9s %-5s %8s %9s %9s %6s %6s", "pin", "figure", "clock", "from", "episodes",
             "min ns", "max ns", "min cy", "max cy");
    for (int pin = 0; pin < 2; pin++) begin
      for (int figure = 0; figure < FIGURES; figure++)
        if (figure_count[pin][figure] == 0) begin
          $display("MEASURE %-12s %-30s not measured in any episode", pin_name(pin), figure_name(figure));
          complete = 1'b0;
        end else begin
          $display("MEASURE %-12s %-30s %-9s %-5s %8d %+9.3f %+9.3f %6d %6d", pin_name(pin), figure_name(figure),
                   on_core_clock(figure) ? "clk_core" : "clk_sched", after_rise(figure) ? "rise" : "fall",
                   figure_count[pin][figure], figure_min_ns[pin][figure], figure_max_ns[pin][figure],
                   figure_min_cycles[pin][figure], figure_max_cycles[pin][figure]);
        end
      $display({"MEASURE %-12s rb_req transfers while the pin was low: %0d, answered %0d, cut %0d, lost %0d, ",
                "malformed %0d"},
               pin_name(pin), window_requests[pin], window_answered[pin], window_cut[pin], window_dropped[pin],
               window_malformed[pin]);
      $display({"MEASURE %-12s first request after the release answered in %0d of %0d episodes, unrequested packets ",
                "%0d, readies still high when the pin rose %0d, result beats after the release %0d"},
               pin_name(pin), release_answered[pin], release_requests[pin], unrequested_total[pin],
               high_at_rise[pin], result_beats_late[pin]);
      if (window_requests[pin] == 0) begin
        $display("MEASURE %-12s no rb_req transfer while the pin was low, so none could be followed", pin_name(pin));
        complete = 1'b0;
      end
    end
    if (complete)
      $display("RESET-CROSS MEASURED");
    else
      $display("RESET-CROSS FAIL");
  endtask

  // measure each pin alone over random phases and fall times
  task automatic run_measurement();
    real slower;
    measure_episodes = 100;
    void'($value$plusargs("episodes=%d", measure_episodes));
    void'($value$plusargs("sched_ns=%f", sched_period));
    reset_ns = RESET_LENGTH;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    data_random = 32'h510E527F ^ seed;
    slower = sched_period > CORE_PERIOD ? sched_period : CORE_PERIOD;
    $display("reset-cross: measuring, seed %0d, clk_sched %0.3f ns, pin low %0.3f ns, %0d episodes a pin", seed,
             sched_period, reset_ns, measure_episodes);

    // The specification's minimum is 8 periods of the slower clock, which it rounds to 15 ns at the functional clocks.
    if (reset_ns < 8.0 * slower - 0.01)
      measure_fail($sformatf("pin low %0.3f ns is below 8 periods of the slower clock (%0.3f ns)", reset_ns,
                             8.0 * slower));
    if (measure_episodes < 1)
      measure_fail("no episodes");

    for (int pin = 0; pin < 2; pin++)
      for (int episode = 0; episode < measure_episodes; episode++)
        measure_episode(pin);
    print_measurement();
  endtask
