#!/usr/bin/env python3
# Stage runner with content stamps

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, key, command):
    hasher = hashlib.sha256()
    hasher.update(key.encode())
    hasher.update("\0".join(command).encode())
    for name in inputs:
        path = Path(name)
        hasher.update(name.encode())
        hasher.update(path.read_bytes() if path.is_file() else b"missing")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--key", default="")
    parser.add_argument("--log", required=True)
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [name for name in args.inputs if not Path(name).is_file()]
    if missing:
        print(f"stage {args.name}: missing input {missing[0]}")
        return 1

    # Skip the stage when its inputs and settings are unchanged
    stamp = Path(args.log).parent.parent / "stamps" / args.name
    hashed = digest(args.inputs, args.key, command)
    if stamp.is_file() and stamp.read_text().strip() == hashed and all(Path(name).is_file() for name in args.outputs):
        print(f"stage {args.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    for name in args.outputs:
        Path(name).unlink(missing_ok=True)

    # Run it with its output in the log
    print(f"stage {args.name}: running, log {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    absent = [name for name in args.outputs if not Path(name).is_file()]
    if result.returncode or absent:
        tail = Path(args.log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        print(f"stage {args.name}: FAILED after {minutes:.1f} min (exit {result.returncode})")
        return 1
    stamp.write_text(hashed + "\n")
    print(f"stage {args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
