#!/usr/bin/env python3
"""Copy a SPEF with no wire on the nets that reach a port.

The router's extraction counts the metal of each pad cell's pad pin and of its bond pad into the outside
net, 1.8 pF a port, where sign-off reads only the pins' own capacitance and the board's load. Each such net
keeps its connections with no capacitance or resistance of its own, so that the timer takes the pins and the
set_load of the constraints, as sign-off does, and the net's earlier reading in the session is replaced.
"""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    emptied = 0
    kept = 0
    block = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if block is None:
                if line.startswith("*D_NET "):
                    block = [line]
                else:
                    writer.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                if any(item.startswith("*P ") for item in block):
                    name = block[0].split()[1]
                    connections = []
                    inside = False
                    for item in block[1:]:
                        if item.startswith("*CONN"):
                            inside = True
                        elif item.startswith("*CAP") or item.startswith("*RES") or item.startswith("*END"):
                            inside = False
                        if inside:
                            connections.append(item)
                    writer.write(f"*D_NET {name} 0\n")
                    writer.writelines(connections)
                    writer.write("*END\n\n")
                    emptied += 1
                else:
                    writer.writelines(block)
                    kept += 1
                block = None
    if block is not None:
        raise SystemExit(f"spef_without_ports: {source} ends inside a net")
    if emptied == 0:
        raise SystemExit(f"spef_without_ports: {source} has no net on a port")
    print(f"spef_without_ports: {kept} nets kept, {emptied} port nets without wire")


if __name__ == "__main__":
    main()
