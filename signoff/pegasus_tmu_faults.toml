# ============================================================================
# pegasus_tmu_faults.toml
# Hand-made mutants of ERROR_ADDRESS and stop_on_error
# ============================================================================

# The bench reads rtl/ as designs/pegasus_tmu.json lists it, so a patch
# needs no build step.

# ----------------------------------------------------------------------------
# ERROR_ADDRESS
# ----------------------------------------------------------------------------

# Beat address without its minus one
[[fault]]
patch = "tests/cases/error_address_no_minus_one.patch"
fails = "bench:run/test=error_address,seed=9"

# Byte address bit 11 stuck at zero
[[fault]]
patch = "tests/cases/error_address_bit11_stuck.patch"
fails = "bench:run/test=error_address,seed=9"

# Loaded on bus errors only
[[fault]]
patch = "tests/cases/error_address_bus_error_only.patch"
fails = "bench:run/test=error_address,seed=9"

# Not cleared by the core reset
[[fault]]
patch = "tests/cases/error_address_lost_reset.patch"
fails = "bench:run/test=error_address,seed=9"

# CONTROL.hold in bit 0 of a read of 0x20. Word 8 of the read multiplexer
# is ERROR_ADDRESS itself and no mask follows it, so the bit is placed in
# that word.
[[fault]]
patch = "tests/cases/error_address_stop_control_bit0_unmasked.patch"
fails = "bench:run/test=error_address,seed=9"

# A write to 0x20 returns the address. A write's zero is chosen after the
# read multiplexer for every word, so word 8 is exempted from it there.
[[fault]]
patch = "tests/cases/error_address_stop_write_returns_address.patch"
fails = "bench:run/test=error_address,seed=9"

# A later error of a load overwrites the first
[[fault]]
patch = "tests/cases/error_address_second_error_loads.patch"
fails = "bench:run/test=error_address,seed=9"

# Offset 0x24 decoded as ERROR_ADDRESS
[[fault]]
patch = "tests/cases/error_address_0x24_mapped.patch"
fails = "bench:run/test=error_address,seed=9"

# Cleared by a write to ERROR
[[fault]]
patch = "tests/cases/error_address_error_clear_clears.patch"
fails = "bench:run/test=error_address,seed=9"

# ----------------------------------------------------------------------------
# CONTROL.stop_on_error
# ----------------------------------------------------------------------------

# ERROR.invalid_span counted as a load error
[[fault]]
patch = "tests/cases/stop_on_error_invalid_span.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# ERROR.desc_rejected ignored
[[fault]]
patch = "tests/cases/stop_on_error_no_desc_rejected.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# AND instead of OR of the load error bits
[[fault]]
patch = "tests/cases/stop_on_error_and_of_errors.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# Not cleared by the core reset. CONTROL.hold shares the register block and
# keeps its reset.
[[fault]]
patch = "tests/cases/stop_on_error_lost_reset.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# CONTROL bit 1 reads zero
[[fault]]
patch = "tests/cases/stop_on_error_not_read_back.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# STATUS.held from CONTROL.hold alone
[[fault]]
patch = "tests/cases/stop_on_error_held_hold_only.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# CONTROL.stop_on_error in bit 1 of a read of 0x20. Word 8 of the read
# multiplexer is ERROR_ADDRESS itself and no mask follows it, so the bit is
# placed in that word.
[[fault]]
patch = "tests/cases/stop_on_error_address_bit1_unmasked.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# Written from data bit 0, in the register block that CONTROL.hold shares
[[fault]]
patch = "tests/cases/stop_on_error_data_bit0.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# Held by stop_on_error without a load error
[[fault]]
patch = "tests/cases/stop_on_error_without_error.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# A clearing write wins over a hardware set
[[fault]]
patch = "tests/cases/stop_on_error_clear_wins.patch"
fails = "bench:run/test=stop_on_error,seed=10"

# ----------------------------------------------------------------------------
# AHB-Lite slave around the fabric reset's release
# ----------------------------------------------------------------------------

# Address phases sampled while the slave is still in reset dropped and
# answered OKAY, as in releases up to 2.1
[[fault]]
patch = "tests/cases/ahb_reset_phase_dropped.patch"
fails = "bench:run/test=resets,seed=5"

# An address phase that the bus shows while HRESETn is low kept and
# executed after the release
[[fault]]
patch = "tests/cases/ahb_reset_held_kept.patch"
fails = "bench:run/test=resets,seed=5"

# With test_mode high, an address phase held whatever HRESETn showed at its
# edge
[[fault]]
patch = "tests/cases/ahb_reset_test_mode_capture.patch"
fails = "bench:run/test=resets,seed=5"
