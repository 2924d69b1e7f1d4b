#!/usr/bin/env python3
"""Checks of the reference model against figures worked out by hand."""

import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import epc_model as model

RECIP_SPEC = [248, 234, 221, 210, 200, 191, 182, 174, 167, 161, 155, 149, 144, 139, 134, 130]


def test_recip_table():
    assert model.recip_table() == RECIP_SPEC, model.recip_table()
    assert model.reciprocal(1) == (0, 0, 248)
    assert model.reciprocal(65280) == (15, 15, 130)


def test_rounding():
    assert [model.sc(total) for total in (0, 1, 2, 5, 6, 261120)] == [0, 0, 1, 1, 2, 65280]
    assert model.sc(262141) == 65535
    assert model.sc(255 * 25575) == 65535

    # Slope 1 with G * (T - I) = 16 gives X = 3968, exactly 15.5 after the shift by 8
    cfg = model.configuration(G=1, T=1000)
    assert model.dose_delta(1, 1000 - 16, cfg) == 16
    assert model.dose_delta(1, 1000 + 16, cfg) == -15
    assert model.dose_delta(1, 1000 + 17, cfg) == -16


def test_worked_example():
    cfg = model.configuration()
    window = [[255] * 6 + [0] * 6 for _ in range(12)]
    previous = model.initial_previous(window, cfg)
    dose, intensity, deltas = model.iteration(window, previous, cfg)

    assert model.kernel_sum(cfg) == 1024
    assert (previous[5][5], previous[5][6]) == (65280, 0)
    assert model.edge_slope(previous, 5, 5, cfg["T"]) == 65280
    assert model.edge_slope(previous, 5, 6, cfg["T"]) == 65280
    assert model.reciprocal(65280) == (15, 15, 130)

    # Column weights 384, 256 and 64, so I = sc(255 * 704) and sc(255 * 320)
    assert (intensity[5][5], intensity[5][6]) == (44880, 20400)
    assert (deltas[(5, 5)], deltas[(5, 6)]) == (-6, 6)
    assert (dose[5][5], dose[5][6]) == (249, 6)
    assert sorted({x for _, x in deltas}) == [5, 6]


def test_constant_window():
    for cfg in (model.configuration(), model.configuration(T=0), model.configuration(G=255)):
        for level in (0, 1, 127, 128, 254, 255):
            window = [[level] * 12 for _ in range(12)]
            assert model.correct_block(window, cfg) == [[level] * 8 for _ in range(8)], (cfg, level)


def test_single_edge():
    # With w00 = 4 alone, I equals the dose. Iteration 1 moves 110|90 by -8 and +8
    # (slope 20, R 200), iteration 2 by -2 and +2 on the same slope, and iteration 3
    # sees P = 102|98 (slope 4, R 248) with I = 100 = T, so it moves nothing.
    cfg = model.configuration(w00=4, w01=0, w02=0, w11=0, w12=0, w22=0, T=100, G=16)
    window = [[110] * 6 + [90] * 6 for _ in range(12)]
    expected = [110, 110, 110, 100, 100, 90, 90, 90]
    assert model.correct_block(window, cfg) == [expected] * 8

    transposed = [list(row) for row in zip(*window)]
    assert model.correct_block(transposed, cfg) == [[value] * 8 for value in expected]


def test_window_words():
    width, height = 8, 2
    frame = [[(r << 8) | c | (1 << 63) for c in range(width)] for r in range(8 * height)]
    words = model.window_words(frame, 0, 0)
    assert len(words) == 36
    assert words[0:6] == [0] * 6
    assert words[6:9] == [0, frame[0][0], frame[0][1]]
    assert words[33:36] == [0, frame[9][0], frame[9][1]]

    words = model.window_words(frame, 1, width - 1)
    assert words[0:3] == [frame[6][6], frame[6][7], 0]
    assert words[30:36] == [0] * 6

    window = model.window_pixels([model.pack(range(8 * m, 8 * m + 8)) for m in range(3)] * 12)
    assert window[0] == list(range(6, 18))


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
