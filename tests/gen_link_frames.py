#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_link_frames.py
# Link testbench stream and expected results
# ----------------------------------------------------------------------
"""Writes tests/cases/link_frames.hex for the link testbench.

Usage: python3 tests/gen_link_frames.py [--seed N] [--out FILE]

The file is read with $readmemh into one array of 64-bit entries:

  header     MAGIC, PHY words, frames, codewords, lock events, lane
             events, payload words, lane number
  phy        one entry a PHY cycle: valid in bit 50, the word in 49:0;
             the receiver is down after the last one
  frames     4 entries a frame: stream index of the marker's first
             symbol, outcome (0 not written, 1 whole, 2 cut short), index
             of its first payload word, lock number
  codewords  4 entries a codeword: PHY index of the word that holds the
             first symbol of its last aligned word, decoded flag,
             corrected count, uncorrectable flag
  lock       3 entries an event: PHY index, kind (1 lock at a marker,
             2 loss at a missed marker, 3 loss at phy_valid low), 0
  lane       3 entries an event: PHY index of the marker's first
             symbol, lane symbol, 0
  words      expected payload words of every frame that is written

Every number that depends on the design's pipeline is left to the
testbench. This script only states what was sent and what a decoder that
meets the code's rules gives back.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import framing, rs                      # noqa: E402
from model import stimulus as st                   # noqa: E402

MAGIC        = 0x4C494E4B
LANE         = 1
DEFAULT_SEED = 0x4C4E4B31
DEFAULT_OUT  = os.path.join("tests", "cases", "link_frames.hex")
COMMAND      = "python3 tests/gen_link_frames.py"

LEAD_WORDS   = 300
GAP_CODEWORD = 6
GAP_WORD     = 50
GAP_WORDS    = 30
SHIFT        = 3

NOT_WRITTEN  = 0
WHOLE        = 1
CUT_SHORT    = 2

LOCK_AT_MARKER   = 1
LOSS_AT_MARKER   = 2
LOSS_AT_INVALID  = 3

# ----------------------------------------------------------------------
# Frame plan
# ----------------------------------------------------------------------

# name, valid, marker change, written, lock event, marker taken, lock number
PLAN = [
    ("hidden",  False, None,       NOT_WRITTEN, None,            False, 0),
    ("F0",      True,  None,       NOT_WRITTEN, None,            True,  0),
    ("F1",      True,  None,       WHOLE,       LOCK_AT_MARKER,  True,  1),
    ("F2",      True,  "one",      WHOLE,       None,            True,  1),
    ("F3",      True,  None,       WHOLE,       None,            True,  1),
    ("F4",      True,  "lane",     WHOLE,       None,            True,  1),
    ("F5",      True,  None,       WHOLE,       None,            True,  1),
    ("F6",      True,  "two",      WHOLE,       None,            False, 1),
    ("F7",      True,  "two",      WHOLE,       None,            False, 1),
    ("F8",      True,  "two",      NOT_WRITTEN, LOSS_AT_MARKER,  False, 0),
    ("F9",      True,  None,       NOT_WRITTEN, None,            True,  0),
    ("F10",     True,  None,       WHOLE,       LOCK_AT_MARKER,  True,  2),
    ("F11",     True,  None,       CUT_SHORT,   None,            True,  2),
    ("F12",     True,  None,       NOT_WRITTEN, None,            True,  0),
    ("F13",     True,  None,       WHOLE,       LOCK_AT_MARKER,  True,  3),
    ("F14",     True,  None,       WHOLE,       None,            True,  3),
]

# Error counts drawn per codeword; the plan adds the fixed cases below
ERROR_COUNTS = [0, 0, 0, 1, 2, 3, 4, 5, 6, 7]
BEYOND_T     = ("F3", 5, 10)
PATTERN_GX   = ("F5", 3)
EVERY_COUNT  = "F1"

# ----------------------------------------------------------------------
# Codewords of one frame
# ----------------------------------------------------------------------

def marker_errors(change, rng):
    """Channel errors on the marker symbols, as {index: value}."""
    if change == "one":
        return {1: rng.nonzero()}
    if change == "two":
        return {0: rng.nonzero(), 2: rng.nonzero()}
    return {}


def frame_codewords(name, change, rng):
    lane = 2 if change == "lane" else LANE
    payload = [rng.symbol() for _ in range(framing.PAYLOAD_SYMBOLS)]
    sent = framing.build_frame(lane, payload)
    received = []
    for index, codeword in enumerate(sent):
        if index == 0 and change in ("one", "two"):
            errors = marker_errors(change, rng)
        elif name == EVERY_COUNT and 1 <= index <= rs.T_CORRECT:
            errors = st.random_errors(rng, index)
        elif (name, index) == BEYOND_T[:2]:
            errors = st.random_errors(rng, BEYOND_T[2])
        elif (name, index) == PATTERN_GX:
            errors = st.gx_pattern(20 + rng.below(400), rng.nonzero())
        else:
            count = ERROR_COUNTS[rng.below(len(ERROR_COUNTS))]
            errors = st.random_errors(rng, count)
        received.append(st.apply_errors(codeword, errors))
    return lane, received

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

def build(seed):
    rng = st.Random(seed)
    symbols = []
    valid_spans = []               # (first symbol, end symbol, valid)
    frames = []

    def add(values, valid):
        start = len(symbols)
        symbols.extend(values)
        valid_spans.append((start, len(symbols), valid))

    add([rng.symbol() for _ in range(LEAD_WORDS * rs.SYMBOLS)], True)

    for name, valid, change, written, lock_event, taken, lock_number in PLAN:
        if name == "F12":
            add([rng.symbol() for _ in range(SHIFT)], True)
        lane, received = frame_codewords(name, change, rng)
        start = len(symbols)
        stream = [s for codeword in received for s in codeword]
        add(stream, valid)
        frames.append(dict(name=name, start=start, lane=lane, received=received,
                           written=written, lock_event=lock_event, taken=taken,
                           lock_number=lock_number))

    # The receiver goes down where the next marker is due, ending the lock
    add([rng.symbol() for _ in range(-len(symbols) % rs.SYMBOLS)], True)

    words = rs.to_words(symbols)
    valid = [True] * len(words)
    for first, end, span_valid in valid_spans:
        if not span_valid:
            for w in range(first // rs.SYMBOLS, (end - 1) // rs.SYMBOLS + 1):
                valid[w] = False

    # Receiver down in the middle of F11
    cut = next(f for f in frames if f["name"] == "F11")
    gap = (cut["start"] + GAP_CODEWORD * rs.CODE_SYMBOLS) // rs.SYMBOLS + GAP_WORD
    for w in range(gap, gap + GAP_WORDS):
        valid[w] = False

    return words, valid, frames, gap

# ----------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------

def expected(frames, gap, end):
    frame_rows, codeword_rows, lock_rows, lane_rows, payload = [], [], [], [], []
    for frame in frames:
        decoded_data = []
        for index, codeword in enumerate(frame["received"]):
            start = frame["start"] + index * rs.CODE_SYMBOLS
            last_word = (start + rs.CODE_SYMBOLS - rs.SYMBOLS) // rs.SYMBOLS
            result = rs.decode(codeword)
            if frame["written"] == WHOLE:
                decoded = True
            elif frame["written"] == CUT_SHORT:
                decoded = last_word < gap - 1
            else:
                decoded = False
            codeword_rows.append((last_word, int(decoded), result.corrected_count,
                                  int(result.uncorrectable)))
            # A codeword that never reaches the decoder passes unchanged
            source = result.corrected if decoded else codeword
            decoded_data.extend(source[:rs.DATA_SYMBOLS])

        marker_word = frame["start"] // rs.SYMBOLS
        first_word = len(payload)
        if frame["written"] != NOT_WRITTEN:
            payload.extend(framing.pack_payload(decoded_data))
        frame_rows.append((frame["start"], frame["written"], first_word, frame["lock_number"]))

        if frame["lock_event"] is not None:
            lock_rows.append((marker_word, frame["lock_event"], 0))
        if frame["taken"]:
            lane_rows.append((marker_word, frame["lane"], 0))
        if frame["name"] == "F11":
            lock_rows.append((gap, LOSS_AT_INVALID, 0))
    lock_rows.append((end, LOSS_AT_INVALID, 0))
    return frame_rows, codeword_rows, lock_rows, lane_rows, payload


def check_plan(words, valid, frames):
    """The lock plan must agree with the reference lock model where the
    receiver is up throughout (F0 to F10)."""
    first = frames[1]["start"] // rs.SYMBOLS
    last = frames[11]["start"] // rs.SYMBOLS
    tagged = framing.align(words[first:last], LANE)
    if not all(valid[first:last]):
        raise SystemExit("plan error: receiver down inside F0..F10")
    for frame in frames[1:11]:
        cycle = frame["start"] // rs.SYMBOLS - first
        written = frame["written"] != NOT_WRITTEN
        if tagged[cycle].frame_start != written:
            raise SystemExit("plan error: %s lock outcome differs from the model" % frame["name"])

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write(path, seed, words, valid, tables):
    frame_rows, codeword_rows, lock_rows, lane_rows, payload = tables
    command = COMMAND if seed == DEFAULT_SEED else "%s --seed 0x%x" % (COMMAND, seed)
    lines = ["// generated by %s; do not edit" % command]
    header = [MAGIC, len(words), len(frame_rows), len(codeword_rows), len(lock_rows),
              len(lane_rows), len(payload), LANE]
    lines.append("// header")
    lines += ["%016x" % value for value in header]
    lines.append("// phy")
    lines += ["%016x" % ((int(v) << rs.WORD_BITS) | w) for w, v in zip(words, valid)]
    for title, rows in (("frames", frame_rows), ("codewords", codeword_rows),
                        ("lock", lock_rows), ("lane", lane_rows)):
        lines.append("// " + title)
        for row in rows:
            lines.append(" ".join("%016x" % value for value in row))
    lines.append("// words")
    lines += ["%016x" % value for value in payload]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=DEFAULT_SEED)
    parser.add_argument("--out", default=os.path.join(ROOT, DEFAULT_OUT))
    args = parser.parse_args()

    words, valid, frames, gap = build(args.seed)
    check_plan(words, valid, frames)
    tables = expected(frames, gap, len(words))
    write(args.out, args.seed, words, valid, tables)

    frame_rows, codeword_rows, _, _, payload = tables
    decoded = sum(row[1] for row in codeword_rows)
    flagged = sum(row[3] for row in codeword_rows if row[1])
    print("%d PHY words, %d frames, %d codewords decoded (%d flagged), %d payload words"
          % (len(words), len(frame_rows), decoded, flagged, len(payload)))


if __name__ == "__main__":
    main()
