# Routed timing check on synthetic reports

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_timing.py"
LPF = REPOSITORY / "constraints" / "caragana.lpf"

TARGETS = {"clk_core": 93.755859375, "clk_tx": 125.0, "clk_sdram": 125.0, "host_clk": 66.00224304199219,
           "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0, "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0}

CROSSINGS = [("clk_core", "clk_sdram", 6.59), ("clk_sdram", "clk_core", 3.69), ("clk_core", "clk_tx", 4.93),
             ("clk_tx", "clk_core", 3.43), ("clk_core", "host_clk", 5.82), ("host_clk", "clk_core", 1.38)] + \
            [(f"rgmii_rxc[{port}]", "clk_core", 2.4) for port in range(4)] + \
            [("clk_core", f"rgmii_rxc[{port}]", 5.8) for port in range(4)]


def net(clock):
    # Input-pin clocks keep the buffer suffix in nextpnr's names
    if clock.startswith("rgmii_rxc") or clock == "host_clk":
        return f"$glbnet${clock}$TRELLIS_IO_IN"
    return f"$glbnet${clock}"


def path(source, destination, delay):
    steps = [("clk-to-q", 0.4), ("routing", round(delay - 0.5, 3)), ("setup", 0.1)]
    return {"from": source, "to": destination,
            "path": [{"type": kind, "delay": value} for kind, value in steps]}


def good_report():
    fmax = {net(clock): {"achieved": target * 1.05, "constraint": target} for clock, target in TARGETS.items()}
    paths = [path(f"posedge {net(clock)}", f"posedge {net(clock)}", 900.0 / target)
             for clock, target in TARGETS.items()]
    paths += [path(f"posedge {net(source)}", f"posedge {net(destination)}", delay)
              for source, destination, delay in CROSSINGS]
    paths.append(path("<async>", f"posedge {net('host_clk')}", 3.5))
    return {"critical_paths": paths, "fmax": fmax, "utilization": {}}


def check(tmp_path, report, lpf=LPF):
    file = tmp_path / "report.json"
    file.write_text(json.dumps(report) if isinstance(report, dict) else report)
    result = subprocess.run([sys.executable, str(SCRIPT), str(file), "--lpf", str(lpf)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_report_passes(tmp_path):
    code, output = check(tmp_path, good_report())
    assert code == 0, output
    assert output.count("PASS timing.") == 8
    assert output.count("PASS crossing.") == len(CROSSINGS) + 1
    assert "FAIL" not in output


def test_slow_clock_fails(tmp_path):
    report = good_report()
    report["fmax"][net("clk_core")]["achieved"] = 93.7
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL timing.clk_core" in output


def test_missing_clock_fails(tmp_path):
    report = good_report()
    del report["fmax"][net("rgmii_rxc[2]")]
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL timing.rgmii_rxc[2] clock missing" in output


def test_constraint_not_the_lpf_fails(tmp_path):
    report = good_report()
    report["fmax"][net("clk_sdram")]["constraint"] = 100.0
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL timing.clk_sdram report constraint" in output


def test_long_crossing_fails(tmp_path):
    report = good_report()
    for entry in report["critical_paths"]:
        if entry["from"] == f"posedge {net('clk_core')}" and entry["to"] == f"posedge {net('host_clk')}":
            entry["path"][1]["delay"] = 10.5
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL crossing.clk_core.host_clk 11.00 ns against 10.67 ns" in output


def test_crossing_bound_is_the_faster_clock(tmp_path):
    report = good_report()
    for entry in report["critical_paths"]:
        if entry["from"] == f"posedge {net('clk_sdram')}" and entry["to"] == f"posedge {net('clk_core')}":
            entry["path"][1]["delay"] = 7.6
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL crossing.clk_sdram.clk_core 8.10 ns against 8.00 ns" in output


def test_missing_crossing_fails(tmp_path):
    report = good_report()
    report["critical_paths"] = [entry for entry in report["critical_paths"]
                                if entry["to"] != f"posedge {net('clk_tx')}"]
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL crossing.clk_core.clk_tx crossing missing" in output


@pytest.mark.parametrize("section", ["fmax", "critical_paths"])
def test_missing_section_fails(tmp_path, section):
    report = good_report()
    del report[section]
    code, output = check(tmp_path, report)
    assert code == 1
    assert f"FAIL timing.report report {tmp_path / 'report.json'} has no {section}" in output


def test_unreadable_report_fails(tmp_path):
    code, output = check(tmp_path, "{ not json")
    assert code == 1
    assert "FAIL timing.report cannot read" in output


def test_unknown_clock_name_fails(tmp_path):
    report = good_report()
    report["fmax"]["clk_mystery"] = {"achieved": 200.0, "constraint": 100.0}
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL timing.report unparsed clock name" in output


def test_unparsed_lpf_frequency_fails(tmp_path):
    lpf = tmp_path / "bad.lpf"
    lpf.write_text(LPF.read_text().replace('FREQUENCY NET "clk_core" 93.75 MHZ;', 'FREQUENCY NET "clk_core" 93.75 MHz'))
    code, output = check(tmp_path, good_report(), lpf)
    assert code == 1
    assert "FAIL timing.report" in output and "unparsed FREQUENCY" in output


def test_empty_path_fails(tmp_path):
    report = copy.deepcopy(good_report())
    for entry in report["critical_paths"]:
        if entry["from"] != entry["to"]:
            entry["path"] = []
            break
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL timing.report empty critical path" in output
