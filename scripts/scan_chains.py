"""Traces the scan chains of a stitched database (run inside openroad -python)."""
import re

import odb

EXCLUDE = re.compile(r"^u_tap\.")
SYNC_FIRST = re.compile(r"stage1_q")
FOLLOW = re.compile(r"^(BUF|HB\d|CKINV|INV)")
INVERTING = re.compile(r"INV")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise SystemExit("scan: %s holds no design" % path)
    return db.getChip().getBlock()


def name_of(inst):
    return inst.getName().replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net):
    """Clock port behind a net, through buffers, inverters and clock gates, with its edge."""
    inverted = False
    for _ in range(100):
        if net is None:
            return "open", inverted
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        driver = driver_of(net)
        if driver is None:
            return "undriven " + net.getName(), inverted
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif FOLLOW.match(master):
            inverted ^= bool(INVERTING.search(master))
            net = inst.findITerm("A").getNet()
        else:
            return "%s/%s" % (name_of(inst), driver.getMTerm().getName()), inverted
    return "too deep", inverted


def domain_of(inst, pin, falling):
    source, inverted = clock_source(inst.findITerm(pin).getNet())
    return source + (" falling" if falling != inverted else "")


def driven_by_port(net, port):
    """True when net is the port's net or lies behind it through buffers."""
    for _ in range(50):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not FOLLOW.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def scan_sinks(net):
    """Scan elements that a net reaches through buffers and inverters, with the inversion on the way."""
    found = []
    stack = [(net, False, 0)]
    seen = set()
    while stack:
        net, inverted, depth = stack.pop()
        if net is None or net.getId() in seen or depth > 50:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in["):
                    found.append(("partition", iterm, inverted))
            elif SCAN_FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", inst, inverted))
            elif LATCH.match(master.getName()) and pin == "D":
                found.append(("latch", inst, inverted))
            elif FOLLOW.match(master.getName()):
                output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
                stack.append((output.getNet(), inverted ^ bool(INVERTING.search(master.getName())),
                              depth + 1))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []  # (kind, name, domain, instance)
        self.flops = 0
        self.inverted = False
        self.end = None
        self.errors = []

    def error(self, text):
        self.errors.append("chain %d: %s" % (self.index, text))


def trace(block, start, index):
    """Follows chain index from the input port start to an output port or a partition's scan input."""
    chain = Chain(index)
    net = start.getNet()
    for _ in range(1_000_000):
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            chain.error("%d scan loads on net %s after %d flops"
                        % (len(sinks), net.getName() if net else "(none)", chain.flops))
            return chain
        kind, item, inverted = sinks[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.end = ("port", item.getName())
            return chain
        if kind == "partition":
            chain.end = ("partition", item)
            return chain
        master = item.getMaster().getName()
        if kind == "flop":
            falling = SCAN_FLOP.match(master).group(1) == "L"
            chain.elements.append(("flop", name_of(item), domain_of(item, "CLK", falling), item))
            chain.flops += 1
            chain.inverted ^= True
            net = item.findITerm("QN").getNet()
        else:
            open_low = LATCH.match(master).group(1) == "L"
            if not open_low:
                chain.error("lockup latch %s is open while its clock is high" % name_of(item))
            chain.elements.append(("latch", name_of(item), domain_of(item, "CLK", False), item))
            net = item.findITerm("Q").getNet()
    chain.error("does not end")
    return chain


def check_elements(chain, port_clock):
    """Lockup latches at crossings and at the level's edge, no synchronizer first stage before them, and
    both ends in the clock domain that the scan ports are timed against."""
    elements = chain.elements
    flops = [element for element in elements if element[0] == "flop"]
    for end, element in [("begins", flops[0] if flops else None), ("ends", flops[-1] if flops else None)]:
        if element is not None and element[2] != port_clock:
            chain.error("%s at %s in %s, not %s" % (end, element[1], element[2], port_clock))
    for position, (kind, name, domain, detail) in enumerate(elements):
        following = elements[position + 1] if position + 1 < len(elements) else None
        if kind == "flop":
            if SYNC_FIRST.search(name) and (following is None or following[0] != "flop"):
                chain.error("synchronizer first stage %s feeds %s" % (
                    name, "the chain's end" if following is None else "lockup latch " + following[1]))
            if following is None:
                chain.error("leaves the level at %s without a lockup latch" % name)
            elif following[0] == "flop" and following[2] != domain:
                chain.error("%s (%s) to %s (%s) without a lockup latch"
                            % (name, domain, following[1], following[2]))
        else:
            launch = next((e for e in reversed(elements[:position]) if e[0] == "flop"), None)
            if launch is not None and launch[2] != domain:
                chain.error("lockup latch %s is clocked by %s, its launching flop %s by %s"
                            % (name, domain, launch[1], launch[2]))
            if launch is None:
                chain.error("lockup latch %s has no flop before it" % name)
            if following is not None and following[0] == "flop" and launch is not None \
                    and following[2] == launch[2]:
                chain.error("lockup latch %s sits inside the domain %s" % (name, domain))


def hops(chain):
    """Distances in um between neighbours on a chain, by cell centre."""
    centres = []
    for element in chain.elements:
        box = element[3].getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    unit = chain.elements[0][3].getBlock().getDefUnits() if chain.elements else 1
    return [(abs(a[0] - b[0]) + abs(a[1] - b[1])) / unit for a, b in zip(centres, centres[1:])]


def level_chains(block, expected_chains, port_clock="clk_core"):
    """Traces every chain of one level and checks what that level alone can show."""
    starts = {}
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if match:
            starts[int(match.group(1))] = bterm
    errors = []
    if expected_chains is not None and len(starts) != expected_chains:
        errors.append("%d scan_in ports, %d chains expected" % (len(starts), expected_chains))
    chains = []
    for index in sorted(starts):
        chain = trace(block, starts[index], index)
        check_elements(chain, port_clock)
        if chain.end and chain.end[0] == "port" and chain.end[1] != "scan_out[%d]" % index:
            chain.error("ends at %s" % chain.end[1])
        chains.append(chain)
        errors.extend(chain.errors)

    # Every scan flop on exactly one chain, with its enable on scan_en
    on_chain = {}
    for chain in chains:
        for kind, name, _, detail in chain.elements:
            if kind == "flop":
                on_chain.setdefault(name, []).append(chain.index)
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SCAN_FLOP.match(master):
            continue
        name = name_of(inst)
        if EXCLUDE.match(name):
            left_out += 1
            continue
        owners = on_chain.get(name, [])
        if len(owners) != 1:
            errors.append("scan flop %s is on %d chains %s" % (name, len(owners), owners))
        if not driven_by_port(inst.findITerm("SE").getNet(), "scan_en"):
            errors.append("scan flop %s has SE off scan_en" % name)
    return chains, errors, left_out
