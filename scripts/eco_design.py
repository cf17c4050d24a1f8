#!/usr/bin/env python3
"""Write the design description of the patched copy, with paths from the checkout's root"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the checkout's root")
    parser.add_argument("--out", required=True, help="design description to write")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    # Point the sources, the bench and the model at the copy
    def moved(path):
        full = os.path.join(arguments.prefix, path)
        if not os.path.exists(full):
            sys.exit("eco_design: %s is not in the copy" % full)
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: wrote %s with %d sources and %d bench files from %s" % (
        arguments.out, len(design["files"]), len(design["bench"]["files"]), arguments.prefix))


if __name__ == "__main__":
    main()
