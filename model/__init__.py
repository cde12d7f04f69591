# ----------------------------------------------------------------------
# __init__.py
# Mangerton-FEC Python reference model
# ----------------------------------------------------------------------
"""Reference model of the Mangerton-FEC code, framing and buses."""

from . import gf, rs, framing, stimulus

__all__ = ["gf", "rs", "framing", "stimulus"]
