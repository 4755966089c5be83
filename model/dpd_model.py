# ============================================================================
# dpd_model.py : bit-accurate model of the DPD estimator
# ============================================================================
"""Bit-accurate model of similaun_dpd.

A sample or a complex entry is an (i, q) pair of Python integers. Section
numbers refer to *Similaun-DPD block specification*.
"""

from math import isqrt

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------
SAMPLES       = 1024
TAPS          = 4
PRODUCTS      = 6
TERMS         = TAPS * PRODUCTS
ROW_LENGTH    = TERMS + 1
ROWS_MIN      = 24
ROWS_MAX      = 1021
DELAY_MAX     = 1023
COUNT_MODULUS = 1 << 16

SAMPLE_MIN    = -(1 << 15)
SAMPLE_MAX    = (1 << 15) - 1
ONE_Q15       = 1 << 15
ENVELOPE_MAX  = (1 << 15) - 1
S20_MIN       = -(1 << 19)
S20_MAX       = (1 << 19) - 1
C_ONE         = 1 << 17
COEF_ONE      = 1 << 16
COEF_MIN      = -(1 << 19)
COEF_MAX      = (1 << 19) - 1

# STATUS bits 7:2 as reported by a run
FLAG_SATURATED  = 1 << 0
FLAG_OVERFLOW_A = 1 << 1
FLAG_OVERFLOW_B = 1 << 2
FLAG_SILENT_A   = 1 << 3
FLAG_SILENT_B   = 1 << 4
FLAG_LANE_RESET = 1 << 5


def _limit(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def _check_sample(sample, name):
    i, q = sample
    if not (SAMPLE_MIN <= i <= SAMPLE_MAX and SAMPLE_MIN <= q <= SAMPLE_MAX):
        raise ValueError("%s sample %r is outside 16 bits" % (name, sample))


# ----------------------------------------------------------------------------
# Capture (section 3)
# ----------------------------------------------------------------------------
def _first_stored(stream_length, first_count, delivered, name):
    # The counter has already delivered `delivered` samples when the start
    # takes effect, so storage begins at the next sample whose 16-bit count
    # equals first_count, one full counter period later if it was passed.
    start = first_count % COUNT_MODULUS
    while start < delivered:
        start += COUNT_MODULUS
    if start + SAMPLES > stream_length:
        raise ValueError("%s stream holds %d samples, capture needs %d"
                         % (name, stream_length, start + SAMPLES))
    return start


def capture(ref_stream, obs_a_stream, obs_b_stream, delay_a, delay_b,
            pre_ref=0, pre_a=0, pre_b=0):
    """Return (ref_a, ref_b, obs_a, obs_b), 1,024 stored samples each.

    The streams are indexed by sample count. ref_stream holds
    ((a_i, a_q), (b_i, b_q)) per count. pre_* samples of each stream reach
    the core before the start takes effect, so N0 = pre_ref.
    """
    for delay in (delay_a, delay_b):
        if not 0 <= delay <= DELAY_MAX:
            raise ValueError("delay %d is outside 0 to %d" % (delay, DELAY_MAX))

    n0 = pre_ref
    ref_start = _first_stored(len(ref_stream), n0, pre_ref, "reference")
    a_start = _first_stored(len(obs_a_stream), n0 + delay_a, pre_a, "observed A")
    b_start = _first_stored(len(obs_b_stream), n0 + delay_b, pre_b, "observed B")

    ref_a = [ref_stream[ref_start + i][0] for i in range(SAMPLES)]
    ref_b = [ref_stream[ref_start + i][1] for i in range(SAMPLES)]
    obs_a = list(obs_a_stream[a_start:a_start + SAMPLES])
    obs_b = list(obs_b_stream[b_start:b_start + SAMPLES])

    for name, samples in (("reference A", ref_a), ("reference B", ref_b),
                          ("observed A", obs_a), ("observed B", obs_b)):
        for sample in samples:
            _check_sample(sample, name)
    return ref_a, ref_b, obs_a, obs_b


def pack_words(samples):
    """Pack 1,024 samples into the 256 128-bit words of a capture SRAM."""
    words = [0] * (SAMPLES // 4)
    for index, (i, q) in enumerate(samples):
        lane = (q & 0xFFFF) << 16 | (i & 0xFFFF)
        words[index // 4] |= lane << (32 * (index % 4))
    return words


# ----------------------------------------------------------------------------
# Basis (section 4)
# ----------------------------------------------------------------------------
def envelope(i, q):
    return min((i * i + q * q) >> 15, ENVELOPE_MAX)


def envelope_products(e_a, e_b):
    """Return the six products of band A and of band B (table of 4.1)."""
    aa = (e_a * e_a) >> 15
    ab = (e_a * e_b) >> 15
    bb = (e_b * e_b) >> 15
    products_a = (ONE_Q15, e_a, e_b, aa, ab, bb)
    products_b = (ONE_Q15, e_b, e_a, bb, ab, aa)
    return products_a, products_b


def basis_terms(a, b):
    """Return the six complex terms of band A and of band B for one index."""
    products_a, products_b = envelope_products(envelope(*a), envelope(*b))
    terms_a = [((a[0] * p) >> 17, (a[1] * p) >> 17) for p in products_a]
    terms_b = [((b[0] * p) >> 17, (b[1] * p) >> 17) for p in products_b]
    return terms_a, terms_b


def basis_rows(obs_a, obs_b, ref_a, ref_b, rows):
    """Return the row pairs (row_a, row_b) for n = 3 to rows + 2."""
    if not ROWS_MIN <= rows <= ROWS_MAX:
        raise ValueError("ROWS %d is outside %d to %d" % (rows, ROWS_MIN, ROWS_MAX))

    terms = [basis_terms(obs_a[n], obs_b[n]) for n in range(rows + 3)]

    pairs = []
    for n in range(3, rows + 3):
        row_a = []
        row_b = []
        for tap in range(TAPS):
            row_a.extend(terms[n - tap][0])
            row_b.extend(terms[n - tap][1])
        row_a.append((ref_a[n][0] >> 2, ref_a[n][1] >> 2))
        row_b.append((ref_b[n][0] >> 2, ref_b[n][1] >> 2))
        pairs.append((row_a, row_b))
    return pairs


# ----------------------------------------------------------------------------
# Seed tables (sections 5.3 and 6)
# ----------------------------------------------------------------------------
def rsqrt_seed_table():
    """seed[i - 32] = round(2^22 / sqrt((i + 0.5) / 128)) for i = 32 to 127."""
    table = []
    for index in range(32, 128):
        # 2^22 / sqrt((2i + 1) / 256) = 2^26 / sqrt(2i + 1). Round it exactly:
        # n is the largest integer with (2n - 1)^2 (2i + 1) <= 2^54.
        odd = 2 * index + 1
        table.append((isqrt((1 << 54) // odd) + 1) // 2)
    return table


def recip_seed_table():
    """seed[i] = round(2^22 * 128 / (64 + i + 0.5)) for i = 0 to 63."""
    table = []
    for index in range(64):
        odd = 129 + 2 * index
        table.append(((1 << 31) + odd) // (2 * odd))
    return table


RSQRT_SEED = rsqrt_seed_table()
RECIP_SEED = recip_seed_table()


# ----------------------------------------------------------------------------
# Goldschmidt iterations
# ----------------------------------------------------------------------------
def rsqrt_goldschmidt(m):
    """Return (y, g), 1/sqrt(M) and sqrt(M) as u2.22, for M in [2^22, 2^24).

    The seed-and-correction structure follows *Goldschmidt division
    implementation* (sections "Reciprocal approximator" and "Glue code"),
    carried over from division to the reciprocal square root.
    """
    if not (1 << 22) <= m < (1 << 24):
        raise ValueError("M %d is outside [2^22, 2^24)" % m)

    m22 = m >> 2
    y0 = RSQRT_SEED[(m >> 17) - 32]
    g = (m22 * y0) >> 22
    h = y0 >> 1
    for _ in range(2):
        t = (g * h) >> 22
        d = (1 << 21) - t
        g = g + ((g * d) >> 22)
        h = h + ((h * d) >> 22)
    return 2 * h, g


def recip_goldschmidt(d):
    """Return (N, z) for a divisor d in [1, 2^20): 1/d = N 2^(z - 42)."""
    if not 1 <= d < (1 << 20):
        raise ValueError("divisor %d is outside [1, 2^20)" % d)

    z = 20 - d.bit_length()
    normalized = d << z
    seed = RECIP_SEED[(normalized >> 13) - 64]
    n = seed
    e = ((normalized << 2) * seed) >> 22
    for _ in range(2):
        f = (1 << 23) - e
        n = (n * f) >> 22
        e = (e * f) >> 22
    return n, z


# ----------------------------------------------------------------------------
# Rotation (section 5.2)
# ----------------------------------------------------------------------------
def givens_params(r, xi, xq):
    """Return (c, si, sq, r_new, saturated) for diagonal r and row entry x."""
    if not 0 <= r <= S20_MAX:
        raise ValueError("diagonal %d is outside 0 to %d" % (r, S20_MAX))
    for value in (xi, xq):
        if not S20_MIN <= value <= S20_MAX:
            raise ValueError("row entry %d is outside 20 bits" % value)

    s = r * r + xi * xi + xq * xq
    if s == 0:
        return C_ONE, 0, 0, 0, False

    h = (40 - s.bit_length()) & ~1
    m = (s << h) >> 16
    y, g = rsqrt_goldschmidt(m)
    shift = 25 - h // 2

    # The limits on c and s only catch the truncation of an exact unit value
    # (for example s = -1 when r = 0), so they do not set the flag.
    c, _ = _limit((r * y) >> shift, 0, C_ONE)
    si, _ = _limit((xi * y) >> shift, -C_ONE, C_ONE)
    sq, _ = _limit((xq * y) >> shift, -C_ONE, C_ONE)
    r_new, sat_r = _limit(g >> (2 + h // 2), 0, S20_MAX)
    return c, si, sq, r_new, sat_r


def _rnd(value):
    return _limit((value + (1 << 16)) >> 17, S20_MIN, S20_MAX)


def rotate_element(c, si, sq, ri, rq, xi, xq):
    """Return (ri, rq, xi, xq, saturated) after one element update."""
    new_ri, sat_0 = _rnd(c * ri + si * xi + sq * xq)
    new_rq, sat_1 = _rnd(c * rq + si * xq - sq * xi)
    new_xi, sat_2 = _rnd(c * xi - si * ri + sq * rq)
    new_xq, sat_3 = _rnd(c * xq - si * rq - sq * ri)
    return new_ri, new_rq, new_xi, new_xq, sat_0 or sat_1 or sat_2 or sat_3


def qr_fold(rows):
    """Fold the rows of one band into R, starting from R = 0.

    Returns (R, saturated). R is a 24 x 25 list of (i, q) pairs with zeros
    below the diagonal.
    """
    r_i = [[0] * ROW_LENGTH for _ in range(TERMS)]
    r_q = [[0] * ROW_LENGTH for _ in range(TERMS)]
    saturated = False

    for row in rows:
        if len(row) != ROW_LENGTH:
            raise ValueError("a row holds %d entries, not %d" % (len(row), ROW_LENGTH))
        x_i = [entry[0] for entry in row]
        x_q = [entry[1] for entry in row]

        for k in range(TERMS):
            c, si, sq, r_new, sat = givens_params(r_i[k][k], x_i[k], x_q[k])
            saturated = saturated or sat
            r_i[k][k] = r_new
            x_i[k] = 0
            x_q[k] = 0

            row_i = r_i[k]
            row_q = r_q[k]
            for j in range(k + 1, ROW_LENGTH):
                row_i[j], row_q[j], x_i[j], x_q[j], sat = rotate_element(
                    c, si, sq, row_i[j], row_q[j], x_i[j], x_q[j])
                saturated = saturated or sat

    matrix = [[(r_i[k][j], r_q[k][j]) for j in range(ROW_LENGTH)]
              for k in range(TERMS)]
    return matrix, saturated


def r_bank_address(band, k, j):
    """Return (bank, address) of R[k][j] of band 0 (A) or 1 (B), section 5.5."""
    if not (0 <= k < TERMS and k <= j < ROW_LENGTH and band in (0, 1)):
        raise ValueError("no R entry (%d, %d) in band %d" % (k, j, band))
    bank = j % 6
    offset = 0
    for column in range(bank, j, 6):
        offset += min(column, TERMS - 1) + 1
    return bank, 64 * band + offset + k


# ----------------------------------------------------------------------------
# Back-substitution (section 6)
# ----------------------------------------------------------------------------
def passthrough_set():
    return [(COEF_ONE, 0)] + [(0, 0)] * (TERMS - 1)


def back_substitute(matrix):
    """Return (24 coefficients, saturated, silent) for one band's R."""
    for k in range(TERMS):
        d, d_q = matrix[k][k]
        if d_q != 0 or d < 0:
            raise ValueError("diagonal R[%d][%d] = %r is not real and non-negative"
                             % (k, k, (d, d_q)))

    if matrix[0][0][0] == 0:
        return passthrough_set(), False, True

    w = [(0, 0)] * TERMS
    saturated = False
    for k in range(TERMS - 1, -1, -1):
        acc_i = matrix[k][TERMS][0] << 16
        acc_q = matrix[k][TERMS][1] << 16
        for j in range(k + 1, TERMS):
            ri, rq = matrix[k][j]
            wi, wq = w[j]
            acc_i -= ri * wi - rq * wq
            acc_q -= ri * wq + rq * wi

        d = matrix[k][k][0]
        if d == 0:
            w[k] = (0, 0)
            continue

        n, z = recip_goldschmidt(d)
        wi, sat_i = _limit((acc_i * n) >> (42 - z), COEF_MIN, COEF_MAX)
        wq, sat_q = _limit((acc_q * n) >> (42 - z), COEF_MIN, COEF_MAX)
        saturated = saturated or sat_i or sat_q
        w[k] = (wi, wq)
    return w, saturated, False


# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
class RunResult:
    """Coefficients, flags and the intermediate data of one run."""

    def __init__(self, coefficients, saturated, silent_a, silent_b,
                 stored, pairs, r_a, r_b):
        self.coefficients = coefficients
        self.saturated = saturated
        self.silent_a = silent_a
        self.silent_b = silent_b
        self.stored = stored
        self.pairs = pairs
        self.r_a = r_a
        self.r_b = r_b

    @property
    def flags(self):
        """STATUS bits 7:2 as a 6-bit value."""
        value = 0
        if self.saturated:
            value |= FLAG_SATURATED
        if self.silent_a:
            value |= FLAG_SILENT_A
        if self.silent_b:
            value |= FLAG_SILENT_B
        return value


def solve(pairs):
    """Fold and solve both bands of a list of row pairs."""
    r_a, sat_qr_a = qr_fold([pair[0] for pair in pairs])
    r_b, sat_qr_b = qr_fold([pair[1] for pair in pairs])
    w_a, sat_bs_a, silent_a = back_substitute(r_a)
    w_b, sat_bs_b, silent_b = back_substitute(r_b)
    saturated = sat_qr_a or sat_qr_b or sat_bs_a or sat_bs_b
    return w_a + w_b, saturated, silent_a, silent_b, r_a, r_b


def run(ref_stream, obs_a_stream, obs_b_stream, rows, delay_a, delay_b,
        pre_ref=0, pre_a=0, pre_b=0):
    """Model one run from count-indexed streams and the setup values."""
    stored = capture(ref_stream, obs_a_stream, obs_b_stream, delay_a, delay_b,
                     pre_ref, pre_a, pre_b)
    ref_a, ref_b, obs_a, obs_b = stored
    pairs = basis_rows(obs_a, obs_b, ref_a, ref_b, rows)
    coefficients, saturated, silent_a, silent_b, r_a, r_b = solve(pairs)
    return RunResult(coefficients, saturated, silent_a, silent_b,
                     stored, pairs, r_a, r_b)
