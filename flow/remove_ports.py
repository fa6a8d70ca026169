"""Turn output ports of a flat netlist into plain wires, for an equivalence check that leaves them out."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[: header.start(1)] + kept + text[header.end(1):]
for name in names:
    text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", r"\1wire\2 " + name + ";", text, flags=re.M)
sys.stdout.write(text)
