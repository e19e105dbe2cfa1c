#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_digest(inputs, names, command):
    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(f"file {path} {file_digest(path)}\n".encode())
    for name in names:
        digest.update(f"env {name}={os.environ.get(name, '')}\n".encode())
    digest.update(("command " + " ".join(command) + "\n").encode())
    return digest.hexdigest()


def outputs_match(recorded, outputs):
    for path in outputs:
        if not os.path.isfile(path) or recorded.get(path) != file_digest(path):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s STAMP --in FILES --out FILES [--env NAMES] [--log FILE] -- COMMAND")
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--env", dest="names", nargs="*", default=[])
    parser.add_argument("--log")
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stamp: no command given after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        sys.exit("stamp: no command given")
    stage = os.path.basename(args.stamp).rsplit(".", 1)[0]
    digest = input_digest(args.inputs, args.names, command)

    # Inputs, settings and outputs as recorded: touch the stamp so that make
    # sees the stage as done, as after a fresh checkout
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            try:
                record = json.load(handle)
            except json.JSONDecodeError:
                record = {}
        if record.get("inputs") == digest and outputs_match(record.get("outputs", {}), args.outputs):
            os.utime(args.stamp)
            print(f"{stage}: inputs unchanged, not run again")
            return
        os.remove(args.stamp)

    # Outputs of an earlier run go first, so a stage that writes nothing
    # can never pass on stale files.
    for path in args.outputs:
        if os.path.isfile(path):
            os.remove(path)

    print(f"{stage}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(args.log) as log:
                tail = log.readlines()[-30:]
            sys.stdout.write("".join(tail))
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"{stage}: failed with exit code {result.returncode}" + (f", log in {args.log}" if args.log else ""))

    print(f"{stage}: done in {time.monotonic() - start:.1f} s", flush=True)
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{stage}: did not write {' '.join(missing)}")
    record = {
        "inputs": digest,
        "outputs": {path: file_digest(path) for path in args.outputs},
    }
    with open(args.stamp, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
