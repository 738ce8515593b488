# Abstract of the final layout

read_db $::env(STAGE_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
