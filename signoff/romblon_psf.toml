# ============================================================================
# romblon_psf.toml    Sign-off configuration of the block
# ============================================================================

include = ["signoff/romblon_psf.limits.toml", "signoff/romblon_psf.common.toml"]
design  = "design.json"
patience = 4

# The flow's build folder. -D build=FOLDER judges a copy of the results
# kept elsewhere.
[vars]
build = "build/romblon_psf"

[files]
synth = "$build/1_synth.v"
odb   = "$build/7_eco.odb"
gds   = "$build/7_eco.gds"

# ============================================================================
# Targets of release 1.2
# ============================================================================

# Margins, power and area that release 1.2 recovers, inside the locked
# limits (Romblon-PSF Frame Builder Slice, section 16)
[[goal]]
figure = "setup_slack_FUNC_HI_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.0068

[[goal]]
figure = "power_mw"
max    = 89.0

[[goal]]
figure = "cell_area_um2"
max    = 6300

# ============================================================================
# Hand-off views
# ============================================================================

# The committed text views equal the ones that make views has just built
# from the signed-off database. Liberty figures may differ by 1% or 0.5 ps.
[[rebuilt]]
committed = "views/romblon_psf.lef"
built     = "$build/views/romblon_psf.lef"

[[rebuilt]]
committed = "views/romblon_psf_*.lib"
built     = "$build/views/romblon_psf_*.lib"

[[rebuilt]]
committed = "views/romblon_psf_*.sdc"
built     = "$build/views/romblon_psf_*.sdc"

# ============================================================================
# Faults of IRQ_STATUS
# ============================================================================

# Each breaks IRQ_STATUS (Romblon-PSF Frame Builder Slice, section 4.5) in
# a copy of the RTL, and the bench must fail on it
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

# ============================================================================
# Faults of the credit limit, start level, events and switch
# ============================================================================

# Each puts one fault of the credit limit, the BUF_START reset value, the
# start level, the event crossing or SWITCH_DONE back into a copy of the RTL,
# and the bench must fail on it (Romblon-PSF Frame Builder Slice, sections
# 4.3, 5.2, 5.3, 6.4 and 7)
[[fault]]
patch = "tests/cases/credit_max_stopped_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/buf_start_reset_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/event_toggle_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/start_level_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/switch_done_reset_fault.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/credit_limit_zero_fault.patch"
fails = "bench"
