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
CASES = REPOSITORY / "tests" / "cases"
CLEAN_LOG = CASES / "timing_log_clean.log"
HOLD_LOG = CASES / "timing_log_hold.log"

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
    return {"critical_paths": paths, "fmax": fmax, "utilization": {}, "detailed_net_timings": reset_nets()}


# One release net per clock, by its driver and its top-level name, as in a routed report
RESET_NETS = {"clk_core": ("core_copies.g_copy[3].held_TRELLIS_FF_Q", "rst_core_mac[3]"),
              "clk_tx": ("tx_copies.g_copy[1].held_TRELLIS_FF_Q", "rst_tx_mac[1]"),
              "clk_sdram": ("clocks.g_sdram[2].sdram_sync.rst_out_TRELLIS_FF_Q", "rst_sdram[2]"),
              "host_clk": ("host_copies.g_copy[0].held_TRELLIS_FF_Q", "rst_host_port"),
              "rgmii_rxc[0]": ("clocks.g_rx[0].rx_sync.rst_out_TRELLIS_FF_Q", "rst_rx[0]"),
              "rgmii_rxc[1]": ("clocks.g_rx[1].rx_sync.stage_TRELLIS_FF_Q_1", "clocks.g_rx[1].rx_sync.stage[1]"),
              "rgmii_rxc[2]": ("clocks.g_rx[2].rx_link_sync.rst_out_TRELLIS_FF_Q", "rst_rx_link[2]"),
              "rgmii_rxc[3]": ("clocks.g_rx[3].rx_sync.rst_out_TRELLIS_FF_Q", "rst_rx[3]")}


def reset_nets(arrival=2.5):
    nets = []
    for clock, (driver, name) in RESET_NETS.items():
        event = f"posedge {net(clock)}"
        nets.append({"driver": driver, "port": "Q", "net": name, "event": event,
                     "endpoints": [{"cell": "unit.state_TRELLIS_FF_Q", "port": "LSR", "event": event,
                                    "delay": [0.9, arrival]},
                                   {"cell": "unit.count_TRELLIS_FF_Q", "port": "LSR", "event": event,
                                    "delay": [0.8, arrival - 0.4]}]})
    # Logic nets with long arcs that the reset check must leave alone, one named after a copy
    for driver, name in (("unit.sum_LUT4_Z", "unit.sum"),
                         ("core_copies.g_copy[20].held_TRELLIS_FF_LSR_Q_LUT4_D", "core_copies.g_copy[20].held_LUT4_Z")):
        nets.append({"driver": driver, "port": "F", "net": name, "event": f"posedge {net('clk_tx')}",
                     "endpoints": [{"cell": "unit.total_TRELLIS_FF_Q", "port": "DI",
                                    "event": f"posedge {net('clk_tx')}", "delay": [1.0, 9.5]}]})
    return nets


def check(tmp_path, report, lpf=LPF, log=CLEAN_LOG):
    file = tmp_path / "report.json"
    file.write_text(json.dumps(report) if isinstance(report, dict) else report)
    command = [sys.executable, str(SCRIPT), str(file), "--lpf", str(lpf)]
    if log is not None:
        command += ["--log", str(log)]
    result = subprocess.run(command, capture_output=True, text=True)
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


def test_good_log_passes_hold_per_clock(tmp_path):
    code, output = check(tmp_path, good_report())
    assert code == 0, output
    for clock in TARGETS:
        assert f"PASS hold.{clock} no hold violation" in output


def test_hold_violation_fails(tmp_path):
    code, output = check(tmp_path, good_report(), log=HOLD_LOG)
    assert code == 1
    assert "FAIL hold.clk_sdram 1 violations listed, launched from clk_sdram" in output
    assert "FAIL hold.host_clk 1 violations listed, launched from clk_core" in output
    assert "PASS hold.clk_core" in output
    assert "hold.unlisted" not in output


def test_more_hold_violations_than_listed_fail(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(HOLD_LOG.read_text().replace("Info: 2 Hold/min", "Info: 14 Hold/min"))
    code, output = check(tmp_path, good_report(), log=log)
    assert code == 1
    assert "FAIL hold.unlisted 14 violations counted, 2 listed" in output


def test_missing_log_fails(tmp_path):
    code, output = check(tmp_path, good_report(), log=tmp_path / "absent.log")
    assert code == 1
    assert "FAIL hold.log cannot read log" in output


def test_log_beside_the_report_is_the_default(tmp_path):
    (tmp_path / "nextpnr.log").write_text(HOLD_LOG.read_text())
    code, output = check(tmp_path, good_report(), log=None)
    assert code == 1
    assert "FAIL hold.clk_sdram" in output


def test_log_without_routing_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(CLEAN_LOG.read_text().replace("Info: Routing complete.", "Info: Routing stopped."))
    code, output = check(tmp_path, good_report(), log=log)
    assert code == 1
    assert "FAIL hold.log" in output and "no completed routing" in output


def test_log_without_timing_section_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    text = "\n".join(line for line in CLEAN_LOG.read_text().splitlines() if "Max frequency" not in line)
    log.write_text(text)
    code, output = check(tmp_path, good_report(), log=log)
    assert code == 1
    assert "FAIL hold.log" in output and "no timing analysis after routing" in output


def test_unparsed_hold_line_fails(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text(CLEAN_LOG.read_text() + "Info: Hold/min time check skipped\n")
    code, output = check(tmp_path, good_report(), log=log)
    assert code == 1
    assert "FAIL hold.log unparsed hold line" in output


def test_reset_release_passes_per_clock(tmp_path):
    code, output = check(tmp_path, good_report())
    assert code == 0, output
    for clock in TARGETS:
        assert f"PASS reset.{clock} 2.50 ns + 0.45 ns setup" in output


def test_long_reset_release_fails(tmp_path):
    report = good_report()
    report["detailed_net_timings"] = reset_nets(arrival=7.7)
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL reset.clk_tx 7.70 ns + 0.45 ns setup against 8.00 ns (rst_tx_mac[1] to " \
           "unit.state_TRELLIS_FF_Q.LSR)" in output
    assert "PASS reset.clk_core 7.70 ns" in output


def test_missing_reset_net_fails(tmp_path):
    report = good_report()
    report["detailed_net_timings"] = [entry for entry in report["detailed_net_timings"]
                                      if entry["net"] != RESET_NETS["rgmii_rxc[1]"][1]]
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL reset.rgmii_rxc[1] no reset release net found" in output


def test_report_without_net_timings_fails(tmp_path):
    report = good_report()
    del report["detailed_net_timings"]
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL reset.report report has no detailed_net_timings" in output


def hop(clock, port, earliest, driver="unit.source_TRELLIS_FF_Q", cell="unit.sink_TRELLIS_FF_Q"):
    event = f"posedge {net(clock)}"
    return {"driver": driver, "port": "Q", "net": "unit.hop", "event": event,
            "endpoints": [{"cell": cell, "port": port, "event": event, "delay": [earliest, earliest + 0.2]}]}


def test_skew_margin_passes_per_clock(tmp_path):
    code, output = check(tmp_path, good_report())
    assert code == 0, output
    for clock in TARGETS:
        assert f"PASS skew.{clock} least hold margin" in output


def test_short_hop_fails_the_skew_margin(tmp_path):
    report = good_report()
    report["detailed_net_timings"].append(hop("clk_sdram", "M", 0.5))
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL skew.clk_sdram least hold margin 0.27 ns against 0.30 ns of clock skew " \
           "(unit.hop to unit.sink_TRELLIS_FF_Q.M)" in output
    assert "PASS skew.clk_core" in output


def test_block_ram_hold_time_is_used(tmp_path):
    report = good_report()
    report["detailed_net_timings"].append(hop("clk_core", "WEB", 0.6, cell="unit.memory.0.0"))
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL skew.clk_core least hold margin 0.28 ns" in output


def test_pad_input_of_an_io_register_is_left_out(tmp_path):
    report = good_report()
    report["detailed_net_timings"].append(hop("host_clk", "DI", 0.1, driver="host_a[5]$tr_io$IOL",
                                              cell="host_a[5]$tr_io$IOL"))
    code, output = check(tmp_path, report)
    assert code == 0, output


def test_register_input_without_hold_time_fails(tmp_path):
    report = good_report()
    report["detailed_net_timings"].append(hop("clk_tx", "DQSR90", 1.0))
    code, output = check(tmp_path, report)
    assert code == 1
    assert "FAIL skew.report no hold time for register input DQSR90" in output
