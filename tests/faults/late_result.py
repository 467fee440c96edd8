# Deliberate test bug: one more register in front of res_data in a cdec_part netlist, rewritten in place
# (python3 tests/faults/late_result.py NETLIST). The partition's own logic keeps reading the original nets,
# so only the port turns up one cycle late.
import re
import sys

path = sys.argv[1]
text = open(path).read()

start = re.search(r"^module cdec_part\b", text, re.M)
if start is None:
    sys.exit(f"late_result: no module cdec_part in {path}")
ports = text.index(");", start.start()) + 2
end = text.index("\nendmodule", ports)
head, body, tail = text[:ports], text[ports:end], text[end:]

# Every use of the port inside the module moves to the early nets; the declarations stay.
declaration = re.compile(r"^\s*(output|wire)\s+\[63:0\]\s+res_data;\s*$")
use = re.compile(r"(?<![\w$\\.])res_data(?![\w$])")
lines = []
moved = 0
for line in body.split("\n"):
    if not declaration.match(line):
        line, count = use.subn("res_data_early", line)
        moved += count
    lines.append(line)
if moved == 0:
    sys.exit(f"late_result: res_data is not used in {path}")

# Late register bank on the port
flops = []
for bit in range(64):
    flops.append(f"  sg13g2_dfrbpq_1 fault_late_result_{bit} (.CLK(clk), .D(res_data_early[{bit}]), "
                 f".Q(res_data[{bit}]), .RESET_B(rst_n));")

early = "\n  wire [63:0] res_data_early;"
open(path, "w").write(head + early + "\n".join(lines) + "\n" + "\n".join(flops) + tail)
print(f"late_result: {moved} uses of res_data moved to res_data_early, 64 flops in front of the port in {path}")
