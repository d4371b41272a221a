#!/usr/bin/env python3
"""Writes the three netlists of the ECO patch's aliasing case into a folder.

The base (and routed) netlist has one net g = AND of a[39:0] and (c | d | e), which feeds r1, and no
net that is the AND of a[39:0] alone. The new
netlist leaves r1 as it is and gives r2 the AND of a[39:0] alone, built as another tree. The two
functions differ only where every a bit is 1 and c, d and e are 0, which the patch's simulation
words almost never hold, so g looks like a free source of the new value. It is not one: a patch
that reuses g is wrong, and the patch's proofs must refuse it.
"""

import os
import re
import sys

CELL = "ASAP7_75t_R"


def and_tree(prefix, inputs, widths):
    """Cells that AND the inputs, level by level, with the given gate widths; returns (lines, net)."""
    lines = []
    level = 0
    count = 0
    while len(inputs) > 1:
        width = widths[min(level, len(widths) - 1)]
        outputs = []
        for start in range(0, len(inputs), width):
            group = inputs[start:start + width]
            if len(group) == 1:
                outputs.append(group[0])
                continue
            count += 1
            net = f"{prefix}_n{count}"
            pins = ", ".join(f".{pin}({source})" for pin, source in zip("ABCDE", group))
            lines.append(f"  AND{len(group)}x{2 if len(group) == 2 else 1}_{CELL} {prefix}_g{count} ({pins}, .Y({net}));")
            outputs.append(net)
        inputs = outputs
        level += 1
    return lines, inputs[0]


def netlist(name, new):
    bits = [f"a[{index}]" for index in range(40)]
    lines = [f"// {name} netlist of the ECO patch's aliasing case, written by tests/cases/eco_alias_netlists.py.",
             "module alias_case (clk, a, c, d, e, x, o1, o2);",
             "  input clk;", "  input [39:0] a;", "  input c;", "  input d;", "  input e;", "  input x;",
             "  output o1;", "  output o2;"]
    # (c | d | e) joins the last a bit first, so that no net of r1's tree is the AND of a alone.
    lines.append(f"  OR3x1_{CELL} u_or (.A(c), .B(d), .C(e), .Y(any_low));")
    lines.append(f"  AND2x2_{CELL} u_h (.A(a[39]), .B(any_low), .Y(h));")
    body, g = and_tree("t1", bits[:39] + ["h"], [5, 4, 2])
    lines += body
    lines.append(f"  DFFHQNx1_ASAP7_75t_L r1$_DFF_P_ (.CLK(clk), .D({g}), .QN(o1));")
    if new:
        body, other = and_tree("t2", bits, [4, 5, 2])
        lines += body
        lines.append(f"  DFFHQNx1_ASAP7_75t_L r2$_DFF_P_ (.CLK(clk), .D({other}), .QN(o2));")
    else:
        lines.append("  DFFHQNx1_ASAP7_75t_L r2$_DFF_P_ (.CLK(clk), .D(x), .QN(o2));")
    lines.append("endmodule")
    wires = sorted({wire for line in lines for wire in re.findall(r"\.Y\((\w+)\)", line)})
    lines[10:10] = [f"  wire {wire};" for wire in wires]
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, new in (("base", False), ("routed", False), ("new", True)):
        with open(os.path.join(folder, f"{name}.v"), "w") as handle:
            handle.write(netlist(name, new))


if __name__ == "__main__":
    main()
