# obs_valid moved from the rectangle's north edge to its east edge, halfway up, in a copy
# of a DEF or of the top's LEF. Its shapes keep their size.
import re
import sys

PIN = "obs_valid"
source, target = sys.argv[1:3]
text = open(source).read()

if source.endswith(".def"):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    entry = re.search(rf"^    - {re.escape(PIN)} .*?;\n", text, re.M | re.S)
    if not die or not entry:
        sys.exit(f"no rectangular DIEAREA or no pin {PIN} in {source}")
    width, height = int(die.group(1)), int(die.group(2))
    right = int(re.search(r"LAYER \S+ \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", entry.group(0)).group(1))
    moved = re.sub(r"((?:PLACED|FIXED) \( )-?\d+ -?\d+", rf"\g<1>{width - right} {height // 2}", entry.group(0))
else:
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    entry = re.search(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", text, re.M | re.S)
    if not size or not entry:
        sys.exit(f"no SIZE or no pin {PIN} in {source}")
    width, height = float(size.group(1)), float(size.group(2))

    def east(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {width - (x1 - x0):.3f} {height / 2:.3f} {width:.3f} {height / 2 + (y1 - y0):.3f} ;"

    moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", east, entry.group(0))

open(target, "w").write(text[:entry.start()] + moved + text[entry.end():])
