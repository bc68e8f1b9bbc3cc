import math

import pytest

from model.arithmetic import POLARITY, Rotator, cordic_angle, pilot_sign, sine_table


def test_pilot_polarity_start():
    assert POLARITY[:8] == (1, 1, 1, 1, -1, -1, -1, 1)
    assert len(POLARITY) == 127
    assert pilot_sign(4, 0, 1) == -1
    assert pilot_sign(0, 4, 3) == 1


@pytest.mark.parametrize("x, y", [(1000, 0), (0, 1000), (-1000, 0), (1000, 1000), (-1000, -1000),
                                  (3, -70000), (100000, 57735), (-131072, 5)])
def test_cordic_angles(x, y):
    expected = round(math.atan2(y, x) / (2 * math.pi) * 65536)
    error = (cordic_angle(x, y) - expected + 32768) % 65536 - 32768
    assert abs(error) <= 8


def test_cordic_of_zero_is_a_fixed_angle():
    assert cordic_angle(0, 0) == 18177


def test_sine_tables():
    assert sine_table(256)[:3] == (101, 302, 503)
    assert sine_table(128)[-1] == 32766 and sine_table(512)[0] == 50


def test_rotator_quadrants():
    rotator = Rotator(256)
    assert rotator.rotate_scalar((1000, 0), 16384, +1) == (-3, 1000)
    assert rotator.rotate_scalar((1000, 0), 16384, -1) == (-3, -1000)
    assert rotator.rotate_scalar((1000, 0), 32768, +1) == (-1000, -3)
    assert rotator.rotate_scalar((32767, -32767), 8192, +1)[0] == 32767
