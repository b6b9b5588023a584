"""Synthesis and floorplan estimate of a lane trial: the sources with the
trial's rtl/ are built through the floorplan stage in a folder of their own, and the lane's
flops and cells, the synthesized and expected cell areas and the floorplan
script's expected utilization in the frozen outline are read from the
reports."""

import json
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UNIT_LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)$", re.M)
CELLS_LINE = re.compile(r"^floorplan: cells (\d+) um2 synthesized, (\d+) um2 expected", re.M)
UTILIZATION_LINE = re.compile(r"^floorplan: die .* expected final utilization ([0-9.]+)%", re.M)
LANE_LINE = re.compile(r"^floorplan: PD_LANE .*lane cells (\d+) um2 synthesized, (\d+) um2 expected, density ([0-9.]+)% of", re.M)
LANE_UNITS = ("lane", "lane_matcher", "clamps")


class EstimateError(Exception):
    pass


def source_files():
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             stdout=subprocess.PIPE, check=True).stdout.decode()
    return [path for path in listing.split("\0") if path and os.path.isfile(os.path.join(ROOT, path))]


def estimate(trial_dir, rtl, lanes):
    source = os.path.join(trial_dir, "source")
    build = os.path.join(trial_dir, "build")
    shutil.rmtree(source, ignore_errors=True)
    shutil.rmtree(build, ignore_errors=True)
    for path in source_files():
        target = os.path.join(source, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)
    # the trial's own rtl/, patched already
    shutil.rmtree(os.path.join(source, "rtl"))
    shutil.copytree(rtl, os.path.join(source, "rtl"))

    # An older rtl/ lacks the files that later releases added, such as the
    # REVISION ties, so the design description keeps only the files it has.
    design_path = os.path.join(source, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [path for path in design["files"]
                       if not path.startswith("rtl/") or os.path.isfile(os.path.join(source, path))]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # synthesis and the floorplan stage, whose script prints the estimate
    floorplan = os.path.join(build, "pnr", "1_floorplan.odb")
    log_path = os.path.join(trial_dir, "estimate.log")
    # settings that a calling make exports would point into its own build
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("LAYOUT_DIR", "LAYOUT_NETLIST", "LAYOUT_SDC", "BUMP_MAP", "POWER_SOURCES", "DIE_HEIGHT",
                                  "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    with open(log_path, "w") as log:
        status = subprocess.run(["make", "--no-print-directory", "-C", source, "BUILD=" + build, floorplan],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        raise EstimateError("the synthesis and floorplan build failed (exit %d), see %s" % (status, log_path))

    units_path = os.path.join(build, "syn", "units.txt")
    floorplan_log = os.path.join(build, "pnr", "logs", "floorplan.log")
    for path in (units_path, floorplan_log):
        if not os.path.exists(path):
            raise EstimateError("no %s after the build" % path)
    with open(units_path) as handle:
        units = {name: (int(cells), int(flops)) for name, cells, flops in UNIT_LINE.findall(handle.read())}
    missing = [name for name in LANE_UNITS if name not in units]
    if missing:
        raise EstimateError("%s has no line for %s" % (units_path, ", ".join(missing)))
    with open(floorplan_log) as handle:
        text = handle.read()
    cells = CELLS_LINE.search(text)
    utilization = UTILIZATION_LINE.search(text)
    lane = LANE_LINE.search(text)
    if not (cells and utilization and lane):
        raise EstimateError("%s lacks the floorplan estimate lines" % floorplan_log)

    return {
        "lane_cells": sum(units[name][0] for name in LANE_UNITS) // lanes,
        "lane_flops": sum(units[name][1] for name in LANE_UNITS) // lanes,
        "lane_area_synthesized": int(lane.group(1)) / lanes,
        "lane_area_expected": int(lane.group(2)) / lanes,
        "lane_density": float(lane.group(3)),
        "cell_area_synthesized": int(cells.group(1)),
        "cell_area_expected": int(cells.group(2)),
        "utilization_expected": float(utilization.group(1)),
    }
