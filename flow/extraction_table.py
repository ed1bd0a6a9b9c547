"""Tables of the worst setup and hold ends: sign-off's slack against the router's on two extractions."""

import argparse
import pathlib


def flow_slacks(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        side, end, slack = line.split("\t")
        found[(side, end.replace("\\", ""))] = float(slack)
    if not found:
        raise SystemExit(f"extraction_table: no ends in {path}")
    return found


def signoff_slacks(path, side):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            slack = float(fields[4])
            found[fields[5]] = min(slack, found.get(fields[5], slack))
    if not found:
        raise SystemExit(f"extraction_table: no {side} slack in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--count", type=int, default=20)
options = parser.parse_args()

before = flow_slacks(options.before)
after = flow_slacks(options.after)
print(options.title)
print("=" * len(options.title))
for side, corner in (("max", "slow_1p08V_125C"), ("min", "fast_1p32V_m40C")):
    reference = signoff_slacks(f"{options.signoff}/{corner}/sta.tsv", side)
    ends = sorted(reference, key=reference.get)[: options.count]
    rows = []
    for end in ends:
        if (side, end) not in before or (side, end) not in after:
            raise SystemExit(f"extraction_table: {end} missing from the router's slacks")
        rows.append((end, reference[end], before[(side, end)], after[(side, end)]))
    print()
    print(f".. list-table:: {'setup' if side == 'max' else 'hold'} at {corner}, slack in ns")
    print("   :header-rows: 1")
    print()
    print("   * - end\n     - sign-off\n     - nominal\n     - error\n     - spread\n     - error")
    for end, signoff, nominal, spread in rows:
        print(f"   * - ``{end}``\n     - {signoff:.3f}\n     - {nominal:.3f}\n     - {nominal - signoff:+.3f}\n"
              f"     - {spread:.3f}\n     - {spread - signoff:+.3f}")
    errors_before = [row[2] - row[1] for row in rows]
    errors_after = [row[3] - row[1] for row in rows]
    print()
    print(f"Error over these {len(rows)} ends: nominal {min(errors_before):+.3f} to {max(errors_before):+.3f} ns, "
          f"spread {min(errors_after):+.3f} to {max(errors_after):+.3f} ns.")
