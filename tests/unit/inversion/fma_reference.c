/* FP32 fused multiply-add reference for the unit benches */
#include <stdint.h>
#include <string.h>
#include <math.h>

#ifdef __cplusplus
extern "C" {
#endif

static float bits_to_float(uint32_t x) {
  float f;
  memcpy(&f, &x, 4);
  return f;
}

static uint32_t float_to_bits(float f) {
  uint32_t x;
  memcpy(&x, &f, 4);
  return x;
}

static uint32_t flush_input(uint32_t x) {
  return ((x >> 23) & 0xff) == 0 ? (x & 0x80000000u) : x;
}

/* a * b + c rounded once, subnormals flushed, tininess after rounding */
uint32_t reference_fma(uint32_t a, uint32_t b, uint32_t c) {
  a = flush_input(a);
  b = flush_input(b);
  c = flush_input(c);
  float fa = bits_to_float(a), fb = bits_to_float(b), fc = bits_to_float(c);
  if (isnan(fa) || isnan(fb) || isnan(fc)) return 0x7FC00000u;
  float r = fmaf(fa, fb, fc);
  if (isnan(r)) return 0x7FC00000u;
  if (isinf(r)) return float_to_bits(r);
  if (fabsf(r) <= 0x1p-126f && (double)fa * (double)fb != -(double)fc) {
    /* round again with the operands scaled up, where the exponent is unbounded */
    float small = fabsf(fa) < fabsf(fb) ? fa : fb;
    float large = fabsf(fa) < fabsf(fb) ? fb : fa;
    float scaled = fmaf(small * 0x1p60f, large, fc * 0x1p60f);
    if (scaled == 0.0f) return float_to_bits(r);
    if (fabsf(scaled) < 0x1p-66f) return float_to_bits(scaled) & 0x80000000u;
    return (float_to_bits(scaled) & 0x80000000u) | 0x00800000u;
  }
  return float_to_bits(r);
}

#ifdef __cplusplus
}
#endif
