import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import loop_run  # noqa: E402
from desync import Settings  # noqa: E402


def test_short_loop_run_passes():
    result = subprocess.run([sys.executable, str(ROOT / "model/loop_run.py"), "--short", "-j", "4"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].endswith("PASS")


def judge_wander(peak_to_peak_ui):
    # a settled record whose nco phase wanders sinusoidally against the source
    case = loop_run.Case("E1 +0 ppm, packets 1, deviation 0", "1", "E1", 0, False)
    source = loop_run.Source(case, random.Random(1))
    visits = case.visits
    amplitude = peak_to_peak_ui / loop_run.UI_PER_WORD / 2
    # whole periods over the tail, so the mean rate stays exact
    period = loop_run.visit_at(loop_run.TAIL) / 8
    nominal = source.rate * (1 << 28) / loop_run.VISIT_HZ
    phase = [amplitude * math.sin(2 * math.pi * n / period) for n in range(visits + 1)]
    frequencies = [nominal + (phase[n + 1] - phase[n]) * (1 << 28) for n in range(visits)]
    settings = Settings(taps=loop_run.TAPS)
    phases = [float(settings.fill_target)] * visits
    runs = bytearray([1]) * visits
    return loop_run.judge(case, source, settings, phases, frequencies, runs, runs, bytearray(visits), [], [], [])


def test_phase_is_judged_in_ui_of_the_line():
    _, figures, checks = judge_wander(2.0)
    assert abs(figures["phase UI"] - 2.0) < 0.01
    assert not checks["d"]
    assert checks["a"] and checks["b"] and checks["c"]

    _, figures, checks = judge_wander(1.0)
    assert abs(figures["phase UI"] - 1.0) < 0.01
    assert checks["d"]


def test_several_commits_a_visit_stay_at_the_noise_floor():
    result = subprocess.run([sys.executable, str(ROOT / "model/loop_run.py"), "--floor", "--only", "1,2,3", "-j", "4"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].endswith("PASS")
