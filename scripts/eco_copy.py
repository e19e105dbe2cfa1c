#!/usr/bin/env python3
"""Copy the released sources into a build folder and apply an ECO's patches."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile


def copy_tree(folders, root, scratch):
    for folder in folders:
        source = os.path.join(root, folder)
        if not os.path.isdir(source):
            sys.exit(f"eco_copy: no folder {folder}")
        for name in sorted(os.listdir(source)):
            path = os.path.join(source, name)
            if os.path.isfile(path):
                target = os.path.join(scratch, folder, name)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(path, target)


def apply_series(series, scratch):
    base = os.path.dirname(series)
    with open(series) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    names = [name for name in names if name]
    if not names:
        sys.exit(f"eco_copy: {series} lists no patch")
    for name in names:
        patch = os.path.abspath(os.path.join(base, name))
        if not os.path.isfile(patch):
            sys.exit(f"eco_copy: patch {name} is missing")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-r", "-", "-d", scratch, "-i", patch], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_copy: {name} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {name}")


# Files that did not change keep their dates, so that later stages see
# nothing new.
def sync(scratch, out):
    kept = set()
    for folder, _, files in os.walk(scratch):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, scratch)
            target = os.path.join(out, relative)
            kept.add(relative)
            if os.path.isfile(target) and filecmp.cmp(path, target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
    for folder, _, files in os.walk(out):
        for name in files:
            path = os.path.join(folder, name)
            if os.path.relpath(path, out) not in kept:
                os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--series", required=True, help="file that lists the patches in order")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--root", default=".")
    parser.add_argument("folders", nargs="+", help="folders to copy, relative to the root")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        copy_tree(args.folders, args.root, scratch)
        apply_series(args.series, scratch)
        os.makedirs(args.out, exist_ok=True)
        sync(scratch, args.out)


if __name__ == "__main__":
    main()
