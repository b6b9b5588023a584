"""Reads the lane monitor's lines (tests/rate) from a trial's workload run."""

import os
import re

SOURCES = ["tests/rate/lane_decode_monitor.sv", "tests/rate/lane_rate_monitor.sv", "tests/trials/lane_rate_bind.sv"]
CAUSES = ["not_listed", "end_entry", "idle_cycle", "words_full", "unwritten", "write_port", "in_flight",
          "earlier_words", "unclassified"]

MONITOR_LINE = re.compile(r"^MONITOR lane=(\d+)( [a-z_]+)?((?: [^\s=]+=\S+)+)$")
FIELD = re.compile(r" ([^\s=]+)=(\S+)")
FAIL_LINE = re.compile(r"MONITOR FAIL.*$", re.M)

# the lines that a trial needs from each lane, and their fields
NEEDED = {
    "lane": ["read_wait", "output_cycles"],
    "wait_cause": CAUSES + ["total"],
    "parser": ["queue_full", "list_full", "cycles"],
    "partial_steps": ["total"],
    "partial_lost": ["total"],
    "mirror": ["faults", "skid_depth", "pop"],
}


def sources(root):
    return [os.path.join(root, path) for path in SOURCES]


def parse_lines(text):
    lines = {}
    faults = []
    for line in text.splitlines():
        if not line.startswith("MONITOR ") or line.startswith("MONITOR FAIL"):
            continue
        match = MONITOR_LINE.match(line)
        if not match:
            faults.append("unparsed line: %s" % line)
            continue
        kind = (match.group(2) or " lane").strip()
        fields = dict(FIELD.findall(match.group(3)))
        entry = lines.setdefault((int(match.group(1)), kind), {})
        if set(entry) & set(fields):
            faults.append("lane %s reports %s twice" % (match.group(1), kind))
        entry.update(fields)
    return lines, faults


def number(fields, name):
    return int(fields[name])


def lane_figures(lane, lines):
    cause = {name: number(lines["wait_cause"], name) for name in CAUSES}
    lost = number(lines["partial_lost"], "total")
    return {
        "lane": lane,
        "read_wait": number(lines["lane"], "read_wait"),
        "wait_cause": cause,
        "parser_queue_full": number(lines["parser"], "queue_full"),
        "parser_list_full": number(lines["parser"], "list_full"),
        "partial_steps": number(lines["partial_steps"], "total"),
        "partial_lost_bytes": lost,
        "partial_lost_cycles": lost / 8,
        "skid_depth": lines["mirror"]["skid_depth"],
        "pop": lines["mirror"]["pop"],
    }


def read(text, lanes):
    """Figures of every lane and their totals, and the faults as (kind, message)."""
    found, problems = parse_lines(text)
    problems += ["the monitor failed: %s" % line for line in FAIL_LINE.findall(text)]
    figures = []
    for lane in range(lanes):
        lines = {}
        for kind, names in NEEDED.items():
            fields = found.get((lane, kind), {})
            missing = [name for name in names if name not in fields]
            if missing:
                problems.append("lane %d: no %s in its %s line" % (lane, ", ".join(missing), kind))
            lines[kind] = fields
        if any(problem.startswith("lane %d:" % lane) for problem in problems):
            continue
        try:
            lane_result = lane_figures(lane, lines)
            mirror_faults = number(lines["mirror"], "faults")
        except ValueError as error:
            problems.append("lane %d: %s" % (lane, error))
            continue
        if mirror_faults:
            problems.append("lane %d: %d mirror faults" % (lane, mirror_faults))
        if sum(lane_result["wait_cause"].values()) != lane_result["read_wait"]:
            problems.append("lane %d: wait causes add up to %d of %d read waits" % (
                lane, sum(lane_result["wait_cause"].values()), lane_result["read_wait"]))
        if lane_result["wait_cause"]["unclassified"]:
            problems.append("lane %d: %d unclassified waits" % (lane, lane_result["wait_cause"]["unclassified"]))
        figures.append(lane_result)
    extra = sorted(lane for lane, _ in found if lane >= lanes)
    if extra:
        problems.append("lines of lane %d, beyond the %d lanes" % (extra[0], lanes))

    faults = [("lane_monitor", "lane monitor: " + problem) for problem in problems]
    if faults or len(figures) != lanes:
        return None, faults or [("lane_monitor", "lane monitor: no figures")]
    total = {
        "read_wait": sum(lane["read_wait"] for lane in figures),
        "wait_cause": {name: sum(lane["wait_cause"][name] for lane in figures) for name in CAUSES},
    }
    for name in ["parser_queue_full", "parser_list_full", "partial_steps", "partial_lost_bytes"]:
        total[name] = sum(lane[name] for lane in figures)
    total["partial_lost_cycles"] = total["partial_lost_bytes"] / 8
    return {"lanes": figures, "total": total}, []


def describe(name, monitor):
    lane = monitor["lanes"][0]
    causes = ", ".join("%s %d" % (cause, count) for cause, count in lane["wait_cause"].items() if count)
    return "%s: lane 0 has %d read waits (%s), %d parser stalls on a full command queue, %.0f cycles lost in partial steps" % (
        name, lane["read_wait"], causes or "none", lane["parser_queue_full"], lane["partial_lost_cycles"])


def summary_lines(rows):
    """Table of lane 0 and of all lanes for each trial, and whether every trial had its figures."""
    columns = ["read_wait"] + CAUSES + ["queue_full", "lost_cycles"]
    width = max([len("trial")] + [len(row["name"]) for row in rows]) + 1
    layout = "%%-%ds %%-5s" % width + "".join(" %%%ds" % max(len(name), 6) for name in columns)
    lines = ["", "lane monitor: far-read waits by cause, parser stalls on a full command queue, cycles lost in partial steps",
             layout % tuple(["trial", "lanes"] + columns)]
    complete = True
    for row in rows:
        monitor = row.get("monitor")
        if row["faults"] or not monitor:
            # a trial without faults must have its figures
            if not row["faults"]:
                complete = False
            lines.append(layout % tuple([row["name"], "-" if row["faults"] else "none"] + ["-"] * len(columns)))
            continue
        for scope, figures in [("0", monitor["lanes"][0]), ("all", monitor["total"])]:
            values = [figures["read_wait"]] + [figures["wait_cause"][name] for name in CAUSES]
            values += [figures["parser_queue_full"], "%.0f" % figures["partial_lost_cycles"]]
            lines.append(layout % tuple([row["name"], scope] + values))
    return lines, complete
