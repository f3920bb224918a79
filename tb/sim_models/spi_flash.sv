// Behavioural 128 Mbit SPI NOR flash after the Winbond W25Q128JV, single-bit SPI only, for simulation.
`timescale 1ns / 1ps

module spi_flash #(
  parameter int    ADDRESS_BITS = 24,
  // Program and erase times are the data sheet's typical values multiplied by TIME_SCALE.
  parameter real   TIME_SCALE = 0.01,
  parameter real   PAGE_PROGRAM_NS = 400_000.0,       // tPP, 0.4 ms
  parameter real   SECTOR_ERASE_NS = 45_000_000.0,    // tSE, 45 ms
  parameter real   BLOCK_ERASE_NS = 150_000_000.0,    // tBE2, 150 ms
  parameter real   RESET_NS = 30_000.0,               // tRST, 30 us, not scaled
  parameter real   POWER_DOWN_NS = 3_000.0,           // tDP and tRES1, 3 us, not scaled
  parameter real   CLOCK_TO_OUTPUT_NS = 6.0,          // tCLQV
  parameter real   DESELECT_NS = 50.0,                // tSHSL2, the longer deselect time
  parameter real   SELECT_SETUP_NS = 5.0,             // tSLCH
  parameter real   SELECT_HOLD_NS = 3.0,              // tCHSH
  parameter real   DATA_SETUP_NS = 2.0,               // tDVCH
  parameter real   DATA_HOLD_NS = 3.0,                // tCHDX
  parameter real   READ_PERIOD_NS = 20.0,             // 50 MHz limit of the 0x03 read
  parameter real   FAST_PERIOD_NS = 7.5,              // 133 MHz limit of every other command
  parameter string INIT_FILE = ""                     // $readmemh-style byte per line, loaded at time 0
) (
  input  logic clk,
  input  logic csn,
  input  logic mosi,
  output logic miso
);

  localparam int SIZE = 1 << ADDRESS_BITS;

  // Bytes are stored inverted so that the zero-filled array starts erased without a 16 M-step loop.
  bit [7:0] stored [0:SIZE-1];

  int error_count = 0;
  int executed_count = 0;                // commands carried out, for the testbench

  // STATE
  logic        write_enable_latch = 1'b0;
  logic        powered_down = 1'b0;
  logic        reset_enabled = 1'b0;     // the previous command was 0x66
  realtime     busy_until = 0.0;
  realtime     ready_at = 0.0;           // end of a reset or of a power-down transition
  logic        clear_latch_when_done = 1'b0;

  // COMMAND IN PROGRESS
  logic [7:0]  opcode;
  logic [7:0]  incoming;
  int          bit_count;
  logic [ADDRESS_BITS-1:0] address;
  logic        ignored;                  // refused at its opcode
  logic        sending;
  logic [7:0]  outgoing;
  int          outgoing_bit;
  int          outgoing_index;
  logic        launched;
  logic [7:0]  page_buffer [0:255];
  logic        page_written [0:255];
  int          data_bytes;

  // TIMING RECORDS
  realtime     last_select_rise = -1.0e9;
  realtime     last_select_fall = -1.0e9;
  realtime     last_clock_rise = -1.0e9;
  realtime     last_data_change = -1.0e9;
  realtime     period_limit;

  initial begin
    miso = 1'bz;
    if (INIT_FILE != "") load_hex(INIT_FILE, 0);
  end

  // CONTENT ACCESS
  function automatic logic [7:0] read_byte(input int at);
    return ~stored[at & (SIZE - 1)];
  endfunction

  task automatic write_byte(input int at, input logic [7:0] value);
    stored[at & (SIZE - 1)] = ~value;
  endtask

  task automatic erase_range(input int first, input int count);
    for (int i = 0; i < count; i++) stored[(first + i) & (SIZE - 1)] = 8'h00;
  endtask

  // One hexadecimal byte per whitespace-separated token, placed from base on
  task automatic load_hex(input string file, input int base);
    int handle, value, at;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ERROR spi_flash: cannot open %s", file);
      error_count++;
      return;
    end
    at = base;
    while ($fscanf(handle, "%h", value) == 1) begin
      write_byte(at, value[7:0]);
      at++;
    end
    $fclose(handle);
    $display("spi_flash: %0d bytes from %s at 0x%06h", at - base, file, base);
  endtask

  task automatic load_binary(input string file, input int base);
    int handle, value, at;
    handle = $fopen(file, "rb");
    if (handle == 0) begin
      $display("ERROR spi_flash: cannot open %s", file);
      error_count++;
      return;
    end
    at = base;
    value = $fgetc(handle);
    while (value != -1) begin
      write_byte(at, value[7:0]);
      at++;
      value = $fgetc(handle);
    end
    $fclose(handle);
    $display("spi_flash: %0d bytes from %s at 0x%06h", at - base, file, base);
  endtask

  // Written in the format that load_hex reads, so that a dump restores the part exactly
  task automatic dump_hex(input string file, input int first, input int count);
    int handle;
    handle = $fopen(file, "w");
    if (handle == 0) begin
      $display("ERROR spi_flash: cannot open %s", file);
      error_count++;
      return;
    end
    for (int i = 0; i < count; i++) $fwrite(handle, "%02h\n", read_byte(first + i));
    $fclose(handle);
  endtask

  task automatic flag(input string message);
    error_count++;
    $display("ERROR spi_flash at %0t: %s", $realtime, message);
  endtask

  // STATUS
  function automatic logic busy();
    return $realtime < busy_until;
  endfunction

  task automatic settle();
    if (!busy() && clear_latch_when_done) begin
      write_enable_latch    = 1'b0;
      clear_latch_when_done = 1'b0;
    end
  endtask

  // The latch falls when a program or erase ends, which the register shows before the next settle()
  function automatic logic [7:0] status_register();
    return {6'b0, write_enable_latch && !(clear_latch_when_done && !busy()), busy()};
  endfunction

  function automatic logic [7:0] jedec_byte(input int index);
    case (index % 3)
      0: return 8'hEF;                   // Winbond
      1: return 8'h40;                   // memory type
      default: return 8'h18;             // capacity, 2^24 bytes
    endcase
  endfunction

  // SELECT
  always @(negedge csn) begin
    if (clk !== 1'b0) flag("CLK not low when /CS fell (mode 0)");
    if ($realtime - last_select_rise < DESELECT_NS)
      flag($sformatf("/CS high for %0.1f ns, under tSHSL", $realtime - last_select_rise));
    last_select_fall = $realtime;
    settle();
    opcode       = 8'h00;
    bit_count    = 0;
    ignored      = 1'b0;
    sending      = 1'b0;
    outgoing_bit   = 0;
    outgoing_index = 0;
    data_bytes     = 0;
    period_limit = FAST_PERIOD_NS;
  end

  // INPUT SAMPLING
  always @(posedge clk) begin
    if (csn === 1'b0) begin
      if ($realtime - last_select_fall < SELECT_SETUP_NS) flag("CLK rose within tSLCH of /CS falling");
      if ($realtime - last_data_change < DATA_SETUP_NS) flag("DI changed within tDVCH of CLK rising");
      if ($realtime - last_clock_rise < period_limit && bit_count > 0)
        flag($sformatf("CLK period %0.1f ns under %0.1f ns", $realtime - last_clock_rise, period_limit));
      if (mosi !== 1'b0 && mosi !== 1'b1 && !sending) flag("DI unknown at CLK rising");
      last_clock_rise = $realtime;
      incoming = {incoming[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0) take_byte(bit_count / 8 - 1, incoming);
    end
  end

  always @(mosi)
    if (csn === 1'b0) begin
      if ($realtime - last_clock_rise < DATA_HOLD_NS && bit_count > 0) flag("DI changed within tCHDX of CLK rising");
      last_data_change = $realtime;
    end

  // OUTPUT, launched on the falling edge and valid tCLQV later
  always @(negedge clk)
    if (csn === 1'b0 && sending) begin
      launched = outgoing[7 - outgoing_bit];
      miso = 1'bx;
      outgoing_bit++;
      if (outgoing_bit == 8) begin
        outgoing_bit = 0;
        outgoing_index++;
        next_output();
      end
      #(CLOCK_TO_OUTPUT_NS) if (csn === 1'b0) miso = launched;
    end

  always @(posedge csn) begin
    miso = 1'bz;
    if ($realtime - last_clock_rise < SELECT_HOLD_NS) flag("/CS rose within tCHSH of CLK rising");
    last_select_rise = $realtime;
    if (bit_count > 0 && !ignored) finish_command();
  end

  // COMMAND DECODE
  task automatic take_byte(input int index, input logic [7:0] value);
    if (index == 0) begin
      opcode = value;
      if (busy() && value != 8'h05) begin
        flag($sformatf("command 0x%02h while BUSY", value));
        ignored = 1'b1;
      end else if ($realtime < ready_at) begin
        flag($sformatf("command 0x%02h within tRST, tDP or tRES1", value));
        ignored = 1'b1;
      end else if (powered_down && value != 8'hAB) begin
        ignored = 1'b1;
      end else begin
        start_command(value);
      end
    end else if (!ignored) begin
      case (opcode)
        8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8: begin
          if (index <= 3) address = ADDRESS_BITS'({address, value});
          if (index == 3 && opcode == 8'h03) begin_read();
          if (index == 4 && opcode == 8'h0B) begin_read();
          if (index >= 4 && opcode == 8'h02) begin
            page_buffer[(address + data_bytes) & 8'hFF] = value;
            page_written[(address + data_bytes) & 8'hFF] = 1'b1;
            data_bytes++;
          end
        end
        8'hAB: if (index == 3) begin
          outgoing = 8'h17;              // device ID
          sending  = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  task automatic start_command(input logic [7:0] value);
    if (value != 8'h99) reset_enabled = 1'b0;
    case (value)
      8'h05: begin
        outgoing = status_register();
        sending  = 1'b1;
      end
      8'h9F: begin
        outgoing = jedec_byte(0);
        sending  = 1'b1;
      end
      8'h03: period_limit = READ_PERIOD_NS;
      8'h02: for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
      8'h06, 8'h04, 8'h0B, 8'h20, 8'hD8, 8'hAB, 8'hB9, 8'h66, 8'h99: ;
      default: begin
        flag($sformatf("command 0x%02h is not modelled", value));
        ignored = 1'b1;
      end
    endcase
  endtask

  task automatic begin_read();
    outgoing = read_byte(address);
    sending  = 1'b1;
  endtask

  task automatic next_output();
    case (opcode)
      8'h05: outgoing = status_register();
      8'h9F: outgoing = jedec_byte(outgoing_index);
      8'h03, 8'h0B: begin
        address  = address + 1'b1;
        outgoing = read_byte(address);
      end
      default: ;
    endcase
  endtask

  // Program, erase and the latch commands act when /CS rises on a byte boundary, as the data sheet requires.
  task automatic finish_command();
    logic whole_bytes;
    int   length;
    int   at;
    whole_bytes = bit_count % 8 == 0;
    length      = bit_count / 8;
    if (!whole_bytes) return;
    case (opcode)
      8'h06: if (length == 1) begin
        write_enable_latch = 1'b1;
        executed_count++;
      end
      8'h04: if (length == 1) begin
        write_enable_latch = 1'b0;
        executed_count++;
      end
      8'h02: if (length >= 5 && write_enable_latch) begin
        for (int i = 0; i < 256; i++)
          if (page_written[i]) begin
            at = {address[ADDRESS_BITS-1:8], 8'(i)};
            write_byte(at, read_byte(at) & page_buffer[i]);
          end
        start_busy(PAGE_PROGRAM_NS);
      end
      8'h20: if (length == 4 && write_enable_latch) begin
        erase_range({address[ADDRESS_BITS-1:12], 12'h000}, 4096);
        start_busy(SECTOR_ERASE_NS);
      end
      8'hD8: if (length == 4 && write_enable_latch) begin
        erase_range({address[ADDRESS_BITS-1:16], 16'h0000}, 65536);
        start_busy(BLOCK_ERASE_NS);
      end
      8'hB9: if (length == 1) begin
        powered_down = 1'b1;
        ready_at     = $realtime + POWER_DOWN_NS;
        executed_count++;
      end
      8'hAB: begin
        if (powered_down) ready_at = $realtime + POWER_DOWN_NS;
        powered_down = 1'b0;
        executed_count++;
      end
      8'h66: if (length == 1) begin
        reset_enabled = 1'b1;
        executed_count++;
      end
      8'h99: if (length == 1 && reset_enabled) begin
        reset_enabled      = 1'b0;
        write_enable_latch = 1'b0;
        ready_at           = $realtime + RESET_NS;
        executed_count++;
      end
      default: ;
    endcase
  endtask

  task automatic start_busy(input real typical_ns);
    busy_until            = $realtime + typical_ns * TIME_SCALE;
    clear_latch_when_done = 1'b1;
    executed_count++;
  endtask

endmodule
