from .pfb import POINTS

CHANNELS = 16
WORDS = POINTS // 32
SLOTS = 4
GENERATION_MASK = 0xFFFF
PENDING_BIT = 1 << 16
CLEAR = (0,) * CHANNELS


def bits_from_bins(bins):
    """Mask of 16 ints from {channel: bins}, where bins is a list of natural bins or "all"."""
    out = [0] * CHANNELS
    for channel, selected in bins.items():
        channel = int(channel)
        if not 0 <= channel < CHANNELS:
            raise ValueError(f"mask channel {channel} outside 0 to 15")
        if selected == "all":
            out[channel] = (1 << POINTS) - 1
            continue
        for k in selected:
            if not 0 <= int(k) < POINTS:
                raise ValueError(f"mask bin {k} outside 0 to 127")
            out[channel] |= 1 << int(k)
    return tuple(out)


def word_of(bits, channel, word):
    """mask_load word 4 channel + word of a mask."""
    return (bits[channel] >> (32 * word)) & 0xFFFFFFFF


class MaskStore:
    """The four mask slots of one unit and the roles they hold."""

    def __init__(self):
        self.slots = [list(CLEAR) for _ in range(SLOTS)]
        self.load = 0
        self.pending = None
        self.active = 1
        self.finished = 2
        self.active_generation = 0
        self.pending_generation = None
        self.finished_generation = 0

    # host writes

    def write(self, channel, word, value):
        if not 0 <= channel < CHANNELS or not 0 <= word < WORDS:
            raise ValueError(f"mask_load channel {channel} word {word}")
        shift = 32 * word
        slot = self.slots[self.load]
        slot[channel] = (slot[channel] & ~(0xFFFFFFFF << shift)) | ((int(value) & 0xFFFFFFFF) << shift)

    def load_bits(self, bits):
        """The 64 mask_load writes of a whole mask, in word order."""
        for channel in range(CHANNELS):
            for word in range(WORDS):
                self.write(channel, word, word_of(bits, channel, word))

    def commit(self, generation):
        # a replaced commit hands its own slot back as the load slot, so it can never be applied
        if self.pending is not None:
            freed = self.pending
        else:
            freed = self._spare()
        self.pending = self.load
        self.pending_generation = int(generation) & GENERATION_MASK
        self.load = freed

    def _spare(self):
        used = {self.load, self.active, self.finished}
        return min(slot for slot in range(SLOTS) if slot not in used)

    # period boundary and reset

    def open_period(self):
        self.finished = self.active
        self.finished_generation = self.active_generation
        if self.pending is not None:
            self.active = self.pending
            self.active_generation = self.pending_generation
            self.pending = None
            self.pending_generation = None

    def proc_reset(self):
        self.pending = None
        self.pending_generation = None

    # reads

    @property
    def active_bits(self):
        return tuple(self.slots[self.active])

    @property
    def finished_bits(self):
        return tuple(self.slots[self.finished])

    @property
    def pending_bits(self):
        return None if self.pending is None else tuple(self.slots[self.pending])

    @property
    def load_slot_bits(self):
        return tuple(self.slots[self.load])

    def band_bits(self, band, which="active"):
        bits = {"active": self.active_bits, "finished": self.finished_bits, "load": self.load_slot_bits,
                "pending": self.pending_bits}[which]
        if bits is None:
            return None
        return tuple(bits[8 * band:8 * band + 8])

    def mask_active_register(self):
        return self.active_generation

    def mask_pending_register(self):
        if self.pending is None:
            return 0
        return PENDING_BIT | self.pending_generation


class MaskHost:
    """Mask commands and proc resets of one unit in cycle order, applied to its MaskStore.

    An action at cycle c is executed before every deciding cycle after c, so a commit executed in
    the deciding cycle itself waits for the next opening.
    """

    def __init__(self, store=None):
        self.store = store if store is not None else MaskStore()
        self.actions = []
        self.deciding = []
        self.done = 0

    def command(self, cycle, bits, generation=None):
        """The 64 mask_load writes of bits and, unless generation is None, a mask_commit."""
        self.actions.append((cycle, len(self.actions), "load", bits))
        if generation is not None:
            self.actions.append((cycle, len(self.actions), "commit", generation))
        self.actions.sort(key=lambda action: action[:2])

    def reset(self, cycle):
        self.actions.append((cycle, len(self.actions), "reset", None))
        self.actions.sort(key=lambda action: action[:2])

    def advance(self, cycle):
        """Executes every action before cycle."""
        while self.done < len(self.actions) and self.actions[self.done][0] < cycle:
            _, _, kind, value = self.actions[self.done]
            if kind == "load":
                self.store.load_bits(value)
            elif kind == "commit":
                self.store.commit(value)
            else:
                self.store.proc_reset()
            self.done += 1

    def open_period(self, cycle):
        """Deciding cycle of an opening spectrum. Returns the finished generation and bits."""
        self.advance(cycle)
        self.store.open_period()
        self.deciding.append(cycle)
        return self.store.finished_generation, self.store.finished_bits
