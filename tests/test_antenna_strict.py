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


def write_cell_layout(path, block=False):
    import pya
    layout = pya.Layout()
    layout.dbu = 0.001
    inv = layout.create_cell("inv")

    def box(layer, datatype, x0, y0, x1, y1):
        inv.shapes(layout.layer(layer, datatype)).insert(pya.DBox(x0, y0, x1, y1))

    # Draw one gate contacted to pin A and one without a contact
    box(1, 0, 0.0, 0.0, 1.0, 1.0)
    box(5, 0, 0.4, -0.2, 0.53, 1.6)
    box(5, 0, 0.3, 1.3, 0.63, 1.7)
    box(6, 0, 0.38, 1.42, 0.54, 1.58)
    box(8, 0, 0.3, 1.35, 0.7, 1.65)
    inv.shapes(layout.layer(8, 25)).insert(pya.DText("A", 0.5, 1.5))
    box(5, 0, 0.8, -0.2, 0.93, 1.2)

    # Place it turned by 90 degrees in the top cell, or in a block there
    chip = layout.create_cell("chip")
    parent = layout.create_cell("blk") if block else chip
    parent.insert(pya.DCellInstArray(inv.cell_index(), pya.DTrans(pya.DTrans.R90, pya.DVector(10.0, 20.0))))
    if block:
        chip.insert(pya.DCellInstArray(parent.cell_index(), pya.DTrans()))
    layout.write(str(path))


def test_findings_name_the_cell_and_pin(tmp_path):
    gds = tmp_path / "chip.gds"
    write_cell_layout(gds)
    findings = tmp_path / "findings.txt"
    command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"),
               "--report", f"{CASES / 'antenna_strict_locate.lyrdb'}={gds}", "--out", str(tmp_path),
               "--findings", str(findings)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = findings.read_text().splitlines()
    assert lines == ["chip Ant.b_Metal2 230.0 200.0 9.000 20.400 10.000 20.530 inv A",
                     "chip Ant.b_Metal2 210.0 200.0 9.000 20.800 10.000 20.930 inv -"], lines


def test_findings_descend_through_a_block(tmp_path):
    gds = tmp_path / "chip.gds"
    write_cell_layout(gds, block=True)
    findings = tmp_path / "findings.txt"
    command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"),
               "--report", f"{CASES / 'antenna_strict_locate.lyrdb'}={gds}", "--out", str(tmp_path),
               "--findings", str(findings), "--block", "blk"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert findings.read_text().splitlines()[0] == "chip Ant.b_Metal2 230.0 200.0 9.000 20.400 10.000 20.530 blk/inv A"


def test_findings_without_layout_name_no_pin(tmp_path):
    findings = tmp_path / "findings.txt"
    command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"),
               "--report", str(CASES / "antenna_strict_over.lyrdb"), "--out", str(tmp_path), "--findings", str(findings)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert findings.read_text().splitlines() == [
        "l2p_bank Ant.b_Metal3 225.4 200.0 887.705 406.735 888.690 406.865 - -"]
