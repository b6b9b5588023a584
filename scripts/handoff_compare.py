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
PORT_SLACK = re.compile(r"^handoff port-slack (\S+) (max|min) (\S+)$")
SETTING = re.compile(r"^handoff (corner|constraints) (\S+)$")
CHECKS = {"max": "setup", "min": "hold"}


class Verdict:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.first_failure = None
        self.largest = None

    def judge(self, good, text, quiet=False):
        if good:
            self.passed += 1
        else:
            self.failed += 1
            self.first_failure = self.first_failure or text
        if not (good and quiet):
            print(f"{'pass' if good else 'FAIL'}  {text}")

    def difference(self, value, where):
        if self.largest is None or abs(value) > abs(self.largest[0]):
            self.largest = (value, where)

    def close(self, name):
        text = f"{name}: {self.passed} passed, {self.failed} failed"
        if self.largest is not None:
            text += f", largest port-path difference {self.largest[0]:+.2f} ps ({self.largest[1]})"
        if self.failed:
            text += f"; FAIL, first: {self.first_failure}"
        elif not self.passed:
            text += "; FAIL, nothing was compared"
        print(text)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def read_log(path):
    if not os.path.isfile(path):
        return None
    log = {"worst": {}, "paths": [], "ports": {}, "port_slacks": {}, "corner": None, "constraints": None}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = WORST.match(line)
            if match:
                log["worst"][match.group(1)] = float(match.group(2))
                continue
            match = PATH.match(line)
            if match:
                log["paths"].append(match.groups())
                continue
            match = PORT.match(line)
            if match:
                log["ports"][(match.group(1), match.group(2))] = match.group(3)
                continue
            match = PORT_SLACK.match(line)
            if match:
                log["port_slacks"][(match.group(1), match.group(2))] = match.group(3)
                continue
            match = SETTING.match(line)
            if match:
                log[match.group(1)] = match.group(2)
    return log


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_worst(options, verdict):
    report_path = os.path.join(options.signoff, "report.json")
    if not os.path.isfile(report_path):
        verdict.judge(False, f"{report_path} is missing")
        return None
    with open(report_path) as handle:
        report = json.load(handle)

    # the run must have read the layout and the mode's constraints as they are now
    inputs = report.get("inputs", {})
    for name in (options.layout_key, f"constraints/{options.mode}.sdc"):
        if name not in inputs:
            verdict.judge(False, f"{report_path} lists no {name} among its inputs")
            continue
        local = os.path.join(options.root, name)
        same = os.path.isfile(local) and sha256(local) == inputs[name]
        verdict.judge(same, f"{name} as sign-off read it" if same else f"{name} differs from the file that sign-off read")

    figures = report.get("figures", {})
    worst = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{options.mode}_{options.corner.upper()}_ns"
        if key in figures:
            worst[check] = figures[key] * 1000
        else:
            verdict.judge(False, f"{key} is missing from {report_path}")
    return worst


def compare_sdc(options):
    verdict = Verdict()
    corner = options.corner.upper()
    name = f"hand-off SDC {options.mode} {corner}"
    log = read_log(options.log)
    if log is None:
        verdict.judge(False, f"{options.log} is missing")
        return verdict.close(name)
    if log["corner"] != options.corner:
        verdict.judge(False, f"{options.log} was timed at {log['corner']}, not {options.corner}")

    if options.signoff:
        label = "sign-off"
        print(f"note  {options.mode} {corner}: reference is the sign-off run in {options.signoff}")
        reference = signoff_worst(options, verdict) or {}
    else:
        label = "flat"
        print(f"note  {options.mode} {corner}: reference is the flat session {options.flat}")
        flat = read_log(options.flat)
        if flat is None:
            verdict.judge(False, f"{options.flat} is missing")
            return verdict.close(name)
        expected = f"constraints/{options.mode}.sdc"
        if flat["corner"] != options.corner or flat["constraints"] != expected:
            verdict.judge(False, f"{options.flat} timed {flat['constraints']} at {flat['corner']}, not {expected} at {options.corner}")
        reference = flat["worst"]

    # worst setup and hold over every path group
    for check in ("setup", "hold"):
        if check not in reference:
            verdict.judge(False, f"no worst {check} slack in the {label} reference")
        elif check not in log["worst"]:
            verdict.judge(False, f"no worst {check} slack in {options.log}")
        else:
            here = log["worst"][check]
            difference = here - reference[check]
            verdict.judge(
                abs(difference) <= options.limit,
                f"{options.mode} {check} {corner}: {here:.2f} ps, {label} {reference[check]:.2f} ps, {difference:+.2f} ps",
            )

    # each port path of sign-off's reports, timed again in the hand-off session
    if options.signoff:
        if not log["paths"]:
            verdict.judge(False, f"{options.log} timed no port path of sign-off's reports")
        for side, start, end, signoff, here in log["paths"]:
            where = f"{options.mode} {corner} {CHECKS[side]} {start} -> {end}"
            if here == "none":
                verdict.judge(False, f"{where}: no path")
                continue
            difference = float(here) - float(signoff)
            verdict.difference(difference, f"{CHECKS[side]} {start} -> {end}")
            verdict.judge(
                abs(difference) <= options.limit,
                f"{where}: {float(here):.2f} ps, sign-off {float(signoff):.2f} ps, {difference:+.2f} ps",
            )
        return verdict.close(name)

    # the worst slack through every port, against the flat session
    keys = sorted(set(log["port_slacks"]) | set(flat["port_slacks"]))
    if not keys:
        verdict.judge(False, f"no port slack in {options.log} or {options.flat}")
    timed = 0
    for port, side in keys:
        where = f"{options.mode} {corner} {CHECKS[side]} {port}"
        here = log["port_slacks"].get((port, side), "missing")
        there = flat["port_slacks"].get((port, side), "missing")
        if "none" in (here, there) or "missing" in (here, there):
            verdict.judge(here == there, f"{where}: {here}, flat {there}", quiet=True)
            continue
        difference = float(here) - float(there)
        verdict.difference(difference, f"{CHECKS[side]} {port}")
        verdict.judge(
            abs(difference) <= options.limit,
            f"{where}: {float(here):.2f} ps, flat {float(there):.2f} ps, {difference:+.2f} ps",
            quiet=True,
        )
        timed += 1
    print(f"note  {options.mode} {corner}: {len(keys)} port slacks compared, {timed} of them timed")
    return verdict.close(name)


def compare_liberty(options):
    verdict = Verdict()
    flat = {}
    for item in options.flat:
        corner, path = item.split("=", 1)
        log = read_log(path)
        if log is None:
            verdict.judge(False, f"{path} is missing")
            continue
        flat[corner] = log["ports"]
    views = {}
    for item in options.view:
        corner, path = item.split("=", 1)
        log = read_log(path)
        if log is None:
            verdict.judge(False, f"{path} is missing")
            continue
        views[corner] = log["ports"]

    ports = sorted({key for corner_ports in flat.values() for key in corner_ports})
    if not ports:
        verdict.judge(False, "no flat port timing to compare with")
    for corner, view_ports in sorted(views.items()):
        if corner not in flat:
            verdict.judge(False, f"{corner} view: no flat timing at {corner}")
            continue
        for port, side in ports:
            value = view_ports.get((port, side), "none")
            if value == "none":
                verdict.judge(False, f"{corner} view {port} {side}: no arc")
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
    sdc.add_argument("--corner", required=True, choices=("ss", "tt", "ff"))
    sdc.add_argument("--log", required=True)
    reference = sdc.add_mutually_exclusive_group(required=True)
    reference.add_argument("--signoff")
    reference.add_argument("--flat")
    sdc.add_argument("--limit", type=float, default=5.0)
    sdc.add_argument("--root", default=".")
    sdc.add_argument("--layout-key", default="build/pnr/7_final.def")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--flat", action="append", required=True)
    liberty.add_argument("--view", action="append", required=True)
    liberty.add_argument("--tolerance", type=float, default=5.0)

    options = parser.parse_args()
    if options.command == "sdc":
        return compare_sdc(options)
    return compare_liberty(options)


if __name__ == "__main__":
    sys.exit(main())
