#!/usr/bin/env python3
"""Prints the model's intermediate values for one group of a test vector set."""

import argparse
import pathlib
import signal
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors
import iqr_model as model

ENTRY_WIDTH = 18
PROJECTION_WIDTH = 24
PARAMETER_WIDTH = 18


def number(value, width):
    digits = (width + 3) // 4
    return f"{model.to_unsigned(value, width):0{digits}x} {value:>8}"


def pair(entry, width):
    return f"re {number(entry[0], width)}  im {number(entry[1], width)}"


def print_factor(factor):
    for j in range(model.USERS):
        for k in range(model.USERS):
            print(f"  F[{j:2}][{k:2}]  {pair(factor[j][k], ENTRY_WIDTH)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", help="folder under tests/cases (workload, first_node, extreme) or a path")
    parser.add_argument("group", type=int)
    parser.add_argument("--noise-variance", type=int, default=model.NOISE_VARIANCE_MAX,
                        help="NOISE_VARIANCE of a set without factor_in.hex (default 65536)")
    parser.add_argument("--row", type=int, action="append",
                        help="print only this row (0 to 7); can be repeated")
    arguments = parser.parse_args()

    # quiet exit when the output is piped into head or less
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    folder = pathlib.Path(arguments.set)
    if not folder.is_dir():
        folder = gen_vectors.DEFAULT_OUTPUT / arguments.set
    group = arguments.group
    row_words = gen_vectors.group_words(gen_vectors.read_hex(folder / "rows.hex"), model.WORDS_PER_ROWS, group)
    if len(row_words) != model.WORDS_PER_ROWS:
        sys.exit(f"{folder / 'rows.hex'} has no group {group}")

    # incoming factor
    factor_in = folder / "factor_in.hex"
    if factor_in.exists():
        factor_words = gen_vectors.group_words(gen_vectors.read_hex(factor_in), model.WORDS_PER_FACTOR, group)
        factor_link = model.words_to_factor(factor_words)
        expected_file = folder / "factor_out.hex"
        print(f"{folder.name} group {group}, chain mode")
    else:
        factor_link = model.seed_factor_link(arguments.noise_variance)
        expected_file = folder / f"out_nv{arguments.noise_variance}.hex"
        print(f"{folder.name} group {group}, first node, NOISE_VARIANCE {arguments.noise_variance}, "
              f"seed {number(factor_link[0][0][0], 16)}")
    factor = [[model.link_to_internal(entry) for entry in row] for row in factor_link]
    shown = set(arguments.row) if arguments.row else set(range(model.ROWS_PER_GROUP))
    if 0 in shown:
        print("factor after load (Q6.12)")
        print_factor(factor)

    # rows
    for r, row in enumerate(model.words_to_rows(row_words)):
        projection, cosines, sines = model.fold_row(factor, row)
        if r not in shown:
            continue
        print(f"row {r}")
        for k in range(model.USERS):
            print(f"  h[{k:2}]     {pair(row[k], 16)}")
        for j in range(model.USERS):
            print(f"  b[{j:2}]     {pair(projection[j], PROJECTION_WIDTH)}")
        for j in range(model.USERS):
            print(f"  c[{j:2}]     {number(cosines[j], PARAMETER_WIDTH)}"
                  f"  s re {number(sines[j][0], PARAMETER_WIDTH)}  im {number(sines[j][1], PARAMETER_WIDTH)}")
        print(f"factor after row {r} (Q6.12)")
        print_factor(factor)

    # chain-out words
    words = model.factor_to_words([[model.internal_to_link(entry) for entry in row] for row in factor])
    print("chain-out words")
    for index, word in enumerate(words):
        print(f"  {index:2}  {word:032x}")
    if expected_file.exists():
        expected = gen_vectors.group_words(gen_vectors.read_hex(expected_file), model.WORDS_PER_FACTOR, group)
        mismatches = [index for index in range(len(words)) if words[index] != expected[index]]
        verdict = "matches" if not mismatches else f"differs in words {mismatches} from"
        print(f"{verdict} {expected_file.name}")
        if mismatches:
            sys.exit(1)


if __name__ == "__main__":
    main()
