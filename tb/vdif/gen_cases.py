"""Stimulus and expected results of the port 0 testbench, from the model."""
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from ddor_model import ethernet, vdif  # noqa: E402
from ddor_model.params import SIMULATION as P  # noqa: E402
from ddor_model.ring import RemoteRing  # noqa: E402

OWN_MAC = 0x02_00_00_00_00_01
PEER_MAC = 0x02_00_00_00_00_02
OWN_IP = 0x0A_00_00_01
PEER_IP = 0x0A_00_00_02
VDIF_PORT = 0x3000
STATION = 0x4142
PEER_STATION = 0x4243
EPOCH = 42
HOST_MAC = 0x02_00_00_00_00_99
HOST_IP = 0x0A_00_00_63

# a ring write that the crossing may cut off before it reaches the controller
MAY_BE_CUT = 1 << 95

# rx stream opcodes, one 32-bit word per rx byte time
IDLE, DATA, ERROR, FEED, RX_RESET, PROC_RESET, CLOCK_STOP, TX_RESET, STORED, CHECKPOINT, SRAM_ABORT, \
    DONE_LATENCY, STALL = range(13)
STATUS_UP = 0xD


class Stream:
    def __init__(self):
        self.words = []

    def idle(self, count, status=STATUS_UP):
        self.words += [(IDLE << 28) | status] * count

    def frame(self, data, error_at=None, cut=None, insert=None, gap=12, stored=False, preamble=None):
        data = bytes(data)
        preamble = bytes([0x55] * 7 + [0xD5]) if preamble is None else bytes(preamble)
        wire = preamble + data
        for index, byte in enumerate(wire):
            if cut is not None and index == cut[0]:
                self.words.append(cut[1])
                break
            if insert is not None and index == insert[0]:
                self.words.append(insert[1])
            code = ERROR if error_at is not None and index == error_at + len(preamble) else DATA
            self.words.append((code << 28) | byte)
        if stored:
            self.words.append(STORED << 28)
        self.idle(gap)

    def command(self, code, value):
        self.words.append((code << 28) | value)


def port():
    return ethernet.Port(own_mac=PEER_MAC, own_ip=PEER_IP, vdif_port=VDIF_PORT,
                         peer_mac=OWN_MAC, peer_ip=OWN_IP, peer_station=STATION)


def data_frame(rng, frame, band, station=PEER_STATION, invalid=False, identification=0):
    second, number = divmod(frame, P.FRAMES_PER_SECOND)
    header = vdif.Header(second, number, band, station, EPOCH, invalid)
    words = rng.integers(0, 1 << 32, 256, dtype=np.int64)
    return ethernet.udp_frame(port(), identification, vdif.data_frame(header, words)), words


def frame_with(body):
    return bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")


def write_hex(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def main(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)
    ring = RemoteRing(P)
    receiver = ethernet.Port(own_mac=OWN_MAC, own_ip=OWN_IP, vdif_port=VDIF_PORT, peer_station=PEER_STATION)
    stream = Stream()
    ring_writes = []
    table_writes = []
    counts = {"bad_fcs": 0, "other": 0, "late": [0, 0], "early": [0, 0], "duplicate": [0, 0],
              "stored": [0, 0], "pcal": 0, "overflow": 0}
    arp_replies = []
    pcal_store = {}
    feed = [None]

    def settle():
        stream.idle(2500)

    def set_feed(value, running=True):
        settle()
        if feed[0] is not None:
            for passed in range(feed[0], value):
                for band in (0, 1):
                    ring.clear(band, passed)
        if running and feed[0] is None:
            ring.table[:] = -1
        feed[0] = value if running else None
        stream.command(FEED, (int(running) << 27) | value)
        stream.idle(50)

    def send_data(frame, band, gap=12, abort=False, crossing_up=True, passed=False, **kwargs):
        data, words = data_frame(rng, frame, band, **kwargs)
        verdict, _ = ethernet.receive(data, receiver)
        if verdict != "accept":
            stream.frame(data, gap=gap)
            counts["other"] += 1
            return
        cut_after = 0 if abort or passed else None
        decision = ring.receive(band, frame, words, kwargs.get("invalid", False), feed[0], crossing_up, cut_after)
        stream.frame(data, gap=gap, stored=decision == "stored")
        if abort:
            # the sram write crossing goes down while the frame's words are being written
            stream.idle(200)
            stream.command(SRAM_ABORT, 20)
            stream.idle(2000)

        if decision in ("late", "early", "duplicate"):
            counts[decision][band] += 1
            return
        if decision == "dropped":
            return
        counts["stored"][band] += 1
        if passed:
            return
        t = 256 * frame
        for pair in range(128):
            address = ring.sram_address(band, t + 2 * pair)
            tag = (t // P.REMOTE_RING_SAMPLES) % 128
            value = (tag << 65) | ((0 if kwargs.get("invalid") else 1) << 64) \
                | (int(words[2 * pair + 1]) << 32) | int(words[2 * pair])
            ring_writes.append((MAY_BE_CUT if abort else 0) | (address << 72) | value)
        if not abort:
            table_writes.append((band << 39) | (ring.slot(frame) << 31) | (frame & 0x7FFFFFFF))

    def send_pcal(second, invalid=False):
        bins = rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2), dtype=np.int64)
        record = vdif.pcal_record(second, bins, PEER_STATION, EPOCH, invalid)
        stream.frame(ethernet.udp_frame(port(), 0, record))
        counts["pcal"] += 1
        pcal_store[second % 2] = (second, not invalid, bins.reshape(-1) & 0xFFFFFFFF)

    # start: status idles, time base running, feeder at frame 1000
    stream.idle(200)
    stream.command(FEED, 1 << 27 | 1000)
    feed[0] = 1000
    stream.idle(100)

    # in-window frames of both bands, reordered, then late, early and duplicate
    for frame in (1001, 1002, 1004, 1003):
        for band in (0, 1):
            send_data(frame, band)
    send_data(1000, 0)
    send_data(990, 1)
    send_data(1016, 0)
    send_data(1100, 1)
    send_data(1002, 0)
    send_data(1005, 1, invalid=True)

    # acceptance rules
    send_data(1006, 0, station=0x1111)
    data, _ = data_frame(rng, 1006, 3)
    stream.frame(data)
    counts["other"] += 1
    wrong_mac = bytearray(data_frame(rng, 1006, 0)[0][:-4])
    wrong_mac[5] ^= 0x40
    stream.frame(frame_with(wrong_mac))
    counts["other"] += 1
    stream.frame(ethernet.udp_frame(port(), 0, bytes(200)))
    counts["other"] += 1
    corrupt = bytearray(data_frame(rng, 1006, 0)[0])
    corrupt[500] ^= 0x01
    stream.frame(corrupt)
    counts["bad_fcs"] += 1
    stream.frame(frame_with(bytes(40)))
    counts["bad_fcs"] += 1
    stream.frame(data_frame(rng, 1006, 1)[0], error_at=300)
    counts["bad_fcs"] += 1

    # datagrams without payload to vdif_port, back to back with a data frame and between short ones
    empty = ethernet.udp_frame(port(), 0, b"")
    short = ethernet.udp_frame(port(), 0, bytes(30))
    stream.frame(empty)
    counts["other"] += 1
    send_data(1006, 1)
    for _ in range(30):
        stream.frame(empty)
        stream.frame(short)
        counts["other"] += 2
    send_data(1007, 1)

    # arp request for own ip and one for another address
    request = ethernet.arp_request(HOST_MAC, HOST_IP, OWN_IP)
    stream.frame(request)
    arp_replies.append(ethernet.arp_reply(request, receiver))
    stream.frame(ethernet.arp_request(HOST_MAC, HOST_IP, OWN_IP + 5))
    counts["other"] += 1

    # phase-cal records of two seconds
    send_pcal(10)
    send_pcal(11, invalid=True)

    # the feeder moves on, a frame reaches the slot of a passed one
    set_feed(1003)
    send_data(1003, 0)
    send_data(1018, 0)
    send_data(1004, 1)
    send_data(1010, 1)

    # burst at line rate
    for frame in range(1005, 1015):
        send_data(frame, 0, gap=12)
    set_feed(1004)

    # receive reset in mid-frame, then a frame whose preamble starts in the first cycle after it
    settle()
    data, _ = data_frame(rng, 1015, 1)
    stream.frame(data, cut=(400, (RX_RESET << 28) | 20), gap=0)
    send_data(1015, 1)

    # receive clock stops in mid-frame and returns
    settle()
    data, _ = data_frame(rng, 1016, 1)
    stream.frame(data, cut=(300, (CLOCK_STOP << 28) | 300))
    send_data(1016, 1)

    # transmit reset alone while receiving
    stream.command(TX_RESET, 40)
    send_data(1017, 1)

    # slow sram: the next frame waits in the fifo while the last rw_done of a frame is awaited
    stream.command(DONE_LATENCY, 500)
    for frame in (1013, 1014, 1015, 1016):
        send_data(frame, 0, gap=12)
    settle()
    stream.command(DONE_LATENCY, 12)

    # sram write crossing reset under a frame: the rest of its words and its entry are dropped, so
    # the frame is taken again
    settle()
    send_data(1012, 1, abort=True)
    send_data(1012, 1)

    # two frames back to back while the crossing is down are dropped whole without filling the
    # fifo, and the next frame after it is stored within the 700-cycle bound
    settle()
    stream.command(SRAM_ABORT, 2200)
    send_data(1011, 1, crossing_up=False)
    send_data(1013, 1, crossing_up=False)
    stream.idle(600)
    send_data(1014, 1)
    send_data(1011, 1)

    # counters and phase-cal store before a proc reset
    def counter_list():
        return [counts["bad_fcs"], counts["other"], counts["late"][0], counts["late"][1],
                counts["early"][0], counts["early"][1], counts["duplicate"][0], counts["duplicate"][1],
                counts["stored"][0], counts["stored"][1], counts["pcal"], counts["overflow"]]

    settle()
    stream.command(CHECKPOINT, len(ring_writes))
    stream.idle(4000)
    counters = counter_list()

    # proc reset in mid-frame: the frame is lost with the fifo and ends as an overflow, the table and
    # counters restart, and a frame stored before is stored again
    for name in counts:
        counts[name] = [0, 0] if isinstance(counts[name], list) else 0
    ring.table[:] = -1
    data, _ = data_frame(rng, 1018, 1)
    stream.frame(data, insert=(300, (PROC_RESET << 28) | 20))
    counts["other"] += 1
    counts["overflow"] += 1
    settle()
    send_data(1005, 1)
    send_data(1019, 0)

    # the feeder jumps by more than the window
    set_feed(1200)
    send_data(1201, 0)

    # the time base stops: every frame is early; it starts again and the table starts empty
    set_feed(1200, running=False)
    send_data(1020, 0)
    set_feed(1200)
    send_data(1201, 0)
    settle()

    # writes held back while the feeder passes the frame and comes round to its slot again: the
    # frame is abandoned, and no word of it may land in the slot that the feeder reads
    slots = P.REMOTE_RING_SAMPLES // 256
    stream.command(STALL, 6000)
    send_data(1202, 0, passed=True)
    stream.idle(300)
    stream.command(FEED, 1 << 27 | 1202)
    stream.idle(300)
    stream.command(FEED, 1 << 27 | (1202 + slots))
    stream.idle(8000)
    for passed_frame in range(1200, 1202 + slots):
        for band in (0, 1):
            ring.clear(band, passed_frame)
    feed[0] = 1202 + slots
    settle()

    write_hex(folder / "rx_stream.hex", stream.words + [0xF << 28], 8)
    write_hex(folder / "ring_expected.hex", ring_writes, 24)
    write_hex(folder / "table_expected.hex", table_writes, 10)
    write_hex(folder / "counters_expected.hex", counters + counter_list(), 8)
    store = []
    meta = []
    for entry in (0, 1):
        second, valid, words = pcal_store[entry]
        store += list(words)
        meta.append((1 << 31) | (int(valid) << 30) | second)
    write_hex(folder / "rpcal_expected.hex", store, 8)
    write_hex(folder / "rpcal_meta.hex", meta, 8)
    write_tx(folder, rng, arp_replies)
    print(f"{len(stream.words)} rx byte times, {len(ring_writes)} ring writes, {len(table_writes)} table writes")


def write_tx(folder, rng, arp_replies):
    """Channel words of both bands around a second boundary and the frames they must give."""
    frames = 12
    first_index = P.SAMPLES_PER_SECOND - 256 * 6
    second0 = 20
    samples = 256 * frames
    words = rng.integers(0, 1 << 32, (2, samples), dtype=np.int64)
    valid = np.ones((2, samples), dtype=bool)
    valid[1, 256 * 2 + 17] = False
    valid[0, 256 * 4] = False
    valid[0, 256 * 7 + 255] = False
    missing = 256 * 10 + 100
    stream = []
    for k in range(samples):
        stream.append((int(k == missing) << 66) | (int(valid[1, k]) << 65) | (int(valid[0, k]) << 64)
                      | (int(words[1, k]) << 32) | int(words[0, k]))
    write_hex(folder / "chan_stream.hex", stream, 17)
    bins = rng.integers(-(1 << 31), 1 << 31, (2, 8, 8, 2), dtype=np.int64)
    write_hex(folder / "pcal_bins.hex", bins.reshape(-1) & 0xFFFFFFFF, 8)

    sender = ethernet.Port(own_mac=OWN_MAC, own_ip=OWN_IP, vdif_port=VDIF_PORT, peer_mac=PEER_MAC, peer_ip=PEER_IP)
    expected = []
    for j in range(frames):
        index = first_index + 256 * j
        second = second0 + index // P.SAMPLES_PER_SECOND
        number = (index % P.SAMPLES_PER_SECOND) // 256
        for band in (0, 1):
            part = slice(256 * j, 256 * (j + 1))
            if band == 0 and j == missing // 256:
                continue
            header = vdif.Header(second, number, band, STATION, EPOCH, not bool(valid[band, part].all()))
            expected.append(ethernet.udp_frame(sender, 0, vdif.data_frame(header, words[band, part])))
        if number == P.FRAMES_PER_SECOND - 1:
            record = vdif.pcal_record(second, bins, STATION, EPOCH, False)
            expected.append(ethernet.udp_frame(sender, 0, record))
    lines = []
    for frame in expected:
        lines += [0x100 | frame[0]] + list(frame[1:])
    write_hex(folder / "tx_expected.hex", lines + [0xFFF], 3)
    lines = []
    for frame in arp_replies:
        lines += [0x100 | frame[0]] + list(frame[1:])
    write_hex(folder / "arp_expected.hex", lines + [0xFFF], 3)
    write_hex(folder / "tx_meta.hex", [first_index, second0, samples, len(expected)], 8)


if __name__ == "__main__":
    main(sys.argv[1])
