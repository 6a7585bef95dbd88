#!/usr/bin/env python3
"""Hold buffers of both levels by class, with the clock difference, the common path and each class's floor."""

import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

from hold_causes import clock_relation, end_class

MODES = ["func", "shift"]
CORNERS = ["fast", "slow"]
SIGN_OFF_CORNERS = {"fast": "FF", "slow": "SS"}
NUMBERS = ["slack", "required", "hold", "common", "launch", "capture", "arrival", "buffer_delay", "shared",
           "capture_depth"]

# Both levels' constraints derate every cell and wire by 5%, late on the
# capture clock and early on the launch clock and the data. The OCV in a
# clock difference is the derates' share of both clock arrivals less what
# the common path gives back.
EARLY_DERATE = 0.95
LATE_DERATE = 1.05


def fail(text):
    sys.exit(f"FAIL {text}")


def read_rows(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def sign_off_slacks(folder, mode, corner):
    """Sign-off's least hold slack at each end, with the start of its path, in ps."""
    table = pathlib.Path(folder) / "timing" / mode / SIGN_OFF_CORNERS[corner] / "sta.tsv"
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["slack", "min"]:
            slacks[fields[5]] = (1000 * float(fields[4]), fields[6])
    if not slacks:
        fail(f"{table}: no hold slack")
    return slacks


def timed(row):
    """Figures of a row whose path was found, or None."""
    if row["slack"] == "":
        return None
    for name in NUMBERS:
        row[name] = float(row[name])
    row["need"] = row["buffer_delay"] - row["slack"]
    row["floor"] = max(0.0, row["need"])
    row["difference"] = row["capture"] - row["launch"] - row["common"]
    row["ocv"] = row["capture"] * (1 - 1 / LATE_DERATE) + row["launch"] * (1 / EARLY_DERATE - 1) - row["common"]
    row["own"] = row["arrival"] - row["launch"] - row["buffer_delay"]
    row["relation"] = clock_relation(row)
    row["offset"] = None
    return row


def judge(rows, slacks):
    """Where sign-off times the same path to the same end, an end needs what
    the stricter of the two readings asks. Ports launch at a reference register
    that sign-off picks apart from the map, the same one for every port of a
    clock, so a port path that sign-off does not list is moved by the median
    offset of those it lists from the same reference."""
    if slacks is None:
        return
    for row in rows:
        found = slacks.get(row["end"].replace("\\", ""))
        if found and found[1] == row["path_start"].replace("\\", ""):
            row["offset"] = row["slack"] - found[0]
    references = collections.defaultdict(list)
    for row in rows:
        if row["offset"] is not None and row["launch_depth"] == "0":
            references[row["launch"]].append(row["offset"])
    for row in rows:
        offset = row["offset"]
        if offset is None and row["launch_depth"] == "0" and references[row["launch"]]:
            offset = statistics.median(references[row["launch"]])
        if offset is not None:
            row["need"] = max(row["need"], row["need"] + offset)
            row["floor"] = max(0.0, row["need"])


def partition_tables(folder, corner, sign_off):
    """Hold trees, each counted for the end and mode with the least slack, and each end in the mode that needs most."""
    owners = {}
    ends = {}
    total = None
    for mode in MODES:
        log = (folder / f"dtuq_pair_{mode}_{corner}.log").read_text()
        found = re.search(r"^hold cells: (\d+)", log, re.M)
        if not found:
            fail(f"dtuq_pair {mode} {corner}: no count of hold cells in its log")
        if total not in (None, int(found.group(1))):
            fail(f"dtuq_pair {corner}: the modes count {total} and {found.group(1)} hold cells")
        total = int(found.group(1))
        rows = []
        for row in read_rows(folder / f"dtuq_pair_{mode}_{corner}.tsv"):
            row["class"] = end_class(row)
            row["mode"] = mode
            row["links"] = [row["head"]]
            row["path_buffers"] = int(row["path_buffers"] or 0)
            if timed(row) is not None:
                rows.append(row)
        judge(rows, sign_off_slacks(sign_off, mode, corner) if sign_off else None)
        for row in rows:
            weight = int(row["buffers"])
            if weight:
                kept = owners.get(row["head"])
                if kept is None or row["slack"] < kept[0]:
                    owners[row["head"]] = (row["slack"], row["class"], weight)
            key = (row["head"], row["end"])
            if key not in ends or row["floor"] > ends[key]["floor"]:
                ends[key] = row
    return total, owners, list(ends.values())


def top_tables(folder, corner, sign_off):
    """Hold buffers, each counted for the first path through it in the mode with the least slack, and each end in
    the mode that needs most."""
    owners = {}
    ends = {}
    total = None
    for mode in MODES:
        log = (folder / f"dtuq_{mode}_{corner}.log").read_text()
        found = re.search(r"^FIGURE hold_buffers_\w+ (\d+)", log, re.M)
        if not found:
            fail(f"dtuq {mode} {corner}: no count of hold cells in its log")
        if total not in (None, int(found.group(1))):
            fail(f"dtuq {corner}: the modes count {total} and {found.group(1)} hold cells")
        total = int(found.group(1))
        rows = read_rows(folder / f"dtuq_{mode}_{corner}.tsv")
        for row in rows:
            timed(row)
        judge(rows, sign_off_slacks(sign_off, mode, corner) if sign_off else None)
        for row in rows:
            row["mode"] = mode
            buffers = [name for name in row["path_buffers"].split(",") if name]
            row["links"] = buffers
            row["path_buffers"] = len(buffers)
            for buffer in filter(None, row["new_buffers"].split(",")):
                kept = owners.get(buffer)
                if kept is None or row["slack"] < kept[0]:
                    owners[buffer] = (row["slack"], row["class"], 1)
            if row["round"] == "1" and (row["end"] not in ends or row["floor"] > ends[row["end"]]["floor"]):
                ends[row["end"]] = row
    return total, owners, list(ends.values())


def slug(name):
    return re.sub(r"\W+", "_", name).strip("_")


def share_text(counter, total):
    return ", ".join(f"{name} {100 * count / total:.0f}%" for name, count in counter.most_common(3))


def group_needs(ends, margin, step):
    """Least buffers of each group of ends, with its class. Ends that share a
    hold cell, or a path that crosses two hold trees, can share padding, so a
    group needs at least the padding of its neediest end, in buffers of the
    level's mean delay. A group is named by its first end."""
    parent = {}

    def root(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for row in ends:
        keys = [("end", row["end"])] + [("cell", name) for name in row["links"]]
        for key in keys[1:]:
            parent[root(key)] = root(keys[0])
    neediest = {}
    names = {}
    for row in ends:
        group = root(("end", row["end"]))
        names[group] = min(names.get(group, row["end"]), row["end"])
        if group not in neediest or row["need"] > neediest[group]["need"]:
            neediest[group] = row
    return {names[group]: (row["class"], math.ceil(max(0.0, row["need"] + margin) / step - 1e-9))
            for group, row in neediest.items()}


def by_class(needs):
    counts = collections.Counter()
    for name, count in needs.values():
        counts[name] += count
    return counts


def summarize(level, corner, total, owners, ends, step, margin):
    buffers = collections.Counter()
    for _, name, weight in owners.values():
        buffers[name] += weight
    counted = sum(buffers.values())
    if counted > total:
        fail(f"{level} {corner}: {counted} buffers counted, the level has {total}")
    margins = sorted({0.0, margin})
    needed = {value: by_class(group_needs(ends, value, step)) for value in margins}
    classes = collections.defaultdict(list)
    for row in ends:
        classes[row["class"]].append(row)

    print(f"{level}, {corner} corner, both modes: each end's worst path through its hold buffers (ps)")
    floors = "".join(f" {'floor +' + format(value, 'g'):>14} {'bufs':>5}" for value in margins)
    print(f"{'class':38} {'bufs':>5} {'ends':>5} {'clock difference':>22} {'OCV':>5} {'CRPR':>5} {'shared':>9} "
          f"{'hold':>5} {'own':>5} {'map-so':>6} {'same':>5}{floors}  where the clock paths part")
    order = sorted(set(classes) | set(buffers), key=lambda name: (-buffers[name], name))
    for name in order + ["all"]:
        members = ends if name == "all" else classes.get(name, [])
        count = counted if name == "all" else buffers[name]
        if not members:
            print(f"{name:38} {count:5d} {0:5d}")
            continue
        differences = [row["difference"] for row in members]
        text = ""
        for value in margins:
            floor = [max(0.0, row["need"] + value) for row in members]
            least = sum(needed[value].values()) if name == "all" else needed[value][name]
            text += f" {statistics.mean(floor):6.1f}/{max(floor):6.1f} {least:5d}"
        offsets = [row["offset"] for row in members if row["offset"] is not None]
        offset = f"{statistics.median(offsets):+6.1f} {len(offsets):5d}" if offsets else f"{'':6} {0:5d}"
        shared = f"{statistics.mean(row['shared'] for row in members):.1f}/" \
                 f"{statistics.mean(row['capture_depth'] for row in members):.1f}"
        print(f"{name:38} {count:5d} {len(members):5d} "
              f"{statistics.mean(differences):6.1f} ({min(differences):6.1f} to {max(differences):5.1f}) "
              f"{statistics.mean(row['ocv'] for row in members):5.1f} "
              f"{statistics.mean(row['common'] for row in members):5.1f} {shared:>9} "
              f"{statistics.mean(row['hold'] for row in members):5.1f} "
              f"{statistics.mean(row['own'] for row in members):5.1f} {offset}{text}  "
              f"{share_text(collections.Counter(row['relation'] for row in members), len(members))}")
    print(f"{'on no timed path':38} {total - counted:5d}")
    print(f"mean delay a hold buffer adds on these paths: {step:.2f} ps")
    print(f"FIGURE {level}_{corner}_hold_buffers {total}")
    for value in margins:
        print(f"FIGURE {level}_{corner}_floor_{value:g}_buffers {sum(needed[value].values())}")
    for name in order:
        least = " ".join(f"floor_{value:g} {needed[value][name]}" for value in margins)
        print(f"FIGURE {level}_{corner}_{slug(name)} {buffers[name]} {least}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the maps' tables and logs, LEVEL_MODE_CORNER.tsv and .log")
    parser.add_argument("--level", action="append", choices=["dtuq_pair", "dtuq"],
                        help="levels to read (default both)")
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=FOLDER, the level's sign-off run, whose slack an end must meet too")
    parser.add_argument("--margin", action="append", default=[],
                        help="LEVEL=PS, hold slack that the level must keep at sign-off, for a second floor")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    margins = {name: float(value) for name, value in (item.split("=", 1) for item in args.margin)}
    sign_offs = dict(item.split("=", 1) for item in args.signoff)
    readers = {"dtuq_pair": partition_tables, "dtuq": top_tables}
    for level in args.level or readers:
        margin = margins.get(level, 0.0)
        needs = collections.defaultdict(list)
        for corner in CORNERS:
            total, owners, ends = readers[level](folder, corner, sign_offs.get(level))
            padded = [row for row in ends if row["path_buffers"]]
            step = sum(row["buffer_delay"] for row in padded) / sum(row["path_buffers"] for row in padded)
            summarize(level, corner, total, owners, ends, step, margin)
            for value in sorted({0.0, margin}):
                needs[value].append(group_needs(ends, value, step))

        # A group must meet both corners, so it needs the more of its two counts.
        print(f"{level}, both corners: least buffers by class")
        both = {}
        for value, corners in needs.items():
            groups = {}
            for corner in corners:
                for name, (kind, count) in corner.items():
                    kept = groups.get(name, (kind, 0))
                    groups[name] = (kept[0], max(count, kept[1]))
            both[value] = by_class(groups)
        for kind in sorted(set().union(*both.values()), key=lambda name: -both[0.0][name]):
            text = " ".join(f"floor_{value:g} {counts[kind]}" for value, counts in sorted(both.items()))
            print(f"FIGURE {level}_both_{slug(kind)} {text}")
        for value, counts in sorted(both.items()):
            print(f"FIGURE {level}_both_floor_{value:g}_buffers {sum(counts.values())}")
        print()


if __name__ == "__main__":
    main()
