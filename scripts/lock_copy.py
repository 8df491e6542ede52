#!/usr/bin/env python3
"""Points the patched copy's design.json at the copy's own files.

Sign-off reads a design's paths from the project's root, so every path that
the copy holds, a run's +cases folder included, gets the copy's folder in
front. Others (the plan, the flow's configuration and SDC) stay as they are.
"""

import json
import os
import re
import sys


def main():
    copy = sys.argv[1]
    path = os.path.join(copy, "design.json")
    design = json.load(open(path))

    def moved(name):
        return os.path.join(copy, name) if os.path.exists(os.path.join(copy, name)) else name

    design["files"] = [moved(f) for f in design["files"]]
    design["inc"] = [moved(f) for f in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(f) for f in bench[key]]
    design["model"] = moved(design["model"])

    # A run's case folder, when the copy holds it
    def moved_cases(args):
        return re.sub(r"(?<!\S)\+cases=(\S+)", lambda m: "+cases=" + moved(m.group(1)), args)

    bench["plusargs"] = [moved_cases(a) for a in bench["plusargs"]]
    missing = [f for f in design["files"] + bench["files"] if not os.path.exists(f)]
    if missing:
        sys.exit("lock copy: missing " + " ".join(missing))
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("lock copy: %d RTL files, %d bench files in %s" % (len(design["files"]), len(bench["files"]), copy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
