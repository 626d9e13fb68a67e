#!/usr/bin/env python3
"""Compares the timing of both layouts on two Liberty releases, from the files of make library-timing.

    library_report.py FOLDER

FOLDER/RUN/MODE_CORNER_RELEASE.txt holds the summary and worst endpoints of one session, with the worst paths of
each check beside it in JSON. Prints the worst slack per run, mode and corner on both releases, the endpoints that
moved most, and the cells whose stage delays moved most along the worst paths. Exits 1 if a session is missing or
unreadable.
"""

import collections
import glob
import json
import os
import re
import sys

RELEASES = ("platform", "kit")


def read_session(path):
    summary, endpoints = {}, {}
    try:
        return read_files(path, summary, endpoints)
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"LIBRARY REPORT FAIL: {path}: {error}")


def read_files(path, summary, endpoints):
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[0] == "summary":
                summary[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "endpoint":
                endpoints.setdefault(words[1], {})[words[2]] = float(words[3])
            else:
                sys.exit(f"LIBRARY REPORT FAIL: {path}: unread line {line.strip()}")
    if set(summary) != {"setup", "hold"}:
        sys.exit(f"LIBRARY REPORT FAIL: {path}: no summary of setup and hold")
    paths = {}
    for check in ("setup", "hold"):
        with open(f"{path}.{check}.json") as channel:
            paths[check] = json.load(channel)["checks"]
    return summary, endpoints, paths


def stages(check):
    """(instance, cell, from pin, to pin) -> (stage delay in ns, load at the output in pF), along the data path."""
    result = {}
    points = check["source_path"]
    for before, after in zip(points, points[1:]):
        if before["instance"] and before["instance"] == after["instance"]:
            key = (after["instance"], after["cell"], before["pin"].split("/")[-1], after["pin"].split("/")[-1])
            result[key] = ((after["arrival"] - before["arrival"]) * 1e9, after.get("capacitance", 0.0) * 1e12)
    return result


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: library_report.py FOLDER")
    folder = sys.argv[1]
    sessions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*", "*.txt"))):
        match = re.match(r"(func|shift)_(\w+?)_(platform|kit)\.txt$", os.path.basename(path))
        if not match:
            continue
        run = os.path.basename(os.path.dirname(path))
        sessions[(run, match.group(1), match.group(2), match.group(3))] = read_session(path)
    keys = sorted({key[:3] for key in sessions})
    if not keys:
        sys.exit(f"LIBRARY REPORT FAIL: no sessions in {folder}")
    for key in keys:
        for release in RELEASES:
            if key + (release,) not in sessions:
                sys.exit(f"LIBRARY REPORT FAIL: no {release} session of {' '.join(key)}")

    print("Worst slack (ns), platform 0.1.3 -> kit 0.1.4")
    print(f"{'run':18} {'mode':5} {'corner':16} {'setup':>8} {'':>8} {'change':>7}   {'hold':>8} {'':>8} {'change':>7}")
    for run, mode, corner in keys:
        old = sessions[(run, mode, corner, "platform")][0]
        new = sessions[(run, mode, corner, "kit")][0]
        print(f"{run:18} {mode:5} {corner:16} {old['setup'][0]:+8.3f} {new['setup'][0]:+8.3f} "
              f"{(new['setup'][0] - old['setup'][0]) * 1000:+6.0f}p   {old['hold'][0]:+8.3f} {new['hold'][0]:+8.3f} "
              f"{(new['hold'][0] - old['hold'][0]) * 1000:+6.0f}p")
        for release, summary in (("platform", old), ("kit", new)):
            for check in ("setup", "hold"):
                if summary[check][1] < 0:
                    print(f"    {release} {check} TNS {summary[check][1]:.3f} ns")

    print("\nEndpoints that moved most among each release's 300 worst of each group")
    for run, mode, corner in keys:
        old = sessions[(run, mode, corner, "platform")][1]
        new = sessions[(run, mode, corner, "kit")][1]
        for check in ("setup", "hold"):
            common = set(old.get(check, {})) & set(new.get(check, {}))
            moves = sorted(((new[check][pin] - old[check][pin], pin) for pin in common), key=lambda item: item[0])
            if not moves or (run, mode) not in {(run, "func")}:
                continue
            if (check == "setup" and not corner.startswith("slow")) or (check == "hold" and not corner.startswith("fast")):
                continue
            shifts = sorted(move for move, _ in moves)
            print(f"  {run} {mode} {corner} {check}: {len(moves)} endpoints, change from {shifts[0] * 1000:+.0f} to "
                  f"{shifts[-1] * 1000:+.0f} ps, median {shifts[len(shifts) // 2] * 1000:+.0f} ps")
            for move, pin in moves[:3]:
                print(f"    {pin}: {old[check][pin]:+.3f} -> {new[check][pin]:+.3f}")

    print("\nStage delays along the ten worst paths of each group, by cell (same path on both releases)")
    by_cell = collections.defaultdict(list)
    by_instance = {}
    for run, mode, corner in keys:
        for check in ("setup", "hold"):
            old_paths = {(p["startpoint"], p["endpoint"]): p for p in sessions[(run, mode, corner, "platform")][2][check]}
            new_paths = {(p["startpoint"], p["endpoint"]): p for p in sessions[(run, mode, corner, "kit")][2][check]}
            for ends in set(old_paths) & set(new_paths):
                old_stages, new_stages = stages(old_paths[ends]), stages(new_paths[ends])
                for stage in set(old_stages) & set(new_stages):
                    (old_delay, old_load), (new_delay, new_load) = old_stages[stage], new_stages[stage]
                    record = (new_delay - old_delay, old_load, new_load)
                    by_cell[(check, stage[1], stage[2], stage[3])].append(record)
                    by_instance[(check, run, mode, corner, stage)] = record
    for check in ("setup", "hold"):
        rows = [(sum(r[0] for r in records), records, key) for key, records in by_cell.items() if key[0] == check]
        rows.sort(key=lambda row: -abs(row[0]))
        print(f"  {check}: {sum(len(row[1]) for row in rows)} stages compared; cells by summed change")
        for total, records, key in rows[:8]:
            loads = [r[2] / r[1] - 1 for r in records if r[1] > 0]
            load_text = f", load {sum(loads) / len(loads) * 100:+.1f}%" if loads else ""
            print(f"    {key[1]} {key[2]}->{key[3]}: {len(records)} stages, mean {total / len(records) * 1000:+.1f} ps"
                  f"{load_text}")
    print("  largest single stages (each instance once):")
    seen = set()
    for key, record in sorted(by_instance.items(), key=lambda item: -abs(item[1][0])):
        check, run, mode, corner, stage = key
        if stage[0] in seen:
            continue
        seen.add(stage[0])
        print(f"    {record[0] * 1000:+.1f} ps {check} {run} {mode} {corner}: {stage[0]} ({stage[1]} {stage[2]}->{stage[3]}),"
              f" load {record[1] * 1000:.2f} -> {record[2] * 1000:.2f} fF")
        if len(seen) == 6:
            break

if __name__ == "__main__":
    main()
