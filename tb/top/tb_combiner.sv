// Self-checking testbench of combiner_core against the model's vectors.
`timescale 1ns / 1fs

module tb_combiner;
  import tb_link_pkg::*;
  import tb_register_pkg::*;

  localparam int ANTENNAS      = 6;
  localparam int BUS_TIMEOUT   = 200;          // cpu_clk cycles, the contract gives 24 for a bridge access
  localparam int FRAME         = 192;
  localparam int DELAY_DEPTH   = 2048;
  localparam logic [5:0] SHELL_NORMAL = 6'b000011;   // both PLLs locked, PHY not polled, flash idle
  localparam int RESET_HOLD    = 1024;          // cycles of its own clock that the shell holds a reset
  localparam int FIRST_PPS_DELAY = 700;         // ns, places the first PPS where the output link cuts a superframe
  localparam real START_WINDOW_NS = 200.0e3;    // from a PPS past the first released superframe, about 110 us

  int cascade;                                 // CASCADE_DELAY of the vectors
  int fault_time;                              // count at which a case disturbs the run
  int latency;                                 // LATENCY of the vectors and fsc_pkg::OUTPUT_DELAY
  int align_by;                                // count by which every link must be aligned

  // CLOCKS
  logic dp_clk = 1'b0;
  logic out_clk = 1'b0;
  logic cpu_clk = 1'b0;

  always #(1000.0 / 240.0) dp_clk = ~dp_clk;
  always #(1000.0 / 300.0) out_clk = ~out_clk;
  always #(1000.0 / 120.0) cpu_clk = ~cpu_clk;

  // DUT PORTS
  logic        dp_rst = 1'b1;
  logic        cpu_rst = 1'b1;
  logic        out_rst = 1'b1;
  logic        link_clk [ANTENNAS];
  logic        link_rst [ANTENNAS];
  logic [5:0]  link_q [ANTENNAS];
  logic [2:0]  delay_loadn [ANTENNAS];
  logic [2:0]  delay_move [ANTENNAS];
  logic [2:0]  delay_direction [ANTENNAS];
  logic [2:0]  delay_cflag [ANTENNAS];
  logic [5:0]  beam_q;
  logic [5:0]  aux_q;
  logic        pps = 1'b0;
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [17:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic [13:0] reset_control;
  logic        cpu_reset_request;
  logic        boot_request;
  logic [5:0]  shell_status = SHELL_NORMAL;

  // The shell's resets are kept apart from the testbench's own, so that each has one driving process.
  logic shell_dp_rst = 1'b0;
  logic shell_out_rst = 1'b0;
  logic shell_cpu_rst = 1'b0;
  wire  core_dp_rst = dp_rst || shell_dp_rst;
  wire  core_out_rst = out_rst || shell_out_rst;
  wire  core_cpu_rst = cpu_rst || shell_cpu_rst;

  combiner_core dut (
    .dp_clk, .dp_rst(core_dp_rst), .cpu_clk, .cpu_rst(core_cpu_rst), .out_clk, .out_rst(core_out_rst),
    .link_clk, .link_rst, .link_q,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .beam_q, .aux_q,
    .pps,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_acknowledge, .bus_read_data,
    .reset_control, .cpu_reset_request, .boot_request, .shell_status
  );

  // DIGITIZER LINKS
  real pps_time = 0.5e9;                     // ns; set once the links are trained, half a second off the vectors
  int  first_count;
  int  offset_ppm [ANTENNAS];
  bit  running [ANTENNAS];
  bit  stall [ANTENNAS];
  bit  resync [ANTENNAS];
  int  error_rate [ANTENNAS];
  bit  eye_window = 1'b0;
  int  sent_count [ANTENNAS];
  bit  sent_valid [ANTENNAS];
  int  restarts [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_link
    link_source #(.ANTENNA(a)) source (
      .pps_time(pps_time), .first_count(first_count), .offset_ppm(offset_ppm[a]), .running(running[a]),
      .stall(stall[a]), .resync(resync[a]), .error_rate(error_rate[a]), .eye_window(eye_window),
      .delay_loadn(delay_loadn[a]), .delay_move(delay_move[a]), .delay_direction(delay_direction[a]),
      .delay_cflag(delay_cflag[a]), .link_clk(link_clk[a]), .link_q(link_q[a]),
      .sent_count(sent_count[a]), .sent_valid(sent_valid[a]), .restarts(restarts[a]));
  end

  // Link resets as the shell makes them: raised when the clock stops, released 1,024 cycles after it returns
  bit link_reset_request [ANTENNAS];

  bit shell_resets = 0;                      // the core's own requests raise the resets, as in the device

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_link_reset
    int settle = 0;
    wire control_source = shell_resets && reset_control[CONTROL_LINK + a];
    initial begin
      link_rst[a] = 1'b1;
      link_reset_request[a] = 1'b1;
    end
    always @(posedge link_clk[a] or posedge link_reset_request[a] or posedge control_source) begin
      if (link_reset_request[a] || control_source) begin
        link_rst[a] <= 1'b1;
        settle <= 0;
      end else if (settle < 1024) begin
        settle <= settle + 1;
      end else begin
        link_rst[a] <= 1'b0;
      end
    end
    always @(running[a]) begin
      if (!running[a]) begin
        #600ns;
        if (!running[a]) link_reset_request[a] = 1'b1;
      end else begin
        link_reset_request[a] = 1'b0;
      end
    end
  end

  // DEVICE SHELL
  // With shell_resets set, RESET_CONTROL and the CPU reset request raise the domain resets as combiner_top
  // does. Each is asserted at once and released RESET_HOLD cycles of its own clock after its source clears,
  // and out_rst is also held while dp_rst is asserted.
  wire shell_dp_source = shell_resets && reset_control[CONTROL_DP];
  wire shell_out_source = shell_resets && (reset_control[CONTROL_OUT] || core_dp_rst);
  wire shell_cpu_source = shell_resets && cpu_reset_request;
  int  dp_hold = 0;
  int  out_hold = 0;
  int  cpu_hold = 0;

  always @(posedge dp_clk or posedge shell_dp_source)
    if (shell_dp_source) begin
      shell_dp_rst <= 1'b1;
      dp_hold <= RESET_HOLD;
    end else if (dp_hold > 0) begin
      dp_hold <= dp_hold - 1;
      if (dp_hold == 1) shell_dp_rst <= 1'b0;
    end

  always @(posedge out_clk or posedge shell_out_source)
    if (shell_out_source) begin
      shell_out_rst <= 1'b1;
      out_hold <= RESET_HOLD;
    end else if (out_hold > 0) begin
      out_hold <= out_hold - 1;
      if (out_hold == 1) shell_out_rst <= 1'b0;
    end

  always @(posedge cpu_clk or posedge shell_cpu_source)
    if (shell_cpu_source) begin
      shell_cpu_rst <= 1'b1;
      cpu_hold <= RESET_HOLD;
    end else if (cpu_hold > 0) begin
      cpu_hold <= cpu_hold - 1;
      if (cpu_hold == 1) shell_cpu_rst <= 1'b0;
    end

  // The Ethernet resets live in the shell and reach the core only as status levels, released after 1,024
  // cycles of the 125 MHz RGMII clock.
  for (genvar e = 0; e < 2; e++) begin : g_ethernet_reset
    initial forever begin
      wait (shell_resets && reset_control[CONTROL_ETH_RX + e]);
      shell_status[2 + e] = 1'b1;
      wait (!reset_control[CONTROL_ETH_RX + e]);
      #(RESET_HOLD * 8.0ns);
      if (!reset_control[CONTROL_ETH_RX + e]) shell_status[2 + e] = 1'b0;
    end
  end

  // Shell requests, counted in cpu_clk cycles
  longint cpu_cycles = 0;
  longint cpu_request_cycle = -1;
  int     cpu_requests = 0;
  int     boot_requests = 0;

  always @(posedge cpu_clk) cpu_cycles <= cpu_cycles + 1;
  always @(posedge cpu_reset_request) begin
    cpu_requests++;
    cpu_request_cycle = cpu_cycles;
  end
  always @(posedge boot_request) boot_requests++;

  // OUTPUT LINKS
  bit          beam_strobe;
  superframe_t beam_superframe;
  realtime     beam_time;
  realtime     aux_time;
  bit          beam_locked;
  int          beam_code_errors;
  int          beam_losses;
  int          beam_order_errors;
  bit          aux_strobe;
  superframe_t aux_superframe;
  bit          aux_locked;
  int          aux_code_errors;
  int          aux_losses;
  int          aux_order_errors;

  link_sink beam_sink (
    .clk(out_clk), .q(beam_q), .superframe_strobe(beam_strobe), .superframe(beam_superframe), .superframe_time(beam_time),
    .locked(beam_locked), .code_errors(beam_code_errors), .losses_of_lock(beam_losses),
    .order_errors(beam_order_errors));

  link_sink aux_sink (
    .clk(out_clk), .q(aux_q), .superframe_strobe(aux_strobe), .superframe(aux_superframe), .superframe_time(aux_time),
    .locked(aux_locked), .code_errors(aux_code_errors), .losses_of_lock(aux_losses),
    .order_errors(aux_order_errors));

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  string case_name;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 50) $display("FAIL %t [%s] %s", $realtime, case_name, message);
      else if (failed == 51) $display("FAIL ... further failures are counted only");
    end
  endtask

  task automatic note(input string message);
    $display("NOTE %t [%s] %s", $realtime, case_name, message);
  endtask

  // VECTORS
  localparam int STAMP_FIELDS = 4 + ANTENNAS;   // number, first frame, frames, valid mask, ready frames

  string       vector_dir;
  string       parameter_names [$];
  longint      parameter_values [$];
  logic [17:0] weight_rows [ANTENNAS * 1024];
  int          beam_first_tag;
  int          beam_valid_from;              // first tag that the synthesis bank marks beam_valid
  logic [15:0] beam_expected [$];            // from beam_first_tag on, one a tag
  bit          beam_seen [$];                // seen before the replayed second
  bit          beam_seen_replay [$];         // seen after it
  int          xspec_first;                  // integration number of the first xspec.hex line
  logic [71:0] xspec_expected [$];           // {re, im} by integration, antenna and channel
  int          stamp_values [$];             // STAMP_FIELDS a line

  function automatic longint param(input string name);
    foreach (parameter_names[i]) if (parameter_names[i] == name) return parameter_values[i];
    $fatal(1, "params.txt has no '%s'", name);
    return 0;
  endfunction

  function automatic int stamp(input int index, input int field);
    return stamp_values[STAMP_FIELDS * index + field];
  endfunction

  function automatic int stamp_count();
    return stamp_values.size() / STAMP_FIELDS;
  endfunction

  function automatic bit beam_known(input int tag);
    int index = count_distance(tag, beam_first_tag);
    return index >= 0 && index < beam_expected.size();
  endfunction

  function automatic int beam_index(input int tag);
    return count_distance(tag, beam_first_tag);
  endfunction

  function automatic int xspec_index(input int integration, input int antenna, input int channel);
    return ((integration - xspec_first) * ANTENNAS + antenna) * 256 + channel;
  endfunction

  function automatic int open_vector(input string name);
    int file = $fopen({vector_dir, "/", name}, "r");
    if (file == 0) $fatal(1, "vector file %s/%s is missing", vector_dir, name);
    return file;
  endfunction

  task automatic read_vectors();
    int          file;
    int          code;
    int          line_number;
    string       name;
    string       line;
    longint      value;
    int          tag;
    logic [15:0] sample;
    int          integration;
    int          antenna;
    int          channel;
    logic [35:0] real_part;
    logic [35:0] imag_part;
    int          fields [10];

    file = open_vector("params.txt");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%s %d", name, value);
      if (code != 2) $fatal(1, "params.txt: unparsed line '%s'", line);
      parameter_names.push_back(name);
      parameter_values.push_back(value);
    end
    $fclose(file);

    file = open_vector("weights.hex");
    line_number = 0;
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if (line_number >= ANTENNAS * 1024) $fatal(1, "weights.hex: more than %0d lines", ANTENNAS * 1024);
      code = $sscanf(line, "%h", weight_rows[line_number]);
      if (code != 1) $fatal(1, "weights.hex: unparsed line %0d", line_number + 1);
      line_number++;
    end
    $fclose(file);
    if (line_number != ANTENNAS * 1024) $fatal(1, "weights.hex: %0d lines, expected %0d", line_number, ANTENNAS * 1024);

    // Tags must follow each other, so that a tag indexes the expected samples directly.
    file = open_vector("beam.hex");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%h %h", tag, sample);
      if (code != 2) $fatal(1, "beam.hex: unparsed line '%s'", line);
      if (beam_expected.size() == 0) beam_first_tag = tag;
      else if (tag != wrap_count(longint'(beam_first_tag) + beam_expected.size()))
        $fatal(1, "beam.hex: tag %0d out of order after %0d lines", tag, beam_expected.size());
      beam_expected.push_back(sample);
      beam_seen.push_back(1'b0);
      beam_seen_replay.push_back(1'b0);
    end
    $fclose(file);
    if (beam_expected.size() == 0) $fatal(1, "beam.hex is empty");

    // Lines run by integration, antenna and channel.
    file = open_vector("xspec.hex");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%h %h %h %h %h", integration, antenna, channel, real_part, imag_part);
      if (code != 5) $fatal(1, "xspec.hex: unparsed line '%s'", line);
      if (xspec_expected.size() == 0) xspec_first = integration;
      if (xspec_index(integration, antenna, channel) != xspec_expected.size())
        $fatal(1, "xspec.hex: line '%s' out of order", line);
      xspec_expected.push_back({real_part, imag_part});
    end
    $fclose(file);

    file = open_vector("stamps.txt");
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      code = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                     fields[5], fields[6], fields[7], fields[8], fields[9]);
      if (code != STAMP_FIELDS) $fatal(1, "stamps.txt: %0d fields in '%s', expected %0d", code, line, STAMP_FIELDS);
      for (int i = 0; i < STAMP_FIELDS; i++) stamp_values.push_back(fields[i]);
    end
    $fclose(file);
    if (stamp_count() == 0) $fatal(1, "stamps.txt is empty");
    if (xspec_expected.size() != stamp_count() * ANTENNAS * 256)
      $fatal(1, "xspec.hex holds %0d entries for %0d integrations", xspec_expected.size(), stamp_count());

    first_count = int'(param("first_count"));
    align_by = int'(param("align_by"));
    cascade = int'(param("cascade_delay"));
    beam_valid_from = int'(param("beam_valid_from"));
    fault_time = int'(param("signal_start")) + 2048;
    latency = int'(param("link_latency") + param("delay_latency")) + cascade + fsc_pkg::OUTPUT_DELAY;
    note($sformatf("vectors %s: %0d beam samples from tag %0d, %0d integrations, first count %0d, LATENCY %0d",
                   vector_dir, beam_expected.size(), beam_first_tag, stamp_count(), first_count, latency));
  endtask

  // REGISTER BUS
  // One access at a time; an access keeps the request until the acknowledge and then idles one clock.
  bit       bus_busy = 0;
  int       bus_errors = 0;

  task automatic lock_bus();
    while (bus_busy) @(bus_busy);
    bus_busy = 1;
  endtask

  task automatic unlock_bus();
    bus_busy = 0;
  endtask

  task automatic bus_access(input bit write, input logic [17:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit idle_first = 1'b1);
    int waited = 0;
    if (idle_first) @(posedge cpu_clk);
    bus_request <= 1'b1;
    bus_write <= write;
    bus_address <= address;
    bus_write_data <= data;
    do begin
      @(posedge cpu_clk);
      waited++;
    end while (!bus_acknowledge && waited < BUS_TIMEOUT);
    read_data = bus_read_data;
    bus_request <= 1'b0;
    if (!bus_acknowledge) begin
      bus_errors++;
      check(0, $sformatf("bus %s of 0x%05h not acknowledged in %0d cpu_clk cycles", write ? "write" : "read",
                         address, BUS_TIMEOUT));
    end
  endtask

  task automatic write_register(input logic [17:0] address, input logic [31:0] data);
    logic [31:0] unused;
    lock_bus();
    bus_access(1'b1, address, data, unused);
    unlock_bus();
  endtask

  task automatic read_register(input logic [17:0] address, output logic [31:0] data);
    lock_bus();
    bus_access(1'b0, address, 32'h0, data);
    unlock_bus();
  endtask

  function automatic logic [31:0] sign_extend_36(input logic [35:0] value, input bit upper);
    return upper ? {{28{value[35]}}, value[35:32]} : value[31:0];
  endfunction

  // TIME
  // Timebase count of the sample slot at the current time, in the second that the last PPS started
  function automatic int count_now();
    return int'(($realtime - pps_time) / SAMPLE_PERIOD_NS);
  endfunction

  function automatic realtime time_of_count(input int count);
    return pps_time + count * SAMPLE_PERIOD_NS;
  endfunction

  task automatic wait_count(input int count);
    realtime target = time_of_count(count);
    if (target > $realtime) #(target - $realtime);
  endtask

  // BEAM CHECK
  // Tags inside an excluded window are compared only against the properties of the case.
  int  excluded_from [$];
  int  excluded_to [$];
  bit  excluded_may_miss [$];                // the beam stops there, so the tags need not arrive
  int  beam_checked = 0;
  int  beam_mismatches = 0;
  int  first_mismatch = -1;
  int  last_mismatch = -1;
  int  beam_unexpected = 0;
  int  beam_excluded = 0;
  int  beam_idle_after_start = 0;
  int  beam_valid_superframes = 0;
  int  beam_last_count = -1;
  int  beam_gaps = 0;
  bit  beam_gaps_allowed = 0;                // reset cases stop the beam
  bit  replay_pass = 0;                      // set once the second is replayed after a dp_clk reset
  bit  replay_only = 0;                      // the vectors hold the beam of the replay, not of the first pass
  realtime framing_grace_until = 0.0;         // superframes cut by an output reset are not checked
  realtime link_checks_until = 1.0e12;        // output superframes after this are not checked at all
  realtime cut_window_until = 0.0;            // a dp_rst alone may cut one superframe in this window
  int      cut_superframes = 0;
  realtime start_window_from = 1.0e12;        // the timebase's start may cut one idle superframe in this window
  realtime start_window_until = 0.0;
  int      start_cuts = 0;
  int      aux_start_cuts = 0;
  realtime idle_beam_from = 1.0e12;           // the beam must be idle from here, after a dp_clk reset
  realtime idle_beam_until = 1.0e12;
  int      idle_during_reset = 0;
  int  first_valid_tag [2] = '{-1, -1};    // first tag of a data-valid superframe, before and after a replay
  int  valid_after_loss = 0;                 // data-valid superframes past the bound of case loss_all
  int  idle_after_loss = 0;
  int  loss_bound = -1;                      // tag from which the beam must be idle, loss_all only
  real latency_low = 1.0e9;
  real latency_high = -1.0e9;
  int  latency_samples = 0;

  function automatic bit excluded(input int tag);
    foreach (excluded_from[i]) if (tag >= excluded_from[i] && tag <= excluded_to[i]) return 1;
    return 0;
  endfunction

  function automatic bit may_miss(input int tag);
    foreach (excluded_from[i])
      if (excluded_may_miss[i] && tag >= excluded_from[i] && tag <= excluded_to[i]) return 1;
    return 0;
  endfunction

  task automatic exclude(input int from, input int to, input string reason, input bit beam_stops = 0);
    excluded_from.push_back(from);
    excluded_to.push_back(to);
    excluded_may_miss.push_back(beam_stops);
    note($sformatf("beam tags %0d to %0d compared by properties only (%s)", from, to, reason));
  endtask

  task automatic check_beam(input superframe_t sf, input realtime arrival);
    real         latency_now;
    int          tag;
    int          index;
    logic [15:0] sample;
    // The specification lets a dp_rst without out_rst cut the superframe in flight, marked by invalid codes
    // and an inverted check byte, so such a superframe is counted here and checked once in the case.
    // When the timebase starts on a PPS, the framers move their schedule to the first released superframe,
    // which may cut the idle superframe in flight, once.
    if ((!sf.crc_ok || !sf.order_ok || sf.code_errors != 0) && $realtime <= cut_window_until) begin
      cut_superframes++;
      note($sformatf("beam superframe %0d cut by dp_rst, %0d code errors", sf.count, sf.code_errors));
    end else if ((!sf.crc_ok || !sf.order_ok || sf.code_errors != 0) && !sf.data_valid && start_cuts == 0 &&
                 $realtime >= start_window_from && $realtime <= start_window_until) begin
      start_cuts++;
      note($sformatf("idle beam superframe %0d cut as the timebase starts, %0d code errors", sf.count,
                     sf.code_errors));
    end else if ($realtime > framing_grace_until) begin
      check(sf.crc_ok, $sformatf("beam superframe %0d CRC", sf.count));
      check(sf.order_ok && sf.code_errors == 0,
            $sformatf("beam superframe %0d framing, %0d code errors", sf.count, sf.code_errors));
    end
    // A superframe cut by an output reset is only counted against the framing checks above.
    if (!sf.crc_ok || !sf.order_ok || sf.code_errors != 0) return;

    if (!sf.data_valid) begin
      check(sf.zero_payload, $sformatf("idle beam superframe %0d has a payload", sf.count));
      if (loss_bound >= 0) idle_after_loss++;
      if ($realtime > idle_beam_from && $realtime < idle_beam_until) idle_during_reset++;
      // Past the model's last tag the links have run out of samples, so the beam may turn idle there.
      if (beam_valid_superframes > 0 && !beam_gaps_allowed && beam_known(sf.count)) beam_idle_after_start++;
      beam_last_count = -1;
      return;
    end

    if ($realtime > idle_beam_from && $realtime < idle_beam_until) begin
      check(0, $sformatf("beam superframe %0d carries data after dp_rst", sf.count));
      return;
    end
    beam_valid_superframes++;
    if (first_valid_tag[replay_pass] < 0) first_valid_tag[replay_pass] = sf.count;
    if (loss_bound >= 0 && count_distance(sf.count, loss_bound) >= 0) begin
      valid_after_loss++;
      check(0, $sformatf("beam superframe %0d is data-valid after every antenna was lost", sf.count));
    end
    if (beam_last_count >= 0 && sf.count != wrap_count(longint'(beam_last_count) + SUPERFRAME_SAMPLES)) begin
      beam_gaps++;
      if (!beam_gaps_allowed) check(0, $sformatf("beam count %0d follows %0d", sf.count, beam_last_count));
    end
    beam_last_count = sf.count;

    // Latency from the PPS to the arrival of the superframe, less its count
    latency_now = (arrival - pps_time) / SAMPLE_PERIOD_NS - real'(count_distance(sf.count, 0));
    if (latency_now < latency_low) latency_low = latency_now;
    if (latency_now > latency_high) latency_high = latency_now;
    latency_samples++;
    if (replay_only && !replay_pass) return;

    for (int s = 0; s < SUPERFRAME_SAMPLES; s++) begin
      tag = wrap_count(longint'(sf.count) + s);
      sample = sample_of(sf, s);
      if (!beam_known(tag)) begin
        beam_unexpected++;
        continue;
      end
      index = beam_index(tag);
      if (replay_pass) beam_seen_replay[index] = 1'b1;
      else beam_seen[index] = 1'b1;
      if (excluded(tag)) begin
        beam_excluded++;
      end else begin
        beam_checked++;
        if (sample !== beam_expected[index]) begin
          beam_mismatches++;
          if (first_mismatch < 0) first_mismatch = tag;
          last_mismatch = tag;
          check(0, $sformatf("beam tag %0d: got %04h, model %04h", tag, sample, beam_expected[index]));
        end else begin
          passed++;
        end
      end
    end
  endtask

  always @(posedge out_clk) if (beam_strobe && $realtime < link_checks_until) check_beam(beam_superframe, beam_time);

  // RESERVED LINK
  int aux_superframes = 0;
  int aux_last_count = -1;

  task automatic check_aux(input superframe_t sf);
    aux_superframes++;
    if (!(sf.crc_ok && sf.order_ok && sf.code_errors == 0) && aux_start_cuts == 0 &&
        $realtime >= start_window_from && $realtime <= start_window_until) begin
      aux_start_cuts++;
      note($sformatf("reserved link superframe %0d cut as the timebase starts", sf.count));
      return;
    end
    if ($realtime > framing_grace_until)
      check(sf.crc_ok && sf.order_ok && sf.code_errors == 0,
            $sformatf("reserved link superframe %0d framing", sf.count));
    check(!sf.data_valid && sf.zero_payload, $sformatf("reserved link superframe %0d is not idle", sf.count));
    // The count restarts once when the first released frame reaches the framer after the PPS.
    if ($realtime < pps_time + latency * SAMPLE_PERIOD_NS + 2.0e3) aux_last_count = -1;
    if (aux_last_count >= 0 && !beam_gaps_allowed)
      check(sf.count == wrap_count(longint'(aux_last_count) + SUPERFRAME_SAMPLES),
            $sformatf("reserved link count %0d follows %0d", sf.count, aux_last_count));
    aux_last_count = sf.count;
  endtask

  always @(posedge out_clk) if (aux_strobe && $realtime < link_checks_until) check_aux(aux_superframe);

  // CONFIGURATION
  int delay [ANTENNAS];
  int admit_mask;
  int commit_frame = -1;

  task automatic configure();
    logic [31:0] value;
    int          shadow;

    read_register(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h", value));

    for (int a = 0; a < ANTENNAS; a++) begin
      delay[a] = int'(param($sformatf("delay%0d", a)));
      write_register(antenna_register(a, ANTENNA_DELAY), 32'(delay[a]));
      write_register(antenna_register(a, ANTENNA_AN_SHIFT), 32'(param($sformatf("an_shift%0d", a))));
    end
    write_register(REG_BEAM_SHIFT, 32'(param("beam_shift")));

    // The vectors are in second 0 of the epoch, which the next PPS then starts.
    write_register(REG_EPOCH_SECOND, 32'h0);
    write_register(REG_INTEGRATION_LENGTH, 32'(param("integration_length")));
    write_register(REG_INTEGRATION_ANCHOR, 32'(param("integration_anchor")));
    admit_mask = int'(param("admit_mask"));
    write_register(REG_ADMIT_SET, 32'(admit_mask));
    write_register(REG_ADMIT_CLEAR, 32'(~admit_mask & 63));

    read_register(REG_COMMIT_STATUS, value);
    shadow = value[1] ? 0 : 1;
    load_weights(shadow);
    write_register(REG_COMMIT, 32'h1);
    read_register(REG_ERROR, value);
    check(value[ERROR_WEIGHT_REFUSED:ERROR_DP_ACCESS] == 0, $sformatf("ERROR after configuration %08h", value));
  endtask

  task automatic load_weights(input int bank);
    for (int a = 0; a < ANTENNAS; a++)
      for (int k = 0; k < 256; k++)
        write_register(WEIGHT_BASE + 18'(1024 * a + 256 * bank + k), 32'(weight_rows[1024 * a + 256 * bank + k]));
  endtask

  task automatic wait_commit(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      #1us;
      read_register(REG_COMMIT_STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    check(!value[0], $sformatf("%s: commit still pending after %0d us", what, polls));
    commit_frame = int'(value[27:8]);
    note($sformatf("%s: commit applied at frame %0d, active bank %0d", what, commit_frame, value[1]));
  endtask

  // LINK TRAINING AND PPS
  task automatic wait_links_trained(input int mask, input realtime limit);
    logic [31:0] value;
    int          trained;
    do begin
      #2us;
      trained = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        read_register(antenna_register(a, ANTENNA_LINK_STATUS), value);
        trained |= (value[2:0] == 3'b111) << a;
      end
    end while ((trained & mask) != mask && $realtime < limit);
    check((trained & mask) == mask, $sformatf("links trained %02h of %02h by %0t", trained, mask, limit));
  endtask

  task automatic send_pps(input realtime at);
    pps_time = at;
    start_window_from = at;
    start_window_until = at + START_WINDOW_NS;
    start_cuts = 0;
    aux_start_cuts = 0;
    for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b1;
    #(at - $realtime);
    pps = 1'b1;
    #2us;
    for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b0;
    pps = 1'b0;
  endtask

  // FAULT STATE
  localparam int NO_OFFSET = -1_000_000;
  localparam int NEVER = 1 << 30;
  int  disturbed_antenna = -1;               // integrations that its fault touches are checked by properties
  int  disturbed_from_frame = NEVER;
  int  disturbed_to_frame = NEVER;
  int  sure_invalid_frame = NEVER;

  // ANTENNA STATE
  task automatic read_link(input int antenna, output logic [31:0] status, output logic [31:0] events);
    read_register(antenna_register(antenna, ANTENNA_LINK_STATUS), status);
    read_register(antenna_register(antenna, ANTENNA_LINK_EVENTS), events);
  endtask

  task automatic wait_aligned(input int antenna, input realtime limit, output int aligned_count);
    logic [31:0] status;
    do begin
      #1us;
      read_register(antenna_register(antenna, ANTENNA_LINK_STATUS), status);
    end while (!status[LINK_ALIGNED] && $realtime < limit);
    aligned_count = count_now();
    check(status[LINK_ALIGNED], $sformatf("antenna %0d aligned again by %0t", antenna, limit));
  endtask

  // From the fault on, tags are compared by properties until the return narrows the window. sure_count is a
  // count by which the antenna has certainly been flagged, so the integration holding the first frame that reads
  // it must show the antenna invalid.
  task automatic start_fault(input int antenna, input int fault_count, input int sure_count, input string reason);
    disturbed_antenna = antenna;
    disturbed_from_frame = (fault_count + 129 + delay[antenna]) / FRAME - 1;
    disturbed_to_frame = NEVER;
    sure_invalid_frame = (sure_count + 129 + delay[antenna]) / FRAME + 1;
    exclude(fault_count - cascade + delay[antenna] - 2 * FRAME, NEVER, reason);
  endtask

  // Readmits an antenna once it is aligned again and excludes the tags that its absence touches
  task automatic recover_antenna(input int antenna, input int fault_count, input string reason);
    int          aligned_count;
    int          normal_frame;
    logic [31:0] value;
    wait_aligned(antenna, $realtime + 20ms, aligned_count);

    // The combiner takes frame m about 1,400 clocks after its last sample, so the clear is seen after that.
    wait_count(FRAME * (sure_invalid_frame + 1) + 3 * FRAME);
    read_register(REG_ADMIT, value);
    check(!value[antenna], $sformatf("antenna %0d admit cleared by the loss (ADMIT %08h)", antenna, value));
    write_register(REG_ADMIT_SET, 32'(1 << antenna));
    write_register(REG_COMMIT, 32'h0);
    wait_commit($sformatf("readmit antenna %0d", antenna));
    // The first frame with the antenna valid and admitted again, allowing for a refill of the whole delay line
    normal_frame = max((aligned_count + 129 + DELAY_DEPTH + cascade) / FRAME + 2, commit_frame + 1);
    disturbed_to_frame = normal_frame - 1;
    excluded_to[excluded_to.size() - 1] = FRAME * normal_frame - 129 + FRAME;
    note($sformatf("beam tags %0d to %0d compared by properties only (%s)", excluded_from[excluded_from.size() - 1],
                   excluded_to[excluded_to.size() - 1], reason));
  endtask

  function automatic int max(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // DUMPS
  // Each integration of stamps.txt is read after its last frame, in the order hold, stamp, data, stamp, release.
  int  xspec_entries = 0;                   // entries compared over the run
  int  xspec_limit = 1536;                   // entries read at most per dump (+xspec_limit)
  int  dumps_done = 0;
  bit  dumps_finished = 0;
  bit  dump_active = 0;
  int  hold_over_boundary = -1;              // integration held across the next boundary
  bit  dumps_enabled = 1;
  int  number_offset = NO_OFFSET;            // hardware integration number less the model's

  task automatic read_stamp(output logic [3:0][31:0] fields);
    logic [31:0] value;
    read_register(REG_STAMP_INTEGRATION, value);
    fields[0] = value;
    read_register(REG_STAMP_FIRST_FRAME, value);
    fields[1] = value;
    read_register(REG_STAMP_FRAMES, value);
    fields[2] = value;
    read_register(REG_STAMP_VALID, value);
    fields[3] = value;
  endtask

  function automatic logic [71:0] expected_entry(input int integration, input int antenna, input int channel);
    return xspec_expected[xspec_index(integration, antenna, channel)];
  endfunction

  task automatic dump(input int index);
    logic [3:0][31:0] stamp_before;
    logic [3:0][31:0] stamp_after;
    logic [31:0]      value;
    logic [3:0][31:0] words;
    logic [71:0]      expected;
    int               integration;
    int               boundary;
    int               antenna;
    int               channel;
    realtime          deadline;
    realtime          entry_time;
    realtime          started;

    integration = stamp(index, 0);
    if (disturbed_antenna >= 0 && stamp(index, 1) + stamp(index, 2) > disturbed_from_frame &&
        stamp(index, 1) <= disturbed_to_frame) begin
      disturbed_dump(index);
      return;
    end
    write_register(REG_DUMP, DUMP_HOLD);
    read_register(REG_DUMP_STATUS, value);
    check(value[0], $sformatf("integration %0d: DUMP_STATUS %08h not held", integration, value));
    read_stamp(stamp_before);
    check(stamp_before[3][31], $sformatf("integration %0d: stamp not valid", integration));
    if (number_offset == NO_OFFSET) begin
      number_offset = int'(stamp_before[0]) - integration;
      note($sformatf("stamp numbers run %0d ahead of the model's", number_offset));
    end
    check(stamp_before[0] == 32'(integration + number_offset) && stamp_before[1] == 32'(stamp(index, 1)) &&
          stamp_before[2] == 32'(stamp(index, 2)) && stamp_before[3][5:0] == 6'(stamp(index, 3)),
          $sformatf("integration %0d: stamp %0d %0d %0d %02h, model %0d %0d %0d %02h", integration,
                    stamp_before[0], stamp_before[1], stamp_before[2], stamp_before[3][5:0],
                    integration + number_offset, stamp(index, 1), stamp(index, 2), stamp(index, 3)));
    for (int a = 0; a < ANTENNAS; a++) begin
      read_register(REG_STAMP_READY_FRAMES + 18'(a), value);
      check(value == 32'(stamp(index, 4 + a)), $sformatf("integration %0d: ready frames of antenna %0d %0d, model %0d",
                                                        integration, a, value, stamp(index, 4 + a)));
    end

    // Entries are read while the bank is sure to stay idle: the next swap comes about 2.4 frames after the
    // next boundary, and one frame of that is kept in hand. Channels step by 37 from a start that moves
    // with the integration, so every channel is read over a long run.
    deadline = time_of_count(FRAME * (stamp(index, 1) + 2 * stamp(index, 2)) + FRAME);
    if (hold_over_boundary == integration) deadline = deadline + FRAME * SAMPLE_PERIOD_NS * stamp(index, 2);
    entry_time = 0.0;
    for (int n = 0; n < xspec_limit; n++) begin
      antenna = n % ANTENNAS;
      channel = (index * 101 + (n / ANTENNAS) * 37) % 256;
      if ($realtime + 1.5 * entry_time + 2.0e3 > deadline) break;
      started = $realtime;
      for (int j = 0; j < 4; j++) begin
        read_register(accumulator_word(antenna, channel, j), value);
        words[j] = value;
      end
      entry_time = $realtime - started;
      expected = expected_entry(integration, antenna, channel);
      xspec_entries++;
      check(words[0] == sign_extend_36(expected[71:36], 0) && words[1] == sign_extend_36(expected[71:36], 1) &&
            words[2] == sign_extend_36(expected[35:0], 0) && words[3] == sign_extend_36(expected[35:0], 1),
            $sformatf("integration %0d antenna %0d channel %0d: got %01h%08h %01h%08h, model %09h %09h",
                      integration, antenna, channel, words[1][3:0], words[0], words[3][3:0], words[2],
                      expected[71:36], expected[35:0]));
    end

    if (hold_over_boundary == integration) begin
      boundary = stamp(index, 1) + 2 * stamp(index, 2);
      note($sformatf("holding integration %0d over the boundary at frame %0d", integration, boundary));
      wait_count(FRAME * boundary + 4 * FRAME);
      for (int a = 0; a < ANTENNAS; a += 5) begin
        expected = expected_entry(integration, a, 0);
        read_register(accumulator_word(a, 0, 0), value);
        check(value == sign_extend_36(expected[71:36], 0),
              $sformatf("held integration %0d antenna %0d changed under the hold", integration, a));
      end
    end

    read_stamp(stamp_after);
    check(stamp_after == stamp_before, $sformatf("integration %0d: stamp changed during the dump", integration));
    write_register(REG_DUMP, DUMP_RELEASE);
    dumps_done++;
  endtask

  // An integration during a fault must show the antenna invalid and keep its frame schedule.
  task automatic disturbed_dump(input int index);
    logic [3:0][31:0] fields;
    logic [31:0]      value;
    write_register(REG_DUMP, DUMP_HOLD);
    read_register(REG_DUMP_STATUS, value);
    check(value[0], $sformatf("integration %0d: DUMP_STATUS %08h not held", stamp(index, 0), value));
    read_stamp(fields);
    check(fields[3][31] && fields[1] == 32'(stamp(index, 1)) && fields[2] == 32'(stamp(index, 2)) &&
          (fields[3][disturbed_antenna] == 0 || sure_invalid_frame < stamp(index, 1) ||
           sure_invalid_frame >= stamp(index, 1) + stamp(index, 2)),
          $sformatf("integration %0d during the fault of antenna %0d: stamp %0d %0d %0d %08h", stamp(index, 0),
                    disturbed_antenna, fields[0], fields[1], fields[2], fields[3]));
    write_register(REG_DUMP, DUMP_RELEASE);
    dumps_done++;
  endtask

  task automatic run_dumps();
    int          index = 0;
    int          last_frame;
    logic [31:0] value;
    while (index < stamp_count()) begin
      last_frame = stamp(index, 1) + stamp(index, 2) - 1;
      // the accumulators finish frame m about 1,400 clocks after its last sample
      wait_count(FRAME * (last_frame + 1) + 3 * FRAME);
      if (!dumps_enabled) break;
      dump_active = 1;
      dump(index);
      dump_active = 0;
      if (hold_over_boundary == stamp(index, 0)) begin
        read_register(REG_DUMP_STATUS, value);
        check(value[31:16] == 16'd1, $sformatf("one integration dropped while held, DUMP_STATUS %08h", value));
        index += 2;
      end else begin
        index++;
      end
    end
    dumps_finished = 1;
  endtask

  // RESETS
  // Each reset is raised between clock edges, released on its own clock, and followed by a register access
  // in the first cpu_clk cycle after the release.
  task automatic access_after_release(input string domain);
    logic [31:0] value;
    bus_access(1'b0, REG_ID, 32'h0, value, 1'b0);
    check(value == ID_VALUE, $sformatf("%s: ID in the first cycle after the release reads %08h", domain, value));
    bus_access(1'b0, REG_COMMIT_STATUS, 32'h0, value);
    bus_access(1'b0, REG_TIME, 32'h0, value);
  endtask

  // With with_output set, out_rst follows dp_rst as the shell makes it (interface.rst) and is released 1,024
  // out_clk cycles after it. Without, only dp_rst is raised, as the specification's reset table describes.
  task automatic pulse_dp_reset(input realtime length, input bit with_output);
    logic [31:0] value;
    #1.3ns;
    if (with_output) begin
      framing_grace_until = $realtime + length + 1.0e4;
      out_rst = 1'b1;
    end else begin
      idle_beam_from = $realtime + 2.4e3;
      idle_beam_until = 1.0e12;
      cut_window_until = $realtime + 4.0e3;
    end
    dp_rst = 1'b1;
    #(length);
    read_register(REG_TIME, value);
    check(value == 0, $sformatf("TIME during dp_rst reads %08h", value));
    read_register(REG_ERROR, value);
    check(value[ERROR_DP_ACCESS], "ERROR.dp_access set by a bridge access during dp_rst");
    write_register(REG_ERROR, 32'(1 << ERROR_DP_ACCESS));
    lock_bus();
    @(posedge dp_clk);
    dp_rst <= 1'b0;
    @(posedge cpu_clk);
    access_after_release("dp_rst");
    unlock_bus();
    if (with_output) begin
      repeat (1024) @(posedge out_clk);
      out_rst <= 1'b0;
    end
  endtask

  // The bus is taken before the reset, so that a dump in progress never lengthens it.
  task automatic pulse_out_reset(input realtime length);
    lock_bus();
    #0.7ns;
    framing_grace_until = $realtime + length + 1.0e4;
    out_rst = 1'b1;
    #(length);
    @(posedge out_clk);
    out_rst <= 1'b0;
    @(posedge cpu_clk);
    access_after_release("out_rst");
    unlock_bus();
  endtask

  task automatic pulse_cpu_reset(input realtime length);
    logic [31:0] value;
    int          acknowledged = 0;
    realtime     start;
    lock_bus();
    #2.1ns;
    cpu_rst = 1'b1;

    // A request during the reset must not be taken.
    @(posedge cpu_clk);
    bus_request <= 1'b1;
    bus_write <= 1'b0;
    bus_address <= REG_ID;
    start = $realtime;
    while ($realtime < start + length) begin
      @(posedge cpu_clk);
      if (bus_acknowledge) acknowledged++;
    end
    check(acknowledged == 0, $sformatf("cpu_rst: %0d acknowledges during the reset", acknowledged));
    bus_request <= 1'b0;
    @(posedge cpu_clk);
    cpu_rst <= 1'b0;
    access_after_release("cpu_rst");
    unlock_bus();
  endtask

  task automatic pulse_link_reset(input int antenna, input realtime length);
    logic [31:0] value;
    lock_bus();
    #3.3ns;
    link_reset_request[antenna] = 1'b1;
    #(length);
    link_reset_request[antenna] = 1'b0;
    wait (link_rst[antenna] == 1'b0);
    @(posedge cpu_clk);
    bus_access(1'b0, antenna_register(antenna, ANTENNA_LINK_STATUS), 32'h0, value, 1'b0);
    check(value[LINK_ALIGNED] == 0, $sformatf("link_rst[%0d]: LINK_STATUS in the first cycle after reads %08h",
                                               antenna, value));
    bus_access(1'b0, REG_ID, 32'h0, value);
    check(value == ID_VALUE, $sformatf("link_rst[%0d]: ID after the release reads %08h", antenna, value));
    unlock_bus();
  endtask

  // CASES
  // Every link clock is a few ppm off nominal, as separate oscillators are.
  function automatic int small_offset_ppm(input int antenna);
    case (antenna)
      0: return 3;
      1: return -7;
      2: return 11;
      3: return -2;
      4: return 6;
      default: return -9;
    endcase
  endfunction

  // Offsets of the digitizer clocks in ppm, both signs on every FIFO during the run
  function automatic int drift_ppm(input int antenna);
    case (antenna)
      0: return 100;
      1: return -100;
      2: return 60;
      3: return -60;
      4: return 25;
      default: return -5;
    endcase
  endfunction

  task automatic case_drift();
    eye_window = 1'b1;
    for (int a = 0; a < ANTENNAS; a++) offset_ppm[a] = drift_ppm(a);
    fork
      begin
        wait_count(first_count + beam_expected.size() / 2);
        for (int a = 0; a < ANTENNAS; a++) offset_ppm[a] = -drift_ppm(a);
        note("link clock offsets reversed");
      end
    join_none
  endtask

  task automatic case_errors();
    int          antenna = 2;
    int          fault_count = fault_time;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] events;
    wait_count(fault_count - 200);
    read_register(antenna_register(antenna, ANTENNA_CODE_ERRORS), errors_before);
    wait_count(fault_count);
    start_fault(antenna, fault_count, fault_count + 400, "bit errors");
    error_rate[antenna] = 20_000;
    note($sformatf("bit errors on antenna %0d", antenna));
    #8us;
    error_rate[antenna] = 0;
    read_register(antenna_register(antenna, ANTENNA_CODE_ERRORS), errors_after);
    check(errors_after[15:0] != errors_before[15:0], $sformatf("antenna %0d code errors counted (%0d to %0d)", antenna,
                                                 errors_before[15:0], errors_after[15:0]));
    read_register(antenna_register(antenna, ANTENNA_LINK_EVENTS), events);
    check(events[EVENT_LOCK_LOST], $sformatf("antenna %0d lock loss flagged, LINK_EVENTS %08h", antenna, events));
    for (int a = 0; a < ANTENNAS; a++) if (a != antenna) begin
      read_register(antenna_register(a, ANTENNA_CODE_ERRORS), errors_after);
      check(errors_after[15:0] == 0, $sformatf("antenna %0d has %0d code errors", a, errors_after[15:0]));
    end
    recover_antenna(antenna, fault_count, "bit errors");
  endtask

  task automatic case_stall();
    int          antenna = 5;
    int          fault_count = fault_time;
    logic [31:0] alignments_before;
    logic [31:0] value;
    read_register(antenna_register(antenna, ANTENNA_ALIGNMENTS), alignments_before);
    wait_count(fault_count);
    start_fault(antenna, fault_count, fault_count + 2 * SUPERFRAME_SAMPLES, "stall");
    stall[antenna] = 1'b1;
    note($sformatf("digitizer %0d sends idle superframes", antenna));
    #12us;
    stall[antenna] = 1'b0;
    read_register(antenna_register(antenna, ANTENNA_LINK_EVENTS), value);
    check(value[5], $sformatf("antenna %0d idle superframes flagged, LINK_EVENTS %08h", antenna, value));
    recover_antenna(antenna, fault_count, "stall");
    read_register(antenna_register(antenna, ANTENNA_ALIGNMENTS), value);
    // An idle superframe invalidates the antenna, which realigns once on the next data superframe.
    check(value == alignments_before + 1, $sformatf("antenna %0d realigned once after a stall (ALIGNMENTS %0d to %0d)",
                                                    antenna, alignments_before, value));
  endtask

  task automatic case_slip();
    int          antenna = 4;
    int          fault_count = fault_time;
    logic [31:0] events;
    wait_count(fault_count);
    start_fault(antenna, fault_count, fault_count + 2200, "slip");
    offset_ppm[antenna] = -50_000;
    note($sformatf("digitizer %0d runs 5%% slow", antenna));
    #60us;
    read_register(antenna_register(antenna, ANTENNA_LINK_EVENTS), events);
    check(events[EVENT_UNDERFLOW] || events[EVENT_COUNT_MISMATCH],
          $sformatf("antenna %0d slip flagged, LINK_EVENTS %08h", antenna, events));
    offset_ppm[antenna] = small_offset_ppm(antenna);
    resync[antenna] = 1'b1;
    #2us;
    resync[antenna] = 1'b0;
    note($sformatf("digitizer %0d locked again", antenna));
    recover_antenna(antenna, fault_count, "slip");
  endtask

  task automatic case_loss();
    int          antenna = 1;
    int          fault_count = fault_time;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] admit;
    wait_count(fault_count);
    start_fault(antenna, fault_count, fault_count + 100, "lost link");
    running[antenna] = 1'b0;
    note($sformatf("link %0d clock stopped", antenna));
    #20us;
    read_link(antenna, status, events);
    check(!status[LINK_ALIGNED], $sformatf("antenna %0d not aligned while its clock is stopped", antenna));
    read_register(REG_ADMIT, admit);
    check(admit[8 + antenna] == 0 && admit[5:0] == 6'(admit_mask & ~(1 << antenna)),
          $sformatf("antenna %0d out of the beam, ADMIT %08h", antenna, admit));
    running[antenna] = 1'b1;
    note($sformatf("link %0d clock back", antenna));
    recover_antenna(antenna, fault_count, "lost link");
  endtask

  // Every link stops and stays down. The beam must turn idle once no frame term of the synthesis history has a
  // member, and the idle superframes must go on.
  task automatic case_loss_all();
    int fault_count = fault_time;
    int longest = 0;
    wait_count(fault_count);
    beam_gaps_allowed = 1;
    dumps_enabled = 0;
    wait (!dump_active);
    for (int a = 0; a < ANTENNAS; a++) longest = max(longest, delay[a]);
    exclude(fault_count - cascade - 2 * FRAME, NEVER, "every link lost", 1);
    loss_bound = wrap_count(longint'(fault_count) + longest + 3 * FRAME);
    for (int a = 0; a < ANTENNAS; a++) running[a] = 1'b0;
    note($sformatf("every link clock stopped, the beam must be idle from tag %0d", loss_bound));
  endtask

  task automatic case_reset_link();
    int antenna = 3;
    int fault_count = fault_time;
    wait_count(fault_count);
    start_fault(antenna, fault_count, fault_count + 10, "link_rst");
    pulse_link_reset(antenna, 3us);
    recover_antenna(antenna, fault_count, "link_rst");
  endtask

  task automatic case_reset_cpu();
    logic [31:0] value;
    wait_count(fault_time);
    pulse_cpu_reset(2us);
    read_register(REG_COMMIT_STATUS, value);
    check(!value[0], $sformatf("cpu_rst: no commit fired by the reset, COMMIT_STATUS %08h", value));
    for (int a = 0; a < ANTENNAS; a++) begin
      read_register(antenna_register(a, ANTENNA_DELAY), value);
      check(value == 32'(delay[a]), $sformatf("cpu_rst: DELAY of antenna %0d reads %0d", a, value));
    end

    // Weights of the active bank are read back as well as seen in the beam.
    read_register(REG_COMMIT_STATUS, value);
    for (int a = 0; a < ANTENNAS; a++)
      for (int k = a; k < 256; k += 85) begin
        int row = 256 * value[1] + k;
        logic [31:0] weight;
        read_register(WEIGHT_BASE + 18'(1024 * a + row), weight);
        check(weight[17:0] == weight_rows[1024 * a + row],
              $sformatf("cpu_rst: weight of antenna %0d row %0d reads %05h, loaded %05h", a, row, weight[17:0],
                        weight_rows[1024 * a + row]));
      end
  endtask

  // One COMMIT changes the weights (bank 0), two coarse delays and the admit mask. It is written half a frame
  // before frame commit_frame, and the beam must match the model, which applies all three from that frame, in
  // every frame around it. The frame is chosen clear of the dumps, which hold the bus for several frames.
  task automatic case_commit_all();
    int          frame = int'(param("commit_frame"));
    int          mask = int'(param("commit_admit_mask"));
    logic [31:0] value;
    read_register(REG_COMMIT_STATUS, value);
    check(value[1] == 1'b1, $sformatf("bank 1 active before the commit, COMMIT_STATUS %08h", value));
    load_weights(0);
    for (int a = 0; a < ANTENNAS; a++)
      write_register(antenna_register(a, ANTENNA_DELAY), 32'(param($sformatf("commit_delay%0d", a))));
    write_register(REG_ADMIT_SET, 32'(mask));
    write_register(REG_ADMIT_CLEAR, 32'(~mask & 63));
    check(count_now() < FRAME * frame - FRAME / 2, $sformatf("commit registers written by count %0d, after frame %0d",
                                                           count_now(), frame));
    wait_count(FRAME * frame - FRAME / 2);
    write_register(REG_COMMIT, 32'h1);
    check(count_now() < FRAME * frame, $sformatf("COMMIT written by count %0d, after the start of frame %0d",
                                                 count_now(), frame));
    wait_commit("weights, delays and admit mask");
    check(commit_frame == frame, $sformatf("commit applied at frame %0d, the vectors apply it at %0d", commit_frame,
                                           frame));
    read_register(REG_ADMIT, value);
    check(value[5:0] == 6'(mask), $sformatf("ADMIT %08h after the commit, mask %02h", value, mask));
    for (int a = 0; a < ANTENNAS; a++) delay[a] = int'(param($sformatf("commit_delay%0d", a)));
    admit_mask = mask;
  endtask

  task automatic case_commit_reset();
    // three commits before the beam starts, so the bank select has toggled an odd number of times
    for (int n = 0; n < 2; n++) begin
      write_register(REG_COMMIT, 32'h1);
      wait_commit($sformatf("extra commit %0d", n + 1));
    end
    case_reset_cpu();
  endtask

  // Samples released from the reset until the framer's next superframe start after the release may be lost.
  task automatic case_reset_out();
    int first_lost;
    wait_count(fault_time + latency);
    beam_gaps_allowed = 1;
    first_lost = count_now() - latency - 2 * SUPERFRAME_SAMPLES;
    pulse_out_reset(3us);
    exclude(first_lost, count_now() - latency + 3 * SUPERFRAME_SAMPLES, "out_rst", 1);
  endtask

  task automatic case_reset_dp();
    logic [31:0] value;
    int          tag = fault_time;
    wait_count(tag + latency);
    beam_gaps_allowed = 1;
    dumps_enabled = 0;
    wait (!dump_active);
    pulse_dp_reset(3us, case_name == "reset_dp");

    // The next PPS starts the same second of the epoch again, and every digitizer counts from it.
    read_register(REG_EPOCH_SECOND, value);
    write_register(REG_EPOCH_SECOND, 32'(value[1:0]));
    replay_pass = 1;
    if (case_name == "reset_dp_alone") begin
      check(cut_superframes == 1, $sformatf("dp_rst alone cut %0d superframes, the specification allows one",
                                            cut_superframes));
      idle_beam_until = $realtime + 5us + 2.0e3;
      check(idle_during_reset > 0, $sformatf("%0d idle beam superframes during and after dp_rst", idle_during_reset));
    end
    send_pps($realtime + 5us);
    read_register(REG_TIME, value);
    check(value[31], $sformatf("dp_rst: time valid after the PPS, TIME %08h", value));
  endtask

  // Bridged reads with dp_rst raised at a point that steps across the whole access, then a read in the first
  // cpu_clk cycle after each release. A read must return a value that the register held around the reset, or
  // be refused with zero and ERROR.dp_access. out_rst follows dp_rst, as the shell makes it.
  localparam int READ_SWEEP_STEPS = 110;

  function automatic logic [17:0] sweep_address(input int step);
    return step % 2 == 0 ? antenna_register(0, ANTENNA_LINK_STATUS) : REG_ADMIT;
  endfunction

  task automatic case_reset_dp_read();
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] error;
    logic [31:0] first_error;
    logic [31:0] unused;
    logic [31:0] settled [2];
    logic [31:0] after;
    int          served = 0;
    int          refused = 0;
    int          first_refused = 0;
    wait_count(fault_time + latency);
    beam_gaps_allowed = 1;
    dumps_enabled = 0;
    wait (!dump_active);
    for (int i = 0; i < 2; i++) read_register(sweep_address(i), settled[i]);
    check(settled[0] != 0 && settled[1] != 0, $sformatf("LINK_STATUS %08h and ADMIT %08h before the sweep",
                                                        settled[0], settled[1]));
    lock_bus();
    framing_grace_until = 1.0e12;
    out_rst = 1'b1;
    for (int step = 0; step < READ_SWEEP_STEPS; step++) begin
      @(posedge cpu_clk);
      fork
        bus_access(1'b0, sweep_address(step), 32'h0, value, 1'b0);
        begin
          #(0.3ns + step * 1.9ns);
          dp_rst = 1'b1;
        end
      join
      #40ns;
      bus_access(1'b0, REG_ERROR, 32'h0, error);
      bus_access(1'b1, REG_ERROR, 32'(1 << ERROR_DP_ACCESS), unused);
      @(posedge dp_clk);
      dp_rst <= 1'b0;
      @(posedge cpu_clk);
      bus_access(1'b0, sweep_address(step + 1), 32'h0, first_value, 1'b0);
      bus_access(1'b0, REG_ERROR, 32'h0, first_error);
      #150ns;
      bus_access(1'b0, sweep_address(step), 32'h0, after);
      if (error[ERROR_DP_ACCESS]) refused++;
      else served++;
      check(error[ERROR_DP_ACCESS] ? value == 0 : value == settled[step % 2] || value == after,
            $sformatf("read of 0x%05h with dp_rst %.1f ns after the request: %08h, ERROR %08h, held %08h and %08h",
                      sweep_address(step), 0.3 + step * 1.9, value, error, settled[step % 2], after));
      if (first_error[ERROR_DP_ACCESS]) first_refused++;
      check(first_error[ERROR_DP_ACCESS] ? first_value == 0 : first_value != 0,
            $sformatf("read of 0x%05h in the first cycle after dp_rst: %08h, ERROR %08h", sweep_address(step + 1),
                      first_value, first_error));
      settled[step % 2] = after;
      bus_access(1'b1, REG_ERROR, 32'(1 << ERROR_DP_ACCESS), unused);
    end
    note($sformatf("dp_rst sweep: %0d reads served, %0d refused, %0d first-cycle reads refused", served, refused,
                   first_refused));
    check(served > 0 && refused > 0, $sformatf("dp_rst sweep: %0d served and %0d refused, both expected", served,
                                               refused));
    repeat (1024) @(posedge out_clk);
    out_rst <= 1'b0;
    unlock_bus();
    wait (!core_out_rst);
    framing_grace_until = $realtime + 1.0e4;

    read_register(REG_EPOCH_SECOND, value);
    write_register(REG_EPOCH_SECOND, 32'(value[1:0]));
    replay_pass = 1;
    send_pps($realtime + 5us);
    read_register(REG_TIME, value);
    check(value[31], $sformatf("dp_rst sweep: time valid after the PPS, TIME %08h", value));
  endtask

  // SWAP COMMITS ACROSS dp_rst
  // The register block's frame_stb is recorded by dp_clk edge, so that a reset can be placed a given number
  // of clocks from the one in which a commit is applied. Edge n is the edge at which dp_edges reads n.
  localparam int EPOCH_FRAMES = fsc_pkg::FRAMES_PER_EPOCH;

  longint dp_edges = 0;
  longint applied_edge = -1;                  // last edge at which the register block saw frame_stb
  int     applied_frame = -1;

  always @(posedge dp_clk) dp_edges <= dp_edges + 1;

  // The netlist keeps none of the signals that these cases watch, so they are built for the RTL only.
`ifndef NETLIST
  always @(posedge dp_clk)
    if (dut.u_register_block.frame_stb) begin
      applied_edge <= dp_edges;
      applied_frame <= int'(dut.u_register_block.frame);
    end

  task automatic wait_edge(input longint edge_number);
    while (dp_edges < edge_number) @(posedge dp_clk);
  endtask

  // Both shell resets are raised between dp_clk edges and dp_rst is released on dp_clk, followed by an
  // access in the first cpu_clk cycle after the release.
  task automatic raise_dp_reset(input realtime length);
    framing_grace_until = $realtime + length + 2.0e4;
    out_rst = 1'b1;
    dp_rst = 1'b1;
    #(length);
    lock_bus();
    @(posedge dp_clk);
    dp_rst <= 1'b0;
    @(posedge cpu_clk);
    access_after_release("dp_rst");
    unlock_bus();
    repeat (1024) @(posedge out_clk);
    out_rst <= 1'b0;
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR, 32'hFF);
  endtask

  task automatic check_no_refusal(input string what);
    logic [31:0] value;
    read_register(REG_ERROR, value);
    check(!value[ERROR_WEIGHT_REFUSED] && !value[ERROR_COMMIT_REFUSED], $sformatf("%s: ERROR %08h", what, value));
  endtask

  // A few rows of the shadow bank, written again with the values that the vectors give them
  task automatic write_shadow_rows(input int bank);
    for (int a = 0; a < ANTENNAS; a += 2)
      for (int k = a; k < 256; k += 97)
        write_register(WEIGHT_BASE + 18'(1024 * a + 256 * bank + k), 32'(weight_rows[1024 * a + 256 * bank + k]));
  endtask

  // The second of the vectors starts again at the next PPS, and COMMIT_STATUS is polled from then until pending
  // falls. A commit applied before the reset must take effect in the first combined frame after the restart. One
  // that waited through the reset is applied at the first frame_stb after it, frame f of COMMIT_STATUS, and
  // takes effect in the first combined frame numbered f or later. Pending must fall in that frame, with the
  // other bank active.
  task automatic restart_with_swap(input string what, input int bank_before, input bit applied_before);
    logic [31:0] value;
    realtime     restart_at;
    realtime     cleared_at = 0.0;
    realtime     polled_at;
    realtime     combined_at [$];
    int          combined_frame [$];
    int          expected = -1;
    int          applied;
    string       frames = "";
    write_register(REG_EPOCH_SECOND, 32'h0);
    restart_at = $realtime + 5us;
    fork
      while ($realtime < restart_at + 150us && (cleared_at == 0.0 || $realtime < cleared_at + 10us)) begin
        @(posedge dp_clk);
        if ($realtime > restart_at && dut.cb_valid && dut.cb_channel == 8'd0) begin
          combined_at.push_back($realtime);
          combined_frame.push_back(int'(dut.cb_frame));
        end
      end
      begin
        do begin
          read_register(REG_COMMIT_STATUS, value);
          polled_at = $realtime;
        end while (value[0] && polled_at < restart_at + 150us);
        if (!value[0]) cleared_at = polled_at;
      end
      begin
        replay_pass = 1;
        send_pps(restart_at);
      end
    join
    applied = int'(value[27:8]);
    foreach (combined_frame[i])
      if (expected < 0 && (applied_before ||
                           (combined_frame[i] - applied + EPOCH_FRAMES) % EPOCH_FRAMES < EPOCH_FRAMES / 2))
        expected = i;
    foreach (combined_frame[i]) if (i < 3) frames = {frames, $sformatf(" %0d", combined_frame[i])};
    note($sformatf("%s: combined frames%s after the restart at %0t, pending cleared at %0t, COMMIT_STATUS %08h",
                   what, frames, restart_at, cleared_at, value));
    check(!value[0], $sformatf("%s: commit still pending 150 us after the restart, COMMIT_STATUS %08h", what, value));
    check(expected >= 0, $sformatf("%s: no combined frame of the commit (frame %0d) within 150 us of the restart",
                                   what, applied));
    if (!value[0] && expected >= 0)
      check(cleared_at >= combined_at[expected] - 0.2e3 &&
            cleared_at <= combined_at[expected] + FRAME * SAMPLE_PERIOD_NS,
            $sformatf("%s: pending cleared at %0t, combined frame %0d starts at %0t", what, cleared_at,
                      combined_frame[expected], combined_at[expected]));
    check(value[1] != 1'(bank_before), $sformatf("%s: bank %0d active after the swap, %0d before", what, value[1],
                                                 bank_before));
  endtask

  // A later swap COMMIT with weight writes must be accepted and applied.
  task automatic swap_commit(input string what);
    logic [31:0] value;
    clear_errors();
    read_register(REG_COMMIT_STATUS, value);
    write_shadow_rows(1 - int'(value[1]));
    write_register(REG_COMMIT, 32'h1);
    check_no_refusal(what);
    wait_commit(what);
  endtask

  // A swap COMMIT is applied at frame f and dp_rst is raised from three clocks before the clock in which the
  // register block drives weight_swap to three after it. Both banks hold the same weights, so the replayed
  // second must match the vectors whatever bank serves it. The clock of weight_swap is left to the end, so
  // that a swap lost there does not hide the others.
  task automatic case_swap_reset();
    int          offsets [7] = '{-3, -2, -1, 1, 2, 3, 0};
    int          frame;
    int          bank_before;
    longint      swap_edge;
    logic [31:0] value;
    string       what;
    dumps_enabled = 0;
    wait (!dump_active);
    wait_count(fault_time + latency);
    beam_gaps_allowed = 1;
    foreach (offsets[i]) begin
      what = $sformatf("dp_rst %0d clocks from weight_swap", offsets[i]);
      clear_errors();
      read_register(REG_COMMIT_STATUS, value);
      bank_before = int'(value[1]);
      write_shadow_rows(1 - bank_before);
      frame = count_now() / FRAME + 2;
      wait_count(FRAME * frame - FRAME / 2);
      write_register(REG_COMMIT, 32'h1);
      check_no_refusal({what, ", the COMMIT"});
      check(applied_frame == frame - 1, $sformatf("%s: COMMIT for frame %0d written in frame %0d", what, frame,
                                                 applied_frame));

      // weight_swap is high from edge swap_edge, and the weight table takes it at the next edge.
      swap_edge = applied_edge + 3 * FRAME;
      wait_edge(swap_edge + offsets[i]);
      #1.3ns;
      if (offsets[i] == 0) check(dut.weight_swap === 1'b1, $sformatf("%s: weight_swap low at dp_rst", what));
      raise_dp_reset(3us);
      restart_with_swap(what, bank_before, offsets[i] >= 0);
      swap_commit({what, ", the next swap"});
    end
  endtask

  // A swap COMMIT with new weights and an admit change is applied at frame f. dp_rst rises 15 clocks later and
  // is held over two PPS edges, and the second restarts at frame 0, well before f. The vectors hold the beam of
  // the new weights and mask, which the replay must match from its first frame.
  task automatic case_swap_hold();
    int          frame = 60;
    int          mask = int'(param("commit_admit_mask"));
    logic [31:0] value;
    replay_only = 1;
    beam_gaps_allowed = 1;
    dumps_enabled = 0;
    wait (!dump_active);
    read_register(REG_COMMIT_STATUS, value);
    check(value[1] == 1'b1, $sformatf("bank 1 active before the swap, COMMIT_STATUS %08h", value));
    load_weights(0);
    write_register(REG_ADMIT_SET, 32'(mask));
    write_register(REG_ADMIT_CLEAR, 32'(~mask & 63));
    check(count_now() < FRAME * frame - FRAME / 2, $sformatf("swap registers written by count %0d, after frame %0d",
                                                           count_now(), frame));
    clear_errors();
    wait_count(FRAME * frame - FRAME / 2);
    write_register(REG_COMMIT, 32'h1);
    check_no_refusal("swap COMMIT");

    wait (applied_frame == frame);
    wait_edge(applied_edge + 15);
    #1.3ns;
    fork
      begin
        pps_pulse($realtime + 10us);
        pps_pulse($realtime + 10us);
      end
      raise_dp_reset(30us);
    join
    restart_with_swap("dp_rst held over two PPS edges", 1, 1);
    read_register(REG_ADMIT, value);
    check(value[5:0] == 6'(mask), $sformatf("ADMIT %08h after the restart, mask %02h", value, mask));
    admit_mask = mask;
  endtask
`endif

  // ADMIT_LOST
  // Antenna 4 is fitted but not admitted in these vectors and antenna 1 is admitted. Both links are stopped
  // and stay down, so no further fall can change their bits while the clears are checked. The case forces a
  // signal inside the core and is built for the RTL only.
`ifndef NETLIST
  localparam int LOST_IDLE = 4;
  localparam int LOST_MEMBER = 1;

  task automatic check_admit_lost(input logic [5:0] expected, input string when);
    logic [31:0] value;
    read_register(REG_ADMIT_LOST, value);
    check(value == 32'(expected), $sformatf("ADMIT_LOST %08h %s, expected %02h", value, when, expected));
  endtask

  task automatic wait_invalid(input int mask);
    logic [31:0] admit;
    realtime     limit = $realtime + 100us;
    do begin
      #1us;
      read_register(REG_ADMIT, admit);
    end while ((admit[13:8] & 6'(mask)) != 0 && $realtime < limit);
    check((admit[13:8] & 6'(mask)) == 0, $sformatf("valid_i of %02h low within 100 us, ADMIT %08h", mask, admit));
  endtask

  // The clear of antenna 4 is written while the register block's admit_drop input is forced for that antenna
  // in the same dp_clk cycle, as a fall coinciding with the clear would raise it. The antenna is out of the beam
  // and its link is down, so the pulse changes nothing else. It is forced low for one more cycle before the
  // release, because Verilator can keep a released signal at its forced value until the driver assigns it
  // again, which would lengthen the pulse to two cycles.
  task automatic clear_with_fall();
    bit placed = 0;
    fork
      begin
        for (int n = 0; n < 4000 && !placed; n++) begin
          @(negedge dp_clk);
          if (dut.u_register_block.dp_local_write && dut.u_register_block.bridge_address_meta[7:0] == 8'h1D) begin
            force dut.u_register_block.admit_drop = 6'(1 << LOST_IDLE);
            placed = 1;
            @(negedge dp_clk);
            force dut.u_register_block.admit_drop = '0;
            @(negedge dp_clk);
            release dut.u_register_block.admit_drop;
          end
        end
      end
      write_register(REG_ADMIT_LOST, 32'(1 << LOST_IDLE));
    join
    check(placed, "ADMIT_LOST clear seen in the register block");
    check_admit_lost(6'(1 << LOST_IDLE | 1 << LOST_MEMBER), "after a clear in the clock of a fall");
  endtask

  task automatic case_admit_lost();
    logic [31:0] value;
    wait_count(fault_time);
    dumps_enabled = 0;
    wait (!dump_active);
    read_register(REG_ADMIT, value);
    check(value[13:8] == 6'h3F && value[5:0] == 6'(admit_mask),
          $sformatf("every antenna valid before the losses, ADMIT %08h", value));
    check_admit_lost(6'h00, "after configuration");

    // loss of an antenna out of the beam, then of a member
    running[LOST_IDLE] = 1'b0;
    note($sformatf("link %0d clock stopped", LOST_IDLE));
    wait_invalid(1 << LOST_IDLE);
    check_admit_lost(6'(1 << LOST_IDLE), "after the loss of an antenna out of the beam");
    start_fault(LOST_MEMBER, count_now(), count_now() + 100, "lost link");
    running[LOST_MEMBER] = 1'b0;
    note($sformatf("link %0d clock stopped", LOST_MEMBER));
    wait_invalid(1 << LOST_MEMBER);
    read_register(REG_ADMIT, value);
    check(!value[LOST_MEMBER], $sformatf("antenna %0d out of the beam after its loss, ADMIT %08h", LOST_MEMBER, value));
    check_admit_lost(6'(1 << LOST_IDLE | 1 << LOST_MEMBER), "after the loss of a member");

    // clears
    clear_with_fall();
    write_register(REG_ADMIT_LOST, 32'(1 << LOST_IDLE));
    check_admit_lost(6'(1 << LOST_MEMBER), "after a clear of antenna 4");
    write_register(REG_ADMIT_LOST, 32'h21);
    check_admit_lost(6'(1 << LOST_MEMBER), "after a clear of bits that were not set");
  endtask

  // Every link is stopped once the beam is over, and the mask must then come through a dp_rst unchanged
  task automatic admit_lost_reset();
    logic [31:0] held;
    logic [31:0] value;
    link_checks_until = $realtime;
    beam_gaps_allowed = 1;
    for (int a = 0; a < ANTENNAS; a++) running[a] = 1'b0;
    wait_invalid(63);
    read_register(REG_ADMIT_LOST, held);
    note($sformatf("every link stopped, ADMIT_LOST %08h before dp_rst", held));
    check(held[LOST_MEMBER] && held[31:6] == 0, $sformatf("ADMIT_LOST %08h before dp_rst", held));
    raise_dp_reset(3us);
    read_register(REG_ADMIT_LOST, value);
    check(value == held, $sformatf("ADMIT_LOST %08h after dp_rst, %08h before", value, held));
    write_register(REG_ADMIT_LOST, 32'h3F);
    check_admit_lost(6'h00, "after a clear of every bit");
  endtask
`endif

  // CORNER TURN DROPS
  // Every run fails on a dropped frame unless the case provokes one.
  int drops_seen = 0;
  int drops_expected = 0;

  // The netlist has no corner turn to look into, so its smoke run relies on FRAME_DROPS alone.
`ifndef NETLIST
  always @(posedge dp_clk)
    if (dut.u_corner_turn.frame_dropped) begin
      drops_seen++;
      if (drops_seen > drops_expected) check(0, "the corner turn dropped a frame");
    end
`endif

  // A completion is forced while a frame is being read, which must be counted in FRAME_DROPS and leave the
  // beam exact, because the read in progress goes on.
  task automatic case_drop();
    logic [31:0] value;
`ifdef NETLIST
    $fatal(1, "the drop case forces signals inside the corner turn and runs on the RTL only");
`else
    wait_count(fault_time);
    read_register(REG_FRAME_DROPS, value);
    check(value == 0, $sformatf("FRAME_DROPS %08h before any drop", value));
    wait (dut.u_corner_turn.reading && dut.u_corner_turn.read_channel == 8'd100);
    @(negedge dp_clk);
    drops_expected = 1;
    dut.u_corner_turn.completion_check = 1'b0;
    force dut.u_corner_turn.frame_done = 1'b1;
    @(negedge dp_clk);
    force dut.u_corner_turn.frame_done = 1'b0;
    @(negedge dp_clk);
    release dut.u_corner_turn.frame_done;
    @(negedge dp_clk);
    dut.u_corner_turn.completion_check = 1'b1;
    #1us;
    read_register(REG_FRAME_DROPS, value);
    check(value == 1 && drops_seen == 1, $sformatf("FRAME_DROPS %08h, %0d drops seen, after one forced drop", value,
                                                   drops_seen));
`endif
  endtask

  task automatic case_hold();
    hold_over_boundary = stamp(0, 0);
  endtask

  // SHELL, KEYS AND KEPT REGISTERS
  localparam longint WATCHDOG_CYCLES = 60_000_000;
  localparam int     SECOND_SAMPLES = 40_000_000;

  // Access raised in the cycle of the call, with the cpu_clk cycles taken to the acknowledge
  task automatic timed_access(input bit write, input logic [17:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int cycles);
    longint start = cpu_cycles;
    bus_access(write, address, data, read_data, 1'b0);
    cycles = int'(cpu_cycles - start);
  endtask

  task automatic wait_shell(input int cycles);
    repeat (cycles) @(posedge cpu_clk);
  endtask

  function automatic logic [5:0] status_shell_bits(input logic [31:0] status);
    return {status[STATUS_FLASH_BUSY], status[STATUS_PHY_LINK], status[STATUS_ETH_TX_RST], status[STATUS_ETH_RX_RST],
            status[STATUS_PLL1_LOCKED], status[STATUS_PLL0_LOCKED]};
  endfunction

  // Unlisted words of each block read as zero, those behind the bridge too.
  task automatic check_unlisted();
    logic [17:0] addresses [6] = '{18'h00008, 18'h0001D, 18'h0010C, 18'h0015F, 18'h00202, 18'h002FF};
    logic [31:0] value;
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
      check(value == 0, $sformatf("unlisted word 0x%05h reads %08h", addresses[i], value));
    end
  endtask

  // Each shell level alone, then PLL 0 loss seen in ERROR
  task automatic walk_shell_status();
    logic [31:0] value;
    read_register(REG_ERROR, value);
    check(value[ERROR_PLL0_LOST] == 0, $sformatf("ERROR %08h shows a PLL 0 loss before any", value));
    for (int i = 0; i < 6; i++) begin
      shell_status = SHELL_NORMAL ^ (6'd1 << i);
      wait_shell(8);
      read_register(REG_STATUS, value);
      check(status_shell_bits(value) == shell_status && value[STATUS_TIME_VALID] && !value[STATUS_DP_RST] &&
            !value[STATUS_OUT_RST] && value[13:8] == 0,
            $sformatf("shell_status %06b reads STATUS %08h", shell_status, value));
      shell_status = SHELL_NORMAL;
      wait_shell(8);
    end
    read_register(REG_STATUS, value);
    check(status_shell_bits(value) == SHELL_NORMAL, $sformatf("STATUS %08h after the shell walk", value));
    read_register(REG_ERROR, value);
    check(value[ERROR_PLL0_LOST], $sformatf("ERROR %08h after PLL 0 lost its lock", value));
    write_register(REG_ERROR, 32'(1 << ERROR_PLL0_LOST));
    read_register(REG_ERROR, value);
    check(value[ERROR_PLL0_LOST] == 0, $sformatf("ERROR %08h after pll0_lost was cleared", value));
  endtask

  // Delay registers are whole signed words. Phase registers hold 16 bits and are written with the upper half set.
  function automatic bit phase_register(input int offset);
    return offset == ANTENNA_NOMINAL_PHASE || offset == ANTENNA_OFFSET_PHASE;
  endfunction

  function automatic logic [31:0] nominal_pattern(input int antenna, input int offset, input int variant);
    return 32'hA5C3_2468 ^ (32'(antenna) * 32'h0842_1085) ^ (32'(offset) * 32'h1111_0101) ^
           (32'(variant) * 32'h0001_3579);
  endfunction

  task automatic write_nominal_offsets(input int variant);
    logic [31:0] pattern;
    for (int a = 0; a < ANTENNAS; a++)
      for (int offset = ANTENNA_NOMINAL_DELAY; offset <= ANTENNA_OFFSET_PHASE; offset++) begin
        pattern = nominal_pattern(a, offset, variant);
        write_register(antenna_register(a, offset), phase_register(offset) ? {16'hFFFF, pattern[15:0]} : pattern);
      end
  endtask

  task automatic check_nominal_offsets(input int variant, input string when);
    logic [31:0] value;
    logic [31:0] pattern;
    for (int a = 0; a < ANTENNAS; a++)
      for (int offset = ANTENNA_NOMINAL_DELAY; offset <= ANTENNA_OFFSET_PHASE; offset++) begin
        pattern = nominal_pattern(a, offset, variant);
        if (phase_register(offset)) pattern[31:16] = 16'h0;
        read_register(antenna_register(a, offset), value);
        check(value == pattern, $sformatf("%s: antenna %0d register %0d reads %08h, expected %08h", when, a, offset,
                                          value, pattern));
      end
  endtask

  // The Ethernet bits alone, then every bit outside the register's fields
  task automatic check_reset_control_ethernet();
    logic [31:0] value;
    for (int e = CONTROL_ETH_RX; e <= CONTROL_ETH_TX; e++) begin
      lock_bus();
      bus_access(1'b1, REG_RESET_CONTROL, 32'(1 << e), value);
      wait_shell(4);
      check(reset_control == 14'(1 << e),
            $sformatf("RESET_CONTROL bit %0d drives reset_control %04h", e, reset_control));
      bus_access(1'b0, REG_RESET_CONTROL, 32'h0, value);
      check(value == 32'(1 << e), $sformatf("RESET_CONTROL reads %08h after bit %0d was set", value, e));
      wait_shell(8);
      bus_access(1'b0, REG_STATUS, 32'h0, value);
      check(value[STATUS_ETH_RX_RST + e - CONTROL_ETH_RX] && value[STATUS_TIME_VALID],
            $sformatf("STATUS %08h while RESET_CONTROL bit %0d is set", value, e));
      bus_access(1'b1, REG_RESET_CONTROL, 32'h0, value);
      wait_shell(4);
      check(reset_control == 0, $sformatf("reset_control %04h after RESET_CONTROL was cleared", reset_control));
      wait (!shell_status[2 + e - CONTROL_ETH_RX]);
      @(posedge cpu_clk);
      access_after_release(e == CONTROL_ETH_RX ? "eth_rx_rst" : "eth_tx_rst");
      wait_shell(8);
      bus_access(1'b0, REG_STATUS, 32'h0, value);
      check(status_shell_bits(value) == SHELL_NORMAL, $sformatf("STATUS %08h after the Ethernet reset", value));
      unlock_bus();
    end
    write_register(REG_RESET_CONTROL, ~RESET_CONTROL_BITS);
    read_register(REG_RESET_CONTROL, value);
    check(value == 0 && reset_control == 0, $sformatf("RESET_CONTROL reads %08h, port %04h, after a write of %08h",
                                                      value, reset_control, ~RESET_CONTROL_BITS));
  endtask

  // Wrong keys, and every write-only register reading zero
  task automatic check_wrong_keys();
    logic [31:0] value;
    int          cpu_before = cpu_requests;
    int          boot_before = boot_requests;
    logic [17:0] write_only [3] = '{REG_CPU_RESET, REG_WATCHDOG, REG_BOOT};
    write_register(REG_CPU_RESET, CPU_RESET_KEY ^ 32'h1);
    write_register(REG_CPU_RESET, BOOT_KEY);
    write_register(REG_BOOT, BOOT_KEY ^ 32'h8000_0000);
    write_register(REG_BOOT, CPU_RESET_KEY);
    wait_shell(100);
    check(cpu_requests == cpu_before && boot_requests == boot_before && !cpu_reset_request && !boot_request,
          $sformatf("wrong keys raised %0d CPU reset and %0d boot requests", cpu_requests - cpu_before,
                    boot_requests - boot_before));
    foreach (write_only[i]) begin
      read_register(write_only[i], value);
      check(value == 0, $sformatf("write-only register 0x%05h reads %08h", write_only[i], value));
    end
  endtask

  // A request is raised during the reset and must not be taken, then the first cycle after is used.
  task automatic cpu_reset_by_key();
    logic [31:0] value;
    int          requests_before = cpu_requests;
    int          acknowledged = 0;
    longint      key_cycle;
    lock_bus();
    key_cycle = cpu_cycles;
    bus_access(1'b1, REG_CPU_RESET, CPU_RESET_KEY, value);
    for (int waited = 0; waited < 64 && !core_cpu_rst; waited++) @(posedge cpu_clk);
    check(cpu_requests == requests_before + 1 && core_cpu_rst,
          $sformatf("CPU_RESET key: %0d requests, cpu_rst %0d", cpu_requests - requests_before, core_cpu_rst));
    note($sformatf("CPU_RESET key: cpu_reset_request %0d cpu_clk cycles after the write began",
                   cpu_request_cycle - key_cycle));
    bus_request <= 1'b1;
    bus_write <= 1'b0;
    bus_address <= REG_ID;
    wait_shell(4);
    check(reset_control == 0, $sformatf("reset_control %04h during cpu_rst", reset_control));
    for (int waited = 0; waited < 4096 && cpu_reset_request; waited++) begin
      @(posedge cpu_clk);
      if (bus_acknowledge) acknowledged++;
    end
    check(!cpu_reset_request, "cpu_reset_request falls again during cpu_rst");
    bus_request <= 1'b0;
    while (core_cpu_rst) begin
      @(posedge cpu_clk);
      if (bus_acknowledge) acknowledged++;
    end
    check(acknowledged == 0, $sformatf("CPU_RESET key: %0d acknowledges during cpu_rst", acknowledged));
    @(posedge cpu_clk);
    access_after_release("cpu_rst from CPU_RESET");
    unlock_bus();
    read_register(REG_RESET_CONTROL, value);
    check(value == 0 && reset_control == 0, $sformatf("RESET_CONTROL %08h, port %04h after cpu_rst", value,
                                                      reset_control));
    read_register(REG_ERROR, value);
    check(value[ERROR_WATCHDOG] == 0, $sformatf("ERROR %08h shows a watchdog expiry after CPU_RESET", value));
  endtask

  // The watchdog is armed and restarted here, and the run ends long before it could expire.
  task automatic case_keys();
    check_unlisted();
    walk_shell_status();
    write_nominal_offsets(0);
    check_nominal_offsets(0, "written");
    check_reset_control_ethernet();
    write_register(REG_WATCHDOG, 32'h0);
    check_wrong_keys();
    write_register(REG_WATCHDOG, 32'h1);
  endtask

  // The CPU reset comes between dumps, so that no hold is cut and the beam runs on through it.
  task automatic case_cpu_key();
    logic [31:0] value;
    write_nominal_offsets(2);
    wait_count(fault_time);
    write_register(REG_RESET_CONTROL, 32'(1 << CONTROL_ETH_RX));
    wait (dump_active);
    wait (!dump_active);
    cpu_reset_by_key();
    check_nominal_offsets(2, "after cpu_rst");
    for (int a = 0; a < ANTENNAS; a++) begin
      read_register(antenna_register(a, ANTENNA_DELAY), value);
      check(value == 32'(delay[a]), $sformatf("cpu_rst: DELAY of antenna %0d reads %0d", a, value));
    end
  endtask

  // The key is written last because it reloads the device.
  task automatic boot_key();
    logic [31:0] value;
    int          boot_before = boot_requests;
    lock_bus();
    bus_access(1'b1, REG_BOOT, BOOT_KEY, value);
    for (int waited = 0; waited < 16 && !boot_request; waited++) @(posedge cpu_clk);
    check(boot_request && boot_requests == boot_before + 1, "BOOT key raises boot_request");
    wait_shell(1000);
    check(boot_request, "boot_request held until the device reloads");
    unlock_bus();
  endtask

  task automatic boot_refused();
    logic [31:0] value;
    shell_status[5] = 1'b1;
    wait_shell(8);
    write_register(REG_BOOT, BOOT_KEY);
    wait_shell(64);
    read_register(REG_ERROR, value);
    check(boot_requests == 0 && !boot_request && value[ERROR_FLASH_REFUSED],
          $sformatf("BOOT with the flash busy: %0d boot requests, ERROR %08h", boot_requests, value));
    shell_status[5] = 1'b0;
  endtask

  // CPU reset and boot requests that each case raises
  function automatic int expected_cpu_requests();
    return case_name == "cpu_key" || case_name == "second" ? 1 : 0;
  endfunction

  function automatic int expected_boot_requests();
    return case_name == "keys" ? 1 : 0;
  endfunction

  // RESET_CONTROL AS THE RESET SOURCE
  // A refused bridge access answers at once with zero and sets ERROR.dp_access, which is then cleared.
  task automatic refused_access(input bit write, input logic [17:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [31:0] error;
    int          cycles;
    @(posedge cpu_clk);
    timed_access(write, address, data, value, cycles);
    bus_access(1'b0, REG_ERROR, 32'h0, error);
    check(cycles <= 5 && (write || value == 0) && error[ERROR_DP_ACCESS],
          $sformatf("%s of 0x%05h during dp_rst: %0d cycles, read %08h, ERROR %08h", write ? "write" : "read",
                    address, cycles, value, error));
    bus_access(1'b1, REG_ERROR, 32'(1 << ERROR_DP_ACCESS), value);
  endtask

  task automatic case_control_dp();
    logic [31:0] value;
    logic [31:0] stamp_before;
    logic [31:0] entry_before;
    logic [31:0] first_value;
    int          integration_frames = int'(param("integration_length"));
    int          anchor = int'(param("integration_anchor"));
    int          start_frame;

    // Five frames into an integration, well clear of its bank swap
    wait_count(fault_time + latency);
    beam_gaps_allowed = 1;
    dumps_enabled = 0;
    wait (!dump_active);
    write_nominal_offsets(1);
    start_frame = anchor + integration_frames * ((count_now() / FRAME - anchor) / integration_frames + 1) + 5;
    wait_count(FRAME * start_frame);

    lock_bus();
    bus_access(1'b0, REG_STAMP_INTEGRATION, 32'h0, stamp_before);
    bus_access(1'b0, accumulator_word(2, 77, 0), 32'h0, entry_before);
    framing_grace_until = 1.0e12;
    bus_access(1'b1, REG_RESET_CONTROL, 32'(1 << CONTROL_DP), value);
    wait_shell(4);
    check(reset_control == 14'(1 << CONTROL_DP) && core_dp_rst, $sformatf("RESET_CONTROL dp: port %04h, dp_rst %0d",
                                                                 reset_control, core_dp_rst));
    wait_shell(8);
    bus_access(1'b0, REG_STATUS, 32'h0, value);
    check(value[STATUS_DP_RST] && value[STATUS_OUT_RST] && !value[STATUS_TIME_VALID],
          $sformatf("STATUS %08h during dp_rst from RESET_CONTROL", value));

    refused_access(1'b0, REG_DUMP_STATUS, 32'h0);
    refused_access(1'b0, REG_STAMP_VALID, 32'h0);
    refused_access(1'b0, accumulator_word(2, 77, 0), 32'h0);
    refused_access(1'b1, REG_DUMP, DUMP_HOLD);
    refused_access(1'b0, REG_TIME, 32'h0);
    refused_access(1'b0, antenna_register(0, ANTENNA_ALIGNMENTS), 32'h0);
    refused_access(1'b0, REG_ADMIT, 32'h0);

    // The stamp is read in the first cycle after the release. The cpu side may still see the reset then, so
    // the read is either refused or served, never lost or answered with other data.
    bus_access(1'b1, REG_RESET_CONTROL, 32'h0, value);
    wait (!core_dp_rst);
    @(posedge cpu_clk);
    bus_access(1'b0, REG_STAMP_INTEGRATION, 32'h0, first_value, 1'b0);
    bus_access(1'b0, REG_ERROR, 32'h0, value);
    check(value[ERROR_DP_ACCESS] ? first_value == 0 : first_value == stamp_before,
          $sformatf("dp_rst: STAMP_INTEGRATION in the first cycle after reads %08h with ERROR %08h, before %08h",
                    first_value, value, stamp_before));
    note($sformatf("dp_rst: the first-cycle accumulator read was %s",
                   value[ERROR_DP_ACCESS] ? "refused" : "served"));
    bus_access(1'b1, REG_ERROR, 32'(1 << ERROR_DP_ACCESS), value);
    wait_shell(16);
    bus_access(1'b0, REG_STAMP_INTEGRATION, 32'h0, value);
    check(value == stamp_before,
          $sformatf("dp_rst: STAMP_INTEGRATION %08h after, %08h before", value, stamp_before));
    bus_access(1'b0, accumulator_word(2, 77, 0), 32'h0, value);
    check(value == entry_before, $sformatf("dp_rst: idle bank entry %08h after, %08h before", value, entry_before));
    bus_access(1'b0, REG_DUMP_STATUS, 32'h0, value);
    check(!value[0], $sformatf("dp_rst: DUMP_STATUS %08h, the refused hold was applied", value));
    bus_access(1'b0, REG_ERROR, 32'h0, value);
    check(!value[ERROR_DP_ACCESS], $sformatf("dp_rst: ERROR %08h after served accesses", value));
    unlock_bus();
    wait (!core_out_rst);
    framing_grace_until = $realtime + 1.0e4;
    check_nominal_offsets(1, "after dp_rst");

    read_register(REG_EPOCH_SECOND, value);
    write_register(REG_EPOCH_SECOND, 32'(value[1:0]));
    replay_pass = 1;
    send_pps($realtime + 5us);
    read_register(REG_TIME, value);
    check(value[31], $sformatf("dp_rst: time valid after the PPS, TIME %08h", value));
  endtask

  task automatic case_control_out();
    logic [31:0] value;
    int          first_lost;
    wait_count(fault_time + latency);
    beam_gaps_allowed = 1;
    first_lost = count_now() - latency - 2 * SUPERFRAME_SAMPLES;
    lock_bus();
    framing_grace_until = 1.0e12;
    bus_access(1'b1, REG_RESET_CONTROL, 32'(1 << CONTROL_OUT), value);
    wait_shell(4);
    check(reset_control == 14'(1 << CONTROL_OUT) && core_out_rst && !core_dp_rst,
          $sformatf("RESET_CONTROL out: port %04h, out_rst %0d, dp_rst %0d", reset_control, core_out_rst,
                    core_dp_rst));
    #3us;
    bus_access(1'b0, REG_STATUS, 32'h0, value);
    check(value[STATUS_OUT_RST] && !value[STATUS_DP_RST] && value[STATUS_TIME_VALID],
          $sformatf("STATUS %08h during out_rst from RESET_CONTROL", value));
    bus_access(1'b1, REG_RESET_CONTROL, 32'h0, value);
    wait (!core_out_rst);
    framing_grace_until = $realtime + 1.0e4;
    @(posedge cpu_clk);
    access_after_release("out_rst from RESET_CONTROL");
    unlock_bus();
    exclude(first_lost, count_now() - latency + 3 * SUPERFRAME_SAMPLES, "out_rst", 1);
  endtask

  task automatic case_control_link();
    int          antenna = 3;
    logic [31:0] value;
    wait_count(fault_time);
    start_fault(antenna, fault_time, fault_time + 10, "link_rst from RESET_CONTROL");
    lock_bus();
    bus_access(1'b1, REG_RESET_CONTROL, 32'(1 << (CONTROL_LINK + antenna)), value);
    wait_shell(4);
    check(reset_control == 14'(1 << (CONTROL_LINK + antenna)) && link_rst[antenna],
          $sformatf("RESET_CONTROL link %0d: port %04h, link_rst %0d", antenna, reset_control, link_rst[antenna]));
    #3us;
    bus_access(1'b0, REG_STATUS, 32'h0, value);
    check(value[13:8] == 6'(1 << antenna) && value[STATUS_TIME_VALID],
          $sformatf("STATUS %08h during link_rst[%0d]", value, antenna));
    for (int offset = ANTENNA_LINK_STATUS; offset <= ANTENNA_LANE_TAPS; offset++) begin
      bus_access(1'b0, antenna_register(antenna, offset), 32'h0, value);
      check(value == 0, $sformatf("link_rst[%0d]: antenna register %0d reads %08h", antenna, offset, value));
    end
    bus_access(1'b1, REG_RESET_CONTROL, 32'h0, value);
    wait (!link_rst[antenna]);
    @(posedge cpu_clk);
    bus_access(1'b0, antenna_register(antenna, ANTENNA_LINK_STATUS), 32'h0, value, 1'b0);
    check(value[LINK_ALIGNED] == 0, $sformatf("link_rst[%0d]: LINK_STATUS in the first cycle after reads %08h",
                                               antenna, value));
    bus_access(1'b0, REG_ID, 32'h0, value);
    check(value == ID_VALUE, $sformatf("link_rst[%0d]: ID after the release reads %08h", antenna, value));
    unlock_bus();
    recover_antenna(antenna, fault_time, "link_rst from RESET_CONTROL");
  endtask

  // PPS EDGES
  task automatic pps_pulse(input realtime at);
    if (at > $realtime) #(at - $realtime);
    pps = 1'b1;
    #2us;
    pps = 1'b0;
  endtask

  // sec_count of TIME against the time since a reference edge; a second below zero is not compared
  task automatic check_time(input realtime reference, input int second, input string what);
    logic [31:0] value;
    realtime     asked = $realtime;
    longint      low;
    longint      high;
    longint      count;
    read_register(REG_TIME, value);
    low = longint'((asked - reference) / SAMPLE_PERIOD_NS) - 12;
    high = longint'(($realtime - reference) / SAMPLE_PERIOD_NS) + 2;
    count = value[25:0];
    if (count < low - SECOND_SAMPLES / 2) count += SECOND_SAMPLES;
    check(value[31] && count >= low && count <= high && (second < 0 || value[27:26] == 2'(second)),
          $sformatf("%s: TIME %08h (count %0d, second %0d), expected count %0d to %0d%s", what, value, value[25:0],
                    value[27:26], low, high, second < 0 ? "" : $sformatf(" in second %0d", second)));
  endtask

  task automatic check_pps_counts(input int missing, input int misplaced, input string what);
    logic [31:0] value;
    read_register(REG_PPS_COUNTS, value);
    check(value[15:0] == 16'(missing) && value[31:16] == 16'(misplaced),
          $sformatf("%s: PPS_COUNTS %08h, expected %0d missing and %0d misplaced", what, value, missing, misplaced));
  endtask

  // An early edge is counted and ignored, so the beam stays bit-exact through it.
  task automatic case_pps();
    wait_count(fault_time);
    check_pps_counts(0, 0, "before the early edge");
    check_time(pps_time, 0, "before the early edge");
    pps_pulse($realtime + 1us);
    wait_shell(8);
    check_pps_counts(0, 1, "after an early edge");
    check_time(pps_time, 0, "after an early edge");
  endtask

  // The second misplaced edge in a row restarts the counts at it.
  task automatic pps_restart();
    logic [31:0] value;
    realtime     edge_time = $realtime + 2us;
    link_checks_until = $realtime;
    pps_pulse(edge_time);
    #1us;
    check_pps_counts(0, 2, "after a second misplaced edge");
    check_time(edge_time, -1, "after a second misplaced edge");
    read_register(REG_PPS_SECONDS, value);
    check(value == 0, $sformatf("PPS_SECONDS %0d after the counts restarted", value));
  endtask

  // The first second ends without an edge, one arrives late, and the watchdog runs out after it.
  task automatic second_wrap();
    logic [31:0] value;
    realtime     wrap_time = pps_time + SECOND_SAMPLES * SAMPLE_PERIOD_NS;
    longint      armed_cycle;
    link_checks_until = $realtime;
    for (int a = 0; a < ANTENNAS; a++) running[a] = 1'b0;
    write_register(REG_WATCHDOG, 32'h0);
    #100us;
    write_register(REG_WATCHDOG, 32'h0);
    armed_cycle = cpu_cycles;
    note("links stopped, watchdog restarted, waiting for the end of the second");

    #(wrap_time - 10us - $realtime);
    check_time(pps_time, 0, "before the end of the second");
    check_pps_counts(0, 0, "before the end of the second");
    #(wrap_time + 1us - $realtime);
    check_time(wrap_time, 1, "after the end of the second without an edge");
    pps_pulse(wrap_time + 2us);
    wait_shell(8);
    check_pps_counts(1, 1, "after a late edge");
    check_time(wrap_time, 1, "after a late edge");
    read_register(REG_PPS_SECONDS, value);
    check(value == 1, $sformatf("PPS_SECONDS %0d one second after the first edge", value));

    lock_bus();
    fork
      wait (cpu_reset_request);
      #2ms;
    join_any
    disable fork;

    // The request's own counter runs on the same edge as this wait, so the check waits a moment for it.
    #1ns;
    // The write is counted from its acknowledge, a few cycles after the register block takes it.
    note($sformatf("watchdog: cpu_reset_request %0d cpu_clk cycles after the last write",
                   cpu_request_cycle - armed_cycle));
    check(cpu_requests == 1 && cpu_request_cycle - armed_cycle >= WATCHDOG_CYCLES - 4 &&
          cpu_request_cycle - armed_cycle <= WATCHDOG_CYCLES + 40,
          $sformatf("watchdog: %0d requests, the first %0d cpu_clk cycles after the last write", cpu_requests,
                    cpu_request_cycle - armed_cycle));
    wait (core_cpu_rst);
    wait (!core_cpu_rst);
    @(posedge cpu_clk);
    access_after_release("cpu_rst from the watchdog");
    unlock_bus();
    read_register(REG_ERROR, value);
    check(value[ERROR_WATCHDOG], $sformatf("ERROR %08h after the watchdog expired", value));
    write_register(REG_ERROR, 32'(1 << ERROR_WATCHDOG));
    read_register(REG_ERROR, value);
    check(!value[ERROR_WATCHDOG], $sformatf("ERROR %08h after the watchdog bit was cleared", value));
  endtask

  // MAIN SEQUENCE
  int first_pps_delay = 0;                    // ns added before the first PPS (+first_pps_delay)

  initial begin
    realtime end_time;
    int      last_tag;
    int      train_mask;
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "+case=<name> is missing");
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "+vectors=<dir> is missing");
    void'($value$plusargs("xspec_limit=%d", xspec_limit));
    for (int a = 0; a < ANTENNAS; a++) begin
      offset_ppm[a] = small_offset_ppm(a);
      running[a] = 1'b1;
      stall[a] = 1'b0;
      error_rate[a] = 0;
      resync[a] = 1'b0;
    end
    read_vectors();
    shell_resets = case_name == "keys" || case_name == "cpu_key" || case_name == "boot_busy" || case_name == "pps" ||
                   case_name == "second" || case_name.substr(0, 7) == "control_";

    // Resets released one domain at a time
    #200ns;
    @(posedge dp_clk) dp_rst <= 1'b0;
    @(posedge out_clk) out_rst <= 1'b0;
    @(posedge cpu_clk) cpu_rst <= 1'b0;
    for (int a = 0; a < ANTENNAS; a++) link_reset_request[a] = 1'b0;

    if (case_name == "drift") case_drift();
    if (case_name == "first_pps") first_pps_delay = FIRST_PPS_DELAY;
    void'($value$plusargs("first_pps_delay=%d", first_pps_delay));
    configure();
    wait_links_trained(63, $realtime + 20ms);
    send_pps($realtime + 2us + first_pps_delay * 1.0ns);
    wait_commit("configuration");
    check(commit_frame * FRAME + FRAME <= align_by,
          $sformatf("configuration applied at frame %0d, later than count %0d", commit_frame, align_by));

    fork
      run_dumps();
    join_none

    case (case_name)
      "smoke", "drift": ;
      "errors":        case_errors();
      "slip":          case_slip();
      "stall":         case_stall();
      "loss":          case_loss();
      "loss_all":      case_loss_all();
      "reset_link":    case_reset_link();
      "reset_dp", "reset_dp_alone": case_reset_dp();
      "reset_dp_read": case_reset_dp_read();
      "reset_cpu":     case_reset_cpu();
      "reset_out":     case_reset_out();
      "commit_reset":  case_commit_reset();
      "commit_all":    case_commit_all();
`ifndef NETLIST
      "swap_reset":    case_swap_reset();
      "swap_hold":     case_swap_hold();
      "admit_lost":    case_admit_lost();
`endif
      "hold":          case_hold();
      "drop":          case_drop();
      "keys":          case_keys();
      "cpu_key":       case_cpu_key();
      "boot_busy":     ;
      "control_dp":    case_control_dp();
      "control_out":   case_control_out();
      "control_link":  case_control_link();
      "pps":           case_pps();
      "second", "first_pps": ;
      default:         $fatal(1, "unknown case %s", case_name);
    endcase

    last_tag = beam_first_tag + beam_expected.size() - 1;
    end_time = time_of_count(last_tag + latency) + 4us;
    if (end_time > $realtime) #(end_time - $realtime);
    fork
      wait (dumps_finished || !dumps_enabled);
      #(FRAME * SAMPLE_PERIOD_NS * (param("integration_length") * 2 + 8));
    join_any
    case (case_name)
      "keys":      boot_key();
      "boot_busy": boot_refused();
      "pps":    pps_restart();
      "second": second_wrap();
`ifndef NETLIST
      "swap_reset", "swap_hold": swap_commit("swap COMMIT after the run");
      "admit_lost": admit_lost_reset();
`endif
      default: ;
    endcase
    finish();
  end

  // SUMMARY
  task automatic finish();
    int missing = 0;
    int replay_missing = 0;
    int first_replayed;
    int last_replayed;
    // The beam starts with the first data-valid superframe, within a superframe of beam_valid_from, on each pass.
    for (int pass = 0; pass < (replay_pass ? 2 : 1); pass++)
      check(first_valid_tag[pass] >= 0 && count_distance(first_valid_tag[pass], beam_valid_from) >= 1 &&
            count_distance(first_valid_tag[pass], beam_valid_from) <= SUPERFRAME_SAMPLES,
            $sformatf("%s data-valid beam superframe at tag %0d, beam_valid from tag %0d",
                      pass == 0 ? "first" : "first replayed", first_valid_tag[pass], beam_valid_from));
    foreach (beam_seen[i]) begin
      if (!beam_seen[i] && !beam_seen_replay[i] && !may_miss(beam_first_tag + i) &&
          count_distance(beam_first_tag + i, first_valid_tag[0]) >= 0) begin
        missing++;
        if (missing <= 10) check(0, $sformatf("beam tag %0d never seen", beam_first_tag + i));
      end
      if (replay_pass && !beam_seen_replay[i] && !may_miss(beam_first_tag + i) &&
          count_distance(beam_first_tag + i, first_valid_tag[1]) >= 0) replay_missing++;
    end
    check(missing == 0, $sformatf("%0d of %0d expected beam samples never seen", missing, beam_expected.size()));
    if (replay_pass) begin
      first_replayed = -1;
      last_replayed = -1;
      foreach (beam_seen_replay[i])
        if (beam_seen_replay[i]) begin
          if (first_replayed < 0) first_replayed = beam_first_tag + i;
          last_replayed = beam_first_tag + i;
        end
      check(replay_missing == 0, $sformatf("%0d beam samples missing after the dp_clk reset (seen from tag %0d to %0d)",
                                           replay_missing, first_replayed, last_replayed));
    end
    check(beam_checked > 0, "beam samples compared");
    check(beam_idle_after_start == 0, $sformatf("%0d idle beam superframes after the beam started",
                                                beam_idle_after_start));
    check(latency_samples > 0 && latency_high - latency_low < 1.0,
          $sformatf("output latency %.2f to %.2f samples over %0d superframes", latency_low, latency_high,
                    latency_samples));
    check(latency_low >= latency && latency_low < latency + 16,
          $sformatf("output latency %.2f samples against LATENCY %0d", latency_low, latency));
    check(aux_superframes > 0, $sformatf("%0d superframes on the reserved link", aux_superframes));
    if (case_name == "loss_all")
      check(idle_after_loss > 0 && valid_after_loss == 0,
            $sformatf("after every link was lost: %0d idle and %0d data-valid superframes past tag %0d",
                      idle_after_loss, valid_after_loss, loss_bound));
    check(drops_seen == drops_expected, $sformatf("%0d frames dropped by the corner turn, %0d provoked", drops_seen,
                                                  drops_expected));
    if (shell_resets)
      check(cpu_requests == expected_cpu_requests() && boot_requests == expected_boot_requests(),
            $sformatf("%0d CPU reset and %0d boot requests, expected %0d and %0d", cpu_requests, boot_requests,
                      expected_cpu_requests(), expected_boot_requests()));
    if (dumps_enabled)
      check(dumps_done >= stamp_count() - (hold_over_boundary >= 0 ? 1 : 0),
            $sformatf("%0d of %0d integrations dumped", dumps_done, stamp_count()));

    $display("SUMMARY [%s] beam %0d compared, %0d mismatched (tags %0d to %0d), %0d by properties, %0d outside the vectors; latency %.2f samples; %0d dumps, %0d cross-spectrum entries",
             case_name, beam_checked, beam_mismatches, first_mismatch, last_mismatch, beam_excluded, beam_unexpected,
             latency_low, dumps_done, xspec_entries);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "case %s failed", case_name);
    $finish;
  endtask

endmodule
