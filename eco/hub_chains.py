#!/usr/bin/env python3
# Top's chain list with the ECO bank's chain lengths

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: hub_chains.py TOP_CHAINS BANK_CHAINS OUT")
top_path, bank_path, out_path = sys.argv[1:]

# Read the bank's chain lengths
bank_lengths = {}
with open(bank_path) as handle:
    for line in handle:
        match = re.match(r"chain (\d+) \S+ \S+ \S+ (\d+)$", line.strip())
        if match:
            bank_lengths[int(match.group(1))] = int(match.group(2))
if not bank_lengths:
    sys.exit("hub_chains: no chains in %s" % bank_path)

# Renew each block entry and its chain's total
# The top's list records the length of each bank chain that a top chain
# passes through. The ECO adds flops to the bank's chains alone, so only
# those lengths and the totals of the top's chains change.
with open(top_path) as handle:
    lines = handle.read().splitlines()
chains = []
for index, line in enumerate(lines):
    if line.startswith("chain "):
        chains.append([index, 0])
    match = re.match(r"block (\S+) (\d+) (\d+)$", line)
    if match:
        chain, length = int(match.group(2)), int(match.group(3))
        if chain not in bank_lengths:
            sys.exit("hub_chains: the bank has no chain %d" % chain)
        lines[index] = "block %s %d %d" % (match.group(1), chain, bank_lengths[chain])
        chains[-1][1] += bank_lengths[chain] - length
for index, growth in chains:
    fields = lines[index].split()
    fields[-1] = str(int(fields[-1]) + growth)
    lines[index] = " ".join(fields)
    print("hub_chains: %s" % lines[index])
with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
