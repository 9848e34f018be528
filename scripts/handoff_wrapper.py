import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--verilog", required=True)
parser.add_argument("--out-sdc", required=True)
args = parser.parse_args()

# port declarations of the level's own module
declarations = []
names = []
inside = False
with open(args.netlist) as netlist:
    for line in netlist:
        if re.match(r"module\s+%s\b" % re.escape(args.cell), line):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[[^\]]+\]\s+)?([\w$]+)\s*;", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line) and declarations:
            break
if not names:
    raise SystemExit("%s: no ports of module %s" % (args.netlist, args.cell))

with open(args.verilog, "w") as out:
    out.write("module handoff_model (%s);\n" % ", ".join(names))
    for declaration in declarations:
        out.write("  %s\n" % declaration)
    out.write("  %s u_model (%s);\n" % (args.cell, ", ".join(".%s(%s)" % (name, name) for name in names)))
    out.write("endmodule\n")

# clocks at ports and output loads of the level's constraints, port delays of zero
with open(args.out_sdc, "w") as out:
    with open(args.sdc) as sdc:
        for line in sdc:
            if line.startswith(("create_clock", "create_generated_clock", "set_load", "set_timing_derate")):
                out.write(line)
    with open(args.ports) as ports:
        for line in ports:
            direction, port, clock = line.split()[:3]
            out.write("set_%s_delay 0 -clock [get_clocks {%s}] [get_ports {%s}]\n" % (direction, clock, port))
