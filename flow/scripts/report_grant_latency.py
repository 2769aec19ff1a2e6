#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE grant_latency_cycles (-?\d+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="testbench log of +test=workload")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=4)
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    def fail(text):
        failures.append(text)
        note("FAIL " + text)

    note(f"grant latency from {args.log}")
    try:
        with open(args.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        fail(f"log: {error}")
        log = None

    if log is not None:
        figures = []
        for line in log:
            if line.startswith("FIGURE grant_latency_cycles"):
                match = FIGURE.match(line)
                if not match:
                    fail(f"unparsed line: {line}")
                else:
                    figures.append(int(match.group(1)))
        verdicts = [line.strip() for line in log if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        if verdicts != ["BENCH PASS"]:
            fail(f"bench verdict {verdicts or 'missing'}, not one BENCH PASS")
        if len(figures) != 1:
            fail(f"{len(figures)} grant latency figures, not one")
        elif figures[0] < 0:
            fail("no answer was seen, so no latency was measured")
        elif figures[0] > args.limit:
            fail(f"grant latency {figures[0]} cycles above {args.limit}")
        else:
            note(f"grant latency {figures[0]} cycles, at most {args.limit}")

    verdict = "FAIL" if failures else "PASS"
    note(f"grant latency: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
