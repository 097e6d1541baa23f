/* Gram matrices for the inverse sequencer bench, and their expected results */
#include <stdint.h>
#include <string.h>
#include <math.h>

#ifdef __cplusplus
extern "C" {
#endif

int reference_inversion(int n, uint32_t floor_value, const uint64_t *gram, uint64_t *inverse,
                        uint64_t *rows, int *row_exponent, int *layer_exponent);

static uint64_t state = 0x2545F4914F6CDD1Dull;
static uint64_t gram[36];
static uint64_t inverse[36];
static uint64_t rows[32];
static int row_exponent[8];
static int layer_exponent[8];
static int floored;

static uint32_t next_random(void) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return (uint32_t)(state >> 11);
}

static uint32_t to_float_bits(double value) {
  float f = (float)value;
  uint32_t bits;
  memcpy(&bits, &f, 4);
  return bits;
}

/* kind 0: full rank with noise; 1: rank deficient, no noise; 2: tiny channel; 3: one strong beam */
void case_setup(int seed, int n, int kind, int floor_bits) {
  int64_t h_re[16][8], h_im[16][8];
  int beams = 16;
  state = 0x2545F4914F6CDD1Dull ^ ((uint64_t)(uint32_t)seed * 0x9E3779B97F4A7C15ull);
  if (state == 0) state = 1;
  if (kind == 1) beams = 1 + (int)(next_random() % (unsigned)(n > 1 ? n - 1 : 1));
  int scale = (kind == 2) ? 3 : 15;
  for (int k = 0; k < beams; k++) {
    for (int u = 0; u < n; u++) {
      int shift = 15 - (int)(next_random() % (unsigned)scale);
      h_re[k][u] = (int64_t)(int16_t)next_random() >> (15 - shift);
      h_im[k][u] = (int64_t)(int16_t)next_random() >> (15 - shift);
      if (kind == 3 && k == 0) {
        h_re[k][u] = 32767;
        h_im[k][u] = -32768 + u;
      }
    }
  }
  int64_t sigma2 = (kind == 1) ? 0 : (int64_t)(next_random() % 100000);
  int e = 0;
  for (int i = 0; i < n; i++) {
    for (int j = i; j < n; j++) {
      int64_t re = 0, im = 0;
      for (int k = 0; k < beams; k++) {
        re += h_re[k][i] * h_re[k][j] + h_im[k][i] * h_im[k][j];
        im += h_re[k][i] * h_im[k][j] - h_im[k][i] * h_re[k][j];
      }
      if (i == j) re += sigma2;
      gram[e++] = ((uint64_t)to_float_bits((double)im) << 32) | to_float_bits((double)re);
    }
  }
  floored = reference_inversion(n, (uint32_t)floor_bits, gram, inverse, rows, row_exponent, layer_exponent);
}

uint64_t case_gram(int index) { return gram[index]; }
uint64_t case_inverse(int index) { return inverse[index]; }
uint64_t case_row(int index) { return rows[index]; }
int case_row_exponent(int l) { return row_exponent[l]; }
int case_layer_exponent(int l) { return layer_exponent[l]; }
int case_floored(void) { return floored; }

#ifdef __cplusplus
}
#endif
