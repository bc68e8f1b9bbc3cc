import re
from pathlib import Path

import pytest

from model.gather_schedule import (over_limit, prove_chunks_of_nine, prove_ru996, row_name, rows_of_table, rst_table,
                                   schedule)
from model.partition import CHUNKS_OF_NINE, GROUPS_OF_TEN, data_location, read_order


def alternating_groups(w, dcm):
    return (w // 5) % 2, 5 * (w // 10) + w % 5


def test_ru996_bank_rule_holds_in_both_modes():
    assert prove_ru996()


def test_groups_of_ten_without_dcm_fail_the_proof():
    with pytest.raises(AssertionError, match="no DCM: pair 0"):
        prove_ru996(location=alternating_groups)


def test_ru996_schedule_meets_the_budget():
    for dcm in (False, True):
        row = schedule("RU996", dcm)
        assert (row["pairs"], row["two_cycle"], row["read_cycles"], row["latency"]) == (490, 0, 490, 530)
        assert row["read_ahead"] <= 4


def test_straddling_pairs_use_the_save_register():
    reads = read_order(980, 20, 49, False)
    saved = [m for m, read in enumerate(reads) if read.saved]
    assert len(saved) == 10
    assert reads[24].pair == (960, 1)
    assert reads[24].saved


def test_ldpc_order_of_ru26_and_dcm_pairs():
    assert [read.pair for read in read_order(24, 1, 24, False)][:3] == [(0, 1), (2, 3), (4, 5)]
    assert [read.pair for read in read_order(102, 3, 17, True)][:3] == [(0, 51), (3, 54), (6, 57)]


def test_specification_table_matches_the_model():
    text = (Path(__file__).resolve().parents[2] / "doc" / "specification.rst").read_text()
    section = text.split("Latency of every RU\n===================\n", 1)[1]
    section = re.split(r"\n[^\n]+\n=+\n", section, maxsplit=1)[0]
    assert rst_table(rows_of_table()) in section


def previous_rule(w, rule):
    return data_location(w, GROUPS_OF_TEN if rule == CHUNKS_OF_NINE else rule)


def test_chunks_of_nine_hold_for_d_tm_9_without_dcm():
    assert prove_chunks_of_nine()


def test_groups_of_ten_fail_the_chunk_proof():
    with pytest.raises(AssertionError, match=r"RU242: pair 14 \(19, 28\) needs two cycles"):
        prove_chunks_of_nine(location=previous_rule)


def test_previous_rule_is_over_the_symbol_limit():
    late = [(row_name(row), row["latency"]) for row in over_limit(rows_of_table(previous_rule))]
    assert late == [("MRU484+242 (no DCM)", 586)]


def test_mru484_242_schedule():
    assert [(row["two_cycle"], row["read_cycles"], row["latency"]) for row in
            (schedule("MRU484+242", False), schedule("MRU484+242", True))] == [(39, 390, 430), (35, 386, 426)]
