#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdint.h>
#include "fit/fit.h"

#define FIRMWARE_VERSION 0x00010000u

#ifdef FW_HOST
#define NOINIT
#else
#define NOINIT __attribute__((section(".noinit")))
#endif

// CRC-32
void crc32_init(void);
uint32_t crc32_update(uint32_t crc, const uint8_t *data, uint32_t length);

// NETWORK SETTINGS
struct settings {
  uint8_t mac[6];
  uint32_t address;
  uint32_t netmask;
  uint32_t phy_address;
};
#define SETTINGS_MAGIC 0x4B465332u

// FLASH
#define FLASH_SLOT 0x800000u
#define FLASH_SLOT_END 0xC00000u
#define FLASH_PRIMARY_RECORD 0xFF0000u
#define FLASH_BOOT_RECORD 0xFF1000u
#define FLASH_SETTINGS 0xFF2000u
#define FLASH_BEAM_STATE 0xFF3000u       // two sectors, 0xFF3000 and 0xFF4000, newest record wins
#define FLASH_SECTOR 4096u
#define FLASH_BLOCK 65536u
#define FLASH_PAGE 256u

enum flash_command {
  FLASH_NONE = 0, FLASH_ERASE_JOB, FLASH_WRITE_JOB, FLASH_READ_JOB, FLASH_CHECK_JOB, FLASH_SAVE_JOB,
  FLASH_BEAM_JOB
};

enum boot_state { BOOT_CHOICE = 0, BOOT_FAILED = 1, BOOT_RUNNING_PRIMARY = 2 };

void flash_init(void);
int flash_busy(void);
int flash_start(int command, uint32_t address, uint32_t length, const uint8_t *data, uint32_t extra,
                uint32_t extra2);
int flash_step(void);
void flash_read(uint32_t address, uint8_t *data, uint32_t length);
void flash_load_settings(struct settings *settings);
uint32_t flash_boot(void);
void flash_mark_attempt(void);
void flash_mark_success(void);
uint32_t flash_boot_state(void);

// result of the finished job, for the reply
struct flash_result {
  int done;
  int command;
  uint32_t status;
  uint32_t address;
  uint32_t value;
  uint32_t length;
  uint8_t *data;
};
struct flash_result *flash_finished(void);

// BEAM STATE RECORD
struct beam_record {
  uint32_t magic;
  uint32_t sequence;
  uint32_t saved_mask;
  uint32_t integration_frames;
  int32_t nominal_delay[FIT_ANTENNAS];
  uint32_t nominal_phase[FIT_ANTENNAS];        // registers' 15:0
  int32_t offset_delay[FIT_ANTENNAS];
  uint32_t offset_phase[FIT_ANTENNAS];         // registers' 15:0
  uint32_t crc;
};
#define BEAM_MAGIC 0x4B464253u
int flash_load_beam(struct beam_record *record);
void flash_queue_beam(const struct beam_record *record);

// NETWORK
void net_init(const struct settings *settings);
int net_poll(void);
void net_flash_done(void);
void stream_packets(int antenna, const struct fit_stamp *stamp, uint32_t admit_mask, uint32_t seconds,
                    int64_t (*sums)[2], int intact);
uint32_t stream_mask(void);
int net_transmit_idle(void);

// BEAM LOOP
enum fw_mode { MODE_TRACK = 0, MODE_ACQUIRE = 1, MODE_HOLD = 2 };
void beam_init(int warm);
void beam_step(void);
uint32_t beam_mode(void);
int beam_set_mode(uint32_t mode);
uint32_t beam_integration_frames(void);
int beam_set_integration_frames(uint32_t frames);
int beam_owns(uint32_t address);
extern uint32_t fit_cycles;
uint32_t beam_commit_misses(void);

// FAULT AND WATCHDOG
extern uint32_t last_fault_cause, last_fault_pc;
void watchdog_service(void);

void firmware_init(void);
void firmware_step(void);

#endif
