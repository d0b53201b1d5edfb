import re
import sys

source, target = sys.argv[1:]
with open(source) as lib:
    text = lib.read()

# Make the earliest clock-to-output time of res_credit 40 ps later, rise and fall.
pin = re.search(r'\n    pin\("res_credit"\) \{\n.*?\n    \}\n', text, re.S)
if pin is None:
    sys.exit("no pin res_credit in " + source)
arc = re.search(r'related_pin : "clk";\s*timing_type : rising_edge;.*?\n      \}', pin.group(0), re.S)
if arc is None:
    sys.exit("res_credit has no clock-to-output arc in " + source)


def later(match):
    values = ",".join(f"{float(value) + 40:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


changed = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]+"\);\s*)values\("([^"]+)"\)', later, arc.group(0))
if changed == arc.group(0):
    sys.exit("no delay table in the res_credit clock-to-output arc of " + source)
start = pin.start() + arc.start()
text = text[:start] + changed + text[pin.start() + arc.end():]
with open(target, "w") as lib:
    lib.write(text)
print("bad input: the earliest clock-to-output time of res_credit is 40 ps later in the FF early Liberty")
