# ------------------------------------------------------------------------------
# test_rename_instances.py
# Tests of the instance renaming for the equivalence job
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPOSITORY, "scripts", "rename_instances.py")

NETLIST = """module top (a, clk, y);
 SDFHx1_ASAP7_75t_L spare_19_SDFHx1_0 (.CLK(clk),
    .D(a),
    .QN(y));
 SDFHx1_ASAP7_75t_L \\u_config.late_flags[0]$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(n1));
endmodule
"""


def run(tmp_path, mapping):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(NETLIST)
    names = tmp_path / "names.txt"
    names.write_text(mapping)
    result = subprocess.run([sys.executable, SCRIPT, str(netlist), str(names)], capture_output=True, text=True)
    return result, netlist.read_text()


def test_renames(tmp_path):
    result, text = run(tmp_path, "spare_19_SDFHx1_0 u_config.health_flags[0]$_DFF_P_\n")
    assert result.returncode == 0
    assert "\\u_config.health_flags[0]$_DFF_P_ (" in text
    assert "spare_19_SDFHx1_0" not in text


def test_missing_instance_fails(tmp_path):
    result, text = run(tmp_path, "spare_19_SDFHx1_9 u_config.health_flags[0]$_DFF_P_\n")
    assert result.returncode != 0
    assert "found 0 times" in result.stdout + result.stderr


def test_taken_name_fails(tmp_path):
    result, text = run(tmp_path, "spare_19_SDFHx1_0 u_config.late_flags[0]$_DFF_P_\n")
    assert result.returncode != 0
    assert "is taken" in result.stdout + result.stderr


def test_bad_line_fails(tmp_path):
    result, text = run(tmp_path, "spare_19_SDFHx1_0\n")
    assert result.returncode != 0
