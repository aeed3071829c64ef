"""Test vector files"""

import os

# Event codes, bits [127:124] of a stimulus word
ROW = 0x1
IDLE = 0x2
CAL = 0x3
CFG = 0x4
REG = 0x5
REQ = 0x6
SYNC = 0x7
RESET = 0x8
PRESET = 0x9
READY = 0xA
END = 0xF

NAMES = {ROW: "ROW", IDLE: "IDLE", CAL: "CAL", CFG: "CFG", REG: "REG", REQ: "REQ",
         SYNC: "SYNC", RESET: "RESET", PRESET: "PRESET", READY: "READY", END: "END"}

# Registers of the REG event
TICK_DIV = 0
AGE_LIMIT = 1

# Status codes
DONE = 0
STALE = 1
EMPTY = 2
OVERWRITTEN = 3
STATUS_NAMES = {DONE: "DONE", STALE: "STALE", EMPTY: "EMPTY", OVERWRITTEN: "OVERWRITTEN"}

# File limits that the testbench sizes its arrays by
MAX_EVENTS = 4096
MAX_BEATS = 2048
MAX_STATUSES = 64
CAL_WORDS = 512


class FormatError(Exception):
    pass


# Element packing

def pack_row(elements):
    """Four (I, Q) pairs to the 96-bit ch_row; element k at [24k+23:24k], I above Q."""
    word = 0
    for k, (i, q) in enumerate(elements):
        word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * k)
    return word


def unpack_row(word):
    elements = []
    for k in range(4):
        field = (word >> (24 * k)) & 0xFFFFFF
        elements.append((_signed(field >> 12, 12), _signed(field & 0xFFF, 12)))
    return elements


def unpack_beat(data):
    """80-bit st_data to four (I, Q) pairs."""
    elements = []
    for k in range(4):
        field = (data >> (20 * k)) & 0xFFFFF
        elements.append((_signed(field >> 10, 10), _signed(field & 0x3FF, 10)))
    return elements


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# Stimulus events

class Event:
    def __init__(self, code, **fields):
        self.code = code
        self.fields = fields

    def __getattr__(self, name):
        try:
            return self.fields[name]
        except KeyError:
            raise AttributeError(name)

    def __repr__(self):
        text = ", ".join(f"{key}={value}" for key, value in self.fields.items() if key != "elements")
        return f"{NAMES[self.code]}({text})"


def row(slot, tone, antenna, elements, request=False):
    return Event(ROW, slot=slot, tone=tone, antenna=antenna, elements=list(elements), request=request)


def idle(cycles):
    return Event(IDLE, cycles=cycles)


def cal(address, word):
    return Event(CAL, address=address, word=word)


def cfg(slot, bw40, upper=False):
    return Event(CFG, slot=slot, bw40=bool(bw40), upper=bool(upper))


def reg(register, value):
    return Event(REG, register=register, value=value)


def req(slot):
    return Event(REQ, slot=slot)


def sync():
    return Event(SYNC)


def reset(cycles):
    return Event(RESET, cycles=cycles)


def preset(cycles):
    return Event(PRESET, cycles=cycles)


def ready(high, low):
    return Event(READY, high=high, low=low)


def encode_event(event):
    code = event.code
    word = code << 124
    if code == ROW:
        word |= (event.slot & 3) << 120
        word |= (event.antenna & 3) << 116
        word |= int(event.request) << 112
        word |= (event.tone & 0x7F) << 104
        word |= pack_row(event.elements)
    elif code in (IDLE,):
        word |= event.cycles & 0xFFFFFFFF
    elif code == CAL:
        word |= (event.address & 0x1FF) << 32 | (event.word & 0xFFFFFFFF)
    elif code == CFG:
        word |= (event.slot & 3) << 32 | int(event.upper) << 1 | int(event.bw40)
    elif code == REG:
        word |= (event.register & 0xF) << 32 | (event.value & 0xFFFF)
    elif code == REQ:
        word |= event.slot & 3
    elif code in (RESET, PRESET):
        word |= event.cycles & 0xFFFF
    elif code == READY:
        word |= (event.high & 0xFFFF) << 16 | (event.low & 0xFFFF)
    elif code not in (SYNC, END):
        raise FormatError(f"unknown event code {code}")
    return word


def decode_event(word):
    code = word >> 124
    if code == ROW:
        return row((word >> 120) & 3, (word >> 104) & 0x7F, (word >> 116) & 3,
                   unpack_row(word & ((1 << 96) - 1)), bool((word >> 112) & 1))
    if code == IDLE:
        return idle(word & 0xFFFFFFFF)
    if code == CAL:
        return cal((word >> 32) & 0x1FF, word & 0xFFFFFFFF)
    if code == CFG:
        return cfg((word >> 32) & 3, word & 1, (word >> 1) & 1)
    if code == REG:
        return reg((word >> 32) & 0xF, word & 0xFFFF)
    if code == REQ:
        return req(word & 3)
    if code == SYNC:
        return sync()
    if code == RESET:
        return reset(word & 0xFFFF)
    if code == PRESET:
        return preset(word & 0xFFFF)
    if code == READY:
        return ready((word >> 16) & 0xFFFF, word & 0xFFFF)
    if code == END:
        return Event(END)
    raise FormatError(f"unknown event code {code:x}")


# Expected beats and statuses

def encode_beat(tone, column, last, data, cut=False):
    return int(cut) << 92 | (column & 3) << 90 | int(last) << 88 | (tone & 0x7F) << 80 | data


def decode_beat(word):
    return {"cut": bool((word >> 92) & 1), "column": (word >> 90) & 3, "last": bool((word >> 88) & 1),
            "tone": (word >> 80) & 0x7F, "data": word & ((1 << 80) - 1)}


def encode_status(slot, code, beats):
    return (slot & 3) << 24 | (code & 3) << 20 | (beats & 0xFFFF)


def decode_status(word):
    return {"slot": (word >> 24) & 3, "code": (word >> 20) & 3, "beats": word & 0xFFFF}


# Files

def write_hex(path, header, words, digits, end_word=None):
    lines = [f"// {header}"]
    lines += [f"{word:0{digits}x}" for word in words]
    if end_word is not None:
        lines.append(f"{end_word:0{digits}x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise FormatError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            try:
                words.append(int(text, 16))
            except ValueError:
                raise FormatError(f"{path}:{number}: not hex: '{text}'")
    return words


def write_case(folder, header, cal_words, events, beats, statuses):
    """Write one case folder: cal.hex, stim.hex, beats.hex, status.hex."""
    if len(cal_words) != CAL_WORDS:
        raise FormatError("calibration table must have 512 words")
    if len(events) + 1 > MAX_EVENTS or len(beats) + 1 > MAX_BEATS or len(statuses) + 1 > MAX_STATUSES:
        raise FormatError(f"{folder}: case too large for the testbench arrays")
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "cal.hex"), header, cal_words, 8)
    write_hex(os.path.join(folder, "stim.hex"), header, [encode_event(e) for e in events], 32, END << 124)
    write_hex(os.path.join(folder, "beats.hex"), header, beats, 24, 1 << 95)
    write_hex(os.path.join(folder, "status.hex"), header, statuses, 8, 1 << 31)


def read_case(folder):
    """Read a case folder back; returns (cal words, events, beat words, status words)."""
    cal_words = read_hex(os.path.join(folder, "cal.hex"), 8)
    if len(cal_words) != CAL_WORDS:
        raise FormatError(f"{folder}/cal.hex: {len(cal_words)} words, expected 512")
    events = [decode_event(w) for w in _until_end(read_hex(os.path.join(folder, "stim.hex"), 32), 127, folder)]
    beats = _until_end(read_hex(os.path.join(folder, "beats.hex"), 24), 95, folder)
    statuses = _until_end(read_hex(os.path.join(folder, "status.hex"), 8), 31, folder)
    return cal_words, events, beats, statuses


def _until_end(words, bit, folder):
    for index, word in enumerate(words):
        if bit == 127 and word >> 124 == END or bit != 127 and word >> bit & 1:
            if index != len(words) - 1:
                raise FormatError(f"{folder}: words after the end marker")
            return words[:index]
    raise FormatError(f"{folder}: no end marker")
