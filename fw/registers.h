#ifndef REGISTERS_H
#define REGISTERS_H

#include <stdint.h>

// GLOBAL
#define REG_ID 0x000u
#define REG_VERSION 0x001u
#define REG_STATUS 0x002u
#define REG_ERROR 0x003u
#define REG_RESET_CONTROL 0x004u
#define REG_CPU_RESET 0x005u
#define REG_WATCHDOG 0x006u
#define REG_BOOT 0x007u
#define REG_COMMIT 0x010u
#define REG_COMMIT_STATUS 0x011u
#define REG_INTEGRATION_LENGTH 0x013u
#define REG_INTEGRATION_ANCHOR 0x014u
#define REG_ADMIT_SET 0x015u
#define REG_ADMIT_CLEAR 0x016u
#define REG_ADMIT 0x017u
#define REG_TIME 0x019u
#define REG_PPS_SECONDS 0x01Bu
#define REG_ADMIT_LOST 0x01Du

#define BOOT_KEY 0x424F4F54u
#define CPU_RESET_KEY 0x52534554u
#define RESET_CONTROL_ETH 0xCu              // eth_rx and eth_tx
#define VERSION_PRIMARY (1u << 16)
#define STATUS_PLL0 (1u << 0)
#define STATUS_PLL1 (1u << 1)
#define STATUS_LINK_UP (1u << 7)
#define STATUS_FLASH_BUSY (1u << 17)
#define ERROR_DP_ACCESS (1u << 0)
#define ERROR_ACCESS_BITS 0x3Fu             // dp_access to flash_refused

// ANTENNAS
#define REG_ANTENNA(a, offset) (0x100u + 16u * (uint32_t)(a) + (offset))
#define ANTENNA_DELAY 0u
#define ANTENNA_NOMINAL_DELAY 2u
#define ANTENNA_NOMINAL_PHASE 3u
#define ANTENNA_OFFSET_DELAY 4u
#define ANTENNA_OFFSET_PHASE 5u

// ACCUMULATORS
#define REG_DUMP 0x200u
#define REG_DUMP_STATUS 0x201u
#define REG_STAMP_INTEGRATION 0x210u
#define REG_STAMP_FIRST_FRAME 0x211u
#define REG_STAMP_FRAMES 0x212u
#define REG_STAMP_VALID 0x213u
#define REG_STAMP_READY 0x218u
#define DUMP_HOLD 1u
#define DUMP_RELEASE 2u
#define DUMP_STATUS_WAITING (1u << 1)
#define STAMP_VALID_BIT (1u << 31)

// WINDOWS
#define WEIGHT_BASE 0x10000u
#define WEIGHT_END 0x11800u
#define BANK_BASE 0x20000u
#define BANK_END 0x26000u
#define RX_WINDOW 0x30000u
#define TX_WINDOW 0x31000u

// HOST PORT
#define REG_MAC_HIGH 0x020u
#define REG_MAC_LOW 0x021u
#define REG_RX_STATUS 0x022u
#define REG_RX_RELEASE 0x023u
#define REG_TX_STATUS 0x024u
#define REG_TX_COMMIT 0x025u
#define RX_RESET_SEEN (1u << 1)
#define REG_MDIO_POLL 0x028u
#define MDIO_POLL_ENABLE (1u << 8)

// FLASH
#define REG_FLASH_DATA 0x040u
#define REG_FLASH_STATUS 0x041u
#define REG_FLASH_DIVIDER 0x042u
#define REG_FLASH_WORD 0x043u
#define FLASH_RELEASE (1u << 8)

// FIRMWARE REGISTERS
#define FW_BASE 0x3F000u
#define FW_END 0x3F100u
#define FW_VERSION_REG 0x3F000u
#define FW_MODE 0x3F001u
#define FW_INTEGRATION_FRAMES 0x3F002u
#define FW_BOOT_STATE 0x3F003u
#define FW_FIT_CYCLES 0x3F004u
#define FW_FAULT 0x3F005u
#define FW_FAULT_PC 0x3F006u
#define FW_COMMIT_MISSES 0x3F007u

#endif
