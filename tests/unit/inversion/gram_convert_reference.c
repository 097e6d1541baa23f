/* 40-bit integer to FP32, round to nearest even */
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

uint32_t reference_convert(int64_t value) {
  float f = (float)(double)value;
  uint32_t bits;
  memcpy(&bits, &f, 4);
  return bits;
}

#ifdef __cplusplus
}
#endif
