#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# CLASSES
# The first class whose pattern matches the path wins. A pattern with a
# colon is matched against "startpoint:endpoint", else against the endpoint.
# Registers are named by their RTL path with indices and cell suffix dropped.
CLASSES = [
    ("macro read", ["*/A_DOUT:*", "*/B_DOUT:*"]),
    ("port", ["seg_*:*", "pk_*:*", "rst_n:*", "frame_strobe:*", "scan_*:*",
              "*:seg_*", "*:pk_*", "*:scan_*"]),
    ("clock-gate enable", ["*/GATE"]),
    ("count and packer", ["u_code_select.*", "u_packer.*", "u_out_fifo.*"]),
    ("centroid divider", ["u_centroid.*"]),
    ("Add", ["u_cluster_table.g_entry.*", "u_cluster_table.u_queue.*",
             "u_cluster_table.drain_*", "u_cluster_table.candidate_*"]),
    ("Issue", ["u_cluster_table.waiting_q", "u_cluster_table.share_*"]),
    ("Merge", ["u_cluster_table.merge_*", "u_cluster_table.target_q",
               "u_cluster_table.young_q", "u_cluster_table.pending_q"]),
    ("Allocation", ["u_cluster_table.state_q", "u_cluster_table.older_q", "u_cluster_table.fresh_q",
                    "u_cluster_table.started_q", "u_cluster_table.extended_q",
                    "u_cluster_table.close_extended_q", "u_cluster_table.untaken_q",
                    "u_cluster_table.drop*"]),
    ("Tags", ["u_cluster_table.update_*", "u_labeler.result_*", "u_labeler.edge_*",
              "u_labeler.tail_*", "u_labeler.word_*", "u_labeler.last_*"]),
    ("Take", ["u_labeler.*", "u_cluster_table.*"]),
]


def register(name):
    name = re.sub(r"\$\S*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"/(D|Q|SCD|SCE|RESET_B)$", "", name)


def classify(start, end):
    start, end = register(start), register(end)
    for label, patterns in CLASSES:
        for pattern in patterns:
            subject = f"{start}:{end}" if ":" in pattern else end
            if fnmatch.fnmatchcase(subject, pattern):
                return label
    return "other"


def read(path):
    rows = []
    period = None
    for line in open(path):
        if line.startswith("#"):
            found = re.search(r"clock period ([\d.]+)", line)
            period = found and float(found.group(1))
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}: unreadable line: {line.rstrip()}")
        rows.append((float(fields[0]), fields[1], fields[2]))
    if period is None:
        sys.exit(f"{path}: no header with the clock period")
    return rows


def summary(rows):
    table = {}
    for slack, start, end in rows:
        entry = table.setdefault(classify(start, end), [0, None, 0.0])
        entry[1] = slack if entry[1] is None else min(entry[1], slack)
        if slack < 0:
            entry[0] += 1
            entry[2] += slack
    return table


def main():
    parser = argparse.ArgumentParser(description="Sorts endpoints into the plan's path classes.")
    parser.add_argument("slack_files", nargs="+", help="endpoint lists, in order: before, after")
    parser.add_argument("--worst", type=int, default=0, help="list the worst N paths of each class")
    arguments = parser.parse_args()

    tables = [summary(read(path)) for path in arguments.slack_files]
    labels = [label for label, _ in CLASSES] + ["other"]
    header = "class".ljust(20) + "".join(f"{'failing':>9}{'worst ns':>10}{'TNS ns':>10}" for _ in tables)
    print(header)
    for label in labels:
        if not any(label in table for table in tables):
            continue
        line = label.ljust(20)
        for table in tables:
            count, worst, total = table.get(label, [0, None, 0.0])
            line += f"{count:>9}" + (f"{worst:>10.3f}" if worst is not None else f"{'-':>10}") + f"{total:>10.1f}"
        print(line)
    if arguments.worst:
        for label in labels:
            paths = sorted(row for row in read(arguments.slack_files[-1]) if classify(row[1], row[2]) == label)
            for slack, start, end in paths[:arguments.worst]:
                print(f"{label:<20}{slack:>8.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
