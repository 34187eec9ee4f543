# Floorplan script on a stand-in context and on a netlist without the units

import shutil
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
import floorplan  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"


class Item:
    def __init__(self, first, second):
        self.first, self.second = first, second


class Context:
    """The few calls of nextpnr's Python context that the floorplan uses."""

    def __init__(self, cells, ram_sites=4):
        self.cells = [(name, cell) for name, cell in cells.items()]
        self.bels = []
        for region, (x0, y0, x1, y1) in floorplan.REGIONS.items():
            for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
                for index in range(8):
                    self.bels.append((kind, x0, y0))
            for index in range(ram_sites):
                self.bels.append(("DP16KD", x1, y1))
        self.regions = {}
        self.constraints = {}

    def getBels(self):
        return range(len(self.bels))

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return SimpleNamespace(x=self.bels[bel][1], y=self.bels[bel][2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert name not in self.regions
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.constraints[cell] = region


def cell(kind, source="", ports=()):
    attributes = [Item("src", source)] if source else []
    return SimpleNamespace(type=kind, attrs=attributes, ports=[Item(port, SimpleNamespace(net=net))
                                                               for port, net in ports])


def design(skip=None):
    cells = {}
    for prefix, _, _ in floorplan.UNITS:
        if prefix != skip:
            cells[prefix + "state_TRELLIS_FF_Q"] = cell("TRELLIS_FF")
    return cells


def test_trusted_names():
    print("floorplan test: names and sources")
    assert floorplan.unit_of("g_port[2].mover.chunk_TRELLIS_FF_Q", "rtl/mover/mover_port.sv:40.5") == \
        "g_port[2].mover."
    assert floorplan.unit_of("g_port[2].mover.chunk_LUT4_Z_1", "") == "g_port[2].mover."
    assert floorplan.unit_of("g_port[3].parser.drop_pending_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z", "") is None
    assert floorplan.unit_of("g_port[3].parser.drop_TRELLIS_FF_Q", "rtl/mac/mac_snapshot.sv:50.5") is None
    assert floorplan.unit_of("g_port[3].parser.fifo_TRELLIS_FF_Q", "rtl/common/sync_fifo.sv:9.1") == \
        "g_port[3].parser."
    assert floorplan.unit_of("clocks.core_sync.rst_out_TRELLIS_FF_Q", "") is None


def test_every_unit_gets_its_region():
    print("floorplan test: one cell a unit")
    context = Context(design())
    floorplan.apply(context)
    assert set(context.regions) == set(floorplan.REGIONS)
    for prefix, region, _ in floorplan.UNITS:
        assert context.constraints[prefix + "state_TRELLIS_FF_Q"] == region


def test_missing_unit_fails():
    print("floorplan test: a unit without cells")
    with pytest.raises(RuntimeError, match=r"no cell matches host\.bus\."):
        floorplan.apply(Context(design(skip="host.bus.")))


def test_cluster_follows_its_members():
    print("floorplan test: a LUT joins the FF it drives")
    cells = design()
    lut = cell("TRELLIS_COMB")
    lut.name = "unnamed_lut"
    cells["unnamed_lut"] = lut
    cells["g_port[1].mac.pair_TRELLIS_FF_Q"] = cell(
        "TRELLIS_FF", ports=[("DI", SimpleNamespace(driver=SimpleNamespace(cell=lut)))])
    context = Context(cells)
    floorplan.apply(context)
    assert context.constraints["unnamed_lut"] == "port1_mac"


def test_block_ram_overflow_fails():
    print("floorplan test: more block RAM than sites")
    cells = design()
    # Regions overlap, so count the stand-in's block RAM sites inside the controller's region
    sites = Context({}, ram_sites=2)
    region = floorplan.REGIONS["channel0_controller"]
    inside = sum(1 for bel in sites.getBels() if sites.getBelType(bel) == "DP16KD"
                 and floorplan.inside(region, sites.getBelLocation(bel).x, sites.getBelLocation(bel).y))
    for index in range(inside + 1):
        cells[f"g_channel[0].channel_unit.controller.rows_{index}_DP16KD_DOA0"] = cell("DP16KD")
    with pytest.raises(RuntimeError, match="more cells than it has sites"):
        floorplan.apply(Context(cells, ram_sites=2))


def test_nextpnr_stops_on_a_netlist_without_units(tmp_path):
    print("floorplan test: nextpnr on a netlist without the units")
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on the PATH"
    netlist = tmp_path / "counter.json"
    subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top floorplan_counter -json {netlist}",
                    str(CASES / "floorplan_counter.v")], check=True)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", str(netlist), "--lpf-allow-unconstrained", "--placer", "static",
                             "--pre-place", str(REPOSITORY / "flow" / "floorplan.py")],
                            cwd=REPOSITORY, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "floorplan: no cell matches g_port[0].mac." in result.stdout + result.stderr
