import re
import sys

source, pin, timing_type, offset, target = sys.argv[1:6]
offset = float(offset)

text = open(source).read()
start = text.find(f'    pin("{pin}") {{')
if start < 0:
    sys.exit(f"doctor_model: no pin {pin} in {source}")
end = text.find('    pin("', start + 1)
end = len(text) if end < 0 else end
body = text[start:end]


def shift(values):
    numbers = [f"{float(number) + offset:.5f}" for number in values.group(2).split(",")]
    return f'{values.group(1)}{",".join(numbers)}"'


changed = 0


def doctor(timing):
    global changed
    if f"timing_type : {timing_type};" not in timing.group(0):
        return timing.group(0)
    changed += 1
    return re.sub(r'(values\(\s*"|\\\n\s*")([-0-9.,]+)"', shift, timing.group(0))


body = re.sub(r"timing\(\) \{.*?\n      \}", doctor, body, flags=re.S)
if not changed:
    sys.exit(f"doctor_model: no {timing_type} group on {pin} in {source}")
open(target, "w").write(text[:start] + body + text[end:])
print(f"doctor_model: {changed} {timing_type} groups of {pin} moved by {offset * 1000:+.0f} ps")
