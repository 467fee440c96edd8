# Deliberate test bug: bit 0 of A_DOUT of coefficient memory 1 left open in a cdec_part netlist, rewritten
# in place (python3 tests/faults/open_dout.py NETLIST). Its capture flop then reads a floating net.
import re
import sys

path = sys.argv[1]
text = open(path).read()

try:
    start = text.index("u_coef_mem1.u_macro")
    end = text.index(");", start)
except ValueError:
    sys.exit(f"open_dout: no instance u_coef_mem1.u_macro in {path}")
block = text[start:end]

# The last element of A_DOUT's concatenation is bit 0; it goes to a net of its own
match = re.search(r"\.A_DOUT\(\{(.*?)\}\)", block, flags=re.S)
if match is None:
    sys.exit(f"open_dout: A_DOUT of u_coef_mem1.u_macro is no concatenation in {path}")
bits = match.group(1).rsplit(",", 1)
opened = match.group(0).replace(match.group(1), bits[0] + ", fault_open ")
text = text[:start] + block.replace(match.group(0), opened) + text[end:]
text, count = re.subn(r"^(module cdec_part\b.*?;)", r"\1\n  wire fault_open;", text, count=1, flags=re.M | re.S)
if count != 1:
    sys.exit(f"open_dout: no module cdec_part in {path}")

open(path, "w").write(text)
print(f"open_dout: A_DOUT bit 0 of u_coef_mem1.u_macro (was {bits[1].strip()}) left open in {path}")
