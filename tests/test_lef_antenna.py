# Antenna areas of the partition's abstract

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def kit_lefs():
    assert "FLOW_HOME" in os.environ, "FLOW_HOME is not set, so the kit's cell LEFs can't be found"
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    lefs = [lef_dir / "sg13g2_stdcell.lef", lef_dir / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
    for lef in lefs:
        assert lef.is_file(), f"{lef} not found"
    return [str(lef) for lef in lefs]


def generate(table, tmp_path, lef=CASES / "lef_antenna_abstract.lef", extra_cells=()):
    out = tmp_path / "l2p_bank.lef"
    command = [sys.executable, str(ROOT / "scripts" / "lef_antenna"), "--lef", str(lef),
               "--table", str(CASES / table), "--out", str(out), "--diffusion-layer", "Metal5",
               "--cells", *kit_lefs(), *[str(CASES / name) for name in extra_cells]]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout, out


# Collect the antenna lines of each pin
def pin_antennas(path):
    antennas = {}
    pin = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
            antennas[pin] = []
        elif words and words[0].startswith("ANTENNA"):
            antennas[pin].append(" ".join(words))
    return antennas


def test_areas_are_summed_per_pin(tmp_path):
    code, output, out = generate("lef_antenna_pins.txt", tmp_path)
    assert code == 0, output
    assert "lef_antenna: wrote 3 pins" in output
    antennas = pin_antennas(out)
    assert antennas["cmd_data[0]"] == ["ANTENNADIFFAREA 2.0154 LAYER Metal5 ;", "ANTENNAGATEAREA 0.4836 ;"]
    assert antennas["cmd_valid"] == ["ANTENNAGATEAREA 0.44265 ;"]
    assert antennas["cmd_credit"] == ["ANTENNADIFFAREA 0.7068 LAYER Metal5 ;", "ANTENNAGATEAREA 0.2418 ;"]
    assert antennas["VDD"] == [] and antennas["VSS"] == []


def test_cell_pin_in_no_lef_fails(tmp_path):
    code, output, _ = generate("lef_antenna_pins_unknown_cell.txt", tmp_path)
    assert code == 1, output
    assert "lef_antenna: FAIL, pin cmd_credit: sg13g2_buf_2/Q (u_queue/_104_) is in no cell LEF" in output


def test_cell_pin_without_gate_area_fails(tmp_path):
    code, output, _ = generate("lef_antenna_pins_unrated.txt", tmp_path, extra_cells=["lef_antenna_unrated_cell.lef"])
    assert code == 1, output
    assert "lef_antenna: FAIL, pin cmd_valid: input unrated_inv/A (u_queue/_103_) has no antenna gate area" in output


def test_input_reaching_no_gate_fails(tmp_path):
    code, output, _ = generate("lef_antenna_pins_no_gate.txt", tmp_path)
    assert code == 1, output
    assert "lef_antenna: FAIL, input pin cmd_valid reaches no gate in the partition" in output


def test_output_without_driver_fails(tmp_path):
    code, output, _ = generate("lef_antenna_pins_no_driver.txt", tmp_path)
    assert code == 1, output
    assert "lef_antenna: FAIL, output pin cmd_credit has no driver in the partition" in output


def test_pin_missing_from_table_fails(tmp_path):
    code, output, _ = generate("lef_antenna_pins_missing.txt", tmp_path)
    assert code == 1, output
    assert "lef_antenna: FAIL, signal pin cmd_valid of the abstract is not in the pin table" in output


def test_abstract_with_antenna_values_fails(tmp_path):
    code, output, out = generate("lef_antenna_pins.txt", tmp_path)
    assert code == 0, output
    rated = tmp_path / "rated.lef"
    out.rename(rated)
    code, output, _ = generate("lef_antenna_pins.txt", tmp_path, lef=rated)
    assert code == 1, output
    assert "lef_antenna: FAIL, the abstract already gives pin cmd_credit antenna values" in output
