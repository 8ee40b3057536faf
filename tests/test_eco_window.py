# Tests of the metal change picture

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEF = """\
VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
MACRO INVx1_ASAP7_75t_L
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_L
MACRO TIEHIx1_ASAP7_75t_L
  SIZE 0.216 BY 0.27 ;
END TIEHIx1_ASAP7_75t_L
END LIBRARY
"""

HEADER = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 3000 ) ;
COMPONENTS 4 ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 1000 1080 ) N ;
    - spare_g00_tiehi_1 TIEHIx1_ASAP7_75t_L + FIXED ( 1000 1350 ) FS ;
    - u_drive INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
END COMPONENTS
"""

NETS_BEFORE = """\
NETS 2 ;
    - n1 ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 2100 1215 ) ( 3100 * )
      NEW M1 ( 2100 1215 ) VIA12
      NEW M1 ( 3100 1215 ) VIA12 ;
    - spare_g00_high ( spare_g00_tiehi_1 H ) ( spare_g00_nand2_1 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1215 ) ( 1100 1400 ) ;
END NETS
END DESIGN
"""

NETS_AFTER = """\
NETS 2 ;
    - n1 ( u_drive Y ) ( u_load A ) ( spare_g00_nand2_1 A ) + USE SIGNAL
      + ROUTED M2 ( 2100 1215 ) ( 3100 * )
      NEW M1 ( 2100 1215 ) VIA12
      NEW M1 ( 3100 1215 ) VIA12
      NEW M2 ( 1100 1215 ) ( 2100 * ) RECT ( -9 -9 9 9 )
      NEW M1 ( 1100 1215 ) VIA12 ;
    - spare_g00_high ( spare_g00_tiehi_1 H ) + USE SIGNAL ;
END NETS
END DESIGN
"""


# Write the LEF, both DEFs and the spare list
def write_case(folder, before_nets=NETS_BEFORE, after_nets=NETS_AFTER, spare="spare_g00_nand2_1"):
    files = {
        "tiny.lef": LEF,
        "before.def": HEADER + before_nets,
        "after.def": HEADER + after_nets,
        "spares_used.txt": f"# Spares used\n{spare} NAND2x1_ASAP7_75t_L A\n",
    }
    for name, text in files.items():
        (folder / name).write_text(text)
    return folder


def draw(folder, *extra):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    command = [python, os.path.join(ROOT, "scripts", "draw_eco_window.py"),
               "--before", str(folder / "before.def"), "--after", str(folder / "after.def"),
               "--lef", str(folder / "tiny.lef"), "--used", str(folder / "spares_used.txt"),
               "--output", str(folder / "picture.png"), "--width", "400", *extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_picture_is_written(tmp_path):
    result = draw(write_case(tmp_path))
    assert result.returncode == 0
    assert "eco_window: 2 changed nets: n1, spare_g00_high" in result.stdout
    assert "eco_window: n1: 3 shapes before, 6 after, 3 new, 0 removed" in result.stdout
    picture = (tmp_path / "picture.png").read_bytes()
    assert picture.startswith(b"\x89PNG\r\n\x1a\n")
    assert len(picture) > 1000


@pytest.mark.parametrize("case, message", [
    ({"before_nets": "END DESIGN\n"}, "no NETS section"),
    ({"spare": "spare_g00_nand2_9"}, "used spare spare_g00_nand2_9 is not in"),
    ({"after_nets": NETS_BEFORE}, "no net differs"),
    ({"after_nets": NETS_AFTER.replace("NEW M1 ( 1100 1215 ) VIA12", "NEW M1 ( 1100 1215 ) VIA99")}, "unknown via VIA99"),
])
def test_drawing_fails_on_a_fault(tmp_path, case, message):
    result = draw(write_case(tmp_path, **case))
    assert result.returncode != 0
    assert message in result.stderr
    assert not (tmp_path / "picture.png").exists()
