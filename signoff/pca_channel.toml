# =============================================================================
# pca_channel.toml : sign-off of the channel partition
# =============================================================================

include = "signoff/pca_channel.settings.toml"
design  = "designs/pca_channel.json"

[files]
synth = "build/pca_channel/synth.v"
def   = "build/pca_channel/final.def"
gds   = "build/pca_channel/final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The partition draws no TopMetal2, which the top owns and fills over every
# partition copy, so the density rules are judged on the top's merged GDS.
[decks]
density = false
