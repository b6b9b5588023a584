import argparse
import sys

from . import casefiles
from . import engine


def main():
    parser = argparse.ArgumentParser(
        description="recompute a case's hit stream from its files and compare it with expected.hex")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--dump", action="store_true", help="print every expected record decoded")
    args = parser.parse_args()
    failures = 0
    for folder in args.folders:
        case, records, survivors, decoded_total = casefiles.recompute(folder)
        words = case["words"]
        problems = []
        if records != case["expected"]:
            problems.append("records differ from expected.hex")
        if decoded_total != words[15]:
            problems.append("decoded total %d, config says %d" % (decoded_total, words[15]))
        if engine.blocks_fetched(survivors) != words[16]:
            problems.append("%d blocks fetched, config says %d" % (engine.blocks_fetched(survivors), words[16]))
        print("%s: %d records, survivors %s, decoded %d: %s" % (
            folder, len(records), ["%016x" % m for m in survivors], decoded_total,
            "; ".join(problems) or "consistent"))
        if args.dump:
            for record in case["expected"]:
                print("%016x  %s" % (record, engine.describe(record)))
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
