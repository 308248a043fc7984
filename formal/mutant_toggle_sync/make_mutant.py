#!/usr/bin/env python3
import argparse
import re
import sys

# The inversion sits on the stage's output, so every reader sees the inverted value.
STAGE_EDITS = {
    "stage2": ("assign q = stage2;", "assign q = ~stage2;"),
    "stage1": ("stage2 <= stage1;", "stage2 <= ~stage1;"),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"error: expected exactly one '{old}' in {where}, found {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(STAGE_EDITS), required=True)
    parser.add_argument("--sync", default="rtl/bop_sync.sv")
    parser.add_argument("--ctl", default="rtl/bop_core_ctl.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sync) as handle:
        sync = handle.read()
    with open(args.ctl) as handle:
        ctl = handle.read()

    # SYNCHRONIZER WITH THE INVERTED STAGE
    old, new = STAGE_EDITS[args.stage]
    sync = replace_once(sync, old, new, args.sync)
    sync = replace_once(sync, "module bop_sync #(", "module bop_sync_mutant #(", args.sync)

    # CONTROL WITH THE MUTANT IN U_TOGGLE_SYNC ONLY
    ctl = replace_once(ctl, "module bop_core_ctl #(", "module bop_core_ctl_mutant #(", args.ctl)
    instance = re.compile(r"bop_sync(\s*#\(\.WIDTH\(1\)\)\s*u_toggle_sync\s*\()")
    ctl, count = instance.subn(r"bop_sync_mutant\1", ctl)
    if count != 1:
        sys.exit(f"error: expected exactly one instance u_toggle_sync of bop_sync in {args.ctl}, found {count}")

    with open(args.out, "w") as handle:
        handle.write(sync)
        handle.write("\n")
        handle.write(ctl)
    print(f"{args.out}: u_toggle_sync.{args.stage} inverted ('{old}' -> '{new}')")


if __name__ == "__main__":
    main()
