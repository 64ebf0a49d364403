#!/usr/bin/env python3
"""The [frozen] except list of a sign-off configuration against the cells that an ECO removed."""

import sys
import tomllib

config_path, removed_path = sys.argv[1:3]
with open(config_path, "rb") as handle:
    listed = tomllib.load(handle).get("frozen", {}).get("except")
if listed is None:
    sys.exit(f"{config_path} has no [frozen] except list")
removed = open(removed_path).read().split()
if not removed:
    sys.exit(f"{removed_path} names no cell")
listed_set = set(listed)
removed_set = set(removed)
missing = sorted(removed_set - listed_set)
extra = sorted(listed_set - removed_set)
for name in missing:
    print(f"removed but not listed: {name}")
for name in extra:
    print(f"listed but not removed: {name}")
if missing or extra or len(listed) != len(listed_set):
    sys.exit(f"except list and removed cells differ ({len(missing)} unlisted, {len(extra)} not removed)")
print(f"except list matches the {len(removed)} removed cells")
