/* LDL^H inversion reference, following the specification's chains */
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

uint32_t reference_fma(uint32_t a, uint32_t b, uint32_t c);

static uint32_t negate(uint32_t x) {
  return x ^ 0x80000000u;
}

/* fma(a, b, c) with the product optionally negated */
static uint32_t mac(int negative, uint32_t a, uint32_t b, uint32_t c) {
  return reference_fma(negative ? negate(a) : a, b, c);
}

typedef struct {
  uint32_t re;
  uint32_t im;
} complex_t;

static int entry_index(int n, int i, int j) {
  return i * n - i * (i - 1) / 2 + (j - i);
}

static int greater_than(uint32_t d, uint32_t f) {
  /* d > f for a positive normal f */
  if ((d >> 31) != 0) return 0;
  if (((d >> 23) & 0xff) == 0xff && (d & 0x7fffff) != 0) return 0;
  return d > f;
}

static int16_t to_fixed(uint32_t v, int row_exponent) {
  int e = (v >> 23) & 0xff;
  uint32_t fraction = v & 0x7fffff;
  int negative = v >> 31;
  int64_t m;
  if (e == 0) return 0;
  if (e == 255) {
    if (fraction != 0) return 0;
    return negative ? -32768 : 32767;
  }
  /* v * 2^(141 - E) = (2^23 + f) * 2^(e - 127 + 141 - E - 23) */
  int shift = e - 9 - row_exponent;
  uint64_t mantissa = (1u << 23) | fraction;
  if (shift >= 0) {
    m = (int64_t)(mantissa << (shift > 40 ? 40 : shift));
  } else {
    int right = -shift;
    if (right > 40) {
      m = 0;
    } else {
      uint64_t kept = mantissa >> right;
      uint64_t rest = mantissa & ((1ull << right) - 1);
      uint64_t half = 1ull << (right - 1);
      if (rest > half || (rest == half && (kept & 1))) kept++;
      m = (int64_t)kept;
    }
  }
  if (negative) m = -m;
  if (m > 32767) m = 32767;
  if (m < -32768) m = -32768;
  return (int16_t)m;
}

/*
 * gram: E entries, real in the low word; inverse: E entries of G^-1;
 * rows: 32 words, row l at 4l; exponents: E_l and c_l for l < 8
 */
int reference_inversion(int n, uint32_t floor_value, const uint64_t *gram, uint64_t *inverse,
                        uint64_t *rows, int *row_exponent, int *layer_exponent) {
  complex_t a[8][8], u[8][8], v[8][8], x[8][8], g[8][8];
  uint32_t r[8];
  int floored = 0;
  memset(a, 0, sizeof a);
  memset(u, 0, sizeof u);
  memset(v, 0, sizeof v);
  memset(x, 0, sizeof x);
  memset(g, 0, sizeof g);
  for (int i = 0; i < n; i++) {
    for (int j = i; j < n; j++) {
      uint64_t word = gram[entry_index(n, i, j)];
      a[i][j].re = (uint32_t)word;
      a[i][j].im = (uint32_t)(word >> 32);
    }
  }
  for (int k = 0; k < n; k++) {
    complex_t row[8];
    uint32_t d = a[k][k].re;
    if (!greater_than(d, floor_value)) {
      d = floor_value;
      floored = 1;
    }
    uint32_t y = 0x7EF311C3u - d;
    for (int step = 0; step < 3; step++) {
      uint32_t e = mac(1, d, y, 0x3f800000u);
      y = reference_fma(y, e, y);
    }
    r[k] = y;
    for (int j = k + 1; j < n; j++) {
      row[j] = a[k][j];
      u[k][j].re = reference_fma(a[k][j].re, r[k], 0);
      u[k][j].im = reference_fma(a[k][j].im, r[k], 0);
    }
    for (int i = k + 1; i < n; i++) {
      for (int j = i; j < n; j++) {
        complex_t p = row[i], q = u[k][j];
        a[i][j].re = mac(1, p.im, q.im, mac(1, p.re, q.re, a[i][j].re));
        if (i < j) a[i][j].im = mac(0, p.im, q.re, mac(1, p.re, q.im, a[i][j].im));
      }
    }
  }
  for (int i = n - 2; i >= 0; i--) {
    for (int j = i + 1; j < n; j++) {
      complex_t w;
      w.re = negate(u[i][j].re);
      w.im = negate(u[i][j].im);
      for (int t = i + 1; t < j; t++) {
        complex_t p = u[i][t], q = v[t][j];
        w.re = mac(0, p.im, q.im, mac(1, p.re, q.re, w.re));
        w.im = mac(1, p.im, q.re, mac(1, p.re, q.im, w.im));
      }
      v[i][j] = w;
    }
  }
  for (int i = 0; i < n; i++) {
    for (int t = i + 1; t < n; t++) {
      x[i][t].re = reference_fma(v[i][t].re, r[t], 0);
      x[i][t].im = reference_fma(v[i][t].im, r[t], 0);
    }
  }
  for (int i = 0; i < n; i++) {
    for (int j = i; j < n; j++) {
      complex_t w;
      if (i == j) {
        w.re = r[i];
        w.im = 0;
        for (int t = i + 1; t < n; t++) {
          w.re = mac(0, x[i][t].im, v[i][t].im, mac(0, x[i][t].re, v[i][t].re, w.re));
        }
      } else {
        w = x[i][j];
        for (int t = j + 1; t < n; t++) {
          w.re = mac(0, x[i][t].im, v[j][t].im, mac(0, x[i][t].re, v[j][t].re, w.re));
          w.im = mac(1, x[i][t].re, v[j][t].im, mac(0, x[i][t].im, v[j][t].re, w.im));
        }
      }
      g[i][j] = w;
      inverse[entry_index(n, i, j)] = ((uint64_t)w.im << 32) | w.re;
    }
  }
  for (int l = 0; l < 8; l++) {
    int top = 0;
    row_exponent[l] = 0;
    layer_exponent[l] = 0;
    if (l >= n) continue;
    for (int j = 0; j < n; j++) {
      complex_t w = j >= l ? g[l][j] : g[j][l];
      int er = (w.re >> 23) & 0xff, ei = (w.im >> 23) & 0xff;
      if (er > top) top = er;
      if (ei > top) top = ei;
    }
    row_exponent[l] = top;
    int diagonal = (g[l][l].re >> 23) & 0xff;
    int difference = diagonal - 126;
    layer_exponent[l] = difference >= 0 ? (difference + 1) / 2 : -((-difference) / 2);
  }
  for (int l = 0; l < 8; l++) {
    for (int w = 0; w < 4; w++) {
      uint64_t word = 0;
      if (l < n) {
        for (int half = 0; half < 2; half++) {
          int j = 2 * w + half;
          uint32_t pair = 0;
          if (j < n) {
            complex_t value = j >= l ? g[l][j] : g[j][l];
            uint32_t im = j >= l ? value.im : negate(value.im);
            uint16_t fixed_re = (uint16_t)to_fixed(value.re, row_exponent[l]);
            uint16_t fixed_im = (uint16_t)to_fixed(im, row_exponent[l]);
            pair = ((uint32_t)fixed_im << 16) | fixed_re;
          }
          word |= (uint64_t)pair << (32 * half);
        }
      }
      rows[4 * l + w] = word;
    }
  }
  return floored;
}

#ifdef __cplusplus
}
#endif
