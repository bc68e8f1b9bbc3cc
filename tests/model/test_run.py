import numpy as np

from model import Model, Registers, make_packet, run
from model.convergence import check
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
    largest, _ = check("RU996 subblock 0")
    assert largest < 2.0
    largest, _ = check("4x996")
    assert largest < 21.0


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
