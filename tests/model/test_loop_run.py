import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_short_loop_run_passes():
    result = subprocess.run([sys.executable, str(ROOT / "model/loop_run.py"), "--short", "-j", "4"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].endswith("PASS")
