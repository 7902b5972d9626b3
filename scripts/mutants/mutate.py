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
    # p_valid of lane 4 loses its asynchronous reset; it still follows
    # y_valid and the clear at every edge.
    2: ("rtl/sic_lane.sv", [
        (530, "always_ff @(posedge clk or negedge rst_n) begin", ["    always_ff @(posedge clk) begin"]),
        (531, "if (!rst_n) begin", None),
        (532, "p_valid <= 1'b0;", None),
        (533, "end else begin", None),
        (534, "p_valid <= y_valid & ~clear;", ["        p_valid <= y_valid & ~clear;"]),
        (535, "end", None),
        (536, "end", KEEP),
    ]),

    # read_count loses its asynchronous reset; clear and counting stay.
    9: ("rtl/sic_residual_out.sv", [
        (93, "always_ff @(posedge clk or negedge rst_n) begin", KEEP),
        (96, "read_count  <= '0;", None),
        (100, "read_count  <= '0;", None),
        (104, "read_count  <= read_count + 3'(read_wrap) - 3'(sent);", None),
        (109, "end", ["    end",
                      "",
                      "    always_ff @(posedge clk) begin",
                      "        if (clear) begin",
                      "            read_count <= '0;",
                      "        end else begin",
                      "            read_count <= read_count + 3'(read_wrap) - 3'(sent);",
                      "        end",
                      "    end"]),
    ]),

    # Bit 0 of the next sf_mask is 1 at every edge, whether a job starts
    # or the mask holds.
    21: ("rtl/sic_lane.sv", [
        (269, "if (job_start) begin", KEEP),
        (276, "sf_mask  <= start_mask;", KEEP),
        (297, "end", ["        end",
                      "        sf_mask[0] <= 1'b1;"]),
        (298, "end", KEEP),
    ]),

    # history_valid[3] is read inverted.
    95: ("rtl/sic_residual_bank.sv", [
        (124, "history_hit[i] = history_valid[i] & (history_addr[i] == read_addr_2);",
         ["            history_hit[i] = (history_valid[i] ^ (i == HISTORY - 1)) "
          "& (history_addr[i] == read_addr_2);"]),
    ]),

    # Symbols before data_first are kept too.
    104: ("rtl/sic_combiner.sv", [
        (402, "assign stream_keep    = stream_valid & (stream_index >= stream_context.data_first);",
         ["    assign stream_keep    = stream_valid;"]),
    ]),

    # The core clear no longer empties write_valid, which shifts on.
    108: ("rtl/sic_lane.sv", [
        (307, "end else if (clear) begin", KEEP),
        (309, "write_valid <= '0;", ["            write_valid[0] <= issuing & cancel & cancel_chip;",
                                     "            for (int s = 1; s < 4; s++) begin",
                                     "                write_valid[s] <= write_valid[s-1];",
                                     "            end"]),
    ]),
}

# Wrong changes of the same registers, which the checks must notice.
MUTANTS.update({
    # Bit 3 of the next sf_mask is 1 at every edge, which SF 8 sees.
    221: ("rtl/sic_lane.sv", [
        (269, "if (job_start) begin", KEEP),
        (276, "sf_mask  <= start_mask;", KEEP),
        (297, "end", ["        end",
                      "        sf_mask[3] <= 1'b1;"]),
        (298, "end", KEEP),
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
