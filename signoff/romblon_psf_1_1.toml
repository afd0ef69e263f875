# ============================================================================
# romblon_psf_1_1.toml    Sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/romblon_psf.limits.toml", "signoff/romblon_psf.common.toml",
           "signoff/romblon_psf_1_1.frozen.toml"]
name     = "romblon_psf-1.1"
design   = "eco/design.json"
patience = 4

# Release 1.1 is the functional ECO on the routed database of release 1.0
[vars]
build   = "build/romblon_psf_1_1"
release = "build/romblon_psf"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_eco.odb"
gds   = "$build/8_eco.gds"

# ============================================================================
# Size of the change
# ============================================================================

# The changed cones hold 174 gates of the patched synthesis, and the hold
# repair of their short paths may add a few tens of buffers. Each new gate
# brings its output net, and the nets that it reads gain a load, so about
# twice as many nets as gates are routed again.
[[goal]]
figure = "cells_added"
min    = 1
max    = 250

[[goal]]
figure = "nets_rerouted"
min    = 1
max    = 600

# ============================================================================
# Hand-off views
# ============================================================================

[[rebuilt]]
committed = "views/1.1/romblon_psf.lef"
built     = "$build/views/romblon_psf.lef"

[[rebuilt]]
committed = "views/1.1/romblon_psf_*.lib"
built     = "$build/views/romblon_psf_*.lib"

[[rebuilt]]
committed = "views/1.1/romblon_psf_*.sdc"
built     = "$build/views/romblon_psf_*.sdc"

# ============================================================================
# Faults of the register
# ============================================================================

# Each breaks IRQ_STATUS in the patched copy of the RTL, and the bench must
# fail on it
[[fault]]
patch = "tests/cases/irq_status_enable_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/irq_status_unmapped_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/irq_status_bit_order_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/irq_status_late_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/irq_status_write_fault.patch"
fails = "bench"
