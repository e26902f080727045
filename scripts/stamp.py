#!/usr/bin/env python3
"""Run a build step only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, values, env_names):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    for value in values:
        sha.update(b"value\0" + value.encode() + b"\0")
    for name in env_names:
        sha.update(f"env\0{name}={os.environ.get(name, '')}\0".encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file that records the inputs' hash")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--log", help="file that takes the command's output")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs: {' '.join(missing)}")
    wanted = digest(args.inputs, args.values, args.env)
    name = os.path.splitext(os.path.basename(args.stamp))[0]

    # Skip the step when the recorded hash matches and every output is there
    try:
        with open(args.stamp) as handle:
            recorded = handle.read().strip()
    except FileNotFoundError:
        recorded = ""
    if recorded == wanted and all(os.path.exists(path) for path in args.outputs):
        print(f"{name}: up to date")
        return

    # Run the step, then record the hash
    print(f"{name}: running {' '.join(command)}", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if args.log:
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(f"{name}:") or "ERROR" in line or line.startswith("Error"):
                    print(line, end="", flush=True)
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        sys.exit(f"{name}: failed with status {status}" + (f", see {args.log}" if args.log else ""))
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{name}: did not write {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{name}: done")


if __name__ == "__main__":
    main()
