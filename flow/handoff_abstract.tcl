# Abstract of the routed block

read_db $::env(CDP_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CDP_OUT)
