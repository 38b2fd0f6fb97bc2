#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# walk.py
# Noiseless bursts under a slow random walk of the carrier phase
# ------------------------------------------------------------------------------

import argparse
import math
import multiprocessing
import random
import time

from channel import transmit
from coding import interleaver, is_permutation, turbo_encode
from gen_cases import AMPLITUDE, PENALTY
from receiver import check_permutation, decode_burst, info_words, make_config

SEED = 0x3A1C
SLOW_WALKS = "0.001,0.002,0.003,0.005"
FAST_WALKS = "0.01,0.02,0.03,0.04"


def random_config(rng, rate):
    """Random valid configuration: N, interleaver parameters and tag"""
    while True:
        n = 4 * rng.randrange(2, 129)
        if n % 7:
            break
    while True:
        p0 = 2 * rng.randrange(n // 2) + 1
        p1, p2, p3 = (rng.randrange(n) for _ in range(3))
        if is_permutation(interleaver(n, p0, p1, p2, p3)):
            break
    config = make_config(n, rate, 1, PENALTY, rng.randrange(256), p0, p1, p2, p3)
    assert "beats" in config, "invalid configuration"
    return config


def midpoint_offset(carrier, states):
    """Distance in degrees from the carrier phase to the nearest midpoint
    between two of the detector's phase states"""
    step = 2.0 * math.pi / states
    position = (carrier % step) / step
    return abs(position - 0.5) * 360.0 / states


def run_burst(job):
    walk, index, iterations, rate = job
    rng = random.Random(SEED + 1000000 * int(round(walk * 10000)) + index)
    config = random_config(rng, rate)
    n = config["n"]
    bits_a = [rng.randrange(2) for _ in range(n)]
    bits_b = [rng.randrange(2) for _ in range(n)]
    coded, _, _ = turbo_encode(bits_a, bits_b, rate, check_permutation(config))
    carrier = rng.uniform(0.0, 2.0 * math.pi)
    words = transmit(coded, AMPLITUDE, 0.0, walk, rng, carrier=carrier)
    reference = info_words(bits_a, bits_b)
    wrong = []
    for count in iterations:
        config["iter"] = count
        decoded = decode_burst(words, config)[0]
        wrong.append(sum(bin(x ^ y).count("1") for x, y in zip(decoded, reference)))
    return walk, index, n, carrier, wrong


def main():
    parser = argparse.ArgumentParser(description="Noiseless bursts under a phase walk")
    parser.add_argument("--slow", default=SLOW_WALKS, help="slow walks in rad per symbol")
    parser.add_argument("--fast", default=FAST_WALKS, help="fast walks in rad per symbol")
    parser.add_argument("--slow-bursts", type=int, default=15000, help="bursts per slow walk")
    parser.add_argument("--fast-bursts", type=int, default=15000, help="bursts per fast walk")
    parser.add_argument("--iterations", default="1,2,4,6", help="ITER values")
    parser.add_argument("--rate", type=int, default=0, help="RATE field")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    arguments = parser.parse_args()

    iterations = [int(i) for i in arguments.iterations.split(",")]
    walks = []
    for text, bursts in ((arguments.slow, arguments.slow_bursts),
                         (arguments.fast, arguments.fast_bursts)):
        walks += [(float(w), bursts) for w in text.split(",") if w]
    jobs = [(w, b, iterations, arguments.rate) for w, bursts in walks for b in range(bursts)]
    begin = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_burst, jobs, chunksize=8)

    print("RATE %d, PHASE_STATES 8, PEN %d, amplitude %d, no noise, N = 8 to 512 at random, "
          "seed 0x%X" % (arguments.rate, PENALTY, AMPLITUDE, SEED))
    print("bursts with a wrong information bit, of the bursts sent")
    print("%10s %8s" % ("walk", "bursts") + "".join("%10s" % ("ITER %d" % i) for i in iterations))
    for walk, bursts in walks:
        rows = [r for r in results if r[0] == walk]
        line = "%10.3f %8d" % (walk, len(rows))
        for column in range(len(iterations)):
            line += "%10d" % sum(1 for r in rows if r[4][column])
        print(line)
    print("wrong bursts: walk, burst, N, start phase (rad), degrees from the nearest midpoint "
          "between two phase states, wrong bits at each ITER")
    for walk, index, n, carrier, wrong in results:
        if any(wrong):
            print("%10.3f %6d %4d %8.4f %6.2f  %s" % (walk, index, n, carrier,
                                                     midpoint_offset(carrier, 8),
                                                     " ".join("%3d" % w for w in wrong)))
    print("run time %.0f s with %d processes" % (time.time() - begin, arguments.jobs))


if __name__ == "__main__":
    main()
