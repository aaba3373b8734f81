import numpy as np

LOCAL_TAG_BITS = 6
REMOTE_TAG_BITS = 7
FRAME_SAMPLES = 256
FRAME_WORDS = 128
ENTRY_FRAME_MASK = (1 << 31) - 1
ENTRY_PRESENT = 1 << 31
WORD_MASK = (1 << 32) - 1


def pack_word(low, high, valid_bits, tag, valid_width):
    """72-bit ring word as a Python int."""
    return (tag << (64 + valid_width)) | (valid_bits << 64) | (high << 32) | low


class LocalRing:
    """Local ring words at addresses 0 to LOCAL_RING_WORDS - 1, indexed by u."""

    def __init__(self, params):
        self.length = params.LOCAL_RING_WORDS
        self.data = np.zeros((self.length, 2), dtype=np.uint32)
        self.valid = np.zeros((self.length, 2), dtype=bool)
        self.tag = np.zeros(self.length, dtype=np.int64)
        self.hole = -1
        self.writes = 0
        self.lost_writes = 0

    def load(self, words):
        """Fill the ring with 72-bit words from an earlier run or power-up."""
        for address, word in enumerate(words[:self.length]):
            self.data[address, 0] = word & WORD_MASK
            self.data[address, 1] = (word >> 32) & WORD_MASK
            self.valid[address, 0] = (word >> 64) & 1
            self.valid[address, 1] = (word >> 65) & 1
            self.tag[address] = (word >> 66) & 0x3F

    def word(self, address):
        return pack_word(int(self.data[address, 0]), int(self.data[address, 1]),
                         int(self.valid[address, 0]) | int(self.valid[address, 1]) << 1,
                         int(self.tag[address]), 2)

    def tag_of(self, u):
        return (np.asarray(u) // self.length) % (1 << LOCAL_TAG_BITS)

    def write(self, u0, words, band_valid, written=None):
        """Write sample times u0 .. u0 + n - 1.

        words and band_valid are (n, 2). written masks the writes that reach
        the SRAM; the others leave the old word in place.
        """
        count = len(words)
        u = np.arange(u0, u0 + count, dtype=np.int64)
        if written is None:
            written = np.ones(count, dtype=bool)
        lost = u[~written]
        if len(lost):
            self.lost_writes += len(lost)
            first_pass = lost[lost < self.length]
            if len(first_pass):
                self.hole = max(self.hole, int(first_pass.max()))
        u = u[written]
        address = u % self.length
        self.data[address] = np.asarray(words, dtype=np.uint32)[written]
        self.valid[address] = np.asarray(band_valid, dtype=bool)[written]
        self.tag[address] = self.tag_of(u)
        self.writes += len(u)

    def mark_outage(self, u_last):
        """The SRAM crossing went down while index u_last was the newest write."""
        if 0 <= u_last < self.length:
            self.hole = max(self.hole, int(u_last))

    def outage_holes(self, write_cycles, outages):
        """Steps of local_hole as (cycle, value) for SRAM crossing outages [a, b).

        write_cycles[u] is the cycle in which index u is issued. An outage that begins
        while the newest issued index is in the first pass sets the hole, from its first
        cycle, to the newest index issued up to its last cycle, at most length - 1.
        """
        write_cycles = np.asarray(write_cycles, dtype=np.int64)
        steps = []
        for a, b in sorted(outages):
            newest = int(np.searchsorted(write_cycles, a, side="right")) - 1
            if newest < self.length:
                last = int(np.searchsorted(write_cycles, b, side="right")) - 1
                steps.append((a, min(last, self.length - 1)))
        return steps

    @staticmethod
    def hole_seen(read_cycles, steps):
        """local_hole as reads issued in read_cycles see it."""
        read_cycles = np.asarray(read_cycles, dtype=np.int64)
        hole = np.full(read_cycles.shape, -1, dtype=np.int64)
        for a, value in steps:
            hole[read_cycles >= a] = np.maximum(hole[read_cycles >= a], value)
        return hole

    def read(self, u, served=None, hole=None):
        """Words at indices u (array). Returns (words (n, 2), good (n, 2)).

        hole, when given, is local_hole as each read sees it, in place of the ring's own.
        """
        u = np.asarray(u, dtype=np.int64)
        address = u % self.length
        words = self.data[address].copy()
        good = self.valid[address] & (self.tag[address] == self.tag_of(u))[:, None]
        good &= ((u >= 0) & (u > (self.hole if hole is None else np.asarray(hole))))[:, None]
        if served is not None:
            good &= np.asarray(served, dtype=bool)[:, None]
        words[~good] = 0
        return words, good

    def lost(self, u, served=None, hole=None):
        """Band samples at indices u that a read finds with a matching tag and a clear valid bit, (n, 2)."""
        u = np.asarray(u, dtype=np.int64)
        address = u % self.length
        hole = self.hole if hole is None else np.asarray(hole)
        found = (self.tag[address] == self.tag_of(u)) & (u >= 0) & (u > hole)
        if served is not None:
            found &= np.asarray(served, dtype=bool)
        return ~self.valid[address] & found[:, None]


class RemoteRing:
    """Remote ring of both bands with its frame table and receive counters."""

    def __init__(self, params):
        self.samples = params.REMOTE_RING_SAMPLES
        self.base = params.LOCAL_RING_WORDS
        self.slots = self.samples // FRAME_SAMPLES
        half = self.samples // 2
        self.data = np.zeros((2, half, 2), dtype=np.uint32)
        self.valid = np.zeros((2, half), dtype=bool)
        self.tag = np.zeros((2, half), dtype=np.int64)
        self.table = np.full((2, self.slots), -1, dtype=np.int64)
        self.use_table = True
        self.counts = {name: [0, 0] for name in ("stored", "late", "early", "duplicate", "dropped", "cut", "lost")}

    def load(self, words):
        """Fill both bands' words (2 x REMOTE_RING_SAMPLES / 2 words, band 0 first)."""
        half = self.samples // 2
        for index, word in enumerate(words[:2 * half]):
            band, address = divmod(index, half)
            self.data[band, address, 0] = word & WORD_MASK
            self.data[band, address, 1] = (word >> 32) & WORD_MASK
            self.valid[band, address] = (word >> 64) & 1
            self.tag[band, address] = (word >> 65) & 0x7F

    def word(self, band, address):
        return pack_word(int(self.data[band, address, 0]), int(self.data[band, address, 1]),
                         int(self.valid[band, address]), int(self.tag[band, address]), 1)

    def sram_address(self, band, t):
        return self.base + band * (self.samples // 2) + (t % self.samples) // 2

    def slot(self, frame):
        return frame % self.slots

    def window(self, frame, feed_frame):
        if feed_frame is None:
            return "early"
        d = (frame - feed_frame) % (1 << 31)
        if d == 0 or d >= 1 << 30:
            return "late"
        if d >= self.slots:
            return "early"
        return "in"

    def receive(self, band, frame, words, invalid, feed_frame, crossing_up=True, cut_after=None):
        """One thread 0 or 1 frame from the receive path.

        The frame is checked against the window and the table. A frame that
        passes is dropped whole when the SRAM crossing is down at its decision.
        Otherwise it writes its 128 words, then its table entry. cut_after is the
        number of words written before the crossing went down under the frame,
        which then gets no entry.
        """
        decision = self.window(frame, feed_frame)
        if decision == "in" and self.table[band, self.slot(frame)] == frame & ENTRY_FRAME_MASK:
            decision = "duplicate"
        if decision == "in" and not crossing_up:
            decision = "dropped"
        if decision != "in":
            self.counts[decision][band] += 1
            return decision

        t = FRAME_SAMPLES * frame
        count = FRAME_WORDS if cut_after is None else cut_after
        address = (t % self.samples) // 2 + np.arange(count)
        pairs = np.asarray(words, dtype=np.uint32).reshape(FRAME_WORDS, 2)[:count]
        self.data[band, address] = pairs
        self.valid[band, address] = not invalid
        self.tag[band, address] = (t // self.samples) % (1 << REMOTE_TAG_BITS)
        if cut_after is not None:
            self.counts["cut"][band] += 1
            return "cut"
        self.table[band, self.slot(frame)] = frame & ENTRY_FRAME_MASK
        self.counts["stored"][band] += 1
        return "stored"

    def check(self, band, frame):
        """Frame-table check of the feeder when it reaches frame."""
        present = self.table[band, self.slot(frame)] == frame & ENTRY_FRAME_MASK
        if not present:
            self.counts["lost"][band] += 1
        return bool(present) or not self.use_table

    def read(self, band, frame, accepted, served=None):
        """The 256 channel words of frame with their good flags, zero where lost."""
        t = FRAME_SAMPLES * frame + np.arange(FRAME_SAMPLES)
        address = (t % self.samples) // 2
        words = self.data[band, address, t % 2].copy()
        good = self.valid[band, address] & (self.tag[band, address] == (t // self.samples) % (1 << REMOTE_TAG_BITS))
        good &= accepted
        if served is not None:
            good &= np.asarray(served, dtype=bool)
        words[~good] = 0
        return words, good

    def clear(self, band, frame):
        self.table[band, self.slot(frame)] = -1

    def table_entry(self, band, slot):
        entry = int(self.table[band, slot])
        return 0 if entry < 0 else ENTRY_PRESENT | entry
