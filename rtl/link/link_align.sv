// Elastic FIFO read side, which releases each sample a fixed number of slots after its digitizer count.
module link_align
  import link_pkg::*;
#(
  parameter int SECOND = 40_000_000,
  parameter int MAX_WAIT = 255                           // samples a header may wait, one less than a power of 2
) (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        sample_stb,
  input  logic [25:0] link_due,                          // timebase: sample due at the next strobe
  input  logic        time_valid,
  output logic [15:0] rx_sample,                         // zero from the second cycle of link_rst
  output logic        rx_valid,

  // FIFO
  input  logic [9:0]  write_gray,                        // link_clk
  output logic [9:0]  read_gray,
  output logic        fifo_read,
  output logic [8:0]  fifo_read_address,
  input  logic [FIFO_WIDTH-1:0] fifo_read_data,

  // LINK STATUS, link_clk
  input  logic        link_rst,
  input  logic        trained,
  input  logic        locked,
  input  logic [6:0]  trained_tap [LANES],               // held while trained
  input  logic        alive_toggle,
  input  logic        crc_toggle,
  input  logic        code_toggle,
  input  logic        overflow_toggle,

  // STATUS, zero while link_rst is seen
  output logic        status_clock_alive,
  output logic        status_trained,
  output logic        status_locked,
  output logic        status_aligned,
  output logic        status_source_locked,
  output logic        status_held,                       // link_rst seen, until its release is synchronized
  output logic [6:0]  lane_tap [LANES],
  output logic        event_clock_lost,                  // one-cycle events
  output logic        event_lock_lost,
  output logic        event_mismatch,
  output logic        event_overflow,
  output logic        event_underflow,
  output logic        event_idle,
  output logic [15:0] crc_error_count,
  output logic [15:0] code_error_count,
  output logic [15:0] alignment_count
);

  // SYNCHRONIZERS
  // None of these registers is reset, and each edge detector follows its synchronizer through dp_rst,
  // so a reset of either side never shows an event or a FIFO word that was not sent.
  logic [9:0] write_gray_meta = '0;
  logic [9:0] write_gray_sync = '0;
  logic       locked_meta = 1'b0, locked_sync = 1'b0;
  logic       trained_meta = 1'b0, trained_sync = 1'b0;
  logic [6:0] lane_tap_meta [LANES];
  logic       reset_meta = 1'b1, reset_sync = 1'b1;
  logic       alive_meta = 1'b0, alive_sync = 1'b0, alive_last = 1'b0;
  logic       crc_meta = 1'b0, crc_sync = 1'b0, crc_last = 1'b0;
  logic       code_meta = 1'b0, code_sync = 1'b0, code_last = 1'b0;
  logic       overflow_meta = 1'b0, overflow_sync = 1'b0, overflow_last = 1'b0;

  always_ff @(posedge dp_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    locked_meta <= locked;
    locked_sync <= locked_meta;
    trained_meta <= trained;
    trained_sync <= trained_meta;
    reset_meta <= link_rst;
    reset_sync <= reset_meta;
    alive_meta <= alive_toggle;
    alive_sync <= alive_meta;
    alive_last <= alive_sync;
    crc_meta <= crc_toggle;
    crc_sync <= crc_meta;
    crc_last <= crc_sync;
    code_meta <= code_toggle;
    code_sync <= code_meta;
    code_last <= code_sync;
    overflow_meta <= overflow_toggle;
    overflow_sync <= overflow_meta;
    overflow_last <= overflow_sync;
  end

  // LINK RESET
  // link_rst clears the outputs at once and is released through the synchronizer, so rx_valid is low from
  // the cycle after the reset is asserted even when the link clock has stopped.
  logic link_held;
  logic valid_reg;
  logic [15:0] sample_reg;

  always_ff @(posedge dp_clk or posedge link_rst) begin
    if (link_rst) link_held <= 1'b1;
    else link_held <= reset_sync;
  end

  assign rx_valid = valid_reg && !link_held;
  assign status_held = link_held;
  assign rx_sample = link_held ? 16'd0 : sample_reg;

  // Taps are taken when training ends, and they hold until the next link reset. The capture register reads
  // zero whenever status_trained is low, because both follow the same condition.
  always_ff @(posedge dp_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!trained_sync || link_held) lane_tap_meta[l] <= 7'd0;
      else if (!status_trained) lane_tap_meta[l] <= trained_tap[l];
    end
    status_trained <= trained_sync && !link_held;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) lane_tap[l] = lane_tap_meta[l];
  end

  // LINK CLOCK ALIVE
  logic [6:0] alive_timer;                               // LFSR, 32 cycles to the end, held there

  always_ff @(posedge dp_clk) begin
    if (dp_rst) alive_timer <= LFSR_END;
    else if (alive_sync != alive_last) alive_timer <= lfsr_before(32);
    else if (alive_timer != LFSR_END) alive_timer <= lfsr_next(alive_timer);
  end

  logic clock_alive;

  always_ff @(posedge dp_clk) begin
    clock_alive <= alive_timer != LFSR_END;
    status_clock_alive <= clock_alive && !link_held;
    event_clock_lost <= !dp_rst && status_clock_alive && !(clock_alive && !link_held) && !link_held;
    status_locked <= locked_sync && !link_held;
    event_lock_lost <= !dp_rst && status_locked && !locked_sync && !link_held;
  end

  // READ QUEUE
  // The EBR's own output register holds the word after the head, and the head register keeps the EBR's
  // slow clock-to-output off the decision logic.
  logic [9:0]  read_pointer = '0;
  logic        available;
  logic        slot_valid;                                // the EBR output holds a word not yet taken
  logic [FIFO_WIDTH-1:0] head;
  logic        head_valid;
  logic        take;
  logic        pop;
  logic        fetch;
  logic        head_changed;

  assign available = gray(read_pointer) != write_gray_sync;
  assign fetch = available && !dp_rst && !(slot_valid && head_valid);
  assign fifo_read = fetch;
  assign fifo_read_address = read_pointer[8:0];
  assign take = slot_valid && (!head_valid || pop);
  assign head_changed = pop || take;

  always_ff @(posedge dp_clk) begin
    if (fetch) read_pointer <= read_pointer + 10'd1;
    read_gray <= gray(read_pointer);
    if (take) head <= fifo_read_data;
    if (dp_rst) begin
      slot_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      slot_valid <= fetch || (slot_valid && !take);
      head_valid <= take || (head_valid && !pop);
    end
  end

  // SECOND is a multiple of MAX_WAIT + 1, so the window after a wrap of the second, from -SECOND to
  // -SECOND + MAX_WAIT, is one pattern of the upper bits.
  localparam int WAIT_BITS = $clog2(MAX_WAIT + 1);
  localparam logic [26:0] WRAPPED = 27'(-SECOND);

  // HEADER TIMING
  // due is a copy of the timebase's link_due, the count of the sample due at the next strobe, valid from the
  // clock after the strobe.
  logic [25:0] due;
  logic [1:0]  since_strobe;                              // clocks since the strobe, less one
  logic        head_fresh;                                // the head changed in the last clock
  logic [1:0]  head_age;                                  // clocks since the head changed, when not fresh
  logic        due_window;                                // since_strobe is 1 and the head is not fresh
  logic        head_old;                                  // three clocks or more since the head changed
  logic        match;                                     // the head is due at the next strobe
  logic [25:0] head_count;                                // the head's count a clock later, for the window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] difference;                                // low bits only carry into the window test
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_window;                                 // count - due mod SECOND is 0 to MAX_WAIT

  // Every receiver keeps its own copy of due. Merged, one register would drive the window logic of three
  // receivers across the die, which set the dp_clk limit of the whole device.
  timing_copy #(.WIDTH(26)) due_copy (.clk(dp_clk), .d(link_due), .q(due));

  // The pop decision reaches only head_fresh. The age and the window are read from registers, so the decision
  // and the terms that follow from it do not chain within one clock.
  always_ff @(posedge dp_clk) begin
    since_strobe <= sample_stb ? 2'd0 : (since_strobe == 2'd3 ? 2'd3 : since_strobe + 2'd1);
    head_fresh <= head_changed;
    head_age <= head_fresh ? 2'd1 : (head_age == 2'd3 ? 2'd3 : head_age + 2'd1);
    match <= head[25:0] == due;
    head_count <= head[25:0];
    in_window <= difference[26:WAIT_BITS] == '0 || difference[26:WAIT_BITS] == WRAPPED[26:WAIT_BITS];
  end

  initial begin
    if (SECOND % (MAX_WAIT + 1) != 0 || (MAX_WAIT & (MAX_WAIT + 1)) != 0)
      $fatal(1, "link_align needs MAX_WAIT + 1 a power of 2 that divides SECOND");
  end

  // ALIGNMENT
  typedef enum logic {ALIGNING, ALIGNED} align_state_t;

  align_state_t state;
  logic         force_invalid;
  logic         overflow_seen;
  logic         header_usable;
  logic         header_due;

  always_ff @(posedge dp_clk) begin
    overflow_seen <= overflow_sync != overflow_last;
    force_invalid <= !time_valid || reset_sync || !locked_sync || !clock_alive
                  || (overflow_sync != overflow_last);
  end
  // The window is tested from a registered copy of the head, so it is ready two clocks after the head
  // changes, still before the head_age of 3 at which a header out of the window is dropped.
  assign due_window = since_strobe == 2'd1 && !head_fresh;
  assign head_old = !head_fresh && head_age == 2'd3;
  assign difference = {1'b0, head_count} - {1'b0, due};
  assign header_usable = head[GOOD] && head[DATA_VALID];
  assign header_due = due_window && match;

  always_comb begin
    pop = 1'b0;
    if (!dp_rst && head_valid) begin
      if (state == ALIGNED && !force_invalid) begin
        if (sample_stb) pop = !head[HEADER];
        else if (head[HEADER] && header_due && header_usable) pop = 1'b1;
      end else if (!head[HEADER] || !header_usable || force_invalid) begin
        pop = 1'b1;
      end else if (header_due && !force_invalid) begin
        pop = 1'b1;
      end else if (head_old && !in_window) begin
        pop = 1'b1;
      end
    end
  end

  always_ff @(posedge dp_clk) begin
    event_mismatch <= 1'b0;
    event_underflow <= 1'b0;
    event_overflow <= 1'b0;
    event_idle <= 1'b0;
    if (dp_rst || reset_sync) begin
      state <= ALIGNING;
      sample_reg <= '0;
      valid_reg <= 1'b0;
      status_source_locked <= 1'b0;
      crc_error_count <= '0;
      code_error_count <= '0;
      alignment_count <= '0;
    end else begin
      if (crc_sync != crc_last) crc_error_count <= crc_error_count + 16'd1;
      if (code_sync != code_last) code_error_count <= code_error_count + 16'd1;
      event_overflow <= overflow_seen;
      if (head_valid && head[HEADER] && !head[DATA_VALID] && !(state == ALIGNED && !force_invalid))
        event_idle <= 1'b1;

      if (state == ALIGNED) begin
        if (force_invalid) begin
          state <= ALIGNING;
          sample_reg <= '0;
          valid_reg <= 1'b0;
        end else if (sample_stb) begin
          if (head_valid && !head[HEADER] && !head[ERROR]) begin
            sample_reg <= head[15:0];
            valid_reg <= 1'b1;
          end else begin
            sample_reg <= '0;
            valid_reg <= 1'b0;
            state <= ALIGNING;
            if (!(head_valid && !head[HEADER])) event_underflow <= 1'b1;
          end
        end else if (head_valid && head[HEADER] && due_window && !sample_stb) begin
          if (head[SOURCE_LOCKED] != status_source_locked) status_source_locked <= head[SOURCE_LOCKED];
          if (!(match && header_usable)) begin
            state <= ALIGNING;
            if (!match) event_mismatch <= 1'b1;
            if (!head[DATA_VALID]) event_idle <= 1'b1;
          end
        end
      end else begin
        if (sample_stb) begin
          sample_reg <= '0;
          valid_reg <= 1'b0;
        end
        if (head_valid && head[HEADER] && header_due && header_usable && !force_invalid) begin
          state <= ALIGNED;
          status_source_locked <= head[SOURCE_LOCKED];
          alignment_count <= alignment_count + 16'd1;
        end
      end
    end
  end

  assign status_aligned = state == ALIGNED && !link_held;

endmodule
