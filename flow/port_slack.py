"""Worst sign-off slack of the paths that start or end at each group of ports, for doc/integration.rst's table of
port timing. Reads sta.tsv of every corner of a chip sign-off run's timing folder (TIMING/MODE/CORNER/sta.tsv):
func by port group, shift over all ports. Usage: python3 flow/port_slack.py TIMING"""

import pathlib
import re
import sys

GROUPS = {
    "cnv_data, cnv_chan, cnv_iq, cnv_frame, cnv_ping": ["cnv_data", "cnv_chan", "cnv_iq", "cnv_frame", "cnv_ping"],
    "spi_mosi, spi_cs_n": ["spi_mosi", "spi_cs_n"],
    "spi_miso": ["spi_miso"],
    "rpt_data, rpt_valid": ["rpt_data", "rpt_valid"],
    "rst_n": ["rst_n"],
    "irq": ["irq"],
}


def port(name):
    return re.sub(r"\[.*", "", name)


def worst(folder, mode):
    found = {}
    files = sorted(pathlib.Path(folder, mode).glob("*/sta.tsv"))
    if not files:
        raise SystemExit(f"port_slack: no sta.tsv under {folder}/{mode}")
    for path in files:
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise SystemExit(f"port_slack: {path}: short slack line: {line}")
            slack, end = float(fields[4]), fields[5]
            start = fields[6] if len(fields) > 6 else ""
            if mode == "shift":
                groups = ["every port"] if "/" not in end or (start and "/" not in start) else []
            else:
                groups = [group for name in (port(end), port(start)) for group, ports in GROUPS.items() if name in ports]
            for group in groups:
                key = (group, fields[1])
                if key not in found or slack < found[key][0]:
                    found[key] = (slack, path.parent.name, end, start)
    return found


folder = sys.argv[1]
for mode in ("func", "shift"):
    for (group, side), (slack, corner, end, start) in sorted(worst(folder, mode).items()):
        print(f"{mode}\t{group}\t{'setup' if side == 'max' else 'hold'}\t{slack:+.3f}\t{corner}\t{start} -> {end}")
