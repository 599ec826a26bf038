import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
