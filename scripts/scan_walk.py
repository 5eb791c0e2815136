import re


def scan_load(net):
    """The SI pin, lockup latch input or scan output that a chain net reaches through repair buffers."""
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SI" or (name == "D" and master.startswith("DLLx")):
                return iterm
            if re.match(r"(BUF|INV|HB)", master) and iterm.getInst().getFirstOutput().getNet():
                nets.append(iterm.getInst().getFirstOutput().getNet())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return bterm
    return None
