#!/usr/bin/env python3
# Planted faults

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "occurrence", "status", "anchor"]

# Fixed operator list: name, file kinds, pattern, replacement
OPERATORS = {
    "equal_invert":   ("rtl", r"==", "!="),
    "unequal_invert": ("rtl", r"!=", "=="),
    "and_to_or":      ("rtl", r"&&", "||"),
    "or_to_and":      ("rtl", r"\|\|", "&&"),
    "bit_flip":       ("rtl", r"1'b[01]", None),
    "less_to_less_equal": ("rtl", r"(?<![<=])<(?![<=])", "<="),
    "constant_plus_one":  ("rtl", r"\b(\d+)'d(\d+)\b", None),
    "iotype_swap":    ("lpf", r"LVCMOS(25|33)", None),
    "frequency_halve": ("lpf", r"FREQUENCY (PORT|NET) \"[^\"]+\" ([0-9.]+) MHz", None),
    "site_shift":     ("lpf", r"SITE \"([A-Z]+)(\d+)\"", None),
}

# Which check must catch a fault in each place
DETECTORS = [
    ("rtl/mover/", ["bash", "tb/unit/mover/run.sh"]),
    ("rtl/transport/", ["bash", "tb/unit/transport/run.sh"]),
    ("rtl/mac/", ["bash", "tb/unit/mac/run.sh"]),
    ("rtl/net/", ["bash", "tb/unit/net/run.sh"]),
    ("rtl/sdram/", ["bash", "tb/unit/sdram/run.sh"]),
    ("rtl/host/", ["bash", "tb/unit/host/run.sh"]),
    ("rtl/directory/", ["bash", "tb/unit/directory/run.sh"]),
    ("rtl/common/", ["bash", "tb/unit/common/run.sh"]),
    ("constraints/", [sys.executable, "scripts/check_lpf.py", "constraints/caragana.lpf"]),
]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".sv"):
        return "rtl"
    return None


def read_table():
    rows = []
    if TABLE.exists():
        lines = TABLE.read_text().splitlines()
        if lines and lines[0].split("\t") != COLUMNS:
            raise SystemExit("mutations.tsv: unexpected header")
        for line in lines[1:]:
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"mutations.tsv: unparsed row: {line}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(str(row[column]) for column in COLUMNS) + "\n"
    TABLE.write_text(text)


def code_part(line, kind):
    marker = "//" if kind == "rtl" else "#"
    return line.split(marker, 1)[0]


def replacement(operator, match):
    kind, _, fixed = OPERATORS[operator]
    text = match.group(0)
    if fixed is not None:
        return fixed
    if operator == "bit_flip":
        return "1'b1" if text.endswith("0") else "1'b0"
    if operator == "constant_plus_one":
        width, value = int(match.group(1)), int(match.group(2))
        return f"{width}'d{(value + 1) % (1 << width)}"
    if operator == "iotype_swap":
        return "LVCMOS33" if match.group(1) == "25" else "LVCMOS25"
    if operator == "frequency_halve":
        value = float(match.group(2)) / 2
        return text.replace(match.group(2), f"{value:g}")
    if operator == "site_shift":
        return f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    raise SystemExit(f"no replacement rule for {operator}")


def locate(row, lines):
    # Follow the anchor text if the line has moved
    index = int(row["line"]) - 1
    anchor = row["anchor"]
    if 0 <= index < len(lines) and lines[index].strip() == anchor:
        return index
    matches = [number for number, line in enumerate(lines) if line.strip() == anchor]
    if len(matches) == 1:
        return matches[0]
    return None


def apply(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = locate(row, lines)
    if index is None:
        raise SystemExit(f"fault {row['id']}: anchor not found in {row['file']}; update its row to follow the line")
    kind = kind_of(row["file"])
    _, pattern, _ = OPERATORS[row["operator"]]
    code = code_part(lines[index], kind)
    matches = list(re.finditer(pattern, code))
    occurrence = int(row["occurrence"])
    if occurrence >= len(matches):
        raise SystemExit(f"fault {row['id']}: operator {row['operator']} no longer applies to its line")
    match = matches[occurrence]
    line = lines[index]
    lines[index] = line[:match.start()] + replacement(row["operator"], match) + line[match.end():]
    path.write_text("".join(lines))
    return index + 1


def draw(count, seed, files, lines=None):
    rows = read_table()
    generator = random.Random(seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    candidates = []
    for name in files:
        kind = kind_of(name)
        if kind is None:
            continue
        for number, line in enumerate((ROOT / name).read_text().splitlines(), start=1):
            if lines and not lines[0] <= number <= lines[1]:
                continue
            code = code_part(line, kind)
            for operator, (operator_kind, pattern, _) in OPERATORS.items():
                if operator_kind != kind:
                    continue
                for occurrence, _ in enumerate(re.finditer(pattern, code)):
                    candidates.append((name, number, operator, occurrence, line.strip()))
    generator.shuffle(candidates)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    for name, number, operator, occurrence, anchor in candidates:
        if added == count:
            break
        if (name, anchor) in taken:
            continue
        # Skip lines whose text repeats in the file, since the anchor would be ambiguous
        if [line.strip() for line in (ROOT / name).read_text().splitlines()].count(anchor) != 1:
            continue
        rows.append({"id": next_id, "file": name, "line": number, "operator": operator,
                     "occurrence": occurrence, "status": "active", "anchor": anchor})
        taken.add((name, anchor))
        next_id += 1
        added += 1
    write_table(rows)
    print(f"drew {added} faults with seed {seed}")


def detector(name):
    for prefix, command in DETECTORS:
        if name.startswith(prefix):
            return command
    return None


def tracked_files():
    result = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.split()


def run_one(row, files, timeout):
    command = detector(row["file"])
    if command is None:
        return row, False, "no check is assigned to this file"
    with tempfile.TemporaryDirectory(prefix=f"fault{row['id']}_", dir="/tmp") as folder:
        tree = Path(folder)
        for name in files:
            if not (ROOT / name).is_file():
                continue
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
        (tree / "build").mkdir()
        line = apply(row, tree)
        try:
            result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=timeout)
            caught = result.returncode != 0
            detail = f"line {line}: check exited {result.returncode}"
        except subprocess.TimeoutExpired:
            caught = False
            detail = f"line {line}: check timed out after {timeout} s"
    return row, caught, detail


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lines", help="draw only from lines START-END of the files")
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=6)
    run_parser.add_argument("--timeout", type=int, default=900)
    show_parser = sub.add_parser("show")
    show_parser.add_argument("id")
    arguments = parser.parse_args()

    if arguments.action == "draw":
        lines = None
        if arguments.lines:
            match = re.fullmatch(r"(\d+)-(\d+)", arguments.lines)
            if not match:
                raise SystemExit("--lines takes START-END")
            lines = (int(match.group(1)), int(match.group(2)))
        draw(arguments.count, arguments.seed, arguments.files, lines)
        return 0

    rows = read_table()
    if arguments.action == "show":
        row = next(row for row in rows if row["id"] == arguments.id)
        with tempfile.TemporaryDirectory(dir="/tmp") as folder:
            target = Path(folder) / row["file"]
            target.parent.mkdir(parents=True)
            shutil.copy2(ROOT / row["file"], target)
            line = apply(row, Path(folder))
            print(f"{row['file']}:{line}: {target.read_text().splitlines()[line - 1].strip()}")
        return 0

    active = [row for row in rows if row["status"] == "active"]
    kinds = {kind_of(row["file"]) for row in active}
    if len(active) < 3 or "lpf" not in kinds:
        print(f"fault table needs at least three active rows and one in the constraints, has {len(active)}")
        return 1
    files = tracked_files()
    survivors = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for row, caught, detail in pool.map(lambda row: run_one(row, files, arguments.timeout), active):
            verdict = "caught" if caught else "SURVIVED"
            print(f"fault {row['id']} {row['operator']} in {row['file']}: {verdict} ({detail})", flush=True)
            survivors += 0 if caught else 1
    listed = [row for row in rows if row["status"] != "active"]
    for row in listed:
        print(f"fault {row['id']} {row['operator']} in {row['file']}: listed as {row['status']}")
    print(f"{len(active) - survivors} of {len(active)} planted faults caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
