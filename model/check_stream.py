import argparse
import sys

from . import engine


def read_records(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                records.append(int(text, 16))
            except ValueError:
                raise SystemExit("%s:%d: not a hex record: %r" % (path, number, text))
    return records


def first_difference(actual, expected):
    for index, (a, e) in enumerate(zip(actual, expected)):
        if a != e:
            return index
    if len(actual) != len(expected):
        return min(len(actual), len(expected))
    return None


def main():
    parser = argparse.ArgumentParser(description="compare a hit record stream with expected.hex")
    parser.add_argument("actual")
    parser.add_argument("expected")
    args = parser.parse_args()
    actual = read_records(args.actual)
    expected = read_records(args.expected)

    index = first_difference(actual, expected)
    if index is None:
        print("match: %d records" % len(expected))
        return 0
    print("first difference at record %d (actual %d records, expected %d)" % (
        index, len(actual), len(expected)))
    for name, records in (("actual", actual), ("expected", expected)):
        if index < len(records):
            print("  %-8s %016x  %s" % (name, records[index], engine.describe(records[index])))
        else:
            print("  %-8s (stream ended)" % name)
    if index:
        print("  previous %016x  %s" % (expected[index - 1], engine.describe(expected[index - 1])))
    return 1


if __name__ == "__main__":
    sys.exit(main())
