"""Tables of the worst setup and hold ends: the estimate at global route against the routed level's extraction.

Both lists come from flow/extraction_check.tcl on the same netlist: EXTRACTION=global_route on the database
after global route, EXTRACTION=spread on the database after detailed routing, which adds only fill cells.
"""

import argparse
import pathlib


def slacks(path):
    found = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"grt_error_table: {path}:{number}: not side, end and slack")
        found[(fields[0], fields[1].replace("\\", ""))] = float(fields[2])
    if not found:
        raise SystemExit(f"grt_error_table: no ends in {path}")
    return found


def spread(errors):
    errors = sorted(errors)
    cut = len(errors) // 20
    return (f"{errors[0]:+.3f} to {errors[-1]:+.3f} ns, median {errors[len(errors) // 2]:+.3f}, "
            f"95th percentile {errors[-cut - 1]:+.3f}")


parser = argparse.ArgumentParser()
parser.add_argument("--grt", required=True, help="slacks on the estimate at global route")
parser.add_argument("--routed", required=True, help="slacks on the routed level's extraction")
parser.add_argument("--title", required=True)
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--wide", type=int, default=200, help="ends counted in the summary")
parser.add_argument("--leave-out", action="append", default=[], help="an end whose routed slack the flow misreads")
options = parser.parse_args()

grt = slacks(options.grt)
routed = slacks(options.routed)
print(options.title)
print("=" * len(options.title))
for side, corner in (("max", "slow_1p08V_125C"), ("min", "fast_1p32V_m40C")):
    ends = sorted((key for key in routed if key[0] == side and key[1] not in options.leave_out), key=routed.get)
    missing = [key[1] for key in ends[: options.wide] if key not in grt]
    if missing:
        raise SystemExit(f"grt_error_table: {missing[0]} missing from the estimate at global route")
    print()
    print(f".. list-table:: {'setup' if side == 'max' else 'hold'} at {corner}, slack in ns")
    print("   :header-rows: 1")
    print()
    print("   * - end\n     - routed\n     - global route\n     - error")
    for key in ends[: options.count]:
        print(f"   * - ``{key[1]}``\n     - {routed[key]:.3f}\n     - {grt[key]:.3f}\n     - {grt[key] - routed[key]:+.3f}")
    print()
    print(f"Error over these {options.count} ends: {spread([grt[k] - routed[k] for k in ends[: options.count]])}. "
          f"Over the {options.wide} worst: {spread([grt[k] - routed[k] for k in ends[: options.wide]])}.")
