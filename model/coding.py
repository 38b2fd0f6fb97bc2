# ------------------------------------------------------------------------------
# coding.py
# Duo-binary encoder, interleaver and puncturing
# ------------------------------------------------------------------------------

RATE_NAMES = ["1/2", "2/3", "3/4", "4/5", "6/7"]

# Kept parity per rate code as (period, Y1 phase, Y2 phase), None for every couple
# but couple 0
PUNCTURE = [None, (2, 0, 1), (3, 0, 1), (4, 0, 2), (6, 0, 3)]

# Symbol 0 is the phase reference and carries two zero bits ahead of the coded bits
REFERENCE_BITS = 2

FIELD_A = 0
FIELD_B = 1
FIELD_Y1 = 2
FIELD_Y2 = 3


# ------------------------------------------------------------------------------
# Constituent trellis
# ------------------------------------------------------------------------------

def encoder_step(state, a, b):
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    n1 = a ^ b ^ s1 ^ s3
    n2 = s1 ^ b
    n3 = s2 ^ b
    parity = n1 ^ s2 ^ s3
    return 4 * n1 + 2 * n2 + n3, parity


NEXT_STATE = [[encoder_step(s, u >> 1, u & 1)[0] for u in range(4)] for s in range(8)]
PARITY = [[encoder_step(s, u >> 1, u & 1)[1] for u in range(4)] for s in range(8)]


def run_encoder(state, couples):
    parities = []
    for a, b in couples:
        state, y = encoder_step(state, a, b)
        parities.append(y)
    return state, parities


def circulation_state(couples):
    found = [s for s in range(8) if run_encoder(s, couples)[0] == s]
    if len(found) != 1:
        raise ValueError("no unique circulation state (N %% 7 == 0?)")
    return found[0]


def encode_circular(couples):
    start = circulation_state(couples)
    end, parities = run_encoder(start, couples)
    assert end == start
    return start, parities


# ------------------------------------------------------------------------------
# Interleaver
# ------------------------------------------------------------------------------

def interleaver(n, p0, p1, p2, p3):
    table = []
    for j in range(n):
        r = j % 4
        if r == 0:
            q = 0
        elif r == 1:
            q = n // 2 + p1
        elif r == 2:
            q = p2
        else:
            q = n // 2 + p3
        table.append((p0 * j + q + 1) % n)
    return table


def is_permutation(table):
    return sorted(table) == list(range(len(table)))


# ------------------------------------------------------------------------------
# Puncturing and coded-bit order
# ------------------------------------------------------------------------------

def kept_parity(rate, k):
    pattern = PUNCTURE[rate]
    if pattern is None:
        return k != 0, k != 0
    period, y1_phase, y2_phase = pattern
    return k % period == y1_phase, k % period == y2_phase


def bit_map(n, rate):
    """Coded-bit position to (couple, field), padding excluded"""
    positions = []
    for k in range(n):
        keep1, keep2 = kept_parity(rate, k)
        positions.append((k, FIELD_A))
        positions.append((k, FIELD_B))
        if keep1:
            positions.append((k, FIELD_Y1))
        if keep2:
            positions.append((k, FIELD_Y2))
    return positions


def parity_counts(n, rate):
    c1 = sum(1 for k in range(n) if kept_parity(rate, k)[0])
    c2 = sum(1 for k in range(n) if kept_parity(rate, k)[1])
    return c1, c2


def beat_count(n, rate):
    c1, c2 = parity_counts(n, rate)
    total = REFERENCE_BITS + 2 * n + c1 + c2
    return (total + 3) // 4


def config_valid(n, rate, iterations, p0, p1, p2, p3):
    if not (8 <= n <= 512 and n % 4 == 0 and n % 7 != 0):
        return False
    if rate > 4 or iterations == 0:
        return False
    if p0 % 2 == 0 or p0 >= n:
        return False
    return p1 < n and p2 < n and p3 < n


# ------------------------------------------------------------------------------
# Turbo encoder
# ------------------------------------------------------------------------------

def turbo_fields(bits_a, bits_b, permutation):
    """A, B, Y1 and Y2 of every couple, plus both circulation states"""
    n = len(bits_a)
    natural = list(zip(bits_a, bits_b))
    start1, y1 = encode_circular(natural)

    interleaved = []
    for j in range(n):
        k = permutation[j]
        if j % 2 == 0:
            interleaved.append((bits_b[k], bits_a[k]))
        else:
            interleaved.append((bits_a[k], bits_b[k]))
    start2, y2 = encode_circular(interleaved)

    y2_slot = [0] * n
    for j in range(n):
        y2_slot[permutation[j]] = y2[j]
    return [bits_a, bits_b, y1, y2_slot], start1, start2


def turbo_encode(bits_a, bits_b, rate, permutation):
    """Line bits (reference, coded bits, padding to 4*BEATS), plus both circulation states"""
    n = len(bits_a)
    field_bits, start1, start2 = turbo_fields(bits_a, bits_b, permutation)
    coded = [0] * REFERENCE_BITS
    coded += [field_bits[field][k] for k, field in bit_map(n, rate)]
    coded += [0] * (4 * beat_count(n, rate) - len(coded))
    return coded, start1, start2
