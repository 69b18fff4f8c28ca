"""Copy a netlist with the scan input of the middle flop of chain 3 tied low."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "checks"))
from scan_shift import LIBERTY, Library, Netlist, trace  # noqa: E402

source = Path(sys.argv[1])
netlist = Netlist(source)
chains, problems = trace(netlist, Library(LIBERTY))
if problems:
    raise SystemExit(f"{source} is broken already: {problems[0]}")
members, _ = chains[3]
victim = members[len(members) // 2]
cell, pins = netlist.instances[victim]

text = source.read_text()
escaped = "\\" + victim + " " if re.search(r"[^\w$]", victim) else victim
start = text.index(f"{cell} {escaped}")
end = text.index(";", start)
statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    raise SystemExit(f"no scan input found on {victim}")
Path(sys.argv[2]).write_text(text[:start] + statement + text[end:])
print(f"chain 3 is broken at {victim}, flop {len(members) // 2 + 1} of {len(members)}")
