#!/usr/bin/env python3
# ============================================================================
# b0_design.py : design description of the patched B0 sources
# ============================================================================

"""Writes the design description of build/b0/src to standard output, with
every source, bench and data path moved under the given folder."""

import json
import sys

COPIED = ("rtl/", "model/", "tb/", "tests/")


def moved(path, folder):
    if path.startswith(COPIED):
        return f"{folder}/{path}"
    return path


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, folder) for path in design["files"]]
    design["model"] = moved(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folder) for path in bench.get(key, [])]

    # The bench runs from the project's root, so the case files that come
    # with a change are named by their folder in the patched copy.
    bench["plusargs"] = [f"{line} +cases={folder}/tests/cases" for line in bench["plusargs"]]
    design["inc"] = [moved(path, folder) for path in design.get("inc", [])]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
