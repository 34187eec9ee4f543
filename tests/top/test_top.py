# Top-level scenarios judged by the reference model

import concurrent.futures
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))

import top_driver  # noqa: E402

SCENARIOS = sorted((ROOT / "tests" / "cases").glob("top_*.json"))
# Every scenario runs on the images it names, both by default
RUNS = [(path, image) for path in SCENARIOS for image in top_driver.scenario_images(path)]
JOBS = int(os.environ.get("TOP_TB_JOBS", max(1, min(8, (os.cpu_count() or 2) // 2))))
WALL_LIMIT = int(os.environ.get("TOP_TB_WALL_LIMIT", 600))


def run_one(path, image):
    notes = []
    try:
        failures = top_driver.run_scenario(path, WALL_LIMIT, notes.append, image)
    except top_driver.BenchError as error:
        failures = [str(error)]
    return failures, notes


@pytest.fixture(scope="module")
def runs(request):
    # Build once, then start the selected scenarios so that they run side by side
    selected = {(item.callspec.params["scenario"], item.callspec.params["image"]) for item in request.session.items
                if hasattr(item, "callspec") and "scenario" in item.callspec.params}
    try:
        for image in sorted({image for _, image in selected}):
            top_driver.build_simulator(print, image)
    except top_driver.BenchError as error:
        yield {"error": str(error)}
        return
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=JOBS)
    futures = {(path.stem, image): pool.submit(run_one, path, image) for path, image in RUNS
               if (path.stem, image) in selected}
    yield futures
    pool.shutdown(wait=False, cancel_futures=True)


def test_scenarios_exist():
    assert SCENARIOS, "no tests/cases/top_*.json scenario found"


@pytest.mark.parametrize("scenario, image", [pytest.param(path.stem, image, id=f"{image}-{path.stem}")
                                             for path, image in RUNS])
def test_scenario(runs, scenario, image):
    if "error" in runs:
        pytest.fail(runs["error"])
    failures, notes = runs[(scenario, image)].result()
    for note in notes:
        print(note)
    assert not failures, f"{len(failures)} failures:\n" + "\n".join(failures[:50])


# The first-cycle judgement must catch a late, missing or misplaced access

def first_cycle_case(record):
    from rnic_ref.scoreboard import Observation, place_first_cycles
    from rnic_ref.stimulus import Line
    lines = [Line(2, 1000, "write", address=0xC000004, value=1), Line(3, 1000, "first", name="core", value=0),
             Line(4, 1000, "read", address=0xC000014), Line(5, 90000, "end")]
    observations = []
    if record is not None:
        item = Observation(1, dict(record, kind="first_cycle"))
        item.time = record["t"]
        observations.append(item)
    return place_first_cycles(lines, observations)


@pytest.mark.parametrize("record, problem", [
    (None, "was not logged"),
    ({"t": 9000, "domain": "core", "unit": 0, "line": 4, "start": 9015, "offset": 1, "waiting": 1}, "1 cycles after"),
    ({"t": 9000, "domain": "core", "unit": 0, "line": 5, "start": 9002, "offset": 0, "waiting": 1}, "expected line 4"),
])
def test_first_cycle_judgement(record, problem):
    print(f"a first-cycle record {record} must be reported with '{problem}'")
    placed, problems = first_cycle_case(record)
    assert len(problems) == 1 and problem in problems[0], problems


def test_first_cycle_moves_the_access():
    print("a good first-cycle record moves the held read to the time it ran")
    placed, problems = first_cycle_case({"t": 9000, "domain": "core", "unit": 0, "line": 4, "start": 9002,
                                         "offset": 0, "waiting": 1})
    assert not problems
    assert [(line.number, line.time) for line in placed if line.number in (3, 4)] == [(3, 9000), (4, 9002)]
