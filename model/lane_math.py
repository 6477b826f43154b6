"""Bit-exact arithmetic of one lane step and of the gain filter update.

Every value is an integer. A product is taken from an 18x18 signed
multiplier as 36 bits, rounded by a right shift and saturated to 18 bits,
unless it is marked full. Sums are exact and saturated once at the end.
"""

W18_MAX = (1 << 17) - 1
W18_MIN = -(1 << 17)


def sat(value, bits=18):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rshift_round(value, shift):
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def check18(value):
    assert W18_MIN <= value <= W18_MAX, value
    return value


def mul(a, b, shift):
    """One multiplier product: round, shift right and saturate to 18 bits."""
    check18(a)
    check18(b)
    return sat(rshift_round(a * b, shift))


def mul2(a, b, c, d, shift):
    """Two products summed at full width, then rounded, shifted and saturated."""
    for value in (a, b, c, d):
        check18(value)
    return sat(rshift_round(a * b + c * d, shift))


def mul_full(a, b):
    """One multiplier product kept at its full 36 bits."""
    check18(a)
    check18(b)
    return a * b


# Reciprocal seed, indexed by the 8 mantissa bits after the leading one
SEED = [min(W18_MAX, (2 * (1 << 26) + (513 + 2 * i)) // (2 * (513 + 2 * i)))
        for i in range(256)]


def msb(value):
    return value.bit_length() - 1


def reciprocal(value):
    """Normalise a positive 35-bit value and return (r1, e).

    value ~= mant * 2**(e - 16) with mant in [2**16, 2**17); r1 ~= 2**17 / (mant / 2**16)
    in Q0.17, so 1 / value ~= r1 * 2**-(17 + e).  Two multiplier products.
    """
    e = msb(value)
    assert 16 <= e <= 34
    mant = (value << (34 - e)) >> 18
    r0 = SEED[(mant >> 8) & 0xFF]
    t = mul(mant, r0, 17)
    c = (1 << 17) - t
    r1 = mul(r0, c, 16)
    return r1, e


# Base codes: bit 0 is channel 0 lit, bit 1 is channel 1 lit
BASE_NAMES = {0: "G", 1: "C", 2: "T", 3: "A"}


def emission(base):
    return (base & 1, (base >> 1) & 1)


# Record fields
def unpack_record(word):
    def field(low, width, signed):
        raw = (word >> low) & ((1 << width) - 1)
        if signed and raw >> (width - 1):
            raw -= 1 << width
        return raw
    state = [field(0, 16, False), field(16, 16, True), field(32, 16, True)]
    p00 = field(48, 13, False) << 4
    p11 = field(61, 13, False) << 4
    p22 = field(74, 13, False) << 4
    p01 = field(87, 13, True) << 4
    p02 = field(100, 13, True) << 4
    p12 = field(113, 13, True) << 4
    cov = [[p00, p01, p02], [p01, p11, p12], [p02, p12, p22]]
    prev = field(126, 2, False)
    return state, cov, prev


def pack_record(state, cov, prev):
    def put(value, low, width):
        return (value & ((1 << width) - 1)) << low

    def squeeze(value, signed):
        stored = (value + 8) >> 4
        if signed:
            return clamp(stored, -4096, 4095)
        return clamp(stored, 0, 8191)

    word = put(clamp(state[0], 0, 65535), 0, 16)
    word |= put(clamp(state[1], -32768, 32767), 16, 16)
    word |= put(clamp(state[2], -32768, 32767), 32, 16)
    word |= put(squeeze(cov[0][0], False), 48, 13)
    word |= put(squeeze(cov[1][1], False), 61, 13)
    word |= put(squeeze(cov[2][2], False), 74, 13)
    word |= put(squeeze(cov[0][1], True), 87, 13)
    word |= put(squeeze(cov[0][2], True), 100, 13)
    word |= put(squeeze(cov[1][2], True), 113, 13)
    word |= put(prev, 126, 2)
    return word


def unpack_cycle(word):
    """Cycle table word: j0, j1 (Q0.15, next-base emission minus one half), r, q_a, q_pq."""
    def field(low, width, signed):
        raw = (word >> low) & ((1 << width) - 1)
        if signed and raw >> (width - 1):
            raw -= 1 << width
        return raw
    return {
        "j0": field(48, 16, True) << 2,
        "j1": field(32, 16, True) << 2,
        "r": field(16, 16, False),
        "q_a": field(8, 8, False),
        "q_pq": field(0, 8, False),
    }


def lane_step(record, intensity, gains, cycle):
    """One cluster. record: 128-bit int; intensity: (y0, y1) 16-bit;
    gains: (w00, w01, w10, w11) Q2.15; cycle: dict from unpack_cycle.

    Returns (new_record, call_byte, innovation) where innovation is
    (v0, v1, u0, u1), the called hypothesis' innovation and prediction.
    The counter 'products' checks that exactly 64 multiplier products are used.
    """
    products = 0
    (amp, lag, lead), cov, prev = unpack_record(record)
    y0, y1 = intensity
    w00, w01, w10, w11 = gains
    j = (cycle["j0"], cycle["j1"])
    r = cycle["r"]

    # Process noise
    cov = [row[:] for row in cov]
    cov[0][0] = sat(cov[0][0] + cycle["q_a"])
    cov[1][1] = sat(cov[1][1] + cycle["q_pq"])
    cov[2][2] = sat(cov[2][2] + cycle["q_pq"])

    # Crosstalk and gain correction
    yc0 = mul2(w00, y0, w01, y1, 15)
    yc1 = mul2(w10, y0, w11, y1, 15)
    products += 4

    # Prediction of the dark hypothesis and its innovation
    e_prev = emission(prev)
    inphase = sat(amp - lag - lead)
    common = []
    for c in range(2):
        lead_part = mul(lead, j[c], 17)
        common.append(sat((lag if e_prev[c] else 0) + (lead >> 1) + lead_part))
    products += 2
    vc = [sat(yc0 - common[0]), sat(yc1 - common[1])]

    # M = P H^T, H row c = (1/2, s_c/2, j_c)
    sign = [1 if e_prev[c] else -1 for c in range(2)]
    m = [[0, 0], [0, 0], [0, 0]]
    for i in range(3):
        for c in range(2):
            m[i][c] = sat(((cov[i][0] + sign[c] * cov[i][1]) >> 1) + mul(cov[i][2], j[c], 17))
    products += 6

    # Innovation covariance S = H M + R
    s00 = sat(((m[0][0] + sign[0] * m[1][0]) >> 1) + mul(j[0], m[2][0], 17) + r)
    s01 = sat(((m[0][1] + sign[0] * m[1][1]) >> 1) + mul(j[0], m[2][1], 17))
    s11 = sat(((m[0][1] + sign[1] * m[1][1]) >> 1) + mul(j[1], m[2][1], 17) + r)
    products += 3
    s00 = max(s00, 1)
    s11 = max(s11, 1)

    # 2x2 inversion: Sinv = i * 2**-e (units of 1/V)
    det = mul_full(s00, s11) - mul_full(s01, s01)
    products += 2
    det = max(det, 1 << 16)
    r1, e = reciprocal(det)
    products += 2
    i00 = mul(s11, r1, 17)
    i11 = mul(s00, r1, 17)
    i01 = sat(-mul(s01, r1, 17))
    products += 3
    inv = [[i00, i01], [i01, i11]]
    exp_shift = e - 12

    # Scoring relative to the dark hypothesis
    w = [mul2(inv[c][0], vc[0], inv[c][1], vc[1], exp_shift) for c in range(2)]
    products += 4
    aw = [mul(inphase, w[c], 12) for c in range(2)]
    products += 2
    ai00 = mul(inphase, i00, exp_shift)
    ai01 = mul(inphase, i01, exp_shift)
    ai11 = mul(inphase, i11, exp_shift)
    products += 3
    q00 = mul(inphase, ai00, 12)
    q01 = mul(inphase, ai01, 12)
    q11 = mul(inphase, ai11, 12)
    products += 3
    score = [
        0,
        -2 * aw[0] + q00,
        -2 * aw[1] + q11,
        -2 * (aw[0] + aw[1]) + q00 + 2 * q01 + q11,
    ]
    order = sorted(range(4), key=lambda b: (score[b], b))
    call = order[0]
    gap = score[order[1]] - score[order[0]]
    quality = min(63, (gap * 139) >> 8)

    # Gain K = M Sinv, Q2.15
    k = [[0, 0], [0, 0], [0, 0]]
    for i in range(3):
        for c in range(2):
            k[i][c] = mul2(m[i][0], inv[0][c], m[i][1], inv[1][c], e - 15)
    products += 12

    # Covariance update P - K M^T on the six unique entries
    new_cov = [row[:] for row in cov]
    for (i, n) in ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)):
        value = sat(cov[i][n] - mul2(k[i][0], m[n][0], k[i][1], m[n][1], 15))
        if i == n:
            value = max(value, 0)
        new_cov[i][n] = value
        new_cov[n][i] = value
    products += 12

    # State update with the called hypothesis
    e_call = emission(call)
    ai = [[ai00, ai01], [ai01, ai11]]
    w_call = [sat(w[c] - (ai[c][0] if e_call[0] else 0) - (ai[c][1] if e_call[1] else 0)) for c in range(2)]
    new_state = [sat(x + mul2(m[i][0], w_call[0], m[i][1], w_call[1], 12))
                 for i, x in enumerate((amp, lag, lead))]
    products += 6
    assert products == 64

    v_call = [sat(vc[c] - (inphase if e_call[c] else 0)) for c in range(2)]
    u_call = [sat(common[c] + (inphase if e_call[c] else 0)) for c in range(2)]

    new_record = pack_record(new_state, new_cov, call)
    call_byte = (call << 6) | quality
    return new_record, call_byte, (v_call[0], v_call[1], u_call[0], u_call[1])


def invert_gains(g):
    """W = G^-1 for G = (g00, g01, g10, g11) in Q2.15. Eight products."""
    g00, g01, g10, g11 = g
    det = mul_full(g00, g11) - mul_full(g01, g10)
    det = clamp(det, 1 << 20, (1 << 35) - 1)
    r1, e = reciprocal(det)
    shift = e - 13
    return (mul(g11, r1, shift), sat(-mul(g01, r1, shift)),
            sat(-mul(g10, r1, shift)), mul(g00, r1, shift))


def filter_update(g, innovations, step):
    """One gain batch: g is G in Q2.15, innovations a list of (v0, v1, u0, u1),
    step the shift of the update. Returns the new G.

    C = sum v u^T and n = sum |u|^2 use six products an innovation; the
    update uses 2 (reciprocal of n) + 4 (R = C / n) + 8 (G R) products.
    """
    c = [[0, 0], [0, 0]]
    n = 0
    for v0, v1, u0, u1 in innovations:
        v = (v0, v1)
        u = (u0, u1)
        for x in range(2):
            for y in range(2):
                c[x][y] += mul_full(v[x], u[y])
        n += mul_full(u0, u0) + mul_full(u1, u1)
    n = max(n, 1 << 16)
    norm = msb(n) - 16
    rn, _ = reciprocal(n >> norm)
    ratio = [[mul(sat(rshift_round(c[x][y], norm)), rn, 18) for y in range(2)] for x in range(2)]
    g00, g01, g10, g11 = g
    gm = [[g00, g01], [g10, g11]]
    delta = [[mul2(gm[x][0], ratio[0][y], gm[x][1], ratio[1][y], 15) for y in range(2)]
             for x in range(2)]
    return tuple(sat(gm[x][y] + rshift_round(delta[x][y], step)) for x in range(2) for y in range(2))
