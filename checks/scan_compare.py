#!/usr/bin/env python3
import argparse
import re
import sys

REPORT_LINE = re.compile(r"chain (\d+) clock (\S+) flops (\d+) wire \S+ um first (\S+) last (\S+)$")
RESULT_LINE = re.compile(r"chain (\d+) flops (\d+) (true|inverting|unknown) errors (\d+) compared (\d+)$")
DONE_LINE = re.compile(r"scan shift done after (\d+) edges$")
MIN_COMPARED = 64


def read_report(path, offset, expected):
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            chain = int(match.group(1)) + offset
            if chain in expected:
                sys.exit(f"{path}:{number}: chain {chain} is given twice")
            expected[chain] = int(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("reports", nargs="+", help="stitch report, or REPORT@OFFSET for a slice inside the top")
    args = parser.parse_args()

    expected = {}
    for item in args.reports:
        path, _, offset = item.partition("@")
        read_report(path, int(offset or 0), expected)
    if not expected:
        sys.exit("no chains in the stitch reports")

    results = {}
    done = False
    with open(args.log) as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            if line.startswith("chain "):
                match = RESULT_LINE.match(line)
                if not match:
                    sys.exit(f"{args.log}:{number}: cannot read '{line}'")
                chain, flops, polarity, errors, compared = match.groups()
                results[int(chain)] = (int(flops), polarity, int(errors), int(compared))
            elif DONE_LINE.match(line):
                done = True
    if not done:
        sys.exit(f"{args.log}: the simulation did not finish")

    failures = 0
    for chain in sorted(set(expected) | set(results)):
        if chain not in results:
            print(f"FAIL chain {chain}: not simulated")
            failures += 1
            continue
        if chain not in expected:
            print(f"FAIL chain {chain}: not in the stitch report")
            failures += 1
            continue
        flops, polarity, errors, compared = results[chain]
        # every scan flop gives out the inverse of what it took
        predicted = "inverting" if expected[chain] % 2 else "true"
        problems = []
        if flops != expected[chain]:
            problems.append(f"{flops} flops simulated, {expected[chain]} stitched")
        if polarity != predicted:
            problems.append(f"{polarity} polarity, {predicted} predicted")
        if errors:
            problems.append(f"{errors} of {compared} bits wrong")
        if compared < MIN_COMPARED:
            problems.append(f"only {compared} bits compared")
        verdict = "FAIL" if problems else "pass"
        detail = ", ".join(problems) if problems else f"{flops} flops, {polarity}, {compared} bits"
        print(f"{verdict} chain {chain}: {detail}")
        failures += bool(problems)

    print(f"{len(expected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
