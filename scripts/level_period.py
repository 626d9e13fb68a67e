#!/usr/bin/env python3
"""Prints a level's core period in ns, the CORE_PERIOD of its sign-off configuration's modes."""

import json
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: level_period.py signoff/LEVEL.toml")
    config = sys.argv[1]
    with open(config, "rb") as channel:
        data = tomllib.load(channel)

    # Every mode reads the same constraints, so every mode must name the same period
    periods = {mode.get("vars", {}).get("CORE_PERIOD") for mode in data.get("mode", [])}
    if not data.get("mode") or len(periods) != 1 or None in periods:
        sys.exit(f"level_period.py: {config} needs one CORE_PERIOD in the vars of every mode, not {sorted(map(str, periods))}")
    period = periods.pop()
    try:
        value = float(period)
    except ValueError:
        sys.exit(f"level_period.py: {config} gives CORE_PERIOD {period!r}, which is no number")

    # The bench takes its period from the design description's first clock
    with open(data["design"]) as channel:
        first = json.load(channel)["clocks"][0]
    if first["port"] != "core_clk" or abs(float(first["period_ns"]) - value) > 1e-9:
        sys.exit(f"level_period.py: {data['design']} starts with {first['port']} at {first['period_ns']} ns, "
                 f"but {config} gives core_clk {period} ns")
    print(period)


if __name__ == "__main__":
    main()
