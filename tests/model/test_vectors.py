"""The committed vectors are what the model writes today."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), str(tmp_path)], check=True,
                   capture_output=True)
    for name in ("stimulus.hex", "expected.hex"):
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / "ntw_vectors" / name).read_text(), name
