#!/usr/bin/env python3
"""Statistics of the layer RC check's split of each layer's nets.

Reads the table of each net's share of each layer that scripts/rc_layers.tcl
writes (layer_nets.csv) and reports, per layer, how far the capacitance per
length of two halves of the nets can differ by chance: the split by name that
the check makes, and the spread of random halves drawn with a fixed seed, so
that a run repeats exactly. It reports; it judges nothing. It fails on a
missing, empty or malformed table.
"""

import argparse
import csv
import random
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FIELDS = ["layer", "net", "length_um", "c_ff", "r_ohm", "parity", "side"]


def fail(message):
    print(f"RC split: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    nets = {}
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            fail(f"{path} does not start with the header {','.join(FIELDS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                fail(f"{path} line {number} has {len(row)} fields, not {len(FIELDS)}")
            layer, net, length, c, r, parity, side = row
            try:
                length, c, r = float(length), float(c), float(r)
            except ValueError:
                fail(f"{path} line {number} has a field that is no number")
            if length <= 0 or parity not in ("even", "odd"):
                fail(f"{path} line {number} has a length of {length} or a parity of '{parity}'")
            nets.setdefault(layer, []).append((net, length, c, r, parity))
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def per_length(rows, index):
    length = sum(row[1] for row in rows)
    return sum(row[index] for row in rows) / length


def layer_report(layer, rows, splits, bar, seed):
    mean_c = per_length(rows, 2)
    mean_r = per_length(rows, 3)
    total = sum(row[1] for row in rows)
    effective = total * total / sum(row[1] * row[1] for row in rows)
    weighted_sd = (sum(row[1] * (row[2] / row[1] - mean_c) ** 2 for row in rows) / total) ** 0.5
    even = [row for row in rows if row[4] == "even"]
    odd = [row for row in rows if row[4] == "odd"]
    if not even or not odd:
        fail(f"{layer} has no nets in one half of the split by name")
    by_name_c = 100.0 * (per_length(even, 2) - per_length(odd, 2)) / mean_c
    by_name_r = 100.0 * (per_length(even, 3) - per_length(odd, 3)) / mean_r

    # Random halves: each net goes to either half with equal odds
    generator = random.Random(f"{seed}:{layer}")
    spreads = []
    for _ in range(splits):
        sums = [[0.0, 0.0], [0.0, 0.0]]
        for row in rows:
            half = sums[generator.getrandbits(1)]
            half[0] += row[1]
            half[1] += row[2]
        if sums[0][0] == 0 or sums[1][0] == 0:
            continue
        spreads.append(100.0 * (sums[0][1] / sums[0][0] - sums[1][1] / sums[1][0]) / mean_c)
    if not spreads:
        fail(f"{layer} gave no random split with nets in both halves")
    sd = (sum(value * value for value in spreads) / len(spreads)) ** 0.5
    beyond = 100.0 * sum(abs(value) > bar for value in spreads) / len(spreads)
    print(f"RC split: {layer} {len(rows)} nets ({effective:.0f} effective), {total:.0f} um, "
          f"C {mean_c:.4f} fF/um with a length-weighted spread of {100.0 * weighted_sd / mean_c:.1f}% between nets; "
          f"by name C {by_name_c:+.2f}% R {by_name_r:+.2f}%; random halves C sd {sd:.2f}%, "
          f"{beyond:.1f}% of {len(spreads)} beyond {bar:g}%")

    # The nets that move the split by name most: C beyond the layer's mean, signed by half
    pulls = sorted(((row[2] - mean_c * row[1]) * (1 if row[4] == "even" else -1), row) for row in rows)
    strongest = sorted(pulls, key=lambda item: -abs(item[0]))[:5]
    text = ", ".join(f"{row[0]} {row[1]:.1f} um at {row[2] / row[1]:.3f} fF/um ({row[4]}, {pull:+.2f} fF)"
                     for pull, row in strongest)
    print(f"RC split: {layer} strongest pulls on the split by name: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="layer_nets.csv written by scripts/rc_layers.tcl")
    parser.add_argument("--splits", type=int, default=1000, help="random halves per layer")
    parser.add_argument("--limit", type=float, required=True,
                        help="the check's LAYER_RC_LIMIT in percent; the split's bar is half of it, as in the check")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    nets = read_table(arguments.table)
    missing = [layer for layer in LAYERS if layer not in nets]
    if missing:
        fail(f"{arguments.table} has no nets on {', '.join(missing)}")
    for layer in LAYERS:
        layer_report(layer, nets[layer], arguments.splits, arguments.limit / 2.0, arguments.seed)


if __name__ == "__main__":
    main()
