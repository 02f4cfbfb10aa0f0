#!/usr/bin/env python3
import argparse
import random
import re
import sys

BINS = 2048


def main():
    parser = argparse.ArgumentParser(description="write a copy of mudet_ltf_table with random signs")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # the table literal must appear exactly once, so that no other constant is touched
    pattern = re.compile(r"(localparam\s+logic\s+\[2047:0\]\s+SIGNS\s*=\s*2048'h)([0-9a-fA-F_]+)(\s*;)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit("error: expected one 2048-bit SIGNS literal in %s, found %d" % (arguments.source, len(matches)))

    signs = random.Random(arguments.seed).getrandbits(BINS)
    text = pattern.sub(lambda match: match.group(1) + "%0512x" % signs + match.group(3), text)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("seed %d: %d of %d signs negative" % (arguments.seed, bin(signs).count("1"), BINS))


if __name__ == "__main__":
    main()
