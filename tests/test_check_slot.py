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


def run_check(lef, tmp_path, keepout="30"):
    report = tmp_path / "check.rpt"
    passed = check_slot.check(str(lef), SLOT, str(report), quiet=True, keepout=keepout)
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
    for case in ("dropped keep-out: M8", "dropped M2: ", "moved implant: SLVTN"):
        assert any(line.startswith(f"PASS selftest {case}") for line in lines)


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


# ------------------------------------------------------------------------------
# Keep-out square
# ------------------------------------------------------------------------------

M8_SQUARE = "    LAYER M8 ;\n      RECT  0.000 0.000 30.000 30.000 ;\n"
M2_EDGE = "    LAYER M2 ;\n      RECT  0.000 0.000 1.000 30.000 ;\n"
SLVTN_FIRST = "    LAYER SLVTN ;\n      RECT  2.538 144.720 3.078 144.855 ;\n"


def test_keepout_figures(good_lef, tmp_path):
    passed, lines = run_check(good_lef, tmp_path)
    assert passed
    assert ("PASS keep-out: 30.000 um square at the origin, 900.000 um2 on M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad "
            "and 841.000 um2 on LVTN LVTP") in lines
    assert ("note: 1771 obstructions outside the keep-out square were not compared (799 on implant layers "
            "SLVTN SLVTP, 972 on routing layers M1 M2 M3 M4 M5 M6 M7), because they follow the level's own "
            "cell Vt and routing, not the slot.") in lines


def test_keepout_split_passes(good_lef, tmp_path):
    split = "    LAYER M8 ;\n      RECT  0.000 0.000 30.000 12.000 ;\n      RECT  0.000 12.000 30.000 30.000 ;\n"
    passed, lines = run_check(edited(good_lef, M8_SQUARE, split, tmp_path), tmp_path)
    assert passed
    assert not [line for line in lines if line.startswith("note: M8")]


def test_keepout_enlarged_passes(good_lef, tmp_path):
    enlarged = M8_SQUARE.replace("30.000 30.000", "40.000 40.000")
    passed, lines = run_check(edited(good_lef, M8_SQUARE, enlarged, tmp_path), tmp_path)
    assert passed
    assert not [line for line in lines if line.startswith("note: M8")]


def test_keepout_shrunk(good_lef, tmp_path):
    shrunk = M8_SQUARE.replace("30.000 30.000", "30.000 29.000")
    passed, lines = run_check(edited(good_lef, M8_SQUARE, shrunk, tmp_path), tmp_path)
    assert not passed
    assert "FAIL keep-out: M8 30.000 of 900.000 um2 missing in the square, at 0.000 29.000 30.000 30.000" in lines


def test_keepout_m2_dropped(good_lef, tmp_path):
    passed, lines = run_check(edited(good_lef, M2_EDGE, "    LAYER M2 ;\n", tmp_path), tmp_path)
    assert not passed
    assert [line for line in lines if line.startswith("FAIL keep-out: M")] == [
        "FAIL keep-out: M2 30.000 of 900.000 um2 missing in the square, at 0.000 0.000 1.000 30.000"]


def test_keepout_extra_noted(good_lef, tmp_path):
    extra = M8_SQUARE + "    LAYER V7 ;\n      RECT  0.000 0.000 10.000 10.000 ;\n"
    passed, lines = run_check(edited(good_lef, M8_SQUARE, extra, tmp_path), tmp_path)
    assert passed
    assert "note: V7 obstructs 100.000 um2 of the square beyond the slot, at 0.000 0.000 10.000 10.000" in lines


@pytest.mark.parametrize("old, new", [
    (SLVTN_FIRST, SLVTN_FIRST.replace("2.538 144.720 3.078", "2.730 144.720 3.270")),
    (SLVTN_FIRST, "    LAYER SLVTN ;\n"),
    (M2_EDGE, M2_EDGE + "      RECT  0.031 30.500 1.000 30.600 ;\n"),
])
def test_outside_square_not_compared(good_lef, tmp_path, old, new):
    passed, lines = run_check(edited(good_lef, old, new, tmp_path), tmp_path)
    assert passed
    assert any(line.startswith("note: ") and " were not compared " in line for line in lines)


def test_grade_implants_not_compared(good_lef, tmp_path):
    added = "".join(f"      RECT  {40 + index * 0.540:.3f} 60.000 {40.540 + index * 0.540:.3f} 60.135 ;\n"
                    for index in range(100))
    passed, lines = run_check(edited(good_lef, SLVTN_FIRST, SLVTN_FIRST + added, tmp_path), tmp_path)
    assert passed
    assert any(line.startswith("note: 1871 obstructions outside") and "899 on implant layers" in line
               for line in lines)


@pytest.mark.parametrize("keepout, message", [
    ("31", "FAIL keep-out: the slot's M8 obstructions cover 900.000 of 961.000 um2 of the 31.000 um square"),
    ("20", "FAIL keep-out: no routing layer of the slot is obstructed over exactly the 20.000 um square"),
    ("200", "FAIL keep-out: a 200.000 um keep-out does not fit the 123.876 by 185.760 um die"),
])
def test_keepout_side_must_match_slot(good_lef, tmp_path, keepout, message):
    passed, lines = run_check(good_lef, tmp_path, keepout)
    assert not passed
    assert message in lines


def test_unknown_obstruction_layer(good_lef, tmp_path):
    path = edited(good_lef, SLVTN_FIRST, SLVTN_FIRST + "    LAYER NWELL ;\n      RECT  40.000 40.000 50.000 50.000 ;\n",
                  tmp_path)
    passed, lines = run_check(path, tmp_path)
    assert not passed
    assert lines[1].startswith("FAIL read: ") and "NWELL" in lines[1]


# ------------------------------------------------------------------------------
# Unparsed and missing
# ------------------------------------------------------------------------------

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
