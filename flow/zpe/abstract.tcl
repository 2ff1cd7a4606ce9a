# BLOCK VIEW
# The block's own LEF for chip integration, from the routed database, with every layer that the block uses
# blocked over its outline.
read_db $::env(DB_IN)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/zpe.lef
