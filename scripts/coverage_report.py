#!/usr/bin/env python3
# Line coverage report of the RTL

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def design_files(listing):
    files = []
    for line in listing.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append(line)
    return files


def read_info(path):
    """Hit count of every counted line, by file relative to the root."""
    counts = {}
    current = None
    for text in path.read_text().splitlines():
        if text.startswith("SF:"):
            # Benches that compile from the root give their sources relative to it
            source = (ROOT / text[3:]).resolve()
            try:
                current = counts.setdefault(str(source.relative_to(ROOT)), {})
            except ValueError:
                current = None
        elif text.startswith("DA:") and current is not None:
            line, hits = text[3:].split(",")[:2]
            current[int(line)] = current.get(int(line), 0) + int(hits)
        elif text == "end_of_record":
            current = None
    return counts


def package_functions(text):
    """Name and line count of every function declared in a package, which Verilator leaves uncounted."""
    functions = []
    in_package = False
    start = None
    for number, line in enumerate(text.splitlines(), start=1):
        code = line.split("//", 1)[0]
        if re.match(r"\s*package\b", code):
            in_package = True
        elif re.match(r"\s*endpackage\b", code):
            in_package = False
        elif in_package and start is None:
            match = re.match(r"\s*function\b.*?(\w+)\s*\(", code)
            if match:
                start, name = number, match.group(1)
        if start is not None and re.match(r"\s*endfunction\b", code):
            functions.append((name, number - start + 1))
            start = None
    return functions


def procedural(text):
    return re.search(r"^\s*(always\w*|initial|final|function|task)\b", text, re.MULTILINE) is not None


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def shown(value):
    # Round down, so that a figure just below the target never prints as the target
    return f"{int(value * 10) / 10:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="line coverage of the RTL from a verilator_coverage info file")
    parser.add_argument("info")
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--missed", type=int, default=0, help="list up to this many missed lines a file")
    parser.add_argument("--incomplete", action="append", default=[], help="a reason the counts are not whole")
    parser.add_argument("--lines", help="an info file whose lines alone are counted, those of one image's top-level build")
    parser.add_argument("--image", default="", help="the image judged, named in the verdict")
    options = parser.parse_args()

    listing = ROOT / options.files
    info = Path(options.info)
    for path in (listing, info):
        if not path.exists():
            print(f"coverage: {path} is missing")
            print(f"FAIL {label} (no data)")
            return 1
    files = design_files(listing)
    counts = read_info(info)
    label = f"coverage.{options.image}" if options.image else "coverage"

    # Keep the lines that the image elaborates. Verilator instruments no line of a generate branch that
    # the parameters leave out, so a unit bench built with other parameters must not add its own.
    if options.lines:
        if not Path(options.lines).exists():
            print(f"coverage: {options.lines} is missing")
            print(f"FAIL {label} (no data)")
            return 1
        elaborated = read_info(Path(options.lines))
        dropped = sum(len(set(counts.get(name, {})) - set(elaborated.get(name, {}))) for name in files)
        counts = {name: {line: hits for line, hits in lines.items() if line in elaborated.get(name, {})}
                  for name, lines in counts.items()}
        print(f"coverage: lines of the {options.image or 'given'} image from {options.lines}, {dropped} lines that only "
              f"other builds elaborate are left out")

    # Every source under rtl/ must be in the list, or its lines would go uncounted
    problems = list(options.incomplete)
    listed = set(files)
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        name = str(path.relative_to(ROOT))
        if name not in listed:
            problems.append(f"{name} is not in {options.files}, so no bench compiles it")

    # Report every exclusion pragma, because Verilator drops the lines it covers
    pragmas = []
    for name in files:
        for number, text in enumerate((ROOT / name).read_text().splitlines(), start=1):
            if re.search(r"coverage_off", text, re.IGNORECASE):
                pragmas.append(f"{name}:{number}")

    rows = []
    left_out = []
    for name in files:
        text = (ROOT / name).read_text()
        lines = counts.get(name, {})
        functions = package_functions(text)
        if functions:
            names = ", ".join(function for function, _ in functions)
            size = sum(length for _, length in functions)
            left_out.append(f"{name}: {size} lines in package functions ({names}), which Verilator does not count")
        if not lines:
            if not re.search(r"^\s*module\b", text, re.MULTILINE):
                if not functions:
                    left_out.append(f"{name}: declarations only")
            elif procedural(text.split("endpackage")[-1]):
                problems.append(f"{name} has procedural code but no counted line, so no bench elaborates it")
            else:
                left_out.append(f"{name}: instances and continuous assignments only, which Verilator does not count")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        missed = sorted(line for line, count in lines.items() if count == 0)
        rows.append((name, len(lines), hit, missed))

    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    width = max(len(row[0]) for row in rows) if rows else 20
    print("coverage: a counted line is one that Verilator's --coverage-line instruments, in always and initial")
    print("coverage: blocks, module functions and every branch of if and case, merged over every bench")
    if options.image:
        print(f"coverage: of the {options.image} image, where a generate branch counts only in the image that "
              f"elaborates it")
    print(f"coverage: {len(rows)} files with counted lines, {hit} of {total} lines hit")
    print(f"  {'file':<{width}}  {'lines':>6}  {'hit':>6}  {'cover':>6}")
    for name, lines, hits, missed in rows:
        print(f"  {name:<{width}}  {lines:>6}  {hits:>6}  {shown(percent(hits, lines)):>6}")
        if options.missed and missed:
            listed_lines = ", ".join(str(line) for line in missed[:options.missed])
            more = f" and {len(missed) - options.missed} more" if len(missed) > options.missed else ""
            print(f"  {'':<{width}}  missed lines {listed_lines}{more}")

    # List the least covered files, the weakest first
    print("coverage: ten least covered files")
    for name, lines, hits, missed in sorted(rows, key=lambda row: (percent(row[2], row[1]), row[0]))[:10]:
        print(f"  {shown(percent(hits, lines)):>6}  {lines - hits:>5} missed  {name}")

    print("coverage: left out of the total")
    for entry in left_out:
        print(f"  {entry}")
    print(f"  coverage_off pragmas: {', '.join(pragmas) if pragmas else 'none'}")

    for problem in problems:
        print(f"coverage: {problem}")
    figure = percent(hit, total) if total else 0.0
    if problems or not total:
        print(f"FAIL {label} {shown(figure)} (cannot be counted in full, {len(problems)} problems above)")
        return 1
    if figure < options.target:
        print(f"FAIL {label} {shown(figure)}")
        return 1
    print(f"PASS {label} {shown(figure)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
