"""Reference model of Fossano-ONU."""
