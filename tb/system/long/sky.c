// Digitizer samples of the long runs: a QPSK downlink seen by six antennas in independent noise.
#include <math.h>
#include <stdint.h>

#define ANTENNAS 6
#define SAMPLES_PER_SYMBOL 32
#define SPAN 8
#define REACH (SPAN * SAMPLES_PER_SYMBOL)
#define TAPS (2 * REACH + 1)

static uint64_t sky_seed = 1;
static double carrier = 0.13;
static double rolloff = 0.35;
static double amplitude;
static double noise_rms = 20.0;
static double pulse_scale;

static double delay[ANTENNAS];
static double phase[ANTENNAS];
static int64_t whole_delay[ANTENNAS];
static double pulse[ANTENNAS][TAPS];

// Counter-based random numbers, so every sample depends only on its own index
static uint64_t mix(uint64_t x)
{
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

static double uniform(uint64_t key)
{
  return ((double)(mix(key) >> 11) + 0.5) / 9007199254740992.0;
}

static double root_raised_cosine(double t)
{
  const double pi = 3.14159265358979323846;
  double beta = rolloff;
  if (fabs(t) < 1e-9)
    return 1.0 - beta + 4.0 * beta / pi;
  if (fabs(fabs(t) - 1.0 / (4.0 * beta)) < 1e-9)
    return beta / sqrt(2.0) * ((1.0 + 2.0 / pi) * sin(pi / (4.0 * beta)) + (1.0 - 2.0 / pi) * cos(pi / (4.0 * beta)));
  return (sin(pi * t * (1.0 - beta)) + 4.0 * beta * t * cos(pi * t * (1.0 + beta))) /
         (pi * t * (1.0 - (4.0 * beta * t) * (4.0 * beta * t)));
}

// SETUP

void sky_setup(int seed, double snr_db, double carrier_frequency)
{
  double energy = 0.0;
  sky_seed = (uint64_t)(uint32_t)seed;
  carrier = carrier_frequency;
  amplitude = sqrt(2.0 * noise_rms * noise_rms * pow(10.0, snr_db / 10.0));
  for (int tap = -REACH; tap <= REACH; tap++) {
    double value = root_raised_cosine((double)tap / SAMPLES_PER_SYMBOL);
    energy += value * value;
  }
  pulse_scale = sqrt(SAMPLES_PER_SYMBOL / energy);
}

void sky_antenna(int antenna, double delay_samples, double phase_radians)
{
  if (antenna < 0 || antenna >= ANTENNAS)
    return;
  delay[antenna] = delay_samples;
  phase[antenna] = phase_radians;
  whole_delay[antenna] = (int64_t)floor(delay_samples);
  double fraction = delay_samples - (double)whole_delay[antenna];
  for (int tap = -REACH; tap <= REACH; tap++)
    pulse[antenna][tap + REACH] = root_raised_cosine((tap - fraction) / SAMPLES_PER_SYMBOL) * pulse_scale;
}

// SAMPLES

static void symbol(int64_t index, double *re, double *im)
{
  static const double level = 0.70710678118654752440;
  uint64_t bits = mix(sky_seed * 0x100000001B3ull ^ (uint64_t)index ^ 0x5A5A000000000000ull) & 3u;
  *re = bits & 1u ? -level : level;
  *im = bits & 2u ? -level : level;
}

// Sample n of an antenna as {I, Q} in 8 bits each, I in 15:8
int sky_sample(int antenna, int64_t n)
{
  const double pi = 3.14159265358979323846;
  double re = 0.0, im = 0.0;

  if (antenna < 0 || antenna >= ANTENNAS)
    return 0;

  // baseband at time n - delay
  int64_t u = n - whole_delay[antenna];
  int64_t first = u - REACH >= 0 ? (u - REACH + SAMPLES_PER_SYMBOL - 1) / SAMPLES_PER_SYMBOL
                                 : -((REACH - u) / SAMPLES_PER_SYMBOL);
  for (int64_t m = first; m * SAMPLES_PER_SYMBOL <= u + REACH; m++) {
    double symbol_re, symbol_im;
    double weight = pulse[antenna][u - m * SAMPLES_PER_SYMBOL + REACH];
    symbol(m, &symbol_re, &symbol_im);
    re += weight * symbol_re;
    im += weight * symbol_im;
  }

  double angle = 2.0 * pi * carrier * ((double)n - delay[antenna]) + phase[antenna];
  double turn_re = cos(angle), turn_im = sin(angle);
  double signal_re = amplitude * (re * turn_re - im * turn_im);
  double signal_im = amplitude * (re * turn_im + im * turn_re);

  // independent noise, Box-Muller on two uniforms of this antenna and sample
  uint64_t key = (sky_seed << 40) ^ ((uint64_t)(antenna + 1) << 56) ^ ((uint64_t)n * 2u);
  double radius = noise_rms * sqrt(-2.0 * log(uniform(key)));
  double theta = 2.0 * pi * uniform(key + 1u);
  double x = round(signal_re + radius * cos(theta));
  double y = round(signal_im + radius * sin(theta));
  int i = x > 127.0 ? 127 : x < -128.0 ? -128 : (int)x;
  int q = y > 127.0 ? 127 : y < -128.0 ? -128 : (int)y;
  return ((i & 0xFF) << 8) | (q & 0xFF);
}
