import re
import sys

# The setup tables of one input pin raised by 100 ps.
source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.index(f'pin("{pin}")')
end = text.index("\n    pin(", start)
block = re.sub(r"(timing_type : setup_rising;.*?)(?=timing\(\)|$)",
               lambda group: re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda value: f"{float(value.group()) + 100:g}",
                                    group.group(1)), text[start:end], flags=re.S)
if block == text[start:end]:
    sys.exit(f"no setup table for {pin} in {source}")
open(target, "w").write(text[:start] + block + text[end:])
