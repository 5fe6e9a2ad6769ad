# The kit's full rule set, the extra rules included, as a tape-out runs it
[decks]
extra_rules = true
