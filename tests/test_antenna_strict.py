# Stricter antenna check on its own reports

import importlib.machinery
import importlib.util
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pytest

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


def write_antenna_layout(path):
    import pya
    layout = pya.Layout()
    layout.dbu = 0.001
    inv = layout.create_cell("inv")
    chip = layout.create_cell("chip")

    def box(cell, layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))

    # Draw a gate of 0.13 um2 with a poly contact to Metal1
    box(inv, 1, 0.0, 0.0, 1.0, 1.0)
    box(inv, 5, 0.4, -0.2, 0.53, 1.6)
    box(inv, 5, 0.3, 1.3, 0.63, 1.7)
    box(inv, 6, 0.38, 1.42, 0.54, 1.58)
    box(inv, 8, 0.3, 1.35, 0.7, 1.65)

    # Place three, one under a long Metal2 wire, one under Metal2 and Metal3, one unrouted
    for y in (0.0, 5.0, 10.0):
        chip.insert(pya.DCellInstArray(inv.cell_index(), pya.DTrans(pya.DVector(0.0, y))))
    box(chip, 19, 0.4, 1.4, 0.6, 1.6)
    box(chip, 10, 0.3, 1.3, 90.3, 1.8)
    box(chip, 19, 0.4, 6.4, 0.6, 6.6)
    box(chip, 10, 0.3, 6.3, 40.3, 6.8)
    box(chip, 29, 39.9, 6.4, 40.1, 6.6)
    box(chip, 30, 39.8, 6.3, 59.8, 6.8)
    layout.write(str(path))


def report_items(path):
    items = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        values = sorted(value.text for value in item.iter("value"))
        items.append((item.findtext("category"), item.findtext("cell"), values))
    return items


def test_split_run_reports_as_a_single_run(tmp_path):
    gds = tmp_path / "chip.gds"
    write_antenna_layout(gds)
    runs = {}
    for threads in (1, 5):
        out = tmp_path / f"threads{threads}"
        command = [sys.executable, str(ROOT / "scripts" / "antenna_strict"), "--gds", f"{gds}=chip",
                   "--out", str(out), "--threads", str(threads), "--findings", str(out / "findings.txt")]
        result = subprocess.run(command, capture_output=True, text=True)
        assert result.returncode == 1, result.stdout + result.stderr
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        runs[threads] = (lines, (out / "findings.txt").read_text(), report_items(out / "chip.lyrdb"))
    assert runs[5] == runs[1]
    assert runs[1][0] == [
        "FAIL  chip gate at (0.400, 0.000): Ant.b_Metal2 ratio 347.1 against 200.0, first over at Ant.b_Metal2",
        "FAIL  chip gate at (0.400, 5.000): Ant.b_Metal3 ratio 231.7 against 200.0, first over at Ant.b_Metal3"]
    assert not list((tmp_path / "threads5").glob("*.oas"))


def load_script():
    loader = importlib.machinery.SourceFileLoader("antenna_strict", str(ROOT / "scripts" / "antenna_strict"))
    spec = importlib.util.spec_from_loader("antenna_strict", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def write_part(path, steps, steps_list, shift=0.0, declared=None):
    import pya
    layout = pya.Layout()
    layout.dbu = 0.001
    layout.add_meta_info(pya.LayoutMetaInfo("antenna_strict_steps", ",".join(declared or steps), None, True))
    chip = layout.create_cell("chip")
    inv = layout.create_cell("inv")
    chip.insert(pya.DCellInstArray(inv.cell_index(), pya.DTrans(pya.DVector(10.0 + shift, 20.0))))
    for step in steps:
        number = steps_list.index(step) + 1
        shape = inv.shapes(layout.layer(number, 0)).insert(pya.DBox(0.0, 0.0, 1.0, 1.0))
        shape.set_property(step, float(number))
    layout.write(str(path))


@pytest.mark.parametrize("fault, message", [
    ("none", None),
    ("twice", "both hold step m2_ratio"),
    ("missing", "no part holds the steps tm2_ratio"),
    ("moved", "holds other cells or instances than"),
    ("absent", "the worker wrote no"),
    ("undeclared", "holds layer 5/0, which is none of its steps"),
])
def test_wrong_merge_of_parts_fails(tmp_path, fault, message):
    import pya
    script = load_script()
    workers = [step for step in script.STEPS if step not in script.MERGE_STEPS]
    first, second = workers[:6], workers[6:]
    if fault == "twice":
        second = second + ["m2_ratio"]
    if fault == "missing":
        second = [step for step in second if step != "tm2_ratio"]
    parts = [tmp_path / "part1.oas", tmp_path / "part2.oas"]
    write_part(parts[0], first, script.STEPS)
    if fault != "absent":
        declared = [step for step in second if step != "m2_ratio"] if fault == "undeclared" else None
        write_part(parts[1], second + (["m2_ratio"] if fault == "undeclared" else []), script.STEPS,
                   0.5 if fault == "moved" else 0.0, declared)
    combined = tmp_path / "steps.oas"
    if message:
        with pytest.raises(RuntimeError, match=message):
            script.combine_parts(iter([str(path) for path in parts]), str(combined))
        assert not combined.exists()
        return

    # Check that every step lands once in its own layer of the leaf cell
    script.combine_parts(iter([str(path) for path in parts]), str(combined))
    layout = pya.Layout()
    layout.read(str(combined))
    inv = layout.cell("inv")
    for step in workers:
        number = script.STEPS.index(step) + 1
        shapes = list(inv.shapes(layout.layer(number, 0)).each())
        assert [shape.property(step) for shape in shapes] == [float(number)], step
