#!/usr/bin/env python3
"""Runs the bench on a patched copy of the RTL and reads the lane rate and the
history port counts from its workload run."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True

# imported after the flag, so that no bytecode is left in scripts/
import lane_monitor_figures
import trial_estimate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = "tests/trials/history_port_monitor.sv"
CELLS = "sim/asap7_cells.v"
WORKLOAD = "+test=workload"
RATE_TARGET = 6.0

RATE_LINE = re.compile(r"^FIGURE lane_bytes_per_cycle ([0-9.]+)$", re.M)
HISTORY_LINE = re.compile(r"^TRIAL history (\S+) reads (\d+) writes (\d+) sequences (\d+) stream (\d+) bytes (\d+)$", re.M)
OVERRUN_LINE = re.compile(r"lane buffer overrun")
TOOL_WARNING = re.compile(r"^[\w.-]+: warning: ")


def fail(message):
    print("lane trial: FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def model_workload(case_folder):
    sys.path.insert(0, ROOT)
    from model import casefiles, lz4
    case = casefiles.read_case(case_folder)
    sequences = 0
    stream = 0
    size = 0
    for block in case["blocks"]:
        sequences += len(lz4.sequence_stats(block)[0])
        decoded = lz4.decode(block)[0]
        stream += sum((256 * position + byte + 1) ** 2 for position, byte in enumerate(decoded))
        size += len(decoded)
    return sequences, stream % 2 ** 64, size


def bench_source(build, revision):
    if not revision:
        return ROOT
    folder = os.path.join(build, "bench-" + revision)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "design.json", "tb", "sim", "tests/cases"],
                             stdout=subprocess.PIPE)
    if archive.returncode != 0:
        fail("no bench at %s" % revision)
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)
    return folder


def run_bench(command, source, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    # The monitors report from their final blocks, after the verdict, and the
    # simulator may close with a count of repeated warnings.
    lines = [line for line in text.rstrip().splitlines()
             if not (line.startswith(("TRIAL ", "MONITOR ")) or TOOL_WARNING.match(line))]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    return passed, status, text


def run_trial(args):
    simulator = shlex.split(os.environ.get("TRIAL_SIM", ""))
    if not simulator:
        fail("no simulator command (TRIAL_SIM is empty)")

    # the bench of the work tree, or of a commit when it is given
    build = os.path.abspath(args.build)
    source = bench_source(build, args.bench_revision)
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # patched copy of the RTL
    trial_dir = os.path.join(build, args.name)
    shutil.rmtree(trial_dir, ignore_errors=True)
    os.makedirs(trial_dir)
    if args.rtl_revision:
        archive = subprocess.run(["git", "-C", ROOT, "archive", args.rtl_revision, "rtl"], stdout=subprocess.PIPE)
        if archive.returncode != 0:
            fail("no rtl/ at %s" % args.rtl_revision)
        subprocess.run(["tar", "-x", "-C", trial_dir], input=archive.stdout, check=True)
    else:
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(trial_dir, "rtl"))
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", trial_dir, "-i", os.path.join(ROOT, patch)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            fail("%s does not apply:\n%s" % (patch, result.stdout))

    rtl_files = [os.path.join(trial_dir, path) if path.startswith("rtl/") else path for path in design["files"]]
    sources = rtl_files + [CELLS] + bench["files"] + [os.path.join(ROOT, MONITOR)]

    runs = list(bench["plusargs"])
    if WORKLOAD not in runs:
        fail("the design description lists no workload run")
    runs.remove(WORKLOAD)
    runs.insert(0, WORKLOAD)
    if args.workload_only:
        runs = [WORKLOAD]

    # bench runs, the workload first
    results = []
    overruns = 0
    workload_text = ""
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        monitor = lane_monitor_figures.sources(ROOT) if plusargs == WORKLOAD else []
        command = simulator + [bench["top"]] + sources + monitor + shlex.split(plusargs) + ["+period_ns=1"]
        passed, status, text = run_bench(command, source, os.path.join(trial_dir, name + ".log"))
        overruns += len(OVERRUN_LINE.findall(text))
        results.append({"run": name, "passed": passed, "exit": status})
        print("%s: %s %s (exit %d)" % (args.name, name, "passed" if passed else "FAILED", status))
        if plusargs == WORKLOAD:
            workload_text = text

    summary = {
        "name": args.name,
        "bench": args.bench_revision or "work tree",
        "rtl": args.rtl_revision or "work tree",
        "patches": args.patch,
        "runs": results,
        "bench_pass": all(result["passed"] for result in results),
    }
    faults = []
    if overruns:
        faults.append(("overrun", "%d lane buffer overruns" % overruns))
    if not summary["bench_pass"]:
        failed = ", ".join(result["run"] for result in results if not result["passed"])
        faults.append(("bench", "bench runs failed: %s (logs in %s)" % (failed, trial_dir)))

    # workload figures, checked against the model
    lanes = HISTORY_LINE.findall(workload_text)
    if len(lanes) == lane_count(trial_dir):
        sequences = sum(int(lane[3]) for lane in lanes)
        stream = sum(int(lane[4]) for lane in lanes) % 2 ** 64
        size = sum(int(lane[5]) for lane in lanes)
        expected_sequences, expected_stream, expected_size = model_workload(os.path.join(source, bench["data"][0], "workload"))
        if sequences != expected_sequences:
            faults.append(("sequences", "the lanes took %d tokens, the workload holds %d sequences" % (sequences, expected_sequences)))
        if (stream, size) != (expected_stream, expected_size):
            faults.append(("stream", "the decoded stream (%d bytes, sum %d) differs from the model's (%d bytes, sum %d)" % (
                size, stream, expected_size, expected_stream)))
        summary.update({
            "reads": sum(int(lane[1]) for lane in lanes),
            "writes": sum(int(lane[2]) for lane in lanes),
            "sequences": sequences,
        })
    else:
        faults.append(("monitor", "%d history monitors reported, expected one a lane" % len(lanes)))
    rate = RATE_LINE.search(workload_text)
    if rate and results[0]["passed"]:
        summary["rate"] = float(rate.group(1))
    else:
        faults.append(("rate", "the workload run gave no lane_bytes_per_cycle"))

    # lane monitor of the workload run
    summary["monitor"], monitor_faults = lane_monitor_figures.read(workload_text, lane_count(trial_dir))
    faults += monitor_faults

    # lane size and utilization from synthesis and the floorplan script
    if args.estimate:
        try:
            summary["estimate"] = trial_estimate.estimate(os.path.join(trial_dir, "estimate"),
                                                          os.path.join(trial_dir, "rtl"), lane_count(trial_dir))
        except trial_estimate.EstimateError as error:
            faults.append(("estimate", str(error)))

    summary["faults"] = [kind for kind, _ in faults]
    with open(os.path.join(trial_dir, "result.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    for _, message in faults:
        print("%s: %s" % (args.name, message))
    if args.expect:
        if args.expect not in summary["faults"]:
            fail("%s: no %s fault on a bad input" % (args.name, args.expect))
        print("%s: failed on its bad input (%s), as it must" % (args.name, args.expect))
        return
    if faults:
        fail("%s: %d faults" % (args.name, len(faults)))
    print("%s: lane_bytes_per_cycle %.3f, %.3f reads and %.3f writes a sequence over %d sequences" % (
        args.name, summary["rate"], summary["reads"] / summary["sequences"],
        summary["writes"] / summary["sequences"], summary["sequences"]))
    print(lane_monitor_figures.describe(args.name, summary["monitor"]))
    if args.estimate:
        estimate = summary["estimate"]
        print("%s: lane of %d flops and %d cells, %.0f um2 synthesized and %.0f um2 expected; expected utilization %.2f%%, "
              "PD_LANE density %.2f%%" % (args.name, estimate["lane_flops"], estimate["lane_cells"],
                                           estimate["lane_area_synthesized"], estimate["lane_area_expected"],
                                           estimate["utilization_expected"], estimate["lane_density"]))


def lane_count(trial_dir):
    with open(os.path.join(trial_dir, "rtl", "grep_engine_pkg.sv")) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        fail("no LANES in the package")
    return int(match.group(1))


def print_summary(args):
    rows = []
    for name in args.names:
        path = os.path.join(args.build, name, "result.json")
        if not os.path.exists(path):
            fail("%s has no result (%s)" % (name, path))
        with open(path) as handle:
            rows.append(json.load(handle))

    layout = "%-20s %6s %7s %10s %11s %10s %6s"
    lines = ["bench: %s, rtl: %s" % (", ".join(sorted(set(row["bench"] for row in rows))),
                                      ", ".join(sorted(set(row.get("rtl", "work tree") for row in rows))))]
    lines.append(layout % ("trial", "rate", "margin", "reads/seq", "writes/seq", "sequences", "bench"))
    failed = False
    for row in rows:
        if row["faults"]:
            failed = True
            lines.append(layout % (row["name"], "-", "-", "-", "-", "-", "FAIL"))
            continue
        lines.append(layout % (
            row["name"], "%.3f" % row["rate"], "%+.3f" % (row["rate"] - RATE_TARGET),
            "%.3f" % (row["reads"] / row["sequences"]), "%.3f" % (row["writes"] / row["sequences"]),
            row["sequences"], "PASS"))
    monitor_lines, complete = lane_monitor_figures.summary_lines(rows)
    lines += monitor_lines
    failed = failed or not complete

    # lane size and expected utilization, where estimated
    estimated = [row for row in rows if "estimate" in row]
    if estimated:
        layout = "%-20s %11s %11s %15s %14s %12s %13s"
        lines.append("")
        lines.append(layout % ("trial", "lane flops", "lane cells", "lane um2 synth", "lane um2 final",
                               "utilization", "lane density"))
        for row in estimated:
            estimate = row["estimate"]
            lines.append(layout % (
                row["name"], estimate["lane_flops"], estimate["lane_cells"], "%.0f" % estimate["lane_area_synthesized"],
                "%.0f" % estimate["lane_area_expected"], "%.2f%%" % estimate["utilization_expected"],
                "%.2f%%" % estimate["lane_density"]))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        names = [row["name"] for row in rows if row["faults"]]
        fail("%s" % (("faults in " + ", ".join(names)) if names else "the lane monitor's figures are incomplete"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the trial copies")
    parser.add_argument("--summary", action="store_true", help="print the table of finished trials")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to the copy of rtl/")
    parser.add_argument("--bench-revision", default="", help="take the bench, its cases and design.json from this commit")
    parser.add_argument("--rtl-revision", default="", help="take rtl/ from this commit before the patches")
    parser.add_argument("--workload-only", action="store_true", help="run only the workload run")
    parser.add_argument("--estimate", action="store_true",
                        help="also synthesize the patched sources and run the floorplan script's estimate")
    parser.add_argument("--expect", choices=["overrun", "stream"], help="pass only if the trial shows this fault")
    parser.add_argument("names", nargs="+", help="trial name, or names for --summary")
    args = parser.parse_args()
    if args.summary:
        print_summary(args)
        return
    if len(args.names) != 1:
        fail("one trial at a time")
    args.name = args.names[0]
    run_trial(args)


if __name__ == "__main__":
    main()
