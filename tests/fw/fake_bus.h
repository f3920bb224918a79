#ifndef FAKE_BUS_H
#define FAKE_BUS_H

#include <stdint.h>

#define FAKE_FLASH_BYTES (16u << 20)
#define FAKE_FRAMES 16
#define FAKE_COMMITS 256

struct fake_commit {
  uint32_t frame;                         // frame in which COMMIT was written
  uint32_t value;
  uint32_t delay[6];
  uint32_t admit_set;
  uint32_t admit_clear;
  uint32_t anchor;
  uint32_t length;
  uint32_t bank;                          // active bank after the commit
  uint32_t transmitted;                   // frames sent before it
};

#endif
