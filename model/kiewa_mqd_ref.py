#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kiewa_mqd_ref.py  Transaction-level reference model of Kiewa-MQD
# ----------------------------------------------------------------------------

MASS_QUOTE = 0x51
SERIES = 2048
CLASSES = 256
SESSIONS = 256
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

DISP_ACCEPTED = 0
DISP_GAP = 1
DISP_DUPLICATE = 2
DISP_CLOSED = 3
DISP_MALFORMED = 4

ST_ACCEPTED = 0
ST_DISABLED = 1
ST_BAND = 2
ST_SIZE = 3
ST_RANGE = 4
ST_CROSSED = 5
ST_NO_QUOTE = 6
ST_UNCORRECTABLE = 7

# Counter indices
CNT_MSG_ACCEPTED = 0
CNT_MSG_GAP = 1
CNT_MSG_DUPLICATE = 2
CNT_MSG_CLOSED = 3
CNT_MSG_MALFORMED = 4
CNT_ENTRY_ACCEPTED = 5
CNT_ENTRY_REJECTED = 6
CNT_ENTRY_SERIES = 7
CNT_SINGLE_ERROR = 8
CNT_DOUBLE_ERROR = 9
CNT_RESEND = 10
CNT_CONFLICT = 11
COUNTERS = 12

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_LANES = 0x0008
REG_COUNT = 0x0100
REG_LIMIT = 0x1000
REG_SEQ = 0x2000
ID_VALUE = 0x4B4D5144

RESP_OKAY = 0
RESP_ERROR = 1

WIDTH_BYTES = (1, 2, 4)


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def limits_row(tick, band, max_size, enable):
    return (tick & 0xFFFF) | (band & 0xFFFF) << 16 | (max_size & 0xFFFFFF) << 32 | (1 << 63 if enable else 0)


def split_row(row):
    return {
        "tick": row & 0xFFFF,
        "band": (row >> 16) & 0xFFFF,
        "max_size": (row >> 32) & 0xFFFFFF,
        "enable": (row >> 63) & 1,
    }


def descriptor_word(session, mtype, count, seq, disposition, expected):
    word = session & 0xFF
    word |= (mtype & 0xFF) << 8
    word |= (count & 0xFFFF) << 16
    word |= (seq & MASK64) << 32
    word |= (disposition & 7) << 96
    word |= (expected & MASK64) << 128
    return word


def expanded_entry(record, series, last, status):
    bid, ask, bid_size, ask_size, _quoted = record
    word = bid & MASK32
    word |= (ask & MASK32) << 32
    word |= (bid_size & 0xFFFFFF) << 64
    word |= (ask_size & 0xFFFFFF) << 88
    word |= (series & 0x7FF) << 112
    word |= (1 if last else 0) << 123
    word |= (status & 7) << 124
    word |= 1 << 127
    return word


def decode_expanded(word):
    return {
        "bid": signed(word, 32),
        "ask": signed(word >> 32, 32),
        "bid_size": (word >> 64) & 0xFFFFFF,
        "ask_size": (word >> 88) & 0xFFFFFF,
        "series": (word >> 112) & 0x7FF,
        "last": (word >> 123) & 1,
        "status": (word >> 124) & 7,
        "valid": (word >> 127) & 1,
    }


NO_QUOTE = (0, 0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Entry encoding
# ----------------------------------------------------------------------------

class Entry:
    """One quote entry as the session layer packs it."""

    def __init__(self, series, bid, ask, bid_size, ask_size, opening=False,
                 delta_code=0, size_code=0, format_byte=None):
        self.series = series
        self.bid = bid
        self.ask = ask
        self.bid_size = bid_size
        self.ask_size = ask_size
        self.opening = opening
        self.delta_code = delta_code
        self.size_code = size_code
        self.format_byte = format_byte

    def format(self):
        if self.format_byte is not None:
            return self.format_byte
        return self.delta_code | self.size_code << 2 | (0x10 if self.opening else 0)

    def length(self):
        delta = WIDTH_BYTES[self.delta_code]
        size = WIDTH_BYTES[self.size_code]
        return 4 + 2 * delta + 2 * size

    def to_bytes(self):
        delta = WIDTH_BYTES[self.delta_code]
        size = WIDTH_BYTES[self.size_code]
        if self.format_byte is None:
            for value in (self.bid, self.ask):
                if not -(1 << (8 * delta - 1)) <= value < (1 << (8 * delta - 1)):
                    raise ValueError("price field %d does not fit %d bytes" % (value, delta))
            for value in (self.bid_size, self.ask_size):
                if not 0 <= value < (1 << (8 * size)):
                    raise ValueError("size field %d does not fit %d bytes" % (value, size))
        out = bytes([self.format()])
        out += (self.series & 0xFFFFFF).to_bytes(3, "little")
        out += (self.bid & ((1 << 8 * delta) - 1)).to_bytes(delta, "little")
        out += (self.ask & ((1 << 8 * delta) - 1)).to_bytes(delta, "little")
        out += (self.bid_size & ((1 << 8 * size) - 1)).to_bytes(size, "little")
        out += (self.ask_size & ((1 << 8 * size) - 1)).to_bytes(size, "little")
        return out


def header_bytes(session, count, seq, mtype=MASS_QUOTE, reserved=0):
    out = bytes([mtype & 0xFF, session & 0xFF])
    out += (count & 0xFFFF).to_bytes(2, "little")
    out += (reserved & MASK32).to_bytes(4, "little")
    out += (seq & MASK64).to_bytes(8, "little")
    return out


def keep_count(tkeep):
    """Leading ones of tkeep; None when the ones are not contiguous."""
    count = 0
    while count < 16 and (tkeep >> count) & 1:
        count += 1
    if tkeep >> count:
        return None
    return count


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class UnknownState(Exception):
    """Raised when an outcome would depend on a state that is not determined."""


class KiewaMqd:
    """Kiewa-MQD at the transaction level.

    Words are fed in the order in which the ports accept them. Each call of
    word() returns the output items and resend requests that the word causes,
    in output order. AHB accesses act between words.
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.staged_limit = 0
        self.staged_seq = 0
        self.reset_core()

    # Resets
    def reset_core(self):
        self.limits = [0] * CLASSES
        self.table = [0] * SESSIONS
        self.store = [NO_QUOTE] * SERIES
        self.counters = [0] * COUNTERS
        self.slack_low = [0] * COUNTERS
        self.slack_high = [0] * COUNTERS
        self.sweeping = False
        self.hunting = True
        self.stray = False
        self.message = None
        self.row_window = {}
        self.table_window = {}

    def reset_hclk(self):
        self.staged_limit = 0
        self.staged_seq = 0

    # Counters
    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & MASK32

    # AHB slave
    def ahb(self, write, address, data=0, size=2):
        """Returns (response, read data) of one access."""
        address &= 0xFFFF
        if size != 2 or address & 3:
            return RESP_ERROR, 0
        if address == REG_ID:
            return RESP_OKAY, ID_VALUE
        if address == REG_STATUS:
            return RESP_OKAY, 0 if self.sweeping else 1
        if address == REG_LANES:
            return RESP_OKAY, self.lanes
        core = None
        if REG_COUNT <= address < REG_COUNT + 4 * COUNTERS:
            core = "count"
        elif REG_LIMIT <= address < REG_LIMIT + 8 * CLASSES:
            core = "limit"
        elif REG_SEQ <= address < REG_SEQ + 8 * SESSIONS:
            core = "seq"
        if core is None:
            return RESP_ERROR, 0
        high = (address >> 2) & 1
        if core == "limit" and write and not high:
            # LO words stage on the hclk side
            self.staged_limit = data & MASK32
            return RESP_OKAY, 0
        if core == "seq" and write and not high:
            self.staged_seq = data & MASK32
            return RESP_OKAY, 0
        if self.sweeping:
            return RESP_ERROR, 0
        if core == "count":
            if write:
                return RESP_OKAY, 0
            return RESP_OKAY, self.counters[(address - REG_COUNT) >> 2]
        if core == "limit":
            index = (address - REG_LIMIT) >> 3
            if write:
                self.limits[index] = (data & MASK32) << 32 | self.staged_limit
                return RESP_OKAY, 0
            return RESP_OKAY, (self.limits[index] >> (32 * high)) & MASK32
        index = (address - REG_SEQ) >> 3
        if write:
            self.table[index] = (data & MASK32) << 32 | self.staged_seq
            return RESP_OKAY, 0
        return RESP_OKAY, (self.table[index] >> (32 * high)) & MASK32

    # Sequence tracker
    def decide(self, session, seq):
        expected = self.table[session]
        if expected is None:
            raise UnknownState("header of session %d with an undetermined number" % session)
        if expected == 0:
            return DISP_CLOSED, expected
        if seq == expected:
            following = expected + 1 if expected != MASK64 else 1
            self.table[session] = following
            return DISP_ACCEPTED, expected
        if seq > expected:
            return DISP_GAP, expected
        return DISP_DUPLICATE, expected

    # Expansion and validation
    def evaluate(self, entry_fields, row, record):
        """Status and written-back record of one entry against a row and base."""
        opening, series, bid, ask, bid_size, ask_size = entry_fields
        limits = split_row(row)
        tick = limits["tick"]
        if record is None:
            # Base not determined: only an accepted opening entry is safe.
            base = None
        else:
            base = record
        if not limits["enable"]:
            return ST_DISABLED, base
        if not opening:
            if base is None:
                raise UnknownState("delta entry on series %d with an undetermined base" % series)
            if not base[4]:
                return ST_NO_QUOTE, base
            band = limits["band"]
            if abs(bid) > band or abs(ask) > band:
                return ST_BAND, base
        if bid_size > limits["max_size"] or ask_size > limits["max_size"]:
            return ST_SIZE, base
        if opening:
            new_bid = bid * tick
            new_ask = ask * tick
        else:
            new_bid = base[0] + bid * tick
            new_ask = base[1] + ask * tick
        top = (1 << 31) - 1
        if not (1 <= new_bid <= top and 1 <= new_ask <= top):
            return ST_RANGE, base
        if new_bid >= new_ask:
            return ST_CROSSED, base
        return ST_ACCEPTED, (new_bid, new_ask, bid_size, ask_size, 1)

    def expand(self, entry_fields, last):
        """Expanded entry of one decoded entry, as a list of allowed words.

        A class in a limits window (an AHB write racing with the entry) gives
        one word for the old row and one for the new.
        """
        series = entry_fields[1]
        klass = series >> 3
        rows = self.row_window.get(klass, (self.limits[klass],))
        outcomes = []
        for row in rows:
            status, record = self.evaluate(entry_fields, row, self.store[series])
            if record is None:
                raise UnknownState("rejected entry on series %d with an undetermined base" % series)
            outcomes.append((status, record))
        records = {record for _status, record in outcomes}
        self.store[series] = outcomes[0][1] if len(records) == 1 else None
        accepted = [1 if status == ST_ACCEPTED else 0 for status, _record in outcomes]
        self._count_alternatives({CNT_ENTRY_ACCEPTED: accepted,
                                  CNT_ENTRY_REJECTED: [1 - a for a in accepted]})
        words = []
        for status, record in outcomes:
            word = expanded_entry(record, series, last, status)
            if word not in words:
                words.append(word)
        return words

    def _count_alternatives(self, increments):
        """Counts the first outcome and widens the range for the others."""
        for index, values in increments.items():
            self.count(index, values[0])
            spread = [value - values[0] for value in values]
            self.slack_low[index] += min(spread)
            self.slack_high[index] += max(spread)

    # Windows of undetermined order
    def open_row_window(self, klass, new_row):
        self.row_window[klass] = (self.limits[klass], new_row)

    def close_row_window(self, klass):
        self.limits[klass] = self.row_window.pop(klass)[1]

    def open_table_window(self, session, new_value):
        self.table_window[session] = new_value

    def forget_table(self, session):
        self.table[session] = None

    def counter_range(self, index):
        return (self.counters[index] + self.slack_low[index],
                self.counters[index] + self.slack_high[index])

    # Parser
    def _malformed(self):
        message = self.message
        if message is not None and not message["malformed"]:
            message["malformed"] = True
            self.count(CNT_MSG_MALFORMED)

    def _end_message(self, events):
        """Close the open message at in_tlast or at a new header."""
        message = self.message
        if message is not None and message["decode"]:
            if message["done"] < message["count"]:
                self._malformed()
        self.message = None

    def _parse(self, events):
        message = self.message
        buffer = message["bytes"]
        sources = message["sources"]
        while buffer and message["decode"]:
            if message["done"] >= message["count"]:
                # Bytes after the last counted entry
                self._malformed()
                message["decode"] = False
                message["tail"] = True
                break
            fmt = buffer[0]
            delta_code = fmt & 3
            size_code = (fmt >> 2) & 3
            if fmt & 0xE0 or delta_code == 3 or size_code == 3:
                self._malformed()
                message["decode"] = False
                message["tail"] = True
                break
            delta = WIDTH_BYTES[delta_code]
            size = WIDTH_BYTES[size_code]
            length = 4 + 2 * delta + 2 * size
            if len(buffer) < length:
                break
            raw = buffer[:length]
            source = sources[length - 1]
            del buffer[:length]
            del sources[:length]
            series = int.from_bytes(raw[1:4], "little")
            position = 4
            bid = signed(int.from_bytes(raw[position:position + delta], "little"), 8 * delta)
            position += delta
            ask = signed(int.from_bytes(raw[position:position + delta], "little"), 8 * delta)
            position += delta
            bid_size = int.from_bytes(raw[position:position + size], "little")
            position += size
            ask_size = int.from_bytes(raw[position:position + size], "little")
            index = message["done"]
            message["done"] += 1
            if series >= SERIES:
                self.count(CNT_ENTRY_SERIES)
                self._malformed()
                continue
            last = index == message["count"] - 1
            fields = (bool(fmt & 0x10), series, bid, ask, bid_size, ask_size)
            events.append(("item", "entry", self.expand(fields, last), source))

    def word(self, tdata, tkeep, tlast, tuser, source):
        """Feeds one accepted input word; returns its events."""
        events = []
        data = tdata.to_bytes(16, "little")
        if tuser:
            if self.message is not None:
                self._end_message(events)
            self.hunting = False
            self._header(data, tlast, source, events)
            if tlast:
                self._end_message(events)
                self.hunting = True
            return events
        if self.hunting or self.message is None:
            # Stray word in the hunt state; a run of them ends at in_tlast.
            if not self.stray:
                self.count(CNT_MSG_MALFORMED)
            self.stray = not tlast
            return events
        message = self.message
        if tlast:
            keep = keep_count(tkeep)
            if keep is None:
                raise ValueError("in_tkeep ones must be contiguous from byte 0")
            data = data[:keep]
        if message["decode"]:
            message["bytes"].extend(data)
            message["sources"].extend([source] * len(data))
            self._parse(events)
        elif message["tail"] and len(data) and message["kind"] == "accepted":
            self._malformed()
        if tlast:
            self._end_message(events)
            self.hunting = True
        return events

    def _header(self, data, tlast, source, events):
        self.stray = False
        mtype = data[0]
        session = data[1]
        count = int.from_bytes(data[2:4], "little")
        seq = int.from_bytes(data[8:16], "little")
        message = {"count": count, "done": 0, "bytes": bytearray(), "sources": [],
                   "malformed": False, "decode": False, "tail": False, "kind": None}
        self.message = message
        if mtype != MASS_QUOTE:
            expected = self.table[session]
            if expected is None:
                raise UnknownState("header of session %d with an undetermined number" % session)
            self._malformed()
            message["kind"] = "malformed"
            events.insert(0, ("item", "descriptor",
                              [descriptor_word(session, mtype, count, seq, DISP_MALFORMED, expected)],
                              source))
            return
        if session in self.table_window:
            words = self._racing_header(session, count, seq, tlast)
            message["kind"] = "dropped"
            events.insert(0, ("item", "descriptor", words, source))
            return
        disposition, expected = self.decide(session, seq)
        self._count_disposition(disposition)
        if disposition == DISP_ACCEPTED:
            message["kind"] = "accepted"
            message["decode"] = True
        else:
            message["kind"] = "dropped"
        if disposition == DISP_GAP:
            events.append(("rs", session, expected, seq, source))
        events.insert(0, ("item", "descriptor",
                          [descriptor_word(session, mtype, count, seq, disposition, expected)],
                          source))

    def _count_disposition(self, disposition, amount=1):
        index = {DISP_ACCEPTED: CNT_MSG_ACCEPTED, DISP_GAP: CNT_MSG_GAP,
                 DISP_DUPLICATE: CNT_MSG_DUPLICATE, DISP_CLOSED: CNT_MSG_CLOSED}[disposition]
        self.count(index, amount)
        if disposition == DISP_GAP:
            self.count(CNT_RESEND, amount)

    def _racing_header(self, session, count, seq, tlast):
        """Header of a session whose logon write races with it.

        The write either lands before the header's read, or after it and
        replaces the buffered update. Both orders end with the written value.
        """
        if count or not tlast:
            raise UnknownState("a racing header must be a message without entries")
        written = self.table_window.pop(session)
        first, first_expected = self.decide(session, seq)
        self.table[session] = written
        second, second_expected = self.decide(session, seq)
        if self.table[session] != written:
            raise UnknownState("the two orders of session %d end differently" % session)
        if DISP_GAP in (first, second):
            raise UnknownState("a racing header must not need a resend request")
        increments = {}
        for order, disposition in enumerate((first, second)):
            index = {DISP_ACCEPTED: CNT_MSG_ACCEPTED, DISP_DUPLICATE: CNT_MSG_DUPLICATE,
                     DISP_CLOSED: CNT_MSG_CLOSED}[disposition]
            increments.setdefault(index, [0, 0])[order] += 1
        self._count_alternatives(increments)
        words = [descriptor_word(session, MASS_QUOTE, count, seq, first, first_expected),
                 descriptor_word(session, MASS_QUOTE, count, seq, second, second_expected)]
        return words if words[0] != words[1] else words[:1]


# ----------------------------------------------------------------------------
# Message packing
# ----------------------------------------------------------------------------

def pack_message(session, seq, entries, count=None, mtype=MASS_QUOTE, extra=b"",
                 cut=None, keep_last=None):
    """Words (tdata, tkeep, tlast, tuser) of one message.

    entries are Entry objects or raw bytes; extra bytes follow them; cut
    truncates the entry bytes to that length.
    """
    if count is None:
        count = len(entries)
    body = b"".join(e if isinstance(e, (bytes, bytearray)) else e.to_bytes() for e in entries)
    body += extra
    if cut is not None:
        body = body[:cut]
    words = []
    head = int.from_bytes(header_bytes(session, count, seq, mtype), "little")
    if not body:
        words.append([head, 0xFFFF, True, True])
        return words
    words.append([head, 0xFFFF, False, True])
    for start in range(0, len(body), 16):
        chunk = body[start:start + 16]
        keep = (1 << len(chunk)) - 1
        words.append([int.from_bytes(chunk.ljust(16, b"\0"), "little"), 0xFFFF, False, False])
        last_keep = keep
    words[-1][2] = True
    words[-1][1] = last_keep if keep_last is None else keep_last
    return words
