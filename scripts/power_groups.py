#!/usr/bin/env python3
"""Power by group from the sign-off power report"""

import csv
import json
import os
import sys

signoff_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("BUILD_DIR", "build"), "signoff", "shp")
report_path = os.path.join(signoff_dir, "report.json")
instances_path = os.path.join(signoff_dir, "power", "instances.tsv")
for path in (report_path, instances_path):
    if not os.path.exists(path):
        sys.exit(f"power_groups: FAIL {path} is missing")

# Read the sign-off groups
with open(report_path) as report_file:
    figures = json.load(report_file)["figures"]
groups = ("clock", "sequential", "combinational", "macro")
total = figures["power_mw"]
print(f"power_groups: workload {figures['workload_ns']:.0f} ns, total {total:.2f} mW")
for group in groups:
    value = figures[f"{group}_power_mw"]
    print(f"power_groups: {group:<14s} {value:6.2f} mW {100 * value / total:5.1f}%")
print(f"power_groups: {'leakage':<14s} {figures['leakage_power_mw']:6.2f} mW (within the groups above)")
print(f"power_groups: {'outside SRAMs':<14s} {total - figures['macro_power_mw']:6.2f} mW")

# Sum the hold cells
# Hold repair names its buffers hold*, in every stage of the flow.
sums = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
count = 0
with open(instances_path) as instances:
    rows = csv.DictReader(instances, delimiter="\t")
    if rows.fieldnames is None or not set(sums) <= set(rows.fieldnames):
        sys.exit(f"power_groups: FAIL unexpected columns in {instances_path}")
    for row in rows:
        if row["instance"].startswith("hold"):
            count += 1
            for key in sums:
                sums[key] += float(row[key])
if count == 0:
    sys.exit("power_groups: FAIL no hold cell in the power report")
print(f"power_groups: hold cells {count}: internal {1e3 * sums['internal_w']:.3f} mW, "
      f"switching {1e3 * sums['switching_w']:.3f} mW, leakage {1e3 * sums['leakage_w']:.3f} mW, "
      f"total {1e3 * sums['total_w']:.3f} mW")
