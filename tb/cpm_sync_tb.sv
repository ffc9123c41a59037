// Top-level testbench for cpm_sync, driven and checked from tests/cases/<name>/

module cpm_sync_tb;

  localparam int DELAY_OUTPUTS = 1048;
  localparam int FIRST_OUTPUT_SAMPLE = 3;
  localparam int LOOP_LATENCY = 30;
  localparam int MAX_DETAILED = 10;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] rx_tdata = '0;
  logic        rx_tuser = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tvalid = 1'b0;
  wire         rx_tready;
  wire  [31:0] nco_tdata;
  wire         nco_tvalid;
  wire  [31:0] det_tdata;
  wire         det_tuser;
  wire         det_tlast;
  wire         det_tvalid;
  logic        det_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = '0;
  wire   [7:0] scan_out;

  cpm_sync dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tuser   (rx_tuser),
    .rx_tlast   (rx_tlast),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .nco_tdata  (nco_tdata),
    .nco_tvalid (nco_tvalid),
    .det_tdata  (det_tdata),
    .det_tuser  (det_tuser),
    .det_tlast  (det_tlast),
    .det_tvalid (det_tvalid),
    .det_tready (det_tready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case contents
  string       case_name;
  string       case_dir;
  real         period_ns = 7.142;
  int          cycles = -1;
  int          workload = -1;

  // The bench can neither override nor read LANES, so each case states the lane count it was written for.
  int          lanes = -1;
  int          status_beats = -1;

  int          reset_start[$];
  int          reset_length[$];

  int          beat_gap[$];
  bit          beat_user[$];
  bit          beat_last[$];
  logic [23:0] beat_data[$];

  bit          ready_value[$];
  int          ready_end[$];

  int          det_edge[$];
  bit          det_user[$];
  bit          det_last[$];
  logic [31:0] det_data[$];

  int          nco_edge[$];
  logic [31:0] nco_data[$];
  int          nco_sample[$];

  // Checks of the run after each reset, and the stimulus's index position at outputs near a symbol start
  int          segments = 0;
  string       segment_kind[$];
  int          segment_lane[$];
  int          segment_from[$];
  bit          truth_position[int];
  int          segment_truth[int];

  // Errors
  int          error_count = 0;
  string       first_error = "";

  // Errors of each segment, and of each check in it, for the segment lines at the end
  int          segment_errors[int];
  int          segment_check_errors[string];

  // Status replies judged for the lane in each center segment, and locked strobes judged in each
  // timed drift segment
  int          lane_replies[int];
  int          timed_strobes[int];

  function automatic void report_error(int at_edge, string text);
    error_count++;
    if (segments > 0 && segment >= 0)
      segment_errors[segment] = segment_errors.exists(segment) ? segment_errors[segment] + 1 : 1;
    if (error_count == 1)
      first_error = $sformatf("edge %0d: %s", at_edge, text);
    if (error_count <= MAX_DETAILED)
      $display("ERROR edge %0d: %s", at_edge, text);
  endfunction

  // Errors of the property checks, counted by check for the summary at the end
  int          check_errors[string];

  function automatic void check_error(string check, int at_edge, string text);
    string key = $sformatf("%0d %s", segment, check);
    if (check_errors.exists(check)) check_errors[check]++;
    else check_errors[check] = 1;
    if (segment_check_errors.exists(key)) segment_check_errors[key]++;
    else segment_check_errors[key] = 1;
    report_error(at_edge, {check, ": ", text});
  endfunction

  // The caller must not go on after $finish, because Verilator ends the run only when it waits.
  task automatic abort_run(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    wait (1'b0);
  endtask

  // Case loading
  function automatic int open_case_file(string file_name);
    int descriptor;
    descriptor = $fopen({case_dir, "/", file_name}, "r");
    return descriptor;
  endfunction

  task automatic load_run_file();
    int    descriptor;
    int    count;
    int    value;
    string key;
    descriptor = open_case_file("run.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/run.txt"});
    forever begin
      count = $fscanf(descriptor, "%s %d\n", key, value);
      if (count == -1) break;
      if (count != 2) abort_run("unparsed line in run.txt");
      if (key == "CYCLES") cycles = value;
      else if (key == "WORKLOAD") workload = value;
      else if (key == "LANES") lanes = value;
      else if (key == "SEGMENTS") segments = value;
      else abort_run({"unknown key ", key, " in run.txt"});
    end
    $fclose(descriptor);
    if (cycles < 0 || workload < 0) abort_run("run.txt lacks CYCLES or WORKLOAD");
    if (lanes < 0) abort_run("run.txt lacks LANES, so status packets cannot be checked");
    if (lanes < 3 || lanes > 5) abort_run($sformatf("run.txt gives LANES %0d, outside 3 to 5", lanes));
    status_beats = lanes + 4;
  endtask

  task automatic load_reset_file();
    int descriptor;
    int count;
    int start;
    int length;
    descriptor = open_case_file("reset.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/reset.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %d\n", start, length);
      if (count != 2) abort_run("reset.txt is not terminated by -1 0");
      if (start < 0) break;
      reset_start.push_back(start);
      reset_length.push_back(length);
    end
    $fclose(descriptor);
    if (reset_start.size() == 0 || reset_start[0] != 0 || reset_length[0] < 1)
      abort_run("reset.txt does not begin with the initial reset at edge 0");
  endtask

  task automatic load_beats_file();
    int          descriptor;
    int          count;
    int          gap;
    int          user;
    int          last;
    logic [23:0] data;
    descriptor = open_case_file("beats.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/beats.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %d %d %h\n", gap, user, last, data);
      if (count != 4) abort_run($sformatf("unparsed line %0d in beats.txt", beat_gap.size() + 1));
      if (gap < 0) break;
      beat_gap.push_back(gap);
      beat_user.push_back(user[0]);
      beat_last.push_back(last[0]);
      beat_data.push_back(data);
    end
    $fclose(descriptor);
  endtask

  task automatic load_ready_file();
    int descriptor;
    int count;
    int value;
    int length;
    int total = 0;
    descriptor = open_case_file("ready.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/ready.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %d\n", value, length);
      if (count != 2) abort_run("ready.txt is not terminated by -1 0");
      if (value < 0) break;
      total += length;
      ready_value.push_back(value[0]);
      ready_end.push_back(total);
    end
    $fclose(descriptor);
  endtask

  task automatic load_det_file();
    int          descriptor;
    int          count;
    int          at_edge;
    int          user;
    int          last;
    logic [31:0] data;
    descriptor = open_case_file("det.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/det.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %d %d %h\n", at_edge, user, last, data);
      if (count != 4) abort_run($sformatf("unparsed line %0d in det.txt", det_edge.size() + 1));
      if (at_edge < 0) break;
      det_edge.push_back(at_edge);
      det_user.push_back(user[0]);
      det_last.push_back(last[0]);
      det_data.push_back(data);
    end
    $fclose(descriptor);
  endtask

  task automatic load_nco_file();
    int          descriptor;
    int          count;
    int          at_edge;
    int          sample;
    logic [31:0] data;
    descriptor = open_case_file("nco.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/nco.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %h %d\n", at_edge, data, sample);
      if (count != 3) abort_run($sformatf("unparsed line %0d in nco.txt", nco_edge.size() + 1));
      if (at_edge < 0) break;
      nco_edge.push_back(at_edge);
      nco_data.push_back(data);
      nco_sample.push_back(sample);
    end
    $fclose(descriptor);
  endtask

  task automatic load_segments_file();
    int    descriptor;
    int    count;
    string kind;
    int    lane;
    int    first_cycle;
    descriptor = open_case_file("segments.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/segments.txt"});
    forever begin
      count = $fscanf(descriptor, "%s %d %d\n", kind, lane, first_cycle);
      if (count != 3) abort_run("segments.txt is not terminated by end -1 0");
      if (kind == "end") break;
      if (kind != "drift" && kind != "noise" && kind != "center" && kind != "fall" && kind != "loss")
        abort_run({"unknown segment kind ", kind, " in segments.txt"});
      if ((kind == "center" || kind == "loss") && (lane < 0 || lane >= lanes))
        abort_run($sformatf("%s segment on lane %0d", kind, lane));
      if (kind == "drift" && lane >= lanes)
        abort_run($sformatf("drift segment on lane %0d", lane));
      if (kind == "loss" && first_cycle < 256)
        abort_run($sformatf("loss segment whose noise starts at index cycle %0d", first_cycle));
      segment_kind.push_back(kind);
      segment_lane.push_back(lane);
      segment_from.push_back(first_cycle);
    end
    $fclose(descriptor);
    if (segment_kind.size() != segments || segments != reset_start.size())
      abort_run($sformatf("segments.txt has %0d lines, run.txt gives %0d and reset.txt %0d resets",
                          segment_kind.size(), segments, reset_start.size()));
  endtask

  // A drift segment that names its carrier's lane is judged on the timing of its locked strobes.
  function automatic bit timed_drift(int segment);
    return segment_kind[segment] == "drift" && segment_lane[segment] >= 0;
  endfunction

  function automatic int truth_key(int segment, int output_count);
    return segment * (1 << 21) + output_count;
  endfunction

  task automatic load_truth_file();
    int descriptor;
    int count;
    int segment;
    int output_count;
    int position;
    descriptor = open_case_file("truth.txt");
    if (descriptor == 0) abort_run({"cannot open ", case_dir, "/truth.txt"});
    forever begin
      count = $fscanf(descriptor, "%d %d %d\n", segment, output_count, position);
      if (count != 3) abort_run($sformatf("unparsed line %0d in truth.txt", truth_position.num() + 1));
      if (segment < 0) break;
      if (segment >= segments || !(segment_kind[segment] == "center" || timed_drift(segment)) ||
          output_count >= (1 << 21) || position > 1)
        abort_run($sformatf("truth.txt line %0d names no output of a center segment or timed drift segment",
                            truth_position.num() + 1));
      truth_position[truth_key(segment, output_count)] = position[0];
      segment_truth[segment] = segment_truth.exists(segment) ? segment_truth[segment] + 1 : 1;
    end
    $fclose(descriptor);

    // Without truth every locked strobe of a timed drift segment would fail, so the case is refused.
    foreach (segment_kind[i])
      if (timed_drift(i) && !segment_truth.exists(i))
        abort_run($sformatf("truth.txt has no line for timed drift segment %0d", i));
  endtask

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name)) abort_run("no +case=<name> given");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) abort_run("bad +period_ns");
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"tests/cases/", case_name};
    load_run_file();
    load_reset_file();
    load_beats_file();
    load_ready_file();
    load_det_file();
    load_nco_file();
    if (segments > 0) begin
      load_segments_file();
      load_truth_file();
    end
    $display("case %s: %0d lanes, %0d cycles, %0d resets, %0d beats, %0d det_ beats, %0d NCO beats, period %.3f ns",
             case_name, lanes, cycles, reset_start.size(), beat_gap.size(), det_edge.size(),
             nco_edge.size(), period_ns);
  endtask

  // Bench state, all of it valid for the edge in edge_now
  int         edge_now = 0;
  localparam int CHECK_FROM = 3;
  bit         checking = 1'b0;
  bit   [7:0] reset_history = '0;
  bit         forced_low = 1'b0;
  bit         west_closed = 1'b0;
  bit         ready_due = 1'b0;
  int         segment = -1;
  string      kind_now = "";
  bit         east_never_stalled = 1'b0;

  int         beat_position = 0;
  int         beat_reference = 0;
  int         ready_position = 0;

  int         accepted_beats = 0;
  int         first_accept = -1;
  int         last_accept = -1;
  int         sample_edge[$];
  int         sample_at_edge[int];
  int         reset_base = 0;

  int         det_position = 0;
  int         nco_position = 0;
  int         extra_det = 0;
  int         extra_nco = 0;
  int         loop_latency = -1;

  int         nco_seen_edge[$];
  logic [31:0] nco_seen_data[$];
  int         previous_cycle_sample = -1;
  int         previous_nco_edge = -100;
  int         cycle_number = 0;
  int         previous_slip_cycle = -100;

  int         east_samples = 0;
  int         first_locked_sample = -1;

  // Last west sample since reset of every index cycle since reset, from the NCO beats
  int         cycle_last_sample[$];
  int         tag_cycle = -1;
  int         loss_locked_sample = -1;
  int         loss_judged[int];
  int         loss_locked[int];
  int         loss_replies[int];
  int         previous_strobe = -1;
  int         status_beat = 0;
  int         status_cycle = 0;

  bit         packet_start = 1'b1;
  bit         packet_is_request = 1'b0;
  int         packet_length = 0;
  bit         reply_tracking = 1'b1;
  bit         reply_pending = 1'b0;
  int         request_edge = 0;
  int         ignored_request_edge = -100;

  // Input drive for one edge
  task automatic drive_inputs(int at_edge);
    bit level = 1'b1;

    foreach (reset_start[i])
      if (at_edge >= reset_start[i] && at_edge < reset_start[i] + reset_length[i])
        level = 1'b0;
    rst_n = level;
    reset_history = {reset_history[6:0], level};

    // The block resets at edge r+2, so its outputs are low from the sample at r+3.
    checking = at_edge >= CHECK_FROM;
    forced_low = checking && !reset_history[3];
    ready_due = checking && at_edge >= 4 && reset_history[3] && !reset_history[4];

    // No handshake may complete from edge r+2, where the reset acts, to q+2.
    west_closed = checking && (!reset_history[2] || !reset_history[3]);

    // Segment from the edge after the reset acts
    segment = -1;
    foreach (reset_start[i])
      if (at_edge >= reset_start[i] + 3) segment = i;
    kind_now = segments > 0 && segment >= 0 ? segment_kind[segment] : "";

    while (ready_position < ready_end.size() && at_edge >= ready_end[ready_position])
      ready_position++;
    det_tready = ready_position < ready_end.size() ? ready_value[ready_position] : 1'b1;

    if (beat_position < beat_gap.size() &&
        at_edge > beat_reference + beat_gap[beat_position]) begin
      rx_tvalid = 1'b1;
      rx_tuser  = beat_user[beat_position];
      rx_tlast  = beat_last[beat_position];
      rx_tdata  = beat_data[beat_position];
    end else begin
      rx_tvalid = 1'b0;
      rx_tuser  = 1'b0;
      rx_tlast  = 1'b0;
      rx_tdata  = '0;
    end
  endtask

  // Reset cut
  function automatic void reset_bench_state();
    reset_base = sample_edge.size();
    nco_seen_edge.delete();
    nco_seen_data.delete();
    previous_cycle_sample = -1;
    cycle_number = 0;
    cycle_last_sample.delete();
    tag_cycle = -1;
    loss_locked_sample = -1;
    previous_slip_cycle = -100;
    east_samples = 0;
    first_locked_sample = -1;
    previous_strobe = -1;
    status_beat = 0;
    packet_start = 1'b1;
    packet_is_request = 1'b0;
    packet_length = 0;
    reply_tracking = 1'b1;
    reply_pending = 1'b0;
    ignored_request_edge = -100;
    east_never_stalled = 1'b1;
  endfunction

  // West acceptance
  function automatic void parse_configuration(int at_edge);
    if (packet_start) begin
      packet_is_request = rx_tdata[23:16] == 8'h80;
      packet_length = 1;
    end else begin
      packet_length++;
    end
    packet_start = rx_tlast;

    if (rx_tlast && packet_is_request && packet_length == status_beats) begin
      if (!reply_pending) begin
        reply_pending = 1'b1;
        request_edge = at_edge;
      end else begin
        ignored_request_edge = at_edge;
      end
    end
  endfunction

  function automatic void accept_beat(int at_edge);
    accepted_beats++;
    if (first_accept < 0) first_accept = at_edge;
    last_accept = at_edge;

    if (!rx_tuser) begin
      sample_at_edge[at_edge] = sample_edge.size();
      sample_edge.push_back(at_edge);
    end else begin
      parse_configuration(at_edge);
    end

    beat_position++;
    beat_reference = at_edge;
  endfunction

  // Signal loss
  // In a loss segment noise alone enters from west sample 8 x first_cycle since reset. The window
  // of index cycle k (from 0) holds the 256 cycles that end with it, and output m is interpolated
  // from samples m to m+3, so it holds noise alone once cycle k-256 ended four samples or more
  // after the noise began.
  function automatic bit window_noise_alone(int cycle_index);
    if (kind_now != "loss" || cycle_index < 256 || cycle_index >= cycle_last_sample.size())
      return 1'b0;
    return cycle_last_sample[cycle_index - 256] - 4 >= 8 * segment_from[segment];
  endfunction

  // A sample is tagged from the latest index cycle whose last output has a count of at most n + 1,024.
  function automatic int tagging_cycle(int output_count);
    while (tag_cycle + 1 < cycle_last_sample.size() &&
           cycle_last_sample[tag_cycle + 1] - FIRST_OUTPUT_SAMPLE <= output_count + 1024)
      tag_cycle++;
    return tag_cycle;
  endfunction

  function automatic void check_loss_sample(int at_edge);
    int cycle_index = tagging_cycle(east_samples);

    if (!window_noise_alone(cycle_index)) begin
      if (det_tdata[26] && east_samples + FIRST_OUTPUT_SAMPLE < 8 * segment_from[segment])
        loss_locked_sample = east_samples;
      return;
    end

    if (!loss_judged.exists(segment)) begin
      loss_judged[segment] = 0;
      if (loss_locked_sample < 0)
        check_error("loss_lock", at_edge, $sformatf("segment %0d shows no lock on the signal before the noise", segment));
    end
    loss_judged[segment]++;
    if (det_tdata[26]) begin
      loss_locked[segment] = loss_locked.exists(segment) ? loss_locked[segment] + 1 : 1;
      check_error("loss", at_edge, $sformatf("segment %0d: east sample %0d since reset carries lock, tagged from cycle end %0d, whose window holds noise alone",
                                      segment, east_samples, cycle_index + 1));
    end
  endfunction

  // East transfers
  function automatic void check_status_beat(int at_edge);
    bit last_expected = status_beat == status_beats - 1;
    int snapshot;

    if (status_beat == 0) begin
      status_cycle = int'(det_tdata[15:0]);
      if (det_tdata[31:28] != 4'(lanes))
        report_error(at_edge, $sformatf("status beat 0 gives LANES %0d, but the case was written for %0d",
                                        det_tdata[31:28], lanes));
      if (det_tdata[27:24] >= 4'(lanes))
        report_error(at_edge, $sformatf("status beat 0 gives winner lane %0d", det_tdata[27:24]));
      if (det_tdata[17:16] != 2'b00)
        report_error(at_edge, "status beat 0 has bits 17:16 set");
      if (kind_now == "noise" && det_tdata[23])
        check_error("noise", at_edge, $sformatf("status reply of cycle end %0d gives lock", det_tdata[15:0]));
      if (det_tdata[23] && window_noise_alone(int'(det_tdata[15:0]) - 1)) begin
        loss_replies[segment] = loss_replies.exists(segment) ? loss_replies[segment] + 1 : 1;
        check_error("loss", at_edge, $sformatf("segment %0d: status reply of cycle end %0d gives lock, and its window holds noise alone",
                                        segment, det_tdata[15:0]));
      end
      if (kind_now == "center" && int'(det_tdata[15:0]) > segment_from[segment])
        lane_replies[segment] = lane_replies.exists(segment) ? lane_replies[segment] + 1 : 1;
      if (kind_now == "center" && int'(det_tdata[15:0]) > segment_from[segment] &&
          det_tdata[27:24] != 4'(segment_lane[segment]))
        check_error("center_lane", at_edge, $sformatf("status reply of cycle end %0d gives winner lane %0d, the carrier is on lane %0d",
                                        det_tdata[15:0], det_tdata[27:24], segment_lane[segment]));
      if (status_cycle < 1 || status_cycle > nco_seen_edge.size())
        report_error(at_edge, $sformatf("status reply of cycle end %0d, but %0d NCO beats since reset",
                                        status_cycle, nco_seen_edge.size()));
      else if (at_edge < nco_seen_edge[status_cycle - 1] + 2)
        report_error(at_edge, $sformatf("status reply leaves before its cycle end's NCO beat (edge %0d) allows",
                                        nco_seen_edge[status_cycle - 1]));

      // The snapshot is the first cycle end with E19 at or after w+2, that is an NCO beat at w+14 or later.
      if (reply_tracking && !reply_pending) begin
        report_error(at_edge, "status reply without an honoured request");
      end else if (reply_tracking) begin
        snapshot = -1;
        foreach (nco_seen_edge[i])
          if (snapshot < 0 && nco_seen_edge[i] >= request_edge + 14)
            snapshot = i + 1;
        if (snapshot != status_cycle)
          report_error(at_edge, $sformatf("status reply of cycle end %0d for the request at edge %0d, expected %0d",
                                          status_cycle, request_edge, snapshot));
      end
    end else if (status_beat <= lanes) begin
      if (det_tdata[31] || det_tdata[15])
        report_error(at_edge, $sformatf("status beat %0d magnitude above 32767: %08h", status_beat, det_tdata));
    end else if (status_beat == lanes + 1) begin
      if (status_cycle >= 1 && status_cycle <= nco_seen_data.size() &&
          det_tdata != nco_seen_data[status_cycle - 1])
        report_error(at_edge, $sformatf("status beat %0d is %08h, but the NCO beat of cycle end %0d was %08h",
                                        status_beat, det_tdata, status_cycle, nco_seen_data[status_cycle - 1]));
    end else if (status_beat == lanes + 2) begin
      if ($signed(det_tdata) < -8192 || $signed(det_tdata) >= 73728)
        report_error(at_edge, $sformatf("status beat %0d gives mu %0d", status_beat, $signed(det_tdata)));
    end

    if (det_tlast != last_expected)
      report_error(at_edge, $sformatf("status beat %0d has tlast %0d", status_beat, det_tlast));

    if (det_tlast || last_expected) begin
      status_beat = 0;
      if (reply_tracking && ignored_request_edge == at_edge - 1) begin
        // A request that ends one edge before the reply does is neither surely pending nor surely not.
        reply_tracking = 1'b0;
        $display("note: edge %0d: request at edge %0d meets the end of a reply, reply tracking off until reset",
                 at_edge, ignored_request_edge);
      end
      reply_pending = 1'b0;
    end else begin
      status_beat++;
    end
  endfunction

  function automatic void check_sample_beat(int at_edge);
    int slot_sample = reset_base + east_samples + DELAY_OUTPUTS + FIRST_OUTPUT_SAMPLE;

    if (status_beat != 0) begin
      report_error(at_edge, $sformatf("sample after status beat %0d of %0d", status_beat, status_beats));
      status_beat = 0;
    end

    // Output n is pushed at E10 of sample n+1051, so it can be transferred 12 edges after that sample.
    if (slot_sample >= sample_edge.size() || sample_edge[slot_sample] + 12 > at_edge)
      report_error(at_edge, $sformatf("east sample %0d since reset leaves before west sample %0d since reset allows",
                                      east_samples, east_samples + DELAY_OUTPUTS + FIRST_OUTPUT_SAMPLE));

    // One strobe per symbol of about four samples, whatever the slips
    if (det_tdata[25]) begin
      if (previous_strobe >= 0 && (east_samples - previous_strobe < 3 || east_samples - previous_strobe > 5))
        check_error("strobes", at_edge, $sformatf("strobes on east samples %0d and %0d since reset, %0d apart",
                                        previous_strobe, east_samples, east_samples - previous_strobe));
      previous_strobe = east_samples;
    end

    if (kind_now == "noise" && det_tdata[26])
      check_error("noise", at_edge, $sformatf("east sample %0d since reset carries lock", east_samples));

    if (kind_now == "loss")
      check_loss_sample(at_edge);

    if (kind_now == "center" && det_tdata[26] && det_tdata[25]) begin
      if (!truth_position.exists(truth_key(segment, east_samples)))
        check_error("center_index", at_edge, $sformatf("locked strobe on east sample %0d since reset lies over half a sample from a symbol start",
                                        east_samples));
      else if (det_tdata[24] != truth_position[truth_key(segment, east_samples)])
        check_error("center_index", at_edge, $sformatf("locked strobe on east sample %0d since reset gives index position %0d, the symbol's is %0d",
                                        east_samples, det_tdata[24], truth_position[truth_key(segment, east_samples)]));
    end

    // Locked strobes within 1/8 sample of a symbol start, at the symbol's index position
    if (kind_now == "drift" && timed_drift(segment) && det_tdata[26] && det_tdata[25]) begin
      timed_strobes[segment] = timed_strobes.exists(segment) ? timed_strobes[segment] + 1 : 1;
      if (!truth_position.exists(truth_key(segment, east_samples)))
        check_error("drift_timing", at_edge, $sformatf("locked strobe on east sample %0d since reset lies over 1/8 sample from a symbol start",
                                        east_samples));
      else if (det_tdata[24] != truth_position[truth_key(segment, east_samples)])
        check_error("drift_timing", at_edge, $sformatf("locked strobe on east sample %0d since reset gives index position %0d, the symbol's is %0d",
                                        east_samples, det_tdata[24], truth_position[truth_key(segment, east_samples)]));
    end

    // Once shown, lock must stay on every strobe that gives the symbol's index position
    if (kind_now == "center" && det_tdata[26] && first_locked_sample < 0)
      first_locked_sample = east_samples;
    if (kind_now == "center" && first_locked_sample >= 0 && !det_tdata[26] && det_tdata[25] &&
        truth_position.exists(truth_key(segment, east_samples)) &&
        det_tdata[24] == truth_position[truth_key(segment, east_samples)])
      check_error("center_hold", at_edge, $sformatf("strobe on east sample %0d since reset gives the symbol's index position %0d without lock, first shown on east sample %0d",
                                      east_samples, det_tdata[24], first_locked_sample));
    east_samples++;
  endfunction

  function automatic void east_transfer(int at_edge);
    if (det_position >= det_edge.size()) begin
      extra_det++;
      report_error(at_edge, $sformatf("det_ beat after the expected list: tuser %0d tlast %0d data %08h",
                                      det_tuser, det_tlast, det_tdata));
    end else begin
      if (det_edge[det_position] != at_edge || det_user[det_position] != det_tuser ||
          det_last[det_position] != det_tlast || det_data[det_position] != det_tdata)
        report_error(at_edge, $sformatf("det_ beat %0d is edge %0d tuser %0d tlast %0d data %08h, expected edge %0d tuser %0d tlast %0d data %08h",
                                        det_position, at_edge, det_tuser, det_tlast, det_tdata,
                                        det_edge[det_position], det_user[det_position],
                                        det_last[det_position], det_data[det_position]));
      det_position++;
    end

    if (det_tuser)
      check_status_beat(at_edge);
    else
      check_sample_beat(at_edge);
  endfunction

  // NCO beats
  function automatic void nco_beat(int at_edge);
    int launch = at_edge - 1;
    int file_sample = -1;
    int derived;

    if (nco_position >= nco_edge.size()) begin
      extra_nco++;
      report_error(at_edge, $sformatf("NCO beat after the expected list: data %08h", nco_tdata));
    end else begin
      file_sample = nco_sample[nco_position];
      if (nco_edge[nco_position] != at_edge || nco_data[nco_position] != nco_tdata)
        report_error(at_edge, $sformatf("NCO beat %0d is edge %0d data %08h, expected edge %0d data %08h",
                                        nco_position, at_edge, nco_tdata,
                                        nco_edge[nco_position], nco_data[nco_position]));
      if (file_sample < 0 || file_sample >= sample_edge.size())
        report_error(at_edge, $sformatf("nco.txt names sample %0d, but %0d samples were accepted",
                                        file_sample, sample_edge.size()));
      else if (launch - sample_edge[file_sample] > loop_latency)
        loop_latency = launch - sample_edge[file_sample];
      nco_position++;
    end

    // Latency and cycle length from the west record
    if (!sample_at_edge.exists(launch - LOOP_LATENCY)) begin
      report_error(at_edge, $sformatf("NCO beat without a west sample accepted at edge %0d",
                                      launch - LOOP_LATENCY));
    end else begin
      derived = sample_at_edge[launch - LOOP_LATENCY];
      if (file_sample >= 0 && file_sample != derived)
        report_error(at_edge, $sformatf("nco.txt gives sample %0d, but sample %0d was accepted 30 edges before launch",
                                        file_sample, derived));
      if (previous_cycle_sample < 0) begin
        if (derived - reset_base != FIRST_OUTPUT_SAMPLE + 7)
          report_error(at_edge, $sformatf("first index cycle after reset ends at sample %0d since reset",
                                          derived - reset_base));
      end else if (derived - previous_cycle_sample < 7 || derived - previous_cycle_sample > 9) begin
        report_error(at_edge, $sformatf("index cycle of %0d samples", derived - previous_cycle_sample));
      end else if (derived - previous_cycle_sample != 8) begin
        // Slips are 16 loop updates apart, and each is taken one to five cycles after its update.
        if (cycle_number - previous_slip_cycle < 12)
          report_error(at_edge, $sformatf("slips %0d index cycles apart", cycle_number - previous_slip_cycle));
        previous_slip_cycle = cycle_number;
      end
      previous_cycle_sample = derived;
      cycle_last_sample.push_back(derived - reset_base);
      cycle_number++;
    end

    // An index cycle holds at least seven samples, each accepted at its own edge.
    if (at_edge - previous_nco_edge < 7)
      report_error(at_edge, $sformatf("NCO beats %0d edges apart", at_edge - previous_nco_edge));
    previous_nco_edge = at_edge;

    nco_seen_edge.push_back(at_edge);
    nco_seen_data.push_back(nco_tdata);
  endfunction

  // Checks for one edge
  function automatic void check_edge(int at_edge);
    // Outputs before the initial reset acts are undefined, rx_tready included.
    if (!checking) return;

    if (forced_low) reset_bench_state();

    if ($isunknown({rx_tready, nco_tvalid, det_tvalid}))
      report_error(at_edge, "unknown value on rx_tready, nco_tvalid or det_tvalid");
    if (det_tvalid && $isunknown({det_tdata, det_tuser, det_tlast}))
      report_error(at_edge, "unknown value on a valid det_ beat");
    if (nco_tvalid && $isunknown(nco_tdata))
      report_error(at_edge, "unknown value on a valid NCO beat");

    if (det_tvalid && det_tready) east_transfer(at_edge);
    if (rx_tvalid && rx_tready && west_closed)
      check_error("west_reset", at_edge, "west beat accepted while the port is in reset");
    if (rx_tvalid && rx_tready) accept_beat(at_edge);
    if (nco_tvalid) nco_beat(at_edge);

    if (!det_tready) east_never_stalled = 1'b0;
  endfunction

  // Interface rules
  property hold_while_stalled;
    @(posedge clk) checking && det_tvalid && !det_tready |=>
      forced_low || (det_tvalid && $stable({det_tdata, det_tuser, det_tlast}));
  endproperty

  property status_packet_contiguous;
    @(posedge clk) checking && det_tvalid && det_tready && det_tuser && !det_tlast |=>
      forced_low || (det_tvalid && det_tuser);
  endproperty

  assert property (hold_while_stalled)
    else report_error(edge_now, "det_ beat changed or dropped while det_tready was low");

  assert property (status_packet_contiguous)
    else report_error(edge_now, "status packet not contiguous");

  assert property (@(posedge clk) checking && det_tvalid && !det_tuser |-> det_tdata[31:27] == 5'd0 && !det_tlast)
    else report_error(edge_now, $sformatf("sample beat with data %08h tlast %0d", $sampled(det_tdata), $sampled(det_tlast)));

  assert property (@(posedge clk) checking && nco_tvalid |=> !nco_tvalid)
    else report_error(edge_now, "nco_tvalid high for more than one cycle");

  assert property (@(posedge clk) forced_low |-> !rx_tready && !nco_tvalid && !det_tvalid)
    else report_error(edge_now, "rx_tready, nco_tvalid or det_tvalid high during reset");

  assert property (@(posedge clk) ready_due |-> rx_tready)
    else report_error(edge_now, "rx_tready low three edges after reset ended");

  // rx_tready falls one edge ahead of the other outputs, with the reset pin register.
  assert property (@(posedge clk) checking && !reset_history[2] |-> !rx_tready)
    else report_error(edge_now, "rx_tready high in the cycle before the reset acts");

  // With det_tready high since reset the skid FIFO stays below 20 entries, status replies included.
  assert property (@(posedge clk) checking && !west_closed && east_never_stalled |-> rx_tready)
    else report_error(edge_now, "rx_tready low although det_tready stayed high since reset");

  // End of run
  task automatic finish_run();
    if (det_position < det_edge.size())
      report_error(cycles, $sformatf("%0d expected det_ beats missing, the first at edge %0d",
                                     det_edge.size() - det_position, det_edge[det_position]));
    if (nco_position < nco_edge.size())
      report_error(cycles, $sformatf("%0d expected NCO beats missing, the first at edge %0d",
                                     nco_edge.size() - nco_position, nco_edge[nco_position]));
    if (beat_position < beat_gap.size())
      $display("note: %0d west beats not accepted by the end of the run", beat_gap.size() - beat_position);

    $display("det_ beats %0d of %0d, NCO beats %0d of %0d, west beats %0d of %0d",
             det_position + extra_det, det_edge.size(), nco_position + extra_nco, nco_edge.size(),
             beat_position, beat_gap.size());

    if (workload == 1 && accepted_beats > 0)
      $display("FIGURE samples_per_cycle %.4f",
               real'(accepted_beats) / real'(last_accept - first_accept + 1));
    if (loop_latency >= 0)
      $display("FIGURE loop_latency_cycles %0d", loop_latency);

    foreach (segment_kind[i])
      if (segment_kind[i] == "loss" && !loss_judged.exists(i))
        report_error(cycles, $sformatf("loss segment %0d sends no sample tagged from a window of noise alone", i));
    foreach (loss_judged[i])
      $display("loss segment %0d: %0d east samples tagged from windows of noise alone, %0d with lock, %0d status replies with lock",
               i, loss_judged[i], loss_locked.exists(i) ? loss_locked[i] : 0, loss_replies.exists(i) ? loss_replies[i] : 0);

    foreach (check_errors[check])
      $display("check %s: %0d errors", check, check_errors[check]);
    foreach (segment_kind[i]) begin
      string line = $sformatf("segment %0d %s: %0d errors", i, segment_kind[i],
                              segment_errors.exists(i) ? segment_errors[i] : 0);
      foreach (check_errors[check])
        if (segment_check_errors.exists($sformatf("%0d %s", i, check)))
          line = {line, $sformatf(", %s %0d", check, segment_check_errors[$sformatf("%0d %s", i, check)])};
      $display("%s", line);
    end
    foreach (segment_kind[i])
      if (segment_kind[i] == "center")
        $display("center segment %0d: %0d status replies judged for the lane", i,
                 lane_replies.exists(i) ? lane_replies[i] : 0);
      else if (timed_drift(i))
        $display("drift segment %0d: %0d locked strobes judged", i, timed_strobes.exists(i) ? timed_strobes[i] : 0);
    if (error_count > MAX_DETAILED)
      $display("%0d errors in all, the first %0d shown", error_count, MAX_DETAILED);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // Main sequence
  initial begin
    load_case();

    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
      begin
        #((cycles + 100) * period_ns * 1ns);
        abort_run($sformatf("watchdog, %0d edges not reached", cycles));
      end
    join_none

    // Inputs for edge e are driven after edge e-1, and outputs are read where they are stable.
    for (int e = 0; e <= cycles; e++) begin
      edge_now = e;
      drive_inputs(e);
      check_edge(e);
      @(posedge clk);
      @(negedge clk);
    end

    finish_run();
  end

endmodule
