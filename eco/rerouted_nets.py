import argparse
import sys


def fail(message):
    print(f"rerouted_nets: FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    # each net's text in the NETS section, connections and wiring
    nets = {}
    current = None
    inside = False
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            current = None
            continue
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1]
            nets[current] = []
        if current is None:
            fail(f"{path}: '{line.strip()}' comes before any net")
        nets[current].append(line.strip())
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


def wiring(text):
    # the routed part of a net: from its first ROUTED or NEW statement on
    joined = " ".join(text)
    for key in (" + ROUTED ", " + FIXED ", " + COVER "):
        if key in joined:
            return joined[joined.index(key):]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    moved = sorted(name for name in start.keys() & final.keys() if wiring(start[name]) != wiring(final[name]))
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    for name in moved:
        clock = " (clock)" if any("USE CLOCK" in line for line in final[name]) else ""
        print(f"rerouted {name}{clock}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    print(f"{len(moved)} nets rerouted, {len(added)} added, {len(removed)} removed, of {len(start)}")


main()
