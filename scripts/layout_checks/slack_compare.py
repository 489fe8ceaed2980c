#!/usr/bin/env python3
"""Flow's final slack against a sign-off slack run of the same layout."""

import argparse
import csv
import sys
from pathlib import Path

SCENE_PREFIX = {"func": "", "shift": "shift_"}
CHECK = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def flow_endpoints(path):
    """(scene, delay) to [(slack, endpoint)], worst first."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    table = {}
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    for row in rows:
        try:
            slack = float(row["slack_ns"])
            key = (row["scene"], row["delay"])
            endpoint = row["endpoint"]
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path}: a row without scene, delay, slack_ns and endpoint: {row}")
        table.setdefault(key, []).append((slack, endpoint))
    if not table:
        raise Unreadable(f"{path} holds no endpoint")
    return {key: sorted(paths) for key, paths in table.items()}


def signoff_endpoints(run, mode, corner):
    """delay to {endpoint: worst slack} of one mode and corner of a sign-off run."""
    folders = sorted((run / "timing" / mode).glob(f"{corner}_*"))
    if len(folders) != 1:
        raise Unreadable(f"{run}/timing/{mode} has no single {corner} corner")
    facts = folders[0] / "sta.tsv"
    if not facts.is_file():
        raise Unreadable(f"{facts} is missing")
    table = {"max": {}, "min": {}}
    with facts.open() as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in table:
                raise Unreadable(f"{facts}: a slack row of another form: {line.strip()}")
            delay, slack, endpoint = fields[1], float(fields[4]), fields[5]
            ends = table[delay]
            ends[endpoint] = min(slack, ends.get(endpoint, slack))
    for delay, ends in table.items():
        if not ends:
            raise Unreadable(f"{facts} holds no {CHECK[delay]} slack")
    return folders[0].name, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", type=Path, help="the final stage's 6_final_endpoints.tsv")
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference in ns")
    parser.add_argument("--next", type=int, default=4, help="endpoints after the worst to compare")
    args = parser.parse_args()

    try:
        flow = flow_endpoints(args.endpoints)
        signoff = {(mode, corner): signoff_endpoints(args.signoff, mode, corner)
                   for mode in SCENE_PREFIX for corner in ("slow", "fast")}
    except Unreadable as error:
        print(f"slack_compare: FAIL, {error}")
        return 1

    passed = failed = 0
    worst_rows = []
    next_rows = []
    for (mode, corner), (corner_name, ends) in signoff.items():
        for delay, check in CHECK.items():
            scene = SCENE_PREFIX[mode] + corner
            paths = flow.get((scene, delay))
            if not paths:
                print(f"slack_compare: FAIL, the flow lists no {check} endpoint of scene {scene}")
                return 1
            flow_worst, flow_end = paths[0]
            signoff_end = min(ends[delay], key=ends[delay].get)
            signoff_worst = ends[delay][signoff_end]
            difference = flow_worst - signoff_worst
            good = abs(difference) <= args.tolerance
            passed, failed = passed + good, failed + (not good)
            worst_rows.append((mode, corner_name, check, flow_worst, signoff_worst, difference,
                               "" if good else "  FAIL", flow_end, signoff_end))

            # The next endpoints are shown for the reader and judged by the worst alone, except that each
            # must be found at sign-off, or the two runs did not time the same layout.
            for slack, endpoint in paths[:args.next + 1]:
                theirs = ends[delay].get(endpoint)
                if theirs is None:
                    next_rows.append((mode, corner, check, slack, None, None, "  FAIL", endpoint))
                    failed += 1
                    continue
                mark = "" if abs(slack - theirs) <= args.tolerance else "  over"
                next_rows.append((mode, corner, check, slack, theirs, slack - theirs, mark, endpoint))

    print(f"Worst slack in ns, flow {args.endpoints} against sign-off {args.signoff}")
    print(f"{'mode':6} {'corner':16} {'check':6} {'flow':>9} {'sign-off':>9} {'diff':>7}")
    for mode, corner, check, ours, theirs, difference, mark, ours_end, theirs_end in worst_rows:
        print(f"{mode:6} {corner:16} {check:6} {ours:9.3f} {theirs:9.3f} {difference:+7.3f}{mark}")
        print(f"{'':30} flow at {ours_end}")
        if theirs_end != ours_end:
            print(f"{'':30} sign-off at {theirs_end}")
    print()
    print(f"The flow's {args.next + 1} worst endpoints, each against sign-off's slack at the same pin")
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>9} {'sign-off':>9} {'diff':>7}  endpoint")
    for mode, corner, check, ours, theirs, difference, mark, endpoint in next_rows:
        if theirs is None:
            print(f"{mode:6} {corner:6} {check:6} {ours:9.3f} {'missing':>9} {'':>7}  {endpoint}{mark}")
        else:
            print(f"{mode:6} {corner:6} {check:6} {ours:9.3f} {theirs:9.3f} {difference:+7.3f}  {endpoint}{mark}")
    if any(row[6] == "  over" for row in next_rows):
        print(f"over: more than {args.tolerance} ns apart, not judged")
    print()
    print(f"worst slack of each mode, corner and check within {args.tolerance} ns:")
    print(f"{passed} passed, {failed} failed")
    print(f"slack_compare: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
