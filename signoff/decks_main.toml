# The kit's extra rules take over an hour on a die of this size, so they are left out here, as
# sign-off allows above 10,000 cells. The main rules and the density rules run in full.
[decks]
extra_rules = false
