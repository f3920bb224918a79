#include <string.h>

#include "fit.h"

// atan(2^-i) in 2^-32 turn
static const uint32_t atan_table[30] = {
  536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
  2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861,
  10430, 5215, 2608, 1304, 652, 326, 163, 81,
  41, 20, 10, 5, 3, 1,
};

#define CORDIC_GAIN_INVERSE 652032874     // 2^30 / 1.6468
#define ATAN_SUM 1191650197u              // sum of atan_table
#define QUARTER 0x40000000u
#define FIT_CHANNEL_THRESHOLD 16u        // times the noise floor
#define FIT_PHASE_CHANNELS 64             // all phased up to here, more would overrun the fit time
#define FIT_SPREAD_CHANNELS 48            // phased when more are chosen, spread evenly over them
#define HALF_EPOCH ((int32_t)(FIT_FRAMES_PER_EPOCH / 2))

static int32_t sine_table[257];           // sin over a quarter turn, 2^30
static int32_t turn_sine[1280];           // sin over a turn and a quarter, 2^15
static int sine_ready;

// ARITHMETIC

// Every step turns by plus or minus its arctangent. The angle starts at minus their sum and gains twice
// the arctangent on each positive step, so a negative step costs no addition.
//
// From step 16, with x under 2^30 and y within 2^16, y >> i is 0 or -1 and x only gains 1 on each
// negative step, at most 13 times before the last step. Unless that can carry out of the low 16 bits, x >> i
// stays as it was at step 16, so the late steps leave x alone and give the same angle.
static inline __attribute__((always_inline)) uint32_t vector_angle(int32_t x, int32_t y)
{
  uint32_t angle = 0u - ATAN_SUM;

  if (x < 0) {
    x = -x;
    y = -y;
    angle += 0x80000000u;
  }
#pragma GCC unroll 16
  for (int i = 0; i < 16; i++) {
    int32_t xs = x >> i;
    int32_t ys = y >> i;
    if (y > 0) {
      x += ys;
      y -= xs;
      angle += 2 * atan_table[i];
    } else {
      x -= ys;
      y += xs;
    }
  }

  if ((uint32_t)x < (1u << 30) && (uint32_t)y + (1u << 16) < (1u << 17) && (x & 0xFFFF) < 0xFFFF - 12) {
#pragma GCC unroll 14
    for (int i = 16; i < 30; i++) {
      int32_t xs = x >> i;
      if (y > 0) {
        y -= xs;
        angle += 2 * atan_table[i];
      } else {
        y += xs;
      }
    }
    return angle;
  }

#pragma GCC unroll 14
  for (int i = 16; i < 30; i++) {
    int32_t xs = x >> i;
    int32_t ys = y >> i;
    if (y > 0) {
      x += ys;
      y -= xs;
      angle += 2 * atan_table[i];
    } else {
      x -= ys;
      y += xs;
    }
  }
  return angle;
}

uint32_t fit_vector_angle(int32_t x, int32_t y)
{
  return vector_angle(x, y);
}

static int64_t magnitude_bound(int64_t x, int64_t y)
{
  if (x < 0)
    x = -x;
  if (y < 0)
    y = -y;
  return x > y ? x : y;
}

// Angle of a 64-bit vector, scaled into the CORDIC's range first
static uint32_t angle64(int64_t x, int64_t y)
{
  int64_t peak = magnitude_bound(x, y);

  if (peak == 0)
    return 0;
  while (peak >= ((int64_t)1 << 28)) {
    x >>= 1;
    y >>= 1;
    peak >>= 1;
  }
  while (peak < ((int64_t)1 << 27)) {
    x *= 2;
    y *= 2;
    peak *= 2;
  }
  return fit_vector_angle((int32_t)x, (int32_t)y);
}

static void cordic_rotate(uint32_t angle, int32_t *cosine, int32_t *sine)
{
  int32_t x = CORDIC_GAIN_INVERSE;
  int32_t y = 0;
  int32_t z = (int32_t)angle;

  for (int i = 0; i < 30; i++) {
    int32_t xs = x >> i;
    int32_t ys = y >> i;
    if (z >= 0) {
      x -= ys;
      y += xs;
      z -= (int32_t)atan_table[i];
    } else {
      x += ys;
      y -= xs;
      z += (int32_t)atan_table[i];
    }
  }
  *cosine = x;
  *sine = y;
}

static int32_t quarter_sine(uint32_t position)
{
  uint32_t index = position >> 22;
  int32_t fraction = (int32_t)((position >> 6) & 0xFFFF);

  if (index >= 256)
    return sine_table[256];
  return sine_table[index] +
         (int32_t)(((int64_t)(sine_table[index + 1] - sine_table[index]) * fraction) >> 16);
}

static void place_quadrant(uint32_t phase, int32_t c, int32_t s, int32_t *cosine, int32_t *sine)
{
  switch (phase >> 30) {
  case 0: *cosine = c; *sine = s; break;
  case 1: *cosine = -s; *sine = c; break;
  case 2: *cosine = -c; *sine = -s; break;
  default: *cosine = s; *sine = -c; break;
  }
}

// The full-turn table holds the coarse phasors' sines in 32-bit entries, because the axes' 2^15 does not
// fit 16 bits and a test for them would cost two instructions on every channel.
static void build_sine_table(void)
{
  int32_t cosine, sine;

  for (int i = 0; i <= 256; i++)
    cordic_rotate((uint32_t)i << 22, &cosine, &sine_table[i]);
  sine_table[0] = 0;
  sine_table[256] = 1 << 30;
  for (int m = 0; m < 1024; m++) {
    int i = m & 255;
    place_quadrant((uint32_t)m << 22, sine_table[256 - i] >> 15, sine_table[i] >> 15, &cosine, &sine);
    turn_sine[m] = sine;
  }
  memcpy(&turn_sine[1024], turn_sine, 256 * sizeof turn_sine[0]);
  sine_ready = 1;
}

void fit_phasor(uint32_t phase, int32_t *cosine, int32_t *sine)
{
  uint32_t position = phase & (QUARTER - 1);

  if (!sine_ready)
    build_sine_table();
  place_quadrant(phase, quarter_sine(QUARTER - position), quarter_sine(position), cosine, sine);
}

// Nearest table entry at 2^15 full scale, a multiple of 2^-10 turn, of a phase that is given with half
// an entry added. The channel fit adds the remainder back to each phase it uses. Rounding to the next
// quadrant's first entry gives the same phasor as the last entry of the quarter-wave table.
static inline void coarse_phasor(uint32_t biased_phase, int32_t *cosine, int32_t *sine)
{
  const int32_t *entry = &turn_sine[biased_phase >> 22];

  *cosine = entry[256];
  *sine = entry[0];
}

// num * 2^shift / den without overflowing 64 bits
static int64_t scaled_ratio(int64_t num, int64_t den, int shift)
{
  int64_t magnitude = num < 0 ? -num : num;
  int room = 0;

  while (room < shift && magnitude < ((int64_t)1 << 61)) {
    magnitude <<= 1;
    room++;
  }
  num *= (int64_t)1 << room;
  den >>= shift - room;
  if (den == 0)
    return 0;
  return num / den;
}

// Value of the given rank, the array is reordered. The element before the array must exist.
static uint32_t select_rank(uint32_t *values, int count, int middle)
{
  uint32_t *target = values + middle;
  uint32_t *low = values, *high = values + count - 1;

  // The first pivot is the second smallest of seven spread samples, near the lower quartile
  uint32_t least = UINT32_MAX, pivot = UINT32_MAX;
  for (int n = 0; n < 7; n++) {
    uint32_t sample = values[n * (count - 1) / 6];
    if (sample < least) {
      pivot = least;
      least = sample;
    } else if (sample < pivot) {
      pivot = sample;
    }
  }

  while (low < high) {
    uint32_t *i = low, *j = high;
    while (i <= j) {
      while (*i < pivot)
        i++;
      while (*j > pivot)
        j--;
      if (i <= j) {
        uint32_t swap = *i;
        *i++ = *j;
        *j-- = swap;
      }
    }
    if (target <= j)
      high = j;
    else if (target >= i)
      low = i;
    else
      break;
    pivot = low[(high - low) / 2];
  }
  return *target;
}

static int32_t frame_diff(uint32_t a, uint32_t b)
{
  int32_t d = (int32_t)a - (int32_t)b;

  if (d >= HALF_EPOCH)
    d -= (int32_t)FIT_FRAMES_PER_EPOCH;
  if (d < -HALF_EPOCH)
    d += (int32_t)FIT_FRAMES_PER_EPOCH;
  return d;
}

static uint32_t frame_add(uint32_t frame, int32_t count)
{
  int32_t sum = (int32_t)(frame % FIT_FRAMES_PER_EPOCH) + count % (int32_t)FIT_FRAMES_PER_EPOCH;

  if (sum < 0)
    sum += (int32_t)FIT_FRAMES_PER_EPOCH;
  return (uint32_t)sum % FIT_FRAMES_PER_EPOCH;
}

static int32_t signed_channel(int k)
{
  return k >= FIT_CHANNELS / 2 ? k - FIT_CHANNELS : k;
}

static uint32_t coarse_of(int32_t delay)
{
  int32_t coarse = (delay + 32768) >> 16;

  if (coarse < 0)
    coarse = 0;
  if (coarse > FIT_DELAY_DEPTH - 1)
    coarse = FIT_DELAY_DEPTH - 1;
  return (uint32_t)coarse;
}

static int lowest_bit(uint32_t mask)
{
  for (int a = 0; a < FIT_ANTENNAS; a++)
    if (mask & (1u << a))
      return a;
  return -1;
}

// CONFIGURATION

void fit_default_config(struct fit_config *config)
{
  memset(config, 0, sizeof *config);
  config->integration_length = 8192;
  config->detect_threshold = 10 * 256;
  config->delay_gain = 64;
  config->phase_gain = 128;
  config->rate_gain = 32;
  config->converge_fits = 6;
}

uint32_t fit_state_size(void)
{
  return sizeof(struct fit_state);
}

void fit_init(struct fit_state *state, const struct fit_config *config)
{
  memset(state, 0, sizeof *state);
  state->config = *config;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    state->antenna[a].delay = config->nominal_delay[a];
    state->antenna[a].phase = config->nominal_phase[a];
  }
  if (!sine_ready)
    build_sine_table();
}

// MEASUREMENT

// Low word of value >> shift for a shift of 1 to 31, from the two words apart, given left = 32 - shift
static inline int32_t scaled_low(int64_t value, int shift, int left)
{
  uint32_t low = (uint32_t)value;
  uint32_t high = (uint32_t)((uint64_t)value >> 32);

  return (int32_t)((low >> shift) | (high << left));
}

// Block-scaled channels in frequency order, their powers and the sums of neighbour products
struct scaled_pass {
  int16_t (*channel)[2];
  uint32_t *power;
  int32_t previous_re, previous_im;
  uint64_t biased_re, biased_im;
};

#define PAIR_BIAS ((1u << 30) - 1)

static inline __attribute__((always_inline)) int32_t scaled_part(int64_t value, int shift, int left, int split)
{
  return split ? scaled_low(value, shift, left) : (int32_t)(value >> shift);
}

// Half the band from rows, written from channel first. The real or imaginary part of a neighbour product
// is over -2^29 and at most 2^29, so a pair of them biased by 2^30 - 1 lies in 0 to 2^31 - 1, and two such
// pairs add in 32 bits before they go into the 64-bit sums.
static void scale_half(struct scaled_pass *pass, const int64_t rows[][2], int first, int shift)
{
  int16_t (*channel)[2] = pass->channel + first;
  uint32_t *power = pass->power + first;
  int32_t previous_re = pass->previous_re, previous_im = pass->previous_im;
  uint64_t biased_re = pass->biased_re, biased_im = pass->biased_im;
  int left = 32 - shift;
  int split = shift > 0 && shift < 32;

  for (int n = 0; n < FIT_CHANNELS / 2; n += 4) {
    int32_t r0 = scaled_part(rows[n][0], shift, left, split), i0 = scaled_part(rows[n][1], shift, left, split);
    int32_t r1 = scaled_part(rows[n + 1][0], shift, left, split);
    int32_t i1 = scaled_part(rows[n + 1][1], shift, left, split);
    int32_t r2 = scaled_part(rows[n + 2][0], shift, left, split);
    int32_t i2 = scaled_part(rows[n + 2][1], shift, left, split);
    int32_t r3 = scaled_part(rows[n + 3][0], shift, left, split);
    int32_t i3 = scaled_part(rows[n + 3][1], shift, left, split);
    channel[n][0] = (int16_t)r0;
    channel[n][1] = (int16_t)i0;
    channel[n + 1][0] = (int16_t)r1;
    channel[n + 1][1] = (int16_t)i1;
    channel[n + 2][0] = (int16_t)r2;
    channel[n + 2][1] = (int16_t)i2;
    channel[n + 3][0] = (int16_t)r3;
    channel[n + 3][1] = (int16_t)i3;
    power[n] = (uint32_t)(r0 * r0 + i0 * i0);
    power[n + 1] = (uint32_t)(r1 * r1 + i1 * i1);
    power[n + 2] = (uint32_t)(r2 * r2 + i2 * i2);
    power[n + 3] = (uint32_t)(r3 * r3 + i3 * i3);
    int32_t dot = r0 * previous_re + i0 * previous_im + r1 * r0 + i1 * i0;
    int32_t cross = i0 * previous_re - r0 * previous_im + i1 * r0 - r1 * i0;
    int32_t next_dot = r2 * r1 + i2 * i1 + r3 * r2 + i3 * i2;
    int32_t next_cross = i2 * r1 - r2 * i1 + i3 * r2 - r3 * i2;
    biased_re += ((uint32_t)dot + PAIR_BIAS) + ((uint32_t)next_dot + PAIR_BIAS);
    biased_im += ((uint32_t)cross + PAIR_BIAS) + ((uint32_t)next_cross + PAIR_BIAS);
    previous_re = r3;
    previous_im = i3;
  }
  pass->previous_re = previous_re;
  pass->previous_im = previous_im;
  pass->biased_re = biased_re;
  pass->biased_im = biased_im;
}

void fit_measure(struct fit_state *state, int antenna, const int64_t spectrum[FIT_CHANNELS][2])
{
  struct fit_measurement *m = &state->antenna[antenna].measure;
  int16_t channel[FIT_CHANNELS][2];
  uint32_t scratch[1 + FIT_CHANNELS];       // the select's right pointer can step one below the powers
  uint32_t *power = scratch + 1;
  // The floor is above the quartile's power, so at most 191 channels pass the threshold
  uint8_t chosen[FIT_CHANNELS - FIT_CHANNELS / 4];
  uint32_t angle[FIT_CHANNELS - FIT_CHANNELS / 4];
  uint32_t *weight = power;                 // reused once the floor is known
  int shift = 0;

  memset(m, 0, sizeof *m);
  if (!sine_ready)
    build_sine_table();

  // Block exponent. The largest magnitude and the OR of all magnitudes have the same length.
  const int64_t *values = &spectrum[0][0];
  uint32_t high = 0, low = 0;
#pragma GCC unroll 4
  for (int k = 0; k < 2 * FIT_CHANNELS; k++) {
    uint32_t part_low = (uint32_t)values[k], part_high = (uint32_t)((uint64_t)values[k] >> 32);
    if ((int32_t)part_high < 0) {
      part_high = ~part_high + (part_low == 0);
      part_low = 0 - part_low;
    }
    low |= part_low;
    high |= part_high;
  }
  if ((high | low) == 0)
    return;
  if (high != 0) {
    for (shift = 19; shift < 50 && (high >> (shift - 18)) != 0; shift++)
      ;
  } else {
    while ((low >> shift) >= (1u << 14))
      shift++;
  }
  m->exponent = shift;

  // channels in frequency order, powers and the slope's adjacent products
  struct scaled_pass pass = {channel, power, 0, 0, 0, 0};
  scale_half(&pass, spectrum + FIT_CHANNELS / 2, 0, shift);
  scale_half(&pass, spectrum, FIT_CHANNELS / 2, shift);

  // noise floor from the lower quartile, which is 0.2877 of an exponential distribution's mean,
  // so that a signal in up to three quarters of the channels leaves it unchanged
  uint32_t floor = (uint32_t)(((uint64_t)select_rank(power, FIT_CHANNELS, FIT_CHANNELS / 4) * 890u) >> 8) + 1;
  m->floor = floor;

  int64_t bias = (int64_t)(FIT_CHANNELS / 2) * PAIR_BIAS;
  int32_t slope = (int32_t)angle64((int64_t)pass.biased_re - bias, (int64_t)pass.biased_im - bias);
  int32_t coarse = -(slope / 256);

  // Derotate by the coarse slope in 32 bits and list the channels over the threshold with their turned
  // parts and the remainder of the table rotation. A channel's power is never above 2^29, so a threshold
  // past 32 bits admits none. The turned parts go back into channel, which the loop has read up to here.
  uint32_t step = (uint32_t)coarse * 256u;
  uint32_t rotation = (uint32_t)(-(FIT_CHANNELS / 2)) * step + (1u << 21);   // half a table entry ahead
  uint64_t wide_threshold = (uint64_t)floor * FIT_CHANNEL_THRESHOLD;
  uint32_t threshold = wide_threshold > UINT32_MAX ? UINT32_MAX : (uint32_t)wide_threshold;
  int32_t total_re = 0, total_im = 0;
  int count = 0;
  for (int16_t (*part)[2] = channel; part < channel + FIT_CHANNELS; part++) {
    int32_t r = (*part)[0], i = (*part)[1];
    int32_t c, s;
    coarse_phasor(rotation, &c, &s);
    int32_t rotated_re = (r * c - i * s + (1 << 14)) >> 15;
    int32_t rotated_im = (r * s + i * c + (1 << 14)) >> 15;
    total_re += rotated_re;
    total_im += rotated_im;
    uint32_t signal = (uint32_t)(r * r + i * i);
    if (__builtin_expect(signal > threshold, 0)) {
      weight[count] = signal - floor;
      angle[count] = (rotation & ((1u << 22) - 1)) - (1u << 21);
      channel[count][0] = (int16_t)rotated_re;
      channel[count][1] = (int16_t)rotated_im;
      chosen[count] = (uint8_t)(part - channel);
      count++;
    }
    rotation += step;
  }
  int64_t sum_re = total_re, sum_im = total_im;
  uint32_t common = angle64(sum_re, sum_im);
  // coherent power over the noise of a 256-channel sum, so noise alone gives about one
  int64_t coherent = (sum_re * sum_re + sum_im * sum_im) / floor;
  m->coherence = coherent > (int64_t)UINT32_MAX ? UINT32_MAX : (uint32_t)coherent;

  m->centre = 0;
  m->delay = coarse;
  m->phase = common;
  m->valid = 1;
  if (count == 0)
    return;

  // Past FIT_PHASE_CHANNELS the CORDIC phases would take the update over its time allowance, so only
  // FIT_SPREAD_CHANNELS of the list are kept, at positions n (count - 1) / (kept - 1) rounded to nearest.
  // kept - 1 is odd, so no position is a tie, and the positions are symmetric about the list's middle.
  if (count > FIT_PHASE_CHANNELS) {
    uint32_t span = 2u * (uint32_t)(count - 1), divisor = 2u * (FIT_SPREAD_CHANNELS - 1);
    uint32_t whole = span / divisor, part = span % divisor;
    uint32_t position = 0, residue = FIT_SPREAD_CHANNELS - 1;
    for (int n = 0; n < FIT_SPREAD_CHANNELS; n++) {
      weight[n] = weight[position];
      angle[n] = angle[position];
      channel[n][0] = channel[position][0];
      channel[n][1] = channel[position][1];
      chosen[n] = chosen[position];
      position += whole;
      residue += part;
      if (residue >= divisor) {
        residue -= divisor;
        position++;
      }
    }
    count = FIT_SPREAD_CHANNELS;
  }

  // CORDIC phase of each listed channel, with the table remainder added back
  uint32_t weight_peak = 0;
  for (int n = 0; n < count; n++) {
    if (weight[n] > weight_peak)
      weight_peak = weight[n];
    angle[n] += vector_angle(channel[n][0] * 16384, channel[n][1] * 16384);
  }
  int weight_shift = 0;
  while ((weight_peak >> weight_shift) >= (1u << 15))
    weight_shift++;

  // Weighted least squares, phase against channel, over the chosen channels. The weight is the estimated
  // signal power, and noise channels are left out because one far from the signal would outweigh it in
  // the slope. One pass takes the raw moments, and the centred sums follow from them exactly. A channel
  // whose weight shifts to zero adds nothing to any sum. The phase sum is taken with the phase biased
  // by 2^15, so its terms are positive.
  int32_t s0 = 0, s1 = 0;
  uint64_t skk = 0, biased_sr = 0;
  int64_t skr = 0;
  for (int n = 0; n < count; n++) {
    int32_t w = (int32_t)(weight[n] >> weight_shift);
    int32_t ks = chosen[n] - FIT_CHANNELS / 2;
    int32_t phase = (int32_t)(angle[n] - common) >> 16;
    int32_t wk = w * ks;
    s0 += w;
    s1 += wk;
    skk += (uint32_t)(wk * ks);
    biased_sr += (uint32_t)(w * (phase + 32768));
    skr += (int64_t)wk * phase;
  }
  int64_t sr = (int64_t)biased_sr - (int64_t)s0 * 32768;
  int64_t centre = ((int64_t)s1 * 256) / s0;
  int64_t mean_residual = (sr * 256) / s0;

  // sxx and sxy as sums of w dk^2 and w dk dr, with dk = 256 ks - centre and dr = phase - the rounded mean.
  // Every term stays under 2^54.
  int64_t mean = (mean_residual + 128) >> 8;
  int64_t sxx = 65536 * (int64_t)skk - 512 * centre * s1 + centre * centre * s0;
  int64_t sxy = 256 * skr - 256 * mean * s1 - centre * sr + centre * mean * s0;
  int64_t fine = sxx > 0 ? -scaled_ratio(sxy, sxx, 16) : 0;
  if (fine > ((int64_t)64 << 16))
    fine = (int64_t)64 << 16;
  if (fine < -((int64_t)64 << 16))
    fine = -((int64_t)64 << 16);
  int64_t intercept = mean_residual * 256 + fine * centre;

  m->delay = coarse + (int32_t)fine;
  m->phase = common + (uint32_t)intercept;
  m->centre = (int32_t)centre;
}

// MODEL STATE

static void advance(struct fit_state *state, uint32_t frame)
{
  int32_t elapsed = frame_diff(frame, state->reference_frame);

  for (int a = 0; a < FIT_ANTENNAS; a++)
    state->antenna[a].phase += (uint32_t)((int64_t)state->antenna[a].rate * elapsed);
  state->reference_frame = frame;
}

static void push_history(struct fit_antenna *antenna, uint32_t frame, int32_t delay, uint32_t phase)
{
  antenna->history[2] = antenna->history[1];
  antenna->history[1] = antenna->history[0];
  antenna->history[0].frame = frame;
  antenna->history[0].delay = delay;
  antenna->history[0].phase = phase;
  if (antenna->history_count < 3)
    antenna->history_count++;
}

// Delay and phase that the weights applied, averaged over an integration
static void applied(const struct fit_antenna *antenna, uint32_t first, uint32_t frames, int32_t *delay,
                    uint32_t *phase)
{
  int64_t delay_sum = 0, phase_sum = 0, covered = 0;
  int32_t end = (int32_t)frames;

  if (antenna->history_count == 0) {
    *delay = antenna->delay;
    *phase = antenna->phase;
    return;
  }
  for (uint32_t n = 0; n < antenna->history_count; n++) {
    const struct fit_history *entry = &antenna->history[n];
    int32_t start = frame_diff(entry->frame, first);
    if (n + 1 == antenna->history_count && start > 0)
      start = 0;
    int32_t low = start > 0 ? start : 0;
    int32_t high = end < (int32_t)frames ? end : (int32_t)frames;
    if (high > low) {
      int64_t count = high - low;
      delay_sum += count * entry->delay;
      phase_sum += count * (int32_t)(entry->phase - antenna->history[0].phase);
      covered += count;
    }
    end = start;
    if (end <= 0)
      break;
  }
  if (covered == 0) {
    *delay = antenna->history[0].delay;
    *phase = antenna->history[0].phase;
    return;
  }
  *delay = (int32_t)(delay_sum / covered);
  *phase = antenna->history[0].phase + (uint32_t)(int32_t)(phase_sum / covered);
}

// Weights for apply_frame hold the phase of the middle of the integration that follows
static void commit_model(struct fit_state *state, uint32_t apply_frame, struct fit_commit *commit)
{
  uint32_t middle = frame_add(apply_frame, (int32_t)(state->config.integration_length / 2));
  int32_t elapsed = frame_diff(middle, state->reference_frame);

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    struct fit_antenna *antenna = &state->antenna[a];
    uint32_t phase = antenna->phase + (uint32_t)((int64_t)antenna->rate * elapsed);
    push_history(antenna, apply_frame, antenna->delay, phase);
    commit->delay[a] = coarse_of(antenna->delay);
  }
  commit->weights_mask = (1u << FIT_ANTENNAS) - 1;
}

// ACQUISITION

static void commit_step(struct fit_state *state, uint32_t apply_frame, struct fit_commit *commit)
{
  uint32_t reference_delay = state->step < 16 ? 0 : FIT_ACQUIRE_STEP * (state->step - 15);
  uint32_t other_delay = state->step < 16 ? FIT_ACQUIRE_STEP * state->step : 0;

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    uint32_t delay = (uint32_t)a == state->reference ? reference_delay : other_delay;
    push_history(&state->antenna[a], apply_frame, (int32_t)(delay << 16), 0);
    commit->delay[a] = delay;
  }
  commit->weights_mask = (1u << FIT_ANTENNAS) - 1;
  commit->admit_set = 1u << state->reference;
  commit->admit_clear = ((1u << FIT_ANTENNAS) - 1) & ~commit->admit_set;
  commit->anchor_valid = 1;
  commit->anchor = frame_add(apply_frame, FIT_WINDOW_FRAMES);
  state->step_frame = apply_frame;
  state->admitted = commit->admit_set;
}

void fit_acquire(struct fit_state *state, uint32_t valid_mask, uint32_t apply_frame, struct fit_commit *commit)
{
  int reference = lowest_bit(valid_mask);

  memset(commit, 0, sizeof *commit);
  if (reference < 0)
    return;
  state->mode = FIT_ACQUIRE;
  state->step = 0;
  state->reference = (uint32_t)reference;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    state->antenna[a].best_coherence = 0;
    state->antenna[a].fits = 0;
    state->antenna[a].saved = 0;
    state->antenna[a].rate = 0;
  }
  commit_step(state, apply_frame, commit);
  commit->mode = state->mode;
}

static void finish_acquisition(struct fit_state *state, uint32_t apply_frame, struct fit_commit *commit)
{
  const struct fit_config *config = &state->config;
  int r = (int)state->reference;
  uint32_t found = 1u << r;
  int32_t lowest = 0;

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    if (a != r && state->antenna[a].best_coherence >= config->detect_threshold) {
      found |= 1u << a;
      if (state->antenna[a].best_delay < lowest)
        lowest = state->antenna[a].best_delay;
    }
  }
  state->reference_frame = apply_frame;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    struct fit_antenna *antenna = &state->antenna[a];
    antenna->rate = 0;
    antenna->phase = config->nominal_phase[r];
    if (a == r) {
      antenna->delay = -lowest;
    } else if (found & (1u << a)) {
      antenna->delay = antenna->best_delay - lowest;
      antenna->phase += antenna->best_phase;
    } else {
      antenna->delay = -lowest;
    }
  }

  // the reference defines the beam until the others have converged
  struct fit_antenna *reference = &state->antenna[r];
  reference->saved = 1;
  reference->fits = config->converge_fits;
  reference->offset_delay = reference->delay - config->nominal_delay[r];
  reference->offset_phase = reference->phase - config->nominal_phase[r];

  state->mode = FIT_TRACK;
  commit_model(state, apply_frame, commit);
  commit->admit_set = 1u << r;
  commit->anchor_valid = 1;
  commit->anchor = frame_add(apply_frame, FIT_WINDOW_FRAMES);
  state->admitted = 1u << r;
}

// The stamp's number, not its distance from the step, tells the step's integrations from older ones, because
// after a dp_clk reset the frames resume anywhere in the epoch.
static int on_step_grid(const struct fit_state *state, const struct fit_stamp *stamp)
{
  uint32_t anchor = frame_add(state->step_frame, FIT_WINDOW_FRAMES);
  uint32_t count = stamp->integration % FIT_FRAMES_PER_EPOCH;
  uint32_t length = state->config.integration_length % FIT_FRAMES_PER_EPOCH;

  // count times length modulo the epoch in 32 bits, ten bits of count at a time
  uint32_t high = (count >> 10) * length % FIT_FRAMES_PER_EPOCH;
  uint32_t offset = (high * 1024u + (count & 1023u) * length) % FIT_FRAMES_PER_EPOCH;

  if (stamp->integration == UINT32_MAX)
    return 0;
  return stamp->first_frame == (anchor + offset) % FIT_FRAMES_PER_EPOCH;
}

static int update_acquisition(struct fit_state *state, const struct fit_stamp *stamp, uint32_t apply_frame,
                              struct fit_commit *commit)
{
  int r = (int)state->reference;

  if (!on_step_grid(state, stamp))
    return 0;
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    struct fit_antenna *antenna = &state->antenna[a];
    const struct fit_measurement *m = &antenna->measure;
    if (a == r || !m->valid || 2 * stamp->ready[a] < stamp->frames)
      continue;
    if (m->coherence > antenna->best_coherence) {
      int32_t relative = (int32_t)antenna->history[0].delay - (int32_t)state->antenna[r].history[0].delay;
      antenna->best_coherence = m->coherence;
      antenna->best_delay = relative + m->delay;
      antenna->best_phase = m->phase;
    }
  }
  state->step++;
  if (state->step < FIT_ACQUIRE_STEPS)
    commit_step(state, apply_frame, commit);
  else
    finish_acquisition(state, apply_frame, commit);
  return 1;
}

// TRACKING

static void remove_common_mode(struct fit_state *state, uint32_t beam)
{
  const struct fit_config *config = &state->config;
  int64_t delay_sum = 0, phase_sum = 0, rate_sum = 0;
  int count = 0;

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    const struct fit_antenna *antenna = &state->antenna[a];
    if (!(beam & (1u << a)) || !antenna->saved)
      continue;
    delay_sum += antenna->delay - config->nominal_delay[a] - antenna->offset_delay;
    phase_sum += (int32_t)(antenna->phase - config->nominal_phase[a] - antenna->offset_phase);
    rate_sum += antenna->rate;
    count++;
  }
  if (count == 0)
    return;
  int32_t delay = (int32_t)(delay_sum / count);
  uint32_t phase = (uint32_t)(int32_t)(phase_sum / count);
  int32_t rate = (int32_t)(rate_sum / count);
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    state->antenna[a].delay -= delay;
    state->antenna[a].phase -= phase;
    state->antenna[a].rate -= rate;
  }
}

static void track_antenna(struct fit_state *state, struct fit_antenna *antenna, int32_t delay, uint32_t phase,
                          int32_t centre, uint32_t frames)
{
  const struct fit_config *config = &state->config;
  int64_t delay_error = (int64_t)delay - antenna->delay;
  int64_t phase_error = (int32_t)(phase - antenna->phase);
  int64_t centre_error = phase_error - centre * delay_error;
  uint32_t delay_gain = antenna->fits == 0 ? 256 : config->delay_gain;
  uint32_t phase_gain = antenna->fits == 0 ? 256 : config->phase_gain;

  int64_t delay_step = (delay_error * delay_gain) / 256;
  antenna->delay += (int32_t)delay_step;
  antenna->phase += (uint32_t)((centre_error * phase_gain) / 256 + centre * delay_step);
  if (antenna->fits > 0)
    antenna->rate += (int32_t)((centre_error * config->rate_gain) / 256 / (int64_t)frames);
  antenna->fits++;
}

static int update_tracking(struct fit_state *state, const struct fit_stamp *stamp, uint32_t admit_mask,
                           uint32_t valid_mask, uint32_t apply_frame, struct fit_commit *commit)
{
  const struct fit_config *config = &state->config;
  uint32_t middle = frame_add(stamp->first_frame, (int32_t)(stamp->frames / 2));

  advance(state, middle);
  for (int a = 0; a < FIT_ANTENNAS; a++) {
    struct fit_antenna *antenna = &state->antenna[a];
    const struct fit_measurement *m = &antenna->measure;
    int member = (admit_mask >> a) & 1;
    int32_t delay;
    uint32_t phase;

    if (!m->valid || 2 * stamp->ready[a] < stamp->frames)
      continue;
    if (m->coherence < config->detect_threshold)
      continue;

    // An antenna lost late in the integration has enough ready frames from before the loss, but
    // admitting it while invalid would let it rejoin on those weights when it returns.
    if (!member && !((valid_mask >> a) & 1))
      continue;
    applied(antenna, stamp->first_frame, stamp->frames, &delay, &phase);
    delay += m->delay;
    phase += m->phase;
    if (member) {
      track_antenna(state, antenna, delay, phase, m->centre, stamp->frames);
    } else {
      // a returning antenna gets fresh weights from this fit alone
      antenna->delay = delay;
      antenna->phase = phase;
      antenna->fits = 0;
      commit->admit_set |= 1u << a;
    }
    commit->fitted_mask |= 1u << a;
  }

  // Antennas admitted by this update count at once, so a joining antenna's fresh fit cannot move the beam
  remove_common_mode(state, admit_mask | commit->admit_set);

  for (int a = 0; a < FIT_ANTENNAS; a++) {
    struct fit_antenna *antenna = &state->antenna[a];
    if (!((admit_mask >> a) & 1) || antenna->saved || antenna->fits < config->converge_fits)
      continue;
    antenna->saved = 1;
    antenna->offset_delay = antenna->delay - config->nominal_delay[a];
    antenna->offset_phase = antenna->phase - config->nominal_phase[a];
    commit->saved_mask |= 1u << a;
  }

  commit_model(state, apply_frame, commit);
  state->admitted = admit_mask | commit->admit_set;
  return 1;
}

int fit_update(struct fit_state *state, const struct fit_stamp *stamp, uint32_t admit_mask, uint32_t valid_mask,
               uint32_t apply_frame, struct fit_commit *commit)
{
  int result = 0;

  memset(commit, 0, sizeof *commit);
  if (state->mode == FIT_ACQUIRE)
    result = update_acquisition(state, stamp, apply_frame, commit);
  else if (state->mode == FIT_TRACK)
    result = update_tracking(state, stamp, admit_mask, valid_mask, apply_frame, commit);
  for (int a = 0; a < FIT_ANTENNAS; a++)
    state->antenna[a].measure.valid = 0;
  commit->mode = state->mode;
  return result;
}

// Empty beam: the first valid antenna becomes the reference on its model weights, without a fit
int fit_poll(struct fit_state *state, uint32_t admit_mask, uint32_t member_mask, uint32_t valid_mask,
             uint32_t apply_frame, struct fit_commit *commit)
{
  int reference = lowest_bit(valid_mask);

  memset(commit, 0, sizeof *commit);
  if (state->mode != FIT_TRACK || member_mask != 0 || admit_mask != 0 || reference < 0)
    return 0;
  commit_model(state, apply_frame, commit);
  commit->admit_set = 1u << reference;
  state->admitted = commit->admit_set;
  commit->mode = state->mode;
  return 1;
}

// WEIGHTS

static inline uint32_t weight_row(int32_t c, int32_t s)
{
  int32_t wr = (c + (1 << 22)) >> 23;
  int32_t wi = (s + (1 << 22)) >> 23;

  return (((uint32_t)wr & 0x1FFu) << 9) | ((uint32_t)wi & 0x1FFu);
}

// One turn of (c, s) by a step within 30 degrees of zero, (c step_c - s step_s + 2^29) >> 30 and the
// same for s, without 64-bit sums. The cosine is 2^30 - shortfall and the sine is under 2^29 in
// magnitude, so a turned part is c + floor(A + B + 1/2), with A and B the two small products over 2^30.
// Their high words give floor(A) + floor(B), which is 0 to 2 short, and bits 30 and 31 of the low words
// give the result modulo 4. The factors come in times -4 and 4.
static inline void turn_small(int32_t *cosine, int32_t *sine, int32_t step_c, int32_t step_s, int32_t shortfall4,
                              int32_t sine4)
{
  int32_t c = *cosine, s = *sine;
  uint32_t low_c = (uint32_t)c * (uint32_t)step_c - (uint32_t)s * (uint32_t)step_s + (1u << 29);
  uint32_t low_s = (uint32_t)c * (uint32_t)step_s + (uint32_t)s * (uint32_t)step_c + (1u << 29);
  int32_t estimate_c = c + (int32_t)(((int64_t)c * shortfall4) >> 32) + (int32_t)(((int64_t)s * -sine4) >> 32);
  int32_t estimate_s = s + (int32_t)(((int64_t)c * sine4) >> 32) + (int32_t)(((int64_t)s * shortfall4) >> 32);

  *cosine = estimate_c + (int32_t)(((low_c >> 30) - (uint32_t)estimate_c) & 3u);
  *sine = estimate_s + (int32_t)(((low_s >> 30) - (uint32_t)estimate_s) & 3u);
}

// The phase falls by the same step from channel to channel, so each weight is the previous one turned
// by a fixed phasor. The step comes from the CORDIC, because the table's 5 x 10^-6 would add up over
// the 31 steps, and the table phasor is taken afresh every 32 channels.
void fit_weights(const struct fit_state *state, int antenna, uint32_t rows[FIT_CHANNELS])
{
  const struct fit_history *entry = &state->antenna[antenna].history[0];
  int32_t fine = entry->delay - (int32_t)(coarse_of(entry->delay) << 16);
  int32_t step_c, step_s;

  cordic_rotate(0u - (uint32_t)fine * 256u, &step_c, &step_s);
  int32_t shortfall = (1 << 30) - step_c;
  int small_step = shortfall > -(1 << 29) && shortfall < (1 << 29) && step_s > -(1 << 29) && step_s < (1 << 29);
  int32_t shortfall4 = -4 * shortfall, sine4 = 4 * step_s;
  for (int k = 0; k < FIT_CHANNELS; k += 32) {
    int32_t first_c, first_s;
    fit_phasor(entry->phase - (uint32_t)signed_channel(k) * (uint32_t)fine * 256u, &first_c, &first_s);
    int32_t c = first_c, s = first_s;
    rows[k] = weight_row(c, s);
    if (small_step) {
      for (int n = k + 1; n < k + 32; n++) {
        turn_small(&c, &s, step_c, step_s, shortfall4, sine4);
        rows[n] = weight_row(c, s);
      }
    } else {
      for (int n = k + 1; n < k + 32; n++) {
        int32_t turned_c = (int32_t)(((int64_t)c * step_c - (int64_t)s * step_s + (1 << 29)) >> 30);
        s = (int32_t)(((int64_t)c * step_s + (int64_t)s * step_c + (1 << 29)) >> 30);
        c = turned_c;
        rows[n] = weight_row(c, s);
      }
    }
  }
}

// RESTART

static int32_t weight_part(uint32_t word)
{
  return (int32_t)((word & 0x1FFu) ^ 0x100u) - 0x100;
}

void fit_restore(struct fit_state *state, int antenna, uint32_t coarse_delay, const uint32_t rows[FIT_CHANNELS],
                 int32_t offset_delay, uint32_t offset_phase, uint32_t saved, uint32_t frame)
{
  struct fit_antenna *a = &state->antenna[antenna];
  int64_t adjacent_re = 0, adjacent_im = 0, sum_re = 0, sum_im = 0;

  for (int j = 0; j + 1 < FIT_CHANNELS; j++) {
    int k0 = (j + FIT_CHANNELS / 2) % FIT_CHANNELS, k1 = (j + 1 + FIT_CHANNELS / 2) % FIT_CHANNELS;
    int32_t r0 = weight_part(rows[k0] >> 9), i0 = weight_part(rows[k0]);
    int32_t r1 = weight_part(rows[k1] >> 9), i1 = weight_part(rows[k1]);
    adjacent_re += r1 * r0 + i1 * i0;
    adjacent_im += i1 * r0 - r1 * i0;
  }
  int32_t fine = -((int32_t)angle64(adjacent_re, adjacent_im) / 256);
  for (int k = 0; k < FIT_CHANNELS; k++) {
    int32_t c, s;
    fit_phasor((uint32_t)signed_channel(k) * (uint32_t)fine * 256u, &c, &s);
    int64_t wr = weight_part(rows[k] >> 9), wi = weight_part(rows[k]);
    sum_re += (wr * c - wi * s) >> 8;
    sum_im += (wr * s + wi * c) >> 8;
  }

  a->delay = (int32_t)(coarse_delay << 16) + fine;
  a->phase = angle64(sum_re, sum_im);
  a->rate = 0;
  a->offset_delay = offset_delay;
  a->offset_phase = offset_phase;
  a->saved = saved;
  a->fits = saved ? state->config.converge_fits : 0;
  a->history_count = 0;
  push_history(a, frame, a->delay, a->phase);
  state->reference_frame = frame;
}

void fit_restore_done(struct fit_state *state, uint32_t admit_mask, uint32_t frame)
{
  state->mode = FIT_TRACK;
  state->admitted = admit_mask;
  state->reference_frame = frame;
}
