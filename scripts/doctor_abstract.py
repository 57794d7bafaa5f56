import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def pin_block(name):
    match = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    if not match:
        sys.exit(f"doctor_abstract: no pin {name} in {source}")
    return match


# Two bits of a bus trade places.
low, high = pin_block("fft_data[3]"), pin_block("fft_data[4]")
low_rect = re.search(r"RECT .*;", low.group(0)).group(0)
high_rect = re.search(r"RECT .*;", high.group(0)).group(0)
text = text.replace(low.group(0), low.group(0).replace(low_rect, high_rect))
text = text.replace(high.group(0), high.group(0).replace(high_rect, low_rect))

# One pin moves up a layer.
valid = pin_block("sb_valid").group(0)
text = text.replace(valid, re.sub(r"(PORT\n\s+LAYER )Metal2", r"\1Metal3", valid))

# The top's layer gets an obstruction.
text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n", 1)

open(target, "w").write(text)
print("doctor_abstract: fft_data[3] and [4] swapped, sb_valid on Metal3, TopMetal2 obstructed")
