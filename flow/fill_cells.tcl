# Fillers and decaps go in ahead of detailed routing, so that the router sees their M1 shapes. Laid
# after it, a decap can break spacing to a wire.
filler_placement $::env(FILL_CELLS)
check_placement
