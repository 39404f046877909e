#!/usr/bin/env python3
# Timing model differences between two releases

import re
import sys

PIN = re.compile(r'\s*pin\("([^"]+)"\)')
RELATED = re.compile(r'\s*related_pin\s*:\s*"([^"]+)"')
TIMING_TYPE = re.compile(r"\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"\s*(\w+)\(\w+\)\s*{")
VALUES = re.compile(r'\s*values\("([^"]+)"\)')


def fail(message):
    print(f"compare_models: FAIL {message}")
    sys.exit(1)


def read_arcs(path):
    arcs = {}
    pin = related = timing_type = table = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for line in lines:
        for pattern in (PIN, RELATED, TIMING_TYPE, TABLE):
            match = pattern.match(line)
            if match:
                if pattern is PIN:
                    pin = match.group(1)
                elif pattern is RELATED:
                    related = match.group(1)
                elif pattern is TIMING_TYPE:
                    timing_type = match.group(1)
                else:
                    table = match.group(1)
        match = VALUES.match(line)
        if match and pin is not None:
            arcs[(pin, related, timing_type, table)] = [float(value) for value in match.group(1).split(",")]
    if not arcs:
        fail(f"{path} holds no timing table")
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: compare_models.py OLD.lib NEW.lib [ROWS]")
    rows = int(sys.argv[3]) if len(sys.argv) == 4 else 10
    old = read_arcs(sys.argv[1])
    new = read_arcs(sys.argv[2])

    # tables must match one for one
    if old.keys() != new.keys():
        fail(f"the models differ in their tables: {len(old.keys() - new.keys())} only in the old one, "
             f"{len(new.keys() - old.keys())} only in the new one")

    # largest change of each table, in ns or pF as the model gives them
    changes = []
    for key, values in old.items():
        if len(values) != len(new[key]):
            fail(f"table {key} has {len(values)} values in the old model and {len(new[key])} in the new one")
        change = max(abs(b - a) for a, b in zip(values, new[key]))
        if change > 0:
            changes.append((change, key, values[0], new[key][0]))
    changes.sort(key=lambda item: (-item[0], item[1]))
    print(f"compare_models: {len(old)} tables, {len(changes)} changed")
    for change, (pin, related, timing_type, table), before, after in changes[:rows]:
        print(f"{change:.5f}  {pin} {related} {timing_type} {table}  first value {before} -> {after}")


if __name__ == "__main__":
    main()
