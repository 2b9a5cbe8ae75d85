#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# recode_names.py : netlist names across the zero-based recode
# ----------------------------------------------------------------------------

"""Renames a netlist's registers and nets between release 1.0's declarations
(from 1, or [8:7]) and the zero-based ones, so that an equivalence proof can
pair registers by name. --to new moves every index of the recoded registers
down by its base, --to old moves it up. A name outside the recoded families
is kept, and a family that matches nothing stops the script."""

import argparse
import re
import sys

# family prefix, index base, revisions that declare it
FAMILIES = [
    ("u_splitter.allocated", 1, "both"),
    ("u_splitter.merge_new", 1, "both"),
    ("u_splitter.merge_pending", 1, "both"),
    ("u_splitter.row_seen", 1, "both"),
    ("u_splitter.walk", 1, "both"),
    ("u_splitter.merge_seen", 1, "final"),
    ("u_splitter.merge_count", 1, "both"),
    ("u_splitter.merge_x_min", 1, "base"),
    ("u_splitter.merge_x_max", 1, "base"),
    ("u_splitter.region_parent", 1, "both"),
    ("u_splitter.region_x_min", 1, "final"),
    ("u_splitter.region_x_max", 1, "final"),
    ("u_splitter.region_barrier", 1, "final"),
    ("u_splitter.row_count", 1, "both"),
    ("u_splitter.row_x_min", 1, "base"),
    ("u_splitter.row_x_max", 1, "base"),
    ("u_splitter.row_parent", 1, "base"),
    ("u_distance.across_row", 1, "both"),
    ("u_distance.chain", 1, "both"),
    ("u_distance.chain_tail", 1, "both"),
    ("u_distance.early", 1, "both"),
    ("u_distance.late", 1, "both"),
    ("u_front_end.lane_offset", 1, "both"),
    ("u_front_end.held_inner", 1, "final"),
    ("u_fg_labeler.queue_valid", 1, "both"),
    ("u_core_labeler.queue_valid", 1, "both"),
    ("u_fg_labeler.current_counted", 7, "both"),
    ("u_core_labeler.current_counted", 7, "both"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--to", choices=["new", "old"], required=True)
    parser.add_argument("--revision", choices=["base", "final"], required=True)
    parser.add_argument("--unit", help="instance name of a netlist synthesised from that unit alone, "
                        "whose names lack the instance prefix")
    args = parser.parse_args()

    text = open(args.netlist).read()
    families = [(prefix, base) for prefix, base, revisions in FAMILIES
                if revisions in ("both", args.revision)]
    if args.unit:
        scope = args.unit + "."
        families = [(prefix[len(scope):], base) for prefix, base in families if prefix.startswith(scope)]
        if not families:
            sys.exit(f"recode_names: no recoded family in unit {args.unit}")
    sign = -1 if args.to == "new" else 1

    # One pass over all families, so that no renamed name is renamed again.
    bases = {prefix: base for prefix, base in families}
    pattern = re.compile(r"\\(" + "|".join(re.escape(p) for p, _ in families) + r")\[(\d+)\]")
    counts = dict.fromkeys(bases, 0)

    def rename(match):
        prefix, index = match.group(1), int(match.group(2))
        new_index = index + sign * bases[prefix]
        if new_index < 0:
            sys.exit(f"recode_names: {prefix}[{index}] has no {args.to} index")
        counts[prefix] += 1
        return f"\\{prefix}[{new_index}]"

    text = pattern.sub(rename, text)
    missing = [prefix for prefix, count in counts.items() if count == 0]
    if missing:
        sys.exit(f"recode_names: no name of {', '.join(missing)} in {args.netlist}")
    open(args.output, "w").write(text)
    print(f"recode_names: {sum(counts.values())} names in {len(counts)} families moved to the {args.to} index "
          f"in {args.output}")


if __name__ == "__main__":
    main()
