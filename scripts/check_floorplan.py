#!/usr/bin/env python3
"""Holds a placed dwb layout (DEF) and the flow's settings to the floorplan targets."""

import sys

from check_layout import main_floorplan

if __name__ == "__main__":
    sys.exit(main_floorplan())
