#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# decoder_images.py
# Decoder pass images for synthetic extrinsic inputs
# ------------------------------------------------------------------------------

# The bursts of the channel cases keep the extrinsics moderate. These inputs
# reach the corners instead: all-zero extrinsics (every decision a tie),
# uniform bytes over the full range, saturated values of random sign, and a
# codeword at full confidence, whose metric spreads saturate the stored
# distances. The images follow the layout of model/dump_passes.py.

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from coding import interleaver, is_permutation, turbo_fields  # noqa: E402
from decoder import decoder_pass  # noqa: E402
from dump_passes import write_image, write_wraps  # noqa: E402
from receiver import DEPTH, readout  # noqa: E402

# Name: (N, P0..P3, iterations, extrinsic source, seed)
CASES = {
    "ties": (48, (11, 24, 0, 24), 2, "zero", 1),
    "uniform": (512, (369, 98, 400, 310), 3, "uniform", 2),
    "saturated": (200, (183, 11, 151, 34), 2, "saturated", 3),
    "smallest": (8, None, 3, "uniform", 4),
    "codeword": (512, (369, 98, 400, 310), 2, "codeword", 5),
}


def smallest_parameters(n):
    for p0 in range(1, n, 2):
        for p1 in range(n):
            for p2 in range(n):
                for p3 in range(n):
                    if is_permutation(interleaver(n, p0, p1, p2, p3)):
                        return p0, p1, p2, p3
    raise ValueError("no interleaver for N=%d" % n)


def codeword_image(n, parameters, rng):
    """Rate 1/2 codeword as DEX words, +100 for a one and -100 for a zero"""
    bits_a = [rng.randrange(2) for _ in range(n)]
    bits_b = [rng.randrange(2) for _ in range(n)]
    fields, _, _ = turbo_fields(bits_a, bits_b, interleaver(n, *parameters))
    words = []
    for k in range(n):
        word = 0
        for field in range(4):
            word |= (100 if fields[field][k] else 156) << (8 * field)
        words.append(word)
    return words + [0] * (DEPTH - n)


def extrinsic_word(source, rng):
    if source == "zero":
        return 0
    if source == "uniform":
        return rng.getrandbits(32)
    word = 0
    for field in range(4):
        word |= rng.choice([0x7F, 0x80, 0x81]) << (8 * field)
    return word


def generate(name, directory):
    n, parameters, iterations, source, seed = CASES[name]
    if parameters is None:
        parameters = smallest_parameters(n)
    p0, p1, p2, p3 = parameters
    rng = random.Random(seed)
    config = {"n": n, "p0": p0, "p1": p1, "p2": p2, "p3": p3, "words": (n + 15) // 16}
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        for key in ("n", "p0", "p1", "p2", "p3"):
            handle.write("%-13s %d\n" % (key, config[key]))
        handle.write("%-13s %d\n" % ("iter", iterations))

    xdi = [0] * DEPTH
    xdd = [0] * DEPTH
    fmc = [0] * DEPTH
    wraps = {2: [[0] * 8, [0] * 8], 1: [[0] * 8, [0] * 8]}
    for iteration in range(1, iterations + 1):
        if source == "codeword":
            dex = codeword_image(n, parameters, rng)
        else:
            dex = [extrinsic_word(source, rng) if k < n else 0 for k in range(DEPTH)]
        before = os.path.join(directory, "pass%02d_" % (2 * iteration - 2))
        write_image(before + "dex.hex", dex, 8)
        write_image(before + "xdi.hex", xdi, 8)
        write_image(before + "xdd.hex", xdd, 8)
        decoder_pass(dex, xdi, xdd, config, wraps, iteration == 1, iteration == iterations, fmc)
        after = os.path.join(directory, "pass%02d_" % (2 * iteration - 1))
        write_image(after + "xdi.hex", xdi, 8)
        write_image(after + "xdd.hex", xdd, 8)
        write_image(after + "fmc.hex", fmc, 16)
        write_wraps(after + "wrap.txt", wraps)

    with open(os.path.join(directory, "out.hex"), "w") as handle:
        for w, word in enumerate(readout(xdd, config)):
            handle.write("%010X\n" % (((1 if w == 0 else 0) << 32) | word))


def main():
    parser = argparse.ArgumentParser(description="Decoder pass images for synthetic inputs")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True, help="output directory")
    arguments = parser.parse_args()
    generate(arguments.case, arguments.out)


if __name__ == "__main__":
    main()
