# Tests of the field image's budget check

import json
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT = REPOSITORY / "scripts" / "check_budget.py"


def write_unit(folder, lut4, comb, blocks):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "utilization.txt").write_text(
        f"   Number of cells: {lut4 + blocks}\n"
        f"       {blocks}   DP16KD\n"
        f"     {lut4}   LUT4\n"
        f"     2000   TRELLIS_FF\n")
    (folder / "report.json").write_text(json.dumps({"utilization": {
        "TRELLIS_COMB": {"used": comb, "available": 83640},
        "DP16KD": {"used": blocks, "available": 208}}}))


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def test_growth_inside_the_tenth_passes(tmp_path):
    write_unit(tmp_path / "mover", 1040, 1306, 4)
    result = run("mover", tmp_path / "mover")
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS budget.mover.") == 3


def test_one_lut_over_fails(tmp_path):
    write_unit(tmp_path / "mover", 1041, 1200, 4)
    result = run("mover", tmp_path / "mover")
    assert result.returncode == 1
    assert "FAIL budget.mover.LUT4" in result.stdout


def test_extra_block_ram_fails(tmp_path):
    write_unit(tmp_path / "transport", 1750, 3300, 7)
    result = run("transport", tmp_path / "transport")
    assert result.returncode == 1
    assert "FAIL budget.transport.DP16KD" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run("transport", tmp_path / "absent")
    assert result.returncode == 1
    assert "FAIL budget.transport.report" in result.stdout
