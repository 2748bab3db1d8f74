"""Reference model of the dwb engine."""
