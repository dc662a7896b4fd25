"""Point a copied design description at the patched copy of its sources."""
import json
import sys

source, target, prefix = sys.argv[1:4]
moved = tuple(sys.argv[4:]) or ("rtl/", "tb/")
design = json.load(open(source))


def relocate(path):
    return prefix + path if path.startswith(moved) else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
if "model" in design:
    design["model"] = relocate(design["model"])
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
