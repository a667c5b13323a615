import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("clock_file")
parser.add_argument("output")
args = parser.parse_args()

with open(args.clock_file) as handle:
    corner, mean = handle.read().split()
mean = float(mean)

with open(args.view) as handle:
    text = handle.read()

block = re.search(r"timing_type : max_clock_tree_path;(.*?)\n      \}", text, re.S)
if not block:
    sys.exit(f"{args.view}: no max_clock_tree_path")
tables = re.findall(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\(")([-0-9.,]+)("\))', block.group(1))
if len(tables) != 2 or not tables[0][0].startswith("cell_rise"):
    sys.exit(f"{args.view}: max_clock_tree_path without a rise and a fall table")
# The view's table gives the slice's latest register, against which the tree builder balances the top's
# registers. Both tables move by one amount, until the rise table at no slew gives the registers' mean.
shift = mean - float(tables[0][1].split(",")[0])

body = block.group(1)
for head, values, tail in tables:
    moved = ",".join(f"{float(value) + shift:.2f}" for value in values.split(","))
    body = body.replace(head + values + tail, head + moved + tail, 1)
text = text[:block.start(1)] + body + text[block.end(1):]

with open(args.output, "w") as handle:
    handle.write(text)
print(f"{args.output}: max_clock_tree_path moved by {shift:+.2f} ps to the registers' mean at {corner}")
