#!/usr/bin/env python3
# ===========================================================================
# reset_check.py: the four-state reset run on the derivative
# ===========================================================================
"""The project's reset check (scripts/reset_unknowns.py) with the RTL of
design_p4.json in place of design.json's. Netlists are given flat, as
p4/flatten.py writes them."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import reset_unknowns  # noqa: E402


def derivative_rtl(replacements):
    try:
        design = json.loads((ROOT / "design_p4.json").read_text())
    except (OSError, ValueError) as error:
        raise reset_unknowns.CheckError(f"design_p4.json cannot be read: {error}")
    if replacements:
        raise reset_unknowns.CheckError("the derivative's RTL takes no replacement")
    return [ROOT / name for name in design["files"]]


reset_unknowns.rtl_files = derivative_rtl

if __name__ == "__main__":
    sys.exit(reset_unknowns.main())
