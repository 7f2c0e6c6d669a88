import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def net_name(text):
    return text.strip()


def bits(text):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in reversed(text[1:-1].split(","))]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.assigns = {net_name(a): net_name(b) for a, b in ASSIGN.findall(body)}
        self.instances = {}
        self.drivers = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: bits(net) for pin, net in CONNECTION.findall(pins)}
            self.instances[name] = (cell, connections)
            for pin, nets in connections.items():
                if pin in OUTPUT_PINS or (cell == "moco_lane" and pin == "scan_out"):
                    for index, net in enumerate(nets):
                        if net:
                            self.drivers[net] = (name, pin, index)
        self.scan_flops = {name for name, (cell, _) in self.instances.items() if cell.startswith("sg13g2_sdf")}


def trace(netlist, chain, lane_lengths):
    net = f"scan_out[{chain}]"
    length = 0
    seen = set()
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return int(start.group(1)), length, seen
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            raise SystemExit(f"chain {chain}: net {net} has no driver")
        name, pin, index = netlist.drivers[net]
        cell, connections = netlist.instances[name]
        if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
            net = connections["A"][0]
        elif cell.startswith("sg13g2_sdf"):
            if name in seen:
                raise SystemExit(f"chain {chain}: loop at {name}")
            seen.add(name)
            length += 1
            net = connections["SCD"][0]
        elif cell == "moco_lane" and pin == "scan_out" and lane_lengths:
            length += lane_lengths[index]
            seen.add((name, index))
            net = connections["scan_in"][index]
        else:
            raise SystemExit(f"chain {chain}: {name} ({cell}, pin {pin}) on the chain")


def chains_of(netlist, lane_lengths=None):
    ports = re.findall(r"output\s+\[(\d+):0\]\s+scan_out\s*;", open(netlist.path).read())
    count = int(ports[0]) + 1
    lengths = []
    covered = set()
    for chain in range(count):
        start, length, seen = trace(netlist, chain, lane_lengths)
        if start != chain:
            raise SystemExit(f"chain {chain}: reaches scan_out[{chain}] from scan_in[{start}]")
        if covered & seen:
            raise SystemExit(f"chain {chain}: shares flops with another chain")
        covered |= seen
        lengths.append(length)
    missing = netlist.scan_flops - covered
    if missing:
        raise SystemExit(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return lengths


# A chain is followed from its scan output through buffers, scan flops and lane instances until it
# reaches a scan input. A lane instance counts with the lengths of the lane's own chains.
def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: scan_chains.py NETLIST [LANE_NETLIST]")
    netlists = []
    for path in sys.argv[1:]:
        netlists.append(Netlist(path))
    lane_lengths = chains_of(netlists[1]) if len(netlists) > 1 else None
    lengths = chains_of(netlists[0], lane_lengths)
    for chain, length in enumerate(lengths):
        print(f"+chain{chain}={length}")


if __name__ == "__main__":
    main()
