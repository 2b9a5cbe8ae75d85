#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_markers.py : marker counts by rule from a KLayout report
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
PROPERTY = re.compile(r"^\[#?([^\]]+)\] \w+: (\S+)$")
LOG_LINE = re.compile(r"^\s*(\d+)  (.*)$")
RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")
OPERATION_LINE = re.compile(r'^"([^"]+)" in: (\S+\.drc):(\d+)$')


def unquote(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] and text[0] in "'\"":
        return text[1:-1]
    return text


def categories(parent, prefix=""):
    for category in parent.findall("category"):
        name = prefix + unquote(category.findtext("name"))
        yield name, (category.findtext("description") or "").strip()
        nested = category.find("categories")
        if nested is not None:
            yield from categories(nested, name + ".")


def extent(value):
    """Bounding box of a marker's shape, from its value text (um)."""
    body = value.split(":", 1)[-1]
    numbers = [float(number) for number in NUMBER.findall(body)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ValueError("not a KLayout report database")
    rules = dict(categories(root.find("categories")))
    markers = []
    for item in root.find("items").findall("item"):
        rule = unquote(item.findtext("category"))
        if rule not in rules:
            raise ValueError(f"marker of unknown rule {rule!r}")
        cell = unquote(item.findtext("cell"))
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if not value.startswith("[")]
        properties = [PROPERTY.sub(r"\1=\2", value) for value in values if PROPERTY.match(value)]
        markers.append((rule, cell, shapes[0] if shapes else "", " ".join(properties)))
    return rules, markers


def progress(path, min_rules):
    """Rules ended so far and the slowest deck lines, from a timed log."""
    ended = []
    line_seconds = Counter()
    current, started, previous = None, 0, 0
    with open(path, errors="replace") as handle:
        for text in handle:
            match = LOG_LINE.match(text.rstrip("\n"))
            if not match:
                continue
            seconds, body = int(match.group(1)), match.group(2)
            if current:
                line_seconds[current] += seconds - previous
            previous = seconds
            operation = OPERATION_LINE.match(body)
            rule = RULE_LINE.match(body)
            if operation:
                current, started = f"{operation.group(2)}:{operation.group(3)} {operation.group(1)}", seconds
            elif rule:
                ended.append((seconds, rule.group(1), int(rule.group(2))))
                current = None

    print(f"{len(ended)} rule outputs in the log, the last at {ended[-1][0] if ended else '-'} s")
    for seconds, rule, count in ended:
        if count:
            print(f"  {rule:<22} {count:>8}  at {seconds} s")
    if current:
        print(f"last operation in the log: {current}, started at {started} s")
    print("slowest deck lines (s):")
    for where, seconds in line_seconds.most_common(12):
        print(f"  {seconds:>7}  {where}")
    if len(ended) < min_rules:
        print(f"FAIL  log {path}: {len(ended)} rule outputs, at least {min_rules} expected")
        return 1
    print(f"PASS  log {path}: {len(ended)} rule outputs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--report")
    parser.add_argument("--progress", metavar="LOG", help="timed log of run_decks.sh, for a run that may not have ended")
    parser.add_argument("--min-rules", type=int, default=1)
    parser.add_argument("--csv")
    args = parser.parse_args()

    if args.progress:
        return progress(args.progress, args.min_rules)
    if not args.report:
        parser.error("--report or --progress is needed")

    try:
        rules, markers = read(args.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"FAIL  {args.deck}: report {args.report} not read: {error}")
        return 1

    # A deck that stopped early writes a short report
    if len(rules) < args.min_rules:
        print(f"FAIL  {args.deck}: {len(rules)} rules in the report, at least {args.min_rules} expected")
        return 1

    by_rule = Counter(marker[0] for marker in markers)
    cells = {}
    for rule, cell, _, _ in markers:
        cells.setdefault(rule, Counter())[cell] += 1

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["rule", "cell", "x_min_um", "y_min_um", "x_max_um", "y_max_um", "properties", "shape"])
            for rule, cell, value, properties in markers:
                box = extent(value)
                corners = [f"{number:.3f}" for number in box] if box else ["", "", "", ""]
                writer.writerow([rule, cell, *corners, properties, value[:200]])

    if by_rule:
        print(f"{'rule':<22} {'markers':>8}  cells (markers)")
        for rule, count in sorted(by_rule.items(), key=lambda pair: (-pair[1], pair[0])):
            where = ", ".join(f"{cell} ({number})" for cell, number in cells[rule].most_common(4))
            if len(cells[rule]) > 4:
                where += f", {len(cells[rule]) - 4} more"
            print(f"{rule:<22} {count:>8}  {where}")
            print(f"{'':<22} {'':>8}  {rules[rule][:100]}")
        print(f"FAIL  {args.deck}: {len(markers)} markers in {len(by_rule)} of {len(rules)} rules")
        return 1

    print(f"PASS  {args.deck}: 0 markers in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
