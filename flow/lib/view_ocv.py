import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: view_ocv.py TABLE VIEW.lib")
table_path, view_path = sys.argv[1:3]
transitions = []
growth = {}
with open(table_path) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "transitions":
            transitions = [float(value) for value in fields[1:]]
        else:
            growth[tuple(fields[:3])] = [float(value) for value in fields[3:]]
if not growth:
    sys.exit(f"{table_path}: no check rows")
if len(transitions) < 2 or any(len(amounts) != len(transitions) for amounts in growth.values()):
    sys.exit(f"{table_path}: every check needs one figure for each of {len(transitions)} transitions")

text = open(view_path).read()
failures = []

# check arcs
template = "constrained_transition"
index = ", ".join(f"{value:g}" for value in transitions)
used = set()
out = []
pin = None
check = None
position = 0
pattern = re.compile(r'pin\("([^"]+)"\)|timing_type : (setup|hold)_rising;|timing_type : \w+;|(rise|fall)_constraint\((\w+)\) \{(\s*)values\("([-0-9.eE+]+)"\);')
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
        edge, kind, space, value = match.group(3), match.group(4), match.group(5), match.group(6)
        if check is None:
            out.append(whole)
            continue
        if kind != "scalar":
            failures.append(f"{pin} {check} {edge}: not a single value")
            out.append(whole)
            continue
        key = (pin, edge, check)
        if key not in growth:
            failures.append(f"{pin} {check} {edge}: no figure in {table_path}")
            out.append(whole)
            continue
        used.add(key)
        values = ", ".join(f"{float(value) + amount:.5f}" for amount in growth[key])
        out.append(f'{edge}_constraint({template}) {{{space}index_1("{index}");{space}values("{values}");')
out.append(text[position:])
for key in sorted(set(growth) - used):
    failures.append(f"{' '.join(key)}: in the table, but no such arc in {view_path}")
text = "".join(out)
definition = f'  lu_table_template({template}) {{\n    variable_1 : constrained_pin_transition;\n    index_1("{index}");\n  }}\n'
first_template = text.find("\n  lu_table_template(")
if first_template < 0:
    failures.append(f"{view_path}: no table template to place the transition's beside")
else:
    text = text[:first_template + 1] + definition + text[first_template + 1:]

if failures:
    for failure in failures[:20]:
        print(f"fail: {failure}")
    print(f"VIEW OCV FAIL: {len(failures)} problems")
    sys.exit(1)
text = text.replace("library (", "/* check arcs over the input transition with the on-chip variation of the functional constraints (flow/lib/view_ocv.py) */\nlibrary (", 1)
open(view_path, "w").write(text)
print(f"view ocv: {len(used)} check arcs of {view_path} tabled over {len(transitions)} input transitions, "
      f"grown by {max(amounts[0] for amounts in growth.values()):.1f} ps at most at the first")
