#include <stdlib.h>
#include <string.h>
#include "../../fw/registers.h"
#include "fake_bus.h"

#define WORDS 0x40000u
#define SAMPLES_PER_EPOCH 120000000u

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

// BUS

static uint32_t read_time(void)
{
  uint32_t second = epoch_sample / 40000000u, count = epoch_sample % 40000000u;
  uint32_t value = (time_valid ? 1u << 31 : 0) | second << 26 | count;

  epoch_sample = (epoch_sample + time_step) % SAMPLES_PER_EPOCH;
  return value;
}

uint32_t bus_read(uint32_t address)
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

void bus_write(uint32_t address, uint32_t value)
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
