// Resets in mid-traffic and back-to-back host frames during a fit

  // ============================================================================================================
  // RESETS: MARKS TAKEN IN THE DEVICE
  // ============================================================================================================
  // Boundaries, commits, bus accesses, receive outcomes and reset edges are taken inside the device for timing
  // and counting only. Register values that a check judges are read over UDP.
  localparam realtime     RESETS_ALLOWANCE = 7.39ms;          // boundary to COMMIT, the specification's C
  localparam realtime     RESETS_FRAMES    = 512 * 4.8us;      // a whole integration
  localparam logic [17:0] RESETS_TX_STATUS  = 18'h00024;
  localparam logic [17:0] RESETS_TX_COMMIT  = 18'h00025;
  localparam logic [17:0] RESETS_MAC_COUNTS = 18'h00026;
  localparam logic [31:0] RESETS_FW_FAULT   = 32'h3F005;
  localparam logic [31:0] RESETS_FW_MISSES  = 32'h3F007;

  bit      resets_planted = 0;
  int      resets_checks = 0;

  // Boundary to commit
  realtime resets_last_boundary = -1.0;
  realtime resets_open_boundary = 0.0;
  realtime resets_elapsed;
  bit      resets_whole;
  bit      resets_last_held = 0;
  bit      resets_open = 0;                // a whole integration swapped out and its commit not yet written
  bit      resets_armed = 0;               // the firmware tracks and has started
  int      resets_held = 0;                // boundaries met with the idle bank held, dropped by the accumulators
  int      resets_unanswered = 0;
  int      resets_late = 0;
  int      resets_commits = 0;
  realtime resets_delays [$];
  realtime resets_delay_boundaries [$];

  always @(posedge dut.dp_clk)
    if (dut.core.u_accumulators.core.boundary === 1'b1) begin
      resets_whole = resets_last_boundary >= 0.0 && $realtime - resets_last_boundary > 0.9 * RESETS_FRAMES &&
                     $realtime - resets_last_boundary < 1.1 * RESETS_FRAMES;
      resets_last_held = dut.core.u_accumulators.core.running && dut.core.u_accumulators.core.hold;
      if (resets_last_held) begin
        resets_held++;
      end else if (dut.core.u_accumulators.core.running && resets_whole && resets_armed) begin
        if (resets_open) resets_unanswered++;
        resets_open = 1;
        resets_open_boundary = $realtime;
      end
      resets_last_boundary = $realtime;
    end

  always @(posedge dut.cpu_clk)
    if (dut.core.u_register_block.commit_accept === 1'b1) begin
      resets_commits++;
      resets_commit_time = $realtime;
      if (resets_open) begin
        resets_elapsed = $realtime - resets_open_boundary;
        resets_open = 0;
        resets_delays.push_back(resets_elapsed);
        resets_delay_boundaries.push_back(resets_open_boundary);
        if (resets_elapsed > RESETS_ALLOWANCE) resets_late++;
      end
    end

  // CPU resets
  int      resets_cpu_resets = 0;
  realtime resets_cpu_reset_time = 0.0;
  int      resets_commits_at_reset = 0;
  realtime resets_commit_time = 0.0;

  always @(posedge dut.cpu_rst) begin
    resets_armed = 0;
    resets_open = 0;
    resets_cpu_resets++;
    resets_cpu_reset_time = $realtime;
    resets_commits_at_reset = resets_commits;
  end

  // Receive outcomes
  int resets_receive_commits = 0;
  int resets_receive_drops = 0;            // frames refused with the buffer full

  always @(posedge dut.eth_rx_clk)
    if (dut.mac.rx_state == 3'd3) begin
      if (dut.mac.rx_end_commit) resets_receive_commits++;
      if (dut.mac.rx_end_drop) resets_receive_drops++;
    end

  // Transmit port accesses around eth_tx_rst
  bit      resets_watch_transmit = 0;
  realtime resets_room_refused = -1.0;     // a TX_STATUS read without room during the reset
  realtime resets_transmit_release = -1.0;
  realtime resets_first_room = -1.0;       // first TX_STATUS read with room after the release
  realtime resets_first_commit = -1.0;     // first TX_COMMIT after the release

  always @(posedge dut.cpu_clk)
    if (resets_watch_transmit && dut.bus_request === 1'b1 && dut.bus_acknowledge === 1'b1) begin
      if (!dut.bus_write && dut.bus_address == RESETS_TX_STATUS) begin
        if (dut.eth_tx_rst && !dut.bus_read_data[0] && resets_room_refused < 0.0) resets_room_refused = $realtime;
        if (resets_transmit_release >= 0.0 && dut.bus_read_data[0] && resets_first_room < 0.0)
          resets_first_room = $realtime;
      end
      if (dut.bus_write && dut.bus_address == RESETS_TX_COMMIT && resets_transmit_release >= 0.0 &&
          resets_first_commit < 0.0)
        resets_first_commit = $realtime;
    end

  always @(negedge dut.eth_tx_rst)
    if (resets_watch_transmit) resets_transmit_release = $realtime;

  // ============================================================================================================
  // RESETS: HOST
  // ============================================================================================================
  // Replies are kept by sequence number, so that several requests can wait at once.
  bytes_t  resets_replies [int];
  realtime resets_reply_times [int];
  int     resets_duplicates = 0;
  int     resets_stream_seen = 0;

  task automatic resets_check(input bit condition, input string message);
    resets_checks++;
    check(condition, message);
  endtask

  // Expectations that +resets_plant makes wrong, so that every check of the case can be seen to fail
  function automatic longint expected(input longint value);
    return resets_planted ? value + 1 : value;
  endfunction

  function automatic realtime limit(input realtime value);
    return resets_planted ? value / 100.0 : value;
  endfunction

  function automatic longint minimum(input longint value);
    return resets_planted ? 64'd1 << 40 : value;
  endfunction

  // One process frames every request and one takes every reply, so their code is built once.
  byte unsigned resets_job_command;
  int           resets_job_number;
  int           resets_job_count;
  bytes_t       resets_job_body;
  bit           resets_job_pending = 0;
  int           resets_job_queued;
  bit           resets_collecting = 0;

  always begin
    wait (resets_job_pending);
    if (resets_replies.exists(resets_job_number)) resets_replies.delete(resets_job_number);
    send_frame(udp(HOST_PORT, REQUEST_PORT, request(resets_job_command, resets_job_number, resets_job_count,
                                                    resets_job_body)));
    resets_job_queued = rx_queue.size();
    resets_job_pending = 0;
  end

  always begin
    bytes_t frame, reply;
    int number;
    #1us;
    while (resets_collecting && received.size() != 0) begin
      frame = received.pop_front();
      if (is_udp_from_device(frame, REQUEST_PORT)) begin
        reply = udp_payload(frame);
        if (reply.size() < 12 || get(reply, 0, 2) != REQUEST_MAGIC) continue;
        number = get(reply, 4, 4);
        if (resets_replies.exists(number)) begin
          resets_duplicates++;
        end else begin
          resets_replies[number] = reply;
          resets_reply_times[number] = $realtime;
        end
      end else if (is_udp_from_device(frame, STREAM_PORT)) begin
        resets_stream_seen++;
      end
    end
  end

  // Sends one attempt and returns the PHY queue length with this frame at its end
  task automatic resets_send(input byte unsigned command, input int number, input int count, input bytes_t body,
                             output int queued);
    resets_job_command = command;
    resets_job_number = number;
    resets_job_count = count;
    resets_job_body = body;
    resets_job_pending = 1;
    wait (!resets_job_pending);
    queued = resets_job_queued;
  endtask

  // One request with the protocol's retries. With sent set, the first attempt has already gone out.
  task automatic resets_request(input byte unsigned command, input int number, input int count,
                                input bytes_t body, output int status, output bytes_t reply, output int attempts,
                                input bit sent = 0, input realtime timeout = REPLY_TIMEOUT);
    realtime deadline;
    int queued;
    status = 255;
    reply = {};
    attempts = 0;
    for (int attempt = 1; attempt <= 5; attempt++) begin
      if (attempt > 1 || !sent) resets_send(command, number, count, body, queued);
      attempts = attempt;
      deadline = $realtime + timeout;
      while (!resets_replies.exists(number) && $realtime < deadline) begin
        #1us;
      end
      if (resets_replies.exists(number)) begin
        reply = resets_replies[number];
        status = reply[3] == (command | 8'h80) ? int'(reply[10]) : 254;
        return;
      end
    end
  endtask

  // Two requests that wait at once, each with the protocol's retries, their first attempts already sent
  task automatic resets_await(input byte unsigned first_command, input int first_number, input int first_count,
                              input bytes_t first_body, input realtime first_timeout,
                              input byte unsigned second_command, input int second_number, input int second_count,
                              input bytes_t second_body,
                              output int first_status, output bytes_t first_reply, output int first_attempts,
                              output int second_status, output bytes_t second_reply, output int second_attempts);
    realtime first_deadline = $realtime + first_timeout;
    realtime second_deadline = $realtime + REPLY_TIMEOUT;
    bit first_done = 0;
    bit second_done = 0;
    int queued;
    first_status = 255;
    second_status = 255;
    first_reply = {};
    second_reply = {};
    first_attempts = 1;
    second_attempts = 1;
    while (!first_done || !second_done) begin
      if (!first_done && resets_replies.exists(first_number)) begin
        first_done = 1;
        first_reply = resets_replies[first_number];
        first_status = first_reply[3] == (first_command | 8'h80) ? int'(first_reply[10]) : 254;
      end else if (!first_done && $realtime >= first_deadline) begin
        if (first_attempts == 5) begin
          first_done = 1;
        end else begin
          first_attempts++;
          resets_send(first_command, first_number, first_count, first_body, queued);
          first_deadline = $realtime + first_timeout;
        end
      end
      if (!second_done && resets_replies.exists(second_number)) begin
        second_done = 1;
        second_reply = resets_replies[second_number];
        second_status = second_reply[3] == (second_command | 8'h80) ? int'(second_reply[10]) : 254;
      end else if (!second_done && $realtime >= second_deadline) begin
        if (second_attempts == 5) begin
          second_done = 1;
        end else begin
          second_attempts++;
          resets_send(second_command, second_number, second_count, second_body, queued);
          second_deadline = $realtime + REPLY_TIMEOUT;
        end
      end
      #1us;
    end
  endtask

  task automatic resets_read(input logic [31:0] address, output logic [31:0] value);
    bytes_t body, reply;
    int status, attempts;
    put(body, address, 4);
    sequence_number++;
    resets_request(COMMAND_READ, sequence_number, 1, body, status, reply, attempts);
    value = status == 0 && reply.size() >= 20 ? get(reply, 16, 4) : 'x;
  endtask

  task automatic resets_write(input logic [31:0] address, input logic [31:0] value, output int status);
    bytes_t body, reply;
    int attempts;
    put(body, address, 4);
    put(body, value, 4);
    sequence_number++;
    resets_request(COMMAND_WRITE, sequence_number, 1, body, status, reply, attempts);
  endtask

  function automatic bytes_t resets_body(input logic [31:0] address, input logic [31:0] words [$]);
    bytes_t body;
    put(body, address, 4);
    foreach (words[i]) put(body, words[i], 4);
    return body;
  endfunction

  // ============================================================================================================
  // RESETS: STIMULUS
  // ============================================================================================================
  // The vectors hold 5.2 ms of samples after the PPS. The links repeat them by moving first_count on by whole
  // superframes whenever the stream nears their end, so every antenna stays valid through the case. Counts on
  // the links are untouched, and the model's sums are compared for the first integrations only.
  task automatic resets_repeat_samples();
    int length = int'(param("samples"));
    int step = (length / 768 - 8) * 768;
    int distance;
    wait (pps === 1'b1);
    forever begin
      #50us;
      distance = sent_count[0] - first_count;
      if (distance > length - 4 * 768 && distance < length + 768) begin
        first_count += step;
        note($sformatf("link samples repeated from the start of the vectors, first_count %0d", first_count));
      end
    end
  endtask

  initial begin
    #1ns;
    if (case_name == "resets") resets_repeat_samples();
  end

  // A time at which no dump holds the bank or waits, and the next boundary is at least the margin away, so the
  // firmware serves a request within a loop pass
  task automatic resets_wait_quiet(input realtime margin = 0.5ms);
    realtime deadline = $realtime + 30ms;
    while ($realtime < deadline && (dut.core.u_accumulators.core.hold === 1'b1 || !resets_last_held ||
           $realtime - resets_last_boundary > RESETS_FRAMES - margin)) begin
      #5us;
    end
  endtask

  task automatic resets_wait_commits(input int count, input realtime timeout);
    realtime deadline = $realtime + timeout;
    while (resets_delays.size() < count && $realtime < deadline) begin
      #10us;
    end
  endtask

  // Frame count, member mask, FRAME_DROPS and the fit calls after a step
  task automatic resets_beam_checks(input string step, input logic [5:0] members);
    logic [31:0] value;
    resets_read(REG_FRAME_DROPS, value);
    resets_check(value[15:0] === expected(0), $sformatf("%s: FRAME_DROPS %0d", step, value[15:0]));
    resets_read(REG_ADMIT, value);
    resets_check(value[21:16] === expected(members) && value[13:8] === expected(63),
                 $sformatf("%s: ADMIT %08h, members %02h as before", step, value, members));
    resets_check(call_mismatches == expected(0),
                 $sformatf("%s: %0d fit calls differ from the host build (%0d measure, %0d update, %0d weights, %0d restore)",
                           step, call_mismatches, call_counts[0], call_counts[1], call_counts[2], call_counts[5]));
  endtask

  // After a restart the firmware fits the integration waiting in the idle bank and commits. That first commit
  // writes back the integration length that firmware keeps, 208,334 frames here, because the host set 512
  // directly in hold and firmware does not take lengths under 8,192. Hold, INTEGRATION_LENGTH 512, COMMIT and
  // MODE 0 bring 512 back, and the next whole integration must then be committed within C.
  task automatic resets_after_restart(input string step, input logic [5:0] members);
    bytes_t body, reply;
    int status, attempts, timed, streamed, commits, length_status, commit_status, mode_status;
    logic [31:0] value;
    realtime deadline;

    body = {};
    put(body, HOST_IP, 4);
    put(body, HOST_PORT + 1, 2);
    put(body, 8'h01, 1);
    put(body, 8'h00, 1);
    sequence_number++;
    resets_request(COMMAND_STREAM, sequence_number, 0, body, status, reply, attempts);
    resets_check(status == expected(0), $sformatf("%s: STREAM subscribed again, status %0d", step, status));

    deadline = resets_cpu_reset_time + 25ms;
    while (resets_commits == resets_commits_at_reset && $realtime < deadline) #10us;
    resets_check((resets_commits > resets_commits_at_reset) == expected(1),
                 $sformatf("%s: the restarted firmware fitted and committed, %.3f ms after cpu_rst rose", step,
                           (resets_commit_time - resets_cpu_reset_time) / 1.0ms));
    resets_read(REG_INTEGRATION_LENGTH, value);
    note($sformatf("%s: INTEGRATION_LENGTH %0d after the first commit", step, value));

    resets_armed = 0;
    resets_open = 0;
    resets_write(FW_MODE, 32'd2, status);
    resets_write(REG_INTEGRATION_LENGTH, 32'd512, length_status);
    resets_write(REG_COMMIT, 32'd0, commit_status);
    resets_write(FW_MODE, 32'd0, mode_status);
    resets_check(status == expected(0) && length_status == 0 && commit_status == 0 && mode_status == 0,
                 $sformatf("%s: hold, INTEGRATION_LENGTH 512, COMMIT and tracking written, status %0d %0d %0d %0d",
                           step, status, length_status, commit_status, mode_status));

    timed = resets_delays.size();
    streamed = resets_stream_seen;
    resets_armed = 1;
    resets_wait_commits(timed + 1, 25ms);
    resets_check(resets_delays.size() >= minimum(timed + 1) && resets_delays[$] <= limit(RESETS_ALLOWANCE),
                 $sformatf("%s: the next whole integration committed %.3f ms after its boundary",
                           step, resets_delays.size() > timed ? resets_delays[$] / 1.0ms : -1.0));
    #1ms;
    resets_check(resets_stream_seen >= minimum(streamed + 4),
                 $sformatf("%s: %0d stream packets after that commit", step, resets_stream_seen - streamed));
    resets_beam_checks(step, members);
  endtask

  // ============================================================================================================
  // RESETS: STEPS
  // ============================================================================================================
  // The host floods the device with READs of ID at the minimum inter-frame gap from just after one commit to the
  // commit of the next whole integration, so the flood covers that integration's boundary, dump and fit. Single
  // words keep the backlog that the buffer holds at the end to a few milliseconds of firmware work, where 256-word
  // READs (0.6 ms each) would take a quarter of a second to drain between fits.
  task automatic resets_flood();
    bytes_t body, reply;
    int sequences [$];
    int dropped [$];
    int answered, refused, drops_before, commits_before, status, attempts, queued, timed, recovered;
    realtime started, stop_deadline, quiet_until;
    logic [31:0] counts_before, counts_after;

    resets_read(RESETS_MAC_COUNTS, counts_before);
    timed = resets_delays.size();
    drops_before = resets_receive_drops;
    commits_before = resets_receive_commits;
    started = $realtime;
    stop_deadline = started + 30ms;

    while ($realtime < stop_deadline &&
           !(resets_delays.size() > timed && resets_delay_boundaries[$] > started)) begin
      if (rx_queue.size() > 200) begin
        #200ns;
        continue;
      end
      sequence_number++;
      body = {};
      put(body, REG_ID, 4);
      resets_send(COMMAND_READ, sequence_number, 1, body, queued);
      sequences.push_back(sequence_number);
    end
    note($sformatf("flood of %0d READs from %t to %t", sequences.size(), started, $realtime));
    resets_check((resets_delays.size() > timed && resets_delay_boundaries[$] > started) == expected(1),
                 "the flood covered a boundary and the commit of its fit");

    // The firmware serves the frames left in the buffer between its fits, one a loop pass.
    quiet_until = $realtime + 40ms;
    answered = 0;
    while (answered < resets_receive_commits - commits_before && $realtime < quiet_until) begin
      #100us;
      answered = 0;
      foreach (sequences[i]) if (resets_replies.exists(sequences[i])) answered++;
    end

    answered = 0;
    refused = 0;
    foreach (sequences[i])
      if (resets_replies.exists(sequences[i])) begin
        answered++;
        if (resets_replies[sequences[i]][10] != 0 || get(resets_replies[sequences[i]], 16, 4) != ID_VALUE) refused++;
      end else begin
        dropped.push_back(sequences[i]);
      end
    note($sformatf("flood: %0d sent, %0d answered, %0d dropped, %0d refused by the MAC with its buffer full, %0d committed to the buffer",
                   sequences.size(), answered, dropped.size(), resets_receive_drops - drops_before,
                   resets_receive_commits - commits_before));
    resets_check(refused == expected(0), $sformatf("flood: %0d replies with a status other than 0 or not ID", refused));
    resets_check(dropped.size() == expected(resets_receive_drops - drops_before),
                 $sformatf("flood: every one of %0d unanswered requests was refused by the MAC with its buffer full (%0d)",
                           dropped.size(), resets_receive_drops - drops_before));
    resets_read(RESETS_MAC_COUNTS, counts_after);
    resets_check(8'(counts_after[7:0] - counts_before[7:0]) == expected(dropped.size() % 256),
                 $sformatf("flood: MAC_COUNTS buffer-full drops moved by %0d, modulo 256 of %0d",
                           8'(counts_after[7:0] - counts_before[7:0]), dropped.size()));

    // A sample of the dropped requests, spread over the flood, retried as the host would
    recovered = 0;
    for (int k = 0; k < 16 && k < dropped.size(); k++) begin
      int number = dropped[k * dropped.size() / (dropped.size() < 16 ? dropped.size() : 16)];
      body = {};
      put(body, REG_ID, 4);
      resets_request(COMMAND_READ, number, 1, body, status, reply, attempts);
      if (status == 0 && reply.size() >= 20 && get(reply, 16, 4) == ID_VALUE) recovered++;
    end
    resets_check(recovered == expected(dropped.size() < 16 ? dropped.size() : 16),
                 $sformatf("flood: %0d of the sampled dropped requests answered on their retry", recovered));
  endtask

  // eth_tx_rst from a loss of PLL 1 lock while a reply is on the wire
  task automatic resets_transmit_reset();
    bytes_t body, reply;
    int status, attempts, queued, bad_before, first_sequence, second_sequence, idle;
    logic [31:0] counts_before, counts_after;
    realtime deadline;

    resets_read(RESETS_MAC_COUNTS, counts_before);
    resets_wait_quiet(1.5ms);

    // Stream packets go out after the bank is released, so the line must have been idle for a while before the
    // reply to this request is the next frame on it.
    idle = 0;
    while (idle < 100) begin
      #1us;
      idle = eth_tx_ctl === 1'b0 ? idle + 1 : 0;
    end
    bad_before = bad_frames;

    sequence_number++;
    first_sequence = sequence_number;
    body = {};
    put(body, WEIGHT_BASE, 4);
    resets_send(COMMAND_READ, first_sequence, 256, body, queued);
    fork
      wait (eth_tx_ctl === 1'b1);
      #2ms;
    join_any
    #3us;
    resets_watch_transmit = 1;
    force dut.pll1_lock = 1'b0;
    #100ns;
    resets_check(dut.eth_tx_rst === expected(1) && eth_tx_ctl === expected(0),
                 "eth_tx_rst raised by the loss of PLL 1 lock in the middle of a reply, transmit enable low");

    // A request that arrives during the reset finds the firmware waiting for room when the reset ends.
    sequence_number++;
    second_sequence = sequence_number;
    body = {};
    put(body, REG_ID, 4);
    resets_send(COMMAND_READ, second_sequence, 1, body, queued);
    deadline = $realtime + 1ms;
    while (resets_room_refused < 0.0 && $realtime < deadline) #100ns;
    release dut.pll1_lock;
    fork
      wait (resets_transmit_release >= 0.0);
      #100us;
    join_any
    resets_check((resets_room_refused >= 0.0) == expected(1) && (resets_transmit_release >= 0.0) == expected(1),
                 $sformatf("TX_STATUS read without room during eth_tx_rst at %t, reset released at %t",
                           resets_room_refused, resets_transmit_release));

    resets_request(COMMAND_READ, second_sequence, 1, body, status, reply, attempts, 1);
    note($sformatf("eth_tx_rst released at %t, first TX_STATUS with room %.1f ns and first TX_COMMIT %.1f ns after it",
                   resets_transmit_release, resets_first_room - resets_transmit_release,
                   resets_first_commit - resets_transmit_release));
    resets_check(status == expected(0) && attempts == expected(1) && reply.size() >= 20 && get(reply, 16, 4) == ID_VALUE,
                 $sformatf("the request waiting across the release answered on attempt %0d, status %0d", attempts, status));
    resets_check(resets_first_room >= 0.0 && resets_first_commit >= resets_first_room &&
                 resets_first_room - resets_transmit_release < limit(1us),
                 "TX_COMMIT accepted after the release, room shown within 1 us of it");
    resets_watch_transmit = 0;

    resets_check(bad_frames - bad_before == expected(1),
                 $sformatf("%0d frame cut on the wire with a bad FCS", bad_frames - bad_before));
    body = {};
    put(body, WEIGHT_BASE, 4);
    resets_request(COMMAND_READ, first_sequence, 256, body, status, reply, attempts, 1);
    resets_check(status == expected(0) && attempts >= minimum(2) && reply.size() >= 16 + 1024,
                 $sformatf("the cut reply's request answered on its retry (attempt %0d, status %0d)", attempts, status));
    resets_read(RESETS_MAC_COUNTS, counts_after);
    resets_check(8'(counts_after[23:16] - counts_before[23:16]) == expected(1),
                 $sformatf("MAC_COUNTS counts %0d transmit frame cut", 8'(counts_after[23:16] - counts_before[23:16])));
  endtask

  // eth_rx_rst from a stopped RXC while a WRITE is on the wire, and a frame from the first clock after the release
  task automatic resets_receive_reset();
    bytes_t cut_body, first_body, reply, first_reply;
    int status, attempts, queued, cut_sequence, first_sequence, commits_before;
    int cut_status, cut_attempts, first_status, first_attempts;
    logic [31:0] value;
    realtime released;

    resets_wait_quiet();
    sequence_number++;
    cut_sequence = sequence_number;
    cut_body = resets_body(antenna_register(4, ANTENNA_NOMINAL_DELAY), '{32'h0004_4444});
    while (rx_queue.size() != 0) #8ns;
    resets_send(COMMAND_WRITE, cut_sequence, 1, cut_body, queued);
    while (rx_queue.size() > queued - 40) #8ns;
    rxc_running = 0;
    rx_queue.delete();
    #3us;
    resets_check(dut.eth_rx_rst === expected(1), "eth_rx_rst raised by the clock monitor with RXC stopped in a frame");
    #2us;
    rxc_running = 1;

    fork
      @(negedge dut.eth_rx_rst);
      #200us;
    join_any
    released = $realtime;
    sequence_number++;
    first_sequence = sequence_number;
    first_body = {};
    put(first_body, REG_ID, 4);
    commits_before = resets_receive_commits;
    resets_send(COMMAND_READ, first_sequence, 1, first_body, queued);
    #2us;
    resets_check(dut.eth_rx_rst === expected(0) && resets_receive_commits - commits_before == expected(1),
                 $sformatf("eth_rx_rst released at %t, the frame whose preamble starts in the next clock taken into the buffer",
                           released));

    // Both are recovered by the host's retry, which runs for each at once.
    resets_await(COMMAND_WRITE, cut_sequence, 1, cut_body, REPLY_TIMEOUT, COMMAND_READ, first_sequence, 1, first_body,
                 cut_status, reply, cut_attempts, first_status, first_reply, first_attempts);
    resets_check(cut_status == expected(0) && cut_attempts >= minimum(2),
                 $sformatf("the WRITE cut by eth_rx_rst dropped and done on its retry (attempt %0d, status %0d)",
                           cut_attempts, cut_status));
    resets_check(first_status == expected(0) && first_attempts >= minimum(2),
                 $sformatf("the first request after the reset dropped by firmware and answered on attempt %0d, status %0d",
                           first_attempts, first_status));
    resets_read(antenna_register(4, ANTENNA_NOMINAL_DELAY), value);
    resets_check(value === expected(32'h0004_4444), $sformatf("NOMINAL_DELAY of antenna 4 reads %08h", value));
  endtask

  // CPU_RESET written by the host, with another request queued behind it
  task automatic resets_host_cpu_reset(input logic [5:0] members);
    bytes_t key_body, busy_body, key_reply, busy_reply;
    int key_status, key_attempts, busy_status, busy_attempts, queued, key_sequence, busy_sequence, resets_before;
    realtime raised, replied, deadline;
    logic [31:0] value;

    resets_read(RESETS_FW_MISSES, value);
    resets_check(value === expected(0), $sformatf("COMMIT_MISSES %0d before CPU_RESET", value));

    resets_wait_quiet();
    resets_before = resets_cpu_resets;
    sequence_number++;
    key_sequence = sequence_number;
    key_body = resets_body(REG_CPU_RESET, '{CPU_RESET_KEY});
    resets_send(COMMAND_WRITE, key_sequence, 1, key_body, queued);
    sequence_number++;
    busy_sequence = sequence_number;
    busy_body = {};
    put(busy_body, REG_ID, 4);
    resets_send(COMMAND_READ, busy_sequence, 1, busy_body, queued);

    deadline = $realtime + 15ms;
    while (resets_cpu_resets == resets_before && $realtime < deadline) #100ns;
    raised = resets_cpu_reset_time;
    replied = resets_reply_times.exists(key_sequence) && resets_replies.exists(key_sequence) ?
              resets_reply_times[key_sequence] : -1.0;
    resets_check(resets_cpu_resets - resets_before == expected(1) && replied >= 0.0 && replied < raised &&
                 resets_replies[key_sequence][10] == 0,
                 $sformatf("CPU_RESET answered with status 0 at %t, before cpu_rst rose at %t", replied, raised));

    // The retry of the key's request starts in the first RXC cycle after the release.
    fork
      @(negedge dut.cpu_rst);
      #100us;
    join_any
    note($sformatf("cpu_rst from CPU_RESET released at %t", $realtime));
    resets_send(COMMAND_WRITE, key_sequence, 1, key_body, queued);
    resets_await(COMMAND_WRITE, key_sequence, 1, key_body, 25ms, COMMAND_READ, busy_sequence, 1, busy_body,
                 key_status, key_reply, key_attempts, busy_status, busy_reply, busy_attempts);
    resets_check(key_status == expected(0) && key_attempts == expected(1),
                 $sformatf("the key's request sent in the first cycle after the release answered on attempt %0d, status %0d",
                           key_attempts, key_status));
    resets_check(busy_status == expected(0) && busy_attempts >= minimum(2) && busy_reply.size() >= 20 &&
                 get(busy_reply, 16, 4) == ID_VALUE,
                 $sformatf("the request queued at the reset discarded and answered on attempt %0d", busy_attempts));
    #1ms;
    resets_check(resets_cpu_resets - resets_before == expected(1),
                 $sformatf("%0d cpu_rst for the key and its retry", resets_cpu_resets - resets_before));

    resets_after_restart("CPU_RESET", members);
  endtask

  // Watchdog expiry with a request on the wire. Firmware service writes are kept from the watchdog, as if the
  // loop had hung, and its count is set two cycles from expiry in place of the full 60,000,000.
  task automatic resets_watchdog(input logic [5:0] members);
    bytes_t kept_body, retry_body, busy_body, reply, retry_reply, busy_reply;
    int status, attempts, retry_status, retry_attempts, busy_status, busy_attempts;
    int queued, remaining, kept_sequence, busy_sequence, resets_before;
    logic [31:0] value;
    realtime raised, deadline;

    resets_read(RESETS_FW_MISSES, value);
    resets_check(value === expected(0), $sformatf("COMMIT_MISSES %0d before the watchdog", value));

    // The WRITE whose reply is kept over the reset
    resets_wait_quiet();
    sequence_number++;
    kept_sequence = sequence_number;
    kept_body = resets_body(antenna_register(5, ANTENNA_NOMINAL_DELAY), '{32'h0005_5555});
    resets_request(COMMAND_WRITE, kept_sequence, 1, kept_body, status, reply, attempts);
    resets_check(status == expected(0), $sformatf("WRITE of NOMINAL_DELAY of antenna 5, status %0d", status));

    resets_before = resets_cpu_resets;
    sequence_number++;
    busy_sequence = sequence_number;
    busy_body = {};
    put(busy_body, antenna_register(0, 0), 4);
    while (rx_queue.size() != 0) #8ns;
    resets_send(COMMAND_READ, busy_sequence, 16, busy_body, queued);
    while (rx_queue.size() > queued - 20) #8ns;
    force dut.core.u_register_block.watchdog_write = 1'b0;
    @(negedge dut.cpu_clk);
    force dut.core.u_register_block.watchdog_count = 2;
    @(posedge dut.cpu_clk);
    @(negedge dut.cpu_clk);
    release dut.core.u_register_block.watchdog_count;
    deadline = $realtime + 10us;
    while (resets_cpu_resets == resets_before && $realtime < deadline) #4ns;
    raised = resets_cpu_reset_time;
    remaining = rx_queue.size();
    release dut.core.u_register_block.watchdog_write;
    resets_check((resets_cpu_resets - resets_before == 1) == expected(1) && remaining > 12,
                 $sformatf("watchdog expiry raised cpu_rst at %t with %0d bytes of the READ still to go on the wire",
                           raised, remaining - 12));

    // The retry of the kept WRITE, with another value, starts in the first RXC cycle after the release.
    fork
      @(negedge dut.cpu_rst);
      #100us;
    join_any
    note($sformatf("cpu_rst from the watchdog released at %t", $realtime));
    retry_body = resets_body(antenna_register(5, ANTENNA_NOMINAL_DELAY), '{32'h0000_0BAD});
    resets_send(COMMAND_WRITE, kept_sequence, 1, retry_body, queued);
    resets_await(COMMAND_WRITE, kept_sequence, 1, retry_body, 25ms, COMMAND_READ, busy_sequence, 16, busy_body,
                 retry_status, retry_reply, retry_attempts, busy_status, busy_reply, busy_attempts);
    resets_check(retry_status == expected(0) && retry_attempts == expected(1),
                 $sformatf("the retried WRITE sent in the first cycle after the release answered on attempt %0d, status %0d",
                           retry_attempts, retry_status));
    resets_check(busy_status == expected(0) && busy_attempts >= minimum(2) && busy_reply.size() >= 16 + 64,
                 $sformatf("the READ on the wire at the reset discarded and answered on attempt %0d", busy_attempts));
    resets_read(antenna_register(5, ANTENNA_NOMINAL_DELAY), value);
    resets_check(value === expected(32'h0005_5555),
                 $sformatf("the retried WRITE was answered from the kept reply and not run again (%08h)", value));
    resets_read(REG_ERROR, value);
    resets_check(value[ERROR_WATCHDOG] === expected(1), $sformatf("ERROR %08h shows the watchdog", value));
    resets_read(RESETS_FW_FAULT, value);
    resets_check(value === expected(0), $sformatf("FAULT %0d after the watchdog", value));

    resets_after_restart("watchdog", members);
  endtask

  // ============================================================================================================
  // RESETS CASE
  // ============================================================================================================
  task automatic case_resets();
    bytes_t frame;
    logic [31:0] value;
    logic [5:0] members;
    int status, timed;
    realtime quiet_delay, flood_delay;

    resets_planted = $test$plusargs("resets_plant");
    if (resets_planted) note("every expectation of the resets case is planted wrong");

    // Digitizers locked to the station reference, a few ppm apart. At the default 75 ppm an antenna's count
    // slips past the elastic FIFO's margin about 40 ms after alignment, and it drops out and realigns.
    foreach (offset_ppm[a]) offset_ppm[a] = a - 3;

    // START AND HOLD
    for (int attempt = 0; attempt < 40 && frame.size() == 0; attempt++) begin
      send_frame(arp_request(DEVICE_IP));
      wait_frame(0, 0, 250us, frame);
    end
    note("first ARP reply");
    case_hold();
    resets_collecting = 1;

    // TRACKING WITHOUT HOST TRAFFIC
    resets_write(FW_MODE, 32'd0, status);
    resets_check(status == expected(0), $sformatf("MODE 0 written, status %0d", status));
    resets_armed = 1;
    resets_wait_commits(1, 25ms);
    resets_check(resets_delays.size() >= minimum(1), "a whole integration fitted and committed in tracking");
    quiet_delay = resets_delays.size() != 0 ? resets_delays[$] : -1.0;
    resets_read(REG_ADMIT, value);
    members = value[21:16];
    note($sformatf("tracking: boundary to COMMIT %.3f ms, ADMIT %08h", quiet_delay / 1.0ms, value));

    // BACK-TO-BACK REQUESTS DURING A FIT
    timed = resets_delays.size();
    resets_flood();
    flood_delay = resets_delays.size() > timed ? resets_delays[timed] : -1.0;
    note($sformatf("boundary to COMMIT %.3f ms without host traffic, %.3f ms under the flood",
                   quiet_delay / 1.0ms, flood_delay / 1.0ms));
    resets_check(flood_delay >= 0.0 && flood_delay <= limit(RESETS_ALLOWANCE),
                 $sformatf("boundary to COMMIT under the flood %.3f ms, within C", flood_delay / 1.0ms));
    resets_beam_checks("flood", members);

    // ETHERNET RESETS
    resets_transmit_reset();
    resets_receive_reset();
    resets_beam_checks("Ethernet resets", members);

    // CPU RESETS
    resets_host_cpu_reset(members);
    resets_watchdog(members);

    // WHOLE CASE
    resets_read(RESETS_FW_MISSES, value);
    resets_check(value === expected(0), $sformatf("COMMIT_MISSES %0d at the end", value));
    resets_read(REG_DUMP_STATUS, value);
    resets_check(value[31:16] == expected(resets_held),
                 $sformatf("DUMP_STATUS counts %0d dropped integrations, each a boundary met with the bank held (%0d)",
                           value[31:16], resets_held));
    resets_check(resets_unanswered == expected(0) && resets_late == expected(0) && resets_delays.size() >= minimum(5),
                 $sformatf("%0d whole integrations committed, %0d late, %0d swapped out and never committed",
                           resets_delays.size(), resets_late, resets_unanswered));
    foreach (resets_delays[i]) note($sformatf("boundary at %t, COMMIT %.3f ms after it", resets_delay_boundaries[i],
                                              resets_delays[i] / 1.0ms));
    note($sformatf("%0d commits in all, %0d boundaries met with the bank held, %0d duplicate replies, %0d checks in this case",
                   resets_commits, resets_held, resets_duplicates, resets_checks + 1));
    resets_check(call_mismatches == expected(0) && call_counts[5] >= minimum(18) && call_counts[6] >= minimum(3),
                 $sformatf("%0d fit calls differ from the host build over the case (%0d restore, %0d restore_done)",
                           call_mismatches, call_counts[5], call_counts[6]));
  endtask
