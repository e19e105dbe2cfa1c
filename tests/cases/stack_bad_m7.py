#!/usr/bin/env python3
"""Bad stack for check_stack: a copy of the derived stack with the M7 spacing widened."""

import argparse
import glob
import os
import re
import shutil
import sys

# 0.036 um stays on the manufacturing grid, so only the comparison with the
# kit can find it.
KIT_SPACING = "0.032"
BAD_SPACING = "0.036"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stack", required=True, help="output folder of setup_stack.py")
    parser.add_argument("--out", required=True, help="folder for the bad copy, replaced if present")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.stack, "asap7_tech_*m.lef"))
    if len(lefs) != 1:
        sys.exit(f"stack_bad_m7: {len(lefs)} technology LEFs in {args.stack}, not one")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.stack, args.out)

    path = os.path.join(args.out, os.path.basename(lefs[0]))
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^LAYER M7\s*\n.*?^END M7\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"stack_bad_m7: no M7 block in {path}")
    body, count = re.subn(r"^(\s*SPACING\s+)" + re.escape(KIT_SPACING) + r"(\s*;)",
                          r"\g<1>" + BAD_SPACING + r"\g<2>", block.group(0), flags=re.M)
    if count != 1:
        sys.exit(f"stack_bad_m7: {count} lines 'SPACING {KIT_SPACING} ;' in M7, not one")
    with open(path, "w") as handle:
        handle.write(text[:block.start()] + body + text[block.end():])
    print(f"stack_bad_m7: {path}: M7 SPACING {KIT_SPACING} -> {BAD_SPACING}")


if __name__ == "__main__":
    main()
