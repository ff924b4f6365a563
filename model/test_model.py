"""Checks of the reference model, its tables and the committed vectors."""

import filecmp
import linecache
import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import speke_model as model

MODEL_DIR = Path(__file__).resolve().parent
REPO = MODEL_DIR.parent


# tables

def test_recip_table_endpoints():
    table = model.RECIP_TABLE
    assert len(table) == 256
    assert table[0] == 1022
    assert table[255] == 513
    assert all(a >= b for a, b in zip(table, table[1:]))
    assert max(table) < 1 << 10


def test_logistic_table_endpoints():
    table = model.LOGISTIC_TABLE
    assert len(table) == 128
    assert table[0] == 512
    assert table[127] == 1024
    assert all(a <= b for a, b in zip(table, table[1:]))
    assert max(table) < 1 << 11


def test_denoiser_constants():
    for mod, (levels, half_spacing, d2) in model.MODULATIONS.items():
        energy = 2 * (levels * levels - 1) / 3
        assert half_spacing == round(1024 / math.sqrt(energy))
        assert d2 == math.floor(4 * half_spacing ** 2 / 2 ** 8 + 0.5)


# reciprocal

RECIP_USES = [(10, 8), (8, 14), (14, 8), (11, 5)]


@pytest.mark.parametrize("frac_in, frac_out", RECIP_USES)
def test_recip_powers_of_two(frac_in, frac_out):
    for lead in range(24):
        result = model.recip(1 << lead, frac_in, frac_out, 16)
        exact = 2 ** (frac_in + frac_out - lead)
        shift = frac_in + frac_out - lead - 10
        if shift <= -2 and exact >= 1:
            assert result == exact
        elif shift == -1:
            assert result == 511
        elif shift >= 0:
            # T[0] is 1022, not 1024, so only a rounding shift makes it exact
            assert result == min(1022 << shift, 0xFFFF)


def test_recip_zero_and_range():
    assert model.recip(0, 10, 8, 16) == 0xFFFF
    assert model.recip(1, 10, 8, 16) == 0xFFFF
    assert model.recip(1024, 10, 8, 16) == 256
    assert model.recip(0xFFFF, 10, 8, 16) == 4
    assert model.recip(512, 10, 8, 16) == 511


# residual bank word

def test_rho_encode_one():
    assert model.encode_rho(256) == (6, 0)
    assert model.decode_rho(6, 0) == 256


@pytest.mark.parametrize("rho", [4, 5, 37, 63, 64, 100, 127, 255, 256, 1000, 4097, 65535])
def test_rho_round_trip(rho):
    exponent, mantissa = model.encode_rho(rho)
    assert 0 <= mantissa < 64
    assert 0 <= exponent < 16
    decoded = model.decode_rho(exponent, mantissa)
    if rho < 128:
        assert decoded == rho
    else:
        assert abs(decoded - rho) <= rho / 128


def test_rho_encode_carry():
    # 255 rounds to a seven-bit value of 128, which moves up one exponent
    assert model.encode_rho(255) == (6, 0)


def test_w_decode_at_unit_rho():
    exponent, mantissa = model.encode_rho(256)
    for z in [-2048, -100, 0, 1, 2047]:
        assert model.decode_w(z, exponent, mantissa) == z


def test_residual_word_fields():
    word = model.pack_residual((-1, 2047), 14, 63)
    assert word >> 34 == 0
    assert model.unpack_residual(word) == ((-1, 2047), 14, 63)


# fuse and denoiser, worked by hand

def test_fuse_worked_example():
    # x = (0.5, -0.25), a = (32, -16), g = 64, mu = (0.75, 0), nu = 0.25
    # s = rnd(1022, 2) = 256, r = (512 + 512, -256 - 256)
    # t = 256 + 8 * 512 = 4352, index 16, kappa = T[16] = 962
    # sn = rnd(256 * 512, 11) = 64, f = rnd(64 * 962, 11) = 30
    # n = (256 + 12, -128), m = (rnd(268 * 962, 8), rnd(-128 * 962, 8))
    m, f = model.fuse((512, -256), (8192, -4096), 16384, (768, 0), 512)
    assert model.recip(4352, 14, 8, 16) == 962
    assert f == 30
    assert m == (1007, -481)


def test_denoise_worked_example():
    # 16-QAM, points -972, -324, 324, 972, f = 0.125 so phi = 8.0 (256)
    # I: c = 307, j = 1, dx = 307, dphi = 77, llr = 24, p = SIG[24] = 975
    #    x = -324 + rnd(648 * 975, 10) = 293, v = rnd(975 * 49 * 1640, 21) = 37
    # Q: c = -1024, j = 0, dx = -376, dphi = -94, llr = -30, p = 1024 - SIG[30] = 24
    #    x = -972 + rnd(648 * 24, 10) = -957, v = rnd(24 * 1000 * 1640, 21) = 19
    assert model.LOGISTIC_TABLE[24] == 975
    assert model.LOGISTIC_TABLE[30] == 1000
    x, v = model.denoise((307, -1024), 256, 1)
    assert x == (293, -957)
    assert v == 56


def test_link_words():
    word = model.pack_link(-1024, 1023, 1023)
    assert model.unpack_link(word) == (-1024, 1023, 1023)
    assert model.prior_from_link(word) == ((-2048, 2046), 2046)
    assert model.message_to_link((2047, -2048), 4095) == model.pack_link(1023, -1024, 1023)


# detection at high SNR

def hard_decision_rate(mod, snr_db, count, weak_prior, seed):
    rng = np.random.default_rng(seed)
    levels = gen_cases.constellation_levels(mod)
    weak_word = model.pack_link(0, 0, 1023)
    correct = 0

    for _ in range(count):
        symbols = gen_cases.random_symbols(rng, mod, model.USERS)
        sample_words, row_words = gen_cases.received_re(rng, symbols, snr_db)
        if weak_prior:
            prior_words = [weak_word] * model.USERS
        else:
            prior_words = gen_cases.upstream_priors(rng, symbols)
        messages = model.detect_words(sample_words, row_words, prior_words,
                                      gen_cases.noise_register(snr_db), mod)

        for symbol, word in zip(symbols, messages):
            mean_i, mean_q, _ = model.unpack_link(word)
            decided_i = levels[np.argmin(np.abs(levels - mean_i / 512))]
            decided_q = levels[np.argmin(np.abs(levels - mean_q / 512))]
            correct += decided_i == symbol.real and decided_q == symbol.imag

    return correct / (count * model.USERS)


def test_detection_weak_prior_qam16():
    assert hard_decision_rate(gen_cases.MOD_QAM16, 30.0, 200, True, seed=11) >= 0.95


def test_detection_upstream_prior_qam64():
    assert hard_decision_rate(gen_cases.MOD_QAM64, 30.0, 200, False, seed=12) >= 0.95


# saturation coverage of the corner cases

REACHABLE_SATURATIONS = {
    ("residual_row", "qs"),
    ("residual_row", "tau"),
    ("residual_row", "z_i"),
    ("residual_row", "z_q"),
    ("residual_row", "w_i"),
    ("residual_row", "w_q"),
    ("residual_row", "bank_z_i"),
    ("residual_row", "bank_z_q"),
    ("bp_products", "a_i"),
    ("bp_accumulate", "acc_i"),
    ("bp_accumulate", "acc_q"),
    ("fuse", "r_i"),
    ("fuse", "r_q"),
    ("fuse", "m_i"),
    ("fuse", "m_q"),
    ("denoise_part", "llr"),
    ("message_to_link", "mean_i"),
    ("message_to_link", "mean_q"),
    ("recip", (10, 8)),
    ("recip", (8, 14)),
    ("recip", (14, 8)),
}

REACHABLE_BRANCHES = {
    ("recip", (10, 8), "zero"), ("recip", (10, 8), "left"), ("recip", (10, 8), "right"),
    ("recip", (8, 14), "zero"), ("recip", (8, 14), "left"), ("recip", (8, 14), "right"),
    ("recip", (14, 8), "left"), ("recip", (14, 8), "right"),
    ("recip", (11, 5), "zero"), ("recip", (11, 5), "left"), ("recip", (11, 5), "right"),
    ("decode_w", "left"), ("decode_w", "right"),
    ("encode_rho", "small"), ("encode_rho", "large"), ("encode_rho", "carry"),
}


def saturation_site(frame):
    if frame.f_code.co_name == "recip":
        return ("recip", (frame.f_locals["frac_in"], frame.f_locals["frac_out"]))
    line = linecache.getline(frame.f_code.co_filename, frame.f_lineno)
    return (frame.f_code.co_name, line.split("=")[0].strip())


def record_corners(monkeypatch):
    saturated = set()
    branches = set()
    plain_sat_s, plain_sat_u = model.sat_s, model.sat_u
    plain_recip, plain_decode_w, plain_encode_rho = model.recip, model.decode_w, model.encode_rho

    def sat_s(x, bits):
        result = plain_sat_s(x, bits)
        if result != x:
            saturated.add(saturation_site(sys._getframe(1)))
        return result

    def sat_u(x, bits):
        result = plain_sat_u(x, bits)
        if result != x:
            saturated.add(saturation_site(sys._getframe(1)))
        return result

    def recip(x, frac_in, frac_out, bits):
        if x == 0:
            branch = "zero"
        elif frac_in + frac_out - (x.bit_length() - 1) - 10 >= 0:
            branch = "left"
        else:
            branch = "right"
        branches.add(("recip", (frac_in, frac_out), branch))
        return plain_recip(x, frac_in, frac_out, bits)

    def decode_w(z, exponent, mantissa):
        branches.add(("decode_w", "left" if exponent >= 12 else "right"))
        return plain_decode_w(z, exponent, mantissa)

    def encode_rho(rho):
        exponent, mantissa = plain_encode_rho(rho)
        lead = max(rho, 4).bit_length() - 1
        if exponent == lead - 1:
            branches.add(("encode_rho", "carry"))
        branches.add(("encode_rho", "small" if lead < 6 else "large"))
        return exponent, mantissa

    monkeypatch.setattr(model, "sat_s", sat_s)
    monkeypatch.setattr(model, "sat_u", sat_u)
    monkeypatch.setattr(model, "recip", recip)
    monkeypatch.setattr(model, "decode_w", decode_w)
    monkeypatch.setattr(model, "encode_rho", encode_rho)
    return saturated, branches


def test_edge_cases_cover_saturations(monkeypatch):
    saturated, branches = record_corners(monkeypatch)
    for case in gen_cases.build_cases():
        if case.name.startswith("edge"):
            gen_cases.expected_messages(case)

    # every other saturation is out of reach for any input, so none may fire
    assert saturated == REACHABLE_SATURATIONS
    assert branches == REACHABLE_BRANCHES


# generated files

def test_cases_match_committed(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    committed = REPO / "tests" / "cases"
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert generated
    assert generated == sorted(path.name for path in committed.glob("*.hex"))
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, generated, shallow=False)
    assert mismatch == [] and errors == []


def test_tables_match_committed(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_tables.py"), "--out", str(tmp_path)],
                   check=True)
    for name in ["recip_table.sv", "logistic_table.sv"]:
        assert (tmp_path / name).read_text() == (REPO / "rtl" / name).read_text()
