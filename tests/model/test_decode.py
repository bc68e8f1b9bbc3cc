from model.toneplan import (PILOT_POSITION, PILOT_USE_HIGH, PILOT_USE_LOW, ROWS, RU_CONTROL, SEGMENT_FIRST,
                            SEGMENT_LAST, config_words, decode, descriptor_from_words)
from model.scenario import signaling_fields


def descriptors(kind, index, **fields):
    return decode(signaling_fields(kind, index, **fields))


def test_ru26_in_block_5():
    subblocks, error = descriptors(0, 45)
    assert not error
    ru = subblocks[1]
    assert [subblocks[b] is None for b in (0, 2, 3)] == [True] * 3
    assert ru.segments == [(259 + 1, 259 + 26)]
    assert ru.pilot_positions == [259 + 6, 259 + 20]
    assert (ru.n_sd, ru.d_tm, ru.rows) == (24, 1, 24)


def test_ru996_pilots_and_words():
    subblocks, error = descriptors(5, 2, dcm=True, z=5)
    ru = subblocks[2]
    assert ru.segments == [(12, 509), (515, 1012)]
    assert ru.pilot_positions[:3] == [44, 112, 178] and ru.pilot_positions[-1] == 980
    words = config_words(ru)
    assert words[RU_CONTROL] == 1 | 1 << 1 | 5 << 2
    assert (words[ROWS], words[SEGMENT_FIRST + 1], words[SEGMENT_LAST + 1]) == (35, 515, 1012)
    assert words[PILOT_POSITION + 8] == 536
    assert descriptor_from_words(words).pilot_positions == ru.pilot_positions


def test_mru484_242_correlates_the_complete_half():
    subblocks, error = descriptors(10, 5)
    ru = subblocks[1]
    assert (ru.n_sd, ru.rows, len(ru.segments), len(ru.pilot_positions)) == (702, 78, 3, 24)
    words = config_words(ru)
    assert (words[PILOT_USE_LOW], words[PILOT_USE_HIGH]) == (0xFF00, 0xFF)


def test_punctured_4x996():
    subblocks, error = descriptors(7, 0, puncturing=0x0F30)
    assert not error
    assert [s and s.shape for s in subblocks] == ["RU996", "RU484", None, "RU996"]
    assert subblocks[1].segments == [(524, 765), (771, 1012)]


def test_unsupported_allocations():
    assert descriptors(0, 40, bandwidth=2)[1]
    assert descriptors(11, 0)[1]
    assert descriptors(3, 0, puncturing=1)[1]
    assert descriptors(7, 0, puncturing=0x5)[1]
    assert descriptors(6, 1, bandwidth=3)[1]
    assert descriptors(0, 144)[1]
    assert descriptors(7, 0, bandwidth=5)[1]
    assert all(d is None for d in descriptors(7, 0, puncturing=0x0F30 | 0x5)[0])
