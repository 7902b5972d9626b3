# ------------------------------------------------------------------
# scan_chains.py   Chain lengths for the scan shift testbench
# ------------------------------------------------------------------
# Usage: scan_chains.py REPORT OUTPUT.hex
# Writes one length a line in hex, chain 0 first, for $readmemh. Any
# line of the report that does not parse, a missing chain or a chain on
# the wrong clock stops the run.

import re
import sys

CLOCKS = ["clk_core"] * 8 + ["clk_fe", "tck"]

LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+first\s+\S+\s+last\s+\S+")


def fail(text):
    sys.exit(f"FAIL {text}")


if len(sys.argv) != 3:
    fail("usage: scan_chains.py REPORT OUTPUT.hex")
report, output = sys.argv[1:]

try:
    lines = open(report).read().splitlines()
except OSError as error:
    fail(f"{report}: {error.strerror}")

chains = {}
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    match = LINE.fullmatch(line.strip())
    if not match:
        fail(f"{report} line {number} does not parse: {line}")
    index, clock, length = int(match[1]), match[2], int(match[3])
    if index in chains:
        fail(f"{report} line {number}: chain {index} is listed twice")
    chains[index] = (clock, length)

if sorted(chains) != list(range(len(CLOCKS))):
    fail(f"{report} lists chains {sorted(chains)}, expected 0 to {len(CLOCKS) - 1}")

for index, clock in enumerate(CLOCKS):
    if chains[index][0] != clock:
        fail(f"chain {index} is on {chains[index][0]}, expected {clock}")
    if chains[index][1] < 1:
        fail(f"chain {index} has no flops")

with open(output, "w") as file:
    for index in range(len(CLOCKS)):
        clock, length = chains[index]
        file.write(f"{length:04x}  // chain {index} {clock}\n")

total = sum(length for _, length in chains.values())
print(f"scan chains: {len(chains)} chains, {total} flops, "
      f"lengths {' '.join(str(chains[index][1]) for index in range(len(CLOCKS)))}")
