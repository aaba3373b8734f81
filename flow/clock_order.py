# nextpnr --pre-place script: hand the clocks to the DCCA cells by their place in nextpnr's walk.
#
# nextpnr 0.11 walks the DCCA cells in the order of its cell table and gives each clock the lowest free
# global network, from networks 0 to 7 if the clock drives anything but flip-flop, LUT RAM and I/O
# clocks (block RAM and multipliers), from all sixteen otherwise. A clock that needs one of 0 to 7 and
# finds none is left to general routing. The packer reorders the table, and a design reloaded from a
# written file is walked in the reverse order. Once packing is done the order is fixed, so this script
# reconnects the buffers such that the block RAM clocks take the middle of the walk and get a network
# walked either way. Each clock keeps the DCCA site that the packer chose for it.

# ports that nextpnr counts as plain clock pins (Ecp5GlobalRouter::is_clock_port)
PLAIN_CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_NETWORKS = 8


def fail(text):
    raise RuntimeError("clock_order: " + text)


buffers = []
for item in ctx.cells:
    if item.second.type == "DCCA":
        buffers.append(item.second)
if not buffers:
    fail("no DCCA in the packed design")

clocks = []
for buffer in buffers:
    source = buffer.ports["CLKI"].net
    network = buffer.ports["CLKO"].net
    if source is None or network is None or not buffer.bel:
        fail("%s is not connected and placed" % buffer.name)
    fabric = False
    # the user list has holes after packing, so it is walked, never indexed
    for user in network.users:
        if (user.cell.type, user.port) not in PLAIN_CLOCK_PINS:
            fabric = True
    clocks.append({"source": source.name, "network": network.name, "bel": buffer.bel, "fabric": fabric})

fabric_clocks = [clock for clock in clocks if clock["fabric"]]
other_clocks = [clock for clock in clocks if not clock["fabric"]]
first = (len(clocks) - len(fabric_clocks)) // 2
if max(first, len(other_clocks) - first) + len(fabric_clocks) > FABRIC_NETWORKS:
    fail("%d block RAM clocks and %d others cannot all get a network in either walk" % (len(fabric_clocks), len(other_clocks)))
order = other_clocks[:first] + fabric_clocks + other_clocks[first:]

# reconnect every buffer first, then place each at its clock's site
for buffer in buffers:
    ctx.disconnectPort(buffer.name, "CLKI")
    ctx.disconnectPort(buffer.name, "CLKO")
    ctx.unbindBel(buffer.bel)
for buffer, clock in zip(buffers, order):
    ctx.connectPort(clock["source"], buffer.name, "CLKI")
    ctx.connectPort(clock["network"], buffer.name, "CLKO")
for buffer, clock in zip(buffers, order):
    ctx.bindBel(clock["bel"], buffer, STRENGTH_LOCKED)
    print("clock_order: walk %d %s at %s%s" % (buffers.index(buffer), clock["network"], clock["bel"],
                                                ", block RAM" if clock["fabric"] else ""))
