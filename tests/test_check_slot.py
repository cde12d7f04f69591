# ------------------------------------------------------------------------------
# test_check_slot.py
# Tests of the slot check on the committed slot
# ------------------------------------------------------------------------------

import importlib.util
import os

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOT = os.path.join(REPOSITORY, "flow", "slot.txt")

spec = importlib.util.spec_from_file_location("check_slot", os.path.join(REPOSITORY, "scripts", "check_slot.py"))
check_slot = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_slot)


@pytest.fixture
def good_lef(tmp_path):
    path = tmp_path / "good.lef"
    check_slot.write_lef(check_slot.read_slot(SLOT), str(path))
    return path


def run_check(lef, tmp_path):
    report = tmp_path / "check.rpt"
    passed = check_slot.check(str(lef), SLOT, str(report), quiet=True)
    return passed, report.read_text().splitlines()


def edited(lef, old, new, tmp_path):
    text = lef.read_text()
    assert old in text
    path = tmp_path / "edited.lef"
    path.write_text(text.replace(old, new, 1))
    return path


# ------------------------------------------------------------------------------
# Self-test and round trip
# ------------------------------------------------------------------------------

def test_selftest_passes(tmp_path):
    report = tmp_path / "selftest" / "selftest.rpt"
    assert check_slot.selftest(SLOT, str(report), "link_mask[0]")
    lines = report.read_text().splitlines()
    assert lines[-1] == "PASS slot selftest"
    assert not [line for line in lines if line.startswith("FAIL")]


def test_slot_round_trip(good_lef, tmp_path):
    written = tmp_path / "slot.txt"
    check_slot.write_slot(str(good_lef), str(written))
    committed = [line for line in open(SLOT) if not line.startswith("#")]
    assert [line for line in open(written) if not line.startswith("#")] == committed


def test_slot_names_no_tool():
    first = open(SLOT).readline()
    assert first.startswith("# ") and "scripts/check_slot.py" in first
    assert "generated-by" not in open(SLOT).read()


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def test_die_size(good_lef, tmp_path):
    passed, lines = run_check(edited(good_lef, "SIZE 123.876 BY 185.760", "SIZE 123.876 BY 185.952", tmp_path),
                              tmp_path)
    assert not passed
    assert "FAIL die: size 123.876 by 185.952, slot 123.876 by 185.760" in lines


def test_direction(good_lef, tmp_path):
    text = good_lef.read_text()
    start = text.index("  PIN link_mask[0]\n")
    path = tmp_path / "direction.lef"
    path.write_text(text[:start] + text[start:].replace("DIRECTION OUTPUT", "DIRECTION INPUT", 1))
    passed, lines = run_check(path, tmp_path)
    assert not passed
    assert "FAIL pins: link_mask[0] direction INPUT, slot OUTPUT" in lines


def test_lower_supply_shapes_ignored(good_lef, tmp_path):
    path = edited(good_lef, "    USE POWER ;\n    PORT\n",
                  "    USE POWER ;\n    PORT\n      LAYER M6 ;\n        RECT  1.000 40.000 122.876 40.288 ;\n",
                  tmp_path)
    passed, lines = run_check(path, tmp_path)
    assert passed
    assert any(line.startswith("PASS power feeds: ") and ", 1 supply shape below M7 ignored" in line
               for line in lines)


@pytest.mark.parametrize("old, new, message", [
    ("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNADIFFAREA 0.1 ;\n", "not understood"),
    ("RECT  0.000 0.000 30.000 30.000 ;", "RECT MASK 1 0.000 0.000 30.000 30.000 ;", "not understood"),
    ("SIZE 123.876 BY 185.760 ;", "SIZE 123.876 BY 185.7605 ;", "off the 0.001 um grid"),
    ("END LIBRARY\n", "", "ends without END LIBRARY"),
])
def test_unparsed_lines_fail(good_lef, tmp_path, old, new, message):
    passed, lines = run_check(edited(good_lef, old, new, tmp_path), tmp_path)
    assert not passed
    assert lines[1].startswith("FAIL read: ") and message in lines[1]
    assert lines[-1] == "FAIL slot"


def test_missing_lef(tmp_path):
    passed, lines = run_check(tmp_path / "absent.lef", tmp_path)
    assert not passed
    assert lines[-1] == "FAIL slot"


def test_no_obstructions(good_lef, tmp_path):
    text = good_lef.read_text()
    path = tmp_path / "no_obs.lef"
    path.write_text(text[:text.index("  OBS\n")] + text[text.index("END mangerton_fec\n"):])
    passed, lines = run_check(path, tmp_path)
    assert not passed
    assert "no obstructions" in lines[1]


def test_no_signal_pins(good_lef, tmp_path):
    text = good_lef.read_text()
    path = tmp_path / "no_pins.lef"
    path.write_text(text[:text.index("  PIN ")] + text[text.index("  OBS\n"):])
    passed, lines = run_check(path, tmp_path)
    assert not passed
    assert "no signal pins" in lines[1]
