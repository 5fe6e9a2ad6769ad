"""Shift cycles of a scan chain from the clock edges of its members, scan input first."""


def shift_cycles(edges):
    """A falling-edge flop or a lockup latch that takes its bit from a rising-edge flop or the
    chain input passes it on within the same cycle. Every rising-edge flop adds a shift cycle, and
    so does a falling-edge flop that takes its bit from another falling-edge flop, as the reset
    flags do where they start a chain one after another."""
    return sum(edge == "rise" or (edge == "fall" and index > 0 and edges[index - 1] == "fall")
               for index, edge in enumerate(edges))
