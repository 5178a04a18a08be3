# =============================================================================
# pca_top_eco.toml : sign-off of the top with an ECO partition
# =============================================================================

include  = "signoff/pca_top.settings.toml"
design   = "designs/pca_top_eco.json"
patience = 2

# The top's own layout stays as released. Only its GDS is merged again,
# with the partition that the ECO wrote.
[files]
synth = "build/pca_top/synth.v"
def   = "build/pca_top/final.def"
gds   = "build/eco/pca_top/final.gds"

# Density is judged on the merged GDS, where every layer's fill stands.
[decks]
density = true

# -----------------------------------------------------------------------------
# Hardened partition
# -----------------------------------------------------------------------------
[[macro]]
name   = "pca_channel"
lef    = "build/eco/pca_channel/pca_channel.lef"
gds    = "build/eco/pca_channel/final.gds"
report = "build/signoff/pca_channel_eco/report.json"

# The views are extracted without fill, as sign-off extracts both levels.
[macro.lib]
slow    = "build/eco/pca_channel/signoff_views/pca_channel_slow.lib"
typical = "build/eco/pca_channel/signoff_views/pca_channel_typ.lib"
fast    = "build/eco/pca_channel/signoff_views/pca_channel_fast.lib"
