# ----------------------------------------------------------------------
# framing.py
# Frame, marker, lock, payload and bus layout model
# ----------------------------------------------------------------------
"""Framing of one link and the bit layouts of the PHY and bundle buses."""

from dataclasses import dataclass

from . import gf, rs

LINKS               = 4
MARKERS             = (0x2F1, 0x0D6, 0x1BA, 0x34C)
MARKER_SYMBOLS      = len(MARKERS) + 1            # fixed symbols, then the lane
MARKER_THRESHOLD    = 4                           # matches out of 5 for a marker
FRAME_CODEWORDS     = 16
FRAME_CYCLES        = FRAME_CODEWORDS * rs.CODEWORD_WORDS          # 1664
FRAME_SYMBOLS       = FRAME_CYCLES * rs.SYMBOLS
FRAME_DATA_SYMBOLS  = FRAME_CODEWORDS * rs.DATA_SYMBOLS            # 8096
PAYLOAD_SYMBOLS     = FRAME_DATA_SYMBOLS - MARKER_SYMBOLS          # 8091
PAYLOAD_WORD_BITS   = 64
FRAME_WORDS         = FRAME_DATA_SYMBOLS * gf.SYMBOL_BITS // PAYLOAD_WORD_BITS  # 1265
LOCK_MISSES         = 3
PHY_BITS            = LINKS * rs.WORD_BITS
BUNDLE_BITS         = LINKS * PAYLOAD_WORD_BITS

# ----------------------------------------------------------------------
# Frame construction
# ----------------------------------------------------------------------

def marker_symbols(lane):
    return list(MARKERS) + [lane]


def build_frame(lane, payload):
    """Sixteen codewords; the marker is the first five data symbols."""
    if len(payload) != PAYLOAD_SYMBOLS:
        raise ValueError("expected %d payload symbols" % PAYLOAD_SYMBOLS)
    data = marker_symbols(lane) + list(payload)
    return [rs.encode(data[c * rs.DATA_SYMBOLS:(c + 1) * rs.DATA_SYMBOLS])
            for c in range(FRAME_CODEWORDS)]


def frame_data(codewords):
    """The 8,096 data symbols of a frame, marker included."""
    data = []
    for codeword in codewords:
        data.extend(codeword[:rs.DATA_SYMBOLS])
    return data

# ----------------------------------------------------------------------
# Payload packing
# ----------------------------------------------------------------------

def pack_payload(data):
    """Data symbol n to bits [10n+9:10n], 64-bit word m from bits [64m+63:64m]."""
    if len(data) != FRAME_DATA_SYMBOLS:
        raise ValueError("expected %d data symbols" % FRAME_DATA_SYMBOLS)
    stream = 0
    for n, symbol in enumerate(data):
        stream |= (symbol & rs.SYMBOL_MASK) << (gf.SYMBOL_BITS * n)
    mask = (1 << PAYLOAD_WORD_BITS) - 1
    return [(stream >> (PAYLOAD_WORD_BITS * m)) & mask for m in range(FRAME_WORDS)]


def unpack_payload(words):
    if len(words) != FRAME_WORDS:
        raise ValueError("expected %d payload words" % FRAME_WORDS)
    stream = 0
    for m, word in enumerate(words):
        stream |= word << (PAYLOAD_WORD_BITS * m)
    return [(stream >> (gf.SYMBOL_BITS * n)) & rs.SYMBOL_MASK
            for n in range(FRAME_DATA_SYMBOLS)]

# ----------------------------------------------------------------------
# PHY and bundle buses
# ----------------------------------------------------------------------

def phy_word(link_words):
    """phy_rx_data: symbol j of link k in bits [50k+10j+9:50k+10j]."""
    bus = 0
    for link, word in enumerate(link_words):
        bus |= word << (rs.WORD_BITS * link)
    return bus


def phy_split(bus):
    mask = (1 << rs.WORD_BITS) - 1
    return [(bus >> (rs.WORD_BITS * link)) & mask for link in range(LINKS)]


def bundle_word(lane_words):
    """Lane k in bits [64k+63:64k]; a lane given as None reads as zero."""
    bus = 0
    for lane, word in enumerate(lane_words):
        if word is not None:
            bus |= word << (PAYLOAD_WORD_BITS * lane)
    return bus


def bundle_split(bus):
    mask = (1 << PAYLOAD_WORD_BITS) - 1
    return [(bus >> (PAYLOAD_WORD_BITS * lane)) & mask for lane in range(LINKS)]


def bundle_frame(lane_frames):
    """Deskewed bundle words of one frame from each lane's payload words."""
    return [bundle_word([None if words is None else words[m] for words in lane_frames])
            for m in range(FRAME_WORDS)]

# ----------------------------------------------------------------------
# Link symbol stream
# ----------------------------------------------------------------------

def link_words(symbols, skew=0, fill=0):
    """PHY words of one link; `skew` fill symbols go ahead of the stream."""
    stream = [fill] * skew + list(symbols)
    stream += [fill] * (-len(stream) % rs.SYMBOLS)
    return rs.to_words(stream)

# ----------------------------------------------------------------------
# Marker detection
# ----------------------------------------------------------------------

def marker_matches(window, lane):
    """Matching symbols of a 5-symbol window against this link's marker."""
    return sum(1 for got, want in zip(window, marker_symbols(lane)) if got == want)


def is_marker(window, lane):
    return marker_matches(window, lane) >= MARKER_THRESHOLD


def window(words, cycle, offset):
    """Symbols 5*cycle + offset onward, or None past the end of the stream."""
    if offset and cycle + 1 >= len(words):
        return None
    if cycle >= len(words):
        return None
    symbols = rs.unpack_word(words[cycle])
    if offset:
        symbols += rs.unpack_word(words[cycle + 1])
    return symbols[offset:offset + rs.SYMBOLS]


def marker_at(words, cycle, offset, lane):
    symbols = window(words, cycle, offset)
    return symbols is not None and is_marker(symbols, lane)


def shifted_marker_matches(markers=MARKERS):
    """Worst count of fixed marker symbols matched by a shifted marker copy.

    A window starting `shift` symbols after (or before) a marker holds part
    of that marker and `shift` symbols of neighbouring data. Only the marker
    part is counted here, over every lane number and both directions.
    """
    worst = 0
    for lane in range(LINKS):
        expected = list(markers) + [lane]
        for shift in range(1, MARKER_SYMBOLS):
            for sign in (1, -1):
                count = 0
                for i in range(len(markers)):
                    source = i + sign * shift
                    if 0 <= source < MARKER_SYMBOLS and expected[source] == expected[i]:
                        count += 1
                worst = max(worst, count)
    return worst

# ----------------------------------------------------------------------
# Marker lock and word alignment
# ----------------------------------------------------------------------

@dataclass
class TaggedWord:
    valid: bool
    data: int
    first: bool
    last: bool
    frame_start: bool


INVALID = TaggedWord(False, 0, False, False, False)


def align(words, lane):
    """Aligned tagged word per PHY cycle of one link.

    Hunting, the first cycle with a marker at any offset (lowest offset
    first) gives a candidate. A marker at the same offset exactly 1,664
    cycles later locks the link, and that marker's word is the first valid
    frame_start. Locked, only the expected marker position is checked, and
    the third miss in a row drops lock from that word on. A dropped
    candidate or lock hunts again in the same cycle. Pipeline latency is
    not modelled: the word tagged at cycle t starts in PHY word t.
    """
    state = "hunt"
    offset = 0
    anchor = 0
    misses = 0
    tagged = []
    for cycle in range(len(words)):
        if state == "check" and cycle == anchor + FRAME_CYCLES:
            if marker_at(words, cycle, offset, lane):
                state = "locked"
                anchor = cycle
                misses = 0
            else:
                state = "hunt"
        elif state == "locked" and (cycle - anchor) % FRAME_CYCLES == 0:
            if marker_at(words, cycle, offset, lane):
                misses = 0
            else:
                misses += 1
                if misses == LOCK_MISSES:
                    state = "hunt"
        if state == "hunt":
            for candidate in range(rs.SYMBOLS):
                if marker_at(words, cycle, candidate, lane):
                    state = "check"
                    offset = candidate
                    anchor = cycle
                    break
        symbols = window(words, cycle, offset) if state == "locked" else None
        if symbols is None:
            tagged.append(INVALID)
            continue
        index = (cycle - anchor) % FRAME_CYCLES
        word_index = index % rs.CODEWORD_WORDS
        tagged.append(TaggedWord(
            valid=True,
            data=rs.pack_word(symbols),
            first=word_index == 0,
            last=word_index == rs.CODEWORD_WORDS - 1,
            frame_start=index == 0,
        ))
    return tagged
