# Tests of the flat timing summary

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILES = [f"u_tile{index}" for index in range(8)]
CLASSES = {"row": TILES, "advance": TILES + ["top"]}

GRADE = """\
# Test grade
set clk_period 1176
set clk_setup_uncertainty 35
set clk_hold_uncertainty 8
set tile_row_budget 600
set tile_advance_budget 600
set tile_reset_budget 600
set tile_coef_budget 600
set tile_lane_budget 400
set tile_earliest_input 20
"""

REPORT = """\
Startpoint: {start}
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: {end}
Path Type: {kind}

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk (rise edge)
                  22.0    1.0  331.4 ^ {start}/CLK (SDFHx3_ASAP7_75t_SL)
     1    0.9   33.9   55.7  387.1 v {start}/QN (SDFHx3_ASAP7_75t_SL)
     5   24.4   51.2   50.0  510.1 ^ load_slew15705/Y (BUFx6f_ASAP7_75t_SL)
     5    4.1   30.2   43.9  553.9 ^ {level}/input1/Y (BUFx2_ASAP7_75t_L)
                18.5    0.3  582.1 ^ {end}/D (SDFHx1_ASAP7_75t_L)
                             582.1   data arrival time
-------------------------------------------------------------------------
                             {slack:.1f}   slack (MET)
"""


# Write the four sessions of a passing run
def write_run(folder):
    for corner in ("SS", "FF"):
        for mode in ("func", "shift"):
            figures = {"corner": corner, "mode": mode, "tile_names": ",".join(TILES)}
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "tile_setup_wns", "tile_hold_wns",
                        "latency_min", "latency_max", "clock_sinks", "row_setup_endpoints",
                        "advance_setup_endpoints", "advance_enables", "tiles_annotated", "unannotated_loaded",
                        "session_seconds"):
                figures[key] = "10.0"
            figures["latency_spread"] = "50.0"
            figures["latency_spread_derated"] = "90.0"
            figures["latency_min_pin"] = "u_feeder.stage_data[19]$_DFF_P_/CLK"
            figures["latency_max_pin"] = "u_gamma.u_macro/clk"
            reports = []
            for name, levels in CLASSES.items():
                start = f"u_{name}.q$_DFF_P_"
                for check, kind in (("setup", "max"), ("hold", "min")):
                    figures[f"{name}_{check}_slack"] = "100.0"
                    figures[f"{name}_{check}_from"] = f"{start}/QN"
                    figures[f"{name}_{check}_to"] = "u_tile3/u_stage.q$_DFF_P_/D"
                    figures[f"{name}_{check}_endpoints"] = "9"
                    for level in levels:
                        slack = 100.0 if level == "u_tile3" else 150.0
                        end = f"{level}/u_stage.q$_DFF_P_" if level != "top" else "u_feeder.q$_DFF_P_"
                        figures[f"{name}_{level}_{check}_slack"] = f"{slack:.1f}"
                        figures[f"{name}_{level}_{check}_to"] = f"{end}/D"
                        figures[f"{name}_{level}_{check}_endpoints"] = "1"
                        reports.append(f"== path {name} {check} {level}\n"
                                       + REPORT.format(start=start, end=end, kind=kind, level=level, slack=slack))
                for tile in TILES:
                    figures[f"{name}_{tile}_pin_late"] = "450.0"
                    figures[f"{name}_{tile}_pin_late_at"] = f"{tile}/{name}"
                    figures[f"{name}_{tile}_pin_early"] = "60.0"
                    figures[f"{name}_{tile}_pin_early_at"] = f"{tile}/{name}"
            for tile in TILES:
                figures[f"{tile}_clock_mean"] = "320.0"
            with open(os.path.join(folder, f"{corner}_{mode}.summary"), "w") as summary:
                summary.writelines(f"{key} {value}\n" for key, value in figures.items())
            with open(os.path.join(folder, f"{corner}_{mode}.paths"), "w") as paths:
                paths.write("".join(reports))
    with open(os.path.join(folder, "grade.tcl"), "w") as grade:
        grade.write(GRADE)


def summarize(folder):
    command = [sys.executable, os.path.join(ROOT, "scripts", "flat_summary.py"), "--folder", str(folder),
               "--skew-limit", "100", "--grade", os.path.join(folder, "grade.tcl")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


# Replace one line of a file that starts with a given text
def edit(path, start, replacement):
    with open(path) as text:
        lines = text.readlines()
    hits = [index for index, line in enumerate(lines) if line.startswith(start)]
    assert hits, f"{start} not in {path}"
    if replacement is None:
        del lines[hits[0]]
    else:
        lines[hits[0]] = replacement
    with open(path, "w") as text:
        text.writelines(lines)


@pytest.fixture
def run(tmp_path):
    write_run(tmp_path)
    return tmp_path


# Passing run
def test_passes_and_prints_each_tile(run):
    result = summarize(run)
    assert result.returncode == 0
    assert "flat-timing: PASS" in result.stdout
    assert "Advance, shift mode, by level" in result.stdout
    for level in TILES + ["top"]:
        assert f"\n{level} " in result.stdout
    assert "u_tile3/input1/Y" in result.stdout


# Inputs that can't be read
@pytest.mark.parametrize("file, start, replacement, message", [
    ("SS_func.summary", "row_u_tile5_setup_slack", None, "no row_u_tile5_setup_slack"),
    ("FF_func.summary", "advance_top_hold_slack", None, "no advance_top_hold_slack"),
    ("FF_shift.summary", "advance_u_tile2_pin_early ", None, "no advance_u_tile2_pin_early"),
    ("SS_shift.summary", "u_tile7_clock_mean", "u_tile7_clock_mean none\n", "u_tile7_clock_mean is not a number"),
    ("SS_func.summary", "advance_u_tile5_pin_late ", "advance_u_tile5_pin_late -inf\n",
     "advance_u_tile5_pin_late is not a number"),
    ("SS_func.summary", "tile_names", "tile_names u_tile0,u_tile1\n", "differ from"),
    ("SS_func.summary", "row_u_tile1_hold_to", "row_u_tile1_hold_to a b\n", "unparsed line"),
    ("SS_func.paths", "== path advance setup top", "== path advance setup\n", "unparsed heading"),
    ("SS_func.paths", "== path row hold u_tile4", "== path row hold u_tile9\n", "no row hold report for u_tile4"),
    ("FF_func.paths", "                             150.0   slack", "\n", "has no slack"),
    ("FF_func.summary", "row_u_tile0_setup_slack", "row_u_tile0_setup_slack 140.0\n", "the summary 140.0 ps"),
    ("grade.tcl", "set tile_earliest_input 20", None, "the grade gives no tile_earliest_input"),
    ("grade.tcl", "set tile_row_budget 600", "set tile_row_budget [expr 600]\n", "not a 'set NAME NUMBER' line"),
])
def test_fails_on_an_unreadable_input(run, file, start, replacement, message):
    edit(os.path.join(run, file), start, replacement)
    result = summarize(run)
    assert result.returncode == 2
    assert message in result.stdout
    assert "flat-timing: FAIL, the reports could not be read" in result.stdout


@pytest.mark.parametrize("file", ["FF_shift.paths", "SS_func.summary", "grade.tcl"])
def test_fails_on_a_missing_file(run, file):
    os.remove(os.path.join(run, file))
    result = summarize(run)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


# Misses
@pytest.mark.parametrize("file, start, replacement, message", [
    ("SS_func.summary", "row_u_tile7_pin_late ", "row_u_tile7_pin_late 612.5\n",
     "SS func: Row broadcast reaches u_tile7 at 612.5 ps, after its 600 ps input delay"),
    ("FF_shift.summary", "advance_u_tile0_pin_early ", "advance_u_tile0_pin_early 12\n",
     "FF shift: Advance reaches u_tile0 at 12 ps, before its 20 ps input delay"),
    ("FF_func.summary", "advance_hold_slack", "advance_hold_slack -3.1\n", "FF func: Advance hold (ps) is -3.1"),
])
def test_fails_on_a_miss(run, file, start, replacement, message):
    edit(os.path.join(run, file), start, replacement)
    result = summarize(run)
    assert result.returncode == 1
    assert f"flat-timing: MISS {message}" in result.stdout
