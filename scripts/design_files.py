#!/usr/bin/env python3

import glob
import json
import os
import sys


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("top", "files", "inc", "source"):
        sys.exit("usage: design_files.py DESIGNS_DIR RTL_DIR NAME top|files|inc|source")
    designs, rtl, name, field = sys.argv[1:]
    path = os.path.join(designs, name + ".json")
    if os.path.exists(path):
        try:
            with open(path) as f:
                design = json.load(f)
        except (OSError, ValueError) as e:
            sys.exit(f"design_files.py: {path}: {e}")
        values = {"top": [design.get("top") or name], "files": design.get("files") or [],
                  "inc": design.get("inc") or [], "source": [path]}
    else:
        files = sorted(glob.glob(os.path.join(rtl, "*.sv")))
        files.sort(key=lambda p: (not p.endswith("_pkg.sv"), p))
        values = {"top": [name], "files": files, "inc": [], "source": ["(none: " + rtl + "/*.sv)"]}
    print(" ".join(values[field]))


if __name__ == "__main__":
    main()
