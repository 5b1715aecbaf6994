# Top timing fixes

# Pad hold to the plain margin, keeping setup slack in hand
# Without the setup margin, hold buffers on the expiry lanes' ready inputs cost those port paths 37 ps of
# setup after routing.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
