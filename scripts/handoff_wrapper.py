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

# clocks at ports, output loads, derating and the exceptions that name only ports and
# clocks. The model's delay arcs carry no derating: it is applied to the model as a cell,
# as the level above would.
kept = ("create_clock", "create_generated_clock", "set_load", "set_timing_derate",
        "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
with open(args.sdc) as sdc:
    statements = re.sub(r"\\\n\s*", " ", sdc.read()).splitlines()
with open(args.out_sdc, "w") as out:
    for statement in statements:
        if statement.startswith(kept) and not re.search(r"get_(pins|cells|nets)", statement):
            out.write(statement + "\n")
