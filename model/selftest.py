#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py
# Checks of the model against known results
# ------------------------------------------------------------------------------

import contextlib
import filecmp
import io
import itertools
import multiprocessing
import os
import random
import sys
import tempfile

from channel import transmit
from coding import (NEXT_STATE, REFERENCE_BITS, bit_map, circulation_state, interleaver,
                    is_permutation, run_encoder, turbo_encode)
from decoder import branch_metrics, decoder_pass, half_iteration
from detector import clamp, correlations, detector_pass, edge_metrics, to_signed8
import gen_cases
from gen_cases import CASES, INTERLEAVER, PENALTY
from receiver import DEPTH, check_permutation, decode_burst, info_words, make_config
from stream import CODE_NAMES, parse_stream, read_beats, status_word

failures = []


def check(name, condition):
    print("%-68s %s" % (name, "pass" if condition else "FAIL"))
    if not condition:
        failures.append(name)


def random_bits(rng, n):
    return [rng.randrange(2) for _ in range(n)]


def bit_errors(words, reference):
    return sum(bin(x ^ y).count("1") for x, y in zip(words, reference))


# ------------------------------------------------------------------------------
# Code
# ------------------------------------------------------------------------------

rng = random.Random(0x5E1F)

predecessors = all(sorted(NEXT_STATE[s][u] for s in range(8)) == list(range(8)) for u in range(4))
check("every state has one predecessor per couple value", predecessors)

circular = True
for n in (8, 12, 16, 48, 100, 200, 512):
    couples = list(zip(random_bits(rng, n), random_bits(rng, n)))
    start = circulation_state(couples)
    circular &= run_encoder(start, couples)[0] == start
check("circulation state closes the trellis (7 lengths)", circular)

try:
    circulation_state([(1, 0)] * 28)
    unique_failed = False
except ValueError:
    unique_failed = True
check("no circulation state accepted for N = 28", unique_failed)

check("interleaver N=48 P=11,24,0,24 gives 1, 12, 23, 34",
      interleaver(48, 11, 24, 0, 24)[:4] == [1, 12, 23, 34])
check("interleaver table is a true permutation for every N",
      all(is_permutation(interleaver(n, *p)) for n, p in INTERLEAVER.items()))
check("P1 = 2 with N=48 is rejected as no permutation",
      not is_permutation(interleaver(48, 11, 2, 0, 24)))


# ------------------------------------------------------------------------------
# Detector and decoder signs
# ------------------------------------------------------------------------------

config = make_config(64, 0, 1, PENALTY, 1, *INTERLEAVER[64])
permutation = check_permutation(config)
bits_a = random_bits(rng, 64)
bits_b = random_bits(rng, 64)
coded, _, _ = turbo_encode(bits_a, bits_b, 0, permutation)
words = transmit(coded, 40, 0.0, 0.0, rng)
dex = [0] * DEPTH
fmd = [0] * DEPTH
detector_pass(words + [0] * (DEPTH - len(words)), [0] * DEPTH, config, 8, True, dex, fmd)
positions = bit_map(64, 0)
wrong = 0
for t, (k, field) in enumerate(positions):
    value = to_signed8(dex[k] >> (8 * field))
    wrong += (value > 0) != bool(coded[t + REFERENCE_BITS])
check("noiseless detector extrinsic signs match the coded bits", wrong == 0)

dex = [0] * DEPTH
for t, (k, field) in enumerate(positions):
    dex[k] |= ((40 if coded[t + REFERENCE_BITS] else -40) & 0xFF) << (8 * field)
xdd = [0] * DEPTH
wraps = {2: None, 1: None}
decoder_pass(dex, [0] * DEPTH, xdd, config, wraps, True, True, [0] * DEPTH)
check("decoder with clean channel LLRs returns the information",
      bit_errors(xdd[:4], info_words(bits_a, bits_b)) == 0)


# ------------------------------------------------------------------------------
# Recursions against path enumeration
# ------------------------------------------------------------------------------

def detector_by_paths(samples, priors, penalty, states):
    """Extrinsics of every coded bit by enumeration of all state paths"""
    symbols = len(samples)
    quarter = states // 4
    corr = [correlations(i, q, states) for i, q in samples]
    edges = [edge_metrics(priors[2 * n], priors[2 * n + 1], penalty, states)
             for n in range(symbols)]
    best = [[None] * 4 for _ in range(symbols)]
    for path in itertools.product(range(states), repeat=symbols + 1):
        terms = [corr[n][path[n + 1]] + edges[n][0][(path[n + 1] - path[n]) % states]
                 for n in range(symbols)]
        base = sum(terms)
        for n in range(symbols):
            offset = (path[n + 1] - path[n]) % states
            for d in range(4):
                for delta in (-1, 0, 1):
                    if (quarter * d + delta) % states != offset:
                        continue
                    metric = (base - terms[n] + corr[n][path[n + 1]] + edges[n][1][d]
                              - penalty * abs(delta))
                    if best[n][d] is None or metric > best[n][d]:
                        best[n][d] = metric
    extrinsic = []
    for n in range(symbols):
        m = best[n]
        extrinsic.append(clamp(max(m[2], m[3]) - max(m[0], m[1]) - priors[2 * n], -127, 127))
        extrinsic.append(clamp(max(m[1], m[2]) - max(m[0], m[3]) - priors[2 * n + 1], -127, 127))
    return extrinsic


matches = True
for states in (4, 8):
    for trial in range(3):
        samples = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(4)]
        fields = [rng.randrange(-63, 64) for _ in range(8)]
        sym_words = [(samples[0][0] & 0xFF) | ((samples[0][1] & 0xFF) << 8)
                     | ((samples[1][0] & 0xFF) << 16) | ((samples[1][1] & 0xFF) << 24),
                     (samples[2][0] & 0xFF) | ((samples[2][1] & 0xFF) << 8)
                     | ((samples[3][0] & 0xFF) << 16) | ((samples[3][1] & 0xFF) << 24)]
        xdd = [sum((fields[4 * k + f] & 0xFF) << (8 * f) for f in range(4)) for k in range(2)]
        config = {"n": 2, "beats": 2, "pen": rng.randrange(0, 64), "rate": 0}
        dex = [0, 0]
        detector_pass(sym_words, xdd, config, states, False, dex, [0, 0])

        # Line bits: the reference symbol, then the six coded bits of two couples
        positions = bit_map(2, 0)
        priors = [0] * REFERENCE_BITS + [fields[4 * k + f] for k, f in positions]
        reference = detector_by_paths(samples, priors, config["pen"], states)
        model = [to_signed8(dex[k] >> (8 * f)) for k, f in positions]
        matches &= model == reference[REFERENCE_BITS:]
check("detector extrinsics equal path enumeration (4 and 8 states)", matches)


def siso_by_paths(gammas):
    """APP per step and couple value over every start state and input sequence"""
    count = len(gammas)
    app = [[None] * 4 for _ in range(count)]
    for start in range(8):
        for inputs in itertools.product(range(4), repeat=count):
            state = start
            metric = 0
            for j, u in enumerate(inputs):
                metric += gammas[j][state][u]
                state = NEXT_STATE[state][u]
            for j, u in enumerate(inputs):
                if app[j][u] is None or metric > app[j][u]:
                    app[j][u] = metric
    return app


matches = True
for trial in range(3):
    steps = [(rng.randrange(-63, 64), rng.randrange(-63, 64), rng.randrange(-63, 64),
              [0] + [rng.randrange(-63, 64) for _ in range(3)]) for _ in range(5)]
    gammas = [branch_metrics(prior, la, lb, ly) for la, lb, ly, prior in steps]
    statistics = {"alpha_spread": 0, "beta_spread": 0}
    outputs = half_iteration(steps, [[0] * 8, [0] * 8], [0] * 5, statistics)
    reference = siso_by_paths(gammas)
    for j in range(5):
        app = outputs[j][0]
        matches &= [a - app[0] for a in app] == [r - reference[j][0] for r in reference[j]]
check("SISO APP differences equal path enumeration (5 steps)", matches)


# ------------------------------------------------------------------------------
# Round trip at high SNR
# ------------------------------------------------------------------------------

for states in (8, 4):
    config = make_config(512, 0, 6, PENALTY, 2, *INTERLEAVER[512])
    permutation = check_permutation(config)
    bits_a = random_bits(rng, 512)
    bits_b = random_bits(rng, 512)
    coded, _, _ = turbo_encode(bits_a, bits_b, 0, permutation)
    words = transmit(coded, 40, 4.0, 0.01, rng, carrier=0.3)
    decoded, statistics = decode_burst(words, config, states)
    errors = bit_errors(decoded, info_words(bits_a, bits_b))
    check("N=512 rate 1/2 at sigma 4 decodes error-free, %d states (%d errors)" % (
        states, errors), errors == 0)
    check("N=512 rate 1/2 at sigma 4 has LOWCONF 0, %d states (%d)" % (
        states, statistics[-1]["low_confidence"]), statistics[-1]["low_confidence"] == 0)

# Pure noise leaves every decision margin small, so the count saturates
config = make_config(256, 0, 1, PENALTY, 3, *INTERLEAVER[256])
words = [rng.getrandbits(32) for _ in range(config["beats"])]
_, statistics = decode_burst(words, config, 8)
check("N=256 of random symbols saturates LOWCONF at 63 (%d)" % statistics[-1]["low_confidence"],
      statistics[-1]["low_confidence"] == 63)


# ------------------------------------------------------------------------------
# Streams and cases
# ------------------------------------------------------------------------------

check("status word D1, ITER 1, OK, N 48 is D1100030",
      status_word(0xD1, 1, 0, 48) == 0xD1100030)
check("status word D1, ITER 1, OK, LOWCONF 5, N 48 is D1101430",
      status_word(0xD1, 1, 0, 48, 5) == 0xD1101430)

expected_codes = ["OK", "SHORT", "OPEN", "OK", "LONG", "CFG", "PARAM", "PARAM", "CFG", "CFG",
                  "SHORT", "OK"]
codes = [CODE_NAMES[b.code] for b in parse_stream(CASES["malformed"]().beats)]
check("malformed case closes its bursts with the planned codes", codes == expected_codes)

case_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
with tempfile.TemporaryDirectory() as scratch:
    with multiprocessing.Pool(4) as pool, contextlib.redirect_stdout(io.StringIO()):
        for name in CASES:
            gen_cases.generate(name, pool, scratch)
    names = sorted(os.listdir(scratch))
    same = all(os.path.exists(os.path.join(case_directory, f))
               and filecmp.cmp(os.path.join(scratch, f), os.path.join(case_directory, f),
                               shallow=False)
               for f in names)
    check("tests/cases matches a fresh run of gen_cases.py (%d files)" % len(names), same)

    beats = read_beats(os.path.join(scratch, "workload.in.hex"))
    check("workload case file reads back as 10 bursts",
          len(parse_stream(beats)) == 10)

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all checks passed")
