#!/usr/bin/env python3
# ------------------------------------------------------------------
# miter.py   Start and register constraints of a flattened miter
# ------------------------------------------------------------------
"""Add the start and correspondence properties to a flattened miter.

usage: miter.py FLAT.v OUT.v [CONSTRAINTS.sv]

FLAT.v is the miter of a unit (gold) and its mutant (gate), flattened
and written as Verilog. Every register of gold is paired by name with
the register of gate:

  - both copies start in reset, and registers without a reset start
    from one state in both copies, whatever it is;
  - the pair is asserted equal in every later step, which makes the
    proof inductive when the mutant never changes the next state.

CONSTRAINTS.sv holds lines for the miter module: invariants of gold,
assumptions that the block guarantees, and the names of registers that
may differ (one "// differ NAME" line each), whose equality it then
asserts under the condition that it gives ("// differ NAME if EXPR").
"""

import re
import sys

REG = re.compile(r"^\s*reg\s+(?:\[[^\]]+\]\s+)?\\gold\.(\S+)\s*;")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: miter.py FLAT.v OUT.v [CONSTRAINTS.sv]")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    extra = []
    differ = {}
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            for line in handle:
                match = re.match(r"^\s*//\s*differ\s+(\S+)(?:\s+if\s+(.+))?$", line)
                if match:
                    differ[match.group(1)] = match.group(2)
                else:
                    extra.append(line.rstrip("\n"))

    names = []
    for line in text.split("\n"):
        match = REG.match(line)
        if match:
            names.append(match.group(1))

    # Registers with an asynchronous reset show their reset value in the
    # first step, whatever they hold; the others start as they are.
    reset = set()
    header = ""
    for line in text.split("\n"):
        if line.strip().startswith("always"):
            header = line
        found = re.search(r"\\(gold|gate)\.(\S+)\s*<=", line)
        if found and "negedge in_rst_n" in header:
            reset.add(found.group(1) + "." + found.group(2))
    gate = set(re.findall(r"\\gate\.(\S+)", text))
    missing = [name for name in names if name not in gate]
    if not names or missing:
        sys.exit(f"miter: {len(names)} gold registers, unpaired: {missing[:5]}")
    unknown = [name for name in differ if name not in names]
    if unknown:
        sys.exit(f"miter: no register named {unknown[0]}")

    lines = ["", "  // Start in reset, from one state for both copies",
             "  always @* if ($initstate) assume (!in_rst_n);"]
    for name in names:
        if f"gold.{name}" not in reset and f"gate.{name}" not in reset:
            lines.append(f"  always @* if ($initstate) assume (\\gold.{name} == \\gate.{name} );")

    lines += ["", "  // Register correspondence"]
    for name in names:
        if name in differ:
            if differ[name]:
                lines.append(f"  always @* if ({differ[name]}) assert (\\gold.{name} == \\gate.{name} );")
        else:
            lines.append(f"  always @* assert (\\gold.{name} == \\gate.{name} );")

    lines += ["", "  // Invariants and block guarantees"] + extra + [""]

    # The miter module is the last one written.
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("miter: no endmodule")
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\nendmodule\n")
    print(f"miter: {len(names)} register pairs, {len(reset)} registers with a reset, {len(differ)} allowed to differ, "
          f"{len(extra)} lines of constraints")


if __name__ == "__main__":
    main()
