#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutate.py   One sign-off mutant applied to a copy of a unit
# ------------------------------------------------------------------
"""Write a copy of one RTL unit with exactly one sign-off mutant in it.

usage: mutate.py NUMBER OUTPUT

Every edit names the line it changes and the text that line must hold.
If the RTL has moved, the script stops with an error instead of
mutating the wrong line, so a stale mutant never passes as killed.
"""

import sys

SEARCH = 60

# number: (source, [(line, expected text, replacement lines)])
# A replacement of None deletes the line, KEEP only checks it.
KEEP = "keep"
MUTANTS = {
    # c1_valid loses its asynchronous reset and is clocked as a plain
    # flip-flop, as Yosys makes of an $adff without its reset.
    8: ("rtl/sic_combiner.sv", [
        (237, "c1_valid <= 1'b0;", None),
        (240, "c1_valid <= |dpcch_taken & ~clear;", None),
        (242, "end", ["    end",
                      "",
                      "    always_ff @(posedge clk) begin",
                      "        c1_valid <= |dpcch_taken & ~clear;",
                      "    end"]),
    ]),

    # read_count loses its asynchronous reset; clear and counting stay.
    10: ("rtl/sic_residual_out.sv", [
        (94, "read_count  <= '0;", None),
        (98, "read_count  <= '0;", None),
        (102, "read_count  <= read_count + 3'(read_wrap) - 3'(sent);", None),
        (107, "end", ["    end",
                      "",
                      "    always_ff @(posedge clk) begin",
                      "        if (clear) begin",
                      "            read_count <= '0;",
                      "        end else begin",
                      "            read_count <= read_count + 3'(read_wrap) - 3'(sent);",
                      "        end",
                      "    end"]),
    ]),

    # The start condition reads as 1 for pass_cancel alone.
    90: ("rtl/sic_scheduler.sv", [
        (630, "S_START: begin", ["                S_START: begin",
                                 "                    pass_cancel <= 1'b0;"]),
        (631, "if (!(|ret_valid) && !slot_load && !comb_busy) begin", KEEP),
        (634, "pass_cancel <= 1'b0;", None),
    ]),

    # history_valid[3] is read inverted.
    95: ("rtl/sic_residual_bank.sv", [
        (124, "history_hit[i] = history_valid[i] & (history_addr[i] == read_addr_2);",
         ["            history_hit[i] = (history_valid[i] ^ (i == HISTORY - 1)) "
          "& (history_addr[i] == read_addr_2);"]),
    ]),

    # The core clear no longer empties write_valid, which shifts on.
    108: ("rtl/sic_lane.sv", [
        (302, "end else if (clear) begin", KEEP),
        (304, "write_valid <= '0;", ["            write_valid[0] <= issuing & cancel & cancel_chip;",
                                     "            for (int s = 1; s < 4; s++) begin",
                                     "                write_valid[s] <= write_valid[s-1];",
                                     "            end"]),
    ]),
}

# Wrong changes of the same registers, which the checks must notice.
MUTANTS.update({
    # c1_valid set by the reset
    180: ("rtl/sic_combiner.sv", [
        (235, "if (!rst_n) begin", KEEP),
        (237, "c1_valid <= 1'b0;", ["            c1_valid <= 1'b1;"]),
    ]),

    # pass_cancel set by the reset
    190: ("rtl/sic_scheduler.sv", [
        (552, "if (!rst_n) begin", KEEP),
        (559, "pass_cancel          <= 1'b0;", ["            pass_cancel          <= 1'b1;"]),
    ]),
})


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py NUMBER OUTPUT")
    number = int(sys.argv[1])
    if number not in MUTANTS:
        sys.exit(f"mutate: no mutant {number}")
    source, edits = MUTANTS[number]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Lines added or removed above the mutant since the sign-off run
    # move all of its edits by the same amount, the nearest that fits.
    def fits(shift):
        return all(0 < line + shift <= len(lines) and lines[line + shift - 1].strip() == expected
                   for line, expected, _ in edits)

    shifts = [shift for distance in range(SEARCH + 1) for shift in sorted({distance, -distance}) if fits(shift)]
    if not shifts:
        line, expected, _ = edits[0]
        sys.exit(f"mutate: {source} has no '{expected}' within {SEARCH} lines of line {line}")
    shift = shifts[0]

    # Edits go from the bottom up, so earlier line numbers stay valid.
    for line, expected, replacement in sorted(edits, reverse=True):
        line += shift
        if replacement != KEEP:
            lines[line - 1:line] = [] if replacement is None else replacement

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutant {number}: {sys.argv[2]} from {source}, lines moved by {shift}")


if __name__ == "__main__":
    main()
