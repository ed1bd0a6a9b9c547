#!/usr/bin/env python3
"""Expected shift length of each chip scan chain, as plusargs of the scan testbench."""
import re
import sys

CHAINS = 8


def read(path):
    with open(path) as log:
        return log.read()


def main():
    chip_log, lane_log = read(sys.argv[1]), read(sys.argv[2])

    # an ECO's log may follow, with the registers it stitched into each chain
    added = [0] * CHAINS
    if len(sys.argv) > 3:
        stitched = re.search(r"^eco patch: \d+ registers stitched, by chain ([\d ]+)$", read(sys.argv[3]), re.M)
        if stitched is None:
            sys.exit(f"no stitched registers in {sys.argv[3]}")
        added = [int(count) for count in stitched.group(1).split()]
        if len(added) != CHAINS:
            sys.exit(f"expected {CHAINS} chain counts in {sys.argv[3]}")

    lane_chains = re.findall(r"^scan chain (\d+): (\d+) cells", lane_log, re.M)
    if len(lane_chains) != 1:
        sys.exit(f"expected one lane scan chain in {sys.argv[2]}, found {len(lane_chains)}")
    lane_length = int(lane_chains[0][1])

    falling = re.search(r"^falling-edge scan flops: (\d+)", chip_log, re.M)
    if falling is None:
        sys.exit(f"no falling-edge count in {sys.argv[1]}")

    chains = re.findall(r"^scan chain (\d+): (\d+) cells from (\S+) to (\S+)$", chip_log, re.M)
    if [int(chain[0]) for chain in chains] != list(range(CHAINS)):
        sys.exit(f"expected chains 0 to {CHAINS - 1} in {sys.argv[1]}")

    plusargs = []
    for number, cells, first, last in chains:
        length = int(cells) + added[int(number)]

        # lane k closes chain k mod 8, so the last lane named tells how many the chain holds
        lane = re.search(r"g_lane\\?\[(\d+)\\?\]\.u_lane$", last)
        if lane:
            lanes = (int(lane.group(1)) - int(number)) // CHAINS + 1
            length += lanes * (lane_length - 1)

        # the falling-edge flops of chain 0 take their data half a cycle after the rising-edge head,
        # and the next rising-edge flop half a cycle after them, so the group costs one cycle less
        if number == "0" and int(falling.group(1)) > 0:
            length -= 1

        plusargs.append(f"+length{number}={length}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
