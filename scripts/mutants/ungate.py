#!/usr/bin/env python3
# ------------------------------------------------------------------
# ungate.py   Clock gates of a unit as enables, for the proofs
# ------------------------------------------------------------------
"""Rewrite the registers behind sic_clock_gate as enabled registers.

usage: ungate.py SOURCE OUTPUT

A latch gate opens its clock at an edge exactly when enable or
test_enable was high before it, so 'always_ff @(posedge GCLK) BODY'
becomes 'always_ff @(posedge CLK) if (ENABLE | TEST) BODY'. The proofs
then need one clock and no latches. Gold and mutant get the same
rewrite. A gate whose clock is used elsewhere, or left unused, stops
the script.
"""

import re
import sys

GATE = re.compile(r"sic_clock_gate\s+\w+\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ungate.py SOURCE OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    gates = []
    for match in GATE.finditer(text):
        pins = dict(PIN.findall(match.group(1)))
        gates.append((pins["clk"], pins["enable"], pins["test_enable"], pins["gclk"]))

    for clock, enable, test, gated in gates:
        # data_clk[p] with data_enable[p]: the index is carried over
        index = re.match(r"^(\w+)\[(\w+)\]$", gated)
        if index:
            name, variable = index.groups()
            pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + name + r"\[(\w+)\]\s*\)")

            def replace(found, enable=enable, variable=variable):
                picked = re.sub(r"\[" + variable + r"\]", "[" + found.group(1) + "]", enable)
                return f"always_ff @(posedge {clock}) if ({picked} | {test})"
        else:
            pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + re.escape(gated) + r"\s*\)")

            def replace(found, enable=enable):
                return f"always_ff @(posedge {clock}) if ({enable} | {test})"

        text, count = pattern.subn(replace, text)
        base = gated.split("[")[0]
        if count == 0:
            sys.exit(f"ungate: no register behind {gated}")
        uses = [line for line in text.split("\n")
                if re.search(r"\b" + base + r"\b", line) and "logic" not in line and ".gclk" not in line]
        if uses:
            sys.exit(f"ungate: {gated} is used outside the registers: {uses[0].strip()}")

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"ungate: {len(gates)} gates in {sys.argv[1]}")


if __name__ == "__main__":
    main()
