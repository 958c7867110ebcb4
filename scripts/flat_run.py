#!/usr/bin/env python3
# Flat timing and clock sessions across both levels

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PARTITIONS = ["u_stream0", "u_stream1", "u_stream2", "u_stream3"]


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def estimate(check, level, database, folder, macro_libraries):
    # Netlist and placement-estimated SPEF of one placed level
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    for path in (netlist, spef):
        if path.exists():
            path.unlink()
    environment = dict(os.environ, FLAT_DB=str(database), FLAT_NETLIST=str(netlist), FLAT_SPEF=str(spef),
                       FLAT_MACRO_LIBS=" ".join(macro_libraries))
    log = folder / f"{level}_estimate.log"
    print(f"Flat run: estimating the parasitics of {database}")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(PROJECT / "scripts/flat_estimate.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=PROJECT)
    if result.returncode != 0 or not netlist.exists() or not spef.exists():
        fail(check, f"cannot run: estimate of {level} failed, see {log}")
    return netlist, spef


def session(arguments, inputs, report, mode, corner, folder):
    log = folder / f"{report}_{mode}_{corner}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
                       FLAT_PROPAGATED="1" if report == "clocks" or not arguments.estimated else "0", **inputs)
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 str(PROJECT / "scripts/flat_sta.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=PROJECT)
    return mode, corner, result.returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", choices=["timing", "clocks"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stream-netlist")
    parser.add_argument("--stream-spef")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--estimated", action="store_true", help="placed databases with parasitics estimated from placement")
    parser.add_argument("--stream-db")
    parser.add_argument("--top-db")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    check = "flat-timing" if arguments.report == "timing" else "clock-report"
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    missing = [path for path in arguments.macro_libs if not Path(path).exists()]
    if arguments.estimated:
        missing += [path for path in (arguments.stream_db, arguments.top_db) if not path or not Path(path).exists()]
    else:
        missing += [path for path in (arguments.stream_netlist, arguments.stream_spef, arguments.top_netlist, arguments.top_spef)
                    if not path or not Path(path).exists()]
    if missing:
        fail(check, f"cannot run: missing {', '.join(str(path) for path in missing)}")
    macro_libraries = [str(Path(path).resolve()) for path in arguments.macro_libs]
    if arguments.estimated:
        print("Flat run: placed databases with estimated parasitics, ideal clocks for timing")
        stream_netlist, stream_spef = estimate(check, "gso_stream", Path(arguments.stream_db).resolve(), folder, macro_libraries)
        top_netlist, top_spef = estimate(check, "gso_top", Path(arguments.top_db).resolve(), folder, macro_libraries)
    else:
        stream_netlist, stream_spef = arguments.stream_netlist, arguments.stream_spef
        top_netlist, top_spef = arguments.top_netlist, arguments.top_spef
    # Join the partition copies' parasitics to the top's at the partition pins
    flat_spef = folder / "flat.spef"
    if flat_spef.exists():
        flat_spef.unlink()
    print(f"Flat run: joining {stream_spef} for each partition to {top_spef}")
    stitch = subprocess.run([sys.executable, str(PROJECT / "scripts/spef_stitch.py"), "--top", str(top_spef),
                             "--partition", str(stream_spef), "--instances", *PARTITIONS, "--out", str(flat_spef)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(stitch.stdout, end="")
    if stitch.returncode != 0 or not flat_spef.exists():
        fail(check, "cannot run: SPEF stitch failed")

    inputs = {"FLAT_STREAM_NETLIST": str(Path(stream_netlist).resolve()), "FLAT_TOP_NETLIST": str(Path(top_netlist).resolve()),
              "FLAT_SPEF": str(flat_spef), "FLAT_MACRO_LIBS": " ".join(macro_libraries)}
    for name, path in inputs.items():
        print(f"Flat run: {name} = {path}")

    # Run one session for each mode and corner
    if arguments.report == "timing":
        sessions = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
    else:
        sessions = [("func", "slow"), ("func", "fast")]
    print(f"Flat run: {len(sessions)} sta sessions, {arguments.jobs} at a time")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda pair: session(arguments, inputs, arguments.report, *pair, folder), sessions))

    # Collect the results
    failures = 0
    rows = []
    boundary = []
    for mode, corner, code, log in runs:
        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith(("Flat ", "FAIL ", "PASS ")) or re.match(r"(group|top|u_stream)\S* ", line):
                print(line)
        results = [line.split()[1:] for line in lines if line.startswith("RESULT ")]
        for line in lines:
            if line.startswith("BOUNDARY "):
                fields = line.split()[1:]
                if len(fields) != 6:
                    fail(check, f"cannot parse boundary line {line} in {log}")
                boundary.append(fields)
        verdicts = [line for line in lines if line.startswith(("PASS flat", "FAIL flat"))]
        if not verdicts:
            print(f"FAIL {check}: cannot run: session {mode} {corner} gave no verdict (exit {code}), see {log}")
            failures += 1
            continue
        if verdicts[-1].startswith("FAIL") or code != 0:
            failures += 1
        for result in results:
            if arguments.report == "timing":
                if len(result) != 8:
                    fail(check, f"cannot parse result line {' '.join(result)} in {log}")
                rows.append(result)

    # Summary table
    if rows:
        print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'crossing':>9} {'hold WNS':>9} {'hold TNS':>10} {'crossing':>9}")
        for mode, corner, setup_wns, setup_tns, setup_crossing, hold_wns, hold_tns, hold_crossing in rows:
            print(f"{mode:6} {corner:6} {setup_wns:>10} {setup_tns:>11} {setup_crossing:>9} {hold_wns:>9} {hold_tns:>10} {hold_crossing:>9}")
        print("Slacks in ps; crossing is the worst path through a partition boundary. Setup counts at slow, hold at both.")
    if arguments.report == "timing":
        if not boundary:
            fail(check, "cannot run: no boundary group slack in any session")
        print(f"{'mode':6} {'corner':6} {'instance':10} {'group':14} {'setup':>8} {'hold':>8}")
        for mode, corner, instance, group, setup, hold in boundary:
            print(f"{mode:6} {corner:6} {instance:10} {group:14} {setup:>8} {hold:>8}")
        print("Boundary: worst slack in ps of the paths through each interface group's pins of each partition instance.")
    if failures:
        print(f"FAIL {check}: {failures} of {len(sessions)} sessions failed")
        sys.exit(1)
    print(f"PASS {check}: {len(sessions)} sessions")


if __name__ == "__main__":
    main()
