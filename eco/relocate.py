"""Point a copied design description at the patched copy of its sources."""
import json
import sys

source, target, prefix = sys.argv[1:]
design = json.load(open(source))
moved = ("rtl/", "tb/")


def relocate(path):
    return prefix + path if path.startswith(moved) else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
