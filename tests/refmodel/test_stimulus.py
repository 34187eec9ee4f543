# Stimulus file format and the command line

import json
import os

import pytest

from conftest import CASES, case
from rnic_ref.__main__ import main
from rnic_ref.scenario import ScenarioError, build
from rnic_ref.stimulus import StimulusError, dump, parse

GOOD = """# title
0 param settle_ns 40000
0 load 0f00000 0011
100 write c000014 000012b8 f
200 read c000000
300 frame 2 {frame}
5000 link 2 clock
6000 link 2 up
7000 host_reset 500
8000 host_reset 152 idle
9000 end
"""


def frame_hex():
    lines = build(case("basic"))
    return [line for line in lines if line.kind == "frame"][0].data.hex()


def test_round_trip(say):
    say("every stimulus line kind parses and prints back unchanged")
    text = GOOD.format(frame=frame_hex())
    lines = parse(text)
    assert [line.kind for line in lines] == ["param", "load", "write", "read", "frame", "link", "link", "host_reset",
                                             "host_reset", "end"]
    assert dump(lines, "title") == text
    say("a built scenario survives a write and a read of its file")
    built = build(case("naks"))
    again = parse(dump(built, "naks"))
    assert [(line.number, line.time, line.kind, line.data, line.value) for line in again] == \
           [(line.number, line.time, line.kind, line.data, line.value) for line in built]


@pytest.mark.parametrize("bad, message", [
    ("100 frob 1", "unknown kind"),
    ("100 write c000014 12b8", "takes 3 fields"),
    ("100 write c000016 000012b8 f", "not word aligned"),
    ("100 write c00001g 000012b8 f", "is not hex"),
    ("100 load 0000000 abc", "odd number"),
    ("-5 read c000000", "negative time"),
    ("x read c000000", "bad time"),
    ("100 frame 4 00", "bad port"),
    ("100 link 1 down", "clock, status or up"),
    ("100 param settle_ns many", "bad parameter value"),
    ("100 host_reset 500 busy", "takes 1 fields"),
], ids=["kind", "fields", "alignment", "hex", "odd_hex", "negative_time", "bad_time", "port", "link", "param",
        "host_reset"])
def test_bad_lines_fail(say, bad, message):
    say(f"{bad!r} is refused with '{message}'")
    with pytest.raises(StimulusError, match=message):
        parse(bad + "\n200 end\n")


def test_bad_files_fail(say):
    say("a file without an end line is refused")
    with pytest.raises(StimulusError, match="end line"):
        parse("100 read c000000\n")
    say("time running backwards is refused")
    with pytest.raises(StimulusError, match="backwards"):
        parse("100 read c000000\n50 read c000000\n200 end\n")
    say("two frames overlapping on one port are refused")
    frame = frame_hex()
    with pytest.raises(StimulusError, match="before port 1 is free"):
        parse(f"100 frame 1 {frame}\n300 frame 1 {frame}\n5000 end\n")
    say("an unknown compact event is refused")
    with pytest.raises(ScenarioError):
        build({"events": [{"t": 0, "op": "teleport"}]})


def test_frames_are_spaced_on_each_port(say):
    say("frames of one port are at least a frame plus the 96 ns gap apart")
    lines = build(case("sequence"))
    frames = [line for line in lines if line.kind == "frame" and line.port == 2]
    for first, second in zip(frames, frames[1:]):
        assert second.time >= first.end + 96


def test_command_line(say, tmp_path, capsys):
    stimulus = tmp_path / "basic.stim"
    log = tmp_path / "basic.jsonl"
    say("the stimulus command writes the file")
    assert main(["stimulus", os.path.join(CASES, "ref_basic.json"), str(stimulus)]) == 0
    assert "wrote" in capsys.readouterr().out
    say("the example command prints a log that the check command accepts")
    assert main(["example", str(stimulus)]) == 0
    log.write_text(capsys.readouterr().out)
    assert main(["check", str(stimulus), str(log)]) == 0
    say("a damaged log makes the check command fail")
    entries = [json.loads(line) for line in log.read_text().splitlines()]
    log.write_text("".join(json.dumps(entry) + "\n" for entry in entries if entry["kind"] != "completion"))
    assert main(["check", str(stimulus), str(log)]) == 1
    say("a missing log file is an error, not a pass")
    assert main(["check", str(stimulus), str(tmp_path / "none.jsonl")]) == 2
