#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : static drop of top and partition added per rail
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="sign-off output folder of the top")
parser.add_argument("--partition", required=True, help="sign-off output folder of the partition")
parser.add_argument("--cell", default="pca_channel")
parser.add_argument("--power", default="VDD")
parser.add_argument("--ground", default="VSS")
parser.add_argument("--supply", type=float, default=1.20, help="volts at the power corner")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
arguments = parser.parse_args()


class MissingInput(Exception):
    pass


def read_rows(path, columns):
    if not path.is_file():
        raise MissingInput(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
        if absent:
            raise MissingInput(f"{path} has no column {', '.join(absent)}")
        rows = list(reader)
    if not rows:
        raise MissingInput(f"{path} has no rows")
    return rows


def drop_mv(net, volts):
    if net == arguments.power:
        return (arguments.supply - volts) * 1000.0
    return volts * 1000.0


# ----------------------------------------------------------------------------
# Partition instances of the top
# ----------------------------------------------------------------------------

def partition_instances():
    path = Path(arguments.top) / "power" / "instances.tsv"
    if not path.is_file():
        raise MissingInput(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if "instance" not in (reader.fieldnames or []) or "cell" not in reader.fieldnames:
            raise MissingInput(f"{path} has no column instance or cell")
        names = sorted(row["instance"] for row in reader if row["cell"] == arguments.cell)
    if not names:
        raise MissingInput(f"{path} lists no instance of {arguments.cell}")
    return names


# ----------------------------------------------------------------------------
# Drops per rail
# ----------------------------------------------------------------------------

def rail_figures(net, instances):
    columns = ["Instance", "Terminal", "Voltage"]
    top_rows = read_rows(Path(arguments.top) / "ir" / f"{net}.voltage.csv", columns)
    own_rows = read_rows(Path(arguments.partition) / "ir" / f"{net}.voltage.csv", columns)

    own = max(drop_mv(net, float(row["Voltage"])) for row in own_rows)

    figures = []
    for instance in instances:
        pins = [float(row["Voltage"]) for row in top_rows
                if row["Instance"] == instance and row["Terminal"] == net]
        if not pins:
            raise MissingInput(f"{net}.voltage.csv of the top has no pin {instance}/{net}")
        top = max(drop_mv(net, volts) for volts in pins)
        figures.append((instance, net, len(pins), top, own))
    return figures


try:
    instances = partition_instances()
    figures = []
    for net in (arguments.power, arguments.ground):
        figures += rail_figures(net, instances)
except (MissingInput, ValueError) as error:
    print(f"IR BUDGET ERROR: {error}")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percent(millivolts):
    return millivolts / (arguments.supply * 10.0)


print(f"{'partition':<12} {'rail':<5} {'pins':>5} {'top mV':>8} {'own mV':>8} "
      f"{'sum mV':>8} {'sum %':>7} {'limit %':>8}")
over = False
for instance, net, pins, top, own in figures:
    total = top + own
    over |= percent(total) > arguments.limit
    print(f"{instance:<12} {net:<5} {pins:>5} {top:>8.3f} {own:>8.3f} "
          f"{total:>8.3f} {percent(total):>7.3f} {arguments.limit:>8.3f}")

if over:
    print("IR BUDGET FAIL")
    sys.exit(1)
print("IR BUDGET PASS")
