# =============================================================================
# pca_top.toml : sign-off of the top level
# =============================================================================

include  = "signoff/pca_top.settings.toml"
design   = "designs/pca_top.json"
patience = 2

[files]
synth = "build/pca_top/synth.v"
def   = "build/pca_top/final.def"
gds   = "build/pca_top/final.gds"

# Density is judged on the merged GDS, where every layer's fill stands.
[decks]
density = true

# -----------------------------------------------------------------------------
# Hardened partition
# -----------------------------------------------------------------------------
[[macro]]
name = "pca_channel"
lef  = "build/pca_channel/pca_channel.lef"
gds  = "build/pca_channel/final.gds"

# The views are extracted without fill, as sign-off extracts both levels.
[macro.lib]
slow    = "build/pca_channel/signoff_views/pca_channel_slow.lib"
typical = "build/pca_channel/signoff_views/pca_channel_typ.lib"
fast    = "build/pca_channel/signoff_views/pca_channel_fast.lib"
