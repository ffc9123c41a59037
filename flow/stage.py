#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--after")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--command", required=True)
    args = parser.parse_args()

    # The key covers the previous stage's key, so a change upstream reruns every later stage
    stamps = os.path.join(args.build, "stamps")
    os.makedirs(stamps, exist_ok=True)
    digest = hashlib.sha256()
    digest.update(args.stage.encode())
    if args.after:
        upstream = os.path.join(stamps, args.after + ".sha256")
        if not os.path.exists(upstream):
            sys.exit(f"stage {args.stage}: stage {args.after} has not run")
        digest.update(open(upstream, "rb").read())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.stage}: input {path} is missing")
        digest.update(path.encode() + b"\0" + open(path, "rb").read())
    for item in args.extra:
        digest.update(item.encode() + b"\0")
    key = digest.hexdigest()

    stamp = os.path.join(stamps, args.stage + ".sha256")
    done = os.path.exists(stamp) and open(stamp).read().strip() == key
    if done and all(os.path.exists(path) for path in args.outputs):
        print(f"stage {args.stage}: inputs unchanged ({key[:12]}), kept")
        return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {args.stage}: running ({key[:12]})", flush=True)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", args.command])
    if result.returncode != 0:
        sys.exit(f"stage {args.stage}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stage}: no {' '.join(missing)}")

    # Output checksums, so that a later build can be compared with this one
    with open(os.path.join(stamps, args.stage + ".outputs"), "w") as out:
        for path in args.outputs:
            out.write(f"{file_digest(path)}  {os.path.relpath(path, args.build)}\n")
    with open(stamp, "w") as out:
        out.write(key + "\n")


if __name__ == "__main__":
    main()
