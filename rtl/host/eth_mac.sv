// Gigabit RGMII MAC with dual-clock frame buffers behind the register bus.
module eth_mac (
  input  logic        cpu_clk,
  input  logic        cpu_rst,

  // REGISTER BUS SLAVE (cpu_clk)
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [17:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,

  // RGMII RECEIVE (eth_rx_clk), IDDRX1F outputs {ctl, data}
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [4:0]  rx_rise,
  input  logic [4:0]  rx_fall,

  // RGMII TRANSMIT (eth_tx_clk), ODDRX1F inputs {ctl, data}
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output logic [4:0]  tx_rise,
  output logic [4:0]  tx_fall,

  // MDIO (cpu_clk)
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_link_up
);

  localparam int POINTER_WIDTH = 11;             // 1,024 words and a wrap bit
  localparam int BUFFER_WORDS  = 1024;
  localparam int MAX_FRAME     = 1518;           // FCS included
  localparam int WINDOW_WORDS  = 379;            // a 1,514-byte frame
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  // Buffer words taken by a frame of this many bytes, its length word included
  function automatic pointer_t frame_words(input logic [10:0] length);
    return pointer_t'(({1'b0, length} + 12'd7) >> 2);
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // BUFFER POINTERS CROSSING CLOCKS
  pointer_t rx_published_gray;                   // eth_rx_clk to cpu_clk
  pointer_t rx_release_gray;                     // cpu_clk to eth_rx_clk
  pointer_t tx_published_gray;                   // cpu_clk to eth_tx_clk
  pointer_t tx_sent_gray;                        // eth_tx_clk to cpu_clk

  // BUFFER RESETS
  // Each buffer's cpu_clk end is reset with its Ethernet end, so both pointers restart together.
  logic rx_buffer_rst, tx_buffer_rst;

  reset_generator #(.HOLD_CYCLES(1)) rx_buffer_reset (.clk(cpu_clk), .hold(eth_rx_rst), .rst(rx_buffer_rst));
  reset_generator #(.HOLD_CYCLES(1)) tx_buffer_reset (.clk(cpu_clk), .hold(eth_tx_rst), .rst(tx_buffer_rst));

  logic [47:0] station_mac = '0;                 // MAC_HIGH and MAC_LOW, kept

  // ==========================================================================================================
  // RECEIVE, eth_rx_clk
  // ==========================================================================================================
  logic [7:0] rx_byte;
  logic rx_valid, rx_valid_last, rx_error;

  // The rising edge carries bits 3:0 and RX_DV, the falling edge bits 7:4 and RX_DV xor RX_ER.
  always_ff @(posedge eth_rx_clk) begin
    rx_byte       <= {rx_fall[3:0], rx_rise[3:0]};
    rx_valid      <= rx_rise[4];
    rx_error      <= rx_rise[4] ^ rx_fall[4];
    rx_valid_last <= rx_valid;
  end

  // STATION ADDRESS
  // The address is taken only when two synchronized samples agree, so a write caught half way is never
  // compared with a frame.
  logic [47:0] station_mac_meta, station_mac_sync, station_mac_last, station_address;

  always_ff @(posedge eth_rx_clk) begin
    station_mac_meta <= station_mac;
    station_mac_sync <= station_mac_meta;
    station_mac_last <= station_mac_sync;
    if (station_mac_sync == station_mac_last) station_address <= station_mac_sync;
  end

  // RECEIVER
  typedef enum logic [2:0] {RX_IDLE, RX_PREAMBLE, RX_DATA, RX_END, RX_DISCARD} rx_state_t;

  rx_state_t rx_state;
  logic [31:0] rx_crc;
  logic [10:0] rx_count;                         // bytes with FCS, held at 1,519
  logic [47:0] rx_destination;
  logic rx_station_match, rx_broadcast_match;
  logic rx_long_enough, rx_faulty, rx_overflow;
  logic [23:0] rx_word;                          // the last three bytes
  pointer_t rx_commit, rx_write, rx_published;
  pointer_t rx_released;                         // from cpu_clk
  logic rx_room;
  logic rx_ram_write;
  logic [9:0] rx_ram_address;
  logic [31:0] rx_ram_data;
  logic rx_drop_toggle, rx_fcs_toggle, rx_fault_toggle;
  logic rx_addressed;
  logic [10:0] rx_frame_length;
  logic rx_end_fault, rx_end_fcs, rx_end_drop, rx_end_commit;   // the frame's outcome, one or none

  gray_receiver #(.WIDTH(POINTER_WIDTH)) rx_release_sync (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .source_gray(rx_release_gray), .pointer(rx_released)
  );

  assign rx_addressed    = (rx_station_match || rx_broadcast_match) && rx_count >= 11'd6;
  assign rx_frame_length = rx_count - 11'd4;

  // A frame is taken only from a rising RX_DV, so after eth_rx_rst the first frame is one that starts after it.
  always_ff @(posedge eth_rx_clk or posedge eth_rx_rst)
    if (eth_rx_rst) begin
      rx_state           <= RX_IDLE;
      rx_crc             <= '1;
      rx_count           <= '0;
      rx_destination     <= '0;
      rx_station_match   <= 1'b0;
      rx_broadcast_match <= 1'b0;
      rx_long_enough     <= 1'b0;
      rx_faulty          <= 1'b0;
      rx_overflow        <= 1'b0;
      rx_word            <= '0;
      rx_commit          <= '0;
      rx_write           <= '0;
      rx_ram_write       <= 1'b0;
      rx_ram_address     <= '0;
      rx_ram_data        <= '0;
      rx_drop_toggle     <= 1'b0;
      rx_fcs_toggle      <= 1'b0;
      rx_fault_toggle    <= 1'b0;
      rx_end_fault       <= 1'b0;
      rx_end_fcs         <= 1'b0;
      rx_end_drop        <= 1'b0;
      rx_end_commit      <= 1'b0;
    end else begin
      rx_ram_write <= 1'b0;
      if (rx_state != RX_DATA && rx_state != RX_END) begin
        rx_crc             <= '1;
        rx_count           <= '0;
        rx_destination     <= station_address;
        rx_station_match   <= 1'b1;
        rx_broadcast_match <= 1'b1;
        rx_long_enough     <= 1'b0;
        rx_faulty          <= 1'b0;
        rx_overflow        <= 1'b0;
        rx_write           <= rx_commit + 1'b1;
      end

      case (rx_state)
        RX_IDLE:
          if (rx_valid && !rx_valid_last) begin
            if (rx_byte == 8'h55)      rx_state <= RX_PREAMBLE;
            else if (rx_byte == 8'hD5) rx_state <= RX_DATA;
            else                       rx_state <= RX_DISCARD;
          end

        RX_PREAMBLE:
          if (!rx_valid)              rx_state <= RX_IDLE;
          else if (rx_byte == 8'hD5)  rx_state <= RX_DATA;
          else if (rx_byte != 8'h55)  rx_state <= RX_DISCARD;

        RX_DATA:
          if (rx_valid) begin
            rx_crc  <= crc_byte(rx_crc, rx_byte);
            rx_word <= {rx_byte, rx_word[23:8]};
            if (rx_count != 11'(MAX_FRAME + 1)) rx_count <= rx_count + 1'b1;

            // Destination, station address or broadcast
            if (rx_count < 11'd6) begin
              rx_destination <= rx_destination << 8;
              if (rx_byte != rx_destination[47:40]) rx_station_match <= 1'b0;
              if (rx_byte != 8'hFF)                 rx_broadcast_match <= 1'b0;
            end

            if (rx_error || rx_count >= 11'(MAX_FRAME)) rx_faulty <= 1'b1;
            if (rx_count == 11'd63) rx_long_enough <= 1'b1;

            // Words are stored as they fill. The FCS ends in the last word, or in a word past the frame.
            if (rx_count[1:0] == 2'd3 && rx_count < 11'(MAX_FRAME)) begin
              if (rx_room) begin
                rx_ram_write   <= 1'b1;
                rx_ram_address <= rx_write[9:0];
                rx_ram_data    <= {rx_byte, rx_word};
                rx_write       <= rx_write + 1'b1;
              end else begin
                rx_overflow <= 1'b1;
              end
            end
          end else begin
            // End of frame, each one counted once under the first cause that applies
            rx_state      <= RX_END;
            rx_end_fault  <= rx_addressed && (rx_faulty || !rx_long_enough);
            rx_end_fcs    <= rx_addressed && !rx_faulty && rx_long_enough && rx_crc != CRC_RESIDUE;
            rx_end_drop   <= rx_addressed && !rx_faulty && rx_long_enough && rx_crc == CRC_RESIDUE && rx_overflow;
            rx_end_commit <= rx_addressed && !rx_faulty && rx_long_enough && rx_crc == CRC_RESIDUE && !rx_overflow;
          end

        // The outcome is acted on a clock after RX_DV falls, to keep the FCS compare off the buffer's write
        // port. The inter-frame gap leaves RX_DV low for far longer.
        RX_END: begin
          rx_state <= RX_IDLE;
          if (rx_end_fault) rx_fault_toggle <= !rx_fault_toggle;
          if (rx_end_fcs)   rx_fcs_toggle <= !rx_fcs_toggle;
          if (rx_end_drop)  rx_drop_toggle <= !rx_drop_toggle;
          if (rx_end_commit) begin
            rx_ram_write   <= 1'b1;
            rx_ram_address <= rx_commit[9:0];
            rx_ram_data    <= {21'b0, rx_frame_length};
            rx_commit      <= rx_commit + frame_words(rx_frame_length);
          end
        end

        RX_DISCARD:
          if (!rx_valid) rx_state <= RX_IDLE;

        default: rx_state <= RX_IDLE;
      endcase
    end

  // The room is a clock old, and a word is written at most every fourth clock, so one word in hand is enough.
  always_ff @(posedge eth_rx_clk)
    rx_room <= pointer_t'(rx_write - rx_released) < pointer_t'(BUFFER_WORDS - 1);

  gray_pointer #(.WIDTH(POINTER_WIDTH)) rx_publish (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .target(rx_commit), .pointer(rx_published),
    .pointer_gray(rx_published_gray)
  );

  // RECEIVE BUFFER
  logic [31:0] rx_buffer_ebr [BUFFER_WORDS];
  logic [9:0] rx_read_address;
  logic [31:0] rx_read_data;

  always_ff @(posedge eth_rx_clk)
    if (rx_ram_write) rx_buffer_ebr[rx_ram_address] <= rx_ram_data;

  always_ff @(posedge cpu_clk)
    rx_read_data <= rx_buffer_ebr[rx_read_address];

  // ==========================================================================================================
  // TRANSMIT, eth_tx_clk
  // ==========================================================================================================
  typedef enum logic [2:0] {TX_IDLE, TX_HEADER, TX_WAIT, TX_PREAMBLE, TX_DATA, TX_FCS, TX_GAP} tx_state_t;

  tx_state_t tx_state;
  pointer_t tx_ready;                            // published by cpu_clk
  pointer_t tx_start, tx_done, tx_read, tx_words;
  logic [10:0] tx_data_left;
  logic [5:0] tx_pad_left;
  logic [3:0] tx_step;
  logic [1:0] tx_lane;
  logic [31:0] tx_crc, tx_word, tx_fetch, tx_fetch_held, tx_fetched;
  logic [7:0] tx_byte, tx_payload;
  logic tx_enable;

  gray_receiver #(.WIDTH(POINTER_WIDTH)) tx_publish_sync (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .source_gray(tx_published_gray), .pointer(tx_ready)
  );

  gray_pointer #(.WIDTH(POINTER_WIDTH)) tx_release (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .target(tx_start), .pointer(tx_done), .pointer_gray(tx_sent_gray)
  );

  assign tx_payload = tx_data_left != '0 ? tx_word[7:0] : 8'h00;

  // A frame leaves only once all of it is in the buffer, so the transmitter never runs dry.
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) begin
      tx_state     <= TX_IDLE;
      tx_start     <= '0;
      tx_read      <= '0;
      tx_words     <= '0;
      tx_data_left <= '0;
      tx_pad_left  <= '0;
      tx_step      <= '0;
      tx_lane      <= '0;
      tx_crc       <= '1;
      tx_word      <= '0;
      tx_byte      <= '0;
      tx_enable    <= 1'b0;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          tx_step <= '0;
          tx_read <= tx_start;
          if (tx_ready != tx_start) tx_state <= TX_HEADER;
        end

        // The length word is in tx_fetched three clocks after its address. Each data word is taken four
        // clocks after its address.
        TX_HEADER: begin
          tx_step <= tx_step + 1'b1;
          if (tx_step == 4'd3) begin
            tx_data_left <= tx_fetched[10:0];
            tx_words     <= frame_words(tx_fetched[10:0]);
            tx_read      <= tx_start + 1'b1;
            tx_step      <= '0;
            tx_state     <= TX_WAIT;
          end
        end

        TX_WAIT:
          if (pointer_t'(tx_ready - tx_start) >= tx_words) tx_state <= TX_PREAMBLE;

        TX_PREAMBLE: begin
          tx_enable   <= 1'b1;
          tx_byte     <= tx_step == 4'd7 ? 8'hD5 : 8'h55;
          tx_step     <= tx_step + 1'b1;
          tx_crc      <= '1;
          tx_pad_left <= 6'd60;
          tx_lane     <= '0;
          if (tx_step == 4'd7) begin
            tx_word  <= tx_fetched;
            tx_read  <= tx_read + 1'b1;
            tx_state <= TX_DATA;
          end
        end

        // Short frames are padded with zeros to 60 bytes before the FCS.
        TX_DATA: begin
          tx_byte <= tx_payload;
          tx_crc  <= crc_byte(tx_crc, tx_payload);
          tx_lane <= tx_lane + 1'b1;
          if (tx_lane == 2'd3) begin
            tx_word <= tx_fetched;
            tx_read <= tx_read + 1'b1;
          end else begin
            tx_word <= tx_word >> 8;
          end
          if (tx_data_left != '0) tx_data_left <= tx_data_left - 1'b1;
          if (tx_pad_left != '0)  tx_pad_left  <= tx_pad_left - 1'b1;
          if (tx_data_left <= 11'd1 && tx_pad_left <= 6'd1) begin
            tx_step  <= '0;
            tx_state <= TX_FCS;
          end
        end

        TX_FCS: begin
          tx_step <= tx_step + 1'b1;
          tx_byte <= ~8'(tx_crc >> (8 * tx_step[1:0]));
          if (tx_step == 4'd3) begin
            tx_step  <= '0;
            tx_start <= tx_start + tx_words;
            tx_state <= TX_GAP;
          end
        end

        TX_GAP: begin
          tx_enable <= 1'b0;
          tx_step   <= tx_step + 1'b1;
          if (tx_step == 4'd11) tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase
    end

  // RGMII TRANSMIT ENCODING
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) begin
      tx_rise <= '0;
      tx_fall <= '0;
    end else begin
      tx_rise <= {tx_enable, tx_enable ? tx_byte[3:0] : 4'b0};
      tx_fall <= {tx_enable, tx_enable ? tx_byte[7:4] : 4'b0};
    end

  // FRAMES CUT BY eth_tx_rst
  // These registers stay out of eth_tx_rst. The reset clears the output register before it is seen here
  // through two flops, so the line's enable is kept for three clocks to find whether a frame was leaving.
  logic tx_reset_meta = 1'b1;
  logic tx_reset_last = 1'b1;
  logic [2:0] tx_line_history = '0;
  logic tx_cut_toggle = 1'b0;

  always_ff @(posedge eth_tx_clk) begin
    tx_reset_meta   <= eth_tx_rst;
    tx_reset_last   <= tx_reset_meta;
    tx_line_history <= {tx_line_history[1:0], tx_rise[4]};
    if (tx_reset_meta && !tx_reset_last && tx_line_history != '0) tx_cut_toggle <= !tx_cut_toggle;
  end

  // TRANSMIT BUFFER
  logic [31:0] tx_buffer_ebr [BUFFER_WORDS];
  logic tx_ram_write;
  logic [9:0] tx_ram_address;
  logic [31:0] tx_ram_data;

  always_ff @(posedge cpu_clk)
    if (tx_ram_write) tx_buffer_ebr[tx_ram_address] <= tx_ram_data;

  // The EBR's clock to output takes half the period, and placement can put the buffer far from the pins, so
  // its word is registered twice more.
  always_ff @(posedge eth_tx_clk) begin
    tx_fetch      <= tx_buffer_ebr[tx_read[9:0]];
    tx_fetch_held <= tx_fetch;
    tx_fetched    <= tx_fetch_held;
  end

  // ==========================================================================================================
  // REGISTER BUS, cpu_clk
  // ==========================================================================================================
  logic access_start, access_busy, access_second;
  logic access_write;
  logic [3:0] access_register;
  logic access_is_register, access_rx_window;
  logic in_registers, in_rx_window, in_tx_window, in_window_range;
  logic [31:0] register_data;

  assign in_registers    = bus_address[17:4] == 14'h0002;
  assign in_rx_window    = bus_address[17:12] == 6'h30;
  assign in_tx_window    = bus_address[17:12] == 6'h31;
  assign in_window_range = bus_address[11:0] < 12'(WINDOW_WORDS);
  assign access_start    = bus_request && !access_busy;

  // A request is taken in its first clock and acknowledged two clocks later.
  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst) begin
      access_busy        <= 1'b0;
      access_second      <= 1'b0;
      access_write       <= 1'b0;
      access_register    <= '0;
      access_is_register <= 1'b0;
      access_rx_window   <= 1'b0;
      bus_acknowledge    <= 1'b0;
      bus_read_data      <= '0;
    end else begin
      access_second   <= access_start;
      bus_acknowledge <= access_second;
      if (access_start)         access_busy <= 1'b1;
      else if (bus_acknowledge) access_busy <= 1'b0;

      if (access_start) begin
        access_write       <= bus_write;
        access_register    <= bus_address[3:0];
        access_is_register <= in_registers;
        access_rx_window   <= in_rx_window && in_window_range;
      end

      if (access_second)
        bus_read_data <= access_write ? '0 : register_data;
    end

  // ==========================================================================================================
  // RECEIVE BUFFER, CPU SIDE
  // ==========================================================================================================
  pointer_t rx_available, rx_available_last;     // published by eth_rx_clk
  pointer_t rx_release_target, rx_release_pointer;
  pointer_t rx_words;
  logic [10:0] rx_length;
  logic [4:0] rx_still_count;
  logic rx_resync, rx_header_valid, rx_fetch, rx_fetch_wait, rx_waiting;
  logic rx_release_write;

  gray_receiver #(.WIDTH(POINTER_WIDTH)) rx_commit_sync (
    .clk(cpu_clk), .rst(rx_buffer_rst), .source_gray(rx_published_gray), .pointer(rx_available)
  );

  gray_pointer #(.WIDTH(POINTER_WIDTH)) rx_release (
    .clk(cpu_clk), .rst(rx_buffer_rst), .target(rx_release_target), .pointer(rx_release_pointer),
    .pointer_gray(rx_release_gray)
  );

  assign rx_release_write = access_start && bus_write && in_registers && bus_address[3:0] == 4'h3 && !cpu_rst;

  // A receive reset sets this bit and RX_RELEASE clears it, so firmware can tell that a frame it was copying was
  // cut off by the reset and reads of its window gave zeros.
  logic rx_reset_seen;

  always_ff @(posedge cpu_clk or posedge rx_buffer_rst)
    if (rx_buffer_rst)         rx_reset_seen <= 1'b1;
    else if (rx_release_write) rx_reset_seen <= 1'b0;

  // The length word is fetched while no frame is held, and window reads come only while one is, so the two
  // never share the read port in a clock that matters.
  always_comb
    if (rx_fetch) rx_read_address = rx_release_target[9:0];
    else          rx_read_address = 10'(rx_release_target + 1'b1 + pointer_t'(bus_address[8:0]));

  // RESYNCHRONIZATION
  // A cpu_clk reset discards queued frames by stepping the release pointer up to the published one. The
  // published pointer rests only at a frame end, so the release waits until it has stood still for 31 clocks,
  // which covers an eth_rx_clk down to 2 MHz. Frames are read from the release target, so the release pointer
  // need not have caught up.
  always_ff @(posedge cpu_clk or posedge rx_buffer_rst)
    if (rx_buffer_rst) begin
      rx_release_target <= '0;
      rx_available_last <= '0;
      rx_still_count    <= '0;
      rx_resync         <= 1'b0;
      rx_header_valid   <= 1'b0;
      rx_fetch          <= 1'b0;
      rx_fetch_wait     <= 1'b0;
      rx_waiting        <= 1'b0;
      rx_length         <= '0;
      rx_words          <= '0;
    end else begin
      rx_available_last <= rx_available;
      rx_fetch          <= 1'b0;
      rx_fetch_wait     <= rx_fetch;

      if (cpu_rst || rx_resync) begin
        rx_release_target <= rx_available;
        rx_header_valid   <= 1'b0;
        rx_fetch_wait     <= 1'b0;
        rx_waiting        <= 1'b0;
        if (cpu_rst || rx_available != rx_available_last) rx_still_count <= '0;
        else if (rx_still_count != '1)                   rx_still_count <= rx_still_count + 1'b1;
        if (cpu_rst)
          rx_resync <= 1'b1;
        else if (rx_still_count == '1 && rx_release_target == rx_available)
          rx_resync <= 1'b0;
      end else begin
        // LENGTH WORD
        if (!rx_header_valid && !rx_fetch && !rx_fetch_wait && rx_available != rx_release_target)
          rx_fetch <= 1'b1;
        if (rx_fetch_wait) begin
          rx_header_valid <= 1'b1;
          rx_length       <= rx_read_data[10:0];
          rx_words        <= frame_words(rx_read_data[10:0]);
        end

        // WAITING FRAME
        rx_waiting <= rx_header_valid && pointer_t'(rx_available - rx_release_target) >= rx_words;
        if (rx_release_write && rx_waiting) begin
          rx_release_target <= rx_release_target + rx_words;
          rx_header_valid   <= 1'b0;
          rx_waiting        <= 1'b0;
        end
      end
    end

  // ==========================================================================================================
  // TRANSMIT BUFFER, CPU SIDE
  // ==========================================================================================================
  pointer_t tx_commit, tx_published, tx_sent;
  pointer_t tx_free;
  pointer_t tx_commit_words;
  logic tx_window_write, tx_commit_write, tx_commit_taken;
  logic [10:0] tx_commit_length;

  gray_receiver #(.WIDTH(POINTER_WIDTH)) tx_sent_sync (
    .clk(cpu_clk), .rst(tx_buffer_rst), .source_gray(tx_sent_gray), .pointer(tx_sent)
  );

  gray_pointer #(.WIDTH(POINTER_WIDTH)) tx_publish (
    .clk(cpu_clk), .rst(tx_buffer_rst), .target(tx_commit), .pointer(tx_published),
    .pointer_gray(tx_published_gray)
  );

  assign tx_commit_length = bus_write_data[10:0];
  assign tx_commit_words  = frame_words(tx_commit_length);
  assign tx_window_write  = access_start && bus_write && in_tx_window && in_window_range && !cpu_rst &&
                            pointer_t'(bus_address[8:0]) + 1'b1 < tx_free;
  assign tx_commit_write  = access_start && bus_write && in_registers && bus_address[3:0] == 4'h5 && !cpu_rst;
  assign tx_commit_taken  = tx_commit_write && tx_commit_length >= 11'd14 && tx_commit_length <= 11'd1514 &&
                            tx_commit_words <= tx_free;

  // Published frames are kept through cpu_rst and still sent. A bus access changes tx_free a clock later,
  // before the next access can start. Both pointers leave reset at zero, so the whole buffer is free in the
  // first clock after the release.
  always_ff @(posedge cpu_clk or posedge tx_buffer_rst)
    if (tx_buffer_rst) begin
      tx_commit      <= '0;
      tx_free        <= pointer_t'(BUFFER_WORDS);
      tx_ram_write   <= 1'b0;
      tx_ram_address <= '0;
      tx_ram_data    <= '0;
    end else begin
      tx_free      <= pointer_t'(BUFFER_WORDS) - pointer_t'(tx_commit - tx_sent);
      tx_ram_write <= tx_window_write || tx_commit_taken;
      if (tx_commit_taken) begin
        tx_ram_address <= tx_commit[9:0];
        tx_ram_data    <= {21'b0, tx_commit_length};
        tx_commit      <= tx_commit + tx_commit_words;
      end else begin
        tx_ram_address <= 10'(tx_commit + 1'b1 + pointer_t'(bus_address[8:0]));
        tx_ram_data    <= bus_write_data;
      end
    end

  // ==========================================================================================================
  // REGISTERS, cpu_clk
  // ==========================================================================================================
  logic [4:0] poll_address = '0;                 // MDIO_POLL, kept
  logic poll_enable = 1'b1;
  logic [7:0] rx_drop_count, rx_fcs_count, rx_fault_count, tx_cut_count;
  logic mdio_busy, mdio_command_write;
  logic [15:0] mdio_read_data;

  always_ff @(posedge cpu_clk)
    if (access_start && bus_write && in_registers && !cpu_rst)
      case (bus_address[3:0])
        4'h0: station_mac[47:32] <= bus_write_data[15:0];
        4'h1: station_mac[31:0]  <= bus_write_data;
        4'h8: {poll_enable, poll_address} <= {bus_write_data[8], bus_write_data[4:0]};
        default: ;
      endcase

  always_comb begin
    register_data = '0;
    if (access_is_register)
      case (access_register)
        4'h0: register_data = {16'b0, station_mac[47:32]};
        4'h1: register_data = station_mac[31:0];
        4'h2: register_data = {5'b0, rx_waiting ? rx_length : 11'd0, 14'b0, rx_reset_seen && !rx_buffer_rst, rx_waiting};
        4'h4: register_data = {31'b0, !tx_buffer_rst && tx_free >= frame_words(11'd1514)};
        4'h6: register_data = {rx_fault_count, tx_cut_count, rx_fcs_count, rx_drop_count};
        4'h7: register_data = {mdio_busy, 15'b0, mdio_read_data};
        4'h8: register_data = {23'b0, poll_enable, 3'b0, poll_address};
        default: ;
      endcase
    else if (access_rx_window && rx_waiting)
      register_data = rx_read_data;
  end

  // EVENT COUNTS
  // Each count takes a toggle through two flops. Receive events are not counted while the receive buffer's
  // cpu_clk end is in reset, which covers the toggles being cleared by eth_rx_rst.
  logic [3:0] event_meta, event_sync, event_last;
  logic [3:0] event_seen;

  always_ff @(posedge cpu_clk) begin
    event_meta <= {tx_cut_toggle, rx_fault_toggle, rx_fcs_toggle, rx_drop_toggle};
    event_sync <= event_meta;
  end

  assign event_seen = event_sync ^ event_last;

  always_ff @(posedge cpu_clk)
    event_last <= event_sync;

  always_ff @(posedge cpu_clk or posedge cpu_rst)
    if (cpu_rst) begin
      rx_drop_count  <= '0;
      rx_fcs_count   <= '0;
      rx_fault_count <= '0;
      tx_cut_count   <= '0;
    end else begin
      if (event_seen[0] && !rx_buffer_rst) rx_drop_count  <= rx_drop_count + 1'b1;
      if (event_seen[1] && !rx_buffer_rst) rx_fcs_count   <= rx_fcs_count + 1'b1;
      if (event_seen[2] && !rx_buffer_rst) rx_fault_count <= rx_fault_count + 1'b1;
      if (event_seen[3])                   tx_cut_count   <= tx_cut_count + 1'b1;
    end

  // MDIO
  assign mdio_command_write = access_start && bus_write && in_registers && bus_address[3:0] == 4'h7 && !cpu_rst;

  mdio_master management (
    .clk(cpu_clk), .rst(cpu_rst),
    .command_start(mdio_command_write), .command(bus_write_data[26:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .poll_enable, .poll_address, .link_up(phy_link_up),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

endmodule
