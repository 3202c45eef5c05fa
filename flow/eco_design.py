#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched RTL copy
# ============================================================================

import json
import os
import sys


def main():
    source, rtl_dir = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            sys.exit(f"eco_design: {path} is not under rtl/")
        files.append(os.path.join(rtl_dir, os.path.basename(path)))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"eco_design: the patch removed {' '.join(missing)}")

    # Files that the patch adds go ahead of the top, which stays last
    added = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir)
                   if name.endswith(".sv") and os.path.join(rtl_dir, name) not in files)
    design["files"] = files[:-1] + added + files[-1:]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
