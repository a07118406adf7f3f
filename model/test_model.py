import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dd_cycles
import dd_model as dm
import gen_cases as gc

E = dm.EMPTY
FOLD_REVERSE = "--wrong-fold" in sys.argv


def build(tracks, threshold=3):
    config = dm.Config()
    config.threshold = threshold
    event = dm.Event(gc.header(1), config)
    for value in tracks:
        event.offer(value)
    return event


def survivors(event):
    return [(s.arrival, merged) for s, _, merged in dm.resolve(event, FOLD_REVERSE)]


def test_dr3_chain():
    # A > B > C, A-B and B-C duplicates, A and C two curvature bins apart
    a = gc.at(50, 2, 4, [1, 2, 3, 4, 5, E])
    b = gc.at(40, 3, 4, [1, 2, 3, 4, 6, 7])
    c = gc.at(30, 4, 4, [8, 9, 10, 4, 6, 7])
    result = survivors(build([c, b, a]))
    assert [arrival for arrival, _ in result] == [2, 0], result
    assert result[0][1] == [1, 2, 3, 4, 5, 7], result


def test_dr4_fold():
    # X is a duplicate of A and B, A takes it, so B folds from Y
    a = gc.at(60, 2, 2, [1, 2, 3, 4, 5, 6])
    b = gc.at(50, 3, 3, [1, 7, 8, 9, 10, E])
    x = gc.at(45, 3, 2, [1, 2, 3, 9, 10, 11])
    y = gc.at(40, 4, 3, [12, 7, 8, 9, 13, 14])
    result = dict(survivors(build([y, x, b, a])))
    assert sorted(result) == [2, 3], result
    assert result[2] == [1, 7, 8, 9, 10, 14], result


def test_dr5_order():
    # Equal quality, different buckets: the lower bucket index wins over arrival
    s = gc.at(50, 3, 3, [1, 2, E, 4, 5, 6])
    late_low = gc.at(30, 2, 2, [1, 2, 20, 4, 5, 21])
    early_high = gc.at(30, 4, 4, [1, 2, 30, 4, 5, 31])
    result = survivors(build([s, early_high, late_low]))
    assert result == [(0, [1, 2, 20, 4, 5, 6])], result

    # Same bucket: the lower position wins
    first = gc.at(30, 3, 3, [1, 2, 40, 4, 5, 41])
    second = gc.at(30, 3, 3, [1, 2, 50, 4, 5, 51])
    result = survivors(build([s, first, second]))
    assert result == [(0, [1, 2, 40, 4, 5, 6])], result

    # Quality comes before the bucket index
    better = gc.at(31, 4, 4, [1, 2, 60, 4, 5, 61])
    result = survivors(build([s, late_low, better]))
    assert result == [(0, [1, 2, 60, 4, 5, 6])], result


def test_threshold_zero():
    # Every candidate is a duplicate, also with no stub in common
    near = [gc.at(10 + n, 3, 3, [100 + 6 * n + layer for layer in range(6)]) for n in range(4)]
    far = gc.at(5, 6, 6, [200, 201, 202, 203, 204, 205])
    result = survivors(build(near + [far], threshold=0))
    assert [arrival for arrival, _ in result] == [3, 4], result


def test_threshold_seven():
    # Six layers can never reach seven shared stubs
    same = [gc.at(20, 3, 3, [1, 2, 3, 4, 5, 6]) for _ in range(3)]
    result = survivors(build(same, threshold=7))
    assert [arrival for arrival, _ in result] == [0, 1, 2], result


def test_rank_tie():
    # Equal quality: the earlier arrival is the reference
    first = gc.at(20, 3, 3, [1, 2, 3, 4, E, E])
    second = gc.at(20, 3, 4, [1, 2, 3, 4, 5, 6])
    result = survivors(build([first, second]))
    assert result == [(0, [1, 2, 3, 4, 5, 6])], result


def test_cycle_model_matches():
    # Speculation in the cycle model must give the same survivors
    for name in ("dr3_chain", "dr4_fold", "dr5_order", "prov_full"):
        events = dd_cycles.load_events(os.path.join(gc.CASE_DIR, name + ".stim.hex"))
        results, words = dd_cycles.simulate(events, lanes=8, store_depth=4)
        assert dd_cycles.check_survivors(events, results, words), name


def test_cases_current():
    # Committed vectors are exactly what the generator writes
    with tempfile.TemporaryDirectory() as directory:
        with open(os.devnull, "w") as quiet:
            saved, sys.stdout = sys.stdout, quiet
            try:
                gc.main(["gen_cases.py", directory])
            finally:
                sys.stdout = saved
        names = sorted(os.listdir(directory))
        assert names, "generator wrote no case"
        match, mismatch, errors = filecmp.cmpfiles(directory, gc.CASE_DIR, names, shallow=False)
        assert not mismatch and not errors, mismatch + errors


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s  %s" % (name, error))
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
