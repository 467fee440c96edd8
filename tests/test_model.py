"""Checks of the reference model against the interface specification."""

import math
import shutil
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path
from unittest import mock

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cdec_model as model  # noqa: E402
import gen_cases  # noqa: E402

GEN_CASES = ROOT / "model" / "gen_cases.py"
CASES_DIR = ROOT / "tests" / "cases"


def run_generator(*args):
    return subprocess.run([sys.executable, str(GEN_CASES), *args],
                          capture_output=True, text=True, timeout=300)


class ArithmeticTest(unittest.TestCase):

    def test_worked_examples(self):
        self.assertEqual(model.result(100, 0x6000, -3), 147)
        self.assertEqual(model.result(-3, 0x2000, 0), -1)
        self.assertEqual(model.result(30000, 0x8000, 0), 32767)

    def test_half_rounds_up(self):
        self.assertEqual(model.result(1, 0x2000, 0), 1)
        self.assertEqual(model.result(-1, 0x2000, 0), 0)
        self.assertEqual(model.result(-5, 0x2000, 0), -2)
        self.assertEqual(model.result(-3, 0x1000, 0), -1)

    def test_matches_exact_rounding(self):
        for d in range(-32640, 32641, 97):
            for gain in (0, 1, 0x1000, 0x2001, 0x3FFF, 0x4000, 0x6000, 0xABCD, 0xFFFF):
                for offset in (-0x8000, -7, 0, 5, 0x7FFF):
                    exact = math.floor(Fraction(d * gain, 1 << 14) + Fraction(1, 2)) + offset
                    expected = max(-32768, min(32767, exact))
                    self.assertEqual(model.result(d, gain, offset), expected, (d, gain, offset))

    def test_saturation(self):
        self.assertEqual(model.result(-30000, 0x8000, 0), -32768)
        self.assertEqual(model.result(3, 0xFFFF, 0x7FFF), 32767)
        self.assertEqual(model.result(-3, 0xFFFF, -0x8000), -32768)
        self.assertEqual(model.result(32640, 0xFFFF, 0x7FFF), 32767)
        self.assertEqual(model.result(0, 0, -0x8000), -32768)

    def test_rejects_wide_inputs(self):
        for d, gain, offset in ((0, 0x10000, 0), (0, -1, 0), (0, 0, 0x8000), (0x8000, 0, 0)):
            with self.assertRaises(ValueError):
                model.result(d, gain, offset)


class ScheduleTest(unittest.TestCase):

    def test_weights_run_from_n_to_1(self):
        for n in (2, 3, 4, 6, 128, 255):
            schedule = model.row_schedule(n)
            self.assertEqual(len(schedule), 2 * n + 4)
            self.assertEqual([p.index for p in schedule], list(range(2 * n + 4)))

            reset_level = [p.weight for p in schedule if p.operation == "subtract"]
            signal_level = [p.weight for p in schedule if p.operation == "add"]
            self.assertEqual(reset_level, list(range(n, 0, -1)))
            self.assertEqual(signal_level, list(range(n, 0, -1)))
            self.assertTrue(all(p.phase == 0 for p in schedule[1:n + 1]))
            self.assertTrue(all(p.phase == 1 for p in schedule[n + 2:2 * n + 2]))
            self.assertEqual(schedule[n + 2].weight, n)
            self.assertEqual(schedule[2 * n + 1].weight, 1)

            resets = [p.index for p in schedule if p.col_reset]
            self.assertEqual(resets, [0, n + 1])
            idle = [p.index for p in schedule if p.operation == "none"]
            self.assertEqual(idle, [0, n + 1, 2 * n + 2, 2 * n + 3])

    def test_row_length(self):
        self.assertEqual(model.row_cycles(128), 66560)
        self.assertEqual(model.row_cycles(2), 8 * 256)

    def test_n_range(self):
        for n in (0, 1, 256):
            with self.assertRaises(ValueError):
                model.row_schedule(n)


class ColumnSumTest(unittest.TestCase):

    def test_range_at_n_255(self):
        n = 255
        length = 2 * n + 4
        reset_ones = [1 if p <= n else 0 for p in range(length)]
        signal_ones = [0 if p <= n else 1 for p in range(length)]
        self.assertEqual(model.column_sum(n, reset_ones), -32640)
        self.assertEqual(model.column_sum(n, signal_ones), 32640)
        self.assertEqual(model.column_sum(n, [1] * length), 0)
        self.assertEqual(model.column_sum(n, [0] * length), 0)

    def test_each_period_alone(self):
        for n in (2, 5, 128):
            for p in range(2 * n + 4):
                bits = [0] * (2 * n + 4)
                bits[p] = 1
                if 1 <= p <= n:
                    expected = -(n + 1 - p)
                elif n + 2 <= p <= 2 * n + 1:
                    expected = 2 * n + 2 - p
                else:
                    expected = 0
                self.assertEqual(model.column_sum(n, bits), expected, f"N = {n}, period {p}")

    def test_overflow_is_caught(self):
        long_row = [model.Period(p, 0, 1, 255, "add") for p in range(200)]
        with mock.patch.object(model, "row_schedule", return_value=long_row):
            with self.assertRaises(OverflowError):
                model.column_sum(255, [1] * 200)


class GeneratorTest(unittest.TestCase):

    def test_thresholds(self):
        self.assertEqual(model.threshold(5, 4, 100, 4), 64)
        self.assertEqual(model.threshold(5, 5, 100, 4), (700 + 65) % 256)
        self.assertEqual(model.threshold(0, 200, 0, 128), 0)

    def test_zero_threshold_gives_no_ones(self):
        for column in range(0, 4096, 256):
            bits = model.column_bits(0x1, 0, column, 128)
            self.assertEqual(sum(bits[129:]), 0, f"column {column}")

    def test_reset_level_density(self):
        bits = [model.bit(0x1, r, p, c, 8) for r in range(4) for p in range(9) for c in range(0, 4096, 37)]
        self.assertAlmostEqual(sum(bits) / len(bits), 0.25, delta=0.03)

    def test_coefficient_sequence(self):
        self.assertEqual(model.xorshift32(1), 270369)
        workload = gen_cases.coefficients(0xA, "workload")
        self.assertEqual(len(workload), 4096)
        self.assertTrue(all(0x3000 <= g <= 0x5000 and -512 <= o <= 511 for g, o in workload))
        full = gen_cases.coefficients(0xB, "full")
        for column, pair in gen_cases.EXTREME_COEFFICIENTS.items():
            self.assertEqual(full[column], pair)


class OutputTest(unittest.TestCase):

    def test_header_layout(self):
        self.assertEqual(model.header(0x1234, 0x5678, 0xA, 0xAB), 0x0000AB0A56781234)
        self.assertEqual(model.header(0x1ABCD, 0, 0, 2), 0x000002000000ABCD)
        self.assertEqual(model.header(0, 70000, 0, 2) >> 16 & 0xFFFF, 0xFFFF)
        with self.assertRaises(ValueError):
            model.header(0, 0, 0x10, 2)

    def test_beat_packing(self):
        results = [c - 2048 for c in range(4096)]
        beats = model.row_beats(results)
        self.assertEqual(len(beats), 1024)
        self.assertEqual(beats[0], 0xF803F802F801F800)
        self.assertEqual(beats[1023], 0x07FF07FE07FD07FC)

    def test_stream_with_drops_and_errors(self):
        coefficients = [(0x4000, c % 7 - 3) for c in range(4096)]
        n_per_row = [2, 3, 2, 4, 2]
        beats = model.stream(0x5, n_per_row, coefficients, dropped={1, 2}, withheld=((0, 1), (1, 0), (3, 3)))
        self.assertEqual(len(beats), 3 * 1025)

        headers = [i for i, beat in enumerate(beats) if beat[1]]
        lasts = [i for i, beat in enumerate(beats) if beat[2]]
        self.assertEqual(headers, [0, 1025, 2050])
        self.assertEqual(lasts, [1024, 2049, 3074])
        self.assertEqual(beats[0][0], model.header(0, 0, 0b0010, 2))
        self.assertEqual(beats[1025][0], model.header(3, 2, 0b1000, 4))
        self.assertEqual(beats[2050][0], model.header(4, 0, 0, 2))

        expected = model.row_beats(model.row_results(0x5, 3, 4, coefficients))
        self.assertEqual([beat[0] for beat in beats[1026:2050]], expected)

    def test_late_errors_flag_their_own_row(self):
        rows = [3, 3, 2]
        end0 = model.row_cycles(3) - 1
        errors = [(end0, 1), (end0 + 1, 2), (end0 - 600, 0)]
        self.assertEqual(model.error_row(end0, rows), 0)
        self.assertEqual(model.error_row(end0 + 1, rows), 1)
        self.assertEqual(model.late_flags(0, errors, rows), 0b0011)
        self.assertEqual(model.late_flags(1, errors, rows), 0b0100)
        self.assertEqual(model.late_flags(2, errors, rows), 0)
        with self.assertRaises(ValueError):
            model.error_row(sum(model.row_cycles(n) for n in rows), rows)

    def test_stall_allowance(self):
        self.assertEqual(model.stall_allowance(128), 64754)
        self.assertEqual(model.stall_allowance(2), 242)
        self.assertEqual(model.stall_allowance(2, gain_lanes=2), 243)

    def test_stream_row_number_wraps_and_drops_saturate(self):
        coefficients = [(0x4000, 0)] * 4096
        beats = model.stream(0x5, [2] * 70001, coefficients, dropped=set(range(70000)))
        self.assertEqual(len(beats), 1025)
        self.assertEqual(beats[0][0], model.header(70000 % 65536, 0xFFFF, 0, 2))
        expected = model.row_beats(model.row_results(0x5, 70000 % 65536, 2, coefficients))
        self.assertEqual([beat[0] for beat in beats[1:]], expected)


class CaseFilesTest(unittest.TestCase):

    def test_check_passes_on_committed_files(self):
        run = run_generator("--check")
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)

    def test_check_fails_on_changed_file(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "tests" / "cases"
            shutil.copytree(CASES_DIR, copy)

            expect = copy / "short" / "expect.hex"
            lines = expect.read_text().splitlines(keepends=True)
            lines[1500] = f"{int(lines[1500], 16) ^ 1:016x}\n"
            expect.write_text("".join(lines))
            (copy / "nchange" / "header.hex").unlink()

            run = run_generator("--check", "--root", scratch)
            self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
            self.assertIn("differs: " + str(expect), run.stdout)
            self.assertIn("missing: ", run.stdout)

    def test_short_case_reaches_both_rails(self):
        expect = (CASES_DIR / "short" / "expect.hex").read_text().split()
        values = {int(word, 16) >> (16 * lane) & 0xFFFF for word in expect for lane in range(4)}
        self.assertIn(0x7FFF, values)
        self.assertIn(0x8000, values)

    def test_size(self):
        total = sum(path.stat().st_size for path in CASES_DIR.rglob("*") if path.is_file())
        self.assertLess(total, 512 * 1024)


if __name__ == "__main__":
    unittest.main()
