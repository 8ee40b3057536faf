# Tests of the floorplan, flow log, SLVT share and spare checks

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INPUTS = os.path.join(ROOT, "tests", "cases", "checks")


def run(script, *arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts", script), *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout)
    return result


def input_file(name):
    return os.path.join(INPUTS, name)


def floorplan(level, layout, settings=None, chains=None, pending=None, start=None):
    arguments = ["--level", level, "--def", input_file(layout), "--lef", input_file("tiny.lef"),
                 "--settings", input_file(settings or f"{level}_settings.tcl"),
                 "--chains", input_file(chains or f"{level}_chains.txt"), "--package", input_file("tiny_pkg.sv")]
    if pending:
        arguments += ["--pending", pending]
    if start:
        arguments += ["--start-placed", input_file(start[0]), "--start-routed", input_file(start[1])]
    return run("check_floorplan.py", *arguments)


def top_floorplan_stage(layout):
    return run("check_floorplan.py", "--level", "top", "--stage", "floorplan", "--def", input_file(layout),
               "--lef", input_file("tiny.lef"), "--settings", input_file("top_settings.tcl"), "--package", input_file("tiny_pkg.sv"))


# Floorplan check
@pytest.mark.parametrize("level", ["tile", "top"])
def test_floorplan_passes_on_the_plan(level):
    result = floorplan(level, f"{level}.def")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert " 0 failed" in result.stdout


@pytest.mark.parametrize("level, layout, settings, chains, key", [
    ("tile", "tile_pin_north.def", None, None, "tile/pins/south"),
    ("tile", "tile.def", None, "tile_long_chain.txt", "tile/chains/length"),
    ("tile", "tile.def", "tile_no_layers.tcl", None, "tile/layers/setting"),
    ("top", "top_gamma_flipped.def", None, None, "top/macros/u_gamma"),
    ("top", "top_wide_spine.def", None, None, "top/spine"),
    ("top", "top_cell_in_halo.def", None, None, "top/keepouts/halo"),
    ("top", "top_clk_north.def", None, None, "top/pins/sides"),
])
def test_floorplan_fails_on_a_fault(level, layout, settings, chains, key):
    result = floorplan(level, layout, settings, chains)
    assert result.returncode == 1
    assert f"FAIL  floorplan/{key}:" in result.stdout


def test_floorplan_fails_on_a_missing_layout():
    result = floorplan("tile", "no_such.def")
    assert result.returncode == 1
    assert "FAIL  floorplan/tile/read:" in result.stdout


def test_floorplan_fails_without_a_chain_record():
    result = run("check_floorplan.py", "--level", "tile", "--def", input_file("tile.def"), "--lef", input_file("tiny.lef"),
                 "--settings", input_file("tile_settings.tcl"), "--package", input_file("tiny_pkg.sv"))
    assert result.returncode == 1
    assert "FAIL  floorplan/tile/chains/record:" in result.stdout


# Top floorplan before placement
def test_top_floorplan_stage_passes_without_placed_logic():
    result = top_floorplan_stage("top_floorplan.def")
    assert result.returncode == 0
    assert "PASS  floorplan/placement/fixed: 16 of 16 macros, tiles and physical cells placed, 168 standard" \
        in result.stdout
    assert "PASS  floorplan/top/utilization/floorplan:" in result.stdout
    assert "chains/" not in result.stdout
    assert " 0 failed" in result.stdout


@pytest.mark.parametrize("layout, key", [
    ("top_floorplan_tile_unplaced.def", "placement/fixed"),
    ("top_floorplan_crowded.def", "top/utilization/floorplan"),
    ("top_floorplan_gamma_flipped.def", "top/macros/u_gamma"),
])
def test_top_floorplan_stage_fails_on_a_fault(layout, key):
    result = top_floorplan_stage(layout)
    assert result.returncode == 1
    assert f"FAIL  floorplan/{key}:" in result.stdout


def test_top_floorplan_fails_as_a_placed_layout():
    result = floorplan("top", "top_floorplan.def")
    assert result.returncode == 1
    assert "FAIL  floorplan/placement/placed: 168 of 184 instances are not placed" in result.stdout


def test_floorplan_keeps_a_listed_miss_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan/tile/pins/south  dout waits for its place\n")
    result = floorplan("tile", "tile_pin_north.def", pending=str(pending))
    assert result.returncode == 0
    assert "OPEN  floorplan/tile/pins/south:" in result.stdout


# An ECO level's placed utilization: the start's placed cells and the cells that the ECO added
def test_eco_utilization_passes_with_nothing_added():
    result = floorplan("top", "top.def", start=("top.def", "top.def"))
    assert result.returncode == 0
    assert "in 0 cells that the ECO added" in result.stdout
    assert "PASS  floorplan/top/utilization/placed:" in result.stdout


def test_eco_utilization_fails_when_the_added_cells_overfill():
    result = floorplan("top", "top.def", start=("top.def", "tile.def"))
    assert result.returncode == 1
    assert "FAIL  floorplan/top/utilization/placed:" in result.stdout


# Flow log check
def test_logs_pass_when_clean():
    result = run("check_flow_logs.py", "--done", "^stage: saved", input_file("flow_clean.txt"))
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_logs_pass_with_spare_clocks_only():
    result = run("check_flow_logs.py", "--done", "^stage: saved", input_file("flow_spare_clocks.txt"))
    assert result.returncode == 0
    assert "PASS" in result.stdout


@pytest.mark.parametrize("log, finding", [
    ("flow_unmatched.txt", "unmatched"),
    ("flow_unconstrained.txt", "unconstrained"),
    ("flow_unclocked.txt", "unconstrained"),
    ("flow_supply.txt", "supply"),
    ("flow_unfinished.txt", "unfinished"),
    ("no_such.txt", "missing"),
])
def test_logs_fail_on_a_fault(log, finding):
    result = run("check_flow_logs.py", "--done", "^stage: saved", input_file(log))
    assert result.returncode == 1
    assert f"{finding}:" in result.stdout


# SLVT share check
def test_slvt_share_passes_under_the_limit():
    result = run("check_slvt.py", input_file("slvt_light.v"))
    assert result.returncode == 0
    assert "1 of 5 standard cells are SLVT, 20.0%" in result.stdout


def test_slvt_share_fails_over_the_limit():
    result = run("check_slvt.py", input_file("slvt_heavy.v"))
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL")


def test_slvt_share_fails_without_cells():
    result = run("check_slvt.py", input_file("tiny.lef"))
    assert result.returncode == 1


# Spare check
def spares(layout, netlist, chains="tile_chains.txt", level="tile", lefs=("tiny.lef", "spares.lef"), spare_map=None,
           used=None):
    arguments = ["--level", level, "--def", input_file(layout), "--netlist", input_file(netlist),
                 "--chains", input_file(chains), "--lef", *map(input_file, lefs)]
    if spare_map:
        arguments += ["--map", spare_map]
    if used:
        arguments += ["--used", input_file(used)]
    return run("check_spares.py", *arguments)


def test_spares_pass_and_map(tmp_path):
    spare_map = tmp_path / "spare_map.txt"
    result = spares("spares_tile.def", "spares_tile.v", spare_map=str(spare_map))
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "check_spares: 11 passed, 0 failed" in result.stdout
    lines = spare_map.read_text().splitlines()
    assert lines[0].startswith("# Spare map of sfu_tile, generated by scripts/check_spares.py")
    assert lines[2].split() == ["instance", "cell", "group", "x_um", "y_um", "orient"]
    rows = {line.split()[0]: line.split()[1:] for line in lines[3:]}
    assert len(rows) == 3 * 14 + 15
    assert rows["spare_g03_icg_1"][:2] == ["ICGx1_ASAP7_75t_L", "g03"]


@pytest.mark.parametrize("layout, netlist, chains, key", [
    ("spares_tile_tie_off.def", "spares_tile_tie_off.v", None, "ties"),
    ("spares_tile_output_loaded.def", "spares_tile_output_loaded.v", None, "outputs"),
    ("spares_tile.def", "spares_tile.v", "spares_tile_chains_spare.txt", "chains"),
    ("spares_tile_clock.def", "spares_tile_clock.v", None, "clock"),
    ("spares_tile_loose.def", "spares_tile.v", None, "placed"),
    ("spares_tile_cell_missing.def", "spares_tile_cell_missing.v", None, "counts"),
    ("spares_tile_far.def", "spares_tile.v", None, "reach"),
    ("spares_tile_sparse.def", "spares_tile.v", None, "area"),
    ("spares_tile.def", "spares_tile_netlist_short.v", None, "netlist"),
    ("spares_tile_none.def", "spares_tile_none.v", None, "names"),
    ("tile.def", "spares_tile.v", None, "read"),
    ("spares_tile.def", "no_such.v", None, "read"),
])
def test_spares_fail_on_a_fault(layout, netlist, chains, key):
    result = spares(layout, netlist, chains or "tile_chains.txt")
    assert result.returncode == 1
    assert f"FAIL  spares/tile/{key}:" in result.stdout


def test_spares_fail_on_a_cell_in_no_lef():
    result = spares("spares_tile.def", "spares_tile.v", lefs=("tiny.lef",))
    assert result.returncode == 1
    assert "FAIL  spares/tile/lef:" in result.stdout


# The top allows 25 um of reach, so the group moved off its quarter still reaches every cell there
def test_spares_reach_by_level():
    result = spares("spares_tile_far.def", "spares_tile.v", level="top")
    assert result.returncode == 0
    assert "limit 25 um" in result.stdout


# Spare check after a metal change
def test_used_spares_pass_and_map(tmp_path):
    spare_map = tmp_path / "spare_map.txt"
    result = spares("spares_tile_eco.def", "spares_tile_eco.v", spare_map=str(spare_map),
                    used="spares_tile_eco_used.txt")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "check_spares: 16 passed, 0 failed" in result.stdout
    assert "PASS  spares/tile/used/list: 5 spares and 11 pins taken off the ties" in result.stdout
    assert "PASS  spares/tile/used/pins: 11 listed pins" in result.stdout
    assert "PASS  spares/tile/used/ties: 3 other inputs" in result.stdout
    assert "PASS  spares/tile/used/outputs: 5 outputs" in result.stdout
    assert "PASS  spares/tile/clock: 4 unused spare flops" in result.stdout
    assert ("check_spares: left 44 of 49 spare gates, flops and clock gates: inv 8, nand2 6, nor2 7, aoi22 4, "
            "oai22 4, xor2 4, ao22 3, buf 4, flop 3, icg 1") in result.stdout
    assert "check_spares: left reach 13.52 um from u_lane.flop1 to the nearest centre of the 4 of 4 groups" \
        in result.stdout
    lines = spare_map.read_text().splitlines()
    assert lines[3].split() == ["instance", "cell", "group", "x_um", "y_um", "orient", "used"]
    rows = {line.split()[0]: line.split()[1:] for line in lines[4:]}
    assert rows["spare_g00_ao22_1"][-1] == "A1,A2,B1,B2"
    assert rows["spare_g01_nand2_2"][-1] == "A"
    assert rows["spare_g01_nand2_1"][-1] == "-"


# Without the list, the release rules refuse the same layout
def test_used_spares_fail_without_the_list():
    result = spares("spares_tile_eco.def", "spares_tile_eco.v")
    assert result.returncode == 1
    for key in ("ties", "outputs", "clock"):
        assert f"FAIL  spares/tile/{key}:" in result.stdout


@pytest.mark.parametrize("layout, used, key, finding", [
    ("spares_tile_eco_pin_on_tie", "spares_tile_eco_used.txt", "used/pins",
     "spare_g00_ao22_1/B1 on the tie net spare_g00_low"),
    ("spares_tile_eco_extra_load", "spares_tile_eco_used.txt", "outputs",
     "spare_g03_buf_1/Y drives u_lane.gate85/A"),
    ("spares_tile_eco_output_open", "spares_tile_eco_used.txt", "used/outputs", "spare_g00_ao22_1/Y drives nothing"),
    ("spares_tile_eco", "spares_tile_eco_used_unparsed.txt", "used/list", "line 8 not 'instance cell pin ...'"),
    ("spares_tile_eco", "spares_tile_eco_used_not_spare.txt", "used/cells", "u_lane.gate5 is not a spare"),
])
def test_used_spares_fail_on_a_fault(layout, used, key, finding):
    result = spares(f"{layout}.def", f"{layout}.v", used=used)
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(failures) == 1
    assert failures[0].startswith(f"FAIL  spares/tile/{key}:")
    assert finding in failures[0]


# The list on a layout that the change has not reached
def test_used_spares_fail_before_the_change():
    result = spares("spares_tile.def", "spares_tile.v", used="spares_tile_eco_used.txt")
    assert result.returncode == 1
    assert "FAIL  spares/tile/used/pins:" in result.stdout
    assert "FAIL  spares/tile/used/outputs:" in result.stdout
    assert "check_spares: 14 passed, 2 failed" in result.stdout


# A group whose every gate is listed leaves the reach of the unused groups
def test_used_spares_reach_leaves_out_a_used_group():
    result = spares("spares_tile_eco.def", "spares_tile_eco.v", used="spares_tile_eco_used_g03.txt")
    assert result.returncode == 1
    assert "FAIL  spares/tile/used/pins:" in result.stdout
    assert "check_spares: left 31 of 49 spare gates" in result.stdout
    assert "icg 0" in result.stdout
    assert "check_spares: left reach 26.02 um from u_lane.gate89 to the nearest centre of the 3 of 4 groups" \
        in result.stdout
    assert "PASS  spares/tile/reach: farthest standard cell u_lane.flop1 is 13.52 um" in result.stdout


def test_used_spares_fail_on_a_missing_list():
    result = spares("spares_tile_eco.def", "spares_tile_eco.v", used="no_such.txt")
    assert result.returncode == 1
    assert "FAIL  spares/tile/read:" in result.stdout
