#!/usr/bin/env python3
import re
import sys
from pathlib import Path

good, broken = sys.argv[1], sys.argv[2]
text = Path(good).read_text()

# ring_out_valid also raised by a sticky flag whose flop has no reset
driver = re.search(r"\.(Y|Q|QN)\(ring_out_valid\)", text)
if not driver:
    sys.exit("no cell pin drives ring_out_valid")
text = text[:driver.start()] + f".{driver.group(1)}(ring_out_valid_set)" + text[driver.end():]

wires = " wire ring_out_valid_set;\n wire sticky;\n wire sticky_n;\n"
first_wire = text.index("\n wire ") + 1
text = text[:first_wire] + wires + text[first_wire:]

cells = (" DFFHQNx1_ASAP7_75t_R sticky_flop (.CLK(clk_ring),\n    .D(sticky),\n    .QN(sticky_n));\n"
         " INVx1_ASAP7_75t_R sticky_hold (.A(sticky_n),\n    .Y(sticky));\n"
         " OR2x2_ASAP7_75t_R ring_out_valid_or (.A(ring_out_valid_set),\n    .B(sticky),\n    .Y(ring_out_valid));\n")
end = text.rindex("endmodule")
text = text[:end] + cells + text[end:]

Path(broken).write_text(text)
print("ring_out_valid now ORs a sticky flag from sticky_flop, which has no reset")
