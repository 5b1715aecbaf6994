# Top timing fixes

# Pad hold to the plain margin
repair_timing -hold -hold_margin $hold_margin
