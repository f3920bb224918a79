// Beam latency and group delay across a reload from flash

// ==============================================================================================================
// RELOAD CASE SETTINGS
// ==============================================================================================================
// Antenna 6 is absent after the reload. A fault named by +reload_fault= is planted to show that the checks fail:
// nominal (antenna 2's nominal delay written back 2 samples off), pps (the device's PPS after the reload
// 10 samples behind the digitizers'), link (antenna 6 left running) and flash (the beam-state sectors erased as
// soon as the record is written).
localparam int      RELOAD_ABSENT = 5;
localparam realtime CONFIGURATION_TIME = 200us;
localparam real     GROUP_DELAY_BOUND = 0.1;          // samples
localparam real     MEMBER_DELAY_BOUND = 0.5;         // samples
localparam int      SAMPLES_LOOPED = 4_800_000;       // 120 ms of digitizer samples
localparam logic [31:0] FW_BOOT_STATE = 32'h3F003;
localparam logic [31:0] FW_FAULT = 32'h3F005;
localparam logic [31:0] FW_COMMIT_MISSES = 32'h3F007;
localparam int      BEAM_RECORD_BASE = 32'hFF3000;
localparam logic [31:0] BEAM_RECORD_MAGIC = 32'h4B464253;

string reload_fault = "";

function automatic bit planted(input string name);
  for (int i = 0; i + name.len() <= reload_fault.len(); i++)
    if (reload_fault.substr(i, i + name.len() - 1) == name) return 1;
  return 0;
endfunction

// ==============================================================================================================
// DIGITIZER SAMPLES IN A LOOP
// ==============================================================================================================
// The scenario holds 5.2 ms of samples, and convergence needs about 60 ms, so each link repeats its samples after
// the warm-up. The carrier's phase jumps once a loop, at the same count on every antenna.
event extend_samples;

for (genvar a = 0; a < ANTENNAS; a++) begin : g_reload_samples
  always @(extend_samples) begin
    int first, loop;
    first = int'(param("signal_start"));
    loop = g_link[a].source.samples.size() - first;
    while (g_link[a].source.samples.size() < SAMPLES_LOOPED)
      g_link[a].source.samples.push_back(
        g_link[a].source.samples[first + (g_link[a].source.samples.size() - first) % loop]);
  end
end

// ==============================================================================================================
// RECONFIGURATION MODEL
// ==============================================================================================================
// There is no configuration engine in simulation. When PROGRAMN falls during the reload case, PLL 0's lock is
// forced low, which holds every domain in reset as a lost reference does, and the state that only configuration
// resets is written with the value it had at 0.5 ns, before any clock edge. It is written again at the end of
// CONFIGURATION_TIME, because the commit edge detectors and error flags act on the first writes while the
// clocks run. The CPU RAM and the instruction-set simulator are then loaded again from the image, the weight RAM
// gets its power-up contents, and the lock is released. The flash model keeps its contents. Not modelled: the
// register file's power-up zeros (the simulator keeps its registers, and crt0 stores s0 before writing it), the
// tens of milliseconds that a real part takes, its pins released while it configures, a relock of the PLLs
// (their models run on in phase), the configuration engine's own flash reads, and the power-up contents of the
// other EBRs and of the elastic and output FIFO pointers, which keep their values as over a loss of PLL 0. The primary slot is blank, so the reload is taken to end in this image, as the golden fallback.
event configuration_start;
event configuration_end;
bit   reload_armed = 1'b0;
bit   configuring = 1'b0;
int   configurations = 0;

`define CONFIGURATION_VALUE(name, path) \
  logic [255:0] name; \
  initial #0.5ns name = 256'(path); \
  always @(configuration_start or configuration_end) path = name;

// register block and the synchronizers of its commit toggles
`CONFIGURATION_VALUE(configured_shadow, dut.core.u_register_block.shadow)
`CONFIGURATION_VALUE(configured_transfer, dut.core.u_register_block.transfer)
`CONFIGURATION_VALUE(configured_transfer_swap, dut.core.u_register_block.transfer_swap)
`CONFIGURATION_VALUE(configured_commit_toggle, dut.core.u_register_block.commit_toggle)
`CONFIGURATION_VALUE(configured_commit_seen, dut.core.u_register_block.commit_seen)
`CONFIGURATION_VALUE(configured_commit_captured, dut.core.u_register_block.commit_captured)
`CONFIGURATION_VALUE(configured_commit_frame, dut.core.u_register_block.commit_frame_dp)
`CONFIGURATION_VALUE(configured_commit_frame_meta, dut.core.u_register_block.commit_frame_meta)
`CONFIGURATION_VALUE(configured_request_meta, dut.core.u_register_block.commit_request_meta)
`CONFIGURATION_VALUE(configured_request_sync, dut.core.u_register_block.commit_request_sync)
`CONFIGURATION_VALUE(configured_ack_meta, dut.core.u_register_block.commit_ack_meta)
`CONFIGURATION_VALUE(configured_ack_sync, dut.core.u_register_block.commit_ack_sync)
`CONFIGURATION_VALUE(configured_ack_last, dut.core.u_register_block.commit_ack_last)
`CONFIGURATION_VALUE(configured_nominal_delay, dut.core.u_register_block.nominal_delay)
`CONFIGURATION_VALUE(configured_nominal_phase, dut.core.u_register_block.nominal_phase)
`CONFIGURATION_VALUE(configured_offset_delay, dut.core.u_register_block.offset_delay)
`CONFIGURATION_VALUE(configured_offset_phase, dut.core.u_register_block.offset_phase)
`CONFIGURATION_VALUE(configured_watchdog_count, dut.core.u_register_block.watchdog_count)
`CONFIGURATION_VALUE(configured_watchdog_armed, dut.core.u_register_block.watchdog_armed)
`CONFIGURATION_VALUE(configured_watchdog_repeated, dut.core.u_register_block.watchdog_repeated)
`CONFIGURATION_VALUE(configured_cpu_reset_count, dut.core.u_register_block.cpu_reset_count)
`CONFIGURATION_VALUE(configured_boot_latched, dut.core.u_register_block.boot_latched)
`CONFIGURATION_VALUE(configured_error_flags, dut.core.u_register_block.error_flags)
`CONFIGURATION_VALUE(configured_frame_drops, dut.core.u_register_block.frame_drops)
`CONFIGURATION_VALUE(configured_antenna_delay, dut.core.u_register_block.antenna_delay)
`CONFIGURATION_VALUE(configured_weight_swap, dut.core.u_register_block.weight_swap)
`CONFIGURATION_VALUE(configured_an_shift, dut.core.u_register_block.an_shift)
`CONFIGURATION_VALUE(configured_admit_mask, dut.core.u_register_block.admit_mask)
`CONFIGURATION_VALUE(configured_beam_shift, dut.core.u_register_block.beam_shift)
`CONFIGURATION_VALUE(configured_anchor, dut.core.u_register_block.integration_anchor)
`CONFIGURATION_VALUE(configured_length, dut.core.u_register_block.integration_length)

// weight bank select, its handshake and synchronizers
`CONFIGURATION_VALUE(configured_weight_commit, dut.core.u_combiner.u_weight_table.commit_toggle)
`CONFIGURATION_VALUE(configured_weight_applied, dut.core.u_combiner.u_weight_table.applied_toggle)
`CONFIGURATION_VALUE(configured_bank_select, dut.core.u_combiner.u_weight_table.bank_select)
`CONFIGURATION_VALUE(configured_swap_armed, dut.core.u_combiner.u_weight_table.swap_armed)
`CONFIGURATION_VALUE(configured_done_delay, dut.core.u_combiner.u_weight_table.done_delay)
`CONFIGURATION_VALUE(configured_applied_meta, dut.core.u_combiner.u_weight_table.applied_meta)
`CONFIGURATION_VALUE(configured_applied_sync, dut.core.u_combiner.u_weight_table.applied_sync)
`CONFIGURATION_VALUE(configured_bank_meta, dut.core.u_combiner.u_weight_table.bank_meta)
`CONFIGURATION_VALUE(configured_active_bank_cpu, dut.core.u_combiner.u_weight_table.weight_active_bank)

// accumulator banks and schedule
`CONFIGURATION_VALUE(configured_next_boundary, dut.core.u_accumulators.core.next_boundary)
`CONFIGURATION_VALUE(configured_next_number, dut.core.u_accumulators.core.next_number)
`CONFIGURATION_VALUE(configured_length_active, dut.core.u_accumulators.core.length_active)
`CONFIGURATION_VALUE(configured_anchor_seen, dut.core.u_accumulators.core.anchor_seen)
`CONFIGURATION_VALUE(configured_length_seen, dut.core.u_accumulators.core.length_seen)
`CONFIGURATION_VALUE(configured_change_pending, dut.core.u_accumulators.core.change_pending)
`CONFIGURATION_VALUE(configured_change_late, dut.core.u_accumulators.core.change_late)
`CONFIGURATION_VALUE(configured_change_frame, dut.core.u_accumulators.core.change_frame)
`CONFIGURATION_VALUE(configured_last_frame, dut.core.u_accumulators.core.last_frame)
`CONFIGURATION_VALUE(configured_frame_seen, dut.core.u_accumulators.core.frame_seen)
`CONFIGURATION_VALUE(configured_active_bank, dut.core.u_accumulators.core.active_bank)
`CONFIGURATION_VALUE(configured_read_bank, dut.core.u_accumulators.core.read_bank)
`CONFIGURATION_VALUE(configured_hold, dut.core.u_accumulators.core.hold)
`CONFIGURATION_VALUE(configured_fresh, dut.core.u_accumulators.core.fresh)
`CONFIGURATION_VALUE(configured_swap_pending, dut.core.u_accumulators.core.swap_pending)
`CONFIGURATION_VALUE(configured_idle_valid, dut.core.u_accumulators.core.idle_valid)
`CONFIGURATION_VALUE(configured_dropped, dut.core.u_accumulators.core.dropped)
`CONFIGURATION_VALUE(configured_idle_stamp, dut.core.u_accumulators.core.idle_stamp)

// second of epoch and its PPS detector
`CONFIGURATION_VALUE(configured_pps_meta, dut.core.u_timebase.pps_meta)
`CONFIGURATION_VALUE(configured_pps_sync, dut.core.u_timebase.pps_sync)
`CONFIGURATION_VALUE(configured_pps_last, dut.core.u_timebase.pps_last)
`CONFIGURATION_VALUE(configured_second, dut.core.u_timebase.second)
`CONFIGURATION_VALUE(configured_second_pending, dut.core.u_timebase.second_pending)
`CONFIGURATION_VALUE(configured_second_next, dut.core.u_timebase.second_next)

// CPU fault registers, station address and MDIO poll
`CONFIGURATION_VALUE(configured_fault_cause, dut.cpu.fault_cause_kept)
`CONFIGURATION_VALUE(configured_fault_pc, dut.cpu.fault_pc_kept)
`CONFIGURATION_VALUE(configured_station_mac, dut.mac.station_mac)
`CONFIGURATION_VALUE(configured_poll_address, dut.mac.poll_address)
`CONFIGURATION_VALUE(configured_poll_enable, dut.mac.poll_enable)
`CONFIGURATION_VALUE(configured_tx_cut_toggle, dut.mac.tx_cut_toggle)
`CONFIGURATION_VALUE(configured_tx_line_history, dut.mac.tx_line_history)

`undef CONFIGURATION_VALUE

// power-up contents of the weight RAM and the register file
for (genvar a = 0; a < ANTENNAS; a++) begin : g_configured_weights
  logic [17:0] rows [1024];
  initial #0.5ns rows = dut.core.u_combiner.u_weight_table.g_table[a].table_ram;
  always @(configuration_end) dut.core.u_combiner.u_weight_table.g_table[a].table_ram = rows;
end

import "DPI-C" function int rv32_load_hex(input chandle machine, input string path);

task automatic reconfigure();
  configuring = 1'b1;
  configurations++;
  note($sformatf("PROGRAMN low, configuration %0d starts", configurations));
  force dut.pll0_lock = 1'b0;
  -> configuration_start;
  if (!planted("link")) running[RELOAD_ABSENT] = 1'b0;

  #(CONFIGURATION_TIME);
  $readmemh(`FIRMWARE_HEX, dut.cpu.memory.storage);
  check(rv32_load_hex(lockstep.handle, `FIRMWARE_HEX) == 0, "image loaded again into the instruction-set simulator");
  active_call = -1;
  call_returned = 0;
  foreach (shadow_registers[i]) shadow_registers[i] = '0;
  -> configuration_end;
  release dut.pll0_lock;
  configuring = 1'b0;
  note("configuration done, PLL 0 lock released");
endtask

always @(negedge program_n)
  if (reload_armed && !configuring) reconfigure();

// ==============================================================================================================
// HOST REQUESTS
// ==============================================================================================================
// The case's register accesses go through one process. Verilator inlines a task at every call, and with a
// whole transaction at each call the testbench took 19 minutes to compile.
bit          host_pending = 1'b0;
bit          host_write;
logic [31:0] host_address;
int          host_count;
logic [31:0] host_words [$];
int          host_status;

initial forever begin
  wait (host_pending);
  if (host_write) write_words(host_address, host_words, host_status);
  else read_words(host_address, host_count, host_words, host_status);
  host_pending = 1'b0;
end

task automatic host_access(input bit write, input logic [31:0] address, input int count,
                           input logic [31:0] values [$], output logic [31:0] words [$], output int status);
  wait (!host_pending);
  host_write = write;
  host_address = address;
  host_count = count;
  host_words = values;
  host_pending = 1'b1;
  wait (!host_pending);
  words = host_words;
  status = host_status;
endtask

task automatic reload_read(input logic [31:0] address, output logic [31:0] value);
  logic [31:0] none [$], words [$];
  int status;
  host_access(1'b0, address, 1, none, words, status);
  check(status == 0, $sformatf("READ of %05h status %0d", address, status));
  value = status == 0 ? words[0] : 'x;
endtask

task automatic reload_write(input logic [31:0] address, input logic [31:0] value);
  logic [31:0] words [$];
  int status;
  host_access(1'b1, address, 1, '{value}, words, status);
  check(status == 0, $sformatf("WRITE of %08h to %05h status %0d", value, address, status));
endtask

// ==============================================================================================================
// OUTPUT LINK
// ==============================================================================================================
// The beam link is decoded from the framer's bits as in the core testbench. The latency of a data superframe is
// its arrival less the PPS less its count field, in samples.
tb_link_pkg::superframe_t reload_superframe;
bit      reload_strobe;
realtime reload_arrival;
bit      reload_locked;
int      reload_code_errors, reload_losses, reload_order_errors;

link_sink reload_sink (
  .clk(dut.out_clk), .q(dut.beam_q), .superframe_strobe(reload_strobe), .superframe(reload_superframe),
  .superframe_time(reload_arrival), .locked(reload_locked), .code_errors(reload_code_errors),
  .losses_of_lock(reload_losses), .order_errors(reload_order_errors));

bit  latency_window = 1'b0;
real latency_low, latency_high;
int  latency_superframes;

always @(posedge dut.out_clk)
  if (latency_window && reload_strobe && reload_superframe.data_valid && reload_superframe.crc_ok &&
      reload_superframe.order_ok && reload_superframe.code_errors == 0) begin
    real latency;
    latency = (reload_arrival - pps_time) / SAMPLE_PERIOD_NS - real'(count_distance(reload_superframe.count, 0));
    if (latency < latency_low) latency_low = latency;
    if (latency > latency_high) latency_high = latency;
    latency_superframes++;
  end

task automatic measure_latency(input string label, input realtime span, output real low, output real high);
  latency_low = 1.0e9;
  latency_high = -1.0e9;
  latency_superframes = 0;
  latency_window = 1'b1;
  #(span);
  latency_window = 1'b0;
  low = latency_low;
  high = latency_high;
  check(latency_superframes > 0 && high - low < 1.0,
        $sformatf("%s: output latency %.2f to %.2f samples over %0d data superframes", label, low, high,
                  latency_superframes));
  check(low >= fsc_pkg::LATENCY && low < fsc_pkg::LATENCY + 16,
        $sformatf("%s: output latency %.2f samples against LATENCY %0d", label, low, fsc_pkg::LATENCY));
endtask

// ==============================================================================================================
// BEAM STATE
// ==============================================================================================================
// Each antenna's applied total delay is its coarse delay plus the slope of its active weights across
// neighbouring channels. The geometry is the one that the scenario's weights undo, so the aligned delay of
// antenna a is its total delay plus the longest scenario delay less the scenario's total delay of a.
function automatic real weight_slope_delay(input logic [17:0] rows [256]);
  real slope_re = 0.0, slope_im = 0.0;
  for (int k = 0; k < 255; k++)
    if (k != 127) begin
      real re0 = real'($signed(rows[k][17:9])), im0 = real'($signed(rows[k][8:0]));
      real re1 = real'($signed(rows[k + 1][17:9])), im1 = real'($signed(rows[k + 1][8:0]));
      slope_re += re1 * re0 + im1 * im0;
      slope_im += im1 * re0 - re1 * im0;
    end
  return -$atan2(slope_im, slope_re) / (2.0 * 3.14159265358979) * 256.0;
endfunction

function automatic real geometric_delay(input int antenna);
  logic [17:0] rows [256];
  longint longest = 0;
  for (int a = 0; a < ANTENNAS; a++)
    if (param($sformatf("delay%0d", a)) > longest) longest = param($sformatf("delay%0d", a));
  for (int k = 0; k < 256; k++) rows[k] = weight_rows[1024 * antenna + k];
  return real'(longest) - (real'(param($sformatf("delay%0d", antenna))) + weight_slope_delay(rows));
endfunction

typedef struct {
  real        total [ANTENNAS];
  real        aligned [ANTENNAS];
  logic [5:0] members;
  logic [5:0] valid;
  real        group_delay;
  logic [31:0] nominal_delay [ANTENNAS];
  logic [31:0] offset_delay [ANTENNAS];
  logic [31:0] offset_phase [ANTENNAS];
} beam_state_t;

// Each antenna's delay and rows are read again if a commit could have moved them during the read. Firmware
// writes the DELAY shadows at most 288 frames (1.38 ms) before its COMMIT, so a bank that has not changed
// 1.5 ms after the delay was read was the bank of that delay. A snapshot of all six took longer than the
// 7.4 ms between updates, so the antennas may come from neighbouring commits.
task automatic read_beam(input string label, output beam_state_t state);
  logic [31:0] status_before, status_after, value, none [$], words [$];
  logic [17:0] rows [256];
  int status;

  reload_read(REG_ADMIT, value);
  state.members = value[5:0];
  state.valid = value[13:8];
  for (int a = 0; a < ANTENNAS; a++) begin
    bit consistent = 0;
    for (int attempt = 0; attempt < 4 && !consistent; attempt++) begin
      reload_read(REG_COMMIT_STATUS, status_before);
      host_access(1'b0, WEIGHT_BASE + 1024 * a + 256 * status_before[1], 256, none, words, status);
      for (int k = 0; k < 256; k++) rows[k] = status == 0 ? words[k][17:0] : 18'h10000;
      reload_read(antenna_register(a, ANTENNA_DELAY), value);
      #1.5ms;
      reload_read(REG_COMMIT_STATUS, status_after);
      consistent = status == 0 && !status_before[0] && !status_after[0] && status_before[1] == status_after[1];
    end
    check(consistent, $sformatf("%s: delay and weight rows of antenna %0d read from one commit", label, a + 1));
    state.total[a] = real'(value[10:0]) + weight_slope_delay(rows);
  end

  for (int a = 0; a < ANTENNAS; a++) begin
    reload_read(antenna_register(a, ANTENNA_NOMINAL_DELAY), state.nominal_delay[a]);
    reload_read(antenna_register(a, ANTENNA_OFFSET_DELAY), state.offset_delay[a]);
    reload_read(antenna_register(a, ANTENNA_OFFSET_PHASE), state.offset_phase[a]);
  end

  state.group_delay = 0.0;
  for (int a = 0; a < ANTENNAS; a++) begin
    state.aligned[a] = state.total[a] + geometric_delay(a);
    if (state.members[a]) state.group_delay += state.aligned[a];
  end
  state.group_delay /= $countones(state.members) > 0 ? $countones(state.members) : 1;
  for (int a = 0; a < ANTENNAS; a++)
    note($sformatf("%s: antenna %0d %s, delay %0d + %.4f, aligned %.4f, nominal %08h, offset %08h, phase offset %04h",
                   label, a + 1, state.members[a] ? "member" : "out", int'($floor(state.total[a] + 0.5)),
                   state.total[a] - $floor(state.total[a] + 0.5), state.aligned[a], state.nominal_delay[a],
                   state.offset_delay[a], state.offset_phase[a][15:0]));
  note($sformatf("%s: members %06b, valid %06b, group delay %.4f samples", label, state.members, state.valid,
                 state.group_delay));
endtask

// Every member within MEMBER_DELAY_BOUND of the members' mean
task automatic check_aligned(input string label, input beam_state_t state);
  real worst = 0.0;
  for (int a = 0; a < ANTENNAS; a++)
    if (state.members[a]) begin
      real residual = state.aligned[a] - state.group_delay;
      if (residual < 0.0) residual = -residual;
      if (residual > worst) worst = residual;
    end
  check(worst <= MEMBER_DELAY_BOUND,
        $sformatf("%s: members aligned within %.4f sample of their mean (bound %.2f)", label, worst,
                  MEMBER_DELAY_BOUND));
endtask

// ==============================================================================================================
// BEAM-STATE RECORD IN THE FLASH MODEL
// ==============================================================================================================
// Record words: magic, sequence, saved mask, integration length, nominal delays, nominal phases, offset delays,
// offset phases and the CRC-32 of the words before it, little-endian.
function automatic logic [31:0] flash_word(input int address);
  return {flash.read_byte(address + 3), flash.read_byte(address + 2), flash.read_byte(address + 1),
          flash.read_byte(address)};
endfunction

// Address of the newest valid record, or -1
function automatic int newest_beam_record();
  int newest = -1;
  for (int sector = 0; sector < 2; sector++) begin
    int base = BEAM_RECORD_BASE + 4096 * sector;
    bytes_t body;
    for (int i = 0; i < 112; i++) body.push_back(flash.read_byte(base + i));
    if (flash_word(base) == BEAM_RECORD_MAGIC && flash_word(base + 112) == crc32(body) &&
        (newest < 0 || $signed(flash_word(base + 4) - flash_word(newest + 4)) > 0))
      newest = base;
  end
  return newest;
endfunction

// ==============================================================================================================
// HOST STEPS
// ==============================================================================================================
task automatic reload_start(input string label);
  bytes_t frame;
  logic [31:0] value;
  for (int attempt = 0; attempt < 20 && frame.size() == 0; attempt++) begin
    send_frame(arp_request(DEVICE_IP));
    wait_frame(0, 0, 1ms, frame);
  end
  check(frame.size() >= 42 && get_mac(frame, 22) == DEVICE_MAC, $sformatf("%s: ARP reply from the device", label));
  reload_read(REG_ID, value);
  check(value == ID_VALUE, $sformatf("%s: ID reads %08h over UDP", label, value));
endtask

task automatic wait_trained(input string label, input logic [5:0] expected, input realtime limit);
  logic [31:0] value;
  logic [5:0] trained;
  do begin
    #20us;
    trained = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      reload_read(antenna_register(a, ANTENNA_LINK_STATUS), value);
      trained[a] = value[2:0] == 3'b111;
    end
  end while (trained != expected && $realtime < limit);
  check(trained == expected, $sformatf("%s: links trained %06b, expected %06b", label, trained, expected));
endtask

// The PPS at the pin may lag the digitizers' count by some samples, to plant a timing fault.
task automatic send_pps_late(input realtime at, input int samples_late);
  pps_time = at;
  for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b1;
  #(at + samples_late * SAMPLE_PERIOD_NS - $realtime);
  pps = 1'b1;
  #2us;
  for (int a = 0; a < ANTENNAS; a++) resync[a] = 1'b0;
  pps = 1'b0;
endtask

task automatic wait_commit_applied(input string label, input realtime limit);
  logic [31:0] value;
  do begin
    #50us;
    reload_read(REG_COMMIT_STATUS, value);
  end while (value[0] && $realtime < limit);
  check(!value[0], $sformatf("%s: no commit pending (COMMIT_STATUS %08h)", label, value));
endtask

task automatic wait_updates(input int count, input realtime limit);
  int target = call_counts[1] + count;
  while (call_counts[1] < target && $realtime < limit) #20us;
endtask

// ==============================================================================================================
// CASE
// ==============================================================================================================
task automatic case_reload();
  beam_state_t beam_before, beam_after;
  logic [31:0] value, record_mask;
  realtime first_pps, limit;
  real latency_before_low, latency_before_high, latency_after_low, latency_after_high;
  int record, status, updates_before, restores_before, updates_seen;
  bytes_t body, reply;
  realtime booted;

  void'($value$plusargs("reload_fault=%s", reload_fault));
  if (reload_fault != "") note($sformatf("planted faults: %s", reload_fault));
  -> extend_samples;

  // The digitizers run locked to the station reference here. Antenna 1's 75 ppm of the other cases drains its
  // elastic FIFO in 43 ms, after which it realigns and loses its fits, so six would never be saved together.
  foreach (offset_ppm[a]) offset_ppm[a] = 0;

  // CONVERGENCE
  reload_start("first start");
  reload_write(FW_MODE, 32'd2);
  reload_write(FW_INTEGRATION_FRAMES, 32'd8192);
  configure();
  for (int a = 0; a < ANTENNAS; a++) begin
    reload_write(antenna_register(a, ANTENNA_NOMINAL_DELAY), 32'(param($sformatf("delay%0d", a))) << 16);
    reload_write(antenna_register(a, ANTENNA_NOMINAL_PHASE), 32'h0);
  end
  wait_trained("first start", 6'h3F, $realtime + 20ms);
  first_pps = $realtime + 2us;
  send_pps(first_pps);
  reload_write(FW_MODE, 32'd0);

  // The firmware saves the offsets after six fits in the beam and queues the record at once.
  limit = $realtime + 100ms;
  updates_seen = call_counts[1];
  do begin
    #200us;
    record = newest_beam_record();
    record_mask = record >= 0 ? flash_word(record + 8) : 0;
    if (call_counts[1] != updates_seen) begin
      updates_seen = call_counts[1];
      note($sformatf("update %0d, applied admit mask %06b, record mask %02h", updates_seen,
                     dut.core.u_register_block.admit_mask, record_mask));
    end
  end while (record_mask != 32'h3F && $realtime < limit);
  note($sformatf("beam-state record at %06h, saved mask %02h, after %0d updates", record, record_mask,
                 call_counts[1]));
  if (planted("flash")) flash.erase_range(BEAM_RECORD_BASE, 8192);

  record = newest_beam_record();
  check(record >= 0 && flash_word(record + 8) == 32'h3F && flash_word(record + 12) == 32'd8192,
        $sformatf("beam-state record in flash with every antenna saved (mask %02h)",
                  record >= 0 ? flash_word(record + 8) : 0));

  // BEFORE THE RELOAD
  wait_updates(1, $realtime + 30ms);
  read_beam("before", beam_before);
  check(beam_before.members == 6'h3F, $sformatf("before: every antenna a member (%06b)", beam_before.members));
  check_aligned("before", beam_before);
  begin
    bit same = record >= 0;
    for (int a = 0; a < ANTENNAS && same; a++)
      same = flash_word(record + 16 + 4 * a) == beam_before.nominal_delay[a] &&
             flash_word(record + 64 + 4 * a) == beam_before.offset_delay[a] &&
             flash_word(record + 88 + 4 * a) == beam_before.offset_phase[a];
    check(same, "the record holds the nominal delays and the saved offsets that the registers read");
  end
  measure_latency("before", 100us, latency_before_low, latency_before_high);
  updates_before = call_counts[1];
  restores_before = call_counts[5];

  // RELOAD
  reload_armed = 1'b1;
  flash_command(COMMAND_BOOT_PRIMARY, body, 0, status, reply);
  booted = $realtime;
  check(status == 0, $sformatf("BOOT_PRIMARY answered, status %0d", status));
  fork
    wait (configurations > 0 && !configuring);
    #5ms;
  join_any
  check(configurations == 1 && !configuring,
        $sformatf("device configured again %.1f us after the reply", ($realtime - booted) / 1000.0));

  // AFTER THE RELOAD
  reload_start("after reload");
  reload_read(FW_BOOT_STATE, value);
  check(value[7:0] == 0, $sformatf("after reload: BOOT_STATE %08h, this image by choice", value));
  reload_read(FW_FAULT, value);
  check(value == 0, $sformatf("after reload: FAULT %0d", value));
  reload_write(REG_EPOCH_SECOND, 32'h0);
  for (int a = 0; a < ANTENNAS; a++) begin
    logic [31:0] nominal = 32'(param($sformatf("delay%0d", a))) << 16;
    if (a == 1 && planted("nominal")) nominal += 32'h2_0000;
    reload_write(antenna_register(a, ANTENNA_NOMINAL_DELAY), nominal);
  end
  wait_trained("after reload", planted("link") ? 6'h3F : 6'h1F, $realtime + 20ms);
  send_pps_late(first_pps + 1ms * $ceil(($realtime - first_pps) / 1ms + 0.1), planted("pps") ? 10 : 0);
  wait_commit_applied("restored commit", $realtime + 5ms);

  // The scenario's 512-frame integrations are under the host's shortest, so they are set in hold as before.
  reload_write(FW_MODE, 32'd2);
  wait_commit_applied("hold", $realtime + 5ms);
  reload_write(REG_INTEGRATION_LENGTH, 32'(param("integration_length")));
  reload_write(REG_INTEGRATION_ANCHOR, 32'(param("integration_anchor")));
  reload_write(REG_COMMIT, 32'h0);
  wait_commit_applied("integration length", $realtime + 5ms);
  reload_write(FW_MODE, 32'd0);

  limit = $realtime + 60ms;
  do begin
    #500us;
    reload_read(REG_ADMIT, value);
  end while (value[5:0] != (planted("link") ? 6'h3F : 6'h1F) && $realtime < limit);
  note($sformatf("after reload: ADMIT %08h at %t", value, $realtime));
  check(value[5:0] == 6'h1F && value[13:8] == 6'h1F,
        $sformatf("after reload: antennas 1 to 5 admitted and antenna 6 neither valid nor admitted (ADMIT %08h)",
                  value));
  wait_updates(1, $realtime + 30ms);
  read_beam("after", beam_after);
  check_aligned("after", beam_after);

  // COMPARISON
  begin
    bit same = 1;
    for (int a = 0; a < ANTENNAS; a++)
      if (a != RELOAD_ABSENT)
        same &= beam_after.offset_delay[a] == beam_before.offset_delay[a] && beam_after.offset_phase[a] == beam_before.offset_phase[a];
    check(same, "after reload: antennas 1 to 5 run on the offsets saved before it");
  end
  check(beam_after.group_delay - beam_before.group_delay <= GROUP_DELAY_BOUND &&
        beam_before.group_delay - beam_after.group_delay <= GROUP_DELAY_BOUND,
        $sformatf("group delay %.4f samples after the reload, %.4f before, moved %.4f (bound %.2f)",
                  beam_after.group_delay, beam_before.group_delay, beam_after.group_delay - beam_before.group_delay,
                  GROUP_DELAY_BOUND));
  measure_latency("after", 100us, latency_after_low, latency_after_high);
  check(latency_after_low - latency_before_low < 1.0 && latency_before_low - latency_after_low < 1.0,
        $sformatf("output latency %.2f samples after the reload, %.2f before", latency_after_low,
                  latency_before_low));

  // FIRMWARE
  reload_read(FW_COMMIT_MISSES, value);
  note($sformatf("COMMIT_MISSES %0d since the reload", value));
  check(call_counts[5] > restores_before && call_counts[1] > updates_before,
        $sformatf("fit calls after the reload: %0d restore, %0d update", call_counts[5] - restores_before,
                  call_counts[1] - updates_before));
  check(call_mismatches == 0,
        $sformatf("%0d fit calls checked against the host build (%0d measure, %0d update, %0d weights, %0d poll, %0d restore), %0d differ",
                  call_counts.sum(), call_counts[0], call_counts[1], call_counts[2], call_counts[4],
                  call_counts[5], call_mismatches));
endtask
