# nextpnr --pre-place script: hand the clocks to the DCCA cells by their place in nextpnr's walks.
#
# nextpnr 0.11 walks the DCCA cells in the order of its cell table and gives the k-th buffer global
# network k. Only networks 0 to 7 reach block RAM and multiplier clock pins, and a clock that needs one
# and is walked later is left to general routing without a warning. The packer reorders the table, so a
# fresh run walks the buffers in the order that this script finds after packing, which no later step
# changes. A placed or routed design read back from its file is walked in reverse order of cell names.
# The block RAM clocks are therefore put on buffers that come among the first eight in both walks; with
# ten buffers at least six qualify. Each clock keeps the DCCA site that the packer chose for it.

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
names = sorted((buffer.name for buffer in buffers), reverse=True)
rank = []
for walk, buffer in enumerate(buffers):
    reload = names.index(buffer.name)
    if walk < FABRIC_NETWORKS and reload < FABRIC_NETWORKS:
        rank.append((max(walk, reload), walk))
rank.sort()
if len(rank) < len(fabric_clocks):
    fail("only %d buffers come among the first %d in both walks, against %d block RAM clocks"
         % (len(rank), FABRIC_NETWORKS, len(fabric_clocks)))
chosen = sorted(walk for _, walk in rank[:len(fabric_clocks)])
order = []
for walk in range(len(buffers)):
    order.append(fabric_clocks.pop(0) if walk in chosen else other_clocks.pop(0))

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
    print("clock_order: walk %d, reload walk %d: %s at %s%s" % (
        buffers.index(buffer), names.index(buffer.name), clock["network"], clock["bel"], ", block RAM" if clock["fabric"] else ""))
