from ddor_model.mask import MaskStore

ALL = (1 << 128) - 1


def mask_of(channel, value):
    bits = [0] * 16
    bits[channel] = value
    return tuple(bits)


def load(store, bits):
    for channel in range(16):
        for word in range(4):
            store.write(channel, word, bits[channel] >> (32 * word))


def test_roles_at_configuration():
    store = MaskStore()
    assert (store.load, store.active, store.finished, store.pending) == (0, 1, 2, None)


def test_commit_takes_the_lowest_slot_without_a_role():
    store = MaskStore()
    load(store, mask_of(0, 1))
    store.commit(1)
    assert (store.pending, store.load) == (0, 3)

    # the opening puts slot 1 in force and finished alike, so slots 1 and 2 are free after it
    store.open_period()
    assert (store.active, store.finished) == (0, 1)
    load(store, mask_of(1, 2))
    store.commit(2)
    store.open_period()
    assert (store.active, store.finished, store.load) == (3, 0, 2)
    store.open_period()
    assert (store.active, store.finished) == (3, 3)
    load(store, mask_of(2, 4))
    store.commit(3)
    assert (store.pending, store.load) == (2, 0)
    assert store.load_slot_bits == mask_of(0, 1)


def test_replaced_commit_hands_its_slot_back():
    store = MaskStore()
    load(store, mask_of(4, ALL))
    store.commit(10)
    load(store, mask_of(5, 7))
    store.commit(11)
    assert store.load_slot_bits == mask_of(4, ALL)
    assert store.mask_pending_register() == 1 << 16 | 11
    store.open_period()
    assert (store.active_generation, store.active_bits) == (11, mask_of(5, 7))
    assert store.band_bits(0, "finished") == (0,) * 8


def test_proc_reset_frees_the_pending_slot():
    store = MaskStore()
    load(store, mask_of(8, 3))
    store.commit(20)
    store.proc_reset()
    assert store.mask_pending_register() == 0 and store.load == 3
    load(store, mask_of(9, 5))
    store.commit(21)
    assert (store.pending, store.load) == (3, 0)
    store.open_period()
    assert store.band_bits(1) == (0, 5, 0, 0, 0, 0, 0, 0) and store.mask_active_register() == 21
