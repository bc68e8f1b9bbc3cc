import numpy as np
import pytest

from model import Model, Registers, make_packet, run
from model.arithmetic import wrap
from model.convergence import check, run_case, settling
from model.loops import Detection, Loops
from model.partition import Correlator
from model.scenario import residual_phase


def test_4x996_four_symbols():
    packet = make_packet(7, 0, symbols=4, cpe_degrees=30)
    result = run([packet])[0]
    assert len(result.symbols) == 4
    for symbol in result.symbols:
        assert not symbol.hold
        assert [lane.shape for lane in symbol.lanes] == [(490, 8)] * 4
    assert abs(result.symbols[0].corr_phase - round(30 / 360 * 65536)) < 40
    worst, _ = residual_phase(packet, result)
    assert np.all(worst < 1.0)


def test_small_rus_and_a_dropped_symbol():
    packets = [make_packet(0, 3, symbols=3, dropped=[False, True, False], cpe_degrees=-20),
               make_packet(9, 1, symbols=2, dcm=True), make_packet(2, 17, symbols=2, z=9)]
    results = run(packets)
    assert results[0].symbols[1].dropped and results[0].symbols[2].symbol_count == 2
    assert results[0].symbols[2].lanes[0].shape == (12, 8)
    assert results[1].symbols[0].lanes[0].shape == (63, 8)
    assert results[2].symbols[0].lanes[2].shape == (51, 8)
    for packet, result in zip(packets, results):
        worst, _ = residual_phase(packet, result)
        assert np.nanmax(worst) < 2.0


def test_zero_references_hold_the_loops():
    packet = make_packet(5, 1, symbols=3, cpe_degrees=40, zero_reference_symbols=(0,))
    result = run([packet])[0]
    held, first = result.symbols[:2]
    assert held.hold and held.sums[1] == (0, 0, 0, 0) and held.corr_phase == 0
    assert not first.hold and abs(first.corr_phase - round(40 / 360 * 65536)) < 40


def test_allocation_error_starts_no_symbol():
    result = run([make_packet(1, 20, bandwidth=2)])[0]
    assert result.allocation_error and result.symbols == []


def test_loops_converge_at_20_ppm():
    largest, rms = check("RU996 subblock 0")
    assert largest <= 1.0 and rms <= 0.6
    largest, rms = check("4x996")
    assert largest <= 0.5 and rms <= 0.2


def test_convergence_check_fails_once_the_slope_saturates(monkeypatch):
    # A 16-bit corr_slope reaches its limit at symbol 312 of 20 ppm, and the band edges then drift away.
    monkeypatch.setattr("model.loops.SLOPE_BITS", 16)
    monkeypatch.setattr("model.partition.SLOPE_BITS", 16)
    with pytest.raises(AssertionError, match="4x996"):
        check("4x996")


def test_slope_range_covers_40_ppm():
    # Two clocks at opposite 20 ppm limits: the slope reaches about 84,000 units in 400 symbols.
    registers, worst, _ = run_case("4x996", drift_ppm=40.0)
    assert settling(worst, 0.5) <= 8


def test_register_writes_between_packets_reach_the_loops():
    registers = Registers()
    model = Model(registers)
    packet = make_packet(5, 1, symbols=2, cpe_degrees=40)
    assert model.run_packet(packet).symbols[0].corr_phase != 0
    registers.phase_enable = False
    assert [s.corr_phase for s in model.run_packet(packet).symbols] == [0, 0]

    registers.phase_enable = True
    registers.phase_kp = 0x1_4000
    wide = model.run_packet(make_packet(5, 1, symbols=3, cpe_degrees=40, drift_ppm=10.0))
    plain = Model(Registers(phase_kp=0x4000)).run_packet(make_packet(5, 1, symbols=3, cpe_degrees=40, drift_ppm=10.0))
    assert [s.corr_phase for s in wide.symbols] == [s.corr_phase for s in plain.symbols]


def detection(e_p, e_s=0, kc=0, hold=False):
    return Detection(hold, 0, (0, 0), (0, 0), e_p, e_s, kc, 0, 0, 0)


def test_loops_predict_and_coast_on_the_prediction():
    loops = Loops()
    registers = Registers(slope_kp=0x8000)
    loops.update(detection(1000), registers)
    assert (loops.corr_phase, loops.older_phase, loops.predicted_phase) == (1000, 1000, 1000)
    loops.update(detection(2000, e_s=600, kc=64), registers)
    assert (loops.corr_slope, loops.predicted_slope) == (300, 600)
    assert (loops.corr_phase, loops.older_phase, loops.predicted_phase) == (1700, 1000, 2400)
    loops.update(detection(-5000, hold=True), registers)
    assert (loops.corr_phase, loops.corr_slope, loops.predicted_phase, loops.predicted_slope) == (2400, 600, 3100, 900)
    assert loops.previous_phase == 1700

    loops.clear()
    loops.update(detection(30000), registers)
    loops.update(detection(4000), registers)
    assert (loops.corr_phase, loops.predicted_phase) == (32000, 32000 * 2 - 30000 - 65536)


def test_correlator_keeps_the_last_two_corrections():
    correlator = Correlator()
    correlator.start_packet()
    correlator.receive(100, 20)
    assert correlator.prediction() == (100, 20)
    correlator.receive(150, 131071)
    assert correlator.prediction() == (200, 131071)
    correlator.receive(-32768, -131072)
    assert correlator.prediction() == (wrap(-65536 - 150, 16), -131072)
    correlator.start_packet()
    correlator.receive(7, 3)
    assert correlator.prediction() == (7, 3)
