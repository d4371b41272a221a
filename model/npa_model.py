"""Bit-accurate model of the Errai-NPA predictor update.

Public names:
    rnd, sat, usat, to_signed, SEED, lambda_inv, one_minus_lambda
    Context, INITIAL_CONTEXT, UpdateResult, update
    pack_matrix, unpack_matrix, pack_taps, unpack_taps, context_from_words, words_from_context
    context_address, split_address, taps_fields, taps_word, unpack_taps_word
    sample_word, split_sample_word
"""

import argparse
import sys
from collections import namedtuple

# FORMATS
SAMPLE_BITS = 10                        # s10.9
LAMBDA_BITS = 16                        # u16.16
LAMBDA_INV_BITS = 18                    # u18.16
P_BITS = 21                             # s21.16
W_BITS = 18                             # s18.16
S_BITS = 24                             # u24.22
PI_BITS = 20                            # s20.14
E_BITS = 14                             # s14.11
SCALED_BITS = 22                        # G', F', Q, s22.16
TAPS_WORD_BITS = 52

# RESET VALUES
LAMBDA_INIT = 0xFF00
LAMBDA_INV_INIT = 65793
P_DIAG_INIT = 1 << 19
S_INIT = 1 << 18
HEADER_NOISE = -512

# DENOMINATOR FLOOR
DENOM_FLOOR = 1 << 15                   # 2^-8 at fraction 23
DENOM_FLOOR_CLAMP = 1 << 21             # 0.25, the first late change


# ROUNDING AND SATURATION
def rnd(value, shift):
    assert shift >= 1
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def in_signed_range(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def to_signed(code, width):
    code &= (1 << width) - 1
    return code - (1 << width) if code >> (width - 1) else code


# RECIPROCAL SEED TABLE
SEED = [(2 * 65536 + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


# CONFIGURATION
def lambda_inv(lam):
    if lam == 0:
        return (1 << LAMBDA_INV_BITS) - 1
    return min((1 << LAMBDA_INV_BITS) - 1, (1 << 32) // lam)


def one_minus_lambda(lam):
    return 65536 - lam


# CONTEXT
Context = namedtuple("Context", "p00 p01 p11 w0 w1 s")
INITIAL_CONTEXT = Context(P_DIAG_INIT, 0, P_DIAG_INIT, 0, 0, S_INIT)

UpdateResult = namedtuple("UpdateResult", "context sat_any sat_diag taps trace")


def update(context, n, n1, n2, lam, lam_inv, floor=DENOM_FLOOR):
    """Return the UpdateResult of one RLS update on integer codes."""
    p00, p01, p11, w0, w1, s = context
    trace = {"rounds": {}, "clips": set()}

    def rounded(name, value, shift):
        trace["rounds"][name] = (value, shift)
        return rnd(value, shift)

    def clipped(name, value, width, unsigned=False):
        trace[name + "_raw"] = value
        result = usat(value, width) if unsigned else sat(value, width)
        if result != value:
            trace["clips"].add(name)
        return result

    # pi = P x
    a0 = p00 * n1 + p01 * n2
    a1 = p01 * n1 + p11 * n2
    pi0 = clipped("pi0", rounded("pi0", a0, 11), PI_BITS)
    pi1 = clipped("pi1", rounded("pi1", a1, 11), PI_BITS)

    # prediction error
    b = w0 * n1 + w1 * n2
    e = clipped("e", rounded("e", (n << 16) - b, 14), E_BITS)

    # denominator
    c = n1 * pi0 + n2 * pi1
    d_raw = (lam << 7) + c
    assert -(1 << 30) < d_raw < (1 << 30)
    d = d_raw
    if d < floor:
        d = floor
        trace["clips"].add("d")

    # normalization
    q = d.bit_length() - 1
    ed = q - 23
    m = d >> (q - 15)

    # reciprocal, seed and one Newton-Raphson step
    index = (m >> 9) & 63
    r0 = SEED[index]
    m1 = m * r0
    h = m1 >> 8
    assert 0 <= h <= 131071
    t = 131071 - h
    m2 = r0 * t
    r_m = rounded("r_m", m2, 9)

    # scaled outer products
    g00 = clipped("g00", rounded("g00", pi0 * pi0, 12 + ed), SCALED_BITS)
    g01 = clipped("g01", rounded("g01", pi0 * pi1, 12 + ed), SCALED_BITS)
    g11 = clipped("g11", rounded("g11", pi1 * pi1, 12 + ed), SCALED_BITS)
    f0 = clipped("f0", rounded("f0", pi0 * e, 9 + ed), SCALED_BITS)
    f1 = clipped("f1", rounded("f1", pi1 * e, 9 + ed), SCALED_BITS)

    # matrix before scaling
    q00 = clipped("q00", rounded("q00", (p00 << 16) - r_m * g00, 16), SCALED_BITS)
    q01 = clipped("q01", rounded("q01", (p01 << 16) - r_m * g01, 16), SCALED_BITS)
    q11 = clipped("q11", rounded("q11", (p11 << 16) - r_m * g11, 16), SCALED_BITS)

    # taps
    w0_new = clipped("w0", rounded("w0", (w0 << 16) + r_m * f0, 16), W_BITS)
    w1_new = clipped("w1", rounded("w1", (w1 << 16) + r_m * f1, 16), W_BITS)

    # matrix scaling and saturation
    n00 = rounded("n00", q00 * lam_inv, 16)
    n01 = rounded("n01", q01 * lam_inv, 16)
    n11 = rounded("n11", q11 * lam_inv, 16)
    sat_diag = not (in_signed_range(n00, P_BITS) and in_signed_range(n11, P_BITS))
    sat_any = sat_diag or not in_signed_range(n01, P_BITS)
    if sat_any:
        p_new = (sat(q00, P_BITS), sat(q01, P_BITS), sat(q11, P_BITS))
    else:
        p_new = (n00, n01, n11)

    # variance
    es = clipped("es", e * e, S_BITS, unsigned=True)
    diff = es - s
    v = one_minus_lambda(lam) * diff
    s_new = clipped("s", rounded("s", (s << 16) + v, 16), S_BITS, unsigned=True)

    trace.update(a0=a0, a1=a1, pi0=pi0, pi1=pi1, b=b, e=e, c=c, d_raw=d_raw, d=d, q=q, ed=ed, m=m,
                 index=index, r0=r0, m1=m1, h=h, t=t, m2=m2, r_m=r_m,
                 g00=g00, g01=g01, g11=g11, f0=f0, f1=f1, q00=q00, q01=q01, q11=q11,
                 n00=n00, n01=n01, n11=n11, es=es, diff=diff, v=v)

    new_context = Context(p_new[0], p_new[1], p_new[2], w0_new, w1_new, s_new)
    return UpdateResult(new_context, sat_any, sat_diag, taps_fields(new_context), trace)


# CONTEXT WORDS
def _field(value, width):
    assert in_signed_range(value, width), (value, width)
    return value & ((1 << width) - 1)


def pack_matrix(context):
    return (_field(context.p11, P_BITS) << 42) | (_field(context.p01, P_BITS) << 21) | _field(context.p00, P_BITS)


def unpack_matrix(word):
    return (to_signed(word, P_BITS), to_signed(word >> 21, P_BITS), to_signed(word >> 42, P_BITS))


def pack_taps(context):
    assert 0 <= context.s < (1 << S_BITS)
    return (_field(context.w1, W_BITS) << 42) | (_field(context.w0, W_BITS) << 24) | context.s


def unpack_taps(word):
    return (to_signed(word >> 24, W_BITS), to_signed(word >> 42, W_BITS), word & ((1 << S_BITS) - 1))


def context_from_words(matrix_word, taps_word):
    p00, p01, p11 = unpack_matrix(matrix_word)
    w0, w1, s = unpack_taps(taps_word)
    return Context(p00, p01, p11, w0, w1, s)


def words_from_context(context):
    return pack_matrix(context), pack_taps(context)


# ADDRESSES AND TAPS WORD
def context_address(direction, track, pattern):
    return (direction << 6) | (track << 4) | pattern


def split_address(address):
    return (address >> 6) & 1, (address >> 4) & 3, address & 15


def taps_fields(context):
    w0 = (context.w0 >> 2) & 0xFFFF
    w1 = (context.w1 >> 2) & 0xFFFF
    s = (context.s >> 11) & 0x1FFF
    return w0, w1, s


def taps_word(address, context):
    w0, w1, s = taps_fields(context)
    return (address << 45) | (w0 << 29) | (w1 << 13) | s


def unpack_taps_word(word):
    return (word >> 45) & 0x7F, (word >> 29) & 0xFFFF, (word >> 13) & 0xFFFF, word & 0x1FFF


# SAMPLE WORD
def sample_word(track, pattern, noise):
    return (track << 14) | (pattern << 10) | (noise & 0x3FF)


def split_sample_word(word):
    return (word >> 14) & 3, (word >> 10) & 15, to_signed(word, SAMPLE_BITS)


# COMMAND LINE
def _code(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print one predictor update on integer codes.")
    parser.add_argument("--matrix", type=_code, help="matrix word (overrides p00, p01, p11)")
    parser.add_argument("--taps", type=_code, help="taps word (overrides w0, w1, s)")
    parser.add_argument("--p00", type=_code, default=P_DIAG_INIT)
    parser.add_argument("--p01", type=_code, default=0)
    parser.add_argument("--p11", type=_code, default=P_DIAG_INIT)
    parser.add_argument("--w0", type=_code, default=0)
    parser.add_argument("--w1", type=_code, default=0)
    parser.add_argument("--s", type=_code, default=S_INIT)
    parser.add_argument("--n", type=_code, required=True)
    parser.add_argument("--n1", type=_code, required=True)
    parser.add_argument("--n2", type=_code, required=True)
    parser.add_argument("--lam", type=_code, default=LAMBDA_INIT)
    parser.add_argument("--lam-inv", type=_code, help="default min(2^18 - 1, 2^32 / lambda)")
    parser.add_argument("--address", type=_code, default=0, help="context address for the taps word")
    parser.add_argument("--clamp", action="store_true", help="use the 0.25 denominator floor")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args(argv)

    context = Context(args.p00, args.p01, args.p11, args.w0, args.w1, args.s)
    if args.matrix is not None:
        context = context._replace(**dict(zip(("p00", "p01", "p11"), unpack_matrix(args.matrix))))
    if args.taps is not None:
        context = context._replace(**dict(zip(("w0", "w1", "s"), unpack_taps(args.taps))))
    lam_inv = lambda_inv(args.lam) if args.lam_inv is None else args.lam_inv
    floor = DENOM_FLOOR_CLAMP if args.clamp else DENOM_FLOOR

    result = update(context, args.n, args.n1, args.n2, args.lam, lam_inv, floor)
    new = result.context
    print(f"in      p00={context.p00} p01={context.p01} p11={context.p11} "
          f"w0={context.w0} w1={context.w1} s={context.s}")
    print(f"config  lambda=0x{args.lam:04x} lambda_inv=0x{lam_inv:05x}")
    print(f"out     p00={new.p00} p01={new.p01} p11={new.p11} w0={new.w0} w1={new.w1} s={new.s}")
    print(f"flags   saturated={int(result.sat_any)} diagonal={int(result.sat_diag)}")
    print(f"words   matrix=0x{pack_matrix(new):016x} taps=0x{pack_taps(new):016x}")
    print(f"tap     0x{taps_word(args.address, new):013x}")
    if args.trace:
        for name, value in result.trace.items():
            if name not in ("rounds", "clips"):
                print(f"trace   {name}={value}")
        print(f"trace   clips={','.join(sorted(result.trace['clips'])) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
