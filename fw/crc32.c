#include "firmware.h"

static uint32_t crc_table[256];

void crc32_init(void)
{
  for (uint32_t n = 0; n < 256; n++) {
    uint32_t c = n;
    for (int k = 0; k < 8; k++)
      c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
    crc_table[n] = c;
  }
}

// Running value without the final inversion: start from 0xFFFFFFFF and invert at the end
uint32_t crc32_update(uint32_t crc, const uint8_t *data, uint32_t length)
{
  for (uint32_t n = 0; n < length; n++)
    crc = crc_table[(crc ^ data[n]) & 0xFFu] ^ (crc >> 8);
  return crc;
}
