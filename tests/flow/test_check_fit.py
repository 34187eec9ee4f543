# Packed design fit check on synthetic reports

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_fit.py"
LPF = REPOSITORY / "constraints" / "caragana.lpf"

SITES = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "TRELLIS_RAMW": 10455, "DP16KD": 208,
         "MULT18X18D": 156, "TRELLIS_IO": 365, "DCCA": 56, "EHXPLLL": 4, "IOLOGIC": 224, "SIOLOGIC": 141}
USED = {"TRELLIS_COMB": 47000, "TRELLIS_FF": 43000, "TRELLIS_RAMW": 914, "DP16KD": 117,
        "MULT18X18D": 0, "TRELLIS_IO": 289, "DCCA": 8, "EHXPLLL": 1, "IOLOGIC": 156, "SIOLOGIC": 122}


def good_report():
    utilization = {name: {"available": sites, "used": USED[name]} for name, sites in SITES.items()}
    utilization["GSR"] = {"available": 1, "used": 0}
    return {"critical_paths": [], "fmax": {}, "utilization": utilization}


def run(tmp_path, report, raw=None):
    path = tmp_path / "report.json"
    path.write_text(raw if raw is not None else json.dumps(report))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--lpf", str(LPF)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_report_passes(tmp_path):
    code, output = run(tmp_path, good_report())
    assert code == 0, output
    assert "FAIL" not in output
    assert "PASS fit.pins" in output


def test_logic_over_capacity_fails(tmp_path):
    report = good_report()
    report["utilization"]["TRELLIS_COMB"]["used"] = 83641
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.TRELLIS_COMB" in output


def test_block_ram_over_capacity_fails(tmp_path):
    report = good_report()
    report["utilization"]["DP16KD"]["used"] = 209
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.DP16KD" in output


def test_other_device_fails(tmp_path):
    report = good_report()
    report["utilization"]["TRELLIS_COMB"]["available"] = 43848
    report["utilization"]["DP16KD"]["available"] = 108
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.TRELLIS_COMB" in output and "FAIL fit.DP16KD" in output


def test_other_package_fails(tmp_path):
    report = good_report()
    report["utilization"]["TRELLIS_IO"]["available"] = 197
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.TRELLIS_IO" in output


def test_unplaced_pins_fail(tmp_path):
    report = good_report()
    report["utilization"]["TRELLIS_IO"]["used"] = 288
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.pins" in output


def test_empty_design_fails(tmp_path):
    report = good_report()
    report["utilization"]["DP16KD"]["used"] = 0
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.DP16KD none used" in output


@pytest.mark.parametrize("resource", ["TRELLIS_COMB", "DP16KD", "DCCA"])
def test_missing_resource_fails(tmp_path, resource):
    report = good_report()
    del report["utilization"][resource]
    code, output = run(tmp_path, report)
    assert code == 1
    assert f"FAIL fit.{resource} missing" in output


def test_unparsed_count_fails(tmp_path):
    report = good_report()
    report["utilization"]["TRELLIS_FF"]["used"] = "43000"
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.TRELLIS_FF unparsed" in output


def test_missing_section_fails(tmp_path):
    report = copy.deepcopy(good_report())
    del report["utilization"]
    code, output = run(tmp_path, report)
    assert code == 1
    assert "FAIL fit.report" in output


def test_unreadable_report_fails(tmp_path):
    code, output = run(tmp_path, None, raw="{ not json")
    assert code == 1
    assert "FAIL fit.report" in output


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL fit.report" in result.stdout
