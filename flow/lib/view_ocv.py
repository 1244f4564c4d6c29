import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: view_ocv.py TABLE VIEW.lib")
table_path, view_path = sys.argv[1:3]
transitions = []
growth = {}
spread = {}
with open(table_path) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "transitions":
            transitions = [float(value) for value in fields[1:]]
        elif fields[2] == "shortest":
            spread[(fields[0], fields[1])] = float(fields[3])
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


def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError(f"{view_path}: group at {start} never closes")


def shortened(group, rise, fall):
    def lower(match):
        amount = rise if match.group(1) == "rise" else fall
        values = ",".join(f"{float(value) - amount:.5f}" for value in match.group(3).split(","))
        return f'cell_{match.group(1)}{match.group(2)}values("{values}")'
    # OpenSTA keeps one arc of a kind between two pins unless their sdf_cond
    # differs, so the copy gets one of its own, and the top then takes the
    # shorter arc for hold and the longer for setup.
    group = group.replace("timing_type : ", 'sdf_cond : "shortest";\n        timing_type : ', 1)
    return re.sub(r'cell_(rise|fall)(\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]+)"\)', lower, group)


# shortest clock-to-output arcs
pins = {match.group(1): match.start() for match in re.finditer(r'pin\("([^"]+)"\)', text)}
copies = []
for port in sorted({port for port, _ in spread}):
    if (port, "rise") not in spread or (port, "fall") not in spread:
        failures.append(f"{port}: a shortest path for one edge only")
        continue
    if port not in pins:
        failures.append(f"{port}: in the table, but no such pin in {view_path}")
        continue
    start = pins[port]
    end = group_end(start)
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        last = group_end(first)
        body = text[first:last]
        if re.search(r"timing_type : (rising|falling)_edge;", body):
            groups.append((last, body))
    if len(groups) != 1:
        failures.append(f"{port}: {len(groups)} clock-to-output arcs, where one was expected")
        continue
    last, body = groups[0]
    copies.append((last, "\n      " + shortened(body, spread[(port, "rise")], spread[(port, "fall")])))
for position, copy in sorted(copies, reverse=True):
    text = text[:position] + copy + text[position:]
single = len(re.findall(r"timing_type : (?:rising|falling)_edge;", text)) - 2 * len(copies)

if failures:
    for failure in failures[:20]:
        print(f"fail: {failure}")
    print(f"VIEW OCV FAIL: {len(failures)} problems")
    sys.exit(1)
text = text.replace("library (", "/* check arcs over the input transition with the on-chip variation of the functional constraints, and shortest clock-to-output arcs (flow/lib/view_ocv.py) */\nlibrary (", 1)
open(view_path, "w").write(text)
print(f"view ocv: {len(used)} check arcs of {view_path} tabled over {len(transitions)} input transitions, "
      f"grown by {max(amounts[0] for amounts in growth.values()):.1f} ps at most at the first; "
      f"{len(copies)} outputs given a shortest arc, by {max(spread.values(), default=0):.1f} ps at most; "
      f"{single} clock-to-output arcs left single")
