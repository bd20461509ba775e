"""Reference model of the carrier-ID detector."""
