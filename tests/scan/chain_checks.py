#!/usr/bin/env python3
import argparse
import pathlib

parser = argparse.ArgumentParser(description="Turn a scan chain description into checks for the shift testbench.")
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--count", type=int, default=16, help="number of chains expected")
args = parser.parse_args()


def fail(message):
    raise SystemExit(f"{args.chains}: {message}")


chains = {}
flops = []
for number, line in enumerate(args.chains.read_text().splitlines(), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain" and len(fields) == 6:
        index, scan_in, scan_out, length, parity = fields[1:]
        chains[int(index)] = (scan_in, scan_out, int(length), int(parity))
    elif fields[0] == "flop" and len(fields) == 5:
        flops.append((int(fields[1]), int(fields[2]), fields[3], int(fields[4])))
    else:
        fail(f"line {number} is neither a chain nor a flop")

# STRUCTURE
if sorted(chains) != list(range(args.count)):
    fail(f"chains {sorted(chains)} are not 0 to {args.count - 1}")
for index, (scan_in, scan_out, length, parity) in chains.items():
    positions = [flop[1] for flop in flops if flop[0] == index]
    if positions != list(range(1, length + 1)):
        fail(f"chain {index} does not list positions 1 to {length} in order")
    if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]" or parity not in (0, 1):
        fail(f"chain {index} has unexpected ports or parity")
names = [flop[2] for flop in flops]
if len(set(names)) != len(names):
    fail("a flop is listed twice")

# CHECKS
with args.output.open("w") as output:
    lengths = [chains[index][2] for index in range(args.count)]
    output.write(f"localparam int CHAIN_COUNT = {args.count};\n")
    output.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
    output.write(f"localparam int FLOP_COUNT = {len(flops)};\n\n")

    output.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for index in range(args.count):
        output.write(f"    {index}: return {chains[index][2]};\n")
    output.write("    default: return 0;\n  endcase\nendfunction\n\n")

    output.write("function automatic logic chain_parity(input int chain);\n  case (chain)\n")
    for index in range(args.count):
        output.write(f"    {index}: return 1'b{chains[index][3]};\n")
    output.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")

    output.write("task automatic check_flops(input int edges);\n")
    for chain, position, name, parity in flops:
        output.write(f"  check_flop({chain}, {position}, 1'b{parity}, edges, \"{name}\", dut.\\{name} .QN);\n")
    output.write("endtask\n")
