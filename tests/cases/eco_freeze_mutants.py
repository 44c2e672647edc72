#!/usr/bin/env python3
"""Mutants of the counter freeze in the patched register file (design review, F7 and F2).

Writes one copy of the patched xbar_regfile.sv per mutant, with the register file's own
freeze assertions taken out, so that only the bench's checks can kill it. The copy named
'none' has the assertions taken out and no other change: the bench must pass on it.

    eco_freeze_mutants.py PATCHED_REGFILE OUT_DIR NAME

Each mutant's text must occur exactly once, and the copy must differ from the patched file.
"""
import sys

# name: (what the mutant does, text in the patched file, its replacement)
MUTANTS = {
    "none": ("assertions taken out, nothing else", None, None),
    "stop_early": (
        "the flits are gated from write_ctrl and hold_wdata[0], so the counters stop at q + 4",
        "& {2{~freeze_q}};",
        "& {2{~(freeze_q | (write_ctrl & hold_wdata[0]))}};",
    ),
    "gate_late": (
        "the flits are gated one edge late at both ends, as at the D inputs of rx_flit and tx_flit",
        "    assign freeze[c] = freeze_q;\n    assign link_flit[c] = {tx_flit[c], rx_flit[c]} & {2{~freeze_q}};",
        "    logic freeze_late;\n"
        "    always_ff @(posedge clk) freeze_late <= freeze_q;\n"
        "    assign freeze[c] = freeze_q;\n"
        "    assign link_flit[c] = {tx_flit[c], rx_flit[c]} & {2{~freeze_late}};",
    ),
    "copy_unwritten": (
        "tile 3's copy of FREEZE is never written",
        "end else if (write_ctrl) begin",
        "end else if (write_ctrl && c != 3) begin",
    ),
    "strobe_ignored": (
        "write_ctrl ignores pstrb[0]",
        "hit_ctrl & hold_strb[0];",
        "hit_ctrl;",
    ),
    "write_adds_flit": (
        "a counter write while frozen adds the flit of its edge",
        "& {2{~freeze_q}};",
        "& {2{~freeze_q | (|write_tile[c])}};",
    ),
    "copy_no_reset": (
        "tile 6's copy of FREEZE has no reset",
        "      if (!rst_n) begin\n        freeze_q <= 1'b0;",
        "      if (!rst_n && c != 6) begin\n        freeze_q <= 1'b0;",
    ),
    # for the four-state reset simulation, which reads COUNT_CTRL, and so tile 0's copy
    "copy0_no_reset": (
        "tile 0's copy of FREEZE has no reset",
        "      if (!rst_n) begin\n        freeze_q <= 1'b0;",
        "      if (!rst_n && c != 0) begin\n        freeze_q <= 1'b0;",
    ),
    # not a mutant of the design: an equivalent change, which must survive, so that
    # eco_freeze_mutants_bad sees the target fail on a survivor
    "equivalent_probe": (
        "an equivalent change (write_ctrl also ANDed with 1), which no test can kill",
        "hit_ctrl & hold_strb[0];",
        "hit_ctrl & hold_strb[0] & 1'b1;",
    ),
}

CHECKS_START = "`ifndef SYNTHESIS\n  // Checks of the counter freeze"


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in MUTANTS:
        sys.exit("usage: eco_freeze_mutants.py PATCHED_REGFILE OUT_DIR NAME, NAME one of " + " ".join(MUTANTS))
    source, out_dir, name = sys.argv[1:]
    text = open(source).read()
    if text.count(CHECKS_START) != 1:
        sys.exit(f"eco_freeze_mutants: the freeze checks are not found once in {source}")
    start = text.index(CHECKS_START)
    end = text.index("`endif\n", start) + len("`endif\n")
    mutant = text[:start] + text[end:]
    if "freeze_copies_equal" in mutant or "frozen_count_holds" in mutant:
        sys.exit("eco_freeze_mutants: an assertion is left in the copy")
    what, old, new = MUTANTS[name]
    if old is not None:
        if mutant.count(old) != 1:
            sys.exit(f"eco_freeze_mutants: {name}: its text occurs {mutant.count(old)} times, not once")
        mutant = mutant.replace(old, new)
    if mutant == text:
        sys.exit(f"eco_freeze_mutants: {name} changed nothing")
    with open(f"{out_dir}/xbar_regfile.sv", "w") as f:
        f.write(mutant)
    print(f"{name}: {what}")


if __name__ == "__main__":
    main()
