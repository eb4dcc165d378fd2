# Stricter antenna check on its own reports

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def judge(name, tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"),
               "--report", str(CASES / name), "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_report_passes(tmp_path):
    code, output = judge("antenna_strict_clean.lyrdb", tmp_path)
    assert code == 0, output
    assert "antenna_strict: PASS" in output


def test_gate_over_the_limit_fails(tmp_path):
    code, output = judge("antenna_strict_over.lyrdb", tmp_path)
    assert code == 1, output
    assert "FAIL  l2p_bank gate at (887.705, 406.735): Ant.b_Metal3 ratio 225.4 against 200.0" in output


def test_unread_value_fails(tmp_path):
    code, output = judge("antenna_strict_unread.lyrdb", tmp_path)
    assert code == 1, output
    assert "with a value that was not read" in output


def test_report_that_is_no_database_fails(tmp_path):
    bad = tmp_path / "bad.lyrdb"
    bad.write_text("<report/>\n")
    command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"), "--report", str(bad), "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "is no klayout report database" in result.stdout
