"""Register map of the control path on port 1.

Every register is a 32-bit word address. A register wider than 32 bits takes
ceil(width / 32) consecutive words, least significant word first, and an array
of ``count`` elements takes ``count`` such groups in index order. Bits above
``width`` read as 0 and are ignored on write.

Write rules:
  live    accepted at any time (mask_load is write-only and reads as 0)
  idle    accepted only while the unit is idle (before the start bit is set)
  fit     refused while the fit is busy (from the first tap word to fit_done)
  slot    refused while the segment slot of the element is armed or in force
  action  the write starts an action; the register reads as 0
"""

from dataclasses import dataclass

ADDRESS_WIDTH = 12
CONFIG_WORDS = 0x200
VERSION = 2
IDENTIFIER = 0x524F4444


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    width: int
    access: str
    reset: int
    unit: str
    rule: str
    description: str
    count: int = 1

    @property
    def words(self):
        return (self.width + 31) // 32

    @property
    def size(self):
        return self.words * self.count

    def word_address(self, index=0, word=0):
        if not 0 <= index < self.count or not 0 <= word < self.words:
            raise IndexError(f"{self.name}[{index}] word {word}")
        return self.address + index * self.words + word

    def word_mask(self, word):
        bits = min(32, self.width - 32 * word)
        return (1 << bits) - 1


def _r(name, address, width, access, reset, unit, rule, description, count=1):
    return Register(name, address, width, access, reset, unit, rule, description, count)


CTRL_MAC = 0x02_44_44_4F_52_00
CTRL_IP = 0xC0_A8_0A_02
CTRL_PORT = 50000

REGISTERS = (
    # configuration, shadowed below CONFIG_WORDS
    _r("scratch", 0x000, 32, "rw", 0, "control", "live", "free for host tests"),
    _r("start_second", 0x001, 30, "rw", 0, "timebase", "idle", "station second that the start PPS begins"),
    _r("latency", 0x002, 23, "rw", 0, "feeder", "idle", "H, the feeder latency behind station time, in samples"),
    _r("period", 0x003, 5, "rw", 1, "correlator", "idle", "P, integration period in seconds, 1 to 16"),
    _r("dump_enable", 0x004, 1, "rw", 0, "control", "live", "1 sends a dump for every period"),
    _r("reset_hold", 0x005, 24, "rw", 1024, "control", "live",
       "proc cycles that a domain_reset bit holds its domain in reset"),
    _r("adc_pdwn", 0x006, 2, "rw", 0, "adc", "live", "bit b drives the power-down pin of ADC b"),
    _r("phy_reset", 0x007, 2, "rw", 0, "eth", "live", "bit p holds the PHY of port p in reset"),
    _r("station_id", 0x008, 16, "rw", 0, "vdif", "idle", "VDIF station of this unit"),
    _r("peer_station", 0x009, 16, "rw", 0, "vdif", "idle", "VDIF station accepted on port 0"),
    _r("vdif_epoch", 0x00A, 6, "rw", 0, "vdif", "idle", "VDIF reference epoch"),
    _r("vdif_port", 0x00B, 16, "rw", 10001, "eth", "idle", "UDP port of the VDIF stream, both ends"),
    _r("own_ip", 0x00C, 32, "rw", 0, "eth", "idle", "IPv4 address of port 0"),
    _r("peer_ip", 0x00D, 32, "rw", 0, "eth", "idle", "IPv4 address of the other unit"),
    _r("own_mac", 0x00E, 48, "rw", 0, "eth", "idle", "MAC address of port 0"),
    _r("peer_mac", 0x010, 48, "rw", 0, "eth", "idle", "MAC address that port 0 sends to"),
    _r("ctrl_mac", 0x012, 48, "rw", CTRL_MAC, "control", "live", "MAC address of port 1"),
    _r("ctrl_ip", 0x014, 32, "rw", CTRL_IP, "control", "live", "IPv4 address of port 1"),
    _r("ctrl_port", 0x015, 16, "rw", CTRL_PORT, "control", "live", "UDP port of the control protocol"),
    _r("host_mac", 0x016, 48, "rw", 0, "control", "live", "MAC address that dumps are sent to"),
    _r("host_ip", 0x018, 32, "rw", 0, "control", "live", "IPv4 address that dumps are sent to"),
    _r("host_port", 0x019, 16, "rw", 0, "control", "live", "UDP port that dumps are sent to"),
    _r("requant_shift", 0x01C, 4, "rw", 3, "correlator", "idle",
       "requantization shift of engine L0, R0, L1, R1 (index 2b local, 2b + 1 remote)", 4),
    _r("fit_enable", 0x020, 16, "rw", 0, "fit", "fit", "bit i includes channel i in the fit"),
    _r("fit_grid_step", 0x021, 32, "rw", 0, "fit", "fit", "grid step in 2^-32 sample"),
    _r("fit_grid_half", 0x022, 10, "rw", 0, "fit", "fit", "G, the grid has 2G + 1 points"),
    _r("freq_word", 0x040, 32, "rw", 0, "frontend", "idle", "NCO frequency word F of channel 8b + c", 16),
    _r("phase_word", 0x050, 32, "rw", 0, "frontend", "idle", "NCO phase offset P of channel 8b + c", 16),
    _r("pcal_word", 0x060, 32, "rw", 0, "frontend", "idle", "phase-cal rotation word G of channel 8b + c", 16),
    _r("thresh_init", 0x070, 16, "rw", 600, "frontend", "idle", "quantizer threshold at start, at least 1", 16),
    _r("fit_freq", 0x080, 24, "rw", 0, "fit", "fit", "sky frequency of bin 0 less the reference, 2^-8 bin, signed",
       16),
    _r("fit_first", 0x090, 7, "rw", 0x40, "fit", "fit", "first signed bin of the channel sum", 16),
    _r("fit_last", 0x0A0, 7, "rw", 63, "fit", "fit", "last signed bin of the channel sum", 16),
    _r("fit_comb", 0x0B0, 5, "rw", 0, "fit", "fit", "bit 4 leaves the comb bins out, bits 3:0 the comb bin offset",
       16),
    _r("fit_tone", 0x0C0, 3, "rw", 0, "fit", "fit", "phase-cal tone taken as the channel calibration", 16),
    _r("segment_start_second", 0x0D0, 30, "rw", 0, "feeder", "slot", "start second of the segment in slot s", 2),
    _r("segment_start_frame", 0x0D2, 16, "rw", 0, "feeder", "slot", "start FFT frame within that second", 2),
    _r("segment_delay", 0x0D4, 64, "rw", 0, "feeder", "slot", "D, samples with 32 fraction bits", 2),
    _r("segment_delay_rate", 0x0D8, 64, "rw", 0, "feeder", "slot", "first forward difference of D per FFT frame",
       2),
    _r("segment_delay_accel", 0x0DC, 64, "rw", 0, "feeder", "slot", "second forward difference of D", 2),
    _r("fit_mask", 0x100, 128, "rw", 0, "fit", "fit", "bit k leaves natural bin k out", 16),
    _r("segment_phase", 0x140, 48, "rw", 0, "feeder", "slot",
       "fringe phase P of channel c in slot s (index 16s + c), 2^-48 turn", 32),
    _r("segment_phase_rate", 0x180, 48, "rw", 0, "feeder", "slot", "first forward difference of P per FFT frame",
       32),
    _r("segment_phase_accel", 0x1C0, 48, "rw", 0, "feeder", "slot", "second forward difference of P", 32),

    # identity and state
    _r("ident", 0x200, 32, "ro", IDENTIFIER, "control", "", "0x524F4444, the bytes DDOR"),
    _r("regmap_version", 0x201, 32, "ro", VERSION, "control", "", "version of this register map"),
    _r("run_state", 0x202, 2, "ro", 0, "control", "", "0 idle, 1 waiting for the start PPS, 2 running"),
    _r("status", 0x203, 16, "ro", 0, "control", "", "status bits, see the status table"),
    _r("second", 0x204, 30, "ro", 0, "timebase", "", "current station second"),
    _r("feed_frame", 0x205, 32, "ro", 0, "feeder", "", "F_feed modulo 2^32"),
    _r("segment_status", 0x206, 4, "ro", 0, "feeder", "",
       "bits 1:0 slot armed, bit 2 current slot, bit 3 a segment is in force"),
    _r("dump_sequence", 0x207, 32, "ro", 0, "control", "", "sequence number of the next period's dump"),
    _r("local_hole", 0x208, 32, "ro", 0, "feeder", "", "bit 31 valid, bits 20:0 local_hole"),
    _r("mask_active", 0x209, 16, "ro", 0, "correlator", "", "generation of the interference mask in force"),
    _r("mask_pending", 0x20A, 17, "ro", 0, "correlator", "",
       "bit 16 a committed mask waits for the next period, bits 15:0 its generation"),

    # actions
    _r("start", 0x210, 1, "wo", 0, "timebase", "idle", "1 starts the unit at the next accepted PPS"),
    _r("domain_reset", 0x211, 7, "wo", 0, "control", "action",
       "resets a domain: bit 0 adc0, 1 adc1, 2 sram, 3 eth0_rx, 4 eth1_rx, 5 eth_tx, 6 proc"),
    _r("segment_arm", 0x212, 1, "wo", 0, "feeder", "slot", "1 arms slot s", 2),
    _r("adc_align", 0x214, 1, "wo", 0, "adc", "action", "1 starts the lane alignment of ADC b", 2),
    _r("adc_spi", 0x216, 24, "wo", 0, "adc", "action",
       "SPI frame to ADC b: bit 23 read, bits 22:8 instruction, bits 7:0 data", 2),
    _r("eth_mdio", 0x218, 27, "wo", 0, "eth", "action",
       "MDIO access on port p: bit 26 write, 25:21 PHY, 20:16 register, 15:0 data", 2),
    _r("mask_commit", 0x21A, 16, "wo", 0, "correlator", "action",
       "commits the load slot as the next interference mask, with this generation number"),

    # unit status
    _r("adc_spi_status", 0x220, 9, "ro", 0, "adc", "", "bit 8 busy, bits 7:0 data of the last read", 2),
    _r("adc_align_status", 0x222, 7, "ro", 0x3F, "adc", "", "bit 6 busy, bits 5:0 lanes that found no eye", 2),
    _r("adc_align_tap", 0x224, 42, "ro", 0, "adc", "", "DELAYF setting of lane i in bits 7i + 6 .. 7i", 2),
    _r("eth_mdio_status", 0x228, 17, "ro", 0, "eth", "", "bit 16 busy, bits 15:0 data of the last read", 2),
    _r("eth_link", 0x22A, 5, "ro", 0, "eth", "",
       "bit 0 link up, bits 2:1 speed, bit 3 full duplex, bit 4 PHY interrupt, 1 while ethN_int_n is low", 2),
    _r("threshold", 0x230, 16, "ro", 0, "frontend", "", "current quantizer threshold of channel 8b + c", 16),

    # health counters
    _r("cmd_executed", 0x240, 32, "ro", 0, "control", "", "command datagrams executed"),
    _r("cmd_repeated", 0x241, 32, "ro", 0, "control", "", "repeated sequence numbers answered from the stored response"),
    _r("cmd_dropped", 0x242, 32, "ro", 0, "control", "", "command datagrams dropped because a response was pending"),
    _r("cmd_bad", 0x243, 32, "ro", 0, "control", "", "datagrams of 1 to 3 bytes"),
    _r("dump_sent", 0x244, 32, "ro", 0, "control", "", "dumps sent in full"),
    _r("dump_overrun", 0x245, 32, "ro", 0, "control", "", "dumps not sent because the previous was still going"),
    _r("pps_accepted", 0x246, 32, "ro", 0, "timebase", "", "PPS edges accepted"),
    _r("pps_off_count", 0x247, 32, "ro", 0, "timebase", "", "PPS edges outside their window"),
    _r("pps_missing_count", 0x248, 32, "ro", 0, "timebase", "", "seconds without a PPS edge"),
    _r("adc_restart_count", 0x249, 32, "ro", 0, "adc", "", "crossing FIFO restarts of band b", 2),
    _r("adc_slip_count", 0x24B, 32, "ro", 0, "adc", "", "crossing FIFO slips of band b", 2),
    _r("clock_restart_count", 0x24D, 32, "ro", 0, "control", "",
       "returns of a lost clock: index 0 adc0, 1 adc1, 2 eth0_rx, 3 eth1_rx", 4),
    _r("segment_late_count", 0x251, 32, "ro", 0, "feeder", "", "segments that started late"),
    _r("frames_lost_count", 0x252, 32, "ro", 0, "feeder", "", "remote frames of band b not accepted", 2),
    _r("local_drop_count", 0x254, 32, "ro", 0, "feeder", "", "local ring writes dropped"),
    _r("read_miss_count", 0x255, 32, "ro", 0, "feeder", "", "feeder reads that missed their slot"),

    # counters of the ports
    _r("eth0_counter", 0x260, 32, "ro", 0, "eth", "",
       "port 0: bad FCS, other drop, late 0, late 1, early 0, early 1, duplicate 0, duplicate 1, accepted 0, "
       "accepted 1, records accepted, overflow drop, link drop, data sent, records sent, frames skipped", 16),
    _r("eth1_counter", 0x270, 32, "ro", 0, "eth", "",
       "port 1: bad FCS, length drop, overflow drop, link drop, address drop, format drop, datagrams delivered, "
       "datagrams sent, ARP replies, datagrams truncated", 10),

    # interference mask load slot
    _r("mask_load", 0x280, 128, "wo", 0, "correlator", "live",
       "load slot of the interference mask, bit k of channel 8b + c excludes natural bin k", 16),
)

HEALTH_BASE = 0x240
HEALTH_COUNTERS = 22

STATUS_BITS = (
    "running", "start_pending", "adc0_valid", "adc1_valid", "eth0_link", "eth1_link", "sram_up",
    "adc0_clock_lost", "adc1_clock_lost", "eth0_rx_clock_lost", "eth1_rx_clock_lost", "dump_busy", "fit_busy",
    "correlating", "eth0_phy_setup_failed", "eth1_phy_setup_failed",
)

OPCODES = {"write": 1, "read": 2, "write_block": 3}
STATUS = {
    "ok": 0, "bad_opcode": 1, "unmapped": 2, "read_only": 3, "running": 4, "busy": 5, "truncated": 6,
    "range": 7,
}
RESPONSE_WORDS = 360
DOMAINS = ("adc0", "adc1", "sram", "eth0_rx", "eth1_rx", "eth_tx", "proc")

BY_NAME = {register.name: register for register in REGISTERS}


def check():
    """Raises when two registers overlap, a rule is missing or a shadowed word lies above CONFIG_WORDS."""
    used = {}
    for register in REGISTERS:
        if register.access not in ("rw", "ro", "wo"):
            raise ValueError(f"{register.name}: access {register.access}")
        if (register.access == "ro") != (register.rule == ""):
            raise ValueError(f"{register.name}: rule {register.rule!r} with access {register.access}")
        if (register.access == "rw") != (register.address + register.size <= CONFIG_WORDS):
            raise ValueError(f"{register.name}: configuration registers lie below {CONFIG_WORDS:#x}")
        if register.reset >> register.width:
            raise ValueError(f"{register.name}: reset value wider than {register.width} bits")
        for address in range(register.address, register.address + register.size):
            if address in used:
                raise ValueError(f"{register.name} overlaps {used[address]} at {address:#05x}")
            if address >> ADDRESS_WIDTH:
                raise ValueError(f"{register.name}: address {address:#x} out of range")
            used[address] = register.name
    health = [r for r in REGISTERS if HEALTH_BASE <= r.address < HEALTH_BASE + 32]
    if sum(r.count for r in health) != HEALTH_COUNTERS:
        raise ValueError("health counter count")


def lookup(address):
    """(register, index, word) of a word address, or None."""
    for register in REGISTERS:
        offset = address - register.address
        if 0 <= offset < register.size:
            return register, offset // register.words, offset % register.words
    return None


def reset_word(address):
    found = lookup(address)
    if found is None:
        return 0
    register, _, word = found
    return (register.reset >> (32 * word)) & register.word_mask(word)


def words(name, index, value):
    """(address, data) writes that set element index of a register to value."""
    register = BY_NAME[name]
    value &= (1 << register.width) - 1
    return [(register.word_address(index, w), (value >> (32 * w)) & 0xFFFFFFFF) for w in range(register.words)]


check()


def command(sequence, operations):
    """Command datagram payload from ("write", address, value), ("read", address) and
    ("write_block", address, values) operations."""
    out = [sequence & 0xFFFFFFFF]
    for operation in operations:
        kind, address = operation[0], operation[1]
        if kind == "write":
            out += [OPCODES[kind] << 28 | 1 << 16 | address, operation[2] & 0xFFFFFFFF]
        elif kind == "read":
            out.append(OPCODES[kind] << 28 | 1 << 16 | address)
        elif kind == "write_block":
            values = list(operation[2])
            out.append(OPCODES[kind] << 28 | len(values) << 16 | address)
            out += [v & 0xFFFFFFFF for v in values]
        else:
            out.append(operation[2] & 0xFFFFFFFF)
    return b"".join(word.to_bytes(4, "little") for word in out)


@dataclass
class Result:
    opcode: int
    status: int
    done: int
    data: int = None


def parse_response(payload):
    """(sequence, incomplete, results) of a response datagram."""
    if len(payload) % 4 or len(payload) < 8:
        raise ValueError(f"response of {len(payload)} bytes")
    values = [int.from_bytes(payload[i:i + 4], "little") for i in range(0, len(payload), 4)]
    sequence, summary = values[0], values[1]
    results = []
    position = 2
    for _ in range(summary & 0xFFFF):
        word = values[position]
        position += 1
        result = Result(word >> 12 & 0xF, word & 0xFF, word >> 16)
        if result.opcode == OPCODES["read"]:
            result.data = values[position]
            position += 1
        results.append(result)
    if position != len(values):
        raise ValueError("response length does not match its results")
    return sequence, bool(summary >> 31), results
