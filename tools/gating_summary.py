#!/usr/bin/env python3
# gating_summary.py LOG OUT: the counts of gatesyn's SEQ-011 note (clock gates, gated bits, enables kept on a
# multiplexer beside a gate or because they are late or untimed), for flow/clock_gating.py
import re
import sys

NOTE = re.compile(r"\[SEQ-011\] module \S+: (\d+) clock gates for (\d+) bits, of which (\d+) keep a multiplexer; "
                  r"no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable; (\d+) register bits are kept")
NAMES = ("gates", "gated_bits", "multiplexer_kept", "small_set_bits", "late_enable_bits", "kept_registers")

log, out = sys.argv[1:3]
found = [match for match in (NOTE.search(line) for line in open(log)) if match]
if len(found) != 1:
    print(f"ERROR gating summary: {len(found)} clock gating notes in {log}, one expected")
    sys.exit(2)
with open(out, "w") as handle:
    for name, value in zip(NAMES, found[0].groups()):
        handle.write(f"{name} {value}\n")
