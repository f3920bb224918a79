#ifndef PLATFORM_H
#define PLATFORM_H

#include <stdint.h>

#ifdef FW_HOST

uint32_t bus_read(uint32_t address);
void bus_write(uint32_t address, uint32_t value);
uint32_t timer_low(void);
uint32_t fault_cause(void);
uint32_t fault_pc(void);

#else

static inline uint32_t bus_read(uint32_t address)
{
  return *(volatile uint32_t *)(0x10000000u + (address << 2));
}

static inline void bus_write(uint32_t address, uint32_t value)
{
  *(volatile uint32_t *)(0x10000000u + (address << 2)) = value;
}

static inline uint32_t timer_low(void)
{
  return *(volatile uint32_t *)0x20000000u;
}

static inline uint32_t fault_cause(void)
{
  return *(volatile uint32_t *)0x20000008u;
}

static inline uint32_t fault_pc(void)
{
  return *(volatile uint32_t *)0x2000000Cu;
}

#endif

#define CPU_HZ 60000000u

#endif
