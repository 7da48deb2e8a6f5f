import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402


def test_cases_use_the_partition_taps():
    text = (ROOT / "rtl/part/desync_part.sv").read_text()
    default = int(re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", text).group(1))
    assert gen_cases.TAPS == default


def test_committed_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.snapshot_default()
    gen_cases.snapshot_custom()
    for name in ("snapshot_default.txt", "snapshot_custom.txt"):
        assert (tmp_path / name).read_text() == (ROOT / "tests/cases" / name).read_text()


def test_bench_uses_the_partition_taps():
    rtl = (ROOT / "rtl/part/desync_part.sv").read_text()
    bench = (ROOT / "tb/desync_tb_pkg.sv").read_text()
    default = int(re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", rtl).group(1))
    assert int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", bench).group(1)) == default
