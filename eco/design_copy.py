#!/usr/bin/env python3
"""Write the design description of the patched copy of revision 1.1.

Generated file: the copy's design.json is written by this script from the
project's design.json, with every RTL and bench file that the copy holds
named by its path in the copy. Paths stay relative to the project root, as
sign-off and synthesis read them from there.

usage: design_copy.py DESIGN_JSON COPY_DIR
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_copy.py DESIGN_JSON COPY_DIR")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        # Files under rtl/ and tb/ are copied and patched; data, the
        # specification and the model are read where they stand
        if path.startswith(("rtl/", "tb/")):
            target = os.path.join(copy, path)
            if not os.path.exists(target):
                sys.exit(f"design_copy: FAIL, {target} is missing from the copy")
            return target
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
