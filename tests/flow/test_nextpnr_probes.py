# What nextpnr-ecp5 times, shown on small designs

import json
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

import check_timing  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"
LIMIT = 300


def build(tmp_path, source, top):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on the PATH"
    netlist = tmp_path / f"{top}.json"
    print(f"probe: synthesizing {top}", flush=True)
    synthesis = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top {top} -json {netlist}"],
                               capture_output=True, text=True, timeout=LIMIT)
    assert synthesis.returncode == 0, synthesis.stderr[-2000:]

    # Same device and speed grade as the design, on a package that leaves the pins free
    log = tmp_path / f"{top}.log"
    report = tmp_path / f"{top}.report.json"
    print(f"probe: placing and routing {top}", flush=True)
    routing = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                              "--json", str(netlist), "--lpf", str(CASES / "timing_probe.lpf"),
                              "--lpf-allow-unconstrained", "--report", str(report), "-l", str(log)],
                             capture_output=True, text=True, timeout=LIMIT)
    text = log.read_text()
    assert "Info: Routing complete." in text, routing.stderr[-2000:]
    return routing.returncode, text, json.loads(netlist.read_text()), json.loads(report.read_text())


def test_release_into_an_asynchronous_clear_is_a_setup_path(tmp_path):
    _, _, netlist, report = build(tmp_path, CASES / "timing_probe_release.v", "timing_probe_release")
    cells = netlist["modules"]["timing_probe_release"]["cells"].values()
    assert any(cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC" for cell in cells)

    # The clock's critical path ends at the clear, with the LSR setup time
    paths = [path for path in report["critical_paths"] if path["from"] == path["to"] and path["from"] != "<async>"]
    assert len(paths) == 1
    last = paths[0]["path"][-1]
    assert last["type"] == "setup" and last["to"]["port"] == "LSR", last
    assert last["delay"] > 0.2


def test_hold_is_reported_when_the_launch_clock_is_late(tmp_path):
    code, log, _, _ = build(tmp_path, CASES / "timing_probe_hold.v", "timing_probe_late_launch")
    assert code == 1
    assert "Info: 1 Hold/min time violations (showing 10 worst paths):" in log
    assert "ERROR: Hold/min time violation for path" in log
    assert "clk-skew" in log

    # The routed check must parse every hold line of a real log
    lines = [line for line in log.splitlines() if "Hold/min" in line]
    assert len(lines) == 2
    assert all(check_timing.HOLD_COUNT.match(line) or check_timing.HOLD_PATH.match(line) for line in lines), lines


def test_hold_is_not_reported_when_the_capture_clock_is_late(tmp_path):
    # The capture clock trails by about 3.6 ns against a data path under 1 ns, yet nothing is reported
    code, log, _, report = build(tmp_path, CASES / "timing_probe_hold.v", "timing_probe_late_capture")
    assert code == 0
    assert "Hold/min" not in log
    crossing = [path for path in report["critical_paths"] if path["from"] != path["to"]
                and "<async>" not in (path["from"], path["to"])]
    assert crossing and {"clk-to-clk", "clk-skew"} <= {step["type"] for step in crossing[0]["path"]}
