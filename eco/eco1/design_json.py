"""Writes the design description of the patched copy: every source path points into it."""
import json
import sys

design = json.load(open(sys.argv[1]))
src = sys.argv[2].rstrip("/")


def moved(path):
    return f"{src}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
