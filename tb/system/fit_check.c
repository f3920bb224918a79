// Host build of the fit, run on a copy of the CPU's RAM at each fit call that the firmware makes on the RTL.
#include <stdint.h>
#include <string.h>

#include "fit.h"

enum {
  CALL_MEASURE, CALL_UPDATE, CALL_WEIGHTS, CALL_ACQUIRE, CALL_POLL, CALL_RESTORE, CALL_RESTORE_DONE
};

static uint8_t ram[1 << 16];
static uint32_t ram_bytes;

static void *at(uint32_t address, uint32_t length)
{
  if (address > ram_bytes || length > ram_bytes - address) return 0;
  return ram + address;
}

int fit_check_state_size(void)
{
  return (int)sizeof(struct fit_state);
}

int fit_check_commit_size(void)
{
  return (int)sizeof(struct fit_commit);
}

static uint32_t arguments_set[8];

// The RAM image and argument registers are set word by word before each call.
void fit_check_set_word(int index, int value)
{
  uint32_t word = (uint32_t)value;
  if (index >= 0 && (uint32_t)index < sizeof ram / 4) {
    memcpy(ram + 4 * index, &word, 4);
    if ((uint32_t)index * 4u + 4u > ram_bytes) ram_bytes = (uint32_t)index * 4u + 4u;
  }
}

void fit_check_set_argument(int index, int value)
{
  if (index >= 0 && index < 8) arguments_set[index] = (uint32_t)value;
}

// Runs one call on the RAM image and the argument registers a0 to a7. Returns the call's value, or -1000 when a
// pointer falls outside the RAM. The RAM image after the call is left for fit_check_word.
int fit_check_call(int call)
{
  uint32_t a[8];
  struct fit_state *state;
  struct fit_commit *commit;

  memcpy(a, arguments_set, sizeof a);
  state = at(a[0], sizeof *state);
  if (!state) return -1000;
  switch (call) {
    case CALL_MEASURE: {
      const int64_t (*spectrum)[2] = at(a[2], FIT_CHANNELS * 16);
      if (!spectrum) return -1000;
      fit_measure(state, (int)a[1], spectrum);
      return 0;
    }
    case CALL_UPDATE: {
      const struct fit_stamp *stamp = at(a[1], sizeof *stamp);
      commit = at(a[5], sizeof *commit);
      if (!stamp || !commit) return -1000;
      return fit_update(state, stamp, a[2], a[3], a[4], commit);
    }
    case CALL_WEIGHTS: {
      uint32_t *rows = at(a[2], FIT_CHANNELS * 4);
      if (!rows) return -1000;
      fit_weights(state, (int)a[1], rows);
      return 0;
    }
    case CALL_ACQUIRE:
      commit = at(a[3], sizeof *commit);
      if (!commit) return -1000;
      fit_acquire(state, a[1], a[2], commit);
      return 0;
    case CALL_POLL:
      commit = at(a[5], sizeof *commit);
      if (!commit) return -1000;
      return fit_poll(state, a[1], a[2], a[3], a[4], commit);
    case CALL_RESTORE: {
      const uint32_t *rows = at(a[3], FIT_CHANNELS * 4);
      if (!rows) return -1000;
      fit_restore(state, (int)a[1], a[2], rows, (int32_t)a[4], a[5], a[6], a[7]);
      return 0;
    }
    case CALL_RESTORE_DONE:
      fit_restore_done(state, a[1], a[2]);
      return 0;
    default:
      return -1000;
  }
}

// Word of the RAM image left by the last call
int fit_check_word(int index)
{
  uint32_t word;
  if (index < 0 || (uint32_t)index * 4u >= ram_bytes) return 0;
  memcpy(&word, ram + 4 * index, 4);
  return (int)word;
}
