import json
import os
import sys

design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))

# the copied sources: RTL, bench, model and case files
copied = ("rtl/", "tb/", "model", "tests/")


def moved(path):
    return f"{copy_dir}/{path}" if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
