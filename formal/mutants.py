#!/usr/bin/env python3
"""Mutated module copies for the equivalence proofs"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each mutant is a list of (RTL file, module, [(original text, mutated text)]).
# Every module in the list is copied with "_mutant" added to its name, and
# every copied module that instantiates another copied one refers to the copy.
# An original text must occur exactly once in its file.
MUTANTS = {
    # vtx_vote_bank.sv:204 and :210, '|write_mask' stuck at 1 for d_write
    "bank_write_enable": [
        ("rtl/vtx_vote_bank.sv", "vtx_vote_bank",
         [("      d_write <= |write_mask;\n", "      d_write <= 1'b1;\n")]),
    ],
    # vtx_part_frame.sv:49, bit 2 of next_tag inverted
    "frame_tag": [
        ("rtl/vtx_part.sv", "vtx_part", []),
        ("rtl/vtx_part_frame.sv", "vtx_part_frame",
         [("  assign next_tag = frame_tag + 1'b1;\n", "  assign next_tag = (frame_tag + 1'b1) ^ TAG_W'(4);\n")]),
    ],
    # vtx_sweep.sv:52, ready stuck at 1 in 'ready <= 1'b1;'
    "sweep_ready_high": [
        ("rtl/vtx_sweep.sv", "vtx_sweep",
         [("      if (clear_done[WRITE_DELAY-1]) begin\n        ready <= 1'b1;\n      end\n",
           "      ready <= 1'b1;\n")]),
    ],
    # vtx_sweep.sv:46, rst_n stuck at 1 as the condition of the ready reset
    "sweep_ready_kept": [
        ("rtl/vtx_sweep.sv", "vtx_sweep",
         [("    if (!rst_n) begin\n      clear_done <= '0;\n", "    if (1'b0) begin\n      clear_done <= '0;\n")]),
    ],
    # vtx_part_frame.sv:85, sweep_tag_load inverted
    "sweep_tag_inverted": [
        ("rtl/vtx_part.sv", "vtx_part", []),
        ("rtl/vtx_part_frame.sv", "vtx_part_frame",
         [("  assign sweep_tag_load = turn_active && turn_cycle == 8'(SWEEP_TAG_CYCLE);\n",
           "  assign sweep_tag_load = !(turn_active && turn_cycle == 8'(SWEEP_TAG_CYCLE));\n")]),
    ],
    # vtx_sweep.sv:39, sweep_tag_load stuck at 1 in 'sweep_tag <= frame_tag;'
    "sweep_tag_always": [
        ("rtl/vtx_part.sv", "vtx_part", []),
        ("rtl/vtx_sweep.sv", "vtx_sweep",
         [("      if (tag_load) begin\n        sweep_tag <= frame_tag;\n",
           "      if (1'b1) begin\n        sweep_tag <= frame_tag;\n")]),
    ],
    # vtx_vote.sv:68, entry_sweep stuck at 1 in lane 0 only
    "edge_vote_sweep": [
        ("rtl/vtx_part.sv", "vtx_part", []),
        ("rtl/vtx_vote.sv", "vtx_vote",
         [("      .entry_sweep(!vote),\n", "      .entry_sweep(b == 0 ? 1'b1 : !vote),\n")]),
    ],
    # vtx_part_input.sv:27, scan_en_q stuck at 0
    "input_scan_enable": [
        ("rtl/vtx_part_input.sv", "vtx_part_input",
         [("    scan_en_q <= scan_en;\n", "    scan_en_q <= 1'b0;\n")]),
    ],
}


def copy_module(text, module, renames):
    """The module's text with its own name and the names of copied submodules changed."""
    start = text.index(f"module {module}")
    body = text[start:]
    for name in renames:
        body = body.replace(f"  {name} ", f"  {name}_mutant ")
        body = body.replace(f"module {name}\n", f"module {name}_mutant\n")
    return body


def write_mutant(name, out):
    entries = MUTANTS[name]
    modules = [module for _, module, _ in entries]
    lines = [f"// {name} mutant, written by formal/mutants.py from the RTL\n\n"]
    for path, module, changes in entries:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        for original, mutated in changes:
            count = text.count(original)
            if count != 1:
                raise SystemExit(f"mutants: {name}: {path} holds {count} copies of {original.strip()!r}")
            text = text.replace(original, mutated)
        lines.append(copy_module(text, module, modules))
        lines.append("\n")
    with open(out, "w") as handle:
        handle.write("".join(lines))
    print(f"mutants: {name} written to {out}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a mutated copy of the RTL modules of one mutant.")
    parser.add_argument("--list", action="store_true", help="print the mutants' names and stop")
    parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("out", nargs="?")
    options = parser.parse_args(argv)
    if options.list:
        print("\n".join(sorted(MUTANTS)))
        return 0
    if not options.name or not options.out:
        parser.error("a mutant and an output file are needed")
    write_mutant(options.name, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
