#!/usr/bin/env python3
# Scan shift trace check

import sys

CHAIN_COUNT = 16


def fail(reason):
    print(f"SCAN FAIL {reason}")
    sys.exit(1)


# Read the chain lengths and clocks
chains_file, trace_file = sys.argv[1:3]
window = int(sys.argv[3])
lengths = {}
clocks = {}
with open(chains_file) as chains:
    for line in chains:
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "chain":
            continue
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
        clocks[chain] = fields[2]
if sorted(lengths) != list(range(CHAIN_COUNT)):
    fail(f"{len(lengths)} chains in {chains_file}, expected {CHAIN_COUNT}")

# Split the trace into one bit string per port bit, chain 0 in the last column
with open(trace_file) as trace:
    rows = [line.split() for line in trace if line.strip()]
cycles = len(rows)
if cycles < max(lengths.values()) + window:
    fail(f"trace holds {cycles} cycles, fewer than the longest chain plus {window}")
driven = ["".join(row[0][-1 - chain] for row in rows) for chain in range(CHAIN_COUNT)]
observed = ["".join(row[1][-1 - chain] for row in rows) for chain in range(CHAIN_COUNT)]

# Find the delay and polarity at which scan_out repeats scan_in
invert = str.maketrans("01", "10")
failed = 0
for chain in range(CHAIN_COUNT):
    length = lengths[chain]
    inverting = length % 2 == 1
    bits_in = driven[chain]
    bits_out = observed[chain]
    unknown = sum(bit not in "01" for bit in bits_out[length:])
    match = "none"
    for delay in range(cycles - window + 1):
        tail = bits_out[delay:]
        if tail == bits_in[:cycles - delay]:
            match = f"{delay} (true)"
            break
        if tail == bits_in[:cycles - delay].translate(invert):
            match = f"{delay} (inverting)"
            break
    expected = f"{length} ({'inverting' if inverting else 'true'})"
    result = "pass" if match == expected and unknown == 0 else "FAIL"
    if result != "pass":
        failed += 1
    print(f"scan_check: chain {chain:2} {clocks[chain]:7} length {expected:16} observed {match:16} "
          f"unknown {unknown:4}  {result}")

if failed:
    fail(f"{failed} of {CHAIN_COUNT} chains")
print(f"SCAN PASS {CHAIN_COUNT} chains")
