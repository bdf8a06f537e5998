#!/usr/bin/env python3
import argparse
import pathlib

parser = argparse.ArgumentParser(description="Copy a scan chain description with two neighbouring flops swapped.")
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--chain", default="3")
parser.add_argument("--position", type=int, default=200)
args = parser.parse_args()

lines = args.chains.read_text().splitlines()
rows = {}
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 5 and fields[0] == "flop" and fields[1] == args.chain:
        rows[int(fields[2])] = number
first, second = rows[args.position], rows[args.position + 1]

# Names change places, positions and parities stay
first_fields, second_fields = lines[first].split(), lines[second].split()
first_fields[3], second_fields[3] = second_fields[3], first_fields[3]
lines[first], lines[second] = " ".join(first_fields), " ".join(second_fields)
args.output.write_text("\n".join(lines) + "\n")
print(f"swapped {second_fields[3]} and {first_fields[3]} in chain {args.chain}")
