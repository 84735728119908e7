#!/usr/bin/env python3
"""Compare the flow's routed endpoint slacks with sign-off's, one corner and check at a time."""
import argparse
import sys


def read_signoff(path, side):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit(f"FAIL unreadable slack line {number} in {path}")
            pin, slack = fields[5], float(fields[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"FAIL no {side} slack in {path}")
    return slacks


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL unreadable line {number} in {path}")
            slacks[fields[0]] = min(float(fields[1]), slacks.get(fields[0], float(fields[1])))
    if not slacks:
        sys.exit(f"FAIL no endpoint in {path}")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=lambda pin: slacks[pin])[:count]


def compare(label, signoff, flow, count, limit):
    rows = []
    failed = 0
    flow_floor = max(flow.values())
    pins = worst(signoff, count)
    pins += [pin for pin in worst(flow, count) if pin not in pins]
    for pin in pins:
        theirs = signoff.get(pin)
        ours = flow.get(pin)
        if theirs is None:
            verdict, difference = "not in sign-off's report", None
        elif ours is None:
            # The flow lists its worst endpoints only, so a missing one is better than all of them.
            if flow_floor > theirs + limit:
                verdict, difference = f"flow above {flow_floor:.3f}", None
            else:
                verdict, difference = "ok, below the flow's list", None
        else:
            difference = ours - theirs
            verdict = "ok" if abs(difference) <= limit else "over"
        if not verdict.startswith("ok"):
            failed += 1
        rows.append((pin, theirs, ours, difference, verdict))
    return rows, failed


def number(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-slow", required=True, help="sign-off's sta.tsv, slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off's sta.tsv, fast corner")
    parser.add_argument("--flow-slow", required=True, help="the flow's endpoint list, slow corner")
    parser.add_argument("--flow-fast", required=True, help="the flow's endpoint list, fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.14, help="ns, 2% of the core period")
    parser.add_argument("--table", help="write the comparison as an RST table")
    args = parser.parse_args()

    sides = [
        ("setup, slow corner", read_signoff(args.signoff_slow, "max"), read_flow(args.flow_slow)),
        ("hold, fast corner", read_signoff(args.signoff_fast, "min"), read_flow(args.flow_fast)),
    ]
    lines = []
    failures = 0
    for label, signoff, flow in sides:
        rows, failed = compare(label, signoff, flow, args.count, args.limit)
        failures += failed
        width = max(len(row[0]) for row in rows)
        rule = f"{'=' * width}  =========  =========  ==========  {'=' * 24}"
        lines += [label, "~" * len(label), "", rule,
                  f"{'endpoint':<{width}}  sign-off   flow       difference  verdict", rule]
        for pin, theirs, ours, difference, verdict in rows:
            lines.append(f"{pin:<{width}}  {number(theirs):<9}  {number(ours):<9}  {number(difference):<10}  {verdict}")
        lines += [rule, ""]
        spread = [abs(row[3]) for row in rows if row[3] is not None]
        print(f"{label}: {len(rows)} endpoints, largest difference {max(spread, default=0):.3f} ns, "
              f"{failed} over {args.limit} ns or missing")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines))
    if failures:
        print(f"FAIL {failures} endpoints differ by more than {args.limit} ns or are missing")
        return 1
    print("PASS flow and sign-off agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
