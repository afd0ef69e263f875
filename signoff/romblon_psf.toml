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
