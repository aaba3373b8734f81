# nextpnr --pre-pack script: one DCCA per clock, in a fixed order.
#
# nextpnr 0.11 hands out the global networks in the order in which it walks the DCCA cells, which is the
# reverse of their creation here on a fresh run and the creation order itself on a reloaded design.
# Only networks 0 to 7 reach block RAM and multiplier clock pins, and a clock that needs one and finds
# none is left to general routing. The four block RAM clocks therefore sit in the middle of the list,
# with three other clocks on each side, so they get networks 3 to 6 whichever way the list is walked.

CLOCKS = [
    ("sram_fwd_clk", "sram_fwd_clk"),
    ("eth_txc_clk", "eth_txc_clk"),
    ("ref_por_clk", "ref_clk_10m"),
    ("proc_clk", "proc_clk"),
    ("eth_tx_clk", "eth_tx_clk"),
    ("eth0_rxc", "eth0_rxc"),
    ("eth1_rxc", "eth1_rxc"),
    ("sram_clock", "sram_clock"),
    ("adc0_clk", "adc0_dco"),
    ("adc1_clk", "adc1_dco"),
]

CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_DPR16X4": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IDDRX1F": {"SCLK"},
    "ODDRX1F": {"SCLK"},
}

# the PLLs take the reference and their feedback without a buffer
STAYS = {("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB")}


def fail(text):
    raise RuntimeError("clock_networks: " + text)


def users_of(net):
    users = []
    for user in net.users:
        users.append((user.cell.name, user.cell.type, user.port))
    return users


# the cell map's iterator works only in a plain for statement
existing = []
for item in ctx.cells:
    if item.second.type in ("DCCA", "DCSC"):
        existing.append(item.first)
if existing:
    fail("the netlist already has clock buffers (%s)" % ", ".join(existing))

for clock, source in CLOCKS:
    try:
        net = ctx.nets[source]
    except Exception:
        fail("no net %s for %s" % (source, clock))

    moved = []
    for cell, cell_type, port in users_of(net):
        if port in CLOCK_PINS.get(cell_type, ()):
            moved.append((cell, port))
        elif (cell_type, port) not in STAYS:
            fail("%s drives %s.%s (%s), which is neither a clock pin nor a PLL input" % (source, cell, port, cell_type))
    if not moved:
        fail("%s drives no clock pin" % source)

    buffer = ctx.createCell("clock_buffer_" + clock, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    network = ctx.createNet("$glbnet$" + clock)
    ctx.connectPort(source, buffer.name, "CLKI")
    ctx.connectPort(network.name, buffer.name, "CLKO")
    for cell, port in moved:
        ctx.disconnectPort(cell, port)
        ctx.connectPort(network.name, cell, port)
    print("clock_networks: %s from %s, %d clock pins" % (clock, source, len(moved)))
