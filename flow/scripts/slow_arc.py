import re
import sys

source, pin, added, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()

# the pin's clock-to-output delays (cell_rise and cell_fall) made slower by the given time
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{source} has no pin {pin}")
end = text.find("\n    }\n", start)
block = text[start:end]
if "rising_edge" not in block:
    sys.exit(f"pin {pin} has no clock-to-output arc")


def slower(match):
    numbers = ",".join(f"{float(value) + added:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{numbers}")'


spoiled, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', slower, block)
if count != 2:
    sys.exit(f"pin {pin}: expected one cell_rise and one cell_fall table, found {count}")
open(target, "w").write(text[:start] + spoiled + text[end:])
print(f"{target}: clock-to-output of {pin} made {added} ns slower")
