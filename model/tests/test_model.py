# ----------------------------------------------------------------------
# test_model.py
# Tests of the Mangerton-FEC reference model
# ----------------------------------------------------------------------

import os
import re

import pytest

from model import framing, gen_vectors, gf, rs
from model import stimulus as st

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPOSITORY, "tests", "cases")


def rng(seed):
    return st.Random(seed)


def expected_locator(errors):
    """prod (1 + X_l x) over the error positions, lowest degree first."""
    poly = [1]
    for power in errors:
        poly = gf.poly_mul(poly, [1, gf.alpha_pow(power)])
    return poly + [0] * (rs.LAMBDA_TERMS - len(poly))


def expected_evaluator(errors):
    """sum e_l prod_{m != l} (1 + X_m x), terms 0..6."""
    total = [0] * rs.OMEGA_TERMS
    for power, value in errors.items():
        poly = [value]
        for other in errors:
            if other != power:
                poly = gf.poly_mul(poly, [1, gf.alpha_pow(other)])
        for k, coefficient in enumerate(poly[:rs.OMEGA_TERMS]):
            total[k] ^= coefficient
    return total

# ----------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------

def test_alpha_is_primitive():
    nonzero = gf.EXP[:gf.ORDER]
    assert sorted(nonzero) == list(range(1, gf.FIELD_SIZE))
    assert all(gf.LOG[gf.EXP[k]] == k for k in range(gf.ORDER))
    assert gf.alpha_pow(10) == 0x009                  # alpha^10 = alpha^3 + 1


def test_field_axioms_on_samples():
    source = rng(1)
    for _ in range(3000):
        a, b, c = source.symbol(), source.symbol(), source.symbol()
        assert gf.mul(a, b) == gf.mul(b, a)
        assert gf.mul(a, gf.mul(b, c)) == gf.mul(gf.mul(a, b), c)
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(a, 1) == a
        assert gf.mul(a, 0) == 0
        assert gf.mul(a, b) == gf.mul_bitwise(a, b)
        if a:
            assert gf.mul(a, gf.inv(a)) == 1
            assert gf.div(gf.mul(a, b), a) == b


def test_inverse_of_zero_is_zero():
    assert gf.inv(0) == 0
    assert gf.div(0x155, 0) == 0

# ----------------------------------------------------------------------
# Encoder and syndromes
# ----------------------------------------------------------------------

def test_generator_roots():
    assert len(rs.GENERATOR) == rs.PARITY_SYMBOLS + 1
    assert rs.GENERATOR[-1] == 1
    for i in range(rs.PARITY_SYMBOLS):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_pow(i)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha_pow(rs.PARITY_SYMBOLS)) != 0


def test_encoder_gives_zero_syndromes():
    source = rng(2)
    for _ in range(20):
        data = st.random_data(source)
        codeword = rs.encode(data)
        assert codeword[:rs.DATA_SYMBOLS] == data
        assert rs.syndromes(codeword) == [0] * rs.PARITY_SYMBOLS
        assert rs.syndromes_by_word(rs.to_words(codeword)) == [0] * rs.PARITY_SYMBOLS


def test_encoder_is_linear():
    source = rng(3)
    a, b = st.random_data(source), st.random_data(source)
    summed = rs.encode([x ^ y for x, y in zip(a, b)])
    assert summed == [x ^ y for x, y in zip(rs.encode(a), rs.encode(b))]


def test_first_symbol_is_highest_power():
    # Data symbol 0 alone: x^519 + (x^519 mod g) must vanish at alpha^0..13
    data = [0] * rs.DATA_SYMBOLS
    data[0] = 1
    codeword = rs.encode(data)
    for i in range(rs.PARITY_SYMBOLS):
        total = 0
        for index, symbol in enumerate(codeword):
            total ^= gf.mul(symbol, gf.alpha_pow(i * (519 - index)))
        assert total == 0
    remainder = [0] * 519 + [1]
    for degree in range(519, rs.PARITY_SYMBOLS - 1, -1):
        factor = remainder[degree]
        for k, coefficient in enumerate(rs.GENERATOR):
            remainder[degree - rs.PARITY_SYMBOLS + k] ^= gf.mul(factor, coefficient)
    assert codeword[rs.DATA_SYMBOLS:] == remainder[:rs.PARITY_SYMBOLS][::-1]


def test_word_layout():
    symbols = list(range(1, rs.CODE_SYMBOLS + 1))
    words = rs.to_words(symbols)
    assert len(words) == rs.CODEWORD_WORDS
    assert (words[3] >> 20) & 0x3FF == symbols[17]     # word 3, lane 2
    assert rs.from_words(words) == symbols
    assert rs.position(5 * 3 + 2) == 519 - 17


def test_word_syndromes_match_symbol_syndromes():
    source = rng(4)
    for _ in range(10):
        received = [source.symbol() for _ in range(rs.CODE_SYMBOLS)]
        assert rs.syndromes_by_word(rs.to_words(received)) == rs.syndromes(received)


def test_error_syndromes_match_received_syndromes():
    source = rng(5)
    errors = st.random_errors(source, 9)
    received = st.apply_errors([0] * rs.CODE_SYMBOLS, errors)
    assert rs.syndromes(received) == rs.syndromes_of_errors(st.errors_by_power(errors))

# ----------------------------------------------------------------------
# Key equation solver
# ----------------------------------------------------------------------

def test_solver_finds_locator_and_evaluator():
    source = rng(6)
    for trial in range(320):
        count = trial % (rs.T_CORRECT + 1)
        errors = st.errors_by_power(st.random_errors(source, count))
        lam, omega, length = rs.berlekamp_massey(rs.syndromes_of_errors(errors))
        assert length == count
        norm_lam, norm_omega = rs.normalise(lam, omega)
        assert norm_lam == expected_locator(errors)
        assert norm_omega == expected_evaluator(errors)


def test_truncated_solver_matches_full_width():
    source = rng(7)
    for _ in range(300):
        values = [source.symbol() for _ in range(rs.PARITY_SYMBOLS)]
        lam, omega, length = rs.berlekamp_massey(values)
        full, full_length = rs.berlekamp_massey_full(values)
        assert length == full_length
        assert lam[0] != 0
        if length <= rs.T_CORRECT:
            assert full[:rs.LAMBDA_TERMS] == lam
            assert not any(full[rs.LAMBDA_TERMS:])


def test_solver_length_extremes():
    assert rs.berlekamp_massey([0] * 14) == ([1] + [0] * 7, [0] * 7, 0)
    values = [0] * 13 + [0x2A5]
    assert rs.berlekamp_massey(values)[2] == 14


def test_omega_scales_with_lambda():
    source = rng(8)
    errors = st.errors_by_power(st.random_errors(source, 5))
    values = rs.syndromes_of_errors(errors)
    lam, omega, _ = rs.berlekamp_massey(values)
    scale = source.nonzero()
    scaled_lam = gf.poly_scale(lam, scale)
    assert rs.omega_of(values, scaled_lam) == gf.poly_scale(omega, scale)
    plain = rs.chien_forney(lam, omega)
    scaled = rs.chien_forney(scaled_lam, gf.poly_scale(omega, scale))
    assert [(p.root, p.error_value) for p in plain] == [(p.root, p.error_value) for p in scaled]

# ----------------------------------------------------------------------
# Decoder outcome
# ----------------------------------------------------------------------

def test_decode_corrects_up_to_seven_errors():
    source = rng(9)
    for count in range(rs.T_CORRECT + 1):
        for _ in range(25):
            codeword = st.random_codeword(source)
            errors = st.random_errors(source, count)
            result = rs.decode(st.apply_errors(codeword, errors))
            assert result.corrected == codeword
            assert result.corrected_count == count
            assert not result.uncorrectable
            assert sorted(result.root_indices) == sorted(errors)


def test_decode_eight_to_fourteen_errors():
    # Every codeword here must be flagged. An unflagged one must at least be
    # a true codeword within 7 symbols of the input, with count equal to L.
    source = rng(10)
    unflagged = 0
    for count in range(rs.T_CORRECT + 1, 2 * rs.T_CORRECT + 1):
        for _ in range(30):
            codeword = st.random_codeword(source)
            received = st.apply_errors(codeword, st.random_errors(source, count))
            result = rs.decode(received)
            if result.length > rs.T_CORRECT:
                assert result.corrected == received
                assert result.corrected_count == 0
                assert result.uncorrectable
            elif not result.uncorrectable:
                unflagged += 1
                changed = sum(1 for a, b in zip(received, result.corrected) if a != b)
                assert rs.is_codeword(result.corrected)
                assert changed == result.corrected_count == result.length
            else:
                assert result.corrected_count != result.length
    assert unflagged == 0


def test_length_over_seven_changes_nothing():
    source = rng(20)
    with_roots = 0
    for values in gen_vectors.long_syndromes(source, tries=50):
        indices = source.sample(range(rs.CODE_SYMBOLS), rs.PARITY_SYMBOLS)
        errors = st.errors_for_syndromes(values, indices)
        received = st.apply_errors(st.random_codeword(source), errors)
        result = rs.decode(received)
        assert result.syndromes == values
        assert result.length > rs.T_CORRECT
        assert result.uncorrectable and result.corrected_count == 0
        assert result.corrected == received
        with_roots += any(lane.root for lane in rs.chien_forney(result.lam, result.omega))
    assert with_roots >= 3                            # the rule is exercised


@pytest.mark.parametrize("shift", [14, 15, 19, 100, 257, 506])
def test_gx_pattern_is_flagged(shift):
    errors = st.gx_pattern(shift, scale=0x1C3)
    assert len(errors) == rs.PARITY_SYMBOLS
    assert all(index < rs.DATA_SYMBOLS for index in errors)
    codeword = st.random_codeword(rng(11))
    received = st.apply_errors(codeword, errors)
    result = rs.decode(received)
    assert result.syndromes[0] != 0
    assert result.syndromes[1:] == [0] * 13
    assert result.length == 1
    assert result.lam[1:] == [0] * 7                  # deg Lambda = 0
    assert result.root_indices == []
    assert result.uncorrectable
    assert result.corrected_count == 0
    assert result.corrected == received


def test_bursts_without_erasures():
    source = rng(12)
    for start in list(range(0, rs.CODE_SYMBOLS - rs.T_CORRECT + 1, 17)) + [100, 103, 104, 513]:
        length = 1 + start % rs.T_CORRECT if start % 2 else rs.T_CORRECT
        codeword = st.random_codeword(source)
        result = rs.decode(st.apply_errors(codeword, st.burst_errors(source, start, length)))
        assert result.corrected == codeword
        assert result.corrected_count == length
        assert not result.uncorrectable
    for start in (0, 250, rs.CODE_SYMBOLS - 8):
        codeword = st.random_codeword(source)
        received = st.apply_errors(codeword, st.burst_errors(source, start, 8))
        assert rs.decode(received).uncorrectable


def test_parity_only_errors():
    source = rng(13)
    codeword = st.random_codeword(source)
    errors = st.random_errors(source, 7, range(rs.DATA_SYMBOLS, rs.CODE_SYMBOLS))
    result = rs.decode(st.apply_errors(codeword, errors))
    assert result.corrected == codeword
    assert result.corrected_count == 7


def test_chien_words_agree_with_positions():
    source = rng(14)
    errors = st.burst_errors(source, 250, 5)
    errors.update({3: 0x3FF, 519: 1})
    codeword = st.random_codeword(source)
    result = rs.decode(st.apply_errors(codeword, errors))
    words = rs.chien_forney_words(result.lam, result.omega)
    assert words[50].root_mask == 0x1F
    assert words[0].root_mask == 1 << 3
    assert words[103].root_mask == 1 << 4
    assert sum(bin(w.root_mask).count("1") for w in words) == 7
    assert (words[50].error_values >> 20) & 0x3FF == errors[252]


def test_double_root_uses_inverse_of_zero():
    root = gf.alpha_pow(rs.position(37))
    lam = gf.poly_mul([1, root], [1, root]) + [0] * 5
    lanes = rs.chien_forney(lam, [0x12, 0x34, 0, 0, 0, 0, 0])
    assert [p.power for p in lanes if p.root] == [rs.position(37)]
    assert all(p.lambda_odd_value == 0 and p.error_value == 0 for p in lanes)

# ----------------------------------------------------------------------
# Framing and buses
# ----------------------------------------------------------------------

def test_payload_packing_round_trip():
    source = rng(15)
    data = [source.symbol() for _ in range(framing.FRAME_DATA_SYMBOLS)]
    words = framing.pack_payload(data)
    assert len(words) == framing.FRAME_WORDS == 1265
    assert all(0 <= w < 1 << 64 for w in words)
    assert framing.unpack_payload(words) == data
    # Symbol 6 straddles words 0 and 1: bits 60..63 and 0..5
    assert ((words[0] >> 60) | ((words[1] & 0x3F) << 4)) == data[6]
    assert words[-1] >> 54 == data[-1]


def test_frame_layout():
    source = rng(16)
    payload = [source.symbol() for _ in range(framing.PAYLOAD_SYMBOLS)]
    codewords = framing.build_frame(3, payload)
    assert len(codewords) == framing.FRAME_CODEWORDS
    assert all(rs.is_codeword(c) for c in codewords)
    assert codewords[0][:5] == [0x2F1, 0x0D6, 0x1BA, 0x34C, 3]
    data = framing.frame_data(codewords)
    assert data[5:] == payload
    assert data[506 * 2 + 7] == codewords[2][7]
    assert framing.FRAME_CYCLES == 1664


def test_phy_and_bundle_layout():
    link_words = [rs.pack_word([16 * k + j for j in range(5)]) for k in range(4)]
    bus = framing.phy_word(link_words)
    assert (bus >> (50 * 2 + 10 * 3)) & 0x3FF == 16 * 2 + 3
    assert framing.phy_split(bus) == link_words
    bundle = framing.bundle_word([0x1111, None, 0x3333, None])
    assert bundle == 0x1111 | (0x3333 << 128)
    assert framing.bundle_split(bundle) == [0x1111, 0, 0x3333, 0]


def test_marker_with_one_symbol_wrong():
    for lane in range(4):
        marker = framing.marker_symbols(lane)
        assert framing.is_marker(marker, lane)
        for wrong in range(5):
            damaged = list(marker)
            damaged[wrong] ^= 0x040
            assert framing.is_marker(damaged, lane)
            for second in range(wrong + 1, 5):
                twice = list(damaged)
                twice[second] ^= 0x001
                assert not framing.is_marker(twice, lane)
    other = framing.marker_symbols(1)
    assert framing.marker_matches(other, 2) == 4
    other[0] ^= 1
    assert not framing.is_marker(other, 2)


def test_shifted_marker_property():
    assert framing.shifted_marker_matches() <= 2
    assert framing.shifted_marker_matches() == 0
    assert framing.shifted_marker_matches((0x2F1, 0x2F1, 0x2F1, 0x2F1)) > 2


def test_no_false_marker_in_shifted_copies():
    # Neighbours set to the very symbols a shifted window would want
    for lane in range(4):
        marker = framing.marker_symbols(lane)
        for shift in range(1, 4):
            for sign in (1, -1):
                stream = [0x3FF] * 5 + marker + [0x3FF] * 5
                start = 5 + sign * shift
                for i in range(5):
                    if not 5 <= start + i < 10:
                        stream[start + i] = marker[i]
                window = stream[start:start + 5]
                assert framing.marker_matches(window, lane) == shift
                assert not framing.is_marker(window, lane)


def make_link(lane, frames, seed, skew, damage=()):
    source = rng(seed)
    codewords = []
    for frame in range(frames):
        payload = [source.symbol() for _ in range(framing.PAYLOAD_SYMBOLS)]
        built = framing.build_frame(lane, payload)
        if frame in damage:
            built[0] = list(built[0])
            built[0][0] ^= 0x100
            built[0][2] ^= 0x100
        codewords.extend(built)
    symbols = [s for c in codewords for s in c]
    lead = [source.symbol() for _ in range(skew)]
    return framing.link_words(lead + symbols), codewords


def test_lock_and_alignment():
    skew = 5 * 37 + 3
    words, codewords = make_link(1, 3, 17, skew)
    tagged = framing.align(words, 1)
    first_valid = next(t for t, w in enumerate(tagged) if w.valid)
    assert first_valid == 37 + framing.FRAME_CYCLES
    assert tagged[first_valid].frame_start
    assert not any(w.valid for w in tagged[:first_valid])
    for cycle in range(first_valid, first_valid + framing.FRAME_CYCLES):
        frame_word = cycle - first_valid
        codeword = codewords[framing.FRAME_CODEWORDS + frame_word // 104]
        assert tagged[cycle].data == rs.to_words(codeword)[frame_word % 104]
        assert tagged[cycle].first == (frame_word % 104 == 0)
        assert tagged[cycle].last == (frame_word % 104 == 103)
        assert tagged[cycle].frame_start == (frame_word == 0)
    markers_seen = [(t, o) for t in range(len(words) - 1) for o in range(5)
                    if framing.marker_at(words, t, o, 1)]
    assert markers_seen == [(37 + f * framing.FRAME_CYCLES, 3) for f in range(3)]


def test_lock_lost_after_three_misses():
    words, _ = make_link(0, 6, 18, 0, damage=(2, 3, 4))
    tagged = framing.align(words, 0)
    frame = framing.FRAME_CYCLES
    assert not tagged[frame - 1].valid and tagged[frame].valid
    assert tagged[3 * frame + 10].valid                 # two misses keep lock
    assert not tagged[4 * frame].valid and tagged[4 * frame - 1].valid
    assert not any(w.valid for w in tagged[4 * frame:])


def test_two_misses_keep_lock():
    words, _ = make_link(2, 5, 19, 2, damage=(2, 3))
    tagged = framing.align(words, 2)
    frame = framing.FRAME_CYCLES
    assert all(w.valid for w in tagged[frame:5 * frame - 1])

# ----------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------

FIELD_COUNTS = {
    ("syndrome.vec", "codeword"): 1 + 104 + 14,
    ("solver.vec", "case"): 1 + 14 + 1 + 8 + 7 + 8 + 7,
    ("chien_forney.vec", "case"): 1 + 1 + 8 + 7,
    ("chien_forney.vec", "word"): 1 + 1 + 3,
    ("correct.vec", "codeword"): 1 + 3 + 8 + 7,
    ("correct.vec", "word"): 1 + 5,
}

GROUPS = {
    "syndrome.vec": {"all_zero", "no_error", "random_1_7", "full_word", "burst_7", "parity",
                     "random_8_14", "gx_pattern", "random"},
    "solver.vec": {"zero", "gx_pattern", "errors_8_14", "random"},
    "chien_forney.vec": {"no_error", "full_word", "double_root", "gx_pattern", "random"},
}
GROUPS["correct.vec"] = GROUPS["syndrome.vec"]


def read_vectors(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# generated by python3 -m model.gen_vectors --out tests/cases")
    records, groups = [], set()
    for line in lines:
        if line.startswith("# group "):
            groups.add(line.split()[2])
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        assert all(re.fullmatch("[0-9a-f]+", f) for f in fields[1:]), line[:60]
        records.append((fields[0], [int(f, 16) for f in fields[1:]]))
    keyword, (count,) = records.pop()
    assert keyword == "end" and count == len(records)
    return records, groups


@pytest.mark.parametrize("name", sorted(GROUPS))
def test_vector_file_format(name):
    path = os.path.join(CASES, name)
    assert os.path.getsize(path) < 2_000_000
    records, groups = read_vectors(path)
    assert GROUPS[name] <= groups
    for keyword, fields in records:
        assert len(fields) == FIELD_COUNTS[(name, keyword)]


def test_vector_records_agree_with_model():
    records, _ = read_vectors(os.path.join(CASES, "syndrome.vec"))
    for _, fields in records[::25]:
        assert rs.syndromes_by_word(fields[1:105]) == fields[105:]
    records, _ = read_vectors(os.path.join(CASES, "solver.vec"))
    for _, fields in records[::20]:
        lam, omega, length = rs.berlekamp_massey(fields[1:15])
        assert fields[15] == length
        assert fields[16:31] == lam + omega
    records, _ = read_vectors(os.path.join(CASES, "correct.vec"))
    headers = [i for i, (keyword, _) in enumerate(records) if keyword == "codeword"]
    assert len(headers) >= 200
    for i in headers[::30]:
        words = records[i + 1:i + 105]
        received = rs.from_words([fields[1] for _, fields in words])
        result = rs.decode(received)
        assert records[i][1][1:4] == [result.length, result.corrected_count, int(result.uncorrectable)]
        assert [fields[5] for _, fields in words] == rs.to_words(result.corrected)


def test_correct_vectors_cover_outcomes():
    records, _ = read_vectors(os.path.join(CASES, "correct.vec"))
    seen = set()
    for i, (keyword, fields) in enumerate(records):
        if keyword != "codeword":
            continue
        length, count, flagged = fields[1:4]
        words = [f for _, f in records[i + 1:i + 105]]
        roots = sum(bin(f[2]).count("1") for f in words)
        changed = any(f[1] != f[5] for f in words)
        if length > 7:
            assert not changed and count == 0 and flagged
            seen.add("long_with_roots" if roots else "long")
        elif flagged:
            assert count == roots != length
            seen.add("flagged_changed" if changed else "flagged_unchanged")
        else:
            assert count == roots == length
            seen.add("corrected_%d" % count)
    expected = {"long", "long_with_roots", "flagged_changed", "flagged_unchanged"}
    expected |= {"corrected_%d" % n for n in range(8)}
    assert expected <= seen


def test_vector_files_are_current():
    assert gen_vectors.check(CASES) == []


def test_stale_vector_file_is_caught(tmp_path):
    gen_vectors.main(["--out", str(tmp_path)])
    assert gen_vectors.check(str(tmp_path)) == []
    path = tmp_path / "solver.vec"
    path.write_text(path.read_text().replace("case 0001", "case 0002", 1))
    assert gen_vectors.check(str(tmp_path)) == ["solver.vec"]
    assert gen_vectors.main(["--check", str(tmp_path)]) == 1
