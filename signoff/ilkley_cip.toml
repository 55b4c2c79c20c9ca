# ============================================================================
# ilkley_cip.toml : sign-off configuration of the Ilkley-CIP partition
# ============================================================================

include  = "signoff/ilkley_cip.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/ilkley_cip.v"
def   = "build/views/6_final.def"
gds   = "build/views/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/ilkley_cip.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ilkley_cip.sdc"]
vars = { SDC_MODE = "shift" }

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
