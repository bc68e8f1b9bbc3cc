import numpy as np
import pytest

from model import Model, make_packet
from model.partition import SlotState
from model.slots import SlotFlags, SlotSequencer
from model.toneplan import RU996, RU4X996


def started(sequencer, symbol):
    slot = sequencer.name(symbol)
    sequencer.delivered()
    sequencer.start(symbol)
    return slot


def test_symbols_alternate_between_slots():
    sequencer = SlotSequencer()
    assert [started(sequencer, m) for m in range(5)] == [0, 1, 0, 1, 0]
    assert [command.first for command in sequencer.commands] == [True, False, False, False, False]


def test_a_cut_symbol_gives_its_slot_to_the_next():
    # Symbol 4 is read from slot 0 while every stream cuts symbol 5 and then symbol 6.
    sequencer = SlotSequencer()
    for m in range(5):
        started(sequencer, m)
    assert sequencer.name(5) == 1
    assert sequencer.drop(5) == 1
    assert sequencer.name(6) == 1
    assert sequencer.drop(6) == 1
    assert sequencer.name(7) == 1
    sequencer.delivered()
    assert sequencer.start(7) == 1
    assert sequencer.name(8) == 0
    kinds = [(command.kind, command.slot) for command in sequencer.commands[5:]]
    assert kinds == [("drop", 1), ("drop", 1), ("start", 1)]


def test_no_free_slot_drops_the_symbol_without_touching_the_others():
    sequencer = SlotSequencer()
    started(sequencer, 0)
    assert sequencer.name(1) == 1
    assert sequencer.name(2) is None
    assert sequencer.drop(2) == 0
    assert sequencer.pending == [None, 1] and sequencer.reading == 0


def test_packet_start_drops_the_symbols_in_collection():
    sequencer = SlotSequencer()
    started(sequencer, ("a", 0))
    assert sequencer.name(("a", 1)) == 1
    assert sequencer.packet_start() == [1]
    assert (sequencer.commands[-1].kind, sequencer.commands[-1].first) == ("drop", False)
    assert sequencer.name(("b", 0)) == 1
    sequencer.delivered()
    sequencer.start(("b", 0))
    assert sequencer.commands[-1].first


def test_written_flag_is_set_by_fft_sop_and_cleared_by_its_command():
    flags = SlotFlags()
    state = SlotState(active=True)
    flags.sop(1, state)
    assert flags.use(1) is state and flags.use(1) is None
    assert flags.use(0) is None


def test_model_reuses_the_cut_slot_and_counts_every_drop():
    model = Model()
    dropped = [False] * 5 + [True, True] + [False] * 2
    result = model.run_packet(make_packet(RU4X996, 0, symbols=9, dropped=dropped, cpe_degrees=20))
    assert [symbol.slot for symbol in result.symbols] == [0, 1, 0, 1, 0, 1, 1, 1, 0]
    assert [symbol.symbol_count for symbol in result.symbols] == list(range(9))
    reference = Model().run_packet(make_packet(RU4X996, 0, symbols=9, dropped=dropped, cpe_degrees=20))
    assert all(np.array_equal(a.lanes[s], b.lanes[s]) for a, b in zip(result.symbols, reference.symbols)
               if not a.dropped for s in range(4))


def test_silent_streams_read_nothing_from_the_last_packet():
    # Packet A fills every slot of every partition; packet B is RU996 0 at 80 MHz with the streams of
    # subblocks 1 to 3 silent.
    model = Model()
    model.run_packet(make_packet(RU4X996, 0, symbols=9, cpe_degrees=30))
    silent = {m: (1, 2, 3, 5, 6, 7) for m in range(3)}
    second = make_packet(RU996, 0, bandwidth=2, symbols=3, cpe_degrees=-60)
    second.silent = silent
    result = model.run_packet(second)
    alone = Model().run_packet(make_packet(RU996, 0, bandwidth=2, symbols=3, cpe_degrees=-60))
    for symbol, fresh in zip(result.symbols, alone.symbols):
        assert symbol.lanes[1:] == [None, None, None]
        assert all(symbol.sums[p] == (0, 0, 0, 0) for p in silent[0])
        assert np.array_equal(symbol.lanes[0], fresh.lanes[0])
        assert (symbol.corr_phase, symbol.corr_slope) == (fresh.corr_phase, fresh.corr_slope)


def test_a_silent_active_stream_is_refused():
    packet = make_packet(RU996, 0, bandwidth=2, symbols=1)
    packet.silent = {0: (4,)}
    with pytest.raises(ValueError, match="active stream is silent"):
        Model().run_packet(packet)
