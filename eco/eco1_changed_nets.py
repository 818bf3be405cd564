# Nets whose wiring differs between two DEFs of the same design: before.def after.def out.txt
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import nets_section  # noqa: E402

before, after = nets_section(sys.argv[1]), nets_section(sys.argv[2])
if set(before) != set(after):
    sys.exit(f"changed nets: the DEFs hold different nets ({len(before)} and {len(after)})")
changed = sorted(name for name in before if " ".join(before[name].split()) != " ".join(after[name].split()))
with open(sys.argv[3], "w") as out:
    out.write("".join(name + "\n" for name in changed))
print(f"changed nets: {len(changed)} of {len(before)}")
