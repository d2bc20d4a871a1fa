#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import subprocess
import sys


def file_sum(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def input_sums(paths):
    sums = {}
    for path in paths:
        if os.path.isdir(path):
            for root, dirs, files in os.walk(path):
                dirs.sort()
                for name in sorted(files):
                    p = os.path.join(root, name)
                    sums[p] = file_sum(p)
        elif os.path.exists(path):
            sums[path] = file_sum(path)
        else:
            sums[path] = "missing"
    return sums


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage.py: give the command after --")
    cut = argv.index("--")
    ap = argparse.ArgumentParser()
    ap.add_argument("--name", required=True)
    ap.add_argument("--stamp", required=True)
    ap.add_argument("--in", dest="inputs", action="append", default=[])
    ap.add_argument("--param", action="append", default=[])
    ap.add_argument("--out", dest="outputs", action="append", default=[])
    ap.add_argument("--log")
    args = ap.parse_args(argv[:cut])
    command = argv[cut + 1:]
    if not command:
        sys.exit("stage.py: no command")

    sums = input_sums(args.inputs)
    missing = [p for p, s in sums.items() if s == "missing"]
    if missing:
        sys.exit(f"stage {args.name}: missing input(s): {' '.join(missing)}")
    h = hashlib.sha256()
    for p in args.param:
        h.update(b"param\0" + p.encode() + b"\0")
    for p in sorted(sums):
        h.update(b"file\0" + p.encode() + b"\0" + sums[p].encode() + b"\0")
    digest = h.hexdigest()

    old = {}
    if os.path.exists(args.stamp):
        try:
            with open(args.stamp) as f:
                old = json.load(f)
        except (OSError, ValueError):
            old = {}
    absent = [p for p in args.outputs if not os.path.exists(p)]
    if old.get("digest") == digest and not absent:
        print(f"stage {args.name}: up to date ({digest[:12]})")
        return 0
    if absent:
        why = f"output(s) missing: {' '.join(absent)}"
    elif not old:
        why = "no stamp"
    else:
        changed = sorted(p for p in set(sums) | set(old.get("inputs", {}))
                         if sums.get(p) != old.get("inputs", {}).get(p))
        if changed:
            why = "changed: " + " ".join(changed[:8]) + (" ..." if len(changed) > 8 else "")
        else:
            why = "parameters changed"
    print(f"stage {args.name}: running ({why})", flush=True)

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    log = open(args.log, "w") if args.log else None
    proc = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    for line in proc.stdout:
        sys.stdout.buffer.write(line)
        sys.stdout.flush()
        if log:
            log.write(line.decode("utf-8", "replace"))
    code = proc.wait()
    if log:
        log.close()
    if code != 0:
        print(f"stage {args.name}: FAILED (exit {code})" + (f", log {args.log}" if args.log else ""))
        return code
    absent = [p for p in args.outputs if not os.path.exists(p)]
    if absent:
        print(f"stage {args.name}: FAILED: the command left no {' '.join(absent)}")
        return 1
    with open(args.stamp + ".tmp", "w") as f:
        json.dump({"name": args.name, "digest": digest, "params": args.param, "inputs": sums}, f,
                  indent=1, sort_keys=True)
        f.write("\n")
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stage {args.name}: done ({digest[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
