"""Proustite-TXBF reference model"""

from . import arith, block, channels, schedule, vectors

__all__ = ["arith", "block", "channels", "schedule", "vectors"]
