# Tests of the mask list

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEF = """LAYER Active
  TYPE MASTERSLICE ;
END Active
LAYER V0
  TYPE CUT ;
END V0
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
END M3
"""

CONFIG = """[frozen]
start = "build/start.def"
keep = ["placement", "base_layers"]
layers = ["M3", "V2"]
reason = "a metal-only change on M1 and M2"
"""


def report(frozen_items, status="pass"):
    return {"name": "tiny_eco", "inputs": {"build/start.def": "0" * 64},
            "checks": {"frozen": {"status": status, "items": [{"name": name, "status": item, "text": ""}
                                                              for name, item in frozen_items.items()]}}}


def run_list(tmp_path, frozen_report):
    (tmp_path / "tech.lef").write_text(LEF)
    (tmp_path / "eco.toml").write_text(CONFIG)
    (tmp_path / "report.json").write_text(json.dumps(frozen_report))
    command = [sys.executable, os.path.join(ROOT, "scripts", "mask_list.py"), "--config", str(tmp_path / "eco.toml"),
               "--report", str(tmp_path / "report.json"), "--tech-lef", str(tmp_path / "tech.lef"),
               "--output", str(tmp_path / "masks.txt")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_mask_list_names_the_layers_not_held(tmp_path):
    result = run_list(tmp_path, report({"placement": "pass", "base_layers": "pass", "layer/M3": "pass",
                                        "layer/V2": "pass"}))
    assert result.returncode == 0
    text = (tmp_path / "masks.txt").read_text()
    assert "# New masks: 3 (M1, V1, M2)" in text
    assert "M3     routing  kept  layer/M3       pass" in text
    assert "V0     cut      kept  base_layers    pass" in text


@pytest.mark.parametrize("items, status", [
    ({"placement": "pass", "base_layers": "pass", "layer/M3": "fail", "layer/V2": "pass"}, "fail"),
    ({"placement": "pass", "base_layers": "pass", "layer/M3": "pass"}, "pass"),
    ({"placement": "pass", "base_layers": "fail", "layer/M3": "pass", "layer/V2": "pass"}, "fail"),
])
def test_mask_list_fails_without_a_passing_frozen_layer(tmp_path, items, status):
    result = run_list(tmp_path, report(items, status))
    assert result.returncode != 0
    assert "mask_list: FAIL" in result.stderr


def test_mask_list_fails_without_frozen_check(tmp_path):
    broken = report({})
    del broken["checks"]["frozen"]
    result = run_list(tmp_path, broken)
    assert result.returncode != 0
    assert "has no frozen check" in result.stderr
