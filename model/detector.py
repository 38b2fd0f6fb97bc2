# ------------------------------------------------------------------------------
# detector.py
# Phase-trellis max-log APP detector, bit-exact
# ------------------------------------------------------------------------------

from coding import FIELD_Y2, REFERENCE_BITS, bit_map

CORRELATION = {
    8: ([16, 11, 0, -11, -16, -11, 0, 11], [0, 11, 16, 11, 0, -11, -16, -11]),
    4: ([16, 0, -16, 0], [0, 16, 0, -16]),
}

# Gray map of symbol d to bits b0, b1
BIT0 = [0, 0, 1, 1]
BIT1 = [0, 1, 1, 0]


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def correlations(i, q, states):
    """Correlation per state, relative to the best state and floored at -62"""
    cosine, sine = CORRELATION[states]
    raw = [(i * cosine[s] + q * sine[s]) >> 5 for s in range(states)]
    top = max(raw)
    return [max(r - top, -62) for r in raw]


def edge_metrics(prior0, prior1, penalty, states):
    """Normalized edge metric per state offset, and the symbol priors"""
    quarter = states // 4
    prior = [BIT0[d] * prior0 + BIT1[d] * prior1 for d in range(4)]
    edge = [None] * states
    for d in range(4):
        for delta in (-1, 0, 1):
            offset = (quarter * d + delta) % states
            metric = prior[d] - penalty * abs(delta)
            if edge[offset] is None or metric > edge[offset]:
                edge[offset] = metric
    top = max(edge)
    return [max(e - top, -63) for e in edge], prior


def forward_step(alpha, corr, edge, states):
    return [corr[t] + max(alpha[s] + edge[(t - s) % states] for s in range(states))
            for t in range(states)]


def backward_step(beta, corr, edge, states):
    metric = [beta[t] + corr[t] for t in range(states)]
    return [max(metric[t] + edge[(t - s) % states] for t in range(states))
            for s in range(states)]


def symbol_output(alpha, beta, corr, prior, prior0, prior1, penalty, states):
    quarter = states // 4
    walk = [max(alpha[u], alpha[(u - 1) % states] - penalty, alpha[(u + 1) % states] - penalty)
            for u in range(states)]
    tail = [corr[t] + beta[t] for t in range(states)]
    metric = [prior[d] + max(walk[(t - quarter * d) % states] + tail[t] for t in range(states))
              for d in range(4)]
    app0 = max(metric[2], metric[3]) - max(metric[0], metric[1])
    app1 = max(metric[1], metric[2]) - max(metric[0], metric[3])
    return clamp(app0 - prior0, -127, 127), clamp(app1 - prior1, -127, 127)


def normalize(vector):
    return [v - vector[0] for v in vector]


def symbol_iq(sym_words, n):
    word = sym_words[n >> 1]
    shift = 16 * (n & 1)
    return to_signed8(word >> shift), to_signed8(word >> (shift + 8))


# ------------------------------------------------------------------------------
# Detector pass
# ------------------------------------------------------------------------------

def detector_pass(sym_words, xdd, config, states, first_iteration, dex, fmd):
    """One pass over a burst: writes dex and fmd in place, returns statistics"""
    n = config["n"]
    beats = config["beats"]
    penalty = config["pen"]
    symbols = 2 * beats
    positions = bit_map(n, config["rate"])

    # Priors per line bit, 0 for the reference and the padding
    priors = []
    for t in range(2 * symbols):
        coded = t - REFERENCE_BITS
        if first_iteration or coded < 0 or coded >= len(positions):
            priors.append(0)
        else:
            k, field = positions[coded]
            priors.append(clamp(to_signed8(xdd[k] >> (8 * field)), -63, 63))

    # Per-symbol inputs
    corr = []
    edges = []
    symbol_priors = []
    for s in range(symbols):
        i, q = symbol_iq(sym_words, s)
        corr.append(correlations(i, q, states))
        edge, prior = edge_metrics(priors[2 * s], priors[2 * s + 1], penalty, states)
        edges.append(edge)
        symbol_priors.append(prior)

    # Forward recursion, FMD written before each beat
    spread = 0
    alpha = [0] * states
    for m in range(beats):
        stored = normalize(alpha)
        assert all(-125 <= v <= 125 for v in stored), "FMD range"
        fmd[m] = sum((v & 0xFF) << (8 * s) for s, v in enumerate(stored))
        for s in (2 * m, 2 * m + 1):
            alpha = forward_step(alpha, corr[s], edges[s], states)
            spread = max(spread, max(alpha) - min(alpha))

    # Backward recursion, two symbols per beat from the stored metrics
    extrinsic = [0] * (2 * symbols)
    beta = [0] * states
    for m in range(beats - 1, -1, -1):
        word = fmd[m]
        stored = [to_signed8(word >> (8 * s)) for s in range(states)]
        even = 2 * m
        odd = even + 1
        alpha_even = forward_step(stored, corr[even], edges[even], states)

        extrinsic[2 * odd], extrinsic[2 * odd + 1] = symbol_output(
            alpha_even, beta, corr[odd], symbol_priors[odd],
            priors[2 * odd], priors[2 * odd + 1], penalty, states)
        beta = backward_step(beta, corr[odd], edges[odd], states)
        assert max(beta) - min(beta) <= 63, "beta spread"

        extrinsic[2 * even], extrinsic[2 * even + 1] = symbol_output(
            stored, beta, corr[even], symbol_priors[even],
            priors[2 * even], priors[2 * even + 1], penalty, states)
        beta = backward_step(beta, corr[even], edges[even], states)
        assert max(beta) - min(beta) <= 63, "beta spread"

    # DEX words, punctured fields zero
    fields = [[0, 0, 0, 0] for _ in range(n)]
    for t, (k, field) in enumerate(positions):
        fields[k][field] = extrinsic[t + REFERENCE_BITS]
    for k in range(n):
        dex[k] = sum((fields[k][f] & 0xFF) << (8 * f) for f in range(FIELD_Y2 + 1))
    return {"alpha_spread": spread}
