#include <string.h>
#include "firmware.h"
#include "platform.h"
#include "registers.h"

#define SPI_READ 0x03u
#define SPI_PROGRAM 0x02u
#define SPI_WRITE_ENABLE 0x06u
#define SPI_READ_STATUS 0x05u
#define SPI_SECTOR_ERASE 0x20u
#define SPI_BLOCK_ERASE 0xD8u
#define STEP_WORDS 64u                      // words moved per step, about 140 us at 15 MHz CCLK
#define PRIMARY_MAGIC 0x4B465350u
#define BOOT_MARKS 2048u                    // attempt marks, then as many success marks
#define BOOT_TRIES 2u
#define READY_CYCLES 240000000u             // 4 s, twice the slowest block erase of common parts

enum op_kind { OP_NONE = 0, OP_ERASE_SECTOR, OP_ERASE_BLOCK, OP_PROGRAM, OP_READ, OP_CRC };

struct op {
  uint32_t kind;
  uint32_t address;
  uint32_t length;
  uint8_t *data;
};

static struct op ops[4];
static uint32_t op_count, op_index, op_phase, op_done, op_started;
static int job;
static uint32_t crc;
static uint32_t expected_crc, save_length, save_version;
static int primary_record_erased;
static uint8_t page[FLASH_PAGE];
static uint8_t read_buffer[1024];
static uint32_t primary_record[4];
static struct beam_record beam_pending, beam_writing;   // queued, and being programmed
static int beam_waiting;
static uint32_t boot_state;
static uint32_t attempts_left;
static uint32_t attempts_seen;                  // index of the last attempt mark plus one
static int success_marked;
static struct flash_result result;

// TRANSFERS

static void transfer_wait(void)
{
  while (bus_read(REG_FLASH_STATUS) & 1u)
    ;
}

static void send_byte(uint32_t value, int release)
{
  transfer_wait();
  bus_write(REG_FLASH_DATA, (value & 0xFFu) | (release ? FLASH_RELEASE : 0));
}

static uint32_t receive_byte(int release)
{
  send_byte(0, release);
  transfer_wait();
  return bus_read(REG_FLASH_DATA) & 0xFFu;
}

static void send_word(uint32_t value)
{
  transfer_wait();
  bus_write(REG_FLASH_WORD, value);
}

static uint32_t receive_word(void)
{
  send_word(0);
  transfer_wait();
  return bus_read(REG_FLASH_WORD);
}

static void command_address(uint32_t command, uint32_t address)
{
  send_word(command | ((address >> 16) & 0xFFu) << 8 | ((address >> 8) & 0xFFu) << 16 | (address & 0xFFu) << 24);
}

static void write_enable(void)
{
  send_byte(SPI_WRITE_ENABLE, 1);
}

static int write_in_progress(void)
{
  send_byte(SPI_READ_STATUS, 0);
  return (int)(receive_byte(1) & 1u);
}

static void start_erase(uint32_t command, uint32_t address)
{
  write_enable();
  send_byte(command, 0);
  send_byte(address >> 16, 0);
  send_byte(address >> 8, 0);
  send_byte(address, 1);
}

static void program_page(uint32_t address, const uint8_t *data, uint32_t length)
{
  write_enable();
  command_address(SPI_PROGRAM, address);
  uint32_t n = 0;
  for (; n + 4 < length; n += 4)
    send_word((uint32_t)data[n] | (uint32_t)data[n + 1] << 8 | (uint32_t)data[n + 2] << 16 |
              (uint32_t)data[n + 3] << 24);
  for (; n < length; n++)
    send_byte(data[n], n + 1 == length);
}

// Blocking read, for the start and small records
void flash_read(uint32_t address, uint8_t *data, uint32_t length)
{
  uint32_t n = 0;

  command_address(SPI_READ, address);
  for (; n + 4 < length; n += 4) {
    uint32_t word = receive_word();
    data[n] = (uint8_t)word;
    data[n + 1] = (uint8_t)(word >> 8);
    data[n + 2] = (uint8_t)(word >> 16);
    data[n + 3] = (uint8_t)(word >> 24);
  }
  for (; n < length; n++)
    data[n] = (uint8_t)receive_byte(n + 1 == length);
}

// A part that never clears WIP would otherwise hold the loop for ever with the watchdog served
static void wait_ready(void)
{
  uint32_t start = timer_low();

  while (write_in_progress() && timer_low() - start < READY_CYCLES)
    watchdog_service();
}

// JOBS

int flash_busy(void)
{
  return job != FLASH_NONE;
}

static void add_op(uint32_t kind, uint32_t address, uint32_t length, uint8_t *data)
{
  ops[op_count].kind = kind;
  ops[op_count].address = address;
  ops[op_count].length = length;
  ops[op_count].data = data;
  op_count++;
}

int flash_start(int command, uint32_t address, uint32_t length, const uint8_t *data, uint32_t extra,
                uint32_t extra2)
{
  if (job != FLASH_NONE)
    return 0;
  op_count = op_index = op_phase = op_done = 0;
  memset(&result, 0, sizeof result);
  result.command = command;
  result.address = address;
  result.length = length;
  switch (command) {
  case FLASH_ERASE_JOB:
    if (address == FLASH_SETTINGS) {
      add_op(OP_ERASE_SECTOR, address, 0, 0);
    } else {
      // a half-written slot must never be booted
      if (!primary_record_erased)
        add_op(OP_ERASE_SECTOR, FLASH_PRIMARY_RECORD, 0, 0);
      primary_record_erased = 1;
      add_op(OP_ERASE_BLOCK, address, 0, 0);
    }
    break;
  case FLASH_WRITE_JOB:
    memcpy(page, data, FLASH_PAGE);
    add_op(OP_PROGRAM, address, FLASH_PAGE, page);
    break;
  case FLASH_READ_JOB:
    add_op(OP_READ, address, length, read_buffer);
    result.data = read_buffer;
    break;
  case FLASH_CHECK_JOB:
    add_op(OP_CRC, address, length, 0);
    break;
  case FLASH_SAVE_JOB:
    expected_crc = extra;
    save_length = length;
    save_version = extra2;
    add_op(OP_CRC, FLASH_SLOT, length, 0);
    break;
  case FLASH_BEAM_JOB:
    break;
  default:
    return 0;
  }
  crc = 0xFFFFFFFFu;
  job = command;
  return 1;
}

static void finish_job(void)
{
  if (job == FLASH_CHECK_JOB) {
    result.value = ~crc;
  } else if (job == FLASH_SAVE_JOB && op_count == 1) {
    // the slot matched, so the record and a fresh boot record follow
    if (~crc != expected_crc) {
      result.status = 6;
    } else {
      primary_record[0] = PRIMARY_MAGIC;
      primary_record[1] = save_length;
      primary_record[2] = expected_crc;
      primary_record[3] = save_version;
      add_op(OP_ERASE_SECTOR, FLASH_PRIMARY_RECORD, 0, 0);
      add_op(OP_PROGRAM, FLASH_PRIMARY_RECORD, sizeof primary_record, (uint8_t *)primary_record);
      add_op(OP_ERASE_SECTOR, FLASH_BOOT_RECORD, 0, 0);
      return;
    }
  } else if (job == FLASH_SAVE_JOB) {
    primary_record_erased = 0;
  }
  result.done = 1;
  job = FLASH_NONE;
}

static int beam_record_valid(const struct beam_record *record)
{
  return record->magic == BEAM_MAGIC &&
         record->crc == ~crc32_update(0xFFFFFFFFu, (const uint8_t *)record, sizeof *record - 4);
}

// Sector index of the newest valid record, or -1
static int newest_beam(struct beam_record *records)
{
  flash_read(FLASH_BEAM_STATE, (uint8_t *)&records[0], sizeof records[0]);
  flash_read(FLASH_BEAM_STATE + FLASH_SECTOR, (uint8_t *)&records[1], sizeof records[1]);
  int first_valid = beam_record_valid(&records[0]), second_valid = beam_record_valid(&records[1]);
  if (second_valid && (!first_valid || (int32_t)(records[1].sequence - records[0].sequence) > 0))
    return 1;
  return first_valid ? 0 : -1;
}

// The sequence number and the sector come from the flash itself, so a cpu_rst between two saves cannot
// number a record below the one it should replace.
static void start_beam_job(void)
{
  struct beam_record records[2];
  int newest = newest_beam(records);
  uint32_t target = FLASH_BEAM_STATE + (newest == 0 ? FLASH_SECTOR : 0);

  // a save queued while this one runs must not change the bytes being programmed
  beam_writing = beam_pending;
  beam_writing.sequence = newest < 0 ? 1 : records[newest].sequence + 1;
  beam_writing.crc = ~crc32_update(0xFFFFFFFFu, (const uint8_t *)&beam_writing, sizeof beam_writing - 4);
  flash_start(FLASH_BEAM_JOB, target, 0, 0, 0, 0);
  add_op(OP_ERASE_SECTOR, target, 0, 0);
  add_op(OP_PROGRAM, target, sizeof beam_writing, (uint8_t *)&beam_writing);
  beam_waiting = 0;
}

// One step of the running job. Returns 1 when a job that the host asked for has just finished.
int flash_step(void)
{
  if (job == FLASH_NONE) {
    if (beam_waiting)
      start_beam_job();
    return 0;
  }
  if (op_index >= op_count) {
    finish_job();
    return result.done && result.command != FLASH_BEAM_JOB;
  }

  struct op *op = &ops[op_index];
  switch (op->kind) {
  case OP_ERASE_SECTOR:
  case OP_ERASE_BLOCK:
    if (op_phase == 0) {
      start_erase(op->kind == OP_ERASE_SECTOR ? SPI_SECTOR_ERASE : SPI_BLOCK_ERASE, op->address);
      op_phase = 1;
      op_started = timer_low();
    } else if (!write_in_progress() || timer_low() - op_started > READY_CYCLES) {
      op_index++;
      op_phase = 0;
    }
    break;
  case OP_PROGRAM:
    if (op_phase == 0) {
      program_page(op->address, op->data, op->length);
      op_phase = 1;
      op_started = timer_low();
    } else if (!write_in_progress() || timer_low() - op_started > READY_CYCLES) {
      op_index++;
      op_phase = 0;
    }
    break;
  case OP_READ:
  case OP_CRC: {
    if (op_phase == 0) {
      command_address(SPI_READ, op->address);
      op_phase = 1;
      op_done = 0;
      break;
    }
    uint8_t bytes[4];
    for (uint32_t words = 0; words < STEP_WORDS && op_done < op->length; words++) {
      uint32_t count = op->length - op_done;
      if (count > 4) {
        uint32_t word = receive_word();
        bytes[0] = (uint8_t)word;
        bytes[1] = (uint8_t)(word >> 8);
        bytes[2] = (uint8_t)(word >> 16);
        bytes[3] = (uint8_t)(word >> 24);
        count = 4;
      } else {
        for (uint32_t n = 0; n < count; n++)
          bytes[n] = (uint8_t)receive_byte(n + 1 == count);
      }
      if (op->kind == OP_READ)
        memcpy(op->data + op_done, bytes, count);
      else
        crc = crc32_update(crc, bytes, count);
      op_done += count;
    }
    if (op_done >= op->length) {
      op_index++;
      op_phase = 0;
    }
    break;
  }
  default:
    op_index++;
  }
  return 0;
}

struct flash_result *flash_finished(void)
{
  return &result;
}

// SETTINGS

static uint32_t big32(const uint8_t *p)
{
  return (uint32_t)p[0] << 24 | (uint32_t)p[1] << 16 | (uint32_t)p[2] << 8 | p[3];
}

void flash_load_settings(struct settings *settings)
{
  static const uint8_t default_mac[6] = {0x02, 0x4B, 0x46, 0x53, 0x43, 0x00};
  uint8_t record[23];

  memcpy(settings->mac, default_mac, 6);
  settings->address = 0xC0A80A02u;
  settings->netmask = 0xFFFFFF00u;
  settings->phy_address = 0;
  flash_read(FLASH_SETTINGS, record, sizeof record);
  if (big32(record) != SETTINGS_MAGIC || big32(record + 19) != ~crc32_update(0xFFFFFFFFu, record, 19))
    return;
  memcpy(settings->mac, record + 4, 6);
  settings->address = big32(record + 10);
  settings->netmask = big32(record + 14);
  settings->phy_address = record[18] & 0x1Fu;
}

// BEAM STATE

int flash_load_beam(struct beam_record *record)
{
  struct beam_record records[2];
  int newest = newest_beam(records);

  if (newest < 0)
    return 0;
  *record = records[newest];
  return 1;
}

void flash_queue_beam(const struct beam_record *record)
{
  beam_pending = *record;
  beam_waiting = 1;
}

// BOOT

static void program_byte(uint32_t address)
{
  uint8_t zero = 0;

  program_page(address, &zero, 1);
  wait_ready();
}

static void program_attempt(uint32_t free_mark)
{
  if (free_mark == BOOT_MARKS) {
    start_erase(SPI_SECTOR_ERASE, FLASH_BOOT_RECORD);
    wait_ready();
    free_mark = 0;
  }
  program_byte(FLASH_BOOT_RECORD + free_mark);
}

// A reload that the host asks for counts as an attempt too, so a primary that hangs after it is not loaded at
// more power-ups than the boot rules allow.
void flash_mark_attempt(void)
{
  uint8_t marks[256];
  uint32_t free_mark = BOOT_MARKS;

  if (boot_state == BOOT_RUNNING_PRIMARY)
    return;
  for (uint32_t base = 0; base < BOOT_MARKS && free_mark == BOOT_MARKS; base += sizeof marks) {
    flash_read(FLASH_BOOT_RECORD + base, marks, sizeof marks);
    for (uint32_t n = 0; n < sizeof marks && free_mark == BOOT_MARKS; n++)
      if (marks[n] != 0)
        free_mark = base + n;
  }
  program_attempt(free_mark);
  transfer_wait();
}

// The fallback image boots the primary while fewer than two attempts have gone without a success mark
uint32_t flash_boot(void)
{
  uint32_t record[4];
  uint8_t marks[256];
  uint32_t failed = 0, free_mark = BOOT_MARKS;

  if (bus_read(REG_VERSION) & VERSION_PRIMARY) {
    boot_state = BOOT_RUNNING_PRIMARY;
    for (uint32_t base = 0; base < BOOT_MARKS; base += sizeof marks) {
      flash_read(FLASH_BOOT_RECORD + base, marks, sizeof marks);
      for (uint32_t n = 0; n < sizeof marks; n++)
        if (marks[n] == 0)
          attempts_seen = base + n + 1;
    }
    return boot_state;
  }

  flash_read(FLASH_PRIMARY_RECORD, (uint8_t *)record, sizeof record);
  if (record[0] != PRIMARY_MAGIC || record[1] == 0 || record[1] > FLASH_SLOT_END - FLASH_SLOT) {
    boot_state = BOOT_CHOICE;
    attempts_left = 0;
    return boot_state;
  }
  for (uint32_t base = 0; base < BOOT_MARKS; base += sizeof marks) {
    uint8_t success[256];
    flash_read(FLASH_BOOT_RECORD + base, marks, sizeof marks);
    flash_read(FLASH_BOOT_RECORD + BOOT_MARKS + base, success, sizeof success);
    for (uint32_t n = 0; n < sizeof marks; n++) {
      if (marks[n] == 0 && success[n] != 0)
        failed++;
      if (marks[n] != 0 && free_mark == BOOT_MARKS)
        free_mark = base + n;
    }
    watchdog_service();
  }
  attempts_left = failed < BOOT_TRIES ? BOOT_TRIES - failed : 0;
  if (failed >= BOOT_TRIES) {
    boot_state = BOOT_FAILED;
    return boot_state;
  }
  program_attempt(free_mark);
  transfer_wait();
  bus_write(REG_BOOT, BOOT_KEY);

  // still here, so the reload was refused
  boot_state = BOOT_FAILED;
  return boot_state;
}

// The primary marks its own attempt once its PLLs are locked and its host port is up
void flash_mark_success(void)
{
  if (boot_state != BOOT_RUNNING_PRIMARY || success_marked || job != FLASH_NONE)
    return;
  uint32_t status = bus_read(REG_STATUS);
  if ((status & (STATUS_PLL0 | STATUS_PLL1 | STATUS_LINK_UP)) != (STATUS_PLL0 | STATUS_PLL1 | STATUS_LINK_UP))
    return;
  success_marked = 1;
  if (attempts_seen)
    program_byte(FLASH_BOOT_RECORD + BOOT_MARKS + attempts_seen - 1);
}

uint32_t flash_boot_state(void)
{
  return boot_state | attempts_left << 8;
}

// A restart can come in the middle of an erase or program, and the part ignores every command but the status
// read until it ends.
void flash_init(void)
{
  bus_write(REG_FLASH_DIVIDER, 1);
  job = FLASH_NONE;
  wait_ready();
}
