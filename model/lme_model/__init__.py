"""Behavioural reference model of the lane margining and eye-map engine."""
