#!/usr/bin/env python3
import csv
import math
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
SENSOR = "u_sensor"
RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def number_or_nan(text):
    try:
        return float(text)
    except ValueError:
        return math.nan


def supply_volts(ir):
    log = ir / "VDD.log"
    if not log.is_file():
        raise Unreadable(f"{log} is missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(errors="replace"), re.MULTILINE)
    if not match:
        raise Unreadable(f"{log} gives no supply voltage")
    volts = number_or_nan(match.group(1))
    if not math.isfinite(volts):
        raise Unreadable(f"{log} gives the supply voltage as {match.group(1)!r}")
    if volts <= 0:
        raise Unreadable(f"{log} gives a supply of {volts} V")
    return volts


# Worst pin of the sensor on one rail: (drop in volts, terminal, x, y)
def sensor_drop(ir, rail, supply):
    path = ir / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise Unreadable(f"{path} has the header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if not row or row[0] != SENSOR:
                continue
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path} line {number} has {len(row)} fields")
            x, y, volts = (number_or_nan(field) for field in row[3:6])
            if not math.isfinite(x + y + volts):
                raise Unreadable(f"{path} line {number} is not numeric: {','.join(row)}")
            # Ground rises where supply falls, so both are measured from their ideal level
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[1], x, y)
    if worst is None:
        raise Unreadable(f"{path} has no pin of {SENSOR}")
    return worst


def main():
    if len(sys.argv) != 2:
        print("usage: check_sensor_drop.py SIGNOFF_OUT", file=sys.stderr)
        return 2
    ir = Path(sys.argv[1]) / "ir"
    failures = 0
    try:
        supply = supply_volts(ir)
    except Unreadable as problem:
        for rail in RAILS:
            print(f"FAIL sensor supply drop {rail}: {problem}")
        return 1

    for rail in RAILS:
        try:
            drop, terminal, x, y = sensor_drop(ir, rail, supply)
        except Unreadable as problem:
            print(f"FAIL sensor supply drop {rail}: {problem}")
            failures += 1
            continue
        percent = 100.0 * drop / supply
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} sensor supply drop {rail}: {percent:.2f}% ({1000 * drop:.2f} mV of {supply:.3f} V) "
              f"at {SENSOR}/{terminal} ({x:.2f}, {y:.2f}), limit {LIMIT_PCT:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
