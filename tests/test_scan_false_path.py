# ============================================================================
# test_scan_false_path.py : scan false path proof on hand-written netlists
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan_false_path")
SCRIPT = os.path.join(ROOT, "tests", "scan_false_path.py")


def check(netlist):
    return subprocess.run([sys.executable, SCRIPT, "--level", f"mau_partition={os.path.join(CASES, netlist)}"],
                          capture_output=True, text=True)


def test_good_netlist_passes():
    result = check("good.v")
    assert result.returncode == 0, result.stdout
    assert "2 scan pins reached from scan_in, 2 scan enables from scan_en, 0 problems" in result.stdout


def test_scan_input_at_a_data_pin_fails():
    result = check("d_pin.v")
    assert result.returncode == 1
    assert "scan_in[0] reaches flop1/D" in result.stdout


def test_inverted_scan_enable_fails():
    result = check("inverted_enable.v")
    assert result.returncode == 1
    assert "flop1/SE takes scan_en through 1 inverters" in result.stdout


def test_missing_netlist_fails():
    result = check("absent.v")
    assert result.returncode == 1
    assert "cannot check" in result.stdout
