# Channel to slot permutation

from .constants import SLOTS

IDENTITY = tuple(range(SLOTS))


def permute(bins, table):
    """Slot i of the frame carries bin table[i]."""
    return [bins[table[i]] for i in range(SLOTS)]


def pack_table(table):
    word = 0
    for i, channel in enumerate(table):
        word |= (channel & 15) << (4 * i)
    return word


def unpack_table(word):
    return tuple((word >> (4 * i)) & 15 for i in range(SLOTS))


def is_one_to_one(table):
    return sorted(table) == list(range(SLOTS))


def inverse(table):
    slots = [None] * SLOTS
    for slot, channel in enumerate(table):
        slots[channel] = slot
    return slots


def lane_position(slot):
    """Slot 4 L + s sits on lane L in cycle s of the frame."""
    return slot // 4, slot % 4
