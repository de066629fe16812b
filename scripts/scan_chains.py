#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py    Scan chains of a routed netlist, traced by pin
# ==============================================================================
"""Traces each scan chain from scan_out back to scan_in and writes its length."""

import argparse
import re
import sys
import tomllib

import netlist

CHAINS = 16
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
SPARE_REGION = r"spare_(?:band|east|cn|cs|gap_[we][ns]_(?:inner|outer))_\d\d_"
SPARE_CELL = re.compile(SPARE_REGION + r"\w+$")
SPARE_TIE_NET = re.compile(SPARE_REGION + r"(?:low|high)_\d$")


class Broken(Exception):
    pass


def is_spare(design, instance, outputs):
    """A plain flip-flop named as a spare whose Q and Q_N reach no cell input and no output port."""
    nets = instance.pins.get("Q", []) + instance.pins.get("Q_N", [])
    return instance.name.startswith("spare_") and not any(net in design.loads or net in outputs for net in nets)


def read_used_spares(path, design):
    """Spare cells and tie nets that a metal change takes, each checked against the netlist."""
    cells, nets = set(), set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("cell", "net"):
                raise netlist.Unreadable(f"{path} line {number}: 'cell NAME' or 'net NAME' expected")
            (cells if words[0] == "cell" else nets).add(words[1])

    instances = {instance.name for instance in design.instances}
    unknown = [f"cell {name}" for name in sorted(cells) if name not in instances or not SPARE_CELL.match(name)]
    unknown += [f"net {name}" for name in sorted(nets)
                if not SPARE_TIE_NET.match(name) or (name not in design.drivers and name not in design.loads)]
    if unknown:
        more = f" and {len(unknown) - 1} more" if len(unknown) > 1 else ""
        raise netlist.Unreadable(f"{path} names {unknown[0]}{more}, "
                                 f"which the netlist holds as no spare cell or tie net")
    return cells, nets


def feeds_scan(design, net):
    """Whether a net reaches a scan pin or a scan output as a chain link does."""
    frontier, seen = [net], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            return True
        for instance, pin, _ in design.loads.get(net, []):
            if pin in ("SCD", "SCE"):
                return True
            if BUFFER.match(instance.master) or INVERTER.match(instance.master) or AND_GATE.match(instance.master):
                frontier += [other for out, nets in instance.pins.items() if out in ("X", "Y") for other in nets]
    return False


def source(design, net):
    """The port or cell pin behind net, looking through buffers, and whether it is inverted."""
    inverted = False
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            raise Broken(f"net {net} has no driver")
        if driver[0] == "port":
            return net, None, inverted
        instance, pin, _ = driver
        if BUFFER.match(instance.master):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.master):
            net = instance.pins["A"][0]
            inverted = not inverted
        else:
            return net, (instance, pin), inverted


def trace(design, chain):
    """Flip-flops of one chain from scan_in to scan_out, and whether the chain inverts."""
    flops = []
    seen = set()
    inverted = False
    net = f"scan_out[{chain}]"

    # The output gate, behind the port's buffer, passes the chain while
    # scan_en is high
    _, cell, flip = source(design, net)
    if cell is not None and AND_GATE.match(cell[0].master):
        gate = cell[0]
        inverted ^= flip
        enables = [pin for pin in ("A", "B") if source(design, gate.pins[pin][0])[0] == "scan_en"]
        if len(enables) != 1:
            raise Broken(f"chain {chain} ends on {gate.name}, which scan_en does not gate")
        net = gate.pins["B" if enables[0] == "A" else "A"][0]

    while True:
        net, cell, flip = source(design, net)
        inverted ^= flip
        if cell is None:
            if net != f"scan_in[{chain}]":
                raise Broken(f"chain {chain} starts at input {net}")
            flops.reverse()
            return flops, inverted
        instance, pin = cell
        if not SCAN_FLOP.match(instance.master) or pin not in ("Q", "Q_N"):
            raise Broken(f"chain {chain} reaches {instance.master} {instance.name}/{pin} "
                         f"after {len(flops)} flip-flops from scan_out")
        if instance.name in seen:
            raise Broken(f"chain {chain} loops at {instance.name}")
        seen.add(instance.name)
        inverted ^= pin == "Q_N"
        flops.append(instance)
        net = instance.pins["SCD"][0]


def check_enables(design, flops):
    """Every scan flip-flop shifts on scan_en."""
    wrong = []
    for instance in flops:
        net, cell, inverted = source(design, instance.pins["SCE"][0])
        if cell is not None or net != "scan_en" or inverted:
            wrong.append(instance.name)
    return wrong


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------

def rewire(path, output, instance):
    """Copies the netlist with the SCD pin of instance joined to the net on its own D pin."""
    with open(path) as handle:
        text = handle.read()
    escaped = re.escape("\\" + instance.name + " ") if re.search(r"[^\w$]", instance.name) \
        else re.escape(instance.name) + r"\b"
    start = re.search(r"\n\s*" + re.escape(instance.master) + r"\s+" + escaped + r"\s*\(", text)
    if not start:
        raise Broken(f"instance {instance.name} not found in the text of {path}")
    end = text.index(";", start.end())
    block = text[start.start():end]
    data = re.search(r"\.D\((.*?)\)\s*[,)]", block, re.S)
    if not data:
        raise Broken(f"instance {instance.name} has no D connection")
    changed, count = re.subn(r"\.SCD\((.*?)\)(\s*[,)])", lambda m: f".SCD({data.group(1)}){m.group(2)}", block,
                             count=1, flags=re.S)
    if count != 1:
        raise Broken(f"instance {instance.name} has no SCD connection")
    with open(output, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that give the pin directions")
    parser.add_argument("--plusargs", help="file for the chain lengths as simulator plusargs")
    parser.add_argument("--rewire", help="file naming the chain and position of a flip-flop to break")
    parser.add_argument("--write", help="the broken copy, in which that flip-flop shifts its own D")
    parser.add_argument("--used-spares", help="spare cells and tie nets that a metal change takes, "
                                              "one 'cell NAME' or 'net NAME' a line")
    arguments = parser.parse_args()

    try:
        design = netlist.read(arguments.netlist, netlist.liberty_outputs(arguments.liberty))
    except (OSError, netlist.Unreadable) as error:
        print(f"FAIL netlist not read: {error}")
        return 1

    used = set()
    if arguments.used_spares:
        try:
            used, _ = read_used_spares(arguments.used_spares, design)
        except (OSError, netlist.Unreadable) as error:
            print(f"FAIL used spares not read: {error}")
            return 2

    # Spare flip-flops drive nothing until a metal change uses them
    outputs = {bit for port, (direction, _) in design.ports.items() if direction == "output"
               for bit in design.bits(port)}
    scan_flops = {i.name for i in design.instances if SCAN_FLOP.match(i.master)}
    plain = [i for i in design.instances if PLAIN_FLOP.match(i.master)]
    spare_flops = [i.name for i in plain if is_spare(design, i, outputs) or i.name in used]
    plain_flops = [i.name for i in plain if not is_spare(design, i, outputs) and i.name not in used]
    used_flops = [i for i in design.instances if i.name in used and re.search(r"_dff_\d$", i.name)]

    chains = []
    errors = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(design, chain))
        except Broken as error:
            errors.append(str(error))
            chains.append(None)

    # Chain lengths
    on_chains = {}
    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  first and last flip-flop")
    for chain, found in enumerate(chains):
        if found is None:
            print(f"{chain:>5}  {'broken':>6}")
            continue
        flops, inverted = found
        for instance in flops:
            on_chains.setdefault(instance.name, []).append(chain)
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {'yes' if inverted else 'no':>7}  {first}  {last}")
        if not flops:
            errors.append(f"chain {chain} holds no flip-flop")
        wrong = check_enables(design, flops)
        if wrong:
            errors.append(f"chain {chain}: {len(wrong)} flip-flops do not shift on scan_en, such as {wrong[0]}")

    # Coverage of the scan flip-flops
    missing = sorted(scan_flops - set(on_chains))
    doubled = sorted(name for name, found in on_chains.items() if len(found) > 1)
    print(f"scan flip-flops {len(scan_flops)}, on chains {len(on_chains)}, plain flip-flops {len(plain_flops)}")
    if arguments.used_spares:
        print(f"spare flip-flops {len(spare_flops)}, on no chain, {len(used_flops)} used by the change")
    else:
        print(f"spare flip-flops {len(spare_flops)}, on no chain")
    if missing:
        errors.append(f"{len(missing)} scan flip-flops are on no chain, such as {missing[0]}")
    if doubled:
        errors.append(f"{len(doubled)} flip-flops are on several chains, such as {doubled[0]}")
    if arguments.used_spares:
        loaded = [name for name in plain_flops if SPARE_CELL.match(name)]
        plain_flops = [name for name in plain_flops if name not in loaded]
        errors += [f"spare flip-flop {name} drives a load but is not in the list of used spares" for name in loaded]
    if plain_flops:
        errors.append(f"{len(plain_flops)} flip-flops have no scan input, such as {plain_flops[0]}")

    # Used spares stay off the chains
    for instance in used_flops:
        scan_pins = sorted({"SCD", "SCE"} & set(instance.pins))
        if instance.name in on_chains or scan_pins or not PLAIN_FLOP.match(instance.master):
            errors.append(f"used spare flip-flop {instance.name} is a scan flip-flop or on a chain")
        for pin in ("Q", "Q_N"):
            if any(feeds_scan(design, net) for net in instance.pins.get(pin, [])):
                errors.append(f"used spare flip-flop {instance.name}/{pin} feeds a scan path")

    if arguments.rewire:
        with open(arguments.rewire, "rb") as handle:
            place = tomllib.load(handle)
        chain, position = place["chain"], place["position"]
        if chains[chain] is None or not 1 <= position <= len(chains[chain][0]):
            print(f"FAIL no flip-flop {position} on chain {chain}")
            return 1
        target = chains[chain][0][position - 1]
        rewire(arguments.netlist, arguments.write, target)
        print(f"wrote {arguments.write} with {target.name}/SCD on its own D")
        return 0

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain, (flops, inverted) in enumerate(chains):
                handle.write(f"+chain_length_{chain}={len(flops)} +chain_inverts_{chain}={int(inverted)}\n")
    print(f"PASS {CHAINS} chains traced, {len(on_chains)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
