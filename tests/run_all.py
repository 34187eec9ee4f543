#!/usr/bin/env python3
# Test runner

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
KNOWN = ROOT / "tests" / "known_issues.txt"


def known_misses():
    # Each line: test name, a tab, the reason
    misses = {}
    if KNOWN.exists():
        for line in KNOWN.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            name, _, reason = line.partition("\t")
            if not reason.strip():
                raise SystemExit(f"known_issues.txt: no reason given for {name}")
            misses[name.strip()] = reason.strip()
    return misses


def run(command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, shell=isinstance(command, str))
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nTIMEOUT after {timeout} s\n")
            code = -1
    return code, time.time() - start


def unit_bench(script):
    # Each PASS or FAIL line of a unit script is one test; the exit code must agree
    unit = script.parent.name
    log = BUILD / "logs" / f"unit_{unit}.log"
    code, seconds = run(["bash", str(script)], log, 900)
    results = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^(PASS|FAIL)\s+(\S+)", line)
        if match:
            results.append((f"unit.{unit}.{match.group(2)}", match.group(1) == "PASS"))
    if not results:
        results.append((f"unit.{unit}", False))
    elif code != 0 and all(ok for _, ok in results):
        results.append((f"unit.{unit}.exit_code", False))
    return results, log, seconds


def pytest_suite(folder):
    name = folder.name
    log = BUILD / "logs" / f"pytest_{name}.log"
    report = BUILD / "logs" / f"pytest_{name}.xml"
    code, seconds = run([sys.executable, "-m", "pytest", "-v", "-p", "no:cacheprovider",
                         f"--junitxml={report}", str(folder)], log, 900)
    results = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^(\S+::.+?)\s+(PASSED|FAILED|ERROR)(?:\s|$)", line)
        if match:
            results.append((f"pytest.{name}.{match.group(1).split('::', 1)[1]}", match.group(2) == "PASSED"))
    if not results or (code != 0 and all(ok for _, ok in results)):
        results.append((f"pytest.{name}.run", False))
    return results, log, seconds


def plain_check(name, command, timeout=9000):
    # A check that prints PASS and FAIL lines gives one test each; the exit code must agree
    log = BUILD / "logs" / f"{name}.log"
    code, seconds = run(command, log, timeout)
    results = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^(PASS|FAIL)\s+(\S+)", line)
        if match:
            results.append((f"{name}.{match.group(2)}", match.group(1) == "PASS"))
    if not results:
        results.append((name, code == 0))
    elif code != 0 and all(ok for _, ok in results):
        results.append((f"{name}.exit_code", False))
    return results, log, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=min(14, os.cpu_count() or 4))
    parser.add_argument("--only", default="", help="regular expression on job names")
    arguments = parser.parse_args()

    jobs = {}
    for script in sorted((ROOT / "tb" / "unit").glob("*/run.sh")):
        jobs[f"unit {script.parent.name}"] = (unit_bench, script)
    for folder in sorted((ROOT / "tests").iterdir()):
        if folder.is_dir() and any(folder.glob("test_*.py")):
            jobs[f"pytest {folder.name}"] = (pytest_suite, folder)
    for script in sorted((ROOT / "tests" / "checks").glob("*.sh")):
        jobs[f"check {script.stem}"] = (plain_check, script.stem, ["bash", str(script)])

    if arguments.only:
        jobs = {name: job for name, job in jobs.items() if re.search(arguments.only, name)}
    if not jobs:
        print("no tests found")
        print("0 passed, 1 failed")
        return 1

    misses = known_misses()
    results = []
    print(f"running {len(jobs)} jobs on {arguments.jobs} workers", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(job[0], *job[1:]): name for name, job in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                outcome, log, seconds = future.result()
            except Exception as error:
                outcome, log, seconds = [(name.replace(" ", "."), False)], None, 0.0
                print(f"  {name}: crashed: {error}", flush=True)
            passed = sum(ok for _, ok in outcome)
            print(f"  {name}: {passed}/{len(outcome)} passed in {seconds:.0f} s"
                  + (f" (log {log.relative_to(ROOT)})" if log else ""), flush=True)
            for test, ok in outcome:
                if not ok:
                    note = " (known issue)" if test in misses else ""
                    print(f"    FAIL {test}{note}", flush=True)
            results.extend(outcome)

    failed = [test for test, ok in results if not ok]
    unexpected = [test for test in failed if test not in misses]
    stale = [test for test, ok in results if ok and test in misses]
    if stale:
        print("known issues that now pass, to be removed from tests/known_issues.txt:")
        for test in stale:
            print(f"  {test}")
    if failed:
        print(f"failed: {len(failed)}, of which {len(failed) - len(unexpected)} are listed known issues")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
