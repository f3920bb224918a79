#include <stdlib.h>
#include <string.h>
#include "../../fw/registers.h"
#include "fake_bus.h"

#define WORDS 0x40000u
#define SAMPLES_PER_EPOCH 120000000u
#define FRAME_SAMPLES 192u
#define EPOCH_FRAMES 625000u

static uint32_t registers[WORDS];
static uint32_t weights[6][2][256];
static int64_t bank[6][256][2];
static uint32_t active_bank, held, waiting;
static uint32_t cycles;
static uint32_t bank_reads, stamp_change_at, stamp_change_value;
static uint32_t epoch_sample, time_valid = 1, time_step = 16;
static uint32_t fault[2];

// FRAMES
static uint8_t rx_frames[FAKE_FRAMES][2048];
static uint32_t rx_length[FAKE_FRAMES], rx_head, rx_count;
static uint32_t rx_reset_seen, rx_reset_countdown, rx_reset_refill;
static uint8_t tx_frame[2048];
static uint8_t tx_frames[64][2048];
static uint32_t tx_length[64], tx_total, tx_room = 1, tx_room_countdown;

// FLASH
static uint8_t *flash;
static uint8_t spi[2048];
static uint32_t spi_count, flash_enabled, flash_busy_polls, flash_busy_setting = 3, last_byte, last_word;
static uint32_t erases[64], erase_count, programs[4096], program_count;
static uint32_t transfer_running, writes_ignored;
static uint32_t selected_busy, busy_commands;

// EVENTS
static struct fake_commit commits[FAKE_COMMITS];
static uint32_t commit_count, boot_writes, boot_after, boot_room, watchdog_writes;
static uint32_t cpu_reset_writes, cpu_reset_after;

// ADMISSION
// Off unless a test turns it on, so ADMIT then reads what fake_set left there
#define ADMIT_WINDOWS 8
#define ADMIT_QUEUE 4
#define COMBINED_LAG 2u                    // timebase frames from a combined frame to its valid_i in ADMIT
#define CPU_FRAME_CLOCKS 288u              // cpu_clk cycles in one frame
enum { COUNT_FRAMES, COUNT_WEIGHT_WRITES, COUNT_COMMITS, COUNT_ADMIT_READS, COUNT_TIME_READS, COUNT_KINDS };
struct valid_window {
  uint32_t mask;
  uint32_t start_kind, start;             // low once this counter has reached start
  uint32_t end_kind, end;                 // and until this one reaches end
};
static struct valid_window windows[ADMIT_WINDOWS];
static uint32_t window_count;
static uint32_t admit_model, admit_mask, admit_valid, admit_previous, admit_frame;
static uint32_t counters[COUNT_KINDS];
static uint32_t queued, queue_frame[ADMIT_QUEUE], queue_set[ADMIT_QUEUE], queue_clear[ADMIT_QUEUE];
static uint32_t admit_record[8];           // applied mask of each timebase frame, as the combiner keeps it
static uint32_t member_frames[6], admitted_invalid_frames[6];
struct valid_dip {
  uint32_t mask, kind, count;             // fires before the count-th access of kind
  uint32_t after;                         // or at the first access after it
  uint32_t low, high;                     // frames with valid_i low, then high, passed at once
  uint32_t armed, fired;
  uint32_t start, end;                    // frame counts of the low frames once fired
};
static struct valid_dip dip;

// ACCESS LOG
#define LOG_ENTRIES 131072u
struct fake_access {
  uint32_t address;
  uint32_t value;
  uint32_t sample;                        // epoch sample at the access
  uint32_t write;
};
static struct fake_access access_log[LOG_ENTRIES];
static uint32_t log_on, log_count;

void fake_reset(void)
{
  memset(registers, 0, sizeof registers);
  memset(weights, 0, sizeof weights);
  memset(bank, 0, sizeof bank);
  active_bank = held = waiting = 0;
  cycles = 0;
  bank_reads = stamp_change_at = stamp_change_value = 0;
  epoch_sample = 0;
  time_valid = 1;
  time_step = 16;
  rx_head = rx_count = 0;
  rx_reset_seen = rx_reset_countdown = 0;
  tx_total = 0;
  tx_room = 1;
  tx_room_countdown = 0;
  if (!flash)
    flash = malloc(FAKE_FLASH_BYTES);
  memset(flash, 0xFF, FAKE_FLASH_BYTES);
  spi_count = flash_enabled = flash_busy_polls = 0;
  flash_busy_setting = 3;
  erase_count = program_count = 0;
  transfer_running = writes_ignored = 0;
  selected_busy = busy_commands = 0;
  commit_count = boot_writes = boot_after = boot_room = watchdog_writes = 0;
  cpu_reset_writes = cpu_reset_after = 0;
  admit_model = window_count = queued = 0;
  dip.armed = dip.fired = 0;
  log_on = log_count = 0;
  registers[REG_INTEGRATION_LENGTH] = 208334;
  registers[REG_MDIO_POLL] = 0x100;
}

// SPI NOR

static uint32_t spi_address(void)
{
  return (uint32_t)spi[1] << 16 | (uint32_t)spi[2] << 8 | spi[3];
}

// While BUSY the part answers only 0x05, and MISO reads the pull-up
static uint8_t spi_byte(uint8_t out)
{
  uint8_t in = 0xFF;

  if (spi_count == 0)
    selected_busy = flash_busy_polls != 0 && out != 0x05;
  if (selected_busy) {
    spi_count++;
    return 0xFF;
  }
  if (spi_count < sizeof spi)
    spi[spi_count] = out;
  if (spi_count >= 1 && spi[0] == 0x05)
    in = (uint8_t)((flash_busy_polls ? 1 : 0) | (flash_enabled ? 2 : 0));
  if (spi_count >= 4 && spi[0] == 0x03)
    in = flash[(spi_address() + spi_count - 4) % FAKE_FLASH_BYTES];
  if (spi_count == 1 && spi[0] == 0x05 && flash_busy_polls)
    flash_busy_polls--;
  spi_count++;
  return in;
}

static void spi_release(void)
{
  uint32_t command = spi_count ? spi[0] : 0;

  if (selected_busy) {
    busy_commands++;
    selected_busy = 0;
    spi_count = 0;
    return;
  }
  if (command == 0x06) {
    flash_enabled = 1;
  } else if ((command == 0x20 || command == 0xD8) && spi_count == 4 && flash_enabled) {
    uint32_t size = command == 0x20 ? 4096u : 65536u;
    uint32_t start = spi_address() & ~(size - 1);
    memset(flash + start, 0xFF, size);
    if (erase_count < 64)
      erases[erase_count++] = start | (command == 0xD8 ? 1u : 0);
    flash_enabled = 0;
    flash_busy_polls = flash_busy_setting;
  } else if (command == 0x02 && spi_count > 4 && flash_enabled) {
    uint32_t address = spi_address();
    for (uint32_t n = 4; n < spi_count && n < 4 + 256; n++) {
      uint32_t target = (address & ~0xFFu) | ((address + n - 4) & 0xFFu);
      flash[target] &= spi[n];
    }
    if (program_count < 4096)
      programs[program_count++] = address;
    flash_enabled = 0;
    flash_busy_polls = flash_busy_setting;
  }
  spi_count = 0;
}

// ADMISSION MODEL

static uint32_t valid_at(uint32_t frames)
{
  uint32_t valid = admit_valid;

  for (uint32_t n = 0; n < window_count; n++) {
    const struct valid_window *w = &windows[n];
    uint32_t start = w->start_kind == COUNT_FRAMES ? frames : counters[w->start_kind];
    uint32_t end = w->end_kind == COUNT_FRAMES ? frames : counters[w->end_kind];
    if (start >= w->start && end < w->end)
      valid &= ~w->mask;
  }
  if (dip.fired && frames >= dip.start && frames < dip.end)
    valid &= ~dip.mask;
  return valid;
}

static void admit_observe(uint32_t valid)
{
  uint32_t fall = admit_previous & ~valid;

  admit_mask &= ~fall;
  registers[REG_ADMIT_LOST] |= fall;
  for (int n = 0; n < 8; n++)
    admit_record[n] &= ~fall;
  admit_previous = valid;
}

static uint32_t admit_members(void)
{
  return admit_record[(admit_frame + EPOCH_FRAMES - COMBINED_LAG) % 8u] & admit_previous;
}

// Frame by frame as the register block and combiner do. The windows give valid_i as ADMIT reports it, which is
// that of the combined frame COMBINED_LAG behind the timebase. Its fall clears the applied mask and every
// recorded frame at once, so a set applied up to that frame loses and a later one wins.
static void admit_track(void)
{
  uint32_t now = epoch_sample / FRAME_SAMPLES;

  if (!admit_model)
    return;
  admit_observe(valid_at(counters[COUNT_FRAMES]));
  while (admit_frame != now) {
    admit_frame = (admit_frame + 1) % EPOCH_FRAMES;
    counters[COUNT_FRAMES]++;
    for (uint32_t n = 0; n < queued;) {
      if (queue_frame[n] != admit_frame) {
        n++;
        continue;
      }
      admit_mask = (admit_mask | queue_set[n]) & ~queue_clear[n];
      queued--;
      queue_frame[n] = queue_frame[queued];
      queue_set[n] = queue_set[queued];
      queue_clear[n] = queue_clear[queued];
    }
    admit_observe(valid_at(counters[COUNT_FRAMES]));
    admit_record[admit_frame % 8u] = admit_mask;
    uint32_t members = admit_members();
    for (int a = 0; a < 6; a++) {
      if (members & (1u << a))
        member_frames[a]++;
      if (admit_mask & ~admit_previous & (1u << a))
        admitted_invalid_frames[a]++;
    }
  }
}

static uint32_t admit_value(void)
{
  return admit_mask | admit_previous << 8 | admit_members() << 16;
}

// Time stands still between bus accesses, so a dip that falls while the CPU computes is passed here in one go,
// just before the access that follows it
static void dip_check(uint32_t kind)
{
  if (!admit_model || !dip.armed)
    return;
  if (dip.kind == COUNT_FRAMES || dip.after) {
    if (counters[dip.kind] < dip.count)
      return;
  } else if (kind != dip.kind || counters[kind] + 1 != dip.count) {
    return;
  }
  dip.armed = 0;
  dip.fired = 1;
  dip.start = counters[COUNT_FRAMES] + 1;
  dip.end = dip.start + dip.low;
  epoch_sample = (epoch_sample + (dip.low + dip.high) * FRAME_SAMPLES) % SAMPLES_PER_EPOCH;
  cycles += (dip.low + dip.high) * CPU_FRAME_CLOCKS;
  admit_track();
}

static void log_access(uint32_t address, uint32_t value, uint32_t write)
{
  if (!log_on || log_count >= LOG_ENTRIES)
    return;
  access_log[log_count].address = address;
  access_log[log_count].value = value;
  access_log[log_count].sample = epoch_sample;
  access_log[log_count].write = write;
  log_count++;
}

// BUS

static uint32_t read_time(void)
{
  uint32_t second = epoch_sample / 40000000u, count = epoch_sample % 40000000u;
  uint32_t value = (time_valid ? 1u << 31 : 0) | second << 26 | count;

  epoch_sample = (epoch_sample + time_step) % SAMPLES_PER_EPOCH;
  return value;
}

static uint32_t bus_read_register(uint32_t address)
{
  cycles += 4;
  if (address >= WEIGHT_BASE && address < WEIGHT_END) {
    uint32_t antenna = (address - WEIGHT_BASE) / 1024u, row = (address - WEIGHT_BASE) % 1024u;
    return row < 512 ? weights[antenna][row / 256][row % 256] : 0;
  }
  if (address >= BANK_BASE && address < BANK_END) {
    uint32_t antenna = (address - BANK_BASE) / 1024u, entry = (address - BANK_BASE) % 1024u;
    int64_t value = bank[antenna][entry / 4][(entry % 4) / 2];
    if (++bank_reads == stamp_change_at)
      registers[REG_STAMP_INTEGRATION] = stamp_change_value;
    return entry % 2 ? (uint32_t)((uint64_t)value >> 32) : (uint32_t)value;
  }
  if (address >= RX_WINDOW && address < RX_WINDOW + 0x600u) {
    uint32_t offset = 4 * (address - RX_WINDOW);
    // eth_rx_rst in the middle of a copy: the queue is lost and later reads return zero
    if (rx_reset_countdown && --rx_reset_countdown == 0) {
      uint32_t length = rx_length[rx_head];
      rx_head = rx_count = 0;
      rx_reset_seen = 1;
      // a frame of the same length, here all zero, arrives before the copy ends
      if (rx_reset_refill) {
        memset(rx_frames[0], 0, sizeof rx_frames[0]);
        rx_length[0] = length;
        rx_count = 1;
      }
    }
    if (!rx_count || offset + 4 > sizeof rx_frames[0])
      return 0;
    const uint8_t *frame = rx_frames[rx_head];
    return (uint32_t)frame[offset] | (uint32_t)frame[offset + 1] << 8 | (uint32_t)frame[offset + 2] << 16 |
           (uint32_t)frame[offset + 3] << 24;
  }
  switch (address) {
  case REG_TIME:
    return read_time();
  case REG_COMMIT_STATUS:
    return active_bank << 1 | (registers[REG_COMMIT_STATUS] & 0xFFFFF00u);
  case REG_DUMP_STATUS:
    return held | waiting << 1;
  case REG_RX_STATUS:
    return (rx_count ? 1u | rx_length[rx_head] << 16 : 0) | rx_reset_seen << 1;
  case REG_TX_STATUS:
    if (!tx_room && tx_room_countdown && --tx_room_countdown == 0)
      tx_room = 1;
    return tx_room;
  case REG_FLASH_STATUS:
    // each transfer shows in progress to the first poll after it, as the controller would
    if (transfer_running) {
      transfer_running = 0;
      return 1;
    }
    return 0;
  case REG_FLASH_DATA:
    return last_byte;
  case REG_FLASH_WORD:
    return last_word;
  default:
    return address < WORDS ? registers[address] : 0;
  }
}

static void bus_write_register(uint32_t address, uint32_t value)
{
  cycles += 4;
  if (address >= WEIGHT_BASE && address < WEIGHT_END) {
    uint32_t antenna = (address - WEIGHT_BASE) / 1024u, row = (address - WEIGHT_BASE) % 1024u;
    if (row < 512 && row / 256 == active_bank)
      registers[REG_ERROR] |= 2u;
    else if (row < 512)
      weights[antenna][row / 256][row % 256] = value & 0x3FFFFu;
    return;
  }
  if (address >= TX_WINDOW && address < TX_WINDOW + 0x600u) {
    uint32_t offset = 4 * (address - TX_WINDOW);
    if (offset + 4 > sizeof tx_frame)
      return;
    for (int n = 0; n < 4; n++)
      tx_frame[offset + n] = (uint8_t)(value >> (8 * n));
    return;
  }
  switch (address) {
  case REG_ERROR:
    registers[REG_ERROR] &= ~value;
    return;
  // Falls found when time catches up at this write came before it, so the write clears them
  case REG_ADMIT_LOST:
    registers[REG_ADMIT_LOST] &= ~value;
    return;
  case REG_WATCHDOG:
    watchdog_writes++;
    return;
  case REG_BOOT:
    if (value == BOOT_KEY) {
      boot_writes++;
      boot_after = tx_total;
      boot_room = tx_room;
    }
    return;
  case REG_CPU_RESET:
    if (value == 0x52534554u) {
      cpu_reset_writes++;
      cpu_reset_after = tx_total;
    }
    return;
  case REG_COMMIT:
    if (commit_count < FAKE_COMMITS) {
      struct fake_commit *c = &commits[commit_count++];
      c->frame = epoch_sample / 192u;
      c->value = value;
      for (int a = 0; a < 6; a++)
        c->delay[a] = registers[REG_ANTENNA(a, ANTENNA_DELAY)];
      c->admit_set = registers[REG_ADMIT_SET];
      c->admit_clear = registers[REG_ADMIT_CLEAR];
      c->anchor = registers[REG_INTEGRATION_ANCHOR];
      c->length = registers[REG_INTEGRATION_LENGTH];
      c->transmitted = tx_total;
      if (value & 1u)
        active_bank ^= 1u;
      c->bank = active_bank;
    }
    registers[REG_COMMIT_STATUS] = ((epoch_sample / 192u + 1) % 625000u) << 8;
    return;
  case REG_DUMP:
    if (value == 1) {
      held = 1;
      waiting = 0;
    } else if (value == 2) {
      held = 0;
    }
    return;
  case REG_RX_RELEASE:
    rx_reset_seen = 0;
    if (rx_count) {
      rx_head = (rx_head + 1) % FAKE_FRAMES;
      rx_count--;
    }
    return;
  case REG_TX_COMMIT:
    if (tx_total < 64) {
      memcpy(tx_frames[tx_total], tx_frame, sizeof tx_frame);
      tx_length[tx_total] = value & 0x7FFu;
    }
    tx_total++;
    return;
  case REG_FLASH_DATA:
    if (transfer_running) {
      writes_ignored++;
      return;
    }
    transfer_running = 1;
    last_byte = spi_byte((uint8_t)value);
    if (value & 0x100u)
      spi_release();
    return;
  case REG_FLASH_WORD:
    if (transfer_running) {
      writes_ignored++;
      return;
    }
    transfer_running = 1;
    last_word = 0;
    for (int n = 0; n < 4; n++)
      last_word |= (uint32_t)spi_byte((uint8_t)(value >> (8 * n))) << (8 * n);
    return;
  default:
    if (address < WORDS)
      registers[address] = value;
  }
}

uint32_t bus_read(uint32_t address)
{
  uint32_t value;

  admit_track();
  dip_check(address == REG_ADMIT ? COUNT_ADMIT_READS : address == REG_TIME ? COUNT_TIME_READS : COUNT_KINDS);
  if (admit_model && address == REG_TIME)
    counters[COUNT_TIME_READS]++;
  if (admit_model && address == REG_ADMIT) {
    cycles += 4;
    value = admit_value();
    counters[COUNT_ADMIT_READS]++;
  } else {
    value = bus_read_register(address);
  }
  log_access(address, value, 0);
  return value;
}

// With the admission model on, the admit shadows collect their writes and a commit empties them, as the
// register block does
void bus_write(uint32_t address, uint32_t value)
{
  admit_track();
  if (address >= WEIGHT_BASE && address < WEIGHT_END)
    dip_check(COUNT_WEIGHT_WRITES);
  else
    dip_check(address == REG_COMMIT ? COUNT_COMMITS : COUNT_KINDS);
  log_access(address, value, 1);
  if (admit_model && (address == REG_ADMIT_SET || address == REG_ADMIT_CLEAR)) {
    cycles += 4;
    registers[address] |= value & 0x3Fu;
    return;
  }
  bus_write_register(address, value);
  if (!admit_model)
    return;
  if (address >= WEIGHT_BASE && address < WEIGHT_END) {
    counters[COUNT_WEIGHT_WRITES]++;
  } else if (address == REG_COMMIT) {
    if (queued < ADMIT_QUEUE) {
      queue_frame[queued] = (epoch_sample / FRAME_SAMPLES + 1) % EPOCH_FRAMES;
      queue_set[queued] = registers[REG_ADMIT_SET];
      queue_clear[queued] = registers[REG_ADMIT_CLEAR];
      queued++;
    }
    registers[REG_ADMIT_SET] = 0;
    registers[REG_ADMIT_CLEAR] = 0;
    counters[COUNT_COMMITS]++;
  }
}

uint32_t timer_low(void)
{
  return cycles++;
}

uint32_t fault_cause(void)
{
  return fault[0];
}

uint32_t fault_pc(void)
{
  return fault[1];
}

// TEST ACCESS

void fake_set(uint32_t address, uint32_t value)
{
  registers[address] = value;
}

uint32_t fake_get(uint32_t address)
{
  return registers[address];
}

void fake_set_time(uint32_t frame, uint32_t position, uint32_t valid, uint32_t step)
{
  epoch_sample = (frame * 192u + position) % SAMPLES_PER_EPOCH;
  time_valid = valid;
  time_step = step;
  admit_frame = epoch_sample / FRAME_SAMPLES;
}

uint32_t fake_frame(void)
{
  return epoch_sample / 192u;
}

void fake_advance_cycles(uint32_t count)
{
  cycles += count;
}

void fake_set_fault(uint32_t cause, uint32_t pc)
{
  fault[0] = cause;
  fault[1] = pc;
}

void fake_load_bank(uint32_t antenna, const int64_t *sums)
{
  memcpy(bank[antenna], sums, sizeof bank[antenna]);
}

void fake_set_waiting(uint32_t value)
{
  waiting = value;
}

uint32_t fake_held(void)
{
  return held;
}

uint32_t fake_weight(uint32_t antenna, uint32_t which, uint32_t row)
{
  return weights[antenna][which][row];
}

void fake_set_weight(uint32_t antenna, uint32_t which, uint32_t row, uint32_t value)
{
  weights[antenna][which][row] = value;
}

uint32_t fake_active_bank(void)
{
  return active_bank;
}

void fake_set_active_bank(uint32_t value)
{
  active_bank = value;
}

int fake_rx_push(const uint8_t *frame, uint32_t length)
{
  if (rx_count == FAKE_FRAMES)
    return 0;
  uint32_t slot = (rx_head + rx_count) % FAKE_FRAMES;
  memset(rx_frames[slot], 0, sizeof rx_frames[slot]);
  memcpy(rx_frames[slot], frame, length);
  rx_length[slot] = length;
  rx_count++;
  return 1;
}

uint32_t fake_rx_waiting(void)
{
  return rx_count;
}

uint32_t fake_tx_total(void)
{
  return tx_total;
}

uint32_t fake_tx_frame(uint32_t index, uint8_t *out)
{
  if (index >= 64 || index >= tx_total)
    return 0;
  memcpy(out, tx_frames[index], tx_length[index]);
  return tx_length[index];
}

void fake_set_tx_room(uint32_t value)
{
  tx_room = value;
}

uint8_t *fake_flash(void)
{
  return flash;
}

void fake_set_flash_busy(uint32_t polls)
{
  flash_busy_setting = polls;
}

uint32_t fake_erases(uint32_t *out)
{
  memcpy(out, erases, erase_count * sizeof erases[0]);
  return erase_count;
}

uint32_t fake_programs(void)
{
  return program_count;
}

uint32_t fake_commit_count(void)
{
  return commit_count;
}

void fake_commit(uint32_t index, struct fake_commit *out)
{
  *out = commits[index];
}

uint32_t fake_boot_writes(void)
{
  return boot_writes;
}

uint32_t fake_boot_after(void)
{
  return boot_after;
}

uint32_t fake_watchdog_writes(void)
{
  return watchdog_writes;
}

uint32_t fake_flash_selected(void)
{
  return spi_count;
}

void fake_change_stamp_after(uint32_t reads, uint32_t value)
{
  bank_reads = 0;
  stamp_change_at = reads;
  stamp_change_value = value;
}

uint32_t fake_flash_writes_ignored(void)
{
  return writes_ignored;
}

void fake_set_flash_busy_now(uint32_t polls)
{
  flash_busy_polls = polls;
}

uint32_t fake_flash_busy_commands(void)
{
  return busy_commands;
}

void fake_rx_reset_after(uint32_t reads, uint32_t refill)
{
  rx_reset_countdown = reads;
  rx_reset_refill = refill;
}

uint32_t fake_rx_reset_seen(void)
{
  return rx_reset_seen;
}

void fake_set_tx_room_after(uint32_t reads)
{
  tx_room = 0;
  tx_room_countdown = reads;
}

uint32_t fake_boot_room(void)
{
  return boot_room;
}

uint32_t fake_cpu_reset_writes(void)
{
  return cpu_reset_writes;
}

uint32_t fake_cpu_reset_after(void)
{
  return cpu_reset_after;
}

void fake_admit_model(uint32_t mask, uint32_t valid)
{
  admit_model = 1;
  admit_mask = mask & 0x3Fu;
  admit_valid = admit_previous = valid & 0x3Fu;
  admit_frame = epoch_sample / FRAME_SAMPLES;
  window_count = queued = 0;
  registers[REG_ADMIT_LOST] = 0;
  dip.armed = dip.fired = 0;
  memset(counters, 0, sizeof counters);
  for (int n = 0; n < 8; n++)
    admit_record[n] = admit_mask;
  memset(member_frames, 0, sizeof member_frames);
  memset(admitted_invalid_frames, 0, sizeof admitted_invalid_frames);
  registers[REG_ADMIT_SET] = registers[REG_ADMIT_CLEAR] = 0;
}

int fake_valid_low(uint32_t mask, uint32_t start_kind, uint32_t start, uint32_t end_kind, uint32_t end)
{
  if (window_count == ADMIT_WINDOWS || start_kind >= COUNT_KINDS || end_kind >= COUNT_KINDS)
    return 0;
  windows[window_count].mask = mask;
  windows[window_count].start_kind = start_kind;
  windows[window_count].start = start;
  windows[window_count].end_kind = end_kind;
  windows[window_count].end = end;
  window_count++;
  return 1;
}

int fake_valid_dip(uint32_t mask, uint32_t kind, uint32_t count, uint32_t after, uint32_t low, uint32_t high)
{
  if (!admit_model || dip.armed || dip.fired || kind >= COUNT_KINDS)
    return 0;
  dip.mask = mask;
  dip.kind = kind;
  dip.count = count;
  dip.after = after;
  dip.low = low;
  dip.high = high;
  dip.armed = 1;
  return 1;
}

uint32_t fake_dip_fired(void)
{
  return dip.fired;
}

uint32_t fake_admit_now(void)
{
  admit_track();
  return admit_value();
}

void fake_pass_frames(uint32_t count)
{
  epoch_sample = (epoch_sample + count * FRAME_SAMPLES) % SAMPLES_PER_EPOCH;
  admit_track();
}

uint32_t fake_member_frames(uint32_t antenna)
{
  return member_frames[antenna];
}

uint32_t fake_admitted_invalid_frames(uint32_t antenna)
{
  return admitted_invalid_frames[antenna];
}

uint32_t fake_admit_count(uint32_t kind)
{
  return kind < COUNT_KINDS ? counters[kind] : 0;
}

void fake_log_start(void)
{
  log_on = 1;
  log_count = 0;
}

uint32_t fake_log_count(void)
{
  return log_count;
}

void fake_log_entry(uint32_t index, struct fake_access *out)
{
  *out = access_log[index];
}
