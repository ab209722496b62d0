#!/usr/bin/env python3
# Gray-bus report from the check's output

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
BUSES = {"wptr": 9, "rptr": 9, "words": 16, "phase": 7, "serdes_phase": 7}
JUDGED = ["wptr", "rptr", "words", "phase"]
SPREAD_LIMIT = 1.0
DELAY_LIMIT = 6.0
BUS_NAMES = {
    "wptr": "write pointer",
    "rptr": "read pointer",
    "words": "word counter",
    "phase": "interpolator phase",
    "serdes_phase": "phase pins to port register",
}

ROW = re.compile(
    r"^(u_lane\d)\s+(\w+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s+"
    r"(-?\d+\.\d+)\s+(\S+)\s+(ok|FAIL|reported)$"
)


def fail(message):
    print(f"FAIL gray report: {message}")
    sys.exit(1)


def read_table(path, corner):
    if not path.exists():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 5 or not lines[0].startswith(f"gray buses, corner {CORNERS[corner]} ({corner})"):
        fail(f"{path} is not the {corner} corner's table")
    verdict = lines[-1]
    if not re.match(rf"^(ok  |FAIL) gray buses {corner}\b", verdict):
        fail(f"{path} ends without a verdict: {verdict!r}")
    if not lines[3].startswith("lane "):
        fail(f"{path} has no table header")
    rows = {}
    for line in lines[4:-1]:
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        lane, bus, bits, earliest, latest, spread, _, delay, _, result = match.groups()
        rows[(lane, bus)] = {
            "corner": corner,
            "lane": lane,
            "bus": bus,
            "bits": int(bits),
            "earliest": float(earliest),
            "latest": float(latest),
            "spread": float(spread),
            "delay": float(delay),
            "result": result,
        }
    for lane in LANES:
        for bus, width in BUSES.items():
            row = rows.get((lane, bus))
            if row is None:
                fail(f"{path} has no row for {lane} {bus}")
            if row["bits"] != width:
                fail(f"{path}: {lane} {bus} has {row['bits']} bits, {width} expected")
    return lines, verdict, rows


def worst_path(path, lane, bus, side):
    """OpenSTA's lines of one bus's latest or earliest bit, up to the data arrival."""
    if not path.exists():
        fail(f"missing {path}")
    blocks = re.split(r"^(u_lane\d \w+ (?:latest|earliest) bit \d+)$", path.read_text(), flags=re.M)
    for title, body in zip(blocks[1::2], blocks[2::2]):
        if title.startswith(f"{lane} {bus} {side} bit "):
            kept = []
            for line in body.strip("\n").splitlines():
                kept.append(line.rstrip())
                if line.strip().endswith("data arrival time"):
                    return title, kept
    fail(f"{path} has no {side} path of {lane} {bus}")


def source_record(checks, level):
    path = checks / level / f"{level}.source"
    if not path.exists():
        fail(f"missing {path}")
    record = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)
    database = Path(record.get("database", ""))
    if not database.is_file():
        fail(f"{level}: database {database} named in {path} is missing")
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    return database, digest, record.get("parasitics", "unknown")


def table(rows):
    out = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - Corner",
        "     - Bits",
        "     - Earliest (ns)",
        "     - Latest (ns)",
        "     - Spread (ns)",
        "     - Delay (ns)",
        "     - Result",
    ]
    for row in rows:
        out += [
            f"   * - {BUS_NAMES[row['bus']]} (``{row['bus']}``)",
            f"     - {row['corner']}",
            f"     - {row['bits']}",
            f"     - {row['earliest']:.3f}",
            f"     - {row['latest']:.3f}",
            f"     - {row['spread']:.3f}",
            f"     - {row['delay']:.3f}",
            f"     - {row['result']}",
        ]
    return out


def margin(row):
    return max(row["spread"] / SPREAD_LIMIT, row["delay"] / DELAY_LIMIT)


def worst(rows, key):
    value = max(row[key] for row in rows)
    at = [row for row in rows if f"{row[key]:.3f}" == f"{value:.3f}"]
    lanes = sorted({row["lane"] for row in at})
    buses = sorted({row["bus"] for row in at})
    corners = sorted({row["corner"] for row in at})
    lane_text = lanes[0] if len(lanes) == 1 else ", ".join(lanes[:-1]) + " and " + lanes[-1]
    return value, f"``{', '.join(buses)}`` in {lane_text}, {' and '.join(corners)} corner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--flow-commit", required=True)
    parser.add_argument("--out", default="runs/gray_report.rst")
    args = parser.parse_args()
    checks = Path(args.checks)
    for name in ("lane_run", "top_run", "flow_commit"):
        if not getattr(args, name).strip():
            fail(f"--{name.replace('_', '-')} is empty")

    # Tables of both corners
    print(f"gray report: reading {checks / 'gray'}")
    tables = {}
    rows = []
    for corner in CORNERS:
        lines, verdict, corner_rows = read_table(checks / "gray" / f"{corner}.rpt", corner)
        tables[corner] = (lines, verdict)
        rows += corner_rows.values()

    # Where the data came from
    commit_file = checks / "gray" / "commit"
    if not commit_file.exists():
        fail(f"missing {commit_file}")
    check_commit = commit_file.read_text().strip()
    if not check_commit:
        fail(f"{commit_file} is empty")
    lane_db, lane_digest, lane_kind = source_record(checks, "jte_lane")
    top_db, top_digest, top_kind = source_record(checks, "jte_top")
    print(f"gray report: lane {lane_db} {lane_digest[:16]}, top {top_db} {top_digest[:16]}")

    judged = [row for row in rows if row["bus"] in JUDGED]
    failed = [row for row in judged if row["result"] != "ok"]
    worst_spread, spread_at = worst(judged, "spread")
    worst_delay, delay_at = worst(judged, "delay")
    first = max(judged, key=margin)
    late_title, late_lines = worst_path(
        checks / "gray" / f"{first['corner']}_paths.rpt", first["lane"], first["bus"], "latest")
    early_title, early_lines = worst_path(
        checks / "gray" / f"{first['corner']}_paths.rpt", first["lane"], first["bus"], "earliest")
    pins = [row for row in rows if row["bus"] == "serdes_phase"]

    # Report
    out = [
        ".. Generated by scripts/gray_report.py from the output of make check-gray. Do not edit.",
        f"   Rerun: make gray-report LANE_RUN={args.lane_run} TOP_RUN={args.top_run} FLOW_COMMIT={args.flow_commit}",
        "",
        "###############",
        "Gray-bus report",
        "###############",
        "",
        "Each lane partition carries four Gray buses between ``lane_clk`` and",
        "``core_clk``: the write pointer, the read pointer, the word counter and the",
        "interpolator phase. The specification requires that the bits of each bus",
        f"reach their first synchronizer stage within {SPREAD_LIMIT:.1f} ns of each other and",
        f"that no bit's data path takes more than {DELAY_LIMIT:.1f} ns. This report gives",
        "both figures for every bus of ``u_lane0`` to ``u_lane3`` as placed in the top,",
        "at the slow and the fast corner.",
        "",
        "Source",
        "======",
        "",
        f"The data come from lane run {args.lane_run} and top run {args.top_run}, built with the flow",
        f"of commit {args.flow_commit}. The check ran at commit {check_commit}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Database",
        "     - SHA-256, first 16 digits",
        "     - Parasitics",
        "   * - jte_lane",
        f"     - ``{lane_db}``",
        f"     - ``{lane_digest[:16]}``",
        f"     - {lane_kind}",
        "   * - jte_top",
        f"     - ``{top_db}``",
        f"     - ``{top_digest[:16]}``",
        f"     - {top_kind}",
        "",
        "Each corner was timed by OpenSTA in a session of its own on the flat",
        "hierarchy: both levels' netlists, the top's SPEF for the top's nets and the",
        "lane's SPEF for each lane instance, the top's func constraints with",
        "propagated clocks and 5% OCV. The corners are slow_1p08V_125C and",
        "fast_1p32V_m40C, with capacitance scaled by 1.12 and 0.88.",
        "",
        "How the figures are measured",
        "============================",
        "",
        "Every bit gets its own path delay bound with ``-ignore_clock_latency``, so",
        "an arrival counts from the launching clock edge at the launch register's",
        "clock pin, without the clock's insertion. The latest arrival is the late",
        "(max) arrival of the slower edge, and the earliest is the early (min)",
        "arrival of the faster edge, so the spread includes OCV and the difference",
        "between rising and falling edges. The delay is the latest data path delay",
        "of any bit.",
        "",
        "The phase is registered twice on ``lane_clk`` inside the lane",
        "(``u_rx.phase_port``, then ``u_rx.phase_gray``) before it crosses, so its",
        "crossing starts at ``u_rx.phase_gray`` like the other buses. The leg from",
        "the top's ``serdesN_phase`` pins to ``u_rx.phase_port`` is a synchronous",
        "``lane_clk`` path, which sign-off and flat timing judge by setup and hold.",
        "It is listed as ``serdes_phase`` with the same columns and is not held to",
        "the crossing limits. Its arrivals count from the lane clock edge at the pin",
        "with the 4.8 ns max input delay added on both sides, so the spread leaves",
        "out the SerDes's own window, and its delay is the path from the pin.",
        "",
    ]
    if failed:
        out += [
            f"{len(failed)} rows miss a limit and are marked FAIL.",
            "",
        ]

    for lane in LANES:
        lane_rows = [row for row in judged if row["lane"] == lane]
        lane_rows.sort(key=margin, reverse=True)
        lane_rows += sorted((row for row in pins if row["lane"] == lane), key=lambda row: row["corner"] != "slow")
        out += [lane, "=" * len(lane), ""]
        out += table(lane_rows)
        out.append("")

    out += [
        "Check output",
        "============",
        "",
        "The check's verdict at each corner::",
        "",
    ]
    for corner in CORNERS:
        out.append(f"    {tables[corner][1]}")
    out += [
        "",
        f"The bus nearest a limit is ``{first['bus']}`` in {first['lane']} at the {first['corner']}",
        f"corner. OpenSTA's paths of its latest and earliest bit ({late_title.split()[-1]} and",
        f"{early_title.split()[-1]})::",
        "",
    ]
    out += [f"    {line}" if line else "" for line in late_lines]
    out.append("")
    out += [f"    {line}" if line else "" for line in early_lines]
    out += [
        "",
        "Worst figures",
        "=============",
        "",
        f"Worst spread: {worst_spread:.3f} ns ({spread_at}), limit {SPREAD_LIMIT:.1f} ns.",
        "",
        f"Worst delay: {worst_delay:.3f} ns ({delay_at}), limit {DELAY_LIMIT:.1f} ns.",
    ]

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"gray report: wrote {args.out}")
    print(f"gray report: worst spread {worst_spread:.3f} ns, worst delay {worst_delay:.3f} ns")
    if failed:
        print(f"FAIL gray report: {len(failed)} rows miss a limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
