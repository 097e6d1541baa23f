/* FMA stimulus: hard cases and stressed random operands */
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

static uint64_t state = 88172645463325252ull;

static uint32_t next_random(void) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return (uint32_t)(state >> 16);
}

void fma_seed(int seed) {
  state = 88172645463325252ull ^ ((uint64_t)(uint32_t)seed * 0x9E3779B97F4A7C15ull);
  if (state == 0) state = 1;
}

static uint32_t exponent_of(uint32_t x) {
  return (x >> 23) & 0xff;
}

static uint32_t pick(uint32_t base) {
  uint32_t r = next_random(), mode = next_random() % 16;
  if (mode == 0) return r & 0x807fffffu;
  if (mode == 1) return (r & 0x80000000u) | 0x7f800000u | ((next_random() % 4 == 0) ? (r & 0x7fffffu) : 0);
  if (mode == 2) return (r & 0x80000000u) | ((1 + next_random() % 254) << 23);
  if (mode < 6) return (base & 0x7f800000u) ^ (r & 0x80ffffffu) ^ ((next_random() % 5) << 23);
  return r;
}

static float as_float(uint32_t x) {
  float f;
  memcpy(&f, &x, 4);
  return f;
}

static uint32_t as_bits(float f) {
  uint32_t x;
  memcpy(&x, &f, 4);
  return x;
}

/* one stressed case: cancellation, near exponents, tiny and huge results */
void fma_random_case(uint32_t *a, uint32_t *b, uint32_t *c) {
  uint32_t x = pick(0x3f800000u), y = pick(x), z;
  uint32_t mode = next_random() % 8;
  if (mode == 0) {
    float p = as_float(((x >> 23) & 0xff) ? x : 0) * as_float(((y >> 23) & 0xff) ? y : 0);
    z = as_bits(-p) + (next_random() % 7) - 3;
    if (next_random() & 1) z ^= next_random() & 0x3ff;
  } else if (mode == 1) {
    int e = (int)exponent_of(x) + (int)exponent_of(y) - 127 + (int)(next_random() % 60) - 30;
    z = (next_random() & 0x80000000u) | (((uint32_t)e & 0xff) << 23) | (next_random() & 0x7fffffu);
  } else if (mode == 2) {
    /* products near the bottom of the normal range */
    int e = 127 - 63 + (int)(next_random() % 10) - 5;
    x = (x & 0x807fffffu) | ((uint32_t)e << 23);
    y = (y & 0x807fffffu) | ((uint32_t)(127 - 63 + (int)(next_random() % 6) - 3) << 23);
    z = (next_random() % 2) ? (next_random() & 0x80ffffffu) : (as_bits(-as_float(x) * as_float(y)) ^ (next_random() & 0x1ff));
  } else if (mode == 3) {
    /* products near the top of the range */
    x = (x & 0x807fffffu) | ((uint32_t)(190 + next_random() % 10) << 23);
    y = (y & 0x807fffffu) | ((uint32_t)(185 + next_random() % 10) << 23);
    z = (next_random() & 0x80000000u) | ((uint32_t)(250 + next_random() % 5) << 23) | (next_random() & 0x7fffffu);
  } else if (mode == 4) {
    /* short mantissas make ties */
    x &= 0xfffff000u;
    y &= 0xffffc000u;
    z = pick(x) & 0xffffff00u;
  } else {
    z = pick(x);
  }
  *a = x;
  *b = y;
  *c = z;
}

#ifdef __cplusplus
}
#endif
