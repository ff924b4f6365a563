"""Bit-exact reference model of the Speke-DET detector node."""

import math

USERS = 8
ROWS = 16
ITERATIONS = 4

# CTRL.MOD: levels per part, C, D2
MODULATIONS = {
    0: (2, 724, 8190),
    1: (4, 324, 1640),
    2: (8, 158, 390),
    3: (8, 158, 390),
}


# number formats

def rnd(x, n):
    """Round half up by n bits. A shift of zero leaves x as it is."""
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat_s(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(x, high))


def sat_u(x, bits):
    return max(0, min(x, (1 << bits) - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# tables

def recip_entry(index):
    # floor(2^18 / (256 + i + 0.5) + 0.5), in integers
    divisor = 513 + 2 * index
    return (2 ** 20 + divisor) // (2 * divisor)


def logistic_entry(index):
    return math.floor(1024 / (1 + math.exp(-index / 8)) + 0.5)


RECIP_TABLE = [recip_entry(i) for i in range(256)]
LOGISTIC_TABLE = [logistic_entry(i) for i in range(128)]


def recip(x, frac_in, frac_out, bits):
    if x == 0:
        return (1 << bits) - 1

    lead = x.bit_length() - 1
    if lead <= 15:
        mantissa = x << (15 - lead)
    else:
        mantissa = x >> (lead - 15)
    value = RECIP_TABLE[(mantissa >> 7) - 256]

    shift = frac_in + frac_out - lead - 10
    if shift >= 0:
        return sat_u(value << shift, bits)
    return sat_u(rnd(value, -shift), bits)


# port words

def pack_link(mean_i, mean_q, variance):
    return (mean_i & 0x7FF) | (mean_q & 0x7FF) << 11 | (variance & 0x3FF) << 22


def unpack_link(word):
    mean_i = to_signed(word, 11)
    mean_q = to_signed(word >> 11, 11)
    variance = (word >> 22) & 0x3FF
    return mean_i, mean_q, variance


def prior_from_link(word):
    """Tile state (mu, nu) of a prior link word: s12.10 pair and u12.11."""
    mean_i, mean_q, variance = unpack_link(word)
    return (2 * mean_i, 2 * mean_q), 2 * variance


def message_to_link(m, f):
    mean_i = sat_s(rnd(m[0], 1), 11)
    mean_q = sat_s(rnd(m[1], 1), 11)
    variance = sat_u(rnd(f, 1), 10)
    return pack_link(mean_i, mean_q, variance)


def pack_sample(y):
    return (y[0] & 0xFFFF) | (y[1] & 0xFFFF) << 16


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_row(h):
    word = 0
    for k, (h_i, h_q) in enumerate(h):
        word |= ((h_i & 0xFF) | (h_q & 0xFF) << 8) << (16 * k)
    return word


def unpack_row(word):
    return [(to_signed(word >> (16 * k), 8), to_signed(word >> (16 * k + 8), 8))
            for k in range(USERS)]


# forward products and reduction

def fwd_products(h, x, v):
    """P (s16.10 pair) and Q (u16.10) of one tile for one row."""
    h_r, h_i = h
    x_r, x_i = x
    energy = h_r * h_r + h_i * h_i
    p_i = sat_s(rnd(h_r * x_r - h_i * x_i, 6), 16)
    p_q = sat_s(rnd(h_r * x_i + h_i * x_r, 6), 16)
    q = sat_u(rnd(energy * v, 13), 16)
    return (p_i, p_q), q


def reduce_products(products):
    """Exact sums over the tiles: p (s19.10 pair) and q (u19.10)."""
    p_i = sum(p[0] for p, q in products)
    p_q = sum(p[1] for p, q in products)
    q = sum(q for p, q in products)
    return (p_i, p_q), q


# residual

def encode_rho(rho):
    """Ten-bit float form (e, m_e) of rho (u16.8) for the residual bank."""
    r = max(rho, 4)
    lead = r.bit_length() - 1
    if lead < 6:
        value = r << (6 - lead)
    else:
        value = rnd(r, lead - 6)

    if value == 128:
        return lead - 1, 0
    return lead - 2, value - 64


def decode_rho(exponent, mantissa):
    """Value of the float form in units of 2^-8, for checking only."""
    scaled = (64 + mantissa) << exponent
    return scaled >> 4


def decode_w(z, exponent, mantissa):
    """W' (s20.8) of one part from Z' (s12.8) and the float form of rho."""
    x = (64 + mantissa) * z
    k = exponent - 12
    if k >= 0:
        return sat_s(x << k, 20)
    return sat_s(rnd(x, -k), 20)


def pack_residual(z, exponent, mantissa):
    return (z[0] & 0xFFF) | (z[1] & 0xFFF) << 12 | mantissa << 24 | exponent << 30


def unpack_residual(word):
    z = (to_signed(word, 12), to_signed(word >> 12, 12))
    mantissa = (word >> 24) & 0x3F
    exponent = (word >> 30) & 0xF
    return z, exponent, mantissa


def residual_row(y, p, q, sigma2, previous_word):
    """One antenna row of the residual unit.

    previous_word is the row's residual bank word of the previous iteration,
    or None in iteration 0. Returns w (s20.8 pair), rho (u16.8) and the new
    bank word.
    """
    qs = sat_u(q, 16)
    tau = sat_u(sigma2 + qs, 16)
    rho = recip(tau, 10, 8, 16)

    if previous_word is None:
        w_prev = (0, 0)
    else:
        z_prev, exponent, mantissa = unpack_residual(previous_word)
        w_prev = (decode_w(z_prev[0], exponent, mantissa),
                  decode_w(z_prev[1], exponent, mantissa))

    z_i = sat_s(y[0] - p[0] + rnd(qs * w_prev[0], 8), 16)
    z_q = sat_s(y[1] - p[1] + rnd(qs * w_prev[1], 8), 16)
    w_i = sat_s(rnd(rho * z_i, 10), 20)
    w_q = sat_s(rnd(rho * z_q, 10), 20)

    bank_z_i = sat_s(rnd(z_i, 2), 12)
    bank_z_q = sat_s(rnd(z_q, 2), 12)
    exponent, mantissa = encode_rho(rho)
    word = pack_residual((bank_z_i, bank_z_q), exponent, mantissa)
    return (w_i, w_q), rho, word


# back-projection

def bp_products(h, w, rho):
    """A (s22.8 pair) and G (u20.8) of one tile for one row."""
    h_r, h_i = h
    w_r, w_i = w
    energy = h_r * h_r + h_i * h_i
    a_i = sat_s(rnd(h_r * w_r + h_i * w_i, 6), 22)
    a_q = sat_s(rnd(h_r * w_i - h_i * w_r, 6), 22)
    g = sat_u(rnd(energy * rho, 12), 20)
    return (a_i, a_q), g


def bp_accumulate(terms):
    """a (s24.8 pair) and g (u24.8) after the 16 rows' terms, in row order."""
    (acc_i, acc_q), acc_g = terms[0]
    for (a_i, a_q), g in terms[1:]:
        acc_i = sat_s(acc_i + a_i, 24)
        acc_q = sat_s(acc_q + a_q, 24)
        acc_g = sat_u(acc_g + g, 24)
    return (acc_i, acc_q), acc_g


# fuse

def fuse(x, a, g, mu, nu):
    """Fused message: m (s12.10 pair) and f (u12.11)."""
    s = recip(g, 8, 14, 16)
    r_i = sat_s(x[0] + rnd(a[0] * s, 12), 14)
    r_q = sat_s(x[1] + rnd(a[1] * s, 12), 14)

    t = s + 8 * nu
    kappa = recip(t, 14, 8, 16)
    sn = sat_u(rnd(s * nu, 11), 16)
    f = sat_u(rnd(sn * kappa, 11), 12)

    n_i = sat_s(rnd(r_i * nu, 11) + rnd(mu[0] * s, 14), 16)
    n_q = sat_s(rnd(r_q * nu, 11) + rnd(mu[1] * s, 14), 16)
    m_i = sat_s(rnd(n_i * kappa, 8), 12)
    m_q = sat_s(rnd(n_q * kappa, 8), 12)
    return (m_i, m_q), f


# denoiser

def denoise_part(c, phi, mod):
    """Posterior mean (s12.10) and variance (u.11) of one PAM part."""
    levels, half_spacing, d2 = MODULATIONS[mod]
    points = [(2 * j - levels + 1) * half_spacing for j in range(levels)]

    j = sum(1 for i in range(1, levels - 1) if c >= points[i])
    dx = c - (points[j] + half_spacing)
    d_phi = sat_s(rnd(dx * phi, 10), 20)
    llr = sat_s(rnd(d_phi * 4 * half_spacing, 12), 8)

    if llr >= 0:
        p = LOGISTIC_TABLE[llr]
    else:
        p = 1024 - LOGISTIC_TABLE[min(-llr, 127)]

    mean = sat_s(points[j] + rnd(2 * half_spacing * p, 10), 12)
    variance = rnd(p * (1024 - p) * d2, 21)
    return mean, variance


def denoise(m, f, mod):
    """New estimate: x (s12.10 pair) and v (u12.11)."""
    phi = recip(f, 11, 5, 16)
    x_i, v_i = denoise_part(m[0], phi, mod)
    x_q, v_q = denoise_part(m[1], phi, mod)
    v = sat_u(v_i + v_q, 12)
    return (x_i, x_q), v


# whole RE

def detect_re(y, h, prior, sigma2, mod, trace=None):
    """Downstream message words of one RE.

    y: 16 (I, Q) samples in s16.10. h: 16 rows of 8 (I, Q) entries in s8.6.
    prior: 8 link words. sigma2: NOISE (u16.10). mod: CTRL.MOD.
    If trace is a list, one dict of intermediate values per iteration is
    appended to it.
    """
    mu = []
    nu = []
    for word in prior:
        mean, variance = prior_from_link(word)
        mu.append(mean)
        nu.append(variance)

    x = list(mu)
    v = list(nu)
    residual_bank = [None] * ROWS

    for iteration in range(ITERATIONS):
        p_rows = []
        q_rows = []
        w = []
        rho = []
        for m in range(ROWS):
            products = [fwd_products(h[m][k], x[k], v[k]) for k in range(USERS)]
            p_m, q_m = reduce_products(products)
            w_m, rho_m, residual_bank[m] = residual_row(
                y[m], p_m, q_m, sigma2, residual_bank[m])
            p_rows.append(p_m)
            q_rows.append(q_m)
            w.append(w_m)
            rho.append(rho_m)

        accumulated = []
        messages = []
        for k in range(USERS):
            terms = [bp_products(h[m][k], w[m], rho[m]) for m in range(ROWS)]
            a_k, g_k = bp_accumulate(terms)
            accumulated.append((a_k, g_k))
            messages.append(fuse(x[k], a_k, g_k, mu[k], nu[k]))

        if trace is not None:
            trace.append({
                "iteration": iteration,
                "x": list(x),
                "v": list(v),
                "p": p_rows,
                "q": q_rows,
                "w": w,
                "rho": rho,
                "residual_bank": list(residual_bank),
                "a": [a_k for a_k, g_k in accumulated],
                "g": [g_k for a_k, g_k in accumulated],
                "m": [m_k for m_k, f_k in messages],
                "f": [f_k for m_k, f_k in messages],
            })

        if iteration < ITERATIONS - 1:
            for k in range(USERS):
                m_k, f_k = messages[k]
                x[k], v[k] = denoise(m_k, f_k, mod)

    return [message_to_link(m_k, f_k) for m_k, f_k in messages]


def detect_words(sample_words, row_words, prior_words, sigma2, mod):
    """detect_re on port words: 16 sample words, 16 channel rows, 8 priors."""
    y = [unpack_sample(word) for word in sample_words]
    h = [unpack_row(word) for word in row_words]
    return detect_re(y, h, prior_words, sigma2, mod)
