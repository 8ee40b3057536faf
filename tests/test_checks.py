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
def spares(layout, netlist, chains="tile_chains.txt", level="tile", lefs=("tiny.lef", "spares.lef"), spare_map=None):
    arguments = ["--level", level, "--def", input_file(layout), "--netlist", input_file(netlist),
                 "--chains", input_file(chains), "--lef", *map(input_file, lefs)]
    if spare_map:
        arguments += ["--map", spare_map]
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
