import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")


def expected_categories():
    names = set(RULES)
    for metal in METALS:
        names.update({f"Ant.b_{metal}", f"Ant.e_{metal}"})
    for via in VIAS:
        names.update({f"Ant.d_{via}", f"Ant.f_{via}"})
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--metal-ratio", type=float, default=0.0,
                        help="cumulative metal ratio up to which an Ant.b marker may stand")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL {args.report} unreadable ({error})")
        return 1

    top = root.findtext("top-cell")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = sorted(expected_categories() - categories)
    if top != args.top or missing:
        print(f"antenna: FAIL {args.report} is not a whole run on {args.top} "
              f"(top cell {top}, missing rules {missing})")
        return 1

    counts = {}
    standing = {}
    worst = {}
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = dict(VALUE.findall(" ".join(v.text or "" for v in item.iter("value"))))
        metal = category.removeprefix("Ant.b_")
        ratio = float(values[CUMULATIVE[metal]]) if metal in CUMULATIVE else None
        if ratio is not None:
            worst[category] = max(worst.get(category, 0.0), ratio)
        if ratio is not None and ratio <= args.metal_ratio:
            standing[category] = standing.get(category, 0) + 1
        else:
            counts[category] = counts.get(category, 0) + 1

    for category in sorted(set(counts) | set(standing)):
        ratio = f", worst ratio {worst[category]:.1f}" if category in worst else ""
        print(f"antenna: {category}: {counts.get(category, 0)} failing, "
              f"{standing.get(category, 0)} standing{ratio}")
    status = "FAIL" if counts else "PASS"
    print(f"antenna: {status} {args.report}: {sum(counts.values())} failing markers, "
          f"{sum(standing.values())} standing up to {args.metal_ratio:g}")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
