#!/usr/bin/env python3
# Conflict counter proof runs

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
SBY_FILE = FORMAL / "csr_counters.sby"
STATUS_LINE = re.compile(r"^\S*g_bank\[(\d+)\]\.(\w+)\s+([A-Z]+)$")


def say(prefix, text):
    print(f"{prefix}: {text}", flush=True)


def stop(prefix, text):
    say(prefix, f"FAIL {text}")
    sys.exit(1)


def property_kinds():
    source = (FORMAL / "csr_counters.sv").read_text()
    return dict(re.findall(r"^\s*(\w+):\s*(assert|cover)\s*\(", source, re.M))


def bank_count(rtl):
    package = (Path(rtl) / "yampa_rob_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+BANKS\s*=\s*(\d+)\s*;", package)
    return int(match.group(1)) if match else 0


def run_sby(prefix, task, workdir, environment):
    """Run one task and return its exit code, verdict, statuses and traces."""
    workdir.parent.mkdir(parents=True, exist_ok=True)
    log = workdir.parent / f"{workdir.name}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        code = subprocess.run(["sby", "-f", "-d", str(workdir), str(SBY_FILE), task],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    seconds = time.monotonic() - start
    verdict_file = workdir / "status"
    verdict = verdict_file.read_text().split()[0] if verdict_file.exists() else "ERROR"

    # Read each property's status from the task's own database
    statuses = {}
    listing = subprocess.run(["sby", "--status", "-d", str(workdir)], capture_output=True, text=True)
    for line in listing.stdout.splitlines():
        if not line.strip():
            continue
        match = STATUS_LINE.match(line.strip())
        if not match:
            stop(prefix, f"{task}: unparsed status line '{line}', see {log}")
        bank, label, status = match.groups()
        statuses[(label, int(bank))] = status

    # Find the trace of each property in the task's report
    traces = {}
    report = workdir / f"{SBY_FILE.stem}_{task}.xml"
    if report.exists():
        for case in ElementTree.parse(report).getroot().iter("testcase"):
            name = re.search(r"g_bank\[(\d+)\]\.(\w+)$", case.get("id", ""))
            if name and case.get("tracefile"):
                traces[(name.group(2), int(name.group(1)))] = workdir / case.get("tracefile")
    return code, verdict, statuses, traces, seconds, log


def proof(arguments, environment):
    prefix = "proof"
    kinds = property_kinds()
    banks = bank_count(environment["FORMAL_RTL"])
    if banks == 0 or not kinds:
        stop(prefix, "no bank count in the package or no property in csr_counters.sv")
    say(prefix, f"{arguments.csr}, {banks} banks, {len(kinds)} properties a bank")

    engines = {"prove": "k-induction, smtbmc with yices", "pdr": "PDR, abc",
               "cover": "cover, smtbmc with yices"}
    chosen = arguments.engines.split()
    if not chosen or any(task not in ("prove", "pdr") for task in chosen):
        stop(prefix, f"engines '{arguments.engines}': choose prove, pdr or both")
    engines = {task: engine for task, engine in engines.items() if task in chosen + ["cover"]}
    results = {}
    failed = False
    for task, engine in engines.items():
        kind = "cover" if task == "cover" else "assert"
        say(prefix, f"{task:6} running, {engine}")
        wanted = [(label, bank) for label in kinds if kinds[label] == kind for bank in range(banks)]
        code, verdict, statuses, traces, seconds, log = run_sby(prefix, task, arguments.build / task, environment)
        passed = [key for key in wanted if statuses.get(key) == "PASS"]
        missing = [key for key in wanted if kind == "cover" and not (key in traces and traces[key].exists())]
        good = code == 0 and verdict == "PASS" and wanted and len(passed) == len(wanted) and not missing
        failed = failed or not good
        results[task] = statuses
        what = "reached" if kind == "cover" else "proved"
        say(prefix, f"{task:6} {'PASS' if good else 'FAIL'}  {seconds:5.1f} s  {engine}: "
                    f"{len(passed)} of {len(wanted)} {kind}s {what}, sby {verdict} (exit {code}), log {log}")
        for label, bank in missing:
            say(prefix, f"{task:6} no trace for {label} of bank {bank}")
        if kind == "cover":
            say(prefix, f"{task:6} traces in {arguments.build / task / 'engine_0'}")

    # List each property with its result in every bank
    for label, kind in kinds.items():
        tasks = ["cover"] if kind == "cover" else chosen
        cells = "  ".join(f"{task} " + " ".join(results[task].get((label, bank), "NONE") for bank in range(banks))
                          for task in tasks)
        say(prefix, f"{kind:6} {label:20} {cells}")

    if failed:
        stop(prefix, "a property was not proved or a cover was not reached")
    say(prefix, f"PASS every property proved ({', '.join(chosen)}) and every cover reached")


def proof_fails(arguments, environment):
    prefix = "proof-fails"
    kinds = property_kinds()
    patches = sorted(arguments.patches)
    if not patches:
        stop(prefix, "no broken copy to check")
    total = len(patches)
    missed = 0
    for index, patch in enumerate(patches, 1):
        name = patch.stem
        folder = arguments.build / "broken" / name
        folder.mkdir(parents=True, exist_ok=True)
        target = re.search(r"^Fails: (\w+)$", patch.read_text(), re.M)
        if not target or kinds.get(target.group(1)) != "assert":
            stop(prefix, f"{patch} names no assertion of csr_counters.sv on a 'Fails:' line")
        target = target.group(1)

        # Make the broken copy of the counters
        copy = folder / "yampa_rob_csr.sv"
        with open(patch) as stream:
            applied = subprocess.run(["patch", "-s", "-o", str(copy), str(arguments.csr)],
                                     stdin=stream, capture_output=True, text=True)
        if applied.returncode != 0:
            stop(prefix, f"{patch} does not apply to {arguments.csr}: {applied.stdout}{applied.stderr}")

        # Run every assertion on it, and require its own one to fail
        environment["FORMAL_CSR"] = str(copy)
        code, verdict, statuses, traces, seconds, log = run_sby(prefix, "broken", folder / "run", environment)
        failing = sorted({label for (label, bank), status in statuses.items() if status == "FAIL"})
        banks = [bank for (label, bank), status in statuses.items() if label == target and status == "FAIL"]
        good = code != 0 and verdict == "FAIL" and banks
        if not good:
            missed += 1
        others = ", ".join(label for label in failing if label != target) or "none"
        trace = traces.get((target, min(banks))) if banks else None
        say(prefix, f"{index:2} of {total}  {'PASS' if good else 'FAIL'}  {name:22} {seconds:4.1f} s  "
                    f"{target} {'fails' if banks else 'holds'} (banks {' '.join(map(str, sorted(banks))) or 'none'}), "
                    f"sby {verdict}; also failing: {others}")
        if trace:
            say(prefix, f"{'':9} trace {trace}")
        if not good:
            say(prefix, f"{'':9} see {log}")

    if missed:
        stop(prefix, f"{missed} of {total} broken copies were not caught by their property")
    say(prefix, f"PASS all {total} broken copies fail their property")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["proof", "fails"])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--csr", type=Path, required=True)
    parser.add_argument("--engines", default="prove pdr")
    parser.add_argument("patches", type=Path, nargs="*")
    arguments = parser.parse_intermixed_args()

    # Hand sby absolute paths, since it copies the sources into its own folder
    arguments.build = arguments.build.resolve()
    arguments.csr = arguments.csr.resolve()
    environment = dict(os.environ, TMPDIR="/tmp", FORMAL_SOURCE=str(FORMAL),
                       FORMAL_RTL=str(arguments.rtl.resolve()), FORMAL_CSR=str(arguments.csr))
    if arguments.action == "proof":
        proof(arguments, environment)
    else:
        proof_fails(arguments, environment)


if __name__ == "__main__":
    main()
