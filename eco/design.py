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

# bench files that the patches add go in ahead of the bench's top
top_file = moved("tb/grep_engine_tb.sv")
added = [moved("tb/tb_fetch_counter.sv")]
added = [path for path in added if os.path.exists(path) and path not in design["bench"]["files"]]
position = design["bench"]["files"].index(top_file)
design["bench"]["files"][position:position] = added

# the run of many short blocks reads a case that only the patched model writes
if os.path.isdir(f"{copy_dir}/tests/cases/many") and "+test=many" not in design["bench"]["plusargs"]:
    design["bench"]["plusargs"].append("+test=many")

json.dump(design, sys.stdout, indent=2)
print()
