#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys

WORST = re.compile(r"^handoff worst (setup|hold) (-?\d+\.\d+)$")
PATH = re.compile(r"^handoff path (max|min) (\S+) (\S+) signoff (-?\d+\.\d+) here (\S+)$")
PORT = re.compile(r"^handoff port (\S+) (max|min) (\S+)$")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class Verdict:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'pass' if good else 'FAIL'}  {text}")

    def close(self, name):
        print(f"{name}: {self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 and self.passed > 0 else 1


def read_log(path):
    if not os.path.isfile(path):
        return None
    worst, paths, ports = {}, [], {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = WORST.match(line)
            if match:
                worst[match.group(1)] = float(match.group(2))
                continue
            match = PATH.match(line)
            if match:
                paths.append(match.groups())
                continue
            match = PORT.match(line)
            if match:
                ports[(match.group(1), match.group(2))] = match.group(3)
    return worst, paths, ports


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_sdc(options):
    verdict = Verdict()
    report_path = os.path.join(options.signoff, "report.json")
    if not os.path.isfile(report_path):
        verdict.judge(False, f"{report_path} is missing")
        return verdict.close(f"hand-off SDC {options.mode}")
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})

    # the sign-off run must have read the layout and the mode's constraints as they are now
    inputs = report.get("inputs", {})
    for name in (options.layout_key, f"constraints/{options.mode}.sdc"):
        if name not in inputs:
            verdict.judge(False, f"{report_path} lists no {name} among its inputs")
            continue
        local = os.path.join(options.root, name)
        same = os.path.isfile(local) and sha256(local) == inputs[name]
        verdict.judge(same, f"{name} as sign-off read it" if same else f"{name} differs from the file that sign-off read")

    # setup at the slow corner and hold at the fast one, where the port delays are exact
    for role, check in (("slow", "setup"), ("fast", "hold")):
        log_path = getattr(options, role)
        if log_path is None:
            continue
        corner = CORNER_NAMES[role]
        key = f"{check}_slack_{options.mode}_{corner}_ns"
        log = read_log(log_path)
        if log is None:
            verdict.judge(False, f"{log_path} is missing")
            continue
        worst, paths, _ = log
        if key not in figures:
            verdict.judge(False, f"{key} is missing from {report_path}")
        elif check not in worst:
            verdict.judge(False, f"no worst {check} slack in {log_path}")
        else:
            signoff = figures[key] * 1000
            difference = worst[check] - signoff
            verdict.judge(
                abs(difference) <= options.limit,
                f"{options.mode} {check} {corner}: {worst[check]:.2f} ps, sign-off {signoff:.2f} ps, {difference:+.2f} ps",
            )
        for side, start, end, signoff, here in paths:
            if here == "none":
                verdict.judge(False, f"{options.mode} {corner} {side} {start} -> {end}: no path")
                continue
            difference = float(here) - float(signoff)
            verdict.judge(
                abs(difference) <= options.limit,
                f"{options.mode} {corner} {side} {start} -> {end}: {float(here):.2f} ps, sign-off {float(signoff):.2f} ps, {difference:+.2f} ps",
            )

        # the other check of this corner, with the other corner's arrival in its port delays
        other = "hold" if check == "setup" else "setup"
        other_key = f"{other}_slack_{options.mode}_{corner}_ns"
        if other in worst and other_key in figures:
            print(f"note  {options.mode} {other} {corner}: {worst[other]:.2f} ps, sign-off {figures[other_key] * 1000:.2f} ps (not judged)")

    return verdict.close(f"hand-off SDC {options.mode}")


def compare_liberty(options):
    verdict = Verdict()
    flat = {}
    for corner, path in (("ss", options.flat_slow), ("ff", options.flat_fast)):
        log = read_log(path)
        if log is None:
            verdict.judge(False, f"{path} is missing")
            continue
        flat[corner] = log[2]
    views = {}
    for item in options.view:
        corner, path = item.split("=", 1)
        log = read_log(path)
        if log is None:
            verdict.judge(False, f"{path} is missing")
            continue
        views[corner] = log[2]

    ports = sorted({key for corner_ports in flat.values() for key in corner_ports})
    if not ports:
        verdict.judge(False, "no flat port timing to compare with")
    for corner, view_ports in sorted(views.items()):
        for port, side in ports:
            value = view_ports.get((port, side), "none")
            if value == "none":
                verdict.judge(False, f"{corner} view {port} {side}: no arc")
                continue
            if corner not in flat:
                verdict.judge(True, f"{corner} view {port} {side}: {float(value):.2f} ps (no flat timing at {corner})")
                continue
            reference = flat[corner].get((port, side), "none")
            if reference == "none":
                verdict.judge(False, f"{corner} flat {port} {side}: no path")
                continue
            difference = float(value) - float(reference)
            verdict.judge(
                abs(difference) <= options.tolerance,
                f"{corner} view {port} {side}: {float(value):.2f} ps, flat {float(reference):.2f} ps, {difference:+.2f} ps",
            )
    return verdict.close("timing views")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--signoff", required=True)
    sdc.add_argument("--slow")
    sdc.add_argument("--fast")
    sdc.add_argument("--limit", type=float, default=5.0)
    sdc.add_argument("--root", default=".")
    sdc.add_argument("--layout-key", default="build/pnr/7_final.def")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--flat-slow", required=True)
    liberty.add_argument("--flat-fast", required=True)
    liberty.add_argument("--view", action="append", required=True)
    liberty.add_argument("--tolerance", type=float, default=5.0)

    options = parser.parse_args()
    if options.command == "sdc":
        if options.slow is None and options.fast is None:
            parser.error("sdc needs --slow, --fast or both")
        return compare_sdc(options)
    return compare_liberty(options)


if __name__ == "__main__":
    sys.exit(main())
