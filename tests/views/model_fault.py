"""Writes a faulty copy of one of tru's Liberty models for the views check."""

import argparse
import re
import sys


def pin_span(lines, port):
    """First and last line of the group pin("port")."""
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        sys.exit(f"model fault: no pin {port}")
    depth = 0
    for i in range(start, len(lines)):
        depth += lines[i].count("{") - lines[i].count("}")
        if depth == 0:
            return start, i
    sys.exit(f"model fault: pin {port} is not closed")


def timing_groups(lines, start, stop):
    """Spans of the timing() groups inside lines[start:stop + 1], with their type."""
    groups = []
    i = start
    while i <= stop:
        if lines[i].strip() == "timing() {":
            depth = 0
            for j in range(i, stop + 1):
                depth += lines[j].count("{") - lines[j].count("}")
                if depth == 0:
                    break
            kind = next((m.group(1) for m in (re.search(r"timing_type : (\w+);", x) for x in lines[i:j]) if m), None)
            groups.append((i, j, kind))
            i = j
        i += 1
    return groups


def raise_setup(lines, port, delay):
    start, stop = pin_span(lines, port)
    changed = 0
    for first, last, kind in timing_groups(lines, start, stop):
        if kind != "setup_rising":
            continue
        for i in range(first, last + 1):
            if "values(" in lines[i]:
                lines[i] = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group(0)) + delay:.4f}", lines[i])
                changed += 1
    return changed


def drop_arc(lines, port, kind):
    start, stop = pin_span(lines, port)
    spans = [(first, last) for first, last, k in timing_groups(lines, start, stop) if k == kind]
    for first, last in reversed(spans):
        del lines[first:last + 1]
    return len(spans)


def late_arc(lines, port, late_lines):
    start, stop = pin_span(lines, port)
    late_start, late_stop = pin_span(late_lines, port)
    lines[start:stop + 1] = late_lines[late_start:late_stop + 1]
    return int(lines != late_lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["raise-setup", "drop-arc", "late-arc"])
    parser.add_argument("--model", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--delay", type=float, default=30.0)
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--late", help="late model whose arc replaces the early one")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    if args.fault == "raise-setup":
        changed = raise_setup(lines, args.port, args.delay)
    elif args.fault == "drop-arc":
        changed = drop_arc(lines, args.port, args.type)
    else:
        if not args.late:
            sys.exit("model fault: late-arc needs --late")
        changed = late_arc(lines, args.port, open(args.late).read().split("\n"))
    if not changed:
        sys.exit(f"model fault: {args.fault} changed nothing at {args.port}")
    lines[0] = f"/* Faulty copy ({args.fault} at {args.port}) written by tests/views/model_fault.py */\n" + lines[0]
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
