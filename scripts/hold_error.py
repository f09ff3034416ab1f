#!/usr/bin/env python3
"""Compares two hold_by_class dumps (flow view, sign-off view) endpoint by endpoint, per path class."""
import collections
import statistics
import sys


def read(path):
    endpoints = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: hold_error, {path}:{number} is not 'endpoint class slack'")
            endpoints[fields[0]] = (fields[1], float(fields[2]))
    if not endpoints:
        sys.exit(f"FAIL: hold_error, {path} is empty")
    return endpoints


if len(sys.argv) != 3:
    sys.exit("usage: hold_error.py FLOW_DUMP SIGNOFF_DUMP")
flow, signoff = read(sys.argv[1]), read(sys.argv[2])
classes = collections.defaultdict(list)
for endpoint, (path_class, slack) in signoff.items():
    if endpoint in flow:
        classes[path_class].append((flow[endpoint][1] - slack, flow[endpoint][1], slack))
if not classes:
    sys.exit("FAIL: hold_error, the dumps share no endpoint")

print(f"{'class':<12} {'endpoints':>9} {'mean error':>10} {'largest':>8} {'flow worst':>10} {'sign-off worst':>14}")
for path_class in sorted(classes):
    rows = classes[path_class]
    errors = [row[0] for row in rows]
    print(f"{path_class:<12} {len(rows):>9} {statistics.mean(errors):>10.2f} {max(errors):>8.2f}"
          f" {min(row[1] for row in rows):>10.2f} {min(row[2] for row in rows):>14.2f}")
