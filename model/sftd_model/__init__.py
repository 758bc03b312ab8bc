"""Bit-accurate reference model of Kazanlak-SFTD."""

from .run import ModelError, RunResult, run

__all__ = ["ModelError", "RunResult", "run"]
