#!/usr/bin/env python3
# Small flat timing case

import pathlib
import sys

# A tile of two registers around an inverter, and a top with a register on each side of two tile copies
TILE = """module case_tile (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire n1;
  wire n2;
  wire tie;
  sg13g2_tiehi tie_cell (.L_HI(tie));
  sg13g2_dfrbpq_1 in_reg (.CLK(clk_core), .D(d), .RESET_B(tie), .Q(n1));
  sg13g2_inv_1 invert (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 out_reg (.CLK(clk_core), .D(n2), .RESET_B(tie), .Q(q));
endmodule
"""

TOP = """module case_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  wire tie;
  sg13g2_tiehi tie_cell (.L_HI(tie));
  sg13g2_dfrbpq_1 launch (.CLK(clk_core), .D(d), .RESET_B(tie), .Q(a));
  case_tile u_tile_0 (.clk_core(clk_core), .d(a), .q(b));
  case_tile u_tile_1 (.clk_core(clk_core), .d(b), .q(c));
  sg13g2_dfrbpq_1 capture (.CLK(clk_core), .D(c), .RESET_B(tie), .Q(q));
endmodule
"""

# Nets as (name, driver, loads), where a port has no instance
TILE_NETS = [
    ("clk_core", "clk_core", ["in_reg:CLK", "out_reg:CLK"]),
    ("d", "d", ["in_reg:D"]),
    ("n1", "in_reg:Q", ["invert:A"]),
    ("n2", "invert:Y", ["out_reg:D"]),
    ("q", "out_reg:Q", ["q"]),
    ("tie", "tie_cell:L_HI", ["in_reg:RESET_B", "out_reg:RESET_B"]),
]
TOP_NETS = [
    ("clk_core", "clk_core", ["launch:CLK", "capture:CLK", "u_tile_0:clk_core", "u_tile_1:clk_core"]),
    ("d", "d", ["launch:D"]),
    ("a", "launch:Q", ["u_tile_0:d"]),
    ("b", "u_tile_0:q", ["u_tile_1:d"]),
    ("c", "u_tile_1:q", ["capture:D"]),
    ("q", "capture:Q", ["q"]),
    ("tie", "tie_cell:L_HI", ["launch:RESET_B", "capture:RESET_B"]),
]
PORTS = {"clk_core": "I", "d": "I", "q": "O"}

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "case"
*PROGRAM "timing_case.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_core I
d I
q O
"""


# Write the connection of a node with its direction
def connection(node, driver):
    if ":" not in node:
        return f"*P {node} {PORTS[node]}"
    instance, pin = node.split(":")
    if instance.startswith("u_tile_"):
        return f"*I {node} {'O' if pin == 'q' else 'I'}"
    return f"*I {node} {'O' if driver else 'I'}"


# Write a SPEF with a grounded capacitance at every node and a resistance to every load
def spef(design, nets):
    lines = [HEADER.format(design=design)]
    for name, driver, loads in nets:
        nodes = [driver] + loads
        lines.append(f"*D_NET {name} {0.002 * len(nodes):.4f}")
        lines.append("*CONN")
        lines += [connection(node, index == 0) for index, node in enumerate(nodes)]
        lines.append("*CAP")
        lines += [f"{index + 1} {node} 0.002" for index, node in enumerate(nodes)]
        lines.append("*RES")
        lines += [f"{index} {driver} {node} 25.0" for index, node in enumerate(loads, 1)]
        lines.append("*END\n")
    return "\n".join(lines)


# Write the constraints at a clock period
def sdc(period):
    return f"""create_clock -name clk_core -period {period} [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 0.1 [get_ports d]
set_output_delay -clock clk_core 0.1 [get_ports q]
"""


# Write the case into the folder given
folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "case_tile.v").write_text(TILE)
(folder / "case_top.v").write_text(TOP)
(folder / "case_tile.spef").write_text(spef("case_tile", TILE_NETS))
(folder / "case_top.spef").write_text(spef("case_top", TOP_NETS))
(folder / "case_tile_short.spef").write_text(spef("case_tile", [net for net in TILE_NETS if net[0] != "n2"]))
(folder / "case_tile_stub.v").write_text("module case_tile (clk_core, d, q);\n  input clk_core;\n  input d;\n  output q;\nendmodule\n")
(folder / "case.sdc").write_text(sdc(10.0))
(folder / "tight.sdc").write_text(sdc(0.2))
print(f"timing_case: written to {folder}")
