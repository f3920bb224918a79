#include <string.h>
#include "firmware.h"
#include "platform.h"
#include "registers.h"

#define EPOCH_FRAMES 625000u
#define SAMPLES_PER_SECOND 40000000u
#define FRAME_SAMPLES 192u
#define COMMIT_LEAD 288u                    // frames from fit_update to the commit, 1.38 ms
#define COMMIT_LATEST 144u                  // last sample of the frame before the apply frame at which COMMIT is written
#define ADMIT_CHECK_FRAMES 2u               // frames from the COMMIT write to the check of its admissions
#define POLL_CYCLES 60000u                  // empty-beam poll, 1 ms
#define PENDING_WAIT_CYCLES 120000u
#define KEPT_MAGIC 0x4B464B50u
#ifndef MIN_INTEGRATION_FRAMES
#define MIN_INTEGRATION_FRAMES 8192u        // the host's shortest, lowered only in the host build for short tests
#endif
#define MAX_INTEGRATION_FRAMES 208334u
#define WEIGHT_UNITY 0x10000u               // {w_re = 128, w_im = 0}

// Survives cpu_rst because the RAM is only loaded at configuration
struct kept {
  uint32_t magic;
  uint32_t saved_mask;
  uint32_t mode;
  uint32_t integration_frames;
  uint32_t check;
};

NOINIT static struct kept kept;

static struct fit_state state;
static struct fit_commit commit;
static struct fit_stamp stamp;
static int64_t spectrum[FIT_CHANNELS][2];
static uint32_t rows[FIT_CHANNELS];
static uint32_t mode_register;
static uint32_t integration_frames;
static uint32_t integration_written;
static uint32_t last_poll;
uint32_t fit_cycles;
uint32_t commit_misses;

// TIME

static uint32_t frame_add(uint32_t frame, uint32_t count)
{
  return (frame + count) % EPOCH_FRAMES;
}

static int32_t frame_diff(uint32_t a, uint32_t b)
{
  int32_t d = (int32_t)((a + EPOCH_FRAMES - b) % EPOCH_FRAMES);
  return d >= (int32_t)(EPOCH_FRAMES / 2) ? d - (int32_t)EPOCH_FRAMES : d;
}

static uint32_t read_frame(uint32_t *position, uint32_t *valid)
{
  uint32_t time = bus_read(REG_TIME);
  uint32_t epoch = ((time >> 26) & 3u) * SAMPLES_PER_SECOND + (time & 0x3FFFFFFu);

  if (position)
    *position = epoch % FRAME_SAMPLES;
  if (valid)
    *valid = time >> 31;
  return (epoch / FRAME_SAMPLES) % EPOCH_FRAMES;
}

// KEPT STATE

static uint32_t kept_check(const struct kept *k)
{
  return ~(k->magic ^ k->saved_mask ^ (k->mode << 8) ^ (k->integration_frames << 1));
}

static void kept_store(void)
{
  uint32_t saved = 0;

  for (int a = 0; a < FIT_ANTENNAS; a++)
    saved |= state.antenna[a].saved ? 1u << a : 0;
  kept.magic = KEPT_MAGIC;
  kept.saved_mask = saved;
  kept.mode = mode_register;
  kept.integration_frames = integration_frames;
  kept.check = kept_check(&kept);
}

static void beam_record_save(void)
{
  struct beam_record record;

  memset(&record, 0, sizeof record);
  record.magic = BEAM_MAGIC;
  record.integration_frames = integration_frames;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    record.saved_mask |= state.antenna[a].saved ? 1u << a : 0;
    record.nominal_delay[a] = (int32_t)bus_read(REG_ANTENNA(a, ANTENNA_NOMINAL_DELAY));
    record.nominal_phase[a] = bus_read(REG_ANTENNA(a, ANTENNA_NOMINAL_PHASE)) & 0xFFFFu;
    record.offset_delay[a] = (int32_t)bus_read(REG_ANTENNA(a, ANTENNA_OFFSET_DELAY));
    record.offset_phase[a] = bus_read(REG_ANTENNA(a, ANTENNA_OFFSET_PHASE)) & 0xFFFFu;
  }
  flash_queue_beam(&record);
}

// The host may move the nominal delays at any time, and the common mode follows them at the next update
static void refresh_config(void)
{
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    state.config.nominal_delay[a] = (int32_t)bus_read(REG_ANTENNA(a, ANTENNA_NOMINAL_DELAY));
    state.config.nominal_phase[a] = bus_read(REG_ANTENNA(a, ANTENNA_NOMINAL_PHASE)) << 16;
  }
  state.config.integration_length = integration_frames;
}

// COMMIT

static void wait_commit_idle(void)
{
  uint32_t start = timer_low();

  while ((bus_read(REG_COMMIT_STATUS) & 1u) && timer_low() - start < PENDING_WAIT_CYCLES)
    ;
}

static void write_weights(int antenna, uint32_t bank, const uint32_t *values)
{
  uint32_t base = WEIGHT_BASE + 1024u * (uint32_t)antenna + 256u * bank;

  for (int k = 0; k < FIT_CHANNELS; k++)
    bus_write(base + (uint32_t)k, values[k]);
}

// ADMIT_LOST is cleared just before the ADMIT reading that a fit is based on, so that a loss of valid_i
// from then to the commit leaves its bit even if the antenna is back by the time firmware looks
static uint32_t read_admit_for_fit(void)
{
  bus_write(REG_ADMIT_LOST, 0x3Fu);
  return bus_read(REG_ADMIT);
}

// A fall of valid_i after the last reading before COMMIT still lets the commit's set win, so such an antenna
// is admitted while invalid. It is cleared by a commit without a swap, which applies long before a whole
// analysis window can make it valid again.
static void clear_admitted_invalid(uint32_t joining, uint32_t written_frame)
{
  uint32_t start = timer_low();

  for (;;) {
    uint32_t valid;
    uint32_t now = read_frame(0, &valid);
    if (!valid || timer_low() - start >= PENDING_WAIT_CYCLES)
      return;
    if (frame_diff(now, written_frame) >= (int32_t)ADMIT_CHECK_FRAMES)
      break;
  }
  wait_commit_idle();

  uint32_t lost = bus_read(REG_ADMIT_LOST);
  uint32_t admit = bus_read(REG_ADMIT);
  uint32_t stray = joining & admit & (lost | ~(admit >> 8)) & 0x3Fu;
  if (!stray)
    return;
  bus_write(REG_ADMIT_CLEAR, stray);
  bus_write(REG_COMMIT, 0);
  state.admitted &= ~stray;
}

// Weights and delays go into the shadows now and the admit changes after the wait, and COMMIT is written in
// the frame before apply_frame so that the hardware applies it exactly where the fit assumed. fit_admit is the
// ADMIT reading that the fit was based on.
static void apply_commit(uint32_t apply_frame, uint32_t started, uint32_t fit_admit)
{
  wait_commit_idle();
  uint32_t shadow = ((bus_read(REG_COMMIT_STATUS) >> 1) & 1u) ^ 1u;

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    if (!(commit.weights_mask & (1u << a)))
      continue;
    fit_weights(&state, a, rows);
    write_weights(a, shadow, rows);
  }
  for (int a = 0; a < FIT_ANTENNAS; a++)
    bus_write(REG_ANTENNA(a, ANTENNA_DELAY), commit.delay[a]);

  if (commit.anchor_valid)
    bus_write(REG_INTEGRATION_ANCHOR, commit.anchor);
  if (integration_written != integration_frames) {
    bus_write(REG_INTEGRATION_LENGTH, integration_frames);
    integration_written = integration_frames;
  }
  if (commit.saved_mask) {
    for (int a = 0; a < FIT_ANTENNAS; a++) {
      if (!(commit.saved_mask & (1u << a)))
        continue;
      bus_write(REG_ANTENNA(a, ANTENNA_OFFSET_DELAY), (uint32_t)state.antenna[a].offset_delay);
      bus_write(REG_ANTENNA(a, ANTENNA_OFFSET_PHASE), state.antenna[a].offset_phase >> 16);
    }
  }
  if (started)
    fit_cycles = timer_low() - started;

  uint32_t position, valid, now;
  int32_t ahead;

  // wait for the frame before apply_frame
  do {
    now = read_frame(&position, &valid);
    ahead = frame_diff(apply_frame, now);
  } while (valid && ahead > 1 && ahead <= (int32_t)COMMIT_LEAD + 2);

  // An antenna that the commit would admit is held out if valid_i fell since the fit or is low now. The admit
  // shadows add up every write until COMMIT, so they are written only after these readings.
  uint32_t joining = commit.admit_set & ~fit_admit & 0x3Fu;
  uint32_t lost = bus_read(REG_ADMIT_LOST);
  uint32_t admit = bus_read(REG_ADMIT);
  uint32_t held = joining & (lost | ~(admit >> 8));
  bus_write(REG_ADMIT_SET, commit.admit_set & ~held);
  bus_write(REG_ADMIT_CLEAR, commit.admit_clear | held);

  // COMMIT early enough in that frame that the request reaches dp_clk within it, else at once
  if (valid && ahead == 1) {
    now = read_frame(&position, &valid);
    ahead = frame_diff(apply_frame, now);
  }
  if (!valid || ahead != 1 || position >= COMMIT_LATEST)
    commit_misses++;
  bus_write(REG_COMMIT, 1);
  state.admitted &= ~held;
  if (joining & ~held)
    clear_admitted_invalid(joining & ~held, now);

  kept_store();
  if (commit.saved_mask)
    beam_record_save();
}

// DUMP AND FIT

static void read_entries(int antenna, int first, int count, int64_t (*sums)[2])
{
  uint32_t address = BANK_BASE + 1024u * (uint32_t)antenna + 4u * (uint32_t)first;

  for (int k = 0; k < count; k++, address += 4) {
    uint32_t re_low = bus_read(address);
    uint32_t re_high = bus_read(address + 1);
    uint32_t im_low = bus_read(address + 2);
    uint32_t im_high = bus_read(address + 3);
    sums[k][0] = (int64_t)(((uint64_t)re_high << 32) | re_low);
    sums[k][1] = (int64_t)(((uint64_t)im_high << 32) | im_low);
  }
}

static void read_stamp(void)
{
  stamp.integration = bus_read(REG_STAMP_INTEGRATION);
  stamp.first_frame = bus_read(REG_STAMP_FIRST_FRAME) & 0xFFFFFu;
  stamp.frames = bus_read(REG_STAMP_FRAMES) & 0x3FFFFu;
  stamp.valid_mask = bus_read(REG_STAMP_VALID);
  for (int a = 0; a < FIT_ANTENNAS; a++)
    stamp.ready[a] = bus_read(REG_STAMP_READY + (uint32_t)a) & 0x3FFFFu;
}

static int dump_intact(uint32_t integration)
{
  return bus_read(REG_STAMP_INTEGRATION) == integration && !(bus_read(REG_ERROR) & ERROR_DP_ACCESS);
}

static void stream_dump(uint32_t admit_mask)
{
  uint32_t mask = stream_mask();
  uint32_t seconds = bus_read(REG_PPS_SECONDS);

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    if (!(mask & (1u << a)))
      continue;
    read_entries(a, 0, FIT_CHANNELS, spectrum);
    stream_packets(a, &stamp, admit_mask, seconds, spectrum, dump_intact(stamp.integration));
  }
}

static void dump_and_fit(void)
{
  uint32_t started = timer_low();
  int fitting = mode_register != MODE_HOLD;

  bus_write(REG_ERROR, ERROR_DP_ACCESS);
  bus_write(REG_DUMP, DUMP_HOLD);
  read_stamp();
  if (!(stamp.valid_mask & STAMP_VALID_BIT)) {
    bus_write(REG_DUMP, DUMP_RELEASE);
    return;
  }
  stamp.valid_mask &= 0x3Fu;
  for (int a = 0; a < FIT_ANTENNAS && fitting; a++) {
    read_entries(a, 0, FIT_CHANNELS, spectrum);
    fit_measure(&state, a, spectrum);
  }
  if (!dump_intact(stamp.integration)) {
    bus_write(REG_DUMP, DUMP_RELEASE);
    return;
  }

  uint32_t admit = fitting ? read_admit_for_fit() : bus_read(REG_ADMIT);
  if (fitting) {
    refresh_config();
    uint32_t apply_frame = frame_add(read_frame(0, 0), COMMIT_LEAD);
    if (fit_update(&state, &stamp, admit & 0x3Fu, (admit >> 8) & 0x3Fu, apply_frame, &commit))
      apply_commit(apply_frame, started, admit);
    if (mode_register == MODE_ACQUIRE && state.mode == FIT_TRACK)
      mode_register = MODE_TRACK;
  }
  if (stream_mask())
    stream_dump(admit & 0x3Fu);
  bus_write(REG_DUMP, DUMP_RELEASE);
}

// RESTART

static void read_weights(int antenna, uint32_t bank, uint32_t *values)
{
  uint32_t base = WEIGHT_BASE + 1024u * (uint32_t)antenna + 256u * bank;

  for (int k = 0; k < FIT_CHANNELS; k++)
    values[k] = bus_read(base + (uint32_t)k) & 0x3FFFFu;
}

// The model comes back from the applied delays, the active bank and the kept offsets
static void restore_from_hardware(uint32_t saved_mask)
{
  uint32_t frame = read_frame(0, 0);
  uint32_t active = (bus_read(REG_COMMIT_STATUS) >> 1) & 1u;

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    read_weights(a, active, rows);
    fit_restore(&state, a, bus_read(REG_ANTENNA(a, ANTENNA_DELAY)) & 0x7FFu, rows,
                (int32_t)bus_read(REG_ANTENNA(a, ANTENNA_OFFSET_DELAY)),
                bus_read(REG_ANTENNA(a, ANTENNA_OFFSET_PHASE)) << 16, (saved_mask >> a) & 1u, frame);
  }
  fit_restore_done(&state, bus_read(REG_ADMIT) & 0x3Fu, frame);
}

// After a reload the weights are gone, so each antenna restarts from flat weights at its nominal plus saved
// offset with the beam empty, and the empty-beam rule rebuilds it without moving the common mode.
static void restore_from_record(const struct beam_record *record)
{
  uint32_t frame = read_frame(0, 0);

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    bus_write(REG_ANTENNA(a, ANTENNA_NOMINAL_DELAY), (uint32_t)record->nominal_delay[a]);
    bus_write(REG_ANTENNA(a, ANTENNA_NOMINAL_PHASE), record->nominal_phase[a]);
    bus_write(REG_ANTENNA(a, ANTENNA_OFFSET_DELAY), (uint32_t)record->offset_delay[a]);
    bus_write(REG_ANTENNA(a, ANTENNA_OFFSET_PHASE), record->offset_phase[a]);
  }
  refresh_config();
  for (int k = 0; k < FIT_CHANNELS; k++)
    rows[k] = WEIGHT_UNITY;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    int32_t total = record->nominal_delay[a] + record->offset_delay[a];
    int32_t coarse = (total + 0x8000) >> 16;
    coarse = coarse < 0 ? 0 : coarse > FIT_DELAY_DEPTH - 1 ? FIT_DELAY_DEPTH - 1 : coarse;
    fit_restore(&state, a, (uint32_t)coarse, rows, record->offset_delay[a], record->offset_phase[a] << 16,
                (record->saved_mask >> a) & 1u, frame);
  }
  fit_restore_done(&state, 0, frame);

  memset(&commit, 0, sizeof commit);
  commit.weights_mask = (1u << FIT_ANTENNAS) - 1;
  commit.admit_clear = (1u << FIT_ANTENNAS) - 1;
  for (int a = 0; a < FIT_ANTENNAS; a++)
    commit.delay[a] = (uint32_t)(state.antenna[a].history[0].delay + 0x8000) >> 16;
  apply_commit(frame_add(read_frame(0, 0), COMMIT_LEAD), 0, bus_read(REG_ADMIT));
}

static void start_acquisition(void)
{
  uint32_t valid;

  read_frame(0, &valid);
  uint32_t admit = read_admit_for_fit();
  if (!valid || !((admit >> 8) & 0x3Fu))
    return;
  refresh_config();
  uint32_t apply_frame = frame_add(read_frame(0, 0), COMMIT_LEAD);
  fit_acquire(&state, (admit >> 8) & 0x3Fu, apply_frame, &commit);
  if (state.mode == FIT_ACQUIRE)
    apply_commit(apply_frame, 0, admit);
}

void beam_init(int warm)
{
  struct fit_config config;
  struct beam_record record;

  fit_default_config(&config);
  fit_init(&state, &config);
  uint32_t length = bus_read(REG_INTEGRATION_LENGTH) & 0x3FFFFu;
  integration_frames = length >= MIN_INTEGRATION_FRAMES && length <= MAX_INTEGRATION_FRAMES ? length : 8192u;
  integration_written = length;
  last_poll = timer_low();

  if (warm && kept.magic == KEPT_MAGIC && kept.check == kept_check(&kept)) {
    mode_register = kept.mode <= MODE_HOLD ? kept.mode : MODE_TRACK;
    if (kept.integration_frames >= MIN_INTEGRATION_FRAMES && kept.integration_frames <= MAX_INTEGRATION_FRAMES)
      integration_frames = kept.integration_frames;
    refresh_config();
    restore_from_hardware(kept.saved_mask);
    if (mode_register == MODE_ACQUIRE)
      start_acquisition();
  } else if (flash_load_beam(&record)) {
    if (record.integration_frames >= MIN_INTEGRATION_FRAMES &&
        record.integration_frames <= MAX_INTEGRATION_FRAMES)
      integration_frames = record.integration_frames;
    mode_register = MODE_TRACK;
    restore_from_record(&record);
  } else {
    mode_register = MODE_ACQUIRE;
    refresh_config();
    start_acquisition();
  }
  kept_store();
}

// LOOP STEP

void beam_step(void)
{
  if (bus_read(REG_DUMP_STATUS) & DUMP_STATUS_WAITING) {
    dump_and_fit();
    return;
  }
  if (timer_low() - last_poll < POLL_CYCLES)
    return;
  last_poll = timer_low();
  if (mode_register == MODE_HOLD)
    return;
  if (mode_register == MODE_ACQUIRE && state.mode != FIT_ACQUIRE) {
    start_acquisition();
    return;
  }
  if (state.mode != FIT_TRACK)
    return;

  uint32_t admit = read_admit_for_fit();
  if ((admit >> 16) & 0x3Fu)
    return;
  refresh_config();
  uint32_t apply_frame = frame_add(read_frame(0, 0), COMMIT_LEAD);
  if (fit_poll(&state, admit & 0x3Fu, (admit >> 16) & 0x3Fu, (admit >> 8) & 0x3Fu, apply_frame, &commit))
    apply_commit(apply_frame, 0, admit);
}

// HOST ACCESS

uint32_t beam_mode(void)
{
  return mode_register;
}

int beam_set_mode(uint32_t mode)
{
  if (mode > MODE_HOLD)
    return 0;
  if (mode == mode_register && mode != MODE_ACQUIRE)
    return 1;

  // a write of acquisition always starts it again from the first step
  if (mode == MODE_ACQUIRE) {
    mode_register = MODE_ACQUIRE;
    state.mode = FIT_IDLE;
    start_acquisition();
  } else if (mode == MODE_TRACK) {
    // leaving hold or acquisition, the model is rebuilt from what the hardware applies now
    uint32_t saved = 0;
    for (int a = 0; a < FIT_ANTENNAS; a++)
      saved |= state.antenna[a].saved ? 1u << a : 0;
    mode_register = MODE_TRACK;
    refresh_config();
    restore_from_hardware(saved);
  } else {
    mode_register = MODE_HOLD;
  }
  kept_store();
  return 1;
}

uint32_t beam_integration_frames(void)
{
  return integration_frames;
}

int beam_set_integration_frames(uint32_t frames)
{
  if (frames < MIN_INTEGRATION_FRAMES || frames > MAX_INTEGRATION_FRAMES)
    return 0;
  integration_frames = frames;
  if (mode_register == MODE_HOLD) {
    bus_write(REG_INTEGRATION_LENGTH, frames);
    integration_written = frames;
  }
  kept_store();
  beam_record_save();
  return 1;
}

// Registers that the fitting loop writes, refused to the host in tracking and acquisition
int beam_owns(uint32_t address)
{
  if (address == REG_DUMP)
    return 1;
  if (mode_register == MODE_HOLD)
    return 0;
  if (address == REG_COMMIT || address == REG_ADMIT_SET || address == REG_ADMIT_CLEAR ||
      address == REG_INTEGRATION_LENGTH || address == REG_INTEGRATION_ANCHOR)
    return 1;
  if (address >= 0x100u && address < 0x160u && (address & 15u) == ANTENNA_DELAY)
    return 1;
  return address >= WEIGHT_BASE && address < WEIGHT_END;
}

uint32_t beam_commit_misses(void)
{
  return commit_misses;
}

#ifdef FW_HOST
struct fit_state *beam_state(void)
{
  return &state;
}

void *beam_kept(void)
{
  return &kept;
}

#endif
