import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# a window cuts fill squares at its sides, so markers within this distance of a side are left out (MFil.a1 and
# the like, on shapes that the full layout has whole)
BORDER = 5.0

if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
    print("usage: fill_markers.py REPORT WINDOW [REPORT WINDOW ...] (a window is X1,Y1,X2,Y2 in um)")
    sys.exit(1)

total, left_out = collections.Counter(), 0
for report, window in zip(sys.argv[1::2], sys.argv[2::2]):
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    try:
        items = ElementTree.parse(report).getroot().find("items")
    except (OSError, ElementTree.ParseError) as error:
        print(f"fill_markers: cannot read {report}: {error}")
        sys.exit(1)
    if items is None:
        print(f"fill_markers: {report} holds no item list")
        sys.exit(1)
    found = collections.Counter()
    for item in items:
        rule = item.find("category").text.strip("'")
        for value in item.find("values"):
            kind, _, text = (value.text or "").partition(":")
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if not numbers:
                print(f"fill_markers: unread marker of {rule} in {report}: {value.text}")
                sys.exit(1)
            xs, ys = numbers[0::2], numbers[1::2]
            if min(xs) < x1 + BORDER or max(xs) > x2 - BORDER or min(ys) < y1 + BORDER or max(ys) > y2 - BORDER:
                left_out += 1
                continue
            found[rule] += 1
            if found[rule] <= 3:
                print(f"  {rule:<9} {kind.strip()} {text.strip()}")
    print(f"{report}: {sum(found.values())} markers {dict(sorted(found.items()))}")
    total += found

print(f"fill markers: {sum(total.values())} inside the windows, {left_out} at their sides left out")
for rule, count in sorted(total.items()):
    print(f"  {rule:<9} {count}")
print("FILL RULES PASS" if not total else "FILL RULES FAIL")
sys.exit(1 if total else 0)
