# Grant, report and record words

from collections import namedtuple

from .arithmetic import to_unsigned

Grant = namedtuple("Grant", "channel onu start length")
Report = namedtuple("Report", "channel onu status frame freq peak")
Record = namedtuple("Record", "freq phase gain timing")

LATE_BIT = 63


def pack_grant(channel, onu, start, length):
    return ((channel & 0xF)
            | (onu & 0xFF) << 4
            | (start & 0xFFFFFFFF) << 12
            | (length & 0xFFFF) << 44)


def unpack_grant(word):
    return Grant(word & 0xF, (word >> 4) & 0xFF, (word >> 12) & 0xFFFFFFFF, (word >> 44) & 0xFFFF)


def pack_report(channel, onu, status, frame, freq=0, peak=0):
    return ((channel & 0xF)
            | (onu & 0xFF) << 4
            | (status & 0x3) << 12
            | (frame & 0xFFFFFF) << 14
            | to_unsigned(freq, 16) << 38
            | (peak & 0x1FF) << 54)


def unpack_report(word):
    freq = (word >> 38) & 0xFFFF
    if freq >> 15:
        freq -= 1 << 16
    return Report(word & 0xF, (word >> 4) & 0xFF, (word >> 12) & 0x3, (word >> 14) & 0xFFFFFF, freq,
                  (word >> 54) & 0x1FF)


def pack_record(freq, phase, gain, timing):
    return (to_unsigned(freq, 24)
            | (phase & 0xFFFFFF) << 24
            | (gain & 0xFFF) << 48
            | (timing & 0xFFFFFFFF) << 64)


def unpack_record(word):
    freq = word & 0xFFFFFF
    if freq >> 23:
        freq -= 1 << 24
    return Record(freq, (word >> 24) & 0xFFFFFF, (word >> 48) & 0xFFF, (word >> 64) & 0xFFFFFFFF)
