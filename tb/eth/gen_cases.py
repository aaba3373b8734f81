"""Stimulus and expected results of the port 1 testbench, from the model."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "vdif"))

from ddor_model import ethernet  # noqa: E402
from gen_cases import (CLOCK_STOP, ERROR, PROC_RESET, RX_RESET, TX_RESET, Stream, frame_with,  # noqa: E402
                       write_hex)

OWN_MAC = 0x02_00_00_00_00_11
OWN_IP = 0x0A_00_01_01
CTRL_PORT = 0x4000
HOST_MAC = 0x02_00_00_00_00_99
HOST_IP = 0x0A_00_01_63
HOST_PORT = 0x5123
STATUS_DOWN = 0x0
MAX_PAYLOAD = 1472


def datagram(source_mac, source_ip, source_port, destination_mac, destination_ip, destination_port,
             identification, payload):
    source = ethernet.Port(own_mac=source_mac, own_ip=source_ip, vdif_port=0,
                           peer_mac=destination_mac, peer_ip=destination_ip)
    payload = bytes(payload)
    udp = (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + bytes(2))
    body = (ethernet.mac_bytes(destination_mac) + ethernet.mac_bytes(source_mac) + (0x0800).to_bytes(2, "big")
            + ethernet.ipv4_header(source, identification, 8 + len(payload)) + udp + payload)
    if len(body) < 60:
        body += bytes(60 - len(body))
    return frame_with(body)


def main(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)
    receiver = ethernet.Port(own_mac=OWN_MAC, own_ip=OWN_IP, vdif_port=CTRL_PORT)
    stream = Stream()
    delivered = []
    sources = []
    arp_replies = []
    counts = dict(bad_fcs=0, oversize=0, overflow=0, link=0, address=0, format=0, delivered=0)

    def payload(length):
        return rng.integers(0, 256, length, dtype=np.int64).astype(np.uint8).tobytes()

    def send(length, gap=200, **kwargs):
        data = payload(length)
        mac = kwargs.get("source_mac", HOST_MAC)
        ip = kwargs.get("source_ip", HOST_IP)
        port = kwargs.get("source_port", HOST_PORT)
        frame = datagram(mac, ip, port, kwargs.get("destination_mac", OWN_MAC),
                         kwargs.get("destination_ip", OWN_IP), kwargs.get("destination_port", CTRL_PORT), 7, data)
        stream.frame(frame, gap=gap)
        return data, (mac << 48) | (ip << 16) | port

    def expect(data, source):
        for index, byte in enumerate(data):
            delivered.append((int(index == 0) << 9) | (int(index == len(data) - 1) << 8) | byte)
        sources.append(source)
        counts["delivered"] += 1

    stream.idle(300)

    # datagrams of every length class, a line-rate burst
    for length in (1, 2, 3, 4, 5, 17, 18, 100, 555, MAX_PAYLOAD):
        expect(*send(length))
    for _ in range(8):
        expect(*send(200, gap=12))
    stream.idle(3000)

    # rejects
    send(50, destination_port=CTRL_PORT + 1)
    send(50, destination_ip=OWN_IP + 1)
    send(50, destination_mac=OWN_MAC + 1)
    counts["address"] += 3
    good = bytearray(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(80)))
    good[60] ^= 0x10
    stream.frame(good, gap=200)
    counts["bad_fcs"] += 1
    stream.frame(frame_with(bytes(30)), gap=200)
    counts["bad_fcs"] += 1
    stream.frame(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(60)), error_at=40, gap=200)
    counts["bad_fcs"] += 1
    stream.frame(frame_with(bytes(1530)), gap=200)
    counts["oversize"] += 1
    long_udp = bytearray(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(40))[:-4])
    long_udp[38:40] = (200).to_bytes(2, "big")
    stream.frame(frame_with(long_udp), gap=200)
    counts["format"] += 1
    ihl = bytearray(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(40))[:-4])
    ihl[14] = 0x46
    stream.frame(frame_with(ihl), gap=200)
    counts["format"] += 1
    expect(*send(33))

    # preambles: none but the delimiter, a corrupt one, and a carrier with no delimiter
    data, source = payload(30), None
    frame = datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, data)
    stream.frame(frame, preamble=[0xD5], gap=200)
    expect(data, (HOST_MAC << 48) | (HOST_IP << 16) | HOST_PORT)
    stream.frame(frame, preamble=[0x55, 0x55, 0x5A, 0xD5], gap=200)
    stream.frame(b"", preamble=[0x55] * 6, gap=200)

    # arp
    request = ethernet.arp_request(HOST_MAC, HOST_IP, OWN_IP)
    stream.frame(request, gap=300)
    arp_replies.append(ethernet.arp_reply(request, receiver))

    # link down: frames are dropped and counted, link up again
    stream.idle(100, status=STATUS_DOWN)
    stream.frame(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(60)), gap=0)
    stream.idle(2000, status=STATUS_DOWN)
    counts["link"] += 1
    stream.idle(100)
    expect(*send(21))

    # receive reset in mid-frame, then a frame starting in the first cycle after it
    stream.idle(1500)
    stream.frame(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(500)),
                 cut=(200, (RX_RESET << 28) | 16), gap=0)
    expect(*send(44))

    # clock stop in mid-frame
    stream.idle(1500)
    stream.frame(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(500)),
                 cut=(300, (CLOCK_STOP << 28) | 400), gap=12)
    expect(*send(45))

    # transmit reset while receiving
    stream.idle(1500)
    stream.command(TX_RESET, 30)
    expect(*send(46))

    # proc reset in mid-frame: counters restart, the cut frame ends as an overflow
    stream.idle(1500)
    counts = dict.fromkeys(counts, 0)
    stream.frame(datagram(HOST_MAC, HOST_IP, HOST_PORT, OWN_MAC, OWN_IP, CTRL_PORT, 1, payload(300)),
                 insert=(100, (PROC_RESET << 28) | 20), gap=12)
    counts["overflow"] += 1
    stream.idle(2000)
    expect(*send(47))
    stream.idle(3000)

    # datagrams without payload deliver nothing and count nowhere, also back to back with short ones
    for length in (1, 3, 200):
        send(0, gap=12)
        expect(*send(length, gap=12))
    stream.idle(3000)

    write_hex(folder / "rx_stream.hex", stream.words + [0xF << 28], 8)
    write_hex(folder / "rx_expected.hex", delivered, 3)
    write_hex(folder / "rx_sources.hex", sources, 24)
    counters = [counts["bad_fcs"], counts["oversize"], counts["overflow"], counts["link"], counts["address"],
                counts["format"], counts["delivered"]]
    write_hex(folder / "counters_expected.hex", counters, 8)

    # transmit: datagrams from the control path and the frames they give
    lengths = [1, 2, 3, 4, 5, 18, 19, 64, 700, MAX_PAYLOAD, MAX_PAYLOAD + 30, 9]
    bytes_out = []
    meta = []
    expected = []
    for number, length in enumerate(lengths):
        data = payload(length)
        port = HOST_PORT + number
        for index, byte in enumerate(data):
            bytes_out.append((int(index == len(data) - 1) << 8) | byte)
        meta.append((HOST_MAC << 48) | (HOST_IP << 16) | port)
        expected.append(datagram(OWN_MAC, OWN_IP, CTRL_PORT, HOST_MAC, HOST_IP, port, number, data[:MAX_PAYLOAD]))
    write_hex(folder / "tx_bytes.hex", bytes_out, 3)
    write_hex(folder / "tx_destinations.hex", meta, 24)
    lines = []
    for frame in expected:
        lines += [0x100 | frame[0]] + list(frame[1:]) + [0x200]
    write_hex(folder / "tx_expected.hex", lines + [0xFFF], 3)
    lines = []
    for frame in arp_replies:
        lines += [0x100 | frame[0]] + list(frame[1:])
    write_hex(folder / "arp_expected.hex", lines + [0xFFF], 3)
    write_hex(folder / "meta.hex", [len(lengths), len(expected), len(sources)], 8)
    print(f"{len(stream.words)} rx byte times, {len(sources)} datagrams delivered, {len(expected)} sent")


if __name__ == "__main__":
    main(sys.argv[1])
