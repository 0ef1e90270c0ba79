read_db $::env(PINS_DB)
write_abstract_lef -bloat_occupied_layers $::env(PINS_LEF)
