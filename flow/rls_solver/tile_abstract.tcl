# provisional tile abstract from the tile's placed database, until the tile flow writes its own views
read_db $::env(TILE_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT)
