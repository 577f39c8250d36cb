#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
REG_CHAIN = 15  # the one chain in the reg_clk domain
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    places = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(components)}
    pins_of = defaultdict(dict)  # instance -> pin -> net
    members = {}  # net -> [(instance or PIN, pin)]
    for name, body in NET.findall(nets):
        connections = PIN.findall(body)
        members[name] = connections
        for instance, pin in connections:
            pins_of[instance][pin] = name
    return places, pins_of, members


def clock_root(net, places, pins_of, members, depth=0):
    """The port at the root of a clock net, through clock gates and buffers."""
    for instance, pin in members.get(net, []):
        if instance == "PIN":
            return pin
    if depth > 20:
        return None
    for instance, pin in members.get(net, []):
        master = places.get(instance, ("",))[0]
        if pin in ("GCLK", "X", "Y") and ("lgcp" in master or "buf" in master or "inv" in master):
            source = pins_of[instance].get("CLK") or pins_of[instance].get("A")
            return clock_root(source, places, pins_of, members, depth + 1)
    return None


def is_first_stage(flop, domain, domains, places, pins_of, members):
    """A flop fed from another clock domain, or a reset synchronizer head."""
    data = pins_of[flop].get("D")
    for instance, pin in members.get(data, []):
        if instance in domains and domains[instance] != domain and pin in ("Q", "Q_N"):
            return True
        if "tie" in places.get(instance, ("",))[0]:
            reset = pins_of[flop].get("RESET_B")
            return any(other == "PIN" for other, _ in members.get(reset, []))
    return False


def has_reset(flop, places, pins_of, members):
    """A flop whose reset pin is not tied high, through buffers."""
    net = pins_of[flop].get("RESET_B")
    for _ in range(20):
        if net is None:
            return False
        driver = [(instance, pin) for instance, pin in members.get(net, []) if pin in ("X", "L_HI", "L_LO", "Q", "Y")
                  or instance == "PIN"]
        if not driver or driver[0][0] == "PIN":
            return bool(driver)
        instance = driver[0][0]
        master = places.get(instance, ("",))[0]
        if "tie" in master:
            return False
        if "buf" not in master:
            return True
        net = pins_of[instance].get("A")
    return False


def serpentine(flops, places):
    middle = sorted(places[flop][2] for flop in flops)[len(flops) // 2]
    east = sorted((flop for flop in flops if places[flop][2] < middle), key=lambda flop: places[flop][1])
    west = sorted((flop for flop in flops if places[flop][2] >= middle), key=lambda flop: -places[flop][1])
    return east + west


def main():
    places, pins_of, members = read_def(sys.argv[1])
    domains = {}
    for instance, (master, _, _) in places.items():
        if master.startswith("sg13g2_sdf"):
            domains[instance] = clock_root(pins_of[instance].get("CLK"), places, pins_of, members)
    unknown = [flop for flop, domain in domains.items() if domain not in ("clk", "reg_clk")]
    if unknown:
        print(f"scan: no clock port found for {len(unknown)} flops, such as {unknown[0]}", file=sys.stderr)
        return 1

    # Core flops go to bands by height, each band out east and back west, so
    # every chain starts and ends near the test pins on the west edge.
    core = sorted((flop for flop, domain in domains.items() if domain == "clk"), key=lambda flop: places[flop][2])
    bands = CHAINS - 1
    chains = [serpentine(core[band * len(core) // bands:(band + 1) * len(core) // bands], places)
              for band in range(bands)]
    register_side = [flop for flop, domain in domains.items() if domain == "reg_clk"]
    chains.insert(REG_CHAIN, sorted(register_side, key=lambda flop: (places[flop][1], places[flop][2])))

    # A chain's last flop drives its scan_out port in functional mode too, so
    # it must be reset (the port is known after reset) and must not be a
    # synchronizer's first stage.
    for chain in chains:
        tail = len(chain) - 1
        while tail > 0 and (is_first_stage(chain[tail], domains[chain[tail]], domains, places, pins_of, members)
                            or not has_reset(chain[tail], places, pins_of, members)):
            tail -= 1
        chain.append(chain.pop(tail))

    with open(sys.argv[2], "w") as handle:
        handle.write("set scan_chains {\n")
        for index, chain in enumerate(chains):
            names = " ".join("{" + flop + "}" for flop in chain)
            handle.write(f"  {{{index} {{{names}}}}}\n")
        handle.write("}\n")
    lengths = [len(chain) for chain in chains]
    print(f"scan: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
