#!/usr/bin/env python3
"""Static IR drop per rail across both levels, from two sign-off run folders."""

import csv
import json
import pathlib
import sys

LIMIT_PERCENT = 2.5
PARTITIONS = ("u_part_nw", "u_part_ne", "u_part_sw", "u_part_se")


def fail(message):
    print(f"combined_ir: FAIL: {message}")
    sys.exit(1)


def voltages(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        expected = {"Instance", "Terminal", "Voltage"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            fail(f"{path} has no columns {sorted(expected)}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path} line {number} does not parse")
    if not rows:
        fail(f"{path} has no rows")
    return rows


# The run's supply follows from its own drop figures, since signoff gives
# each drop in mV and as a share of the corner's supply.
def supply(run_folder):
    path = run_folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        millivolts = float(figures["ir_drop_mv"])
        percent = float(figures["ir_drop_pct"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no ir_drop_mv and ir_drop_pct figures")
    if percent <= 0:
        fail(f"{path} gives a drop of {percent} %")
    return round(millivolts / percent / 10, 3)


def drop(rail, voltage, volts):
    return volts - voltage if rail == "VDD" else voltage


def main():
    if len(sys.argv) != 3:
        fail("usage: combined_ir.py PARTITION_RUN_FOLDER TOP_RUN_FOLDER")
    partition_run = pathlib.Path(sys.argv[1])
    top_run = pathlib.Path(sys.argv[2])
    volts = supply(partition_run)
    if supply(top_run) != volts:
        fail(f"the runs are at different supplies, {volts} V and {supply(top_run)} V")
    print(f"supply {volts} V")
    partition_folder = partition_run / "ir"
    top_folder = top_run / "ir"
    failed = False
    for rail in ("VDD", "VSS"):
        # Worst drop inside the partition, measured from its own pins
        inside = max(drop(rail, voltage, volts) for _, voltage in voltages(partition_folder / f"{rail}.voltage.csv"))

        # Worst drop of the top's grid at each partition copy's pins
        at_pins = {}
        for instance, voltage in voltages(top_folder / f"{rail}.voltage.csv"):
            if instance in PARTITIONS:
                at_pins[instance] = max(at_pins.get(instance, 0.0), drop(rail, voltage, volts))
        missing = [name for name in PARTITIONS if name not in at_pins]
        if missing:
            fail(f"the top's {rail} report has no pins of {', '.join(missing)}")

        for instance in PARTITIONS:
            total = inside + at_pins[instance]
            percent = 100.0 * total / volts
            verdict = "pass" if percent <= LIMIT_PERCENT else "FAIL"
            print(f"{rail} {instance}: top {1000 * at_pins[instance]:.2f} mV + partition {1000 * inside:.2f} mV"
                  f" = {percent:.3f} % (at most {LIMIT_PERCENT}) {verdict}")
            failed = failed or verdict != "pass"
    if failed:
        fail("combined drop over its limit")
    print("combined_ir: PASS")


if __name__ == "__main__":
    main()
