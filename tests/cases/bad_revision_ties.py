#!/usr/bin/env python3
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

# the readers of minor revision bit 0 move to a tie cell of their own, as a tie-fanout repair would do
tie = re.search(r"(TIE\w+) \\u_apb\.u_regs\.g_minor\[0\]\.u_revision\.g_value\.u_tie\s*\(\s*\.(\w+)\(([^()]+?)\)\s*\);", text)
master, pin, net = tie.groups()
readers = re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")
text = readers.sub(lambda match: match.group(1) + "revision_copy" + match.group(2), text)
moved = readers.sub(lambda match: match.group(1) + "revision_copy" + match.group(2), tie.group(0))
text = text.replace(moved, tie.group(0) + f"\n  {master} revision_copy_tie (.{pin}(revision_copy));\n  wire revision_copy;", 1)
open(bad, "w").write(text)
