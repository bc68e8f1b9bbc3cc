from model.gather_schedule import SHAPES, geometry
from model.partition import (ALTERNATING_FIVE, CHUNKS_OF_NINE, GROUPS_OF_TEN, MAX_BREAKPOINTS, Correlator,
                             bank_rule, classify, data_location, pilot_location, tone_of_data)
from model.scenario import signaling_fields
from model.toneplan import decode

ALLOCATIONS = ((0, 8), (1, 2), (2, 1), (3, 0), (4, 1), (5, 0), (8, 0), (9, 1), (10, 2))


def test_breakpoint_table_gives_every_data_tone():
    for kind, index in ALLOCATIONS:
        descriptor = decode(signaling_fields(kind, index))[0][0]
        state = classify(descriptor)
        assert len(state.breakpoints) <= MAX_BREAKPOINTS
        assert len(state.data_tones) == state.n_sd and not state.descriptor_error
        assert [tone_of_data(state, d) for d in range(state.n_sd)] == state.data_tones


def test_every_shape_has_a_whole_number_of_rows():
    for shape in SHAPES:
        for dcm in (False, True):
            n_sd, d_tm, rows = geometry(shape, dcm)
            assert rows * d_tm == (n_sd // 2 if dcm else n_sd)


def test_banks_and_addresses():
    assert data_location(10, GROUPS_OF_TEN) == (1, 5)
    assert data_location(11, GROUPS_OF_TEN) == (0, 5)
    assert data_location(5, ALTERNATING_FIVE) == (1, 0)
    assert data_location(12, ALTERNATING_FIVE) == (0, 7)
    assert data_location(4, CHUNKS_OF_NINE) == (0, 4)
    assert data_location(5, CHUNKS_OF_NINE) == (1, 5)
    assert data_location(9, CHUNKS_OF_NINE) == (1, 0)
    assert data_location(23, CHUNKS_OF_NINE) == (1, 14)
    assert data_location(27, CHUNKS_OF_NINE) == (1, 9)
    assert pilot_location(9) == (1, 248)
    assert pilot_location(7) == (0, 251)


def test_bank_rule_follows_dcm_and_the_mapper_distance():
    assert [bank_rule(False, d_tm) for d_tm in (1, 3, 9, 12, 20)] == [GROUPS_OF_TEN] * 2 + [CHUNKS_OF_NINE] + [GROUPS_OF_TEN] * 2
    assert bank_rule(True, 9) == ALTERNATING_FIVE


def test_one_pilot_product():
    state = classify(decode(signaling_fields(0, 0))[0][0])
    assert state.pilot_tones == [18, 32]
    correlator = Correlator()
    correlator.write(0, (8192, 0))
    sums, _ = correlator.correlate(state, 0, 0, [(4096, 0), (0, 0)])
    assert sums == (4096, 0, (4096 * ((8192 * (18 - 2048)) >> 11)) >> 9, 0)
    sums, _ = correlator.correlate(state, 5, 0, [(4096, 0), (0, 0)])
    assert sums[0] == -4096
    sums, _ = correlator.correlate(state, 4, 0, [(0, 0), (0, 0)])
    assert sums == (0, 0, 0, 0)


def test_chunks_of_nine_stay_below_the_pilot_words_for_every_n_sd():
    locations = [data_location(w, CHUNKS_OF_NINE) for w in range(490)]
    assert len(set(locations)) == 490
    assert max(address for _, address in locations) == 246
    assert max(data_location(w, CHUNKS_OF_NINE)[1] for w in range(351)) == 179
