# Tests of the sign-off step accounting

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_steps(body):
    script = f"source scripts/signoff_steps.sh\n{body}\nstep_summary\n"
    result = subprocess.run(["bash", "-c", script], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def test_all_passed():
    body = ("step one true\nstep two echo 'SIGNOFF PASS'\n"
            "step three echo 'abstract: wrote sfu_tile.lef, M5 open up to 0.192 um from the pin edge'")
    status, last = run_steps(body)
    assert status == 0
    assert last == "signoff: 3 passed, 0 open, 0 failed"


def test_listed_miss_is_open():
    body = ("step own echo 'check_floorplan: 30 passed, 1 open, 0 failed'\n"
            "step level echo 'SIGNOFF OPEN'\n"
            "step item echo 'OPEN  floorplan/top/utilization/placed: 59.5%'\n"
            "step clean echo 'check_floorplan: 31 passed, 0 open, 0 failed'")
    status, last = run_steps(body)
    assert status == 3
    assert last == "signoff: 1 passed, 3 open, 0 failed"


def test_failure_counts_over_open():
    status, last = run_steps("step own echo 'OPEN  x'\nstep broken false\nstep fine true")
    assert status == 1
    assert last == "signoff: 1 passed, 1 open, 1 failed"
