import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: view_ocv.py TABLE VIEW.lib")
table_path, view_path = sys.argv[1:3]
growth = {}
with open(table_path) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        port, edge, check, amount, _, _ = line.split()
        growth[(port, edge, check)] = float(amount)
if not growth:
    sys.exit(f"{table_path}: no rows")

text = open(view_path).read()
used = set()
failures = []
out = []
pin = None
check = None
position = 0
pattern = re.compile(r'pin\("([^"]+)"\)|timing_type : (setup|hold)_rising;|timing_type : \w+;|(rise|fall)_constraint\((\w+)\) \{\s*values\("([-0-9.eE+]+)"\);')
for match in pattern.finditer(text):
    out.append(text[position:match.start()])
    position = match.end()
    whole = match.group(0)
    if match.group(1):
        pin = match.group(1)
        check = None
        out.append(whole)
    elif whole.startswith("timing_type"):
        check = match.group(2)
        out.append(whole)
    else:
        edge, template, value = match.group(3), match.group(4), match.group(5)
        if check is None:
            out.append(whole)
            continue
        if template != "scalar":
            failures.append(f"{pin} {check} {edge}: not a single value")
            out.append(whole)
            continue
        key = (pin, edge, check)
        if key not in growth:
            failures.append(f"{pin} {check} {edge}: no figure in {table_path}")
            out.append(whole)
            continue
        used.add(key)
        new = float(value) + growth[key]
        out.append(whole.replace(f'values("{value}")', f'values("{new:.5f}")'))
out.append(text[position:])
for key in sorted(set(growth) - used):
    failures.append(f"{' '.join(key)}: in the table, but no such arc in {view_path}")
if failures:
    for failure in failures[:20]:
        print(f"fail: {failure}")
    print(f"VIEW OCV FAIL: {len(failures)} problems")
    sys.exit(1)
result = "".join(out)
result = result.replace("library (", "/* check arcs grown by the on-chip variation of the functional constraints (flow/lib/view_ocv.py) */\nlibrary (", 1)
open(view_path, "w").write(result)
largest = max(growth.values())
print(f"view ocv: {len(used)} check arcs of {view_path} grown, by {largest:.1f} ps at most")
