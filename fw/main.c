#include "firmware.h"
#include "platform.h"
#include "registers.h"

uint32_t last_fault_cause, last_fault_pc;

void watchdog_service(void)
{
  bus_write(REG_WATCHDOG, 1);
}

void firmware_init(void)
{
  struct settings settings;

  watchdog_service();
  last_fault_cause = fault_cause() & 0xFu;
  last_fault_pc = fault_pc();
  crc32_init();
  flash_init();
  flash_load_settings(&settings);
  net_init(&settings);
  flash_boot();
  watchdog_service();
  beam_init(1);
}

void firmware_step(void)
{
  watchdog_service();
  beam_step();
  net_poll();
  if (flash_step())
    net_flash_done();
  flash_mark_success();
}

#ifndef FW_HOST
int main(void)
{
  firmware_init();
  for (;;)
    firmware_step();
}
#endif
