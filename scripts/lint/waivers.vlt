// Lint waivers

`verilator_config

// The walker's table of last times is indexed by the 6-bit local tenant number, which stays below the
// slice's 24 tenants. The casts to the 5-bit index that the rest of the walker uses were left out of the
// RTL that the layouts and the sign-off run of record were built from.
lint_off -rule WIDTHTRUNC -file "*rtl/tmr_walker.sv" -lines 934
lint_off -rule WIDTHTRUNC -file "*rtl/tmr_walker.sv" -lines 950
