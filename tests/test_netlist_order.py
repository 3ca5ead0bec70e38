"""The netlist order step on small netlists: one order from two, and a stop on each netlist it cannot order."""
import subprocess
import sys
from pathlib import Path

import pytest

STEP = Path(__file__).resolve().parent.parent / "flow" / "netlist_order.py"
HEAD = "module top (a, b, y);\n  input a;\n  input b;\n  output y;\n  sg13g2_tielo _10_ (\n    .L_LO(_9_)\n  );\n"


def buffer(number, source, output):
    return f"  sg13g2_buf_1 _{number}_ (\n    .A({source}),\n    .X({output})\n  );\n"


def run(tmp_path, text):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    done = subprocess.run([sys.executable, str(STEP), str(netlist)], capture_output=True, text=True)
    return done.returncode, netlist.read_text(), done.stderr


def test_two_orders_give_one(tmp_path):
    one = HEAD + buffer(11, "a", "\\w[1] ") + buffer(12, "_9_", "\\w[0] ") + "endmodule\n"
    two = HEAD + buffer(11, "_9_", "\\w[0] ") + buffer(12, "a", "\\w[1] ") + "endmodule\n"
    code_one, text_one, _ = run(tmp_path, one)
    code_two, text_two, _ = run(tmp_path, two)
    assert code_one == 0 and code_two == 0
    assert text_one == text_two == two


@pytest.mark.parametrize("text, reason", [
    (HEAD.replace("sg13g2_tielo", "sg13g2_inv_1") + buffer(11, "a", "y") + "endmodule\n", "no tie cell"),
    (HEAD + "endmodule\n", "no cell numbered after"),
    (HEAD + buffer(11, "a", "y") + buffer(13, "b", "z") + "endmodule\n", "not numbered in one run"),
    (HEAD + "  sg13g2_inv_1 _11_ (\n    .A(a),\n    .Y(y)\n  );\n" + "endmodule\n", "not a sg13g2_buf_1"),
    (HEAD + buffer(11, "a", "y") + buffer(12, "b", "y") + "endmodule\n", "two buffers drive one wire"),
])
def test_stops_on_bad_netlist(tmp_path, text, reason):
    code, after, message = run(tmp_path, text)
    assert code == 1 and reason in message and after == text
