#!/usr/bin/env python3
# ============================================================================
# hold_margin.py  Sign-off against flow hold slack, worst endpoints
# ============================================================================

# Usage: hold_margin.py SIGNOFF_DIR FLOW_HOLD.tsv OUT.csv [COUNT]
#
# The difference is sign-off minus flow, so a negative one is slack that the
# flow's repair saw and the sign-off did not.

import csv
import statistics
import sys
from pathlib import Path

HOLD_ROLES = {"hold", "output hold"}
SCENES = {("func", "fast"): "fast", ("func", "slow"): "slow",
          ("shift", "fast"): "shift_fast", ("shift", "slow"): "shift_slow"}


def plain(name):
    return name.replace("\\", "")


def signoff_holds(facts, count):
    ends = []
    with open(facts) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "min" or words[2] not in HOLD_ROLES:
                continue
            ends.append((float(words[4]), plain(words[5]), words[2], plain(words[6])))
    if not ends:
        sys.exit(f"hold_margin: no hold slack in {facts}")
    return sorted(ends)[:count]


def flow_holds(path):
    slack = {}
    source = path
    with open(path) as table:
        first = table.readline()
        if first.startswith("# "):
            source = first[2:].split()[0]
        else:
            table.seek(0)
        for row in csv.DictReader(table, delimiter="\t"):
            slack[(row["scene"], plain(row["endpoint"]))] = float(row["slack_ns"])
    if not slack:
        sys.exit(f"hold_margin: no endpoints in {path}")
    return slack, source


def corner_folder(signoff, mode, role):
    found = sorted((signoff / "timing" / mode).glob(role + "_*"))
    return found[0] if found else None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: hold_margin.py SIGNOFF_DIR FLOW_HOLD.tsv OUT.csv [COUNT]")
    signoff = Path(sys.argv[1])
    flow_table = sys.argv[2]
    out = sys.argv[3]
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 100
    flow, layout = flow_holds(flow_table)

    rows = []
    summary = []
    for (mode, role), scene in SCENES.items():
        folder = corner_folder(signoff, mode, role)
        if folder is None or not (folder / "sta.tsv").exists():
            print(f"hold_margin: {mode} {role}: no sta.tsv, left out")
            continue
        differences = []
        missing = 0
        for rank, (slack, endpoint, check, startpoint) in enumerate(signoff_holds(folder / "sta.tsv", count), 1):
            if (scene, endpoint) not in flow:
                missing += 1
                continue
            flow_slack = flow[(scene, endpoint)]
            differences.append(slack - flow_slack)
            rows.append([mode, folder.name, scene, rank, endpoint, check, startpoint,
                         f"{slack:.4f}", f"{flow_slack:.4f}", f"{slack - flow_slack:.4f}"])
        shortfall = [-difference for difference in differences]
        summary.append((mode, folder.name, scene, len(differences), missing,
                        statistics.mean(differences), min(differences),
                        -percentile(shortfall, 0.95), max(differences)))

    with open(out, "w", newline="") as table:
        table.write(f"# made by runs/hold_margin.py from {signoff} and {layout}\n")
        writer = csv.writer(table)
        writer.writerow(["mode", "corner", "scene", "rank", "endpoint", "check", "startpoint",
                         "signoff_slack_ns", "flow_slack_ns", "difference_ns"])
        writer.writerows(rows)

    # Worst is the lowest difference; the 95th percentile is taken on the
    # shortfall, so 95% of endpoints lie above it
    print("hold_margin: sign-off minus flow hold slack, ns, on the "
          f"{count} worst sign-off hold endpoints of each mode and corner")
    print(f"{'mode':<6} {'corner':<17} {'scene':<11} {'ends':>4} {'missing':>7} "
          f"{'mean':>7} {'worst':>7} {'p95':>7} {'best':>7}")
    for mode, corner, scene, ends, missing, mean, worst, p95, best in summary:
        print(f"{mode:<6} {corner:<17} {scene:<11} {ends:>4} {missing:>7} "
              f"{mean:>7.3f} {worst:>7.3f} {p95:>7.3f} {best:>7.3f}")


if __name__ == "__main__":
    main()
