#!/usr/bin/env python3
"""Flat timing of mee_top in every mode at SS and FF, with one summary table."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
FIELDS = ("setup_slack_ps", "setup_tns_ps", "hold_slack_ps", "hold_tns_ps",
          "unannotated", "setup_crossings", "hold_crossings")


def read_summary(path):
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    return summary


def run_session(mode, corner, args):
    out_dir = Path(args.out) / f"{mode}.{corner}"
    out_dir.mkdir(parents=True, exist_ok=True)
    summary_file = out_dir / "summary.txt"
    summary_file.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out_dir))
    for name, value in (("FLAT_TOP_NETLIST", args.top_netlist),
                        ("FLAT_CHANNEL_NETLIST", args.channel_netlist),
                        ("FLAT_TOP_SPEF", args.top_spef),
                        ("FLAT_CHANNEL_SPEF", args.channel_spef),
                        ("FLAT_SDC", args.sdc)):
        if value:
            env[name] = value.format(mode=mode, corner=corner)
    if args.no_spef:
        env["FLAT_SPEF"] = "none"

    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
    started = time.monotonic()
    with open(out_dir / "sta.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    seconds = time.monotonic() - started
    code = os.waitstatus_to_exitcode(status)

    row = {"mode": mode, "corner": corner, "seconds": f"{seconds:.0f}",
           "memory_gb": f"{usage.ru_maxrss / 1048576:.1f}"}
    if summary_file.exists():
        summary = read_summary(summary_file)
        row.update({field: summary.get(field, "?") for field in FIELDS})
        row["parasitics"] = summary.get("parasitics", "?")
        row["result"] = summary.get("result", "FAIL no result line")
    else:
        # A session that stopped before its summary fails with its last error
        lines = (out_dir / "sta.log").read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("Error")]
        reason = errors[-1] if errors else (lines[-1] if lines else "no output")
        if seconds >= args.timeout:
            reason = f"killed after {args.timeout} s"
        row["result"] = f"FAIL {reason}"
    if code != 0 and row["result"].startswith("PASS"):
        row["result"] = f"FAIL exit {code}"
    if code == 0 and not row["result"].startswith("PASS"):
        row["result"] = f"FAIL exit 0 with {row['result']}"
    return row


def table(rows):
    header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "unannotated", "crossings", "parasitics", "time s", "memory GB", "result")
    lines = []
    for row in rows:
        crossings = f"{row.get('setup_crossings', '-')}/{row.get('hold_crossings', '-')}"
        lines.append((row["mode"], row["corner"], row.get("setup_slack_ps", "-"),
                      row.get("setup_tns_ps", "-"), row.get("hold_slack_ps", "-"),
                      row.get("hold_tns_ps", "-"), row.get("unannotated", "-"), crossings,
                      row.get("parasitics", "-"), row["seconds"], row["memory_gb"], row["result"]))
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    text = []
    for line in [header] + lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2),
                        help="sessions at a time, each of which holds about 7 GB")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--top-netlist")
    parser.add_argument("--channel-netlist")
    parser.add_argument("--top-spef", help="{corner} stands for SS or FF")
    parser.add_argument("--channel-spef", help="{corner} stands for SS or FF")
    parser.add_argument("--sdc", help="{mode} stands for the mode")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without wires, for trials before extraction")
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda session: run_session(*session, args), sessions))

    text = table(rows)
    if args.no_spef:
        text += "\nWires were left out (--no-spef), so these figures are no sign-off.\n"
    (Path(args.out) / "summary.txt").write_text(text)
    print(text, end="")
    failed = [row for row in rows if not row["result"].startswith("PASS")]
    print(f"flat timing: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or args.no_spef else 0


if __name__ == "__main__":
    sys.exit(main())
