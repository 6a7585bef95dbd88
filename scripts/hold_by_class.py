#!/usr/bin/env python3
"""Hold slack by endpoint class: each flow reading against sign-off's extraction."""

import argparse
import collections
import statistics
import sys


def read_ends(path):
    ends = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            kind, slack, pin, start = fields
            ends[pin] = (kind, float(slack), start)
    if not ends:
        sys.exit(f"FAIL {path}: no endpoints")
    return ends


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LABEL=FILE, sign-off's extraction")
    parser.add_argument("--reading", action="append", required=True, help="LABEL=FILE, a flow reading")
    parser.add_argument("--near", type=float, default=None,
                        help="take the differences only at ends that the reading puts under this slack (ps), "
                             "those that its repair padded")
    parser.add_argument("--below", type=float, action="append", default=[],
                        help="also count the ends under this sign-off slack (ps)")
    args = parser.parse_args()

    reference_label, reference_file = args.reference.split("=", 1)
    reference = read_ends(reference_file)
    readings = [(label, read_ends(path)) for label, path in (item.split("=", 1) for item in args.reading)]

    for label, ends in readings:
        missing = set(reference) ^ set(ends)
        if missing:
            sys.exit(f"FAIL {label}: {len(missing)} endpoints not in both files, e.g. {sorted(missing)[0]}")

    classes = collections.defaultdict(list)
    for pin, (kind, _, _) in reference.items():
        classes[kind].append(pin)

    # Worst slack of each class in each reading
    labels = [reference_label] + [label for label, _ in readings]
    print("worst hold slack (ps)")
    print(f"{'class':12} {'ends':>6} " + " ".join(f"{label:>10}" for label in labels))
    for kind in sorted(classes):
        pins = classes[kind]
        worst = [min(reference[pin][1] for pin in pins)]
        worst += [min(ends[pin][1] for pin in pins) for _, ends in readings]
        print(f"{kind:12} {len(pins):6d} " + " ".join(f"{value:10.2f}" for value in worst))

    # How much each reading overstates hold against sign-off, by end
    for label, ends in readings:
        print()
        scope = "" if args.near is None else f", ends it puts under {args.near:g} ps"
        print(f"{label} minus {reference_label} (ps): positive is optimistic{scope}")
        print(f"{'class':12} {'ends':>6} {'median':>8} {'p99':>8} {'max':>8} {'min':>8}  worst end")
        for kind in sorted(classes):
            pins = [pin for pin in classes[kind] if args.near is None or ends[pin][1] < args.near]
            if not pins:
                print(f"{kind:12} {0:6d}")
                continue
            gaps = {pin: ends[pin][1] - reference[pin][1] for pin in pins}
            values = list(gaps.values())
            worst_pin = max(gaps, key=gaps.get)
            print(f"{kind:12} {len(pins):6d} {statistics.median(values):8.2f} {percentile(values, 0.99):8.2f} "
                  f"{max(values):8.2f} {min(values):8.2f}  {worst_pin} from {reference[worst_pin][2]}")

    for limit in args.below:
        print()
        print(f"ends under {limit:g} ps of hold")
        print(f"{'class':12} " + " ".join(f"{label:>10}" for label in labels))
        for kind in sorted(classes):
            pins = classes[kind]
            counts = [sum(reference[pin][1] < limit for pin in pins)]
            counts += [sum(ends[pin][1] < limit for pin in pins) for _, ends in readings]
            print(f"{kind:12} " + " ".join(f"{value:10d}" for value in counts))


if __name__ == "__main__":
    main()
