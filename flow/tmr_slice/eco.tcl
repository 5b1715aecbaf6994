# Slice timing fixes

# Pad hold to the plain margin; the memories' own hold times come from their Liberty
repair_timing -hold -hold_margin $hold_margin
