# nextpnr --pre-route script. The packer gives a clock from a GR_PCLK pin the first free
# right-edge buffer in promotion order, whatever edge entry feeds it, and the LPF cannot place
# that buffer. Ports 6 and 7 therefore get a buffer behind the entry next to their pin here,
# with the pad wire and every pip of the short path locked before the router sees the net.

SITE = "X123/Y46/"

# pad site, buffers behind the pin's own entry in order of preference, pips from pad to entry
PATHS = {
    6: ("X126/Y41/PIOC", ("RDCC2", "RDCC5", "RDCC9"), (
        "X126/Y41/0_0_JPADDIC_PIO->0_0_JDIC",
        "X126/Y41/0_0_JDIC->-1_2_JF5",
        "X125/Y43/0_0_JF5->0_0_H00R0100",
        "X125/Y43/0_0_H00R0100->0_0_JD7",
        "X123/Y46/2_-3_JD7->-123_-46_G_JURQPCLKCIB0")),
    7: ("X126/Y41/PIOA", ("RDCC3", "RDCC4", "RDCC8"), (
        "X126/Y41/0_0_JPADDIA_PIO->0_0_JDIA",
        "X126/Y41/0_0_JDIA->-1_0_JF5",
        "X125/Y41/0_0_JF5->0_0_H00R0100",
        "X125/Y41/0_0_H00R0100->0_0_JD7",
        "X123/Y46/2_-5_JD7->-123_-46_G_JURQPCLKCIB1")),
}


def fail(message):
    print("rx clock buffers: error: " + message)
    raise RuntimeError(message)


def lookup(function, name, kind):
    # nextpnr answers an unknown name with an assertion, not a clean error
    try:
        return str(function(name))
    except Exception:
        pass
    fail("%s %s is not in the chip database" % (kind, name))


def check_free(port, pip):
    if not ctx.checkPipAvail(pip):
        fail("port %d: pip %s is already used by %s" % (port, pip, ctx.getBoundPipNet(pip).name))
    wire = str(ctx.getPipDstWire(pip))
    if not ctx.checkWireAvail(wire):
        fail("port %d: wire %s is already used by %s" % (port, wire, ctx.getBoundWireNet(wire).name))
    return wire


# clock net and buffer of each port, found from the top-level port
buffers = {}
for port, (site, candidates, pips) in PATHS.items():
    name = "rgmii_rxc[%d]" % port
    if name not in ctx.nets:
        fail("no top-level port %s" % name)
    pads = []
    for user in ctx.nets[name].users:
        pads.append(user.cell)
    if len(pads) != 1 or str(pads[0].type) != "TRELLIS_IO":
        fail("%s does not end at exactly one I/O cell" % name)
    if str(pads[0].bel) != site:
        fail("%s is placed at %s, but its locked path starts at %s" % (name, pads[0].bel, site))
    clock = pads[0].ports["O"].net
    if clock is None:
        fail("%s has no input net" % name)
    found = []
    for user in clock.users:
        if str(user.cell.type) == "DCCA" and str(user.port) == "CLKI":
            found.append(user.cell)
    if len(found) != 1:
        fail("%s feeds %d clock buffers, not one" % (name, len(found)))
    buffers[port] = (name, clock, found[0])

# pad wire and pad-to-entry path
entries = {}
for port, (site, candidates, pips) in PATHS.items():
    name, clock, buffer = buffers[port]
    pad_wire = str(ctx.getBelPinWire(site, "O"))
    if not ctx.checkWireAvail(pad_wire):
        fail("port %d: pad wire %s is already used by %s" % (port, pad_wire, ctx.getBoundWireNet(pad_wire).name))
    wire = pad_wire
    for pip in pips:
        source = lookup(ctx.getPipSrcWire, pip, "pip")
        if source != wire:
            fail("port %d: pip %s starts at %s, not at %s" % (port, pip, source, wire))
        wire = check_free(port, pip)
    entries[port] = (pad_wire, wire)
    for candidate in candidates:
        if lookup(ctx.getBelType, SITE + candidate, "clock buffer") != "DCCA":
            fail("port %d: %s%s is not a clock buffer" % (port, SITE, candidate))

# the packer's choice is dropped first, so either port may take the other's old buffer
for port in PATHS:
    name, clock, buffer = buffers[port]
    ctx.unbindBel(buffer.bel)

for port, (site, candidates, pips) in PATHS.items():
    name, clock, buffer = buffers[port]
    pad_wire, entry = entries[port]

    # first free buffer behind the entry
    chosen = None
    for candidate in candidates:
        if ctx.checkBelAvail(SITE + candidate):
            chosen = candidate
            break
        print("rx clock buffers: port %d passes over %s, held by %s"
              % (port, candidate, ctx.getBoundBelCell(SITE + candidate).name))
    if chosen is None:
        fail("port %d: every buffer behind %s is taken (%s)" % (port, entry, ", ".join(candidates)))

    # entry to buffer input, two pips found from the buffer side
    clock_input = str(ctx.getBelPinWire(SITE + chosen, "CLKI"))
    tail = None
    for last in ctx.getPipsUphill(clock_input):
        for first in ctx.getPipsUphill(str(ctx.getPipSrcWire(last))):
            if str(ctx.getPipSrcWire(first)) == entry:
                tail = (str(first), str(last))
    if tail is None:
        fail("port %d: no two-pip path from %s to %s" % (port, entry, clock_input))
    for pip in tail:
        check_free(port, pip)

    ctx.bindBel(SITE + chosen, buffer, STRENGTH_LOCKED)
    ctx.bindWire(pad_wire, clock, STRENGTH_LOCKED)
    for pip in pips + tail:
        ctx.bindPip(pip, clock, STRENGTH_LOCKED)
    print("rx clock buffers: %s on %s%s, pad wire and %d pips locked"
          % (name, SITE, chosen, len(pips) + len(tail)))
